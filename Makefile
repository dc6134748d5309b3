include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
.DEFAULT_GOAL := synth
LEVEL ?= zle_slice
BUILD ?= build
$(if $(FLOW_HOME),,$(error FLOW_HOME must name the flow's folder))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# sources and constraints by level
# Synthesis elaborates from the named top, so each level reads every source.
ALL_RTL = rtl/zle_pkg.sv $(filter-out rtl/zle_pkg.sv,$(wildcard rtl/*.sv))
zle_slice_RTL ?= $(ALL_RTL)
zle_slice_SDC ?= constraints/zle_slice.sdc
zle_slice_DONT_USE = DFFASRHQN*
zle_top_RTL ?= $(ALL_RTL)
zle_top_SDC ?= constraints/zle_top.sdc
zle_top_LIBS = views/clk_pll_ss.lib $(BUILD)/zle_slice/views/zle_slice_slow.lib
zle_top_BLACKBOXES = zle_slice

LEVEL_DIR = $(BUILD)/$(LEVEL)
RESULTS = $(abspath $(LEVEL_DIR))/results/asap7/$(LEVEL)/base
REPORTS = $(abspath $(LEVEL_DIR))/reports/asap7/$(LEVEL)/base
NETLIST = $(LEVEL_DIR)/synth/$(LEVEL).v
SDC = $($(LEVEL)_SDC)

# layout flow
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(abspath $(LEVEL_DIR)) \
  NUM_CORES=$(THREADS) \
  $(LAYOUT_EXE) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  LEVEL_SDC=$(abspath $(SDC))
# the netlist comes from synthesis above, so the flow's own synthesis rules stay out
flow_stage = $(flow) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route gds placed-report check-floorplan
synth: $(RESULTS)/1_synth.odb

$(NETLIST): $($(LEVEL)_RTL) $(SDC) tools/synth.tcl
	mkdir -p $(LEVEL_DIR)/synth
	$(call synthesize,$(LEVEL),$(LEVEL_DIR)/synth,$(SDC),$($(LEVEL)_RTL),$($(LEVEL)_DONT_USE),$($(LEVEL)_LIBS),$($(LEVEL)_BLACKBOXES)) 2>&1 | tee $(LEVEL_DIR)/synth.log

$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC)
	$(flow) synth

floorplan: synth
	$(flow_stage) floorplan

place: floorplan
	$(flow_stage) place

cts: place
	$(flow_stage) cts

route: cts
	$(flow_stage) route

gds: route
	$(flow_stage) finish

# any other target of the flow, such as flow-clean_place after a hook changed
flow-%:
	$(flow_stage) $*

# placed design: timing at the slow corner, DEF, picture and floorplan check
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

placed-report: place
	TIMING_LIBS="$(SLOW_LIBS)" DATABASE=$(RESULTS)/3_place.odb TIMING_SDC=$(abspath $(SDC)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS)/3_place.def \
	  $(call layout_session,flow/report_placed.tcl) 2>&1 | tee $(REPORTS)/placed_timing.txt
	LEFS="$(LEFS)" DEF=$(RESULTS)/3_place.def IMAGE=$(abspath $(LEVEL_DIR))/$(LEVEL)_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --level $(LEVEL) --config flow/$(LEVEL)/config.mk \
	  --def $(RESULTS)/3_place.def --lef $(LEFS)

# the check on a layout that breaks the slice's targets, which must fail
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --level zle_slice --config tests/cases/floorplan_bad/config.mk \
	  --def tests/cases/floorplan_bad/zle_slice.def --lef $(LEFS); then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else echo "check_floorplan failed the bad layout, as it must"; fi

# synthesis with only SLVT cells offered, which the share check must stop
.PHONY: synth-slvt-fails
synth-slvt-fails:
	@mkdir -p $(BUILD)/checks/slvt_share
	@if $(call synthesize,counter,$(BUILD)/checks/slvt_share,tests/cases/slvt_share/counter.sdc,tests/cases/slvt_share/counter.sv,*_R *_L) \
	  > $(BUILD)/checks/slvt_share/log.txt 2>&1; then \
	  echo "synthesis passed an all-SLVT netlist"; exit 1; \
	else grep "SLVT share" $(BUILD)/checks/slvt_share/log.txt; echo "the SLVT share check stopped synthesis, as it must"; fi

# named targets for each level
.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice
.PHONY: synth-top floorplan-top place-top cts-top route-top gds-top
$(foreach stage,synth floorplan place cts route gds,$(eval $(stage)-slice: ; $$(MAKE) --no-print-directory $(stage) LEVEL=zle_slice))
$(foreach stage,synth floorplan place cts route gds,$(eval $(stage)-top: ; $$(MAKE) --no-print-directory $(stage) LEVEL=zle_top))

# model, testbench and sign-off
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing"; exit 1
endif

.PHONY: test
test:
	@test -x tb/run.sh || { echo "tb/run.sh is missing"; exit 1; }
	tb/run.sh

.PHONY: signoff
signoff:
	$(MAKE) gds-slice
	$(MAKE) gds-top
	signoff run signoff/zle_slice.toml
	signoff run signoff/zle_top.toml
include tools/checks.mk

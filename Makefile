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

# the top's macros
# The slice's views come from the slice's own build.
VIEW_CORNERS = slow typical fast
SLICE_VIEWS = $(BUILD)/zle_slice/views
SLICE_VIEW_FILES = $(SLICE_VIEWS)/zle_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/zle_slice_$(corner).lib)
zle_top_LIBS = views/clk_pll_ss.lib $(SLICE_VIEWS)/zle_slice_slow.lib
zle_top_LEFS = views/clk_pll.lef $(SLICE_VIEWS)/zle_slice.lef
zle_top_BLACKBOXES = zle_slice
zle_top_MACRO_VIEWS = $(SLICE_VIEW_FILES)
zle_top_FLOW_ARGS = SLICE_VIEWS=$(abspath $(SLICE_VIEWS))

# The top's fences hold units by the paths that its cells carry.
zle_top_UNIT_PATHS = yes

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
  LEVEL_SDC=$(abspath $(SDC)) \
  $($(LEVEL)_FLOW_ARGS)
# the netlist comes from synthesis above, so the flow's own synthesis rules stay out
flow_stage = $(flow) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts placed-report check-floorplan
synth: $(RESULTS)/1_synth.odb

$(NETLIST): $($(LEVEL)_RTL) $(SDC) tools/synth.tcl $($(LEVEL)_LIBS)
	mkdir -p $(LEVEL_DIR)/synth
	$(call synthesize,$(LEVEL),$(LEVEL_DIR)/synth,$(SDC),$($(LEVEL)_RTL),$($(LEVEL)_DONT_USE),$($(LEVEL)_LIBS),$($(LEVEL)_BLACKBOXES),$($(LEVEL)_UNIT_PATHS)) 2>&1 | tee $(LEVEL_DIR)/synth.log

$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC)
	$(flow) synth

floorplan: synth $($(LEVEL)_MACRO_VIEWS)
	$(flow_stage) floorplan

place: floorplan
	$(flow_stage) place

cts: place
	$(flow_stage) cts

# any other target of the flow, such as flow-clean_place after a hook changed
flow-%:
	$(flow_stage) $*

# routing, ECO, GDS and hand-off
# A level with flow/LEVEL/eco.tcl gets an ECO on its routed database. The
# script writes the filled database of the flow variant eco, and the flow's
# own final report and GDS merge then run on that variant. The hand-off
# copies go to build/LEVEL, where the sign-off configurations look for them
# whatever BUILD is.
ECO_SCRIPT = $(wildcard flow/$(LEVEL)/eco.tcl)
FINAL_VARIANT = $(if $(ECO_SCRIPT),eco,base)
FINAL_RESULTS = $(abspath $(LEVEL_DIR))/results/asap7/$(LEVEL)/$(FINAL_VARIANT)
final_flow = $(flow) FLOW_VARIANT=$(FINAL_VARIANT)
HANDOFF = build/$(LEVEL)
zle_slice_HANDOFF_VIEWS = views

.PHONY: route eco gds final
route: cts
	$(flow_stage) route

ifneq ($(ECO_SCRIPT),)
eco: route
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_1_fill.odb

$(FINAL_RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(ECO_SCRIPT) $(SDC)
	$(final_flow) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco ECO_DATABASE=$(RESULTS)/5_route.odb
	@test -s $@ || { echo "the ECO wrote no $@"; exit 1; }

gds: eco
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final.gds

$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_1_fill.odb
	$(final_flow) do-6_report do-gds
else
eco: route

gds: route
	$(flow_stage) finish
endif

final: gds $($(LEVEL)_HANDOFF_VIEWS)
	mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.def $(HANDOFF)/final.def
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/final.gds
	cp $(NETLIST) $(HANDOFF)/synth.v
	$(if $(and $($(LEVEL)_HANDOFF_VIEWS),$(filter-out $(abspath $(HANDOFF)/views),$(abspath $(VIEWS_DIR)))),mkdir -p $(HANDOFF)/views && cp $(VIEW_FILES) $(HANDOFF)/views/)
	@echo "$(LEVEL): $(HANDOFF)/final.def, final.gds and synth.v from $(FINAL_RESULTS)"

# picture of the routed level for the documents, kept under 1 MB
zle_slice_PICTURE_RESOLUTION = 0.25
zle_top_PICTURE_RESOLUTION = 0.5
.PHONY: routed-picture
routed-picture:
	LEFS="$(LEVEL_LEFS)" DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$(CURDIR)/doc/images/$(LEVEL)_routed.png RESOLUTION=$($(LEVEL)_PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	@test $$(stat -c %s doc/images/$(LEVEL)_routed.png) -lt 1000000 || { echo "doc/images/$(LEVEL)_routed.png is over 1 MB"; exit 1; }

# libraries by corner
# The SRAMs have a typical view only, which stands in at every corner.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) $(SRAM_LIBS)
SLOW_LIBS = $(call corner_libs,SS)
TYPICAL_LIBS = $(call corner_libs,TT)
FAST_LIBS = $(call corner_libs,FF)
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LEVEL_LEFS = $(LEFS) $($(LEVEL)_LEFS)

# placed design: timing at the slow corner, DEF, picture and the level's checks
zle_slice_PLACED_CHECKS = check-floorplan
# The top's PLL ring check runs as a CI stage of its own.
zle_top_PLACED_CHECKS =

placed-report: place
	TIMING_LIBS="$(SLOW_LIBS) $($(LEVEL)_LIBS)" DATABASE=$(RESULTS)/3_place.odb TIMING_SDC=$(abspath $(SDC)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(RESULTS)/3_place.def \
	  $(call layout_session,flow/report_placed.tcl) 2>&1 | tee $(REPORTS)/placed_timing.txt
	LEFS="$(LEVEL_LEFS)" DEF=$(RESULTS)/3_place.def IMAGE=$(abspath $(LEVEL_DIR))/$(LEVEL)_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	$(if $($(LEVEL)_PLACED_CHECKS),$(MAKE) --no-print-directory $($(LEVEL)_PLACED_CHECKS))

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

# router DRC violations of a routed level, which must be none
ROUTE_DRC ?= $(REPORTS)/5_route_drc.rpt

.PHONY: check-route check-route-fails
route_clean = test -f $(1) || { echo "$(1) is missing"; exit 1; }; \
  count=$$(grep -c '^violation type' $(1)); echo "$$count router DRC violations in $(1)"; test "$$count" -eq 0

check-route:
	@$(call route_clean,$(ROUTE_DRC))

check-route-fails:
	@if ( $(call route_clean,tests/cases/route_drc_bad/5_route_drc.rpt) ); then \
	  echo "check-route passed a DRC report with a violation"; exit 1; \
	else echo "check-route failed the DRC report with a violation, as it must"; fi

# final slack of a routed level against signoff/pending
# The flow's final report gives the worst slack of each check at the slow and
# fast corners, in function mode only. A negative one passes only under a row
# for exactly that item: the sign-off's LEVEL:slack:ITEM or, for a miss that
# the sign-off's own timing does not show, the project's
# final_slack/LEVEL/ITEM. The typical corner, shift mode, pulse width and
# minimum period are left to the sign-off. The slice's final constraints are
# those of its ECO, which also time the scan enable and scan inputs that
# function mode holds constant.
FINAL_REPORTS = $(abspath $(LEVEL_DIR))/reports/asap7/$(LEVEL)/$(FINAL_VARIANT)

.PHONY: slack-gate slack-gate-fails
slack-gate:
	python3 scripts/check_slack.py --pending signoff/pending $(LEVEL)=$(FINAL_REPORTS)/6_final_slack.rpt

# Misses that the case's rows list for the top must pass there and fail at
# the slice, whose only row is of another corner. A wildcard row and a report
# without the fast corner must fail.
SLACK_CASE = tests/cases/slack_bad
SLACK_CASE_DIR = $(BUILD)/checks/slack
slack_case = python3 scripts/check_slack.py --pending $(SLACK_CASE)/$(1) $(2)=$(SLACK_CASE)/$(3) > $(SLACK_CASE_DIR)/$(4).log 2>&1
# must fail: pending, level, report, log, message, what the case holds
slack_case_fails = if $(call slack_case,$(1),$(2),$(3),$(4)); then echo "check_slack passed $(6)"; exit 1; fi; \
  grep -q '$(5)' $(SLACK_CASE_DIR)/$(4).log || { cat $(SLACK_CASE_DIR)/$(4).log; echo "check_slack failed $(6) for another reason"; exit 1; }; \
  grep -E '^(MISS|check_slack)' $(SLACK_CASE_DIR)/$(4).log; echo "check_slack failed $(6), as it must"

slack-gate-fails:
	@mkdir -p $(SLACK_CASE_DIR)
	@$(call slack_case,pending,zle_top,6_final_slack.rpt,listed) || \
	  { cat $(SLACK_CASE_DIR)/listed.log; echo "check_slack failed misses that the case's rows list"; exit 1; }
	@grep -E '^(LISTED|check_slack)' $(SLACK_CASE_DIR)/listed.log
	@$(call slack_case_fails,pending,zle_slice,6_final_slack.rpt,unlisted,MISS: zle_slice setup/func/SS,misses with no row of their own)
	@$(call slack_case_fails,pending_wildcard,zle_top,6_final_slack.rpt,wildcard,covers more than one item,a wildcard row)
	@$(call slack_case_fails,pending,zle_top,6_final_slack_slow_only.rpt,slow_only,has no timed,a report without the fast corner)

# the top's channels and PLL ring, on its placed DEF
TOP_RESULTS = $(abspath $(BUILD))/zle_top/results/asap7/zle_top/base
TOP_LEFS = $(LEFS) $(zle_top_LEFS)

.PHONY: check-channels check-pll-ring check-channels-fails check-pll-ring-fails
check-channels:
	python3 scripts/check_channels.py --def $(TOP_RESULTS)/3_place.def --lef $(TOP_LEFS)

check-pll-ring:
	python3 scripts/check_pll_ring.py --def $(TOP_RESULTS)/3_place.def --lef $(TOP_LEFS)

# the routed top's metal over the ring, from its final DEF
.PHONY: check-pll-ring-routed
check-pll-ring-routed:
	python3 scripts/check_pll_ring.py --routed --def $(BUILD)/zle_top/final.def --lef $(TOP_LEFS)

# slices with too many pins on one arm, and a cell, a foreign wire, a PLL
# signal off its pin's column and a supply landing off its pin in the ring,
# which must fail
check-channels-fails:
	@if python3 scripts/check_channels.py --def tests/cases/channels_bad/zle_top.def \
	  --lef $(LEFS) tests/cases/channels_bad/zle_slice.lef; then \
	  echo "check_channels passed a bad floorplan"; exit 1; \
	else echo "check_channels failed the bad floorplan, as it must"; fi

check-pll-ring-fails:
	@for mode in placed routed; do \
	  if python3 scripts/check_pll_ring.py $$(test $$mode = routed && echo --routed) \
	    --def tests/cases/pll_ring_bad/zle_top.def --lef $(LEFS) views/clk_pll.lef; then \
	    echo "check_pll_ring passed a bad ring as $$mode"; exit 1; \
	  else echo "check_pll_ring failed the bad ring as $$mode, as it must"; fi; \
	done

# synthesis with only SLVT cells offered, which the share check must stop
.PHONY: synth-slvt-fails
synth-slvt-fails:
	@mkdir -p $(BUILD)/checks/slvt_share
	@if $(call synthesize,counter,$(BUILD)/checks/slvt_share,tests/cases/slvt_share/counter.sdc,tests/cases/slvt_share/counter.sv,*_R *_L) \
	  > $(BUILD)/checks/slvt_share/log.txt 2>&1; then \
	  echo "synthesis passed an all-SLVT netlist"; exit 1; \
	else grep "SLVT share" $(BUILD)/checks/slvt_share/log.txt; echo "the SLVT share check stopped synthesis, as it must"; fi

# SLVT share of a routed level
# The final DEF's cells with logic are counted. Taps, fill and decap are left
# out, and so are macros, so the top counts its own cells and the slice's
# cells count at the slice.
SLVT_SHARE_MAX = 25

.PHONY: check-slvt check-slvt-fails
check-slvt:
	python3 scripts/check_slvt.py --level $(LEVEL) --max $(SLVT_SHARE_MAX) --def $(FINAL_RESULTS)/6_final.def --lef $(LEVEL_LEFS)

# Ten cells with two SLVT among them and SLVT fill, taps and decap must pass,
# and ten with three SLVT, RVT fill and taps and three macros must fail.
SLVT_CASE = tests/cases/slvt_share
SLVT_CASE_DIR = $(BUILD)/checks/slvt
slvt_case = python3 scripts/check_slvt.py --level part --max $(SLVT_SHARE_MAX) --def $(SLVT_CASE)/$(1).def --lef $(LEFS) \
  > $(SLVT_CASE_DIR)/$(1).log 2>&1

check-slvt-fails:
	@mkdir -p $(SLVT_CASE_DIR)
	@$(call slvt_case,routed_within) || \
	  { cat $(SLVT_CASE_DIR)/routed_within.log; echo "check_slvt failed two SLVT cells of ten"; exit 1; }
	@grep '^slvt: ' $(SLVT_CASE_DIR)/routed_within.log
	@if $(call slvt_case,routed_over); then echo "check_slvt passed three SLVT cells of ten"; exit 1; fi
	@grep -q 'over $(SLVT_SHARE_MAX)%' $(SLVT_CASE_DIR)/routed_over.log || \
	  { cat $(SLVT_CASE_DIR)/routed_over.log; echo "check_slvt failed three SLVT cells of ten for another reason"; exit 1; }
	@grep -E '^(slvt|MISS): ' $(SLVT_CASE_DIR)/routed_over.log
	@echo "check_slvt failed three SLVT cells of ten, as it must"

# hand-off views of a hardened level
# An abstract and a timing view for each corner, each view in a session of its
# own, since with several corners loaded every view takes the slow corner's
# clock-to-output. The constraints lose their driving cell, which the model
# would count into every arc. The views come from the final database with its
# extracted wires, or, where CI stops earlier, from the placed or clock-tree
# database with estimated wires, and are then estimates.
VIEWS_STAGE ?= final
VIEWS_DIR = $(LEVEL_DIR)/views
VIEW_FILES = $(VIEWS_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)
stage_name = $(patsubst place,3_place,$(patsubst cts,4_cts,$(patsubst route,5_route,$(patsubst gds,6_final,$(1)))))
stage_database = $(if $(filter final,$(1)),$(FINAL_RESULTS)/6_final.odb,$(RESULTS)/$(call stage_name,$(1)).odb)
VIEWS_SDC = $(VIEWS_DIR)/$(LEVEL)_views.sdc
# the top's views also read its PLL and slice at the same corner
zle_top_slow_VIEW_LIBS = views/clk_pll_ss.lib $(SLICE_VIEWS)/zle_slice_slow.lib
zle_top_typical_VIEW_LIBS = views/clk_pll_tt.lib $(SLICE_VIEWS)/zle_slice_typical.lib
zle_top_fast_VIEW_LIBS = views/clk_pll_ff.lib $(SLICE_VIEWS)/zle_slice_fast.lib
slow_VIEW_LIBS = $(SLOW_LIBS) $($(LEVEL)_slow_VIEW_LIBS)
typical_VIEW_LIBS = $(TYPICAL_LIBS) $($(LEVEL)_typical_VIEW_LIBS)
fast_VIEW_LIBS = $(FAST_LIBS) $($(LEVEL)_fast_VIEW_LIBS)

write_view = TIMING_LIBS="$($(1)_VIEW_LIBS)" DATABASE=$(call stage_database,$(VIEWS_STAGE)) \
  CLOCK_TREE_BUILT=$(if $(filter place,$(VIEWS_STAGE)),0,1) VIEWS_SDC=$(abspath $(VIEWS_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(if $(filter final,$(VIEWS_STAGE)),SPEF=$(FINAL_RESULTS)/6_final.spef) \
  LIBRARY_NAME=$(LEVEL)_$(1) CELL_NAME=$(LEVEL) LIBERTY=$(abspath $(VIEWS_DIR))/$(LEVEL)_$(1).lib \
  $(if $(filter slow,$(1)),ABSTRACT=$(abspath $(VIEWS_DIR))/$(LEVEL).lef) \
  $(call layout_session,flow/write_views.tcl) > $(VIEWS_DIR)/$(1).log 2>&1 || { tail $(VIEWS_DIR)/$(1).log; exit 1; }

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_FILES) &: $(call stage_database,$(VIEWS_STAGE)) $(SDC) flow/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEW_FILES)
	sed '/^ *set_driving_cell /d' $(SDC) > $(VIEWS_SDC)
	@! grep -q set_driving_cell $(VIEWS_SDC) || { echo "$(VIEWS_SDC) still sets a driving cell"; exit 1; }
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,$(corner)) && ) true
	@for view in $(VIEW_FILES); do test -s $$view || { echo "$$view was not written"; exit 1; }; done
	@echo "views of $(LEVEL) from $(call stage_database,$(VIEWS_STAGE))$(if $(filter final,$(VIEWS_STAGE)),, (estimates))"

# The slice's views come from its own flow, which is brought up to date first.
.PHONY: views-slice
views-slice:
	$(MAKE) --no-print-directory $(VIEWS_STAGE)-slice
	$(MAKE) --no-print-directory views LEVEL=zle_slice

ifneq ($(LEVEL),zle_slice)
$(SLICE_VIEW_FILES): views-slice ;
endif

# named targets for each level
LEVEL_STAGES = synth floorplan place cts route eco gds final
.PHONY: $(foreach stage,$(LEVEL_STAGES),$(stage)-slice $(stage)-top)
$(foreach stage,$(LEVEL_STAGES),$(eval $(stage)-slice: ; $$(MAKE) --no-print-directory $(stage) LEVEL=zle_slice))
$(foreach stage,$(LEVEL_STAGES),$(eval $(stage)-top: ; $$(MAKE) --no-print-directory $(stage) LEVEL=zle_top))

# flat timing across both levels on extracted parasitics
# Each level's netlist and SPEF are written from its routed database, and the
# top is timed with every slice copy expanded, one corner a session and both
# modes in each. FLAT_STAGE picks the database, the final one after any ECO by
# default, and the slice's may come from another build folder.
FLAT_STAGE ?= final
FLAT_DIR = $(BUILD)/flat
FLAT_CORNERS = slow fast
slow_FLAT_LIBS = $(SLOW_LIBS) views/clk_pll_ss.lib
fast_FLAT_LIBS = $(FAST_LIBS) views/clk_pll_ff.lib
level_variant = $(if $(filter final,$(FLAT_STAGE)),$(if $(wildcard flow/$(1)/eco.tcl),eco,base),base)
level_database = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/$(call level_variant,$(1))/$(call stage_name,$(patsubst final,gds,$(FLAT_STAGE))).odb
FLAT_zle_slice_DATABASE ?= $(call level_database,zle_slice)
FLAT_zle_top_DATABASE ?= $(call level_database,zle_top)
TYPICAL_ONLY_CELLS = */fakeram_256x128 */fakeram_256x64

define flat_level
$(FLAT_DIR)/$(1).v: $(FLAT_$(1)_DATABASE) flow/write_netlist.tcl
	mkdir -p $(FLAT_DIR)
	DATABASE=$$< NETLIST=$$(abspath $$@) $$(call layout_session,flow/write_netlist.tcl) > $(FLAT_DIR)/$(1)_netlist.log 2>&1 || \
	  { tail $(FLAT_DIR)/$(1)_netlist.log; exit 1; }

$(FLAT_DIR)/$(1).spef: $(FLAT_$(1)_DATABASE) scripts/write_parasitics.tcl
	mkdir -p $(FLAT_DIR)
	DATABASE=$$< SPEF=$$(abspath $$@) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $$(call layout_session,scripts/write_parasitics.tcl) > $(FLAT_DIR)/$(1)_spef.log 2>&1 || \
	  { rm -f $$@; tail $(FLAT_DIR)/$(1)_spef.log; exit 1; }
endef
$(foreach level,zle_slice zle_top,$(eval $(call flat_level,$(level))))

# flat session: corner, the run's files and settings, log
flat_session = CORNER=$(1) CORNER_LIBS="$($(1)_FLAT_LIBS)" TYPICAL_ONLY_CELLS="$(TYPICAL_ONLY_CELLS)" $(2) \
  $(call layout_session,$(abspath scripts/flat_timing.tcl)) > $(3) 2>&1
flat_files = TOP=$(1) PARTITION=$(2) PARTITION_COPIES=$(3) TOP_NETLIST=$(abspath $(4)) TOP_SPEF=$(abspath $(5)) \
  PARTITION_NETLIST=$(abspath $(6)) PARTITION_SPEF=$(abspath $(7)) TIMING_SDC=$(abspath $(8)) MODES="$(9)"
FLAT_FILES = $(call flat_files,zle_top,zle_slice,8,$(FLAT_DIR)/zle_top.v,$(FLAT_DIR)/zle_top.spef,\
  $(FLAT_DIR)/zle_slice.v,$(FLAT_DIR)/zle_slice.spef,constraints/zle_top.sdc,func shift capture)

.PHONY: flat-timing flat-timing-fails
flat-timing: $(foreach level,zle_slice zle_top,$(FLAT_DIR)/$(level).v $(FLAT_DIR)/$(level).spef)
	@status=0; $(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(corner),$(FLAT_FILES),$(FLAT_DIR)/$(corner).log) || status=1; \
	  grep -E '^flat timing: ' $(FLAT_DIR)/$(corner).log || { tail $(FLAT_DIR)/$(corner).log; status=1; };) \
	exit $$status

# Two copies of a small partition, once with its own parasitics, which must
# pass, and once with 600 fF on the net into its second flop, which must fail.
FLAT_CASE = tests/cases/flat_timing_bad
FLAT_CASE_DIR = $(BUILD)/checks/flat_timing
flat_case = $(call flat_files,top,part,2,$(FLAT_CASE)/top.v,$(FLAT_CASE)/top.spef,$(FLAT_CASE)/part.v,$(FLAT_CASE)/$(1),\
  $(FLAT_CASE)/top.sdc,func)

flat-timing-fails:
	@mkdir -p $(FLAT_CASE_DIR)
	@$(call flat_session,slow,$(call flat_case,part.spef),$(FLAT_CASE_DIR)/light.log) || \
	  { tail $(FLAT_CASE_DIR)/light.log; echo "flat timing failed the case with its own parasitics"; exit 1; }
	@grep '^flat timing: ' $(FLAT_CASE_DIR)/light.log
	@if $(call flat_session,slow,$(call flat_case,part_heavy.spef),$(FLAT_CASE_DIR)/heavy.log); then \
	  echo "flat timing passed a partition copy with 600 fF on one net"; exit 1; fi
	@grep -q 'setup WNS -' $(FLAT_CASE_DIR)/heavy.log || \
	  { tail $(FLAT_CASE_DIR)/heavy.log; echo "flat timing failed the heavy case for another reason"; exit 1; }
	@grep '^flat timing: ' $(FLAT_CASE_DIR)/heavy.log
	@echo "flat timing failed the partition copy with 600 fF on one net, as it must"
	@if $(call flat_session,slow,$(call flat_case,part_missing.spef),$(FLAT_CASE_DIR)/missing.log); then \
	  echo "flat timing passed a partition copy with a loaded net left out of its parasitics"; exit 1; fi
	@grep -q 'loaded drivers without parasitics' $(FLAT_CASE_DIR)/missing.log || \
	  { tail $(FLAT_CASE_DIR)/missing.log; echo "flat timing failed the missing net's case for another reason"; exit 1; }
	@grep '^flat timing: ' $(FLAT_CASE_DIR)/missing.log
	@echo "flat timing failed the partition copy with a loaded net left out of its parasitics, as it must"

# hand-off
# For each level: GDS, abstract, a timing view for each corner, the netlist
# and SPEF written from the final database, and the constraints of each mode
# with their queries and mean arrivals resolved. The slice's files are those
# that the top was built and timed with.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_MODES = func shift capture
handoff_sdc = SIGNOFF_MODE=$(2) TIMING_LIBS="$(SLOW_LIBS) $($(1)_slow_VIEW_LIBS)" \
  DATABASE=$(abspath $(BUILD))/$(1)/results/asap7/$(1)/$(call level_variant,$(1))/6_final.odb \
  MODE_SDC=$(abspath $($(1)_SDC)) RESOLVED_SDC=$(abspath $(HANDOFF_DIR))/$(1)/$(1)_$(2).sdc \
  $(call layout_session,flow/write_sdc.tcl) > $(HANDOFF_DIR)/$(1)_$(2)_sdc.log 2>&1 || { tail $(HANDOFF_DIR)/$(1)_$(2)_sdc.log; exit 1; }
handoff_level = mkdir -p $(HANDOFF_DIR)/$(1) && \
  cp $(BUILD)/$(1)/final.gds $(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).spef $(HANDOFF_DIR)/$(1)/ && \
  cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/ && \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)) && ) true

.PHONY: handoff
handoff: $(foreach level,zle_slice zle_top,$(FLAT_DIR)/$(level).v $(FLAT_DIR)/$(level).spef)
	$(MAKE) --no-print-directory views LEVEL=zle_top
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,zle_slice)
	$(call handoff_level,zle_top)
	rm -f $(HANDOFF_DIR)/*_sdc.log
	cd $(HANDOFF_DIR) && sha256sum */* > SHA256SUMS
	@echo "hand-off files of both levels in $(HANDOFF_DIR)"

# clock tree of a routed level
# Skew is held to the tree's own target in the level's flow settings. The
# insertion delay is held to CLOCK_LATENCY_PS, which must be given.
CLOCK_DATABASE ?= $(FLAT_$(LEVEL)_DATABASE)
zle_slice_CLOCKS = core_clk
zle_top_CLOCKS = core_clk hclk
CLOCK_SKEW_PS = $(shell sed -n 's/.*-max_skew \([0-9.]*\).*/\1/p' flow/$(LEVEL)/config.mk)
CLOCK_LATENCY_PS ?=
clock_tree_session = LEVEL=$(1) TIMING_LIBS="$(SLOW_LIBS) $($(1)_LIBS)" SPEF=$(abspath $(2)) TIMING_SDC=$(abspath $(3)) \
  CLOCKS="$(4)" SKEW_LIMIT_PS=$(5) LATENCY_LIMIT_PS=$(6) $(7) $(call layout_session,$(abspath scripts/check_clock_tree.tcl))

.PHONY: check-clock-tree check-clock-tree-fails
check-clock-tree: $(FLAT_DIR)/$(LEVEL).spef
	@test -n "$(CLOCK_SKEW_PS)" || { echo "flow/$(LEVEL)/config.mk gives the tree no -max_skew"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@$(call clock_tree_session,$(LEVEL),$<,$(SDC),$($(LEVEL)_CLOCKS),$(CLOCK_SKEW_PS),$(CLOCK_LATENCY_PS),\
	  DATABASE=$(CLOCK_DATABASE)) > $(FLAT_DIR)/$(LEVEL)_clock_tree.log 2>&1; status=$$?; \
	  grep '^clock tree: ' $(FLAT_DIR)/$(LEVEL)_clock_tree.log || tail $(FLAT_DIR)/$(LEVEL)_clock_tree.log; exit $$status

# the small partition with 30 fF behind 3 kohm on one flop's clock, which must fail
CLOCK_CASE_DIR = $(BUILD)/checks/clock_tree
clock_case = $(call clock_tree_session,part,$(1),$(FLAT_CASE)/top.sdc,core_clk,25,100,NETLIST=$(abspath $(FLAT_CASE)/part.v))

check-clock-tree-fails:
	@mkdir -p $(CLOCK_CASE_DIR)
	@$(call clock_case,$(FLAT_CASE)/part.spef) > $(CLOCK_CASE_DIR)/even.log 2>&1 || \
	  { tail $(CLOCK_CASE_DIR)/even.log; echo "the clock tree check failed the even clock"; exit 1; }
	@grep '^clock tree: part core_clk' $(CLOCK_CASE_DIR)/even.log
	@if $(call clock_case,tests/cases/clock_tree_bad/part_skewed.spef) > $(CLOCK_CASE_DIR)/skewed.log 2>&1; then \
	  echo "the clock tree check passed the skewed clock"; exit 1; fi
	@grep -q 'skew .* is over 25 ps' $(CLOCK_CASE_DIR)/skewed.log || \
	  { tail $(CLOCK_CASE_DIR)/skewed.log; echo "the skewed clock failed for another reason"; exit 1; }
	@grep '^clock tree: part' $(CLOCK_CASE_DIR)/skewed.log
	@echo "the clock tree check failed the skewed clock, as it must"

# utilization of a routed level
# The slice is held to the 70% that the floorplan check allows after its 62%
# start, and the top's west and east strips to the 60% of row from which the
# plan derives their widths.
zle_slice_UTILIZATION_MAX = 70
zle_top_REGION_LIMITS = west 60 east 60
utilization_session = LEVEL=$(1) UTILIZATION_MAX="$($(1)_UTILIZATION_MAX)" REGION_LIMITS="$($(1)_REGION_LIMITS)" \
  PARTITION=zle_slice PARTITION_COPIES=8 $(2) $(call layout_session,$(abspath scripts/check_utilization.tcl))

.PHONY: check-utilization check-utilization-fails
check-utilization:
	@mkdir -p $(FLAT_DIR)
	@$(call utilization_session,$(LEVEL),DATABASE=$(CLOCK_DATABASE)) > $(FLAT_DIR)/$(LEVEL)_utilization.log 2>&1; status=$$?; \
	  grep '^utilization: ' $(FLAT_DIR)/$(LEVEL)_utilization.log || tail $(FLAT_DIR)/$(LEVEL)_utilization.log; exit $$status

# A row block at 50% must pass and one at 75% fail. Eight copies of a small
# partition around a hub must pass with the west strip's rows at 40% and fail
# with them at 80%.
UTILIZATION_CASE = tests/cases/utilization_bad
UTILIZATION_CASE_DIR = $(BUILD)/checks/utilization
utilization_case = $(call utilization_session,zle_slice,LEFS="$(LEFS)" DEF=$(abspath $(UTILIZATION_CASE)/$(1)))
utilization_top_case = $(call utilization_session,zle_top,LEFS="$(LEFS) $(abspath $(UTILIZATION_CASE)/part.lef)" \
  DEF=$(abspath $(UTILIZATION_CASE)/$(1)) PARTITION=part)

check-utilization-fails:
	@mkdir -p $(UTILIZATION_CASE_DIR)
	@$(call utilization_case,half.def) > $(UTILIZATION_CASE_DIR)/half.log 2>&1 || \
	  { tail $(UTILIZATION_CASE_DIR)/half.log; echo "the utilization check failed a block at 50%"; exit 1; }
	@grep '^utilization: ' $(UTILIZATION_CASE_DIR)/half.log
	@if $(call utilization_case,full.def) > $(UTILIZATION_CASE_DIR)/full.log 2>&1; then \
	  echo "the utilization check passed a block at 75%"; exit 1; fi
	@grep -q 'is over 70%' $(UTILIZATION_CASE_DIR)/full.log || \
	  { tail $(UTILIZATION_CASE_DIR)/full.log; echo "the block at 75% failed for another reason"; exit 1; }
	@grep '^utilization: ' $(UTILIZATION_CASE_DIR)/full.log
	@echo "the utilization check failed the block at 75%, as it must"
	@$(call utilization_top_case,top_even.def) > $(UTILIZATION_CASE_DIR)/top_even.log 2>&1 || \
	  { tail $(UTILIZATION_CASE_DIR)/top_even.log; echo "the utilization check failed strips at 40%"; exit 1; }
	@grep '^utilization: zle_top west' $(UTILIZATION_CASE_DIR)/top_even.log
	@if $(call utilization_top_case,top_crowded.def) > $(UTILIZATION_CASE_DIR)/top_crowded.log 2>&1; then \
	  echo "the utilization check passed a west strip at 80%"; exit 1; fi
	@grep -q 'west strip at .* is over 60%' $(UTILIZATION_CASE_DIR)/top_crowded.log || \
	  { tail $(UTILIZATION_CASE_DIR)/top_crowded.log; echo "the crowded strip failed for another reason"; exit 1; }
	@grep '^utilization: zle_top' $(UTILIZATION_CASE_DIR)/top_crowded.log
	@echo "the utilization check failed the west strip at 80%, as it must"

# flat timing, and the clock tree, utilization and SLVT share of both routed
# levels, each run whatever the others give
.PHONY: routed-checks
routed-checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	for level in zle_slice zle_top; do \
	  $(MAKE) --no-print-directory check-clock-tree LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory check-utilization LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory check-slvt LEVEL=$$level || status=1; \
	done; \
	exit $$status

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
# Both levels are rebuilt, both sign-off runs made, and the project's own
# checks of the routed levels run, each whatever the others give.
signoff:
	$(MAKE) final-slice
	$(MAKE) final-top
	@status=0; \
	signoff run signoff/zle_slice.toml || status=1; \
	signoff run signoff/zle_top.toml || status=1; \
	$(MAKE) --no-print-directory routed-checks || status=1; \
	$(MAKE) --no-print-directory check-pll-ring-routed || status=1; \
	$(MAKE) --no-print-directory check-channels || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=zle_top || status=1; \
	exit $$status

# flow in continuous integration
# The layout checks are first run on their bad cases. Each level then goes as
# far as its flow is known to go: the slice through CI_SLICE_STAGES, routed,
# checked for router DRC violations and taken through its ECO and GDS merge,
# with the slack gate and the SLVT share on its final database, which gives
# its views and the netlist that is proved against the RTL, and the top
# through placement. The top's scan shift through every chain and the early
# sign-off on each placed DEF follow, and then the top's CI_TOP_STAGES: its
# clock tree, routing with the router DRC check, and its ECO and GDS merge
# with the ring check on the routed metal, the slack gate and the SLVT share.
# A level whose stages end before its final report fails both. The first
# stage that fails stops the run, and each stage's time goes to
# build/ci/stage_times.txt.
CI_DIR = $(BUILD)/ci
CI_SLICE_STAGES ?= place cts route final
CI_SLICE_LAST = $(lastword $(CI_SLICE_STAGES))
CI_SLICE_DATABASE = $(abspath $(call stage_database,$(CI_SLICE_LAST)))
CI_TOP_STAGES ?= cts route final
define newline


endef
ci_stage = @start=$$(date +%s) && echo "ci-flow: $(1)" && $(MAKE) --no-print-directory $(2) && \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/stage_times.txt
early = signoff run signoff/$(1).toml -j $$(( $(THREADS) / 2 )) --early $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base/3_place.def \
  --out $(CI_DIR)/early_$(2) > $(CI_DIR)/early_$(2).log 2>&1 || { tail -20 $(CI_DIR)/early_$(2).log; exit 1; }; \
  tail -1 $(CI_DIR)/early_$(2).log

# A stage of the project's own checks that fails passes CI only while
# signoff/pending lists its key, a word without a colon.
ci_listed = @start=$$(date +%s) && echo "ci-flow: $(1)" && \
  { $(MAKE) --no-print-directory $(3) || { grep -q '^$(2) ' signoff/pending && echo "ci-flow: $(1) failed, listed as $(2) in signoff/pending"; }; } && \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/stage_times.txt

.PHONY: ci-flow early-slice early-top
ci-flow:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/stage_times.txt
	$(call ci_stage,checks on bad cases,check-floorplan-fails check-channels-fails check-pll-ring-fails check-route-fails slack-gate-fails \
	  check-slvt-fails)
	$(call ci_stage,slice synthesis,synth-slice)
	$(call ci_stage,slice floorplan,floorplan-slice)
	$(call ci_stage,slice placement,place-slice)
	$(call ci_stage,slice placed report and floorplan check,placed-report LEVEL=zle_slice)
	$(foreach stage,$(filter-out place,$(CI_SLICE_STAGES)),$(call ci_stage,slice $(stage),$(stage)-slice)$(newline))
	$(if $(filter route,$(CI_SLICE_STAGES)),$(call ci_stage,slice router DRC check,check-route LEVEL=zle_slice))
	$(call ci_stage,slice slack gate,slack-gate LEVEL=zle_slice)
	$(call ci_stage,slice SLVT share,check-slvt LEVEL=zle_slice)
	$(call ci_stage,slice views,views-slice VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_stage,top synthesis,synth-top VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_stage,top floorplan,floorplan-top VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_stage,top placement,place-top VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_stage,top placed report,placed-report LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_listed,top channel check,check_channels,check-channels LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_stage,top PLL ring check,check-pll-ring LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_listed,slice equivalence,equiv_zle_slice,equiv LEVEL=zle_slice STITCHED_DATABASE=$(CI_SLICE_DATABASE))
	$(call ci_stage,top scan shift,scan-shift scan-shift-fails LEVEL=zle_top)
	$(call ci_stage,early sign-off,-j 2 early-slice early-top)
	$(foreach stage,$(CI_TOP_STAGES),$(call ci_stage,top $(stage),$(stage)-top VIEWS_STAGE=$(CI_SLICE_LAST))$(newline))
	$(if $(filter route,$(CI_TOP_STAGES)),$(call ci_stage,top router DRC check,check-route LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST)))
	$(if $(filter final,$(CI_TOP_STAGES)),$(call ci_stage,top ECO router DRC check,check-route LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST) \
	  ROUTE_DRC=$(abspath $(BUILD))/zle_top/reports/asap7/zle_top/eco/5_route_drc.rpt))
	$(if $(filter final,$(CI_TOP_STAGES)),$(call ci_stage,routed top PLL ring check,check-pll-ring-routed LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST)))
	$(call ci_stage,top slack gate,slack-gate LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST))
	$(call ci_stage,top SLVT share,check-slvt LEVEL=zle_top VIEWS_STAGE=$(CI_SLICE_LAST))
	@echo "ci-flow: passed"; cat $(CI_DIR)/stage_times.txt

# early sign-off on the placed DEFs
# Each run times its modes in sessions of one thread, so CI runs both levels
# side by side.
early-slice:
	@mkdir -p $(CI_DIR)
	@$(call early,zle_slice,slice)

early-top:
	@mkdir -p $(CI_DIR)
	@$(call early,zle_top,top)

include tools/checks.mk

# continuous integration
# The function checks and the layout flow, each open item listed in
# signoff/pending.
.PHONY: ci ci-function
ci: ci-function ci-flow

ci-function:
	signoff run signoff/zle_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/function_slice
	signoff run signoff/zle_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/ci/function_top

CHECK_THREADS ?= 4
VERIF = $(BUILD)/verif
STDCELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS = $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_*.v)
SRAM_MODELS = views/fakeram_256x128.sv views/fakeram_256x64.sv
check_empty :=
check_space := $(check_empty) $(check_empty)
check_comma := ,

# equivalence
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each proof runs in the resolved folder with its inputs in
# inputs/ below it.
zle_top_EQUIV_LIBS = views/clk_pll_ss.lib
EQUIV_LIBS = $(SLOW_LIBS) $($(LEVEL)_EQUIV_LIBS)
EQUIV_LIBERTY = $(subst $(check_space),$(check_comma)$(check_space),$(abspath $(EQUIV_LIBS)))
STITCHED = $(VERIF)/$(LEVEL)_stitched.v
STITCHED_DATABASE ?= $(RESULTS)/3_place.odb

# reference: level, output, further flags
reference = $(GATESYN) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) $(3) -o $(2) --findings $(2).findings $($(1)_RTL)

# job: folder, constants line
equiv_job = sed -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|' -e "s|@STAGES@|$$(realpath $(dir $(NETLIST))stages)|" \
  -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@CONSTANTS@|$(2)|' tools/equiv_$(LEVEL).yaml > $(1)/job.yaml

# proof: folder, exit code that passes, what it shows
# Exit 0 is equivalent, 1 a difference. Anything else (no answer within the
# budget, a refused input, a crash) fails whatever was expected. A failed
# proof shows eqcheck's diagnosis and the reference's reads past the end of
# an array (SV-276), whose x the netlist must match for every value.
prove = cd $$(realpath $(1)) && start=$$(date +%s) && status=0 && \
  { $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && \
  echo "$(3): $$(grep -o 'Verdict: .*' run.log | tail -1)" && \
  echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)" && \
  { test $$status -eq $(2) || { grep -o 'diagnosis: .*' run.log | head -8; grep -h 'SV-276' reference.log; false; }; }

.PHONY: equiv equiv-synth equiv-stitched equiv-fails
equiv: equiv-synth equiv-stitched

equiv-synth: $(NETLIST)
	rm -rf $(VERIF)/equiv_$(LEVEL)_synth
	mkdir -p $(VERIF)/equiv_$(LEVEL)_synth/inputs
	$(call reference,$(LEVEL),$(VERIF)/equiv_$(LEVEL)_synth/inputs/reference.v) > $(VERIF)/equiv_$(LEVEL)_synth/reference.log 2>&1
	cp $(NETLIST) $(VERIF)/equiv_$(LEVEL)_synth/inputs/netlist.v
	$(call equiv_job,$(VERIF)/equiv_$(LEVEL)_synth,)
	@$(call prove,$(VERIF)/equiv_$(LEVEL)_synth,0,synthesized $(LEVEL) against the RTL)

# The stitched netlist is compared in function, with scan_en held low and
# the scan outputs taken off both sides.
equiv-stitched: $(STITCHED)
	rm -rf $(VERIF)/equiv_$(LEVEL)_stitched
	mkdir -p $(VERIF)/equiv_$(LEVEL)_stitched/inputs
	$(call reference,$(LEVEL),$(VERIF)/equiv_$(LEVEL)_stitched/inputs/reference.v,--remove-port scan_out) \
	  > $(VERIF)/equiv_$(LEVEL)_stitched/reference.log 2>&1
	perl -0pe 's/,\n *scan_out\);/);/; s/^ *scan_out,\n//m; s/^ *output (\[[0-9]+:0\]) scan_out;$$/ wire $$1 scan_out;/m' \
	  $(STITCHED) > $(VERIF)/equiv_$(LEVEL)_stitched/inputs/netlist.v
	@perl -0ne 'exit(/\bmodule $(LEVEL) \([^;]*\bscan_out\b/ || /^ *output .*\bscan_out;/m || !/^ *wire \[[0-9]+:0\] scan_out;/m)' \
	  $(VERIF)/equiv_$(LEVEL)_stitched/inputs/netlist.v || { echo "scan_out is still a port of the netlist copy"; exit 1; }
	$(call equiv_job,$(VERIF)/equiv_$(LEVEL)_stitched,constants: {scan_en: 0})
	@$(call prove,$(VERIF)/equiv_$(LEVEL)_stitched,0,stitched $(LEVEL) against the RTL)

# the synthesized netlist with one AND gate made an OR, which must be found
equiv-fails: $(NETLIST)
	rm -rf $(VERIF)/equiv_$(LEVEL)_changed
	mkdir -p $(VERIF)/equiv_$(LEVEL)_changed/inputs
	$(call reference,$(LEVEL),$(VERIF)/equiv_$(LEVEL)_changed/inputs/reference.v) > $(VERIF)/equiv_$(LEVEL)_changed/reference.log 2>&1
	sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(NETLIST) > $(VERIF)/equiv_$(LEVEL)_changed/inputs/netlist.v
	@test "$$(cmp -l $(NETLIST) $(VERIF)/equiv_$(LEVEL)_changed/inputs/netlist.v | wc -l)" -gt 0 || { echo "no gate was changed"; exit 1; }
	$(call equiv_job,$(VERIF)/equiv_$(LEVEL)_changed,)
	@$(call prove,$(VERIF)/equiv_$(LEVEL)_changed,1,changed $(LEVEL) against the RTL)
	@grep -m1 -o "suspect: .*" $(VERIF)/equiv_$(LEVEL)_changed/run.log

# netlist of the placed database, stitched
$(STITCHED): $(STITCHED_DATABASE) flow/write_netlist.tcl
	mkdir -p $(VERIF)
	DATABASE=$< NETLIST=$(abspath $@) $(call layout_session,flow/write_netlist.tcl) > $(VERIF)/$(LEVEL)_stitched.log 2>&1

# four-state simulation from an unknown start
# The whole RTL with the PLL and SRAM models and the kit's models of the few
# cells that it instantiates.
UNKNOWN_FILES = $(ALL_RTL) views/clk_pll.sv $(SRAM_MODELS) $(foreach model,$(RVT_MODELS),-v $(model)) tb/zle_unknown_check.sv
unknown_sim = $(POPPY) sim --timescale 1ns/1ps -nospecify $(UNKNOWN_FILES) --top zle_unknown_check --threads $(CHECK_THREADS)

.PHONY: sim-unknowns sim-unknowns-fails
sim-unknowns:
	mkdir -p $(VERIF)/unknowns
	$(unknown_sim) 2>&1 | tee $(VERIF)/unknowns/run.log

# media0_rsp_valid left floating, which must show as unknown outputs
sim-unknowns-fails:
	mkdir -p $(VERIF)/unknowns
	@if $(unknown_sim) +undriven=media0_rsp_valid > $(VERIF)/unknowns/undriven.log 2>&1; then \
	  echo "the check passed with media0_rsp_valid floating"; exit 1; fi
	@grep -q 'unknown control outputs after reset' $(VERIF)/unknowns/undriven.log || \
	  { echo "the run with media0_rsp_valid floating failed for another reason"; tail $(VERIF)/unknowns/undriven.log; exit 1; }
	@grep -m4 'ERROR' $(VERIF)/unknowns/undriven.log
	@echo "the check failed with media0_rsp_valid floating, as it must"

# scan shift on the stitched netlist
# The chains are traced in the netlist written from the placed database, and
# compared with the stitch step's order. The kit has simulation models of its
# RVT cells only. The LVT and SLVT cells have the same function, so their
# models are the RVT ones under the other names. SCAN_CLOCKS lists the clock
# ports in the order of the bench's clock bits, which is also the order of the
# capture pulses.
zle_slice_SCAN_CHAINS = 0-3
zle_slice_SCAN_BENCH = tb/zle_scan_shift.sv tb/zle_scan_shift_slice.sv
zle_slice_SCAN_SCOPE = dut.u_slice
zle_slice_SCAN_CLOCKS = clk

# The top's chains 0 to 31 run through the slices, which are simulated from
# the slice's own netlist of its final database, as flat timing reads it.
zle_top_SCAN_CHAINS = 0-35
zle_top_SCAN_BENCH = tb/zle_scan_shift.sv tb/zle_scan_shift_top.sv
zle_top_SCAN_SCOPE = dut.u_top
zle_top_SCAN_CLOCKS = ref_clk,hclk
zle_top_SCAN_PARTITIONS = zle_slice=$(FLAT_DIR)/zle_slice.v
zle_top_SCAN_PARTITION_REPORTS = zle_slice=$(abspath $(BUILD))/zle_slice/reports/asap7/zle_slice/base/scan_chains.txt
zle_top_SCAN_MODELS = views/clk_pll.sv

SCAN_DIR = $(VERIF)/scan_$(LEVEL)
SCAN_PARTITION_NETLISTS = $(foreach partition,$($(LEVEL)_SCAN_PARTITIONS),$(lastword $(subst =, ,$(partition))))
THRESHOLD_MODELS = $(foreach vt,L SL,$(patsubst %,$(VERIF)/models/%,$(subst _RVT_,_$(vt)VT_,$(notdir $(RVT_MODELS)))))

$(VERIF)/models/%.v:
	mkdir -p $(VERIF)/models
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(findstring _SLVT_,$*),SL,L)/g' \
	  $(STDCELL_MODELS)/$(subst _SLVT_,_RVT_,$(subst _LVT_,_RVT_,$*)).v > $@

scan_sim = $(POPPY) sim --timescale 1ns/1ps -nospecify +incdir+$(SCAN_DIR) $($(LEVEL)_SCAN_BENCH) $(STITCHED) $(SCAN_PARTITION_NETLISTS) \
  $($(LEVEL)_SCAN_MODELS) $(SRAM_MODELS) $(foreach model,$(RVT_MODELS) $(THRESHOLD_MODELS),-v $(model)) --top zle_scan_shift --threads $(CHECK_THREADS)

.PHONY: scan-shift scan-shift-fails scan-chains
scan-chains: $(if $($(LEVEL)_SCAN_BENCH),$(STITCHED) $(SCAN_PARTITION_NETLISTS))
	@test -n "$($(LEVEL)_SCAN_BENCH)" || { echo "$(LEVEL) has no scan shift bench"; exit 1; }
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(STITCHED) --top $(LEVEL) --chains $($(LEVEL)_SCAN_CHAINS) --scope $($(LEVEL)_SCAN_SCOPE) \
	  --clocks $($(LEVEL)_SCAN_CLOCKS) \
	  $(foreach partition,$($(LEVEL)_SCAN_PARTITIONS),--partition $(partition)) \
	  $(foreach report,$($(LEVEL)_SCAN_PARTITION_REPORTS),--partition-report $(report)) \
	  --stitch-report $(REPORTS)/scan_chains.txt --list $(SCAN_DIR)/chains.txt --bench $(SCAN_DIR)/scan_chains.svh

scan-shift: scan-chains $(THRESHOLD_MODELS)
	start=$$(date +%s); $(scan_sim) 2>&1 | tee $(SCAN_DIR)/run.log; status=$$?; \
	  echo "scan shift of $(LEVEL): $$(( $$(date +%s) - start )) s"; exit $$status

# one shift too few, and capture pulses with scan_en still high
scan-shift-fails: scan-chains $(THRESHOLD_MODELS)
	@for wrong in +shift_offset=-1 +no_capture; do \
	  start=$$(date +%s); \
	  log=$(SCAN_DIR)/wrong_$$(echo $$wrong | tr -dc 'a-z_').log; \
	  if $(scan_sim) $$wrong > $$log 2>&1; then \
	    echo "the scan shift check passed with $$wrong"; exit 1; fi; \
	  grep -q 'scan shift failed' $$log || \
	    { echo "the run with $$wrong failed for another reason"; tail $$log; exit 1; }; \
	  grep -m1 'scan shift failed' $$log; \
	  echo "the scan shift check failed with $$wrong after $$(( $$(date +%s) - start )) s, as it must"; \
	done

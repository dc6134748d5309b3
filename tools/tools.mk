TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# versions the flow is kept with
GATESYN_VERSION := 0.19.0
LAYPNR_VERSION := 0.25.0
POPPY_VERSION := 2026-12-14
EQCHECK_VERSION := 0.14.0

# synthesis: top, output folder, constraints, sources, barred cells, macro
# Liberty, hardened modules, unit paths kept (any word)
synthesize = SYNTH_DONT_USE='$(5)' SYNTH_LIBS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_UNIT_PATHS='$(8)' \
  $(GATESYN) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4)

# layout: the flow's steps and sessions on its saved stages
LAYOUT_EXE = OPENROAD_EXE=$(LAYPNR)
layout_session = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version 2>&1 | grep -q '^gatesyn $(GATESYN_VERSION) ' || { echo "gatesyn is not $(GATESYN_VERSION)"; exit 1; }
	@$(LAYPNR) -version 2>&1 | grep -q '^$(LAYPNR_VERSION) laypnr ' || { echo "laypnr is not $(LAYPNR_VERSION)"; exit 1; }
	@$(POPPY) --version 2>&1 | grep -q '^poppy $(POPPY_VERSION) ' || { echo "poppy is not $(POPPY_VERSION)"; exit 1; }
	@$(EQCHECK) --version 2>&1 | grep -q '^eqcheck $(EQCHECK_VERSION) ' || { echo "eqcheck is not $(EQCHECK_VERSION)"; exit 1; }
	@echo "tools: gatesyn $(GATESYN_VERSION), laypnr $(LAYPNR_VERSION), poppy $(POPPY_VERSION), eqcheck $(EQCHECK_VERSION)"

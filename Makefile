SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include tests/gate.mk
include tests/contexts.mk

SIGNOFF_CONFIG := signoff/goldeneye_pwe.toml
LINT_FILES = $(RTL_FILES) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/*.sv

.PHONY: all lint bench model unit formal early check-slvt check-grid ci signoff

all: final views check-floorplan

# the kit's cell models are read as they are; only warnings in the project's own files fail
lint:
	mkdir -p build && verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module goldeneye_pwe \
	  $(LINT_FILES) > build/lint.log 2>&1; status=$$?; cat build/lint.log; \
	  [ $$status -eq 0 ] && ! grep -E '^%(Warning|Error)[^:]*: (rtl|tb)/' build/lint.log

# the testbench and its mutants, as sign-off runs them
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

model:
	$(MAKE) -C model

# latency benches of the reorder buffer and the MAC lookup on the RTL
unit:
	$(MAKE) -C tests/unit latency

# a link read at the reader's spacing never takes a queued copy; the second task must fail
formal:
	mkdir -p build/formal
	cd tests/formal && sby -f --prefix $(CURDIR)/build/formal/chunk_links_bypass chunk_links_bypass.sby

check-slvt: final
	tclsh scripts/check_slvt.tcl $(PLACED_DEF)
	tclsh scripts/check_slvt.tcl $(ROUTED_DEF)

check-grid: place
	CHECK_DEF=$(PLACED_DEF) CHECK_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" openroad -no_init -exit scripts/check_grid.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci:
	scripts/ci.sh

# cores for the sign-off command; its checks at this size take up to about 36 GB
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

signoff:
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh

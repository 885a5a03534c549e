# own gate-level checks: scan shift through every chain, control outputs after reset from all x, and the
# latency benches on netlists of their units and on the routed block
include tools/simulation.mk

GATE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_RECORD ?= $(FLOW_REPORTS)/scan_chains.txt
GATE_BUILD := $(abspath build/verif)

# the kit models only the RVT cells; the LVT and SLVT cells are the same functions under their own names
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(KIT_CELL_DIR)/empty.v
VT_CELL_MODELS := $(foreach vt,L SL,$(addprefix $(GATE_BUILD)/cells/$(vt)/,$(notdir $(KIT_CELL_MODELS))))
MODELS = $(KIT_CELL_MODELS) $(VT_CELL_MODELS) $(wildcard tb/models/*.sv)

$(GATE_BUILD)/cells/L/%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(@D) && sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATE_BUILD)/cells/SL/%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(@D) && sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# a run passes when the simulator exits 0 and the last line of its log is BENCH PASS
define bench_run
	mkdir -p $(dir $(3))
	$(SIM_FOUR_STATE) $(1) $(2) > $(3) 2> $(basename $(3)).err; status=$$?; tail -n 25 $(3); \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ]
endef

define netlist_present
	@test -f $(GATE_NETLIST) || { echo "no netlist $(GATE_NETLIST)"; exit 1; }
endef

.PHONY: scan-shift reset-x unit-gates latency-final

# chains are traced in the netlist and held to the flow's record unless SCAN_RECORD is empty
SCAN_MAP = $(GATE_BUILD)/scan/scan_chain_map.sv
SCAN_FILES = $(MODELS) $(SCAN_MAP) $(GATE_NETLIST) tests/scan/scan_shift_tb.sv

scan-shift: $(VT_CELL_MODELS)
	$(netlist_present)
	mkdir -p $(GATE_BUILD)/scan
	tclsh tests/scan/scan_chains.tcl $(GATE_NETLIST) $(SCAN_MAP) $(SCAN_RECORD) > $(GATE_BUILD)/scan/trace.log; \
	  status=$$?; cat $(GATE_BUILD)/scan/trace.log; exit $$status
	$(call bench_run,scan_shift_tb,$(SCAN_FILES),$(GATE_BUILD)/scan/shift.log)

RESET_RTL_FILES = $(MODELS) $(RTL_FILES) tests/reset/reset_x_tb.sv
RESET_GATE_FILES = $(MODELS) $(GATE_NETLIST) tests/reset/reset_x_tb.sv

reset-x: $(VT_CELL_MODELS)
	$(netlist_present)
	$(call bench_run,reset_x_tb,$(RESET_RTL_FILES),$(GATE_BUILD)/reset/rtl.log)
	$(call bench_run,reset_x_tb,$(RESET_GATE_FILES),$(GATE_BUILD)/reset/gate.log)

# each unit is synthesized alone by the flow's script and settings, with its SRAM wrappers around macros
UNIT_BUILD := $(GATE_BUILD)/unit
REORDER_BUFFER_RTL = rtl/pwe_clock_gate.sv rtl/pwe_sram_256x128.sv rtl/pwe_reorder_buffer.sv
MAC_TABLE_RTL = rtl/pwe_sram_2048x39.sv rtl/pwe_mac_table.sv
REORDER_READ_FILES = $(MODELS) $(UNIT_BUILD)/pwe_reorder_buffer/pwe_reorder_buffer.v tests/unit/reorder_read_latency_tb.sv
MAC_LOOKUP_FILES = $(MODELS) $(UNIT_BUILD)/pwe_mac_table/pwe_mac_table.v tests/unit/mac_lookup_latency_tb.sv

define unit_synth
	mkdir -p $(UNIT_BUILD)/$(1)
	MEMORY_LIBS_SS="$(MEMORY_LIBS_SS)" MEMORY_LEFS="$(MEMORY_LEFS)" SYNTH_OUT=$(UNIT_BUILD)/$(1) \
	  SYNTH_THREADS=$(SIM_THREADS) SYNTH_TOP=$(1) SYNTH_SDC=tests/unit/unit.sdc SYNTH_RTL="$(2)" \
	  FLOW_HOME=$(FLOW_HOME) $(SYNTH_CMD) > $(UNIT_BUILD)/$(1)/synth.log 2>&1
	grep -E '^(cells|registers|worst slack) ' $(UNIT_BUILD)/$(1)/synth.log
endef

# the specification's bounds are held here as well as in the benches
READ_BOUND := 4
LOOKUP_BOUND := 5

define latency_check
	figure=$$(sed -n 's/^FIGURE $(2) //p' $(1)); echo "$(2) $$figure, bound $(3)"; \
	  [ -n "$$figure" ] && [ $$figure -le $(3) ]
endef

unit-gates: $(MEMORY_LIST) $(VT_CELL_MODELS)
	$(call unit_synth,pwe_reorder_buffer,$(REORDER_BUFFER_RTL))
	$(call unit_synth,pwe_mac_table,$(MAC_TABLE_RTL))
	$(call bench_run,reorder_read_latency_tb,$(REORDER_READ_FILES),$(UNIT_BUILD)/reorder_read.log)
	$(call latency_check,$(UNIT_BUILD)/reorder_read.log,reorder_read_cycles,$(READ_BOUND))
	$(call bench_run,mac_lookup_latency_tb,$(MAC_LOOKUP_FILES),$(UNIT_BUILD)/mac_lookup.log)
	$(call latency_check,$(UNIT_BUILD)/mac_lookup.log,mac_lookup_cycles,$(LOOKUP_BOUND))

# both bounds on the whole block, RTL first; requests are forced and results read through the registers
# and macros that keep their RTL names in the routed netlist
LATENCY_BUILD := $(GATE_BUILD)/latency
LATENCY_BENCH = $(MODELS) $(1) $(LATENCY_BUILD)/$(2)_probes.sv tests/latency/block_latency_tb.sv

latency-final: $(VT_CELL_MODELS)
	@test -f $(ROUTED_NETLIST) || { echo "no netlist $(ROUTED_NETLIST)"; exit 1; }
	mkdir -p $(LATENCY_BUILD)
	tclsh tests/latency/latency_probes.tcl $(LATENCY_BUILD)/rtl_probes.sv
	$(call bench_run,block_latency_tb,$(call LATENCY_BENCH,$(RTL_FILES),rtl),$(LATENCY_BUILD)/rtl.log)
	$(call latency_check,$(LATENCY_BUILD)/rtl.log,reorder_read_cycles,$(READ_BOUND))
	$(call latency_check,$(LATENCY_BUILD)/rtl.log,mac_lookup_cycles,$(LOOKUP_BOUND))
	tclsh tests/latency/latency_probes.tcl $(LATENCY_BUILD)/final_probes.sv $(ROUTED_NETLIST)
	$(call bench_run,block_latency_tb,$(call LATENCY_BENCH,$(ROUTED_NETLIST),final),$(LATENCY_BUILD)/final.log)
	$(call latency_check,$(LATENCY_BUILD)/final.log,reorder_read_cycles,$(READ_BOUND))
	$(call latency_check,$(LATENCY_BUILD)/final.log,mac_lookup_cycles,$(LOOKUP_BOUND))

# Latency benches of the reorder buffer and the MAC lookup. The design files can be replaced by a
# unit's netlist, for example make BUFFER_DESIGN=build/unit/pwe_reorder_buffer.v.

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MODELS := $(ROOT)/tb/models/pwe_sram_model.sv
VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

MAC_DESIGN ?= $(ROOT)/rtl/pwe_sram_2048x39.sv $(ROOT)/rtl/pwe_mac_table.sv
BUFFER_DESIGN ?= $(ROOT)/rtl/pwe_clock_gate.sv $(ROOT)/rtl/pwe_sram_256x128.sv $(ROOT)/rtl/pwe_reorder_buffer.sv

.PHONY: latency mac_lookup reorder_read

latency: mac_lookup reorder_read

# a bench passes only when its last line says so
mac_lookup:
	rm -rf $(BUILD)/mac_lookup
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module mac_lookup_latency_tb -Mdir $(BUILD)/mac_lookup $(CELLS) $(MODELS) \
	  $(ROOT)/tb/models/fakeram7_2048x39.sv $(MAC_DESIGN) mac_lookup_latency_tb.sv
	$(BUILD)/mac_lookup/Vmac_lookup_latency_tb | grep -v '^- ' | tee $(BUILD)/mac_lookup.log
	test "$$(tail -n 1 $(BUILD)/mac_lookup.log)" = "BENCH PASS"

reorder_read:
	rm -rf $(BUILD)/reorder_read
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module reorder_read_latency_tb -Mdir $(BUILD)/reorder_read $(CELLS) $(MODELS) \
	  $(ROOT)/tb/models/fakeram_256x128.sv $(BUFFER_DESIGN) reorder_read_latency_tb.sv
	$(BUILD)/reorder_read/Vreorder_read_latency_tb | grep -v '^- ' | tee $(BUILD)/reorder_read.log
	test "$$(tail -n 1 $(BUILD)/reorder_read.log)" = "BENCH PASS"

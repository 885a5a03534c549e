# the testbench at REORDER_CONTEXTS = 96, which the sign-off bench cannot set, in the testbench simulator
CONTEXTS_BUILD := $(abspath build/contexts)
CONTEXTS_FILES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/*.sv \
  $(RTL_FILES) tb/pwe_ref_model.sv tb/pwe_tb_stream.sv tests/contexts/pwe_contexts_tb.sv

.PHONY: contexts

# the run passes only when its last line is BENCH PASS
contexts:
	rm -rf $(CONTEXTS_BUILD)
	mkdir -p $(CONTEXTS_BUILD)
	verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module pwe_contexts_tb +incdir+tb -Mdir $(CONTEXTS_BUILD)/obj $(CONTEXTS_FILES) \
	  > $(CONTEXTS_BUILD)/build.log 2>&1 || { tail -n 20 $(CONTEXTS_BUILD)/build.log; exit 1; }
	$(CONTEXTS_BUILD)/obj/Vpwe_contexts_tb +test=bursts | grep -v '^- ' > $(CONTEXTS_BUILD)/bursts.log; \
	  tail -n 25 $(CONTEXTS_BUILD)/bursts.log; [ "$$(tail -n 1 $(CONTEXTS_BUILD)/bursts.log)" = "BENCH PASS" ]

# eqcheck proves the routed netlist, scan stitched, equal to the RTL. It refuses paths through symbolic
# links and inputs in its own folder, so it runs in the real folder with its inputs in in/.
EQUIVALENCE_DIR = $(FLOW_ROOT)/equivalence
EQUIVALENCE_WALL = 1200

.PHONY: equivalence
equivalence: final
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top goldeneye_pwe $(addprefix --lib ,$(KIT_SLOW_LIBS) $(MEMORY_LIBS_SS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1
	tclsh tools/equivalence_netlist.tcl $(ROUTED_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v
	liberty=$$(for lib in $(KIT_SLOW_LIBS) $(MEMORY_LIBS_SS); do printf "'%s', " "$$(realpath $$lib)"; done); \
	  sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@HINTS@|$$(realpath $(SYNTH_DIR)/stages)|" \
	  -e "s|@WALL@|$(EQUIVALENCE_WALL)|" -e "s|@THREADS@|$(FLOW_THREADS)|" tools/equivalence.yaml \
	  > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Found difference|Verdict' $(EQUIVALENCE_DIR)/eqcheck.out; exit $$status

export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8

ifndef SYNTH_CMD
include tools/tools.mk
endif

FLOW_ROOT := $(abspath $(FLOW_BUILD))
MEMORY_LIST := $(FLOW_ROOT)/memories/memories.mk
SYNTH_DIR := $(FLOW_ROOT)/synth
FLOW_NETLIST := $(SYNTH_DIR)/goldeneye_pwe.v
FLOW_RESULTS := $(FLOW_ROOT)/results
FLOW_REPORTS := $(FLOW_ROOT)/reports
FLOW_STAMPS := $(FLOW_ROOT)/stamps
FLOOR_DEF := $(FLOW_RESULTS)/2_floorplan.def
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
PLACED_PICTURE := $(FLOW_REPORTS)/3_place.png
CTS_DEF := $(FLOW_RESULTS)/4_cts.def

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINT_FILES = $(sort $(wildcard constraints/*))
# the functional constraints and what they source, which the flow reads; the shift mode is sign-off's alone
FLOW_CONSTRAINTS = constraints/func.sdc constraints/common.tcl constraints/ports_func.tcl
WITHDRAWN_PATHS = rtl tb constraints flow tools signoff
KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
KIT_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_ROOT) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) LOG_DIR=$(FLOW_ROOT)/logs \
  OBJECTS_DIR=$(FLOW_ROOT)/objects FLOW_NETLIST=$(FLOW_NETLIST) MEMORY_LIST=$(MEMORY_LIST) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# a stage runs again only when the content of its inputs, or its command, differs from the last run that
# passed; dates mean nothing in a checkout that is laid anew
define stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (cat $(2); echo '$(subst ','"'"',$(3))') | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && ( $(3) ) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

-include $(MEMORY_LIST)

$(MEMORY_LIST): flow/memories.tcl
	tclsh flow/memories.tcl list $(dir $@)

.PHONY: withdrawn synth floorplan place cts global-route

withdrawn:
	tclsh flow/memories.tcl check $(WITHDRAWN_PATHS)

synth: $(MEMORY_LIST) withdrawn
	$(call stage,synth,$(RTL_FILES) $(FLOW_CONSTRAINTS) tools/synth.tcl $(MEMORY_LIST),\
	  mkdir -p $(SYNTH_DIR) && MEMORY_LIBS_SS="$(MEMORY_LIBS_SS)" MEMORY_LEFS="$(MEMORY_LEFS)" \
	  SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=goldeneye_pwe \
	  SYNTH_SDC=constraints/func.sdc SYNTH_RTL="$(RTL_FILES)" FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 && tclsh flow/memories.tcl check $(FLOW_NETLIST) && \
	  mkdir -p $(FLOW_RESULTS) && cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_synth.v)

floorplan: synth
	$(call stage,floorplan,$(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(MEMORY_LIST) flow/config.mk flow/outline.tcl \
	  flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl,\
	  mkdir -p $(FLOW_RESULTS) && cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	  echo "source $(abspath constraints/func.sdc)" > $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan && \
	  ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOOR_DEF) $(OPENROAD_EXE) -exit flow/write_def.tcl)

place: floorplan
	$(call stage,place,$(FLOW_RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/scan_units.tcl \
	  flow/place_repair.tcl flow/picture.tcl,\
	  $(ORFS) do-place && \
	  ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF) VERILOG_FILE=$(PLACED_NETLIST) \
	  $(OPENROAD_EXE) -exit flow/write_def.tcl && \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" DEF_FILE=$(PLACED_DEF) \
	  PICTURE=$(PLACED_PICTURE) openroad -no_init -exit flow/picture.tcl)

cts: place
	$(call stage,cts,$(FLOW_RESULTS)/3_place.odb flow/config.mk flow/cts_macros.tcl flow/cts_repair.tcl \
	  flow/port_registers.tcl flow/scan_restitch.tcl flow/scan_units.tcl $(FLOW_CONSTRAINTS) $(TIMER_TCL) \
	  tools/tools.mk,\
	  $(ORFS) do-cts && ODB_FILE=$(FLOW_RESULTS)/4_cts.odb DEF_FILE=$(CTS_DEF) $(OPENROAD_EXE) -exit flow/write_def.tcl)

global-route: cts
	$(call stage,global-route,$(FLOW_RESULTS)/4_cts.odb flow/config.mk flow/global_route.tcl flow/global_route_eco.tcl,\
	  $(ORFS) do-grt)

ROUTED_DEF := $(FLOW_RESULTS)/6_final.def
ROUTED_NETLIST := $(FLOW_RESULTS)/6_final.v
ROUTED_GDS := $(FLOW_RESULTS)/6_final.gds
ROUTED_PICTURE := $(FLOW_REPORTS)/6_final.png

.PHONY: route final
route: global-route
	$(call stage,route,$(FLOW_RESULTS)/5_1_grt.odb flow/config.mk flow/route_repair.tcl flow/clock_eco.tcl \
	  flow/clock_arrivals.tcl flow/port_registers.tcl flow/extraction.tcl \
	  flow/output_delays.tcl $(FLOW_CONSTRAINTS),\
	  $(ORFS) POST_DETAIL_ROUTE_TCL=$(abspath flow/route_repair.tcl) do-route)

# The kit's memories have no layout, so they stay empty cells in the GDS and sign-off takes them as black
# boxes. The kit gives no metal density rules for fill, so filler cells fill every row and no metal fill is
# drawn.
final: route
	$(call stage,final,$(FLOW_RESULTS)/5_route.odb flow/config.mk flow/picture.tcl,\
	  $(ORFS) do-finish && $(ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-gds && \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" DEF_FILE=$(ROUTED_DEF) \
	  PICTURE=$(ROUTED_PICTURE) PICTURE_WIRES=1 openroad -no_init -exit flow/picture.tcl)

# hand-off views; each timing model is written in a session of its own, with only its corner's libraries
VIEWS_DIR := $(FLOW_ROOT)/views
VIEWS_CORNERS = slow typical fast
VIEWS_LIBS_slow = $(KIT_SLOW_LIBS) $(MEMORY_LIBS_SS)
VIEWS_LIBS_typical = $(subst _SS_nldm_,_TT_nldm_,$(KIT_SLOW_LIBS)) $(MEMORY_LIBS_TT)
VIEWS_LIBS_fast = $(subst _SS_nldm_,_FF_nldm_,$(KIT_SLOW_LIBS)) $(MEMORY_LIBS_FF)
VIEWS_RUN = VIEWS_DESIGN=$(FLOW_RESULTS)/6_final.odb VIEWS_SDC=constraints/func.sdc \
  VIEWS_RC="$(FLOW_HOME)/platforms/asap7/setRC.tcl flow/layer_rc.tcl" \
  VIEWS_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_DIR=$(VIEWS_DIR)

# The slow session also writes the abstract and the reference registers of the port budgets. The copies of
# the constraints source those registers in place of the sign-off helper, so that they read on their own.
.PHONY: views
views: final
	$(call stage,views,$(FLOW_RESULTS)/6_final.odb $(ROUTED_NETLIST) $(ROUTED_GDS) $(CONSTRAINT_FILES) \
	  flow/layer_rc.tcl flow/views.tcl,\
	  rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/constraints $(FLOW_ROOT)/logs && \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RUN) VIEWS_CORNER=$(corner) VIEWS_LIBS="$(VIEWS_LIBS_$(corner))" \
	    $(if $(filter slow,$(corner)),VIEWS_LEF=$(VIEWS_DIR)/goldeneye_pwe.lef \
	      VIEWS_ARRIVAL=$(VIEWS_DIR)/constraints/mean_arrival.tcl) \
	    $(OPENROAD_EXE) -threads $(FLOW_THREADS) -log $(FLOW_ROOT)/logs/views_$(corner).log -exit flow/views.tcl && ) \
	  cp $(ROUTED_NETLIST) $(VIEWS_DIR)/goldeneye_pwe.v && cp $(ROUTED_GDS) $(VIEWS_DIR)/goldeneye_pwe.gds && \
	  cp $(CONSTRAINT_FILES) $(VIEWS_DIR)/constraints && \
	  sed -i 's|^source /opt/signoff/sdc.tcl$$|source [file join [file dirname [info script]] mean_arrival.tcl]|' \
	    $(VIEWS_DIR)/constraints/*.sdc && \
	  ! grep -l /opt/signoff $(VIEWS_DIR)/constraints/*)

# the views against the netlist, the pin plan and the routed block's own timing at each corner; each corner
# takes one session on the routed block and one on the model, and every corner runs before the verdict
VIEWS_CHECK = CHECK_VIEWS=$(VIEWS_DIR) CHECK_DEF=$(ROUTED_DEF) CHECK_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)"
VIEWS_CHECK_DIR = $(FLOW_REPORTS)/views_check
.PHONY: check-views
check-views: views
	@mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	$(VIEWS_CHECK) CHECK_STEP=ports CHECK_CORNERS="$(VIEWS_CORNERS)" tclsh scripts/check_views.tcl || status=1; \
	$(foreach mode,func shift,$(VIEWS_CHECK) CHECK_STEP=constraints CHECK_MODE=$(mode) \
	  CHECK_LIBS="$(VIEWS_LIBS_slow)" $(OPENROAD_EXE) -exit scripts/check_views.tcl || status=1; ) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK) CHECK_STEP=flat CHECK_CORNER=$(corner) \
	  CHECK_LIBS="$(VIEWS_LIBS_$(corner))" CHECK_FIGURES=$(VIEWS_CHECK_DIR)/$(corner).txt \
	  $(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit scripts/check_views.tcl && \
	  $(VIEWS_CHECK) CHECK_STEP=model CHECK_CORNER=$(corner) CHECK_FIGURES=$(VIEWS_CHECK_DIR)/$(corner).txt \
	  CHECK_TECH_LEF=$(firstword $(KIT_LEFS)) $(OPENROAD_EXE) -exit scripts/check_views.tcl || status=1; ) \
	exit $$status

.PHONY: check-floorplan
check-floorplan: place
	CHECK_DEF=$(FLOOR_DEF) CHECK_STAGE=floorplan CHECK_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" \
	  CHECK_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_DEF=$(PLACED_DEF) CHECK_STAGE=placed CHECK_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" \
	  CHECK_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# worst setup slack of the placement at the slow corner, and setup and hold of the routed design with
# extracted parasitics, held to signoff/pending
KIT_FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))
SLACK_CHECK = CHECK_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" CHECK_SDC=constraints/func.sdc \
  CHECK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl CHECK_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  CHECK_PENDING=signoff/pending CHECK_TIMER=$(TIMER_TCL)

.PHONY: check-slack check-routed-slack check-route
check-slack: place
	$(SLACK_CHECK) CHECK_KEY=placed_setup CHECK_DEF=$(PLACED_DEF) CHECK_LIBS="$(KIT_SLOW_LIBS) $(MEMORY_LIBS_SS)" \
	  $(OPENROAD_EXE) -exit scripts/check_slack.tcl

# the routed wires extracted as sign-off extracts them, in openroad
ROUTED_SPEF := $(FLOW_RESULTS)/6_final_rcx.spef
.PHONY: extract
extract: final
	$(call stage,extract,$(ROUTED_DEF) flow/extraction.tcl,\
	  EXTRACT_DEF=$(ROUTED_DEF) EXTRACT_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" EXTRACT_SPEF=$(ROUTED_SPEF) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules openroad -no_init -threads $(FLOW_THREADS) \
	  -exit flow/extraction.tcl)

# clock arrival, port-register skew and macro advance of the routed clock tree at both corners, on that
# extraction (the kit has one set of RC rules, so both corners read the same parasitics)
CLOCK_DEF ?= $(ROUTED_DEF)
CLOCK_SLOW_SPEF ?= $(ROUTED_SPEF)
CLOCK_FAST_SPEF ?= $(ROUTED_SPEF)
CLOCK_REPORT ?= $(FLOW_REPORTS)/check_clocks.txt
.PHONY: check-clocks
check-clocks: extract
	CHECK_DEF=$(CLOCK_DEF) CHECK_LEFS="$(KIT_LEFS) $(MEMORY_LEFS)" CHECK_SDC=constraints/func.sdc \
	  CHECK_SLOW_LIBS="$(KIT_SLOW_LIBS) $(MEMORY_LIBS_SS)" \
	  CHECK_FAST_LIBS="$(subst _SS_nldm_,_FF_nldm_,$(KIT_SLOW_LIBS)) $(MEMORY_LIBS_FF)" \
	  CHECK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl CHECK_SLOW_SPEF=$(CLOCK_SLOW_SPEF) \
	  CHECK_FAST_SPEF=$(CLOCK_FAST_SPEF) CHECK_REPORT=$(CLOCK_REPORT) CHECK_PENDING=signoff/pending \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_clocks.tcl

check-routed-slack: extract
	$(SLACK_CHECK) CHECK_KEY=routed_setup CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) \
	  CHECK_LIBS="$(KIT_SLOW_LIBS) $(MEMORY_LIBS_SS)" $(OPENROAD_EXE) -exit scripts/check_slack.tcl
	$(SLACK_CHECK) CHECK_KEY=routed_hold CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) \
	  CHECK_LIBS="$(KIT_FAST_LIBS) $(MEMORY_LIBS_FF)" $(OPENROAD_EXE) -exit scripts/check_slack.tcl

# worst read paths of the reorder buffer at SS, for the rebanking record
.PHONY: read-path
read-path: extract
	$(SLACK_CHECK) CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) CHECK_LIBS="$(KIT_SLOW_LIBS) $(MEMORY_LIBS_SS)" \
	  openroad -no_init -exit scripts/report_read_path.tcl > $(FLOW_REPORTS)/read_path.txt; \
	  status=$$?; grep -E 'Startpoint|Endpoint|slack' $(FLOW_REPORTS)/read_path.txt; exit $$status

# violations that the router left, held to signoff/pending
check-route: route
	CHECK_DRC=$(FLOW_REPORTS)/5_route_drc.rpt CHECK_OVERFLOW=$(FLOW_REPORTS)/5_1_grt_overflow.txt \
	  CHECK_PENDING=signoff/pending tclsh scripts/check_route.tcl

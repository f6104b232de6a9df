# LAYOUT
# Each stage reads the database of the one before and writes its own, so make
# restarts from the stage whose script or input changed.
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_REPORTS := $(IFS_DIR)/reports
LAYOUT_LOGS := $(IFS_DIR)/logs
LAYOUT_COMMON := flow/setup.tcl flow/banks.txt $(SDC_FILES)
LAYOUT_ENV := RESULTS_DIR=$(IFS_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) \
  NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

# TIMING REPORTS
# The routed stages' timing is reported in sessions of one corner, setup at the slow corner and
# hold at the fast one, in the open timer, which extracts the layout itself and reads the
# constraints after (see flow/report_timing.tcl for why). Usage: $(call timing_reports,PREFIX) names the port path
# files of both sessions.
OPEN_TIMER := openroad -no_splash
timing_reports = $(LAYOUT_REPORTS)/$(1)_ports_setup_slow.txt $(LAYOUT_REPORTS)/$(1)_ports_hold_fast.txt

FLOORPLAN_ODB := $(IFS_DIR)/1_floorplan.odb
PLACE_ODB := $(IFS_DIR)/2_place.odb
PLACE_DEF := $(IFS_DIR)/2_place.def
PLACE_NETLIST := $(IFS_DIR)/2_place.v
CTS_TREE_ODB := $(IFS_DIR)/3_cts_tree.odb
CTS_SETUP_ODB := $(IFS_DIR)/3_cts_setup.odb
CTS_ODB := $(IFS_DIR)/3_cts.odb
ROUTE_SETUP_ODB := $(IFS_DIR)/4_route_setup.odb
ROUTE_HOLD_ODB := $(IFS_DIR)/4_route_hold.odb
ROUTE_PORTS_ODB := $(IFS_DIR)/4_route_ports.odb
ROUTE_EXTRACTED_ODB := $(IFS_DIR)/4_route_extracted.odb
ROUTE_ODB := $(IFS_DIR)/4_route.odb
ROUTE_SPEF := $(IFS_DIR)/4_route.spef
FINAL_ODB := $(IFS_DIR)/6_final.odb
FINAL_DEF := $(IFS_DIR)/6_final.def
FINAL_GDS := $(IFS_DIR)/6_final.gds

.PHONY: floorplan place cts route finish floorplan-check final-check place-checks power-sources pictures

floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_DEF) $(PLACE_NETLIST) place-checks
cts: $(CTS_ODB)
route: $(ROUTE_ODB) $(call timing_reports,4_route)
finish: $(FINAL_DEF) $(FINAL_GDS) $(IFS_DIR)/6_final.png $(call timing_reports,6_final) final-check

# Usage: $(call layout_stage,SCRIPT,LOG[,SETTINGS])
layout_stage = mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS) && \
  $(LAYOUT_ENV) $(3) $(OPENROAD_EXE) -exit $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 \
  || { tail -30 $(LAYOUT_LOGS)/$(2).log; exit 1; }

$(LAYOUT_REPORTS)/%_ports_setup_slow.txt: $(IFS_DIR)/%.def flow/report_timing.tcl $(LAYOUT_COMMON)
	$(call timing_session,$*,slow)

$(LAYOUT_REPORTS)/%_ports_hold_fast.txt: $(IFS_DIR)/%.def flow/report_timing.tcl $(LAYOUT_COMMON)
	$(call timing_session,$*,fast)

# Usage: $(call timing_session,PREFIX,CORNER)
timing_session = mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS) && \
  $(LAYOUT_ENV) REPORT_PREFIX=$(1) REPORT_DEF=$(IFS_DIR)/$(1).def \
  REPORT_CORNER=$(2) $(OPEN_TIMER) -exit flow/report_timing.tcl > $(LAYOUT_LOGS)/$(1)_report_$(2).log 2>&1 \
  || { tail -30 $(LAYOUT_LOGS)/$(1)_report_$(2).log; exit 1; }

# STAGES
$(FLOORPLAN_ODB): $(LAYOUT_NETLIST) flow/floorplan.tcl flow/pin_order.txt $(LAYOUT_COMMON)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(FLOORPLAN_ODB) flow/place.tcl flow/spares.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/place.tcl,2_place)

$(CTS_TREE_ODB): $(PLACE_ODB) flow/cts.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/cts.tcl,3_cts)

# The tree's repair: setup at the slow corner alone, then the register paths' hold at both.
$(CTS_SETUP_ODB): $(CTS_TREE_ODB) flow/cts_repair.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/cts_repair.tcl,3_cts_setup,REPAIR_STEP=setup REPAIR_ODB=$< REPAIR_OUT=$@)

$(CTS_ODB): $(CTS_SETUP_ODB) flow/cts_repair.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/cts_repair.tcl,3_cts_hold,REPAIR_STEP=hold REPAIR_ODB=$< REPAIR_OUT=$@)

# Global route: setup at the slow corner alone, the register paths' hold at both corners, then
# port hold at the fast corner alone and detailed routing. Hold is then repaired again in the
# same order on the open timer's extraction of the detailed routes, which its timing session
# writes beside the port paths.
$(ROUTE_SETUP_ODB): $(CTS_ODB) flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/route.tcl,4_route_setup,ROUTE_STEP=setup ROUTE_IN=$< ROUTE_OUT=$@)

$(ROUTE_HOLD_ODB): $(ROUTE_SETUP_ODB) flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/route.tcl,4_route_hold,ROUTE_STEP=hold ROUTE_IN=$< ROUTE_OUT=$@)

$(ROUTE_PORTS_ODB) $(IFS_DIR)/4_route_ports.def &: $(ROUTE_HOLD_ODB) flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/route.tcl,4_route_ports,ROUTE_STEP=ports ROUTE_IN=$< ROUTE_OUT=$(ROUTE_PORTS_ODB))

$(ROUTE_EXTRACTED_ODB) $(IFS_DIR)/4_route_extracted.def &: $(ROUTE_PORTS_ODB) \
    $(LAYOUT_REPORTS)/4_route_ports_ports_hold_fast.txt flow/route_extracted.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/route_extracted.tcl,4_route_extracted,EXTRACTED_STEP=hold ROUTE_IN=$< \
	  ROUTE_SPEF=$(LAYOUT_REPORTS)/4_route_ports_fast.spef ROUTE_OUT=$(ROUTE_EXTRACTED_ODB))

$(ROUTE_ODB) $(IFS_DIR)/4_route.def $(ROUTE_SPEF) &: $(ROUTE_EXTRACTED_ODB) \
    $(LAYOUT_REPORTS)/4_route_extracted_ports_hold_fast.txt flow/route_extracted.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/route_extracted.tcl,4_route,EXTRACTED_STEP=ports ROUTE_IN=$< \
	  ROUTE_SPEF=$(LAYOUT_REPORTS)/4_route_extracted_fast.spef ROUTE_OUT=$(ROUTE_ODB))

$(FINAL_ODB) $(FINAL_DEF) $(IFS_DIR)/6_final.spef &: $(ROUTE_ODB) flow/finish.tcl $(LAYOUT_COMMON)
	$(call layout_stage,flow/finish.tcl,5_finish)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(FINAL_DEF) $(FINAL_GDS) > $(LAYOUT_LOGS)/6_gds.log 2>&1 \
	  || { tail -30 $(LAYOUT_LOGS)/6_gds.log; exit 1; }

# CHECKS
place-checks: $(PLACE_ODB)
	mkdir -p $(LAYOUT_LOGS)
	PLACE_ODB=$(PLACE_ODB) $(LAYOUT_ENV) $(OPENROAD_EXE) -exit flow/place_checks.tcl \
	  > $(LAYOUT_LOGS)/2_place_checks.log 2>&1 || { tail -30 $(LAYOUT_LOGS)/2_place_checks.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/2_place_checks.log

floorplan-check: $(PLACE_DEF) $(PLACE_NETLIST)
	$(PYTHON) flow/check_floorplan.py $(PLACE_DEF) --netlist $(LAYOUT_NETLIST)
	$(call check_spares,$(PLACE_DEF),$(PLACE_NETLIST),$(LAYOUT_REPORTS)/2_place_spares.txt) --before-tree

# The routed design is held to the same targets, and the sign-off's power sources to its mesh.
final-check: $(FINAL_DEF)
	$(PYTHON) flow/check_floorplan.py $(FINAL_DEF) --netlist $(LAYOUT_NETLIST) --power signoff/ifs_power.toml
	$(call check_spares,$(FINAL_DEF),$(IFS_DIR)/6_final.v,$(LAYOUT_REPORTS)/6_final_spares.txt)

# SPARE CELLS
# The fabric and the revision's tie pairs, on a layout's DEF and the netlist written with it. The
# ties of these layouts give the ID's revision byte 0x01.
# Usage: $(call check_spares,DEF,NETLIST,REPORT)
REVISION_BYTE ?= 0x01
check_spares = $(PYTHON) flow/check_spares.py $(1) $(2) --report $(3) --revision $(REVISION_BYTE)

# POWER SOURCES
# The sign-off's feed points follow the outline. After a change of outline this copies the
# floorplan's points into the sign-off settings; the final check fails until then.
power-sources: $(FLOORPLAN_ODB)
	{ echo "# Generated by the floorplan stage (flow/floorplan.tcl) and copied here by make power-sources:"; \
	  echo "# the modeled bump array's feed points on the M9 straps. Not edited by hand."; \
	  cat $(IFS_DIR)/power_sources.toml; } > signoff/ifs_power.toml

# PICTURES
pictures: $(IFS_DIR)/1_floorplan.png $(IFS_DIR)/2_place.png $(IFS_DIR)/6_final.png

# Cells are coloured by unit: lanes 0 to 3 red, orange, yellow and green, the sequencer and
# reciprocal blue, assembly purple, crossbar teal, exchange input and output magenta and brown.
$(IFS_DIR)/%.png: $(IFS_DIR)/%.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@ --units

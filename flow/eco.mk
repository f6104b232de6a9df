# ECO REVISION
# The next stepping's hold and transition rules, applied by one scripted round to the routed
# base. The revision has a build folder of its own, and the base's stays as the flow left it.
ECO_DIR := $(BUILD)/ifs_eco
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_SDC := constraints/eco/func.sdc
ECO_SDC_FILES := $(wildcard constraints/eco/*.sdc constraints/eco/*.tcl)
ECO_ODB := $(ECO_DIR)/6_final.odb
ECO_DEF := $(ECO_DIR)/6_final.def
ECO_NETLIST := $(ECO_DIR)/6_final.v
ECO_SPEF := $(ECO_DIR)/6_final.spef
ECO_GDS := $(ECO_DIR)/6_final.gds
# The revision starts from the 960 MHz base's folder by name, so that a make call for another
# configuration (the speed grade's IFS_DIR) can never start it from that configuration.
BASE_DIR := $(BUILD)/ifs
BASE_ODB := $(BASE_DIR)/6_final.odb
BASE_SPEF := $(BASE_DIR)/6_final.spef
BASE_REPORTS := $(BASE_DIR)/reports
BASE_NETLIST := $(BASE_DIR)/synth/ifs.v

# SETTINGS
# Hold is repaired to 3 ps past the 10 ps uncertainty, and a hold buffer may not bring setup
# within 10 ps of its limit. Slew is repaired to 5% inside the 120 ps limit, since the
# sign-off's extraction reads a few picoseconds above the router's.
ECO_HOLD_MARGIN := 3
ECO_SETUP_MARGIN := 10
ECO_SLEW_MARGIN := 5
ECO_SETTINGS := ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"

ECO_ENV := RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) SDC_FILE=$(ECO_SDC) \
  ECO_START=$(BASE_ODB) ECO_SPEF=$(BASE_SPEF) ECO_BASE_REPORTS=$(BASE_REPORTS) $(ECO_SETTINGS)

.PHONY: eco eco-survey eco-final-check eco-probe

eco: $(ECO_DEF) $(ECO_GDS) $(ECO_DIR)/6_final.png $(ECO_REPORTS)/eco_ports_setup_slow.txt \
  $(ECO_REPORTS)/eco_ports_hold_fast.txt eco-final-check

# TIMING REPORTS
# One corner a session in the open timer, which extracts the revision's layout and reads its
# constraints after, as for the base.
$(ECO_REPORTS)/eco_ports_setup_slow.txt $(ECO_REPORTS)/eco_ports_hold_fast.txt: $(ECO_REPORTS)/eco_ports_%.txt: \
    $(ECO_DEF) flow/report_timing.tcl $(ECO_SDC_FILES) $(LAYOUT_COMMON)
	corner=$(lastword $(subst _, ,$*)); \
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) SDC_FILE=$(ECO_SDC) REPORT_PREFIX=eco \
	  REPORT_DEF=$(ECO_DEF) REPORT_CORNER=$$corner \
	  $(OPEN_TIMER) -exit flow/report_timing.tcl > $(ECO_LOGS)/eco_report_$$corner.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_report_$$corner.log; exit 1; }

# ROUND
$(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) &: $(BASE_ODB) $(BASE_SPEF) flow/eco.tcl flow/eco.mk tools/tools.mk \
    $(ECO_SDC_FILES) $(LAYOUT_COMMON)
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(OPENROAD_EXE) -exit flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }
	grep '^eco:' $(ECO_LOGS)/eco.log

$(ECO_GDS): $(ECO_DEF) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(ECO_DEF) $(ECO_GDS) > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/gds.log; exit 1; }

$(ECO_DIR)/%.png: $(ECO_DIR)/%.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@ --units

# The revision keeps the base's floorplan targets.
eco-final-check: $(ECO_DEF)
	$(PYTHON) flow/check_floorplan.py $(ECO_DEF) --netlist $(BASE_NETLIST) --power signoff/ifs_power.toml
	$(call check_spares,$(ECO_DEF),$(ECO_NETLIST),$(ECO_REPORTS)/eco_spares.txt)

# SURVEY
# The base as the revision's rules see it, a mode and a corner a session: hold endpoints below
# the round's margin and data nets over 110 ps, with what drives them.
ECO_SURVEY_DIR := $(ECO_DIR)/survey

eco-survey: $(BASE_ODB) $(BASE_SPEF) flow/eco_survey.tcl
	rm -rf $(ECO_SURVEY_DIR)
	mkdir -p $(ECO_SURVEY_DIR)
	for mode in func shift; do \
	  for corner in fast typical slow; do \
	    RESULTS_DIR=$(ECO_SURVEY_DIR) REPORTS_DIR=$(ECO_SURVEY_DIR) SDC_FILE=constraints/eco/$$mode.sdc \
	    SURVEY_MODE=$$mode SURVEY_CORNER=$$corner SURVEY_MARGIN=$(ECO_HOLD_MARGIN) SURVEY_ODB=$(BASE_ODB) \
	    SURVEY_SPEF=$(BASE_SPEF) $(OPENROAD_EXE) -exit flow/eco_survey.tcl > $(ECO_SURVEY_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -30 $(ECO_SURVEY_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(ECO_SURVEY_DIR)/eco_survey_*.rpt

# PROBE
# Chosen endpoints' hold slack in the survey's session and in the round's, through the round's
# steps. ECO_PROBE_ODB and ECO_PROBE_SPEF may name another routed base.
ECO_PROBE_DIR := $(ECO_DIR)/probe
ECO_PROBE_ODB ?= $(BASE_ODB)
ECO_PROBE_SPEF ?= $(BASE_SPEF)
ECO_PROBE_PINS ?= u_incidence.end_valid[20]$$_DFFE_PP_/SI u_incidence.end_index[189]$$_DFFE_PP_/SI

eco-probe: flow/eco_probe.tcl
	mkdir -p $(ECO_PROBE_DIR)
	for session in survey round; do \
	  RESULTS_DIR=$(ECO_PROBE_DIR) REPORTS_DIR=$(ECO_PROBE_DIR) SDC_FILE=$(ECO_SDC) PROBE_SESSION=$$session \
	  PROBE_ODB=$(ECO_PROBE_ODB) PROBE_SPEF=$(ECO_PROBE_SPEF) PROBE_PINS='$(ECO_PROBE_PINS)' \
	  PROBE_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_SETTINGS) \
	  $(OPENROAD_EXE) -exit flow/eco_probe.tcl > $(ECO_PROBE_DIR)/$$session.log 2>&1 \
	    || { tail -30 $(ECO_PROBE_DIR)/$$session.log; exit 1; }; \
	done
	grep -h '^probe:\|RSZ-00[34][0-9]' $(ECO_PROBE_DIR)/survey.log $(ECO_PROBE_DIR)/round.log

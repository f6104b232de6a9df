# HAND-OFF VIEWS
# Each view is written from the finished database in a router session of its own,
# and a timing view or SPEF file reads one corner only.
VIEWS_DIR := $(IFS_DIR)/views
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_SETUP := flow/setup.tcl flow/banks.txt

VIEWS := $(VIEWS_DIR)/ifs.lef $(VIEWS_DIR)/ifs.v $(VIEWS_DIR)/ifs.gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ifs_$(corner).lib $(VIEWS_DIR)/ifs_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/ifs_$(mode).sdc)

.PHONY: views views-check

views: $(VIEWS)
	$(PYTHON) flow/check_views.py $(VIEWS_DIR)

views-check:
	$(PYTHON) flow/check_views.py $(VIEWS_DIR)

# Usage: $(call view_session,SCRIPT,LOG,SETTINGS)
view_session = mkdir -p $(VIEWS_DIR) $(LAYOUT_LOGS) && \
  $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_FILE=$@ $(3) $(OPENROAD_EXE) -exit $(1) \
  > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(2).log; exit 1; }

# LAYOUT
$(VIEWS_DIR)/ifs.lef: $(FINAL_ODB) flow/view_abstract.tcl
	$(call view_session,flow/view_abstract.tcl,7_view_lef)

$(VIEWS_DIR)/ifs.v: $(FINAL_ODB) flow/view_netlist.tcl
	$(call view_session,flow/view_netlist.tcl,7_view_netlist)

$(VIEWS_DIR)/ifs.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# PARASITICS
$(VIEWS_DIR)/ifs_%.spef: $(FINAL_ODB) flow/view_parasitics.tcl $(VIEW_SETUP)
	$(call view_session,flow/view_parasitics.tcl,7_view_spef_$*,VIEW_CORNER=$*)

# CONSTRAINTS
# Written after the tree, against the slow and fast parasitics, as sign-off reads them.
$(VIEWS_DIR)/ifs_%.sdc: constraints/%.sdc $(wildcard constraints/*.tcl) $(FINAL_ODB) $(VIEWS_DIR)/ifs_slow.spef \
    $(VIEWS_DIR)/ifs_fast.spef flow/view_constraints.tcl $(VIEW_SETUP)
	$(call view_session,flow/view_constraints.tcl,7_view_sdc_$*,VIEW_SDC=$<)

# The timing models read the functional constraints without their driving cells.
MODEL_SDC := $(IFS_DIR)/timing_model.sdc

$(MODEL_SDC): $(VIEWS_DIR)/ifs_func.sdc
	grep -v '^set_driving_cell' $< > $@

# TIMING MODELS
$(VIEWS_DIR)/ifs_%.lib: $(FINAL_ODB) $(VIEWS_DIR)/ifs_%.spef $(MODEL_SDC) flow/view_timing.tcl $(VIEW_SETUP)
	$(call view_session,flow/view_timing.tcl,7_view_lib_$*,VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC))

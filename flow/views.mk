# HAND-OFF VIEWS
# Both revisions get the same views, each from its own finished database and constraints, in a
# views folder beside the database. Every view is written in a router session of its own, and a
# timing view or SPEF file reads one corner only. Logs and the timing models' constraints go to
# the folder's work subfolder, so that nothing else in the revision's folder changes.
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_SETUP := flow/setup.tcl flow/banks.txt
VIEW_NAMES := ifs.lef ifs.v ifs.gds ifs_pins.txt \
  $(foreach corner,$(VIEW_CORNERS),ifs_$(corner).lib ifs_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),ifs_$(mode).sdc)

# REVISIONS
# flow/eco.mk is read after this file, so the ECO revision's folder is named here as well. The
# two figures of each are the data-net transition limit and the hold uncertainty within a clock
# (ps) that its written constraints must carry.
BASE_VIEWS := $(IFS_DIR)/views
ECO_VIEWS := $(BUILD)/ifs_eco/views
METAL_VIEWS := $(BUILD)/ifs_metal/views
BASE_RULES := $(DATA_LIMIT) $(HOLD_UNCERTAINTY)
ECO_RULES := 120 10

.PHONY: views views-base views-eco views-metal views-check

views: $(addprefix $(BASE_VIEWS)/,$(VIEW_NAMES)) $(addprefix $(ECO_VIEWS)/,$(VIEW_NAMES)) \
    $(addprefix $(METAL_VIEWS)/,$(VIEW_NAMES))
	$(call check_views,--revision $(BASE_VIEWS) $(BASE_RULES) --revision $(ECO_VIEWS) $(ECO_RULES) \
	  --revision $(METAL_VIEWS) $(ECO_RULES))

views-base: $(addprefix $(BASE_VIEWS)/,$(VIEW_NAMES))
	$(call check_views,--revision $(BASE_VIEWS) $(BASE_RULES))

views-eco: $(addprefix $(ECO_VIEWS)/,$(VIEW_NAMES))
	$(call check_views,--revision $(ECO_VIEWS) $(ECO_RULES))

views-metal: $(addprefix $(METAL_VIEWS)/,$(VIEW_NAMES))
	$(call check_views,--revision $(METAL_VIEWS) $(ECO_RULES))

views-check:
	$(call check_views,--revision $(BASE_VIEWS) $(BASE_RULES) --revision $(ECO_VIEWS) $(ECO_RULES) \
	  --revision $(METAL_VIEWS) $(ECO_RULES))

# Usage: $(call check_views,REVISIONS)
check_views = $(PYTHON) flow/check_views.py --pin-order flow/pin_order.txt $(1)

# Usage: $(call view_session,FOLDER,SCRIPT,LOG,SETTINGS)
# FOLDER is the revision's folder, whose 6_final.odb the script reads.
view_session = mkdir -p $(@D)/work && \
  RESULTS_DIR=$(1) REPORTS_DIR=$(@D)/work VIEWS_DIR=$(@D) VIEW_FILE=$@ $(4) \
  $(OPENROAD_EXE) -exit $(2) > $(@D)/work/$(3).log 2>&1 || { tail -30 $(@D)/work/$(3).log; exit 1; }

# Usage: $(eval $(call revision_views,FOLDER,CONSTRAINTS))
# FOLDER holds the revision's 6_final.odb and 6_final.gds, CONSTRAINTS its func.sdc and shift.sdc.
define revision_views
# LAYOUT
$(1)/views/ifs.lef: $(1)/6_final.odb flow/view_abstract.tcl
	$$(call view_session,$(1),flow/view_abstract.tcl,lef)

$(1)/views/ifs.v: $(1)/6_final.odb flow/view_netlist.tcl
	$$(call view_session,$(1),flow/view_netlist.tcl,netlist)

$(1)/views/ifs.gds: $(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/ifs_pins.txt: $(1)/6_final.odb flow/view_pin_order.tcl
	$$(call view_session,$(1),flow/view_pin_order.tcl,pins)

# PARASITICS
$(1)/views/ifs_%.spef: $(1)/6_final.odb flow/view_parasitics.tcl $(VIEW_SETUP)
	$$(call view_session,$(1),flow/view_parasitics.tcl,spef_$$*,VIEW_CORNER=$$*)

# CONSTRAINTS
# Written after the tree, against the slow and fast parasitics, as sign-off reads them.
$(1)/views/ifs_%.sdc: $(2)/%.sdc $(SDC_FILES) $(1)/6_final.odb $(1)/views/ifs_slow.spef \
    $(1)/views/ifs_fast.spef flow/view_constraints.tcl $(VIEW_SETUP)
	$$(call view_session,$(1),flow/view_constraints.tcl,sdc_$$*,VIEW_SDC=$$<)

# The timing models read the functional constraints without their driving cells.
$(1)/views/work/timing_model.sdc: $(1)/views/ifs_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

# TIMING MODELS
$(1)/views/ifs_%.lib: $(1)/6_final.odb $(1)/views/ifs_%.spef $(1)/views/work/timing_model.sdc \
    flow/view_timing.tcl $(VIEW_SETUP)
	$$(call view_session,$(1),flow/view_timing.tcl,lib_$$*,VIEW_CORNER=$$* VIEW_SDC=$(1)/views/work/timing_model.sdc)
endef

$(eval $(call revision_views,$(IFS_DIR),$(CONSTRAINTS)))
$(eval $(call revision_views,$(BUILD)/ifs_eco,constraints/eco))
ifneq ($(IFS_DIR),$(BUILD)/ifs_metal)
$(eval $(call revision_views,$(BUILD)/ifs_metal,constraints/eco))
endif

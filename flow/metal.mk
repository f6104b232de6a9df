# METAL-FIX REVISION
# Revision 2, made on the ECO revision's routed database by reconnecting spare and tie cells, in
# a build folder of its own. Its equivalence reference is revision 2's own synthesis, and its
# constraints are the ECO revision's.
METAL_DIR := $(BUILD)/ifs_metal
METAL_REPORTS := $(METAL_DIR)/reports
METAL_LOGS := $(METAL_DIR)/logs
METAL_ODB := $(METAL_DIR)/6_final.odb
METAL_DEF := $(METAL_DIR)/6_final.def
METAL_NETLIST := $(METAL_DIR)/6_final.v
METAL_SPEF := $(METAL_DIR)/6_final.spef
METAL_GDS := $(METAL_DIR)/6_final.gds
METAL_SYNTH := $(METAL_DIR)/synth/ifs.v
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_CONFIG := signoff/ifs_metal.toml
METAL_REVISION := 2
# The revision's copies of the two cases that read the ID.
METAL_CASES := axi_regs=axi_regs_rev2 resets=resets_rev2

METAL_ENV := RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_REPORTS) SDC_FILE=$(ECO_SDC) \
  METAL_START=$(ECO_ODB) METAL_SPEF=$(ECO_SPEF) METAL_REVISION=$(METAL_REVISION)

.PHONY: metal metal-synth metal-final-check

# The synthesis call sets IFS_DIR to the revision's folder, where the base's rules name the same
# files, so the revision's rules stand only outside it.
ifneq ($(IFS_DIR),$(METAL_DIR))

metal: $(METAL_DEF) $(METAL_GDS) $(METAL_DIR)/6_final.png $(METAL_REPORTS)/metal_ports_setup_slow.txt \
  $(METAL_REPORTS)/metal_ports_hold_fast.txt $(METAL_DESIGN) $(METAL_SYNTH) metal-final-check

# SYNTHESIS
# Revision 2's RTL, synthesized as the base is, for the equivalence check alone.
metal-synth $(METAL_SYNTH): FORCE
	$(MAKE) IFS_DIR=$(METAL_DIR) SYNTH_DEFINES=IFS_REVISION=$(METAL_REVISION) synth

$(METAL_DESIGN): design.json flow/revision_design.py
	mkdir -p $(@D)
	$(PYTHON) flow/revision_design.py design.json $@ --revision $(METAL_REVISION) \
	  $(addprefix --case ,$(METAL_CASES))

# FIX
$(METAL_ODB) $(METAL_DEF) $(METAL_NETLIST) $(METAL_SPEF) &: $(ECO_ODB) $(ECO_SPEF) flow/metal.tcl flow/metal.mk \
    $(ECO_SDC_FILES) $(LAYOUT_COMMON)
	mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(METAL_ENV) $(OPENROAD_EXE) -exit flow/metal.tcl > $(METAL_LOGS)/metal.log 2>&1 \
	  || { tail -30 $(METAL_LOGS)/metal.log; exit 1; }
	grep '^metal:' $(METAL_LOGS)/metal.log

$(METAL_GDS): $(METAL_DEF) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(METAL_DEF) $(METAL_GDS) > $(METAL_LOGS)/gds.log 2>&1 \
	  || { tail -30 $(METAL_LOGS)/gds.log; exit 1; }

$(METAL_DIR)/%.png: $(METAL_DIR)/%.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@ --units

# TIMING REPORTS
# One corner a session in the open timer, as for the ECO revision.
$(METAL_REPORTS)/metal_ports_setup_slow.txt $(METAL_REPORTS)/metal_ports_hold_fast.txt: $(METAL_REPORTS)/metal_ports_%.txt: \
    $(METAL_DEF) flow/report_timing.tcl $(ECO_SDC_FILES) $(LAYOUT_COMMON)
	corner=$(lastword $(subst _, ,$*)); \
	RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_REPORTS) SDC_FILE=$(ECO_SDC) REPORT_PREFIX=metal \
	  REPORT_DEF=$(METAL_DEF) REPORT_CORNER=$$corner \
	  $(OPEN_TIMER) -exit flow/report_timing.tcl > $(METAL_LOGS)/metal_report_$$corner.log 2>&1 \
	  || { tail -30 $(METAL_LOGS)/metal_report_$$corner.log; exit 1; }

# The revision keeps the base's floorplan targets.
metal-final-check: $(METAL_DEF)
	$(PYTHON) flow/check_floorplan.py $(METAL_DEF) --netlist $(BASE_NETLIST) --power signoff/ifs_power.toml

# The fabric with the spares that the fix took, which the check reads from the stage's change list.
check_spares_metal = $(PYTHON) flow/check_spares.py $(METAL_DEF) $(METAL_NETLIST) \
  --report $(METAL_REPORTS)/metal_spares.txt --revision 0x0$(METAL_REVISION) --used $(METAL_REPORTS)/metal_changes.txt

# TOUCHED PATHS
# The PIVOT_ROW and ID registers' worst paths before and after the fix, setup at the slow corner and
# hold at the fast one, a session each.
.PHONY: metal-paths
metal-paths: $(METAL_ODB) $(METAL_SPEF) $(ECO_ODB) $(ECO_SPEF) flow/metal_paths.tcl
	mkdir -p $(METAL_DIR)/paths
	for label in eco metal; do \
	  for corner in slow fast; do \
	    RESULTS_DIR=$(METAL_DIR)/paths REPORTS_DIR=$(METAL_DIR)/paths SDC_FILE=$(ECO_SDC) PATHS_LABEL=$$label \
	    PATHS_CORNER=$$corner PATHS_ODB=$(BUILD)/ifs_$$label/6_final.odb PATHS_SPEF=$(BUILD)/ifs_$$label/6_final.spef \
	    $(OPENROAD_EXE) -exit flow/metal_paths.tcl > $(METAL_DIR)/paths/$${label}_$$corner.log 2>&1 \
	      || { tail -30 $(METAL_DIR)/paths/$${label}_$$corner.log; exit 1; }; \
	  done; \
	done
	grep -h '^paths:' $(METAL_DIR)/paths/*.log
	$(PYTHON) flow/metal_layers.py $(ECO_DEF) $(METAL_DEF)

endif

PYTHON ?= python3
PYTEST ?= /usr/bin/python3 -m pytest -p no:cacheprovider
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR THREADS

BUILD := build
IFS_DIR := $(BUILD)/ifs
STAMP := $(PYTHON) flow/stamp.py

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# A configuration is a build folder, a constraints folder (its rules and mode files) and a
# sign-off configuration. The base's are the defaults; the speed grade's are set below.
CONSTRAINTS := constraints
SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl $(CONSTRAINTS)/*.sdc $(CONSTRAINTS)/*.tcl))
FUNC_SDC := $(CONSTRAINTS)/func.sdc
SIGNOFF_CONFIG := signoff/ifs.toml
# The data-net transition limit and the hold uncertainty within a clock (ps), which the
# configuration's targets and written views are held to.
DATA_LIMIT := 160
HOLD_UNCERTAINTY := 5

# The 1,056 MHz speed grade: its build folder, configuration and design description, and the
# make call that builds it (see SPEED GRADE below). Prerequisites below name these, so they stand
# ahead of every rule.
GRADE_DIR := $(BUILD)/ifs_1056
GRADE_CONFIG := signoff/ifs_1056.toml
GRADE_LEF := $(GRADE_DIR)/views/ifs.lef
GRADE_MAKE := $(MAKE) IFS_DIR=$(GRADE_DIR) CONSTRAINTS=constraints/1056 SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  DATA_LIMIT=120 HOLD_UNCERTAINTY=10
GRADE_DESIGN := $(GRADE_DIR)/design.json
# The whole run's RTL check and the layout checks need most of the memory at
# more jobs. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_JOBS ?= 3
SIGNOFF_FLAGS ?=
TEST_JOBS ?= 8

.DELETE_ON_ERROR:
.PHONY: all test synth equiv equiv-synth early signoff ci clean FORCE

all: synth

# A fresh checkout has no build folder, and a plain one is made.
$(shell mkdir -p $(IFS_DIR)/synth)

include tools/tools.mk
include flow/layout.mk
include flow/targets.mk
include flow/views.mk
include flow/eco.mk
include flow/metal.mk

# TESTS
test:
	$(PYTEST) -q tests
	for test in tests/unit/*.sh; do bash $$test || exit 1; done
	bash tests/run_bench.sh
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(TEST_JOBS) --out $(BUILD)/signoff-ci

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The last netlist of the flow is the placed one. Another can be named with
# EQUIV_NETLIST=FILE.
EQUIV_NETLIST ?= $(PLACE_NETLIST)

equiv: $(EQUIV_NETLIST) $(SYNTH_REFERENCE)
	$(call equivalence,$(EQUIV_NETLIST),$(IFS_DIR)/equiv)

equiv-synth: $(SYNTH_NETLIST) $(SYNTH_REFERENCE)
	$(call equivalence,$(SYNTH_NETLIST),$(IFS_DIR)/equiv-synth)

# SIGN-OFF
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff-early/$(CONFIG_NAME)

# The four configurations are built first, then judged: the command, then the project's own
# checks on each. Every check runs even where one before it failed, so that one run lists every
# miss. The judgements run one after the other. SIGNOFF_SIDE_BY_SIDE=2 runs two at once, which
# this machine's 47 GB does not hold: side by side at six jobs each, the command's own process
# reached 15 to 18 GB in each run and the RTL check's readers 10 GB each, and both readers and
# then one run were killed for memory.
ECO_SIGNOFF_CONFIG := signoff/ifs_eco.toml
SIGNOFF_SIDE_BY_SIDE ?= 1
CONFIG_NAME = $(notdir $(IFS_DIR))

.PHONY: signoff-level signoff-base signoff-eco signoff-metal signoff-grade signoff-latency dropin grade-views grade-ci

signoff: finish eco metal
	$(GRADE_MAKE) finish $(GRADE_LEF)
	$(MAKE) $(BASE_VIEWS)/ifs.lef
	$(MAKE) -k -j $(SIGNOFF_SIDE_BY_SIDE) signoff-grade signoff-base signoff-eco signoff-metal signoff-latency \
	  && echo "make signoff: every check passed, but for the misses listed in signoff/pending:" \
	    "$$(awk '!/^#/ && $$1 !~ /:/ {print $$1}' signoff/pending 2>/dev/null | tr '\n' ' ')" \
	  || { echo "make signoff: FAILED, see above"; exit 1; }

# The latency and abandon cases on RTL, with the bench's own budgets: the command's bench takes
# the twelve locked cases alone, so its latency goals do not see these layouts.
LATENCY_CASES := latency_rings latency_pairs latency_gaps latency_lanes latency_elements latency_draws latency_own_tiles abandon \
  collect_abandons latency_mixed_tiles
signoff-latency:
	bash tests/run_bench.sh $(LATENCY_CASES)

# One configuration built by the whole flow: the command, then the own checks on its layout.
signoff-level:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(CONFIG_NAME) || status=1; \
	$(PYTHON) flow/check_floorplan.py $(FINAL_DEF) --netlist $(LAYOUT_NETLIST) || status=1; \
	$(call check_spares,$(FINAL_DEF),$(IFS_DIR)/6_final.v,$(LAYOUT_REPORTS)/6_final_spares.txt) || status=1; \
	bash tests/scan_shift.sh $(IFS_DIR)/6_final.v $(BUILD)/owncheck/scan_shift_$(CONFIG_NAME) || status=1; \
	bash tests/xprop.sh $(IFS_DIR)/6_final.v $(BUILD)/owncheck/xprop_$(CONFIG_NAME) || status=1; \
	$(call check_targets,$(FINAL_ODB),$(IFS_DIR)/6_final.spef,$(TARGETS_BASE_HOLD_LISTS),$(DATA_LIMIT),$(IFS_DIR)/targets) || status=1; \
	exit $$status

signoff-base: signoff-level

signoff-eco:
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifs_eco || status=1; \
	$(PYTHON) flow/check_floorplan.py $(ECO_DEF) --netlist $(BASE_NETLIST) || status=1; \
	$(call check_spares,$(ECO_DEF),$(ECO_NETLIST),$(ECO_REPORTS)/eco_spares.txt) || status=1; \
	bash tests/scan_shift.sh $(ECO_NETLIST) $(BUILD)/owncheck/scan_shift_ifs_eco || status=1; \
	bash tests/xprop.sh $(ECO_NETLIST) $(BUILD)/owncheck/xprop_ifs_eco || status=1; \
	$(call check_targets,$(ECO_ODB),$(ECO_SPEF),$(TARGETS_BASE_HOLD_LISTS) $(ECO_REPORTS)/eco_hold_cells.txt,120,$(ECO_DIR)/targets) || status=1; \
	exit $$status

signoff-metal: $(METAL_DESIGN)
	status=0; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifs_metal || status=1; \
	$(PYTHON) flow/check_floorplan.py $(METAL_DEF) --netlist $(BASE_NETLIST) || status=1; \
	$(call check_spares_metal) || status=1; \
	bash tests/scan_shift.sh $(METAL_NETLIST) $(BUILD)/owncheck/scan_shift_ifs_metal || status=1; \
	bash tests/xprop.sh $(METAL_NETLIST) $(BUILD)/owncheck/xprop_ifs_metal || status=1; \
	$(call check_targets,$(METAL_ODB),$(METAL_SPEF),$(TARGETS_BASE_HOLD_LISTS) $(ECO_REPORTS)/eco_hold_cells.txt,120,$(METAL_DIR)/targets) || status=1; \
	exit $$status

signoff-grade: $(GRADE_DESIGN)
	status=0; \
	$(GRADE_MAKE) signoff-level || status=1; \
	$(PYTHON) flow/check_dropin.py $(BASE_VIEWS)/ifs.lef $(GRADE_LEF) || status=1; \
	exit $$status

# DROP-IN
# The grade's abstract against the base's: outline, pin names, shapes and layers.
dropin: $(BASE_VIEWS)/ifs.lef
	$(GRADE_MAKE) $(GRADE_LEF)
	$(PYTHON) flow/check_dropin.py $(BASE_VIEWS)/ifs.lef $(GRADE_LEF)

# SPEED GRADE
# The 1,056 MHz grade runs the same flow from the same RTL, in a build folder of its own and
# with its own constraints folder, so any target of the base is built for it as grade-TARGET
# (grade-finish, grade-views, grade-targets).

grade-%:
	$(GRADE_MAKE) $*

# The grade has no ECO revision, so its views are those of its own folder alone.
grade-views:
	$(GRADE_MAKE) views-base

# The grade's design description is the base's with its clocks, for the bench, the netlist runs
# and the workload's power at its period.
$(GRADE_DESIGN): design.json flow/grade_design.py constraints/1056/rules.tcl
	mkdir -p $(@D)
	$(PYTHON) flow/grade_design.py design.json $@ --rules constraints/1056/rules.tcl --sdc constraints/1056/func.sdc

# CI
# The speed grade's constraints and placement are held to the same early checks.
ci: test synth place equiv early floorplan-check grade-ci

grade-ci: $(GRADE_DESIGN)
	$(GRADE_MAKE) place early floorplan-check

clean:
	rm -rf $(IFS_DIR) $(ECO_DIR) $(METAL_DIR) $(GRADE_DIR) $(BUILD)/signoff-ci $(BUILD)/signoff-early $(BUILD)/signoff

FORCE:

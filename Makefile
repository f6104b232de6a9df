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
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
FUNC_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/ifs.toml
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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff-early

# Both revisions are built first and judged one after the other: the command, then the
# project's own checks. Every check runs even where one before it failed, so that one run
# lists every miss.
ECO_SIGNOFF_CONFIG := signoff/ifs_eco.toml

signoff: finish eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifs || status=1; \
	$(PYTHON) flow/check_floorplan.py $(FINAL_DEF) --netlist $(LAYOUT_NETLIST) || status=1; \
	bash tests/scan_shift.sh $(IFS_DIR)/6_final.v $(BUILD)/owncheck/scan_shift || status=1; \
	bash tests/xprop.sh $(IFS_DIR)/6_final.v $(BUILD)/owncheck/xprop || status=1; \
	$(call check_targets,$(FINAL_ODB),$(IFS_DIR)/6_final.spef,$(TARGETS_BASE_HOLD_LISTS),160,$(IFS_DIR)/targets) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifs_eco || status=1; \
	$(PYTHON) flow/check_floorplan.py $(ECO_DEF) --netlist $(LAYOUT_NETLIST) || status=1; \
	bash tests/scan_shift.sh $(ECO_NETLIST) $(BUILD)/owncheck/scan_shift_eco || status=1; \
	bash tests/xprop.sh $(ECO_NETLIST) $(BUILD)/owncheck/xprop_eco || status=1; \
	$(call check_targets,$(ECO_ODB),$(ECO_SPEF),$(TARGETS_BASE_HOLD_LISTS) $(ECO_REPORTS)/eco_hold_cells.txt,120,$(ECO_DIR)/targets) || status=1; \
	if [ $$status = 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: FAILED, see above"; fi; \
	exit $$status

# CI
ci: test synth place equiv early floorplan-check

clean:
	rm -rf $(IFS_DIR) $(ECO_DIR) $(BUILD)/signoff-ci $(BUILD)/signoff-early $(BUILD)/signoff

FORCE:

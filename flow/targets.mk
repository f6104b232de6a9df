# TARGETS
# A session that fails leaves its report missing, which the check fails on, so every session
# runs even after one has failed and one run lists every miss.
TARGETS_SESSIONS := cells slow typical fast
TARGETS_LIMITS ?= signoff/ifs.limits.toml
TARGETS_DIR ?= $(IFS_DIR)/targets
TARGETS_BASE_HOLD_LISTS = $(addprefix $(LAYOUT_REPORTS)/,3_cts_hold_cells.txt 4_route_hold_cells.txt \
  4_route_port_hold_cells.txt 4_route_extracted_hold_cells.txt 4_route_extracted_port_hold_cells.txt)

# Usage: $(call check_targets,ODB,SPEF,HOLD_LISTS,DATA_LIMIT_PS,OUT_DIR)
check_targets = ( mkdir -p $(5) && rm -f $(foreach session,$(TARGETS_SESSIONS),$(5)/$(session).rpt) $(5)/check.txt; \
  for session in $(TARGETS_SESSIONS); do \
    TARGETS_SESSION=$$session TARGETS_ODB=$(1) TARGETS_SPEF=$(2) TARGETS_HOLD_LISTS="$(3)" \
    TARGETS_DATA_LIMIT=$(4) TARGETS_NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
    RESULTS_DIR=$(5) REPORTS_DIR=$(5) $(OPENROAD_EXE) -exit flow/report_targets.tcl \
    > $(5)/$$session.log 2>&1 || echo "targets: the $$session session failed, see $(5)/$$session.log"; \
  done; \
  $(PYTHON) flow/check_targets.py $(5) --hold-lists $(3) --data-limit $(4) --limits $(TARGETS_LIMITS) \
    > $(5)/check.txt; status=$$?; cat $(5)/check.txt; exit $$status )

.PHONY: targets
targets: $(FINAL_ODB)
	$(call check_targets,$(FINAL_ODB),$(IFS_DIR)/6_final.spef,$(TARGETS_BASE_HOLD_LISTS),$(DATA_LIMIT),$(TARGETS_DIR))

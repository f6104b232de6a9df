# TOOLS
GATESYN := gatesyn
EQCHECK := eqcheck
OPENROAD_EXE := laypnr
SIMULATOR := poppy
export OPENROAD_EXE

# The router's hold repair pads, by default, endpoints that already meet its margin narrowly:
# on the routed base it added 2,081 buffers for 10 endpoints below the margin. The ECO round
# repairs only the endpoints that miss it.
ECO_HOLD_OPTIONS := -hold_missed_only
# The hold session on the tree's estimate and the port hold session on the global routes take only
# the endpoints that miss their margin. The register paths' hold session on the global routes
# keeps the router's default, which also pads endpoints that meet the margin narrowly: with it at
# misses only too, the routed base read -9.8 ps of hold at FF. The setup session on the global
# routes follows the tree's and changes only the cells of failing paths: left to its default, the
# router's setup repair before detailed routing resizes and rebuffers the whole design, and in a
# session of the slow corner alone it took out 2,357 hold buffers that the fast corner needs.
HOLD_OPTIONS := -hold_missed_only
ROUTE_SETUP_OPTIONS := -few_cells
export HOLD_OPTIONS ROUTE_SETUP_OPTIONS

# LIBRARIES
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB := $(LIB_DIR)/fakeram7_256x32.lib
vt_libs = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(1)_SS_nldm_2*.lib*))

# SYNTHESIS
# SLVT is left out, because its share is capped at 32% of the cells and the
# clock is met without it so far.
SYNTH_VT := RVT LVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt))) $(SRAM_LIB)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SYNTH_THREADS := 8

# DFFHQx4, the negative-edge and set-reset flops and the latches have no scan
# twin. Scan flops come in during layout. The fractional-drive cells are barred
# as in the platform, for pin access.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*

SYNTH_DIR := $(IFS_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ifs.v
SYNTH_REFERENCE := $(SYNTH_DIR)/ref.v
# SYNTH_DEFINES selects the metal-fix revision (IFS_REVISION=2); the others take the default.
SYNTH_DEFINES ?=
SYNTH_SETTINGS := $(SYNTH_VT) | $(SYNTH_DONT_USE) | $(SYNTH_THREADS) | $(FUNC_SDC) | $(SYNTH_DEFINES)

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/cell_counts.py FORCE
	@$(STAMP) $@ --value "$(SYNTH_SETTINGS)" $(SYNTH_LIBS) $(filter-out FORCE,$^)

# Results go to a scratch folder first, and replace the kept ones only where
# they differ, so that a run with the same result leaves later stages alone.
SYNTH_RUN := $(SYNTH_DIR)/run

$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_RUN)
	mkdir -p $(SYNTH_RUN)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	  $(GATESYN) tools/synth.tcl $(SYNTH_RUN) $(RTL_FILES) > $(SYNTH_RUN)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_RUN)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_RUN)/synth.log
	$(PYTHON) tools/cell_counts.py $(SYNTH_RUN)/cell_usage.txt > $(SYNTH_RUN)/cell_counts.txt
	cat $(SYNTH_RUN)/cell_counts.txt
	$(GATESYN) ref --top ifs $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(SYNTH_RUN)/ref.v.findings $(addprefix -D,$(SYNTH_DEFINES)) -o $(SYNTH_RUN)/ref.v $(RTL_FILES) > $(SYNTH_RUN)/ref.log 2>&1 \
	  || { tail -20 $(SYNTH_RUN)/ref.log; exit 1; }
	cd $(SYNTH_RUN) && for file in *; do \
	  if [ -d $$file ]; then rm -rf ../$$file && cp -r $$file ..; \
	  elif ! cmp -s $$file ../$$file; then cp $$file ..; fi; \
	done
	touch $@

$(SYNTH_NETLIST) $(SYNTH_REFERENCE): $(SYNTH_DIR)/synth.done
	@test -f $@ || { rm -f $<; echo "$@ is missing: synthesis runs again at the next make"; exit 1; }

# EQUIVALENCE
# Layout may swap in any flavour, so the check reads them all.
EQCHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(call vt_libs,$(vt))) $(SRAM_LIB)
EQCHECK_THREADS := 8
EQCHECK_BUDGET_S := 2400

# Usage: $(call eqcheck,NETLIST,WORK_DIR)
equivalence = EQCHECK_LIBS="$(EQCHECK_LIBS)" EQCHECK_THREADS=$(EQCHECK_THREADS) \
  EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
  tools/eqcheck.sh $(SYNTH_REFERENCE) $(SYNTH_DIR)/stages $(1) $(2)

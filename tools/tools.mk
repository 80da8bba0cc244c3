THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
# $(SYNTH_RUN) TOP OUT_DIR SDC THREADS RTL_FILES..
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# $(PNR_RUN) SCRIPT runs an OpenROAD Tcl script and exits. The layout runs
# at one fixed thread count, since the placer and router repeat a result
# exactly only at the same count; THREADS sets the other tools alone.
LAYOUT_THREADS := 4
PNR_RUN = laypnr -threads $(LAYOUT_THREADS) -exit

# The tree builder trades skew for timing unless it is bounded, which moved
# port registers and macro clocks out of their windows. Routing adds about
# 10 ps to the spread that the builder estimates, so it aims at 20.
CTS_ARGS = -max_skew 20

# The ECO mends only what its budgets break: its routed repair moves no
# placed cell and pads only endpoints that miss hold.
ECO_ROUTER_ARGS = -skip_cell_moves -hold_missed_only

# EQUIVALENCE
# $(call prove_equal,JOB_DIR,NETLIST[,JOB_ARGS]) proves NETLIST equal to the
# RTL in JOB_DIR, which must be a real path; JOB_ARGS go to the job script. The scan enable is held low and the scan
# outputs are taken off both sides, since the RTL ties them low.
EQ_WALL_S ?= 3600
EQ_TOOLS := tools/eq_job.py
define prove_equal
	@rm -rf $(1)/passed $(1)/in
	@mkdir -p $(1)/in
	@echo "equivalence: $(2) against the RTL in $(1)"
	@gatesyn ref --top $(TOP) --threads $(THREADS) \
	  $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@$(PYTHON) $(EQ_TOOLS) --dir $(1) --top $(TOP) --netlist $(2) --stages $(SYNTH_DIR)/stages \
	  --liberty-list $(SYNTH_DIR)/liberty.txt --remove-port scan_out --constant scan_en=0 \
	  --clock clk --wall $(EQ_WALL_S) --threads $(THREADS) $(3)
	@cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, see $(1)/run.log"; exit 1; fi
	@touch $(1)/passed
endef

# MUTANT PROBE
# For each patch of tests/cases/mutants/ (a mutant that the bench lets
# survive), synthesizes a patched copy of the RTL and asks eqcheck whether it
# equals the RTL from a reset, with scan_en and test_mode held low. The
# verdict line goes to build/mutants/NAME/verdict.txt. The probe records an
# answer and claims nothing: NOT-EQUIVALENT (exit 1) and INCONCLUSIVE (exit 2)
# are written down as they are, and the target fails only when a job cannot
# be built or the tool refuses it or cannot run (exit 3 to 5).
MUTANT_DIR := $(BUILD_DIR)/mutants
MUTANT_WALL_S ?= 1800
MUTANT_PATCHES := $(sort $(wildcard tests/cases/mutants/*.patch))
.PHONY: mutant-equiv
mutant-equiv: $(NETLIST)
	@test -n "$(MUTANT_PATCHES)" || { echo "mutant-equiv: no patch in tests/cases/mutants"; exit 1; }
	@for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(MUTANT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/src $$dir/in; \
	  cp --parents $(RTL_FILES) $$dir/src/; \
	  patch -p1 -s -d $$dir/src -i $(CURDIR)/$$patch || { echo "mutant-equiv: $$patch does not apply"; exit 1; }; \
	  $(FLOW_BUDGETS) $(SYNTH_RUN) $(TOP) $$dir/synth $(FUNC_SDC) $(THREADS) $(addprefix $$dir/src/,$(RTL_FILES)) \
	    > $$dir/synth.log 2>&1 || { tail -20 $$dir/synth.log; exit 1; }; \
	  gatesyn ref --top $(TOP) --threads $(THREADS) \
	    $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) \
	    --remove-port scan_out --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(RTL_FILES) \
	    > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	  $(PYTHON) $(EQ_TOOLS) --dir $$dir --top $(TOP) --netlist $$dir/synth/$(TOP).v --stages $$dir/synth/stages \
	    --liberty-list $$dir/synth/liberty.txt --remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
	    --mode reset --reset rst_n=0 --reset-cycles 4 --clock clk --wall $(MUTANT_WALL_S) --threads $(THREADS) || exit 1; \
	  (cd $$dir && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	  { echo "$$name: exit $$status"; grep -h "Found difference\|Verdict" $$dir/run.log; } > $$dir/verdict.txt; \
	  cat $$dir/verdict.txt; \
	  grep -q "Verdict" $$dir/run.log || { echo "mutant-equiv: $$name gave no verdict"; exit 1; }; \
	  if [ $$status -gt 2 ]; then echo "mutant-equiv: $$name: the job was refused or could not run"; exit 1; fi; \
	done

# Aliases under the tools' own names.
.PHONY: eqcheck
eqcheck: equiv

# PATCH MAPPING
# $(call map_patch,VERILOG,LIBERTY,NETLIST) maps a patch onto the cells of
# one Liberty file alone.
define map_patch
	gatesyn --top hop_patch --lib $(2) --threads $(THREADS) -o $(3) $(1) > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef

# PREREQUISITES
# The tools that the project's steps call by name.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

TOP := ahlen_gw
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ahlen_gw.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

FUNC_SDC := constraints/ahlen_gw_func.sdc

# Synthesis and layout work to the design budgets of the functional SDC,
# which hold the margin that the ECO needs on the handshake paths.
FLOW_BUDGETS := STREAM_BUDGETS=design
SHIFT_SDC := constraints/ahlen_gw_shift.sdc

# The equivalence job refuses paths through a link, and build/ may be one.
BUILD_DIR := $(shell mkdir -p build && cd build && pwd -P)
SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
EQ_DIR := $(BUILD_DIR)/eq
EQ_SYNTH_DIR := $(BUILD_DIR)/eq-synth
EARLY_DIR := build/early
TIMING_DIR := build/timing
NETLIST := $(SYNTH_DIR)/$(TOP).v

.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-synth early early-synth bench eco-ports eco-ports-routed ci FORCE
FORCE:

all: synth

# CONTENT STAMPS
# $(call input_stamp,FILES,SETTINGS) rewrites the target only when the
# checksums of FILES or the SETTINGS text change. A stage that depends on its
# stamp therefore reruns on a change of content, never on a newer date alone.
define input_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

include tools/tools.mk

# The layout and timing scripts find the kit under FLOW_HOME, also when the
# environment does not set it. A speed grade names its own settings file.
export FLOW_HOME
GRADE_SETTINGS ?=
export GRADE_SETTINGS

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call input_stamp,design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),$(FLOW_BUDGETS) $(SYNTH_RUN))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(FLOW_BUDGETS) $(SYNTH_RUN) $(TOP) $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

$(SYNTH_DIR)/cells.rpt: $(NETLIST) scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py $< --top $(TOP) --out $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

synth: $(NETLIST) $(SYNTH_DIR)/cells.rpt

# EQUIVALENCE
# The netlist of the placed database, with its scan chains stitched, is
# proved against the RTL in functional mode.
$(EQ_DIR)/placed.v.sha256: $(LAYOUT_DIR)/4_gpl.odb FORCE
	$(call input_stamp,$(LAYOUT_DIR)/4_gpl.odb scripts/export_db.tcl,$(PNR_RUN))

$(EQ_DIR)/placed.v: $(EQ_DIR)/placed.v.sha256
	EXPORT_DB=$(LAYOUT_DIR)/4_gpl.odb EXPORT_VERILOG=$@ $(PNR_RUN) scripts/export_db.tcl > $(EQ_DIR)/export.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/export.log; exit 1; }

$(EQ_DIR)/inputs.sha256: $(EQ_DIR)/placed.v FORCE
	$(call input_stamp,$(RTL_FILES) $(EQ_DIR)/placed.v $(NETLIST) $(EQ_TOOLS),$(THREADS) $(EQ_WALL_S))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	$(call prove_equal,$(EQ_DIR),$(EQ_DIR)/placed.v)

equiv: $(EQ_DIR)/passed

$(EQ_SYNTH_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call input_stamp,$(RTL_FILES) $(NETLIST) $(EQ_TOOLS),$(THREADS) $(EQ_WALL_S))

$(EQ_SYNTH_DIR)/passed: $(EQ_SYNTH_DIR)/inputs.sha256
	$(call prove_equal,$(EQ_SYNTH_DIR),$(NETLIST))

equiv-synth: $(EQ_SYNTH_DIR)/passed

# EARLY SIGN-OFF
# Constraints, budgets and taps of the placed design, in every mode.
$(EARLY_DIR)/4_gpl.def.sha256: $(LAYOUT_DIR)/4_gpl.odb FORCE
	$(call input_stamp,$(LAYOUT_DIR)/4_gpl.odb scripts/export_db.tcl,$(PNR_RUN))

$(EARLY_DIR)/4_gpl.def: $(EARLY_DIR)/4_gpl.def.sha256
	EXPORT_DB=$(LAYOUT_DIR)/4_gpl.odb EXPORT_DEF=$@ $(PNR_RUN) scripts/export_db.tcl > $(EARLY_DIR)/export.log 2>&1 \
	  || { tail -20 $(EARLY_DIR)/export.log; exit 1; }

early: $(EARLY_DIR)/4_gpl.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out build/signoff-early

early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out build/signoff-early-synth

# BENCH
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-bench

# ECO PORT BUDGETS
# The handshake paths must keep 100 ps at the ECO's stream budgets on the
# placed and repaired base. A grade sets its own budget set and margin.
PORT_BUDGETS ?= eco
PORT_MIN_SLACK ?= 100
$(TIMING_DIR)/eco_ports.sha256: $(LAYOUT_DIR)/7_repair.def FORCE
	$(call input_stamp,$(LAYOUT_DIR)/7_repair.def $(FUNC_SDC) scripts/report_port_paths.tcl,$(PNR_RUN) $(PORT_BUDGETS))

$(TIMING_DIR)/eco_ports.rpt: $(TIMING_DIR)/eco_ports.sha256
	STREAM_BUDGETS=$(PORT_BUDGETS) TIMING_DEF=$(LAYOUT_DIR)/7_repair.def TIMING_SDC=$(FUNC_SDC) TIMING_REPORT=$@ \
	  $(PNR_RUN) scripts/report_port_paths.tcl > $(TIMING_DIR)/eco_ports.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/eco_ports.log; exit 1; }

eco-ports: $(TIMING_DIR)/eco_ports.rpt
	$(PYTHON) scripts/check_port_slack.py $< --min-slack $(PORT_MIN_SLACK) --budgets $(PORT_BUDGETS)

# The same margin on the routed database, on its extracted wires and built
# clock tree.
$(TIMING_DIR)/eco_ports_routed.sha256: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef FORCE
	$(call input_stamp,$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(FUNC_SDC) scripts/report_port_paths.tcl,$(PNR_RUN) $(PORT_BUDGETS))

$(TIMING_DIR)/eco_ports_routed.rpt: $(TIMING_DIR)/eco_ports_routed.sha256
	STREAM_BUDGETS=$(PORT_BUDGETS) TIMING_DEF=$(LAYOUT_DIR)/final.def TIMING_SPEF=$(LAYOUT_DIR)/final.spef TIMING_SDC=$(FUNC_SDC) \
	  TIMING_REPORT=$@ $(PNR_RUN) scripts/report_port_paths.tcl > $(TIMING_DIR)/eco_ports_routed.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/eco_ports_routed.log; exit 1; }

eco-ports-routed: $(TIMING_DIR)/eco_ports_routed.rpt
	$(PYTHON) scripts/check_port_slack.py $< --min-slack $(PORT_MIN_SLACK) --budgets $(PORT_BUDGETS)

# SIGN-OFF
# All four revisions from the netlist to GDS, every own check, and the
# sign-off runs two at a time, seven jobs each on 15 cores: the base and the
# I/O revision side by side, then the hop limit revision and the 1.2 GHz
# grade. Three at once ran out of the machine's 47 GB. Each step runs even when an earlier one failed,
# and the target fails unless every step passed and every run ends in
# SIGNOFF PASS, or in SIGNOFF OPEN with only the rows of signoff/pending open.
SIGNOFF_JOBS ?= 7
SIGNOFF_LOG_DIR ?= build
SIGNOFF_WAVES := signoff/ahlen_gw.toml,signoff/ahlen_gw_eco.toml signoff/ahlen_gw_hop.toml,signoff/ahlen_gw_1200.toml
comma := ,
SIGNOFF_CONFIGS := $(subst $(comma), ,$(SIGNOFF_WAVES))
SIGNOFF_STEPS := route gds pictures check-floorplan check-cells scan-shift xcheck prove-spacing eco-ports-routed check-clock-tree handoff \
  eco eco-check eco-equiv handoff-eco hop-src hop hop-equiv handoff-hop \
  grade-synth grade-route grade-gds grade-pictures grade-check-floorplan grade-check-cells grade-scan-shift \
  grade-xcheck grade-eco-ports-routed grade-check-clock-tree grade-equiv grade-handoff

# PYTHON PACKAGES
# Beyond the interpreter's own packages, make signoff needs pytest (the
# model's planted fault) and python-sat (the hop limit patch's proofs), at the
# versions that requirements.txt pins. They are installed from PyPI into a
# virtual environment under build/, which also sees the interpreter's own
# packages; make signoff puts its bin folder first on PATH, so that every step
# and every sign-off check runs python3 from it. The environment is made again
# when requirements.txt or the interpreter changes.
PYENV_DIR := $(BUILD_DIR)/pyenv
PYENV_PYTHON := $(PYENV_DIR)/bin/python3
PYENV_READY := build/pyenv.ready
PYTHON_PACKAGES := pytest pysat.solvers

build/pyenv.sha256: FORCE
	$(call input_stamp,requirements.txt,$(shell $(PYTHON) -c 'import sys; print(sys.executable, sys.version.split()[0])'))

$(PYENV_READY): build/pyenv.sha256
	rm -rf $(PYENV_DIR)
	$(PYTHON) -m venv --system-site-packages $(PYENV_DIR)
	$(PYENV_PYTHON) -m pip install --disable-pip-version-check -r requirements.txt > build/pyenv.log 2>&1 \
	  || { tail -20 build/pyenv.log; echo "make: the Python packages of requirements.txt did not install (build/pyenv.log)"; exit 1; }
	for module in $(PYTHON_PACKAGES); do $(PYENV_PYTHON) -c "import $$module" || exit 1; done
	touch $@

.PHONY: python-packages
python-packages: $(PYENV_READY)

# The commands that make signoff needs are installed tools; a missing one
# stops it before the first step, with the list of what is missing.
SIGNOFF_COMMANDS := signoff openroad sta klayout verilator sby yices-smt2 $(TOOL_COMMANDS)

.PHONY: signoff signoff-prerequisites signoff-verdict
signoff-prerequisites: $(PYENV_READY)
	@missing=""; \
	for command in $(SIGNOFF_COMMANDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	for module in $(PYTHON_PACKAGES); do $(PYENV_PYTHON) -c "import $$module" 2> /dev/null || missing="$$missing $$module"; done; \
	if [ -n "$$missing" ]; then \
	  echo "make signoff: missing:$$missing (README.md, Building and testing)"; exit 1; \
	fi

signoff: signoff-prerequisites
	@export PATH="$(PYENV_DIR)/bin:$$PATH"; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for wave in $(SIGNOFF_WAVES); do \
	  for config in $$(echo $$wave | tr , ' '); do \
	    name=$$(basename $$config .toml); echo "== signoff run $$config"; \
	    signoff run $$config -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG_DIR)/$$name.signoff.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	$(MAKE) --no-print-directory signoff-verdict || failed="$$failed verdict"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed, every revision SIGNOFF PASS or OPEN on signoff/pending alone"

# The verdict reads the last line of each revision's log.
signoff-verdict:
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); log=$(SIGNOFF_LOG_DIR)/$$name.signoff.log; \
	  echo "$$name: $$(tail -1 $$log 2>&1)"; \
	  tail -1 $$log 2> /dev/null | grep -q '^SIGNOFF \(PASS\|OPEN\)' || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff verdict: failed:$$failed"; exit 1; fi

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) -m pytest -q tests
	$(MAKE) bench
	$(MAKE) xcheck
	$(MAKE) prove-spacing
	$(MAKE) synth
	$(MAKE) gpl
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) grade-gpl
	$(MAKE) grade-check-floorplan

include flow/stages.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/supply.mk
include eco/eco.mk
include eco/hop.mk
include flow/grade.mk

include tools/checks.mk

CHECKS_DIR := build/checks
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/cells.v
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
LAYOUT_NETLIST := $(CHECKS_DIR)/layout.v
CHECK_DEF := $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/7_repair.def)
# The clock tree stage orders the chains anew; a placed layout keeps the
# order of the stitching.
CHECK_CHAINS := $(if $(wildcard $(LAYOUT_DIR)/final.def),$(LAYOUT_DIR)/scan_chains_tree.txt,$(LAYOUT_DIR)/scan_chains.txt)
PLANNED_CELLS := 48000

.PHONY: scan-shift xcheck check-cells check-clock-tree prove-spacing

# CELL MODELS
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $@

# LAYOUT NETLIST
# From the routed DEF once there is one, else from the placed and repaired DEF.
$(LAYOUT_NETLIST).sha256: $(CHECK_DEF) FORCE
	$(call input_stamp,$(CHECK_DEF) scripts/layout_netlist.tcl flow/settings.tcl flow/common.tcl $(GRADE_SETTINGS),$(PNR_RUN))

$(LAYOUT_NETLIST): $(LAYOUT_NETLIST).sha256
	LAYOUT_DEF=$(CHECK_DEF) NETLIST_OUT=$@ $(PNR_RUN) scripts/layout_netlist.tcl > $(CHECKS_DIR)/layout_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/layout_netlist.log; exit 1; }

# SCAN SHIFT
scan-shift: $(LAYOUT_NETLIST) $(CELL_MODELS) $(CHECK_CHAINS)
	$(PYTHON) scripts/scan_shift.py --netlist $(LAYOUT_NETLIST) --chains $(CHECK_CHAINS) \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS) --bench tb/ahlen_gw_scan_tb.sv \
	  --work $(CHECKS_DIR)/scan -- $(SCAN_SIM)

# FOUR-STATE RUN
xcheck: $(CELL_MODELS)
	$(PYTHON) scripts/xcheck.py --log $(CHECKS_DIR)/xcheck/sim.log -- \
	  $(XCHECK_SIM) $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/ahlen_gw_xcheck_tb.sv

# BANK SPACING
# A proof on the RTL that no table bank is accessed at the edge right after a
# read (formal/spacing.sv), which the two mutant survivors would need to show
# (doc/design_review.rst, R5-1). The same job on a copy whose clearing walk
# reads must end in a failed assertion first.
FORMAL_DIR := build/formal
prove-spacing:
	$(PYTHON) scripts/prove_spacing.py --work $(FORMAL_DIR)/spacing_bad \
	  --patch tests/cases/spacing_bad/walk_reads.patch --expect fail
	$(PYTHON) scripts/prove_spacing.py --work $(FORMAL_DIR)/spacing

# CELL COUNTS
# The synthesized netlist is held to 1.5 times the planned size, and the
# layout netlist, after repair has swapped flavours, to the SLVT share.
check-cells: $(NETLIST) $(LAYOUT_NETLIST)
	$(PYTHON) scripts/check_cells.py $(NETLIST) --planned-cells $(PLANNED_CELLS) --out $(CHECKS_DIR)/cells_synth.rpt
	$(PYTHON) scripts/check_cells.py $(LAYOUT_NETLIST) --out $(CHECKS_DIR)/cells_layout.rpt
	$(PYTHON) scripts/count_buffers.py $(CHECK_DEF) --out $(CHECKS_DIR)/cells_by_step.rpt

# CLOCK TREE
# The routed tree at SS against the tree targets of doc/plan.rst: the
# registers' mean arrival and spread, and how far each clock gate's clock pin
# runs ahead of that mean, which its enable loses from the cycle.
TREE_MEAN_MAX ?= 420
TREE_SPREAD_MAX ?= 30
TREE_GATE_LEAD_MAX ?= 200
$(CHECKS_DIR)/clock_tree.sha256: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef FORCE
	$(call input_stamp,$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(FUNC_SDC) scripts/report_clock_tree.tcl,$(PNR_RUN))

$(CHECKS_DIR)/clock_tree.rpt: $(CHECKS_DIR)/clock_tree.sha256
	TREE_DEF=$(LAYOUT_DIR)/final.def TREE_SPEF=$(LAYOUT_DIR)/final.spef TREE_SDC=$(FUNC_SDC) TREE_REPORT=$@ \
	  $(PNR_RUN) scripts/report_clock_tree.tcl > $(CHECKS_DIR)/clock_tree.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/clock_tree.log; exit 1; }

check-clock-tree: $(CHECKS_DIR)/clock_tree.rpt
	$(PYTHON) scripts/check_clock_tree.py $< --mean-max $(TREE_MEAN_MAX) --spread-max $(TREE_SPREAD_MAX) \
	  --gate-lead-max $(TREE_GATE_LEAD_MAX)

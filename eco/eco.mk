ECO_DIR := build/eco
ECO_BASE_DIR := build/layout
ECO_HANDOFF_DIR := build/handoff-eco
ECO_FUNC_SDC := constraints/ahlen_gw_eco_func.sdc
ECO_SHIFT_SDC := constraints/ahlen_gw_eco_shift.sdc
ECO_NETLIST := $(ECO_DIR)/$(TOP).v
ECO_EQ_DIR := $(BUILD_DIR)/eq-eco
ECO_ENV = LAYOUT_DIR=$(ECO_DIR) SDC_FILE=$(ECO_FUNC_SDC) THREADS=$(LAYOUT_THREADS)
ECO_OUTPUTS := $(addprefix $(ECO_DIR)/,final.odb final.def final.spef final.gds)

# The ECO mends timing with resizes and buffers alone. Options of the
# router's own that keep the repair to that, and to the endpoints that miss,
# stand in tools/.
ECO_ROUTER_ARGS ?=
ECO_REPAIR_ARGS = -skip_pin_swap -skip_gate_cloning -skip_buffer_removal $(ECO_ROUTER_ARGS)

.PHONY: eco handoff-eco eco-equiv eco-check

# $(call eco_stage,STAGE,SETTINGS,SCRIPT) runs one ECO stage script and keeps
# its log.
define eco_stage
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(2) $(PNR_RUN) $(3) > $(ECO_DIR)/$(1).log 2>&1 \
	  || { grep -E '^(ERROR|\[ERROR)' $(ECO_DIR)/$(1).log | head -20; tail -5 $(ECO_DIR)/$(1).log; exit 1; }
endef

# The hand-off views come from a second make run with LAYOUT_DIR set to the
# ECO folder, where the flow's own rules name the ECO's files. The ECO's
# rules stay out of that run.
ifneq ($(LAYOUT_DIR),$(ECO_DIR))

# PINS AND PORT BUFFERS
$(ECO_DIR)/eco_1_pins.sha256: $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.spef FORCE
	$(call input_stamp,$(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.spef $(ECO_FUNC_SDC) $(FLOW_SCRIPTS) eco/pins.tcl,$(PNR_RUN))

$(ECO_DIR)/eco_1_pins.odb: $(ECO_DIR)/eco_1_pins.sha256
	$(call eco_stage,eco_1_pins,ECO_FROM=$(ECO_BASE_DIR)/final.odb ECO_FROM_SPEF=$(ECO_BASE_DIR)/final.spef,eco/pins.tcl)

# REPAIR ON EXTRACTED WIRES, FILL AND ROUTE CHECK
$(ECO_DIR)/eco_2_repair.sha256: $(ECO_DIR)/eco_1_pins.odb FORCE
	$(call input_stamp,$< $(ECO_FUNC_SDC) $(FLOW_SCRIPTS) flow/route_repair.tcl,$(PNR_RUN) $(ECO_REPAIR_ARGS))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.spef &: $(ECO_DIR)/eco_2_repair.sha256
	$(call eco_stage,eco_2_repair,ROUTE_REPAIR_FROM=$(ECO_DIR)/eco_1_pins.odb ROUTE_REPAIR_TO=$(ECO_DIR)/final \
	  ROUTE_REPAIR_STAGE=eco_2_repair ROUTE_REPAIR_ARGS='$(ECO_REPAIR_ARGS)',flow/route_repair.tcl)

# GDS
$(ECO_DIR)/final.gds.sha256: $(ECO_DIR)/final.def FORCE
	$(call input_stamp,$< flow/stream_gds.py,$(PYTHON) $(PLATFORM_DIR) $(GDS_ALLOW_EMPTY))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.gds.sha256
	$(PYTHON) flow/stream_gds.py --def $(ECO_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --top $(TOP) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# NETLIST
$(ECO_NETLIST).sha256: $(ECO_DIR)/final.odb FORCE
	$(call input_stamp,$(ECO_DIR)/final.odb scripts/export_db.tcl,$(PNR_RUN))

$(ECO_NETLIST): $(ECO_NETLIST).sha256
	EXPORT_DB=$(ECO_DIR)/final.odb EXPORT_VERILOG=$@ $(PNR_RUN) scripts/export_db.tcl > $(ECO_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/netlist.log; exit 1; }

eco: $(ECO_OUTPUTS) $(ECO_NETLIST)

# HAND-OFF VIEWS
handoff-eco: $(ECO_OUTPUTS)
	$(MAKE) --no-print-directory handoff LAYOUT_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) $(addprefix -o ,$(ECO_OUTPUTS))

# EQUIVALENCE
# The ECO's netlist is proved against the unchanged RTL, as the placed one
# is. The job wants the real path of the netlist.
$(ECO_EQ_DIR)/inputs.sha256: $(ECO_NETLIST) FORCE
	$(call input_stamp,$(RTL_FILES) $(ECO_NETLIST) $(NETLIST) $(EQ_TOOLS),$(THREADS) $(EQ_WALL_S))

$(ECO_EQ_DIR)/passed: $(ECO_EQ_DIR)/inputs.sha256
	$(call prove_equal,$(ECO_EQ_DIR),$$(cd $(ECO_DIR) && pwd -P)/$(TOP).v)

eco-equiv: $(ECO_EQ_DIR)/passed

# PIN CHECK
eco-check: $(ECO_BASE_DIR)/final.def $(ECO_DIR)/final.def
	$(PYTHON) eco/check_pins.py --settings flow/settings.tcl --base $(ECO_BASE_DIR)/final.def --eco $(ECO_DIR)/final.def

endif

# HOP LIMIT REVISION SOURCES
# The revision's specification, RTL and bench are patches on a copy of the
# frozen sources, applied in this order.
HOP_DIR := build/hop
HOP_SRC := $(HOP_DIR)/src
HOP_PATCHES := $(wildcard eco/hop/spec.patch eco/hop/rtl.patch eco/hop/bench.patch)
HOP_COPIED := design.json $(shell git ls-files rtl tb model tests doc 2>/dev/null)
HOP_DESIGN := $(HOP_DIR)/design.json

.PHONY: hop-src

$(HOP_DIR)/src.sha256: FORCE
	$(call input_stamp,$(HOP_COPIED) $(HOP_PATCHES) eco/hop_design.py,)

$(HOP_DESIGN): $(HOP_DIR)/src.sha256
	@rm -rf $(HOP_SRC) && mkdir -p $(HOP_SRC)
	@tar cf - $(HOP_COPIED) | tar xf - -C $(HOP_SRC)
	@for patch in $(HOP_PATCHES); do \
	  patch -d $(HOP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(HOP_SRC)/tests/gen_cases.py --out $(HOP_SRC)/tests/cases > $(HOP_DIR)/cases.log
	$(PYTHON) eco/hop_design.py --design $(HOP_SRC)/design.json --prefix $(HOP_SRC) --out $@

hop-src: $(HOP_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the base, so that registers keep the base's
# names and the changed logic can be told apart.
HOP_SYNTH_DIR := $(HOP_DIR)/synth
HOP_NETLIST := $(HOP_SYNTH_DIR)/$(TOP).v
HOP_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(HOP_DESIGN)"))["files"]))')

$(HOP_SYNTH_DIR)/inputs.sha256: $(HOP_DESIGN) FORCE
	$(call input_stamp,$(HOP_DESIGN) $(HOP_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),$(FLOW_BUDGETS) $(SYNTH_RUN))

$(HOP_NETLIST): $(HOP_SYNTH_DIR)/inputs.sha256
	$(FLOW_BUDGETS) $(SYNTH_RUN) $(TOP) $(HOP_SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(HOP_RTL_FILES) > $(HOP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(HOP_SYNTH_DIR)/synth.log; exit 1; }

.PHONY: hop-synth
hop-synth: $(HOP_NETLIST)

# METAL-ONLY CHANGE ON THE ROUTED BASE
# The patch is found against the routed base's netlist, mapped onto the kinds
# of cell that the spare clusters hold, given to spare cells near the logic
# that it joins, and routed on the base's wires.
HOP_BASE_DIR := build/layout
# The metal-only change (HOP_NEW_CELLS = 0) missed setup by 291 ps at best,
# after three attempts on two spare sets (runs/2026-12-23_hop_limit.rst). The
# all-layer change stands in: its gates are new cells beside the logic that
# they join, and its registers still take spare flops.
HOP_NEW_CELLS ?= 1
HOP_PATCH_DIR := $(HOP_DIR)/patch
HOP_SPARE_KINDS := NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO21x1 OA21x2 AO22x1 AOI22x1 INVx1 BUFx2 TIELOx1 TIEHIx1
HOP_SPARE_LIBERTY := $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
# The patch tools run in the Python environment of make signoff (Makefile,
# section Python packages), whose python-sat holds their SAT solver.
HOP_PATCH_TOOLS := eco/hop_patch.py eco/netlist_sim.py
HOP_OUTPUTS := $(addprefix $(HOP_DIR)/,final.odb final.def final.spef final.gds)
HOP_HANDOFF_DIR := build/handoff-hop
HOP_EQ_DIR := $(BUILD_DIR)/eq-hop

.PHONY: hop hop-patch hop-equiv handoff-hop

ifneq ($(LAYOUT_DIR),$(HOP_DIR))

$(HOP_PATCH_DIR)/base.v.sha256: $(HOP_BASE_DIR)/final.odb FORCE
	$(call input_stamp,$(HOP_BASE_DIR)/final.odb scripts/export_db.tcl,$(PNR_RUN))

$(HOP_PATCH_DIR)/base.v: $(HOP_PATCH_DIR)/base.v.sha256
	EXPORT_DB=$(HOP_BASE_DIR)/final.odb EXPORT_VERILOG=$@ $(PNR_RUN) scripts/export_db.tcl > $(HOP_PATCH_DIR)/base_netlist.log 2>&1 \
	  || { tail -20 $(HOP_PATCH_DIR)/base_netlist.log; exit 1; }

$(HOP_PATCH_DIR)/find.sha256: $(HOP_PATCH_DIR)/base.v $(HOP_NETLIST) FORCE
	$(call input_stamp,$(HOP_PATCH_DIR)/base.v $(HOP_NETLIST) $(HOP_PATCH_TOOLS) $(SYNTH_DIR)/liberty.txt,$(HOP_NEW_CELLS))

$(HOP_PATCH_DIR)/patch.json $(HOP_PATCH_DIR)/hop_patch.v &: $(HOP_PATCH_DIR)/find.sha256 | $(PYENV_READY)
	cd eco && $(PYENV_PYTHON) hop_patch.py find --base $(BUILD_DIR)/hop/patch/base.v --new $(BUILD_DIR)/hop/synth/$(TOP).v \
	  --liberty-list $(BUILD_DIR)/synth/liberty.txt --out-dir $(BUILD_DIR)/hop/patch $(if $(filter 0,$(HOP_NEW_CELLS)),--complement)

$(HOP_PATCH_DIR)/spare_cells.lib: $(HOP_PATCH_TOOLS) eco/hop.mk | $(PYENV_READY)
	@mkdir -p $(@D)
	$(PYENV_PYTHON) eco/hop_patch.py library $(addprefix --liberty ,$(HOP_SPARE_LIBERTY)) \
	  $(foreach kind,$(HOP_SPARE_KINDS),--cell $(kind)_ASAP7_75t_L) --out $@

$(HOP_PATCH_DIR)/mapped.v: $(HOP_PATCH_DIR)/hop_patch.v $(HOP_PATCH_DIR)/spare_cells.lib
	$(call map_patch,$(HOP_PATCH_DIR)/hop_patch.v,$(HOP_PATCH_DIR)/spare_cells.lib,$@)

$(HOP_PATCH_DIR)/apply.sha256: $(HOP_PATCH_DIR)/mapped.v $(HOP_PATCH_DIR)/patch.json $(HOP_BASE_DIR)/final.def FORCE
	$(call input_stamp,$(HOP_PATCH_DIR)/mapped.v $(HOP_PATCH_DIR)/patch.json $(HOP_BASE_DIR)/final.def $(HOP_PATCH_TOOLS),$(HOP_NEW_CELLS))

$(HOP_PATCH_DIR)/edits.txt $(HOP_PATCH_DIR)/patch.rpt $(HOP_PATCH_DIR)/registers.txt &: $(HOP_PATCH_DIR)/apply.sha256 | $(PYENV_READY)
	cd eco && $(PYENV_PYTHON) hop_patch.py apply --base $(BUILD_DIR)/hop/patch/base.v --new $(BUILD_DIR)/hop/synth/$(TOP).v \
	  --def $(abspath $(HOP_BASE_DIR))/final.def --state $(BUILD_DIR)/hop/patch/patch.json --mapped $(BUILD_DIR)/hop/patch/mapped.v \
	  --liberty-list $(BUILD_DIR)/synth/liberty.txt --edits $(BUILD_DIR)/hop/patch/edits.txt --report $(BUILD_DIR)/hop/patch/patch.rpt \
	  --registers $(BUILD_DIR)/hop/patch/registers.txt \
	  $(if $(filter 1,$(HOP_NEW_CELLS)),--new-cells)

hop-patch: $(HOP_PATCH_DIR)/edits.txt

# ROUTE
$(HOP_DIR)/hop_route.sha256: $(HOP_PATCH_DIR)/edits.txt $(HOP_BASE_DIR)/final.odb $(HOP_BASE_DIR)/final.spef FORCE
	$(call input_stamp,$(HOP_PATCH_DIR)/edits.txt $(HOP_BASE_DIR)/final.odb $(HOP_BASE_DIR)/final.spef $(FUNC_SDC) $(FLOW_SCRIPTS) eco/hop_route.tcl,$(PNR_RUN) $(HOP_NEW_CELLS))

$(HOP_DIR)/final.odb $(HOP_DIR)/final.def $(HOP_DIR)/final.spef &: $(HOP_DIR)/hop_route.sha256
	LAYOUT_DIR=$(HOP_DIR) SDC_FILE=$(FUNC_SDC) HOP_NEW_CELLS=$(HOP_NEW_CELLS) HOP_FROM=$(HOP_BASE_DIR)/final.odb HOP_FROM_SPEF=$(HOP_BASE_DIR)/final.spef \
	  HOP_EDITS=$(HOP_PATCH_DIR)/edits.txt $(PNR_RUN) eco/hop_route.tcl > $(HOP_DIR)/hop_route.log 2>&1 \
	  || { grep -E '^(ERROR|\[ERROR)' $(HOP_DIR)/hop_route.log | head -20; tail -5 $(HOP_DIR)/hop_route.log; exit 1; }

# GDS
$(HOP_DIR)/final.gds.sha256: $(HOP_DIR)/final.def FORCE
	$(call input_stamp,$< flow/stream_gds.py,$(PYTHON) $(PLATFORM_DIR) $(GDS_ALLOW_EMPTY))

$(HOP_DIR)/final.gds: $(HOP_DIR)/final.gds.sha256
	$(PYTHON) flow/stream_gds.py --def $(HOP_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --top $(TOP) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(HOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(HOP_DIR)/gds.log; exit 1; }

# NETLIST
$(HOP_DIR)/$(TOP).v.sha256: $(HOP_DIR)/final.odb FORCE
	$(call input_stamp,$(HOP_DIR)/final.odb scripts/export_db.tcl,$(PNR_RUN))

$(HOP_DIR)/$(TOP).v: $(HOP_DIR)/$(TOP).v.sha256
	EXPORT_DB=$(HOP_DIR)/final.odb EXPORT_VERILOG=$@ $(PNR_RUN) scripts/export_db.tcl > $(HOP_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(HOP_DIR)/netlist.log; exit 1; }

hop: $(HOP_OUTPUTS) $(HOP_DIR)/$(TOP).v

# EQUIVALENCE
# The routed netlist against the patched RTL. The spare flops keep their
# names in the layout; the job's copy of the netlist gives them their
# registers' names, so that registers pair by name as in the base.
$(HOP_EQ_DIR)/inputs.sha256: $(HOP_DIR)/$(TOP).v $(HOP_DESIGN) $(HOP_PATCH_DIR)/registers.txt FORCE
	$(call input_stamp,$(HOP_RTL_FILES) $(HOP_DIR)/$(TOP).v $(HOP_NETLIST) $(HOP_PATCH_DIR)/registers.txt $(EQ_TOOLS),$(THREADS) $(EQ_WALL_S))

# The job's own settings are private, since prerequisites would inherit them
# and take other inputs, which made the patched synthesis and the patch run
# again whenever make hop and make hop-equiv took turns.
$(HOP_EQ_DIR)/passed: private RTL_FILES = $(HOP_RTL_FILES)
$(HOP_EQ_DIR)/passed: private SYNTH_DIR = $(HOP_SYNTH_DIR)
$(HOP_EQ_DIR)/passed: $(HOP_EQ_DIR)/inputs.sha256
	$(call prove_equal,$(HOP_EQ_DIR),$$(cd $(HOP_DIR) && pwd -P)/$(TOP).v,--rename-list $(BUILD_DIR)/hop/patch/registers.txt)

hop-equiv: $(HOP_EQ_DIR)/passed

# HAND-OFF VIEWS
handoff-hop: $(HOP_OUTPUTS)
	$(MAKE) --no-print-directory handoff LAYOUT_DIR=$(HOP_DIR) HANDOFF_DIR=$(HOP_HANDOFF_DIR) $(addprefix -o ,$(HOP_OUTPUTS))

endif

OPENROAD ?= openroad
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) THREADS=$(THREADS)

.PHONY: floorplan gpl place check-floorplan picture congestion

# $(call layout_stage,STAGE,SCRIPT) runs one stage script and keeps its log.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { grep -E '^(ERROR|\[ERROR)' $(LAYOUT_DIR)/$(1).log | head -20; tail -5 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# FLOORPLAN, GRID AND SCAN FLOPS
$(LAYOUT_DIR)/1_floorplan.sha256: $(NETLIST) FORCE
	$(call input_stamp,$(NETLIST) $(FUNC_SDC) $(FLOW_SCRIPTS) flow/floorplan.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call input_stamp,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/pdn.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/2_pdn.def &: $(LAYOUT_DIR)/2_pdn.sha256
	$(call layout_stage,2_pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/3_scan_replace.sha256: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call input_stamp,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/scan_replace.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/3_scan_replace.odb $(LAYOUT_DIR)/3_scan_replace.def &: $(LAYOUT_DIR)/3_scan_replace.sha256
	$(call layout_stage,3_scan_replace,flow/scan_replace.tcl)

floorplan: $(LAYOUT_DIR)/3_scan_replace.odb

# GLOBAL PLACEMENT AND SCAN CHAINS
$(LAYOUT_DIR)/4_1_global_place.sha256: $(LAYOUT_DIR)/3_scan_replace.odb FORCE
	$(call input_stamp,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/global_place.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/4_1_global_place.odb $(LAYOUT_DIR)/4_1_global_place.def &: $(LAYOUT_DIR)/4_1_global_place.sha256
	$(call layout_stage,4_1_global_place,flow/global_place.tcl)

$(LAYOUT_DIR)/4_gpl.sha256: $(LAYOUT_DIR)/4_1_global_place.odb FORCE
	$(call input_stamp,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/scan_stitch.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/4_gpl.odb $(LAYOUT_DIR)/4_gpl.def $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/4_gpl.sha256
	$(call layout_stage,4_gpl,flow/scan_stitch.tcl)

gpl: $(LAYOUT_DIR)/4_gpl.odb

# DETAILED PLACEMENT AND REPAIR
$(LAYOUT_DIR)/5_detail_place.sha256: $(LAYOUT_DIR)/4_gpl.odb FORCE
	$(call input_stamp,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/detail_place.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/5_detail_place.odb $(LAYOUT_DIR)/5_detail_place.def &: $(LAYOUT_DIR)/5_detail_place.sha256
	$(call layout_stage,5_detail_place,flow/detail_place.tcl)

$(LAYOUT_DIR)/7_repair.sha256: $(LAYOUT_DIR)/5_detail_place.odb FORCE
	$(call input_stamp,$< $(FUNC_SDC) $(FLOW_SCRIPTS) flow/repair.tcl,$(PNR_RUN))

$(LAYOUT_DIR)/7_repair.odb $(LAYOUT_DIR)/7_repair.def &: $(LAYOUT_DIR)/7_repair.sha256
	$(call layout_stage,7_repair,flow/repair.tcl)

place: $(LAYOUT_DIR)/7_repair.odb

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_DIR)/5_detail_place.def $(LAYOUT_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT_DIR)/3_scan_replace.def --placed $(LAYOUT_DIR)/5_detail_place.def \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --platform $(FLOW_HOME)/platforms/asap7

# PICTURE AND CONGESTION
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/7_repair.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/congestion.rpt: $(LAYOUT_DIR)/7_repair.odb flow/congestion.tcl $(FLOW_SCRIPTS)
	$(call layout_stage,congestion,flow/congestion.tcl)

congestion: $(LAYOUT_DIR)/congestion.rpt

# crossbill-upc flow from synthesis to global placement; run from the repository root
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_DIR ?= build/flow
PLACED_ODB = $(FLOW_DIR)/3_2_place.odb

# Spare cell groups for metal-only fixes, placed after global placement.
# With SPARE_CELLS = 0 placement goes on from global placement, as in
# release 1.0.1.
SPARE_CELLS ?= 1

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) RESULTS_DIR=$(FLOW_DIR) \
  LOG_DIR=$(FLOW_DIR)/logs REPORTS_DIR=$(FLOW_DIR)/reports OBJECTS_DIR=$(FLOW_DIR)/objects \
  NUM_CORES=$(NUM_CORES) SPARE_CELLS=$(SPARE_CELLS)

# own stages run in the flow's environment: stage script, then its log name
STAGE = $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: synth floorplan place check-floorplan print-placed-odb
synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_4_grid.odb
place: $(PLACED_ODB) $(FLOW_DIR)/3_2_place.png

$(FLOW_DIR)/1_synth.odb: $(sort $(wildcard rtl/*.sv)) design.json flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb flow/floorplan.tcl flow/load.tcl
	$(call STAGE,flow/floorplan.tcl)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl
	$(call STAGE,flow/macros.tcl)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_2_macros.odb flow/scan.tcl
	$(call STAGE,flow/scan.tcl)

$(FLOW_DIR)/2_4_grid.odb: $(FLOW_DIR)/2_3_scan.odb flow/grid.tcl
	$(call STAGE,flow/grid.tcl)

MODES = func shift capture bist jtag
MODE_CHECKS = $(foreach mode,$(MODES),$(FLOW_DIR)/reports/constraints_$(mode).rpt)

$(FLOW_DIR)/reports/constraints_%.rpt: $(FLOW_DIR)/2_4_grid.odb flow/constraints.tcl $(wildcard constraints/*.sdc)
	$(ORFS) run RUN_SCRIPT=flow/constraints.tcl RUN_LOG_NAME_STEM=constraints_$* MODE=$*

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_4_grid.odb $(MODE_CHECKS) flow/global_place.tcl
	$(call STAGE,flow/global_place.tcl)

$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/3_1_global_place.odb flow/spares.tcl
	$(call STAGE,flow/spares.tcl)

PLACE_START = $(if $(filter 1,$(SPARE_CELLS)),3_1_spares.odb,3_1_global_place.odb)
$(FLOW_DIR)/3_2_place.odb: $(FLOW_DIR)/$(PLACE_START) flow/place.tcl
	$(call STAGE,flow/place.tcl) PLACE_START=$(PLACE_START)

$(FLOW_DIR)/3_2_place.png: $(FLOW_DIR)/3_2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR) openroad -gui -no_splash -exit flow/picture.tcl

check-floorplan: $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

print-placed-odb:
	@echo $(PLACED_ODB)

# scan-mode timing left in place by the constraints, on the stitched
# database (SCAN_TIMING_SDC and SCAN_TIMING_MODES try another file)
SCAN_TIMING_ODB ?= $(FLOW_DIR)/3_3_scan.odb
SCAN_TIMING_MODES ?= shift capture
.PHONY: scan-timing
scan-timing:
	status=0; \
	for mode in $(SCAN_TIMING_MODES); do \
	  $(ORFS) run RUN_SCRIPT=scripts/scan_timing.tcl RUN_LOG_NAME_STEM=scan_timing_$$mode \
	    SCAN_TIMING_ODB=$(abspath $(SCAN_TIMING_ODB)) SCAN_TIMING_MODE=$$mode SCAN_TIMING_SDC=$(SCAN_TIMING_SDC) || status=1; \
	done; \
	exit $$status

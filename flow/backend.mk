# crossbill-upc back end after placement: scan chains, clock trees, routing, fill and GDS
# Included after flow/flow.mk, whose FLOW_DIR, PLACED_ODB, ORFS and STAGE it uses.

FINAL_ODB = $(FLOW_DIR)/6_final.odb
FINAL_GDS = $(FLOW_DIR)/6_final.gds
GDS_CONFIG = $(FLOW_DIR)/objects/gds.json

.PHONY: scan cts route eco finish gds
scan: $(FLOW_DIR)/3_3_scan.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(FLOW_DIR)/3_3_scan.odb: $(PLACED_ODB) flow/scan_stitch.tcl
	$(call STAGE,flow/scan_stitch.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_3_scan.odb flow/cts.tcl flow/timing_report.tcl
	$(call STAGE,flow/cts.tcl)

# Detailed routing takes most of the run, so it gets more threads; the
# count is fixed so that a rerun gives the same wires.
ROUTE_CORES ?= 8
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/detail_route.tcl flow/extraction.tcl flow/timing_report.tcl
	$(call STAGE,flow/route.tcl) NUM_CORES=$(ROUTE_CORES)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb flow/eco.tcl flow/detail_route.tcl flow/extraction.tcl flow/timing_report.tcl
	$(call STAGE,flow/eco.tcl) NUM_CORES=$(ROUTE_CORES)

$(FINAL_ODB): $(FLOW_DIR)/5_3_eco.odb flow/finish.tcl flow/extraction.tcl flow/timing_report.tcl
	$(call STAGE,flow/finish.tcl)

# stream out
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
             RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
           $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
           $(foreach macro,$(GDS_MACROS),$(SRAM_LIBRARY)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
            $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
            $(foreach macro,$(GDS_MACROS),$(SRAM_LIBRARY)/gds/$(macro).gds)
comma := ,
empty :=
space := $(empty) $(empty)
json_list = [$(subst $(space),$(comma),$(foreach item,$(1),"$(abspath $(item))"))]

# The SRAM views hold empty leaf cells of their own, which are allowed.
$(GDS_CONFIG): $(FINAL_ODB) flow/backend.mk
	@mkdir -p $(dir $@)
	printf '%s\n' '{' \
	  '"design": "crossbill_upc",' \
	  '"def": "$(abspath $(FLOW_DIR)/6_final.def)",' \
	  '"output": "$(abspath $(FINAL_GDS))",' \
	  '"picture": "$(abspath $(FLOW_DIR)/6_final.png)",' \
	  '"technology": "$(PLATFORM_DIR)/sg13g2.lyt",' \
	  '"layer_map": "$(PLATFORM_DIR)/sg13g2.map",' \
	  '"layer_properties": "$(PLATFORM_DIR)/sg13g2.lyp",' \
	  '"lefs": $(call json_list,$(GDS_LEFS)),' \
	  '"gds": $(call json_list,$(GDS_CELLS)),' \
	  '"allow_empty": "RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)",' \
	  '"macros": "RM_IHPSG13_.*",' \
	  '"pad_cells": "(sg13g2_IOPad.*|sg13g2_Filler.*|sg13g2_Corner|bondpad_.*)"' \
	  '}' > $@

# The picture of the routed layout comes with the GDS.
$(FINAL_GDS): $(GDS_CONFIG) scripts/gds.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r scripts/gds.py -rd config=$(GDS_CONFIG) > $(FLOW_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1)

# own checks on the final database: clock skew at each corner, hold
# buffers, utilization, feed points and the current density of sign-off's
# IR run
PHYSICAL_ODB ?= $(FINAL_ODB)
SIGNOFF_OUT ?= build/signoff/crossbill_upc
LOADS_DIR ?= build/loads

.PHONY: check-physical load-power load-comparison load-comparison-cases
check-physical:
	status=0; \
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=scripts/check_skew.tcl RUN_LOG_NAME_STEM=check_skew_$$corner \
	    SKEW_CORNER=$$corner PHYSICAL_ODB=$(PHYSICAL_ODB) || status=1; \
	done; \
	$(ORFS) run RUN_SCRIPT=scripts/check_physical.tcl RUN_LOG_NAME_STEM=check_physical \
	  PHYSICAL_ODB=$(PHYSICAL_ODB) PHYSICAL_IR=$(SIGNOFF_OUT)/ir || status=1; \
	exit $$status

# slew, current and coupling of every clock net on the final database
CLOCK_NETS_TSV = $(abspath $(FLOW_DIR))/reports/clock_nets.tsv
.PHONY: clock-nets
clock-nets:
	$(ORFS) run RUN_SCRIPT=scripts/clock_nets.tcl RUN_LOG_NAME_STEM=clock_nets \
	  PHYSICAL_ODB=$(PHYSICAL_ODB) CLOCK_NETS_TSV=$(CLOCK_NETS_TSV)
	openroad -python -no_init -no_splash -exit scripts/clock_nets.py $(CLOCK_NETS_TSV) $(PHYSICAL_ODB) \
	  $(FLOW_DIR)/objects/clock_nets_slow.spef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  > $(FLOW_DIR)/reports/clock_nets.rpt; status=$$?; cat $(FLOW_DIR)/reports/clock_nets.rpt; exit $$status

# spare cells on the final database: use, state and reach, and a picture
# with the groups marked
SPARES_REPORT ?= $(FLOW_DIR)/reports/spares_final.rpt
SPARES_PICTURE ?= $(FLOW_DIR)/6_final_spares.png
.PHONY: spares-report
spares-report:
	SPARES_ODB=$(FINAL_ODB) SPARES_REPORT=$(SPARES_REPORT) \
	  openroad -no_init -no_splash -exit scripts/spares_report.tcl
	rm -f $(SPARES_PICTURE)
	SPARES_ODB=$(FINAL_ODB) SPARES_PICTURE=$(SPARES_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit scripts/spares_picture.tcl
	test -s $(SPARES_PICTURE)

# power of the BIST run, the workload run and scan shift; LOAD_VCD
# replaces the load's own VCD
load-power:
	$(ORFS) run RUN_SCRIPT=scripts/load_power.tcl RUN_LOG_NAME_STEM=load_power_$(LOAD) \
	  LOAD=$(LOAD) PHYSICAL_ODB=$(PHYSICAL_ODB) LOADS_DIR=$(abspath $(LOADS_DIR)) LOAD_VCD=$(LOAD_VCD)

load-comparison:
	PHYSICAL_ODB=$(PHYSICAL_ODB) LOADS_DIR=$(LOADS_DIR) FLOW_DIR=$(FLOW_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) bash scripts/load_comparison.sh

# the comparison's checks on their bad inputs, after load-comparison
load-comparison-cases:
	PHYSICAL_ODB=$(PHYSICAL_ODB) LOADS_DIR=$(LOADS_DIR) FLOW_DIR=$(FLOW_DIR) bash scripts/load_comparison.sh --cases

# The extra rule decks, which the sign-off run leaves out, in a
# design-rule run of their own on the same files
DRC_EXTRA_OUT ?= build/signoff/drc_extra
DRC_EXTRA_CONFIG = build/drc_extra.toml
.PHONY: drc-extra
drc-extra:
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	sed -e '/^extra_rules = false/d' -e 's|"build/flow/|"$(FLOW_DIR)/|' \
	  -e 's|^include = .*|&\nname = "crossbill_upc"|' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	mkdir -p $(dir $(DRC_EXTRA_OUT))
	sha256sum $(FINAL_GDS) > $(DRC_EXTRA_OUT).gds.sha256
	$(PYTHON) scripts/gds_digest.py $(FINAL_GDS) > $(DRC_EXTRA_OUT).gds.digest
	signoff run $(DRC_EXTRA_CONFIG) --only drc -j 3 --out $(DRC_EXTRA_OUT)

# A stricter antenna deck on the final GDS, whose markers sign-off and the
# kit's deck do not give; a report, not a check
ANTENNA_STRICT_OUT ?= build/antenna_strict
.PHONY: antenna-strict
antenna-strict:
	bash scripts/antenna_strict.sh $(FINAL_GDS) $(ANTENNA_STRICT_OUT)

# Spacing beside wide lines on the final GDS, with two wide lines side by
# side counted as the kit's rules state, and the same check on pairs of
# lines that break every rule, where it must fail
WIDE_SPACING_OUT ?= build/wide_spacing
.PHONY: wide-spacing wide-spacing-cases
wide-spacing:
	bash scripts/wide_spacing.sh $(FINAL_GDS) $(WIDE_SPACING_OUT)

wide-spacing-cases:
	bash scripts/wide_spacing.sh --bad-input build/wide_spacing_cases

# Endpoints under each timing exception by class and mode, against the
# count of sign-off's exceptions check
EXCEPTION_ODB ?= $(FINAL_ODB)
EXCEPTION_CONSTRAINTS ?= $(foreach mode,$(MODES),$(mode)=constraints/$(mode).sdc)
EXCEPTED_ENDPOINTS ?= $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["excepted_endpoints"])' $(SIGNOFF_OUT)/report.json)

.PHONY: exception-classes
exception-classes:
	$(ORFS) run RUN_SCRIPT=scripts/exception_classes.tcl RUN_LOG_NAME_STEM=exception_classes \
	  EXCEPTION_ODB=$(EXCEPTION_ODB) EXCEPTION_CONSTRAINTS="$(EXCEPTION_CONSTRAINTS)" \
	  EXCEPTED_ENDPOINTS="$(EXCEPTED_ENDPOINTS)"

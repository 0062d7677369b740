# Flow of tme from RTL through detailed placement. Tools are named in tools/tools.mk.
include tools/tools.mk

THREADS ?= 8
BUILD := build/tme
RTL_LIST ?= rtl/files.f
FUNC_SDC := constraints/tme_func.sdc
SHIFT_SDC := constraints/tme_shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
PLACED_DEF := $(BUILD)/6_place.def
PICTURE := doc/images/tme_placed.png
# The project's own layout checks, each on the placed DEF
LAYOUT_CHECKS ?= check_floorplan check_m7_tracks check_padding check_slvt check_utilization

export BUILD_DIR := $(BUILD)
STAMP := python3 flow/stamp.py
FLOW_COMMON := flow/settings.tcl flow/common.tcl

.PHONY: synth floorplan scan_swap global_place scan_stitch place early picture checks clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan_swap: $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
scan_stitch: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_place.odb

# STAGES
# Each runs when the content of its inputs changed (flow/stamp.py), whatever the file dates say
$(BUILD)/1_synth.v: FORCE
	@mkdir -p $(BUILD)/logs
	@$(STAMP) $(BUILD)/1_synth.stamp --list $(RTL_LIST) --in tools/synth.tcl $(FUNC_SDC) $(SDC_HELPER) \
	    --word "$(SYNTH_VERSION)" --out $@ -- \
	    "$(SYNTH_RUN) $(RTL_LIST) $(FUNC_SDC) $(BUILD) $(THREADS) 2>&1 | tee $(BUILD)/logs/1_synth.log"

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $(BUILD)/2_floorplan.stamp --in flow/2_floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- $(PNR_RUN) flow/2_floorplan.tcl
$(BUILD)/2_floorplan.odb: LOG = $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_scan_swap.odb: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $(BUILD)/3_scan_swap.stamp --in flow/3_scan_swap.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- $(PNR_RUN) flow/3_scan_swap.tcl
$(BUILD)/3_scan_swap.odb: LOG = $(BUILD)/logs/3_scan_swap.log

$(BUILD)/4_global_place.odb: $(BUILD)/3_scan_swap.odb FORCE
	@$(STAMP) $(BUILD)/4_global_place.stamp --in flow/4_global_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- $(PNR_RUN) flow/4_global_place.tcl
$(BUILD)/4_global_place.odb: LOG = $(BUILD)/logs/4_global_place.log

$(BUILD)/5_scan_stitch.odb: $(BUILD)/4_global_place.odb FORCE
	@$(STAMP) $(BUILD)/5_scan_stitch.stamp --in flow/5_scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- $(PNR_RUN) flow/5_scan_stitch.tcl
$(BUILD)/5_scan_stitch.odb: LOG = $(BUILD)/logs/5_scan_stitch.log

$(BUILD)/6_place.odb: $(BUILD)/5_scan_stitch.odb FORCE
	@$(STAMP) $(BUILD)/6_place.stamp --in flow/6_detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ $(PLACED_DEF) -- $(PNR_RUN) flow/6_detail_place.tcl
$(BUILD)/6_place.odb: LOG = $(BUILD)/logs/6_place.log

$(PLACED_DEF): $(BUILD)/6_place.odb

# CHECKS AND VIEWS
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/tme.toml --early $(PLACED_DEF)

picture: $(PLACED_DEF)
	@mkdir -p $(dir $(PICTURE))
	$(VIEWER_RUN) flow/picture.tcl

checks: $(PLACED_DEF)
	@status=0; for check in $(LAYOUT_CHECKS); do \
	    python3 scripts/$$check.py $(PLACED_DEF) || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

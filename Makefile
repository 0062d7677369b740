include tools/tools.mk

THREADS ?= 8
BUILD := build/tme
RTL_LIST ?= rtl/files.f
FUNC_SDC := constraints/tme_func.sdc
SHIFT_SDC := constraints/tme_shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
PLACED_DEF := $(BUILD)/6_place.def
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
# The ECO stage reads the committed fix list, made for one routed DEF, so that a clean clone lays the same fixes.
# make eco_list renews it from the routed stage's report, or from sign-off's report.json named by ECO_REPORT.
ECO_REPORT ?= $(BUILD)/reports/9_route_violations.txt
ECO_FIXES := flow/eco_fixes.txt
PYTHON_EXE ?= python3
PICTURE := doc/images/tme_placed.png
ROUTED_PICTURE := doc/images/tme_routed.png
UNIT_PICTURE := doc/images/tme_units.png
CONGESTION_PICTURE := doc/images/tme_congestion.png
CONGESTION_GRID := $(BUILD)/reports/8_congestion_grid.txt
# The project's own layout checks: the placed DEF against the floorplan targets, the routed one against the rules
PLACED_CHECKS ?= check_floorplan check_m7_tracks check_padding check_slvt check_utilization
ROUTED_CHECKS ?= check_m7_tracks check_padding check_slvt check_clock_trunks check_landings
# Where sign-off leaves its report and parasitics
SIGNOFF_OUT ?= build/signoff/tme

export BUILD_DIR := $(BUILD)
STAMP := python3 flow/stamp.py
FLOW_COMMON := flow/settings.tcl flow/common.tcl

.PHONY: tags eco_list synth floorplan scan_swap global_place spares scan_stitch place cts global_route route eco gds signoff signoff_timing early picture congestion_classes placed_checks checks cases skew instances power_kinds scan_links view_files view_checks views views_update record release clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan_swap: $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
spares: $(BUILD)/4_spares.odb
scan_stitch: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
global_route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
gds: $(FINAL_GDS)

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

$(BUILD)/4_spares.odb: $(BUILD)/4_global_place.odb FORCE
	@$(STAMP) $(BUILD)/4_spares.stamp --in flow/4_spares.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ $(BUILD)/reports/4_spares_map.txt -- $(PNR_RUN) flow/4_spares.tcl
$(BUILD)/4_spares.odb: LOG = $(BUILD)/logs/4_spares.log

$(BUILD)/5_scan_stitch.odb: $(BUILD)/4_spares.odb FORCE
	@$(STAMP) $(BUILD)/5_scan_stitch.stamp --in flow/5_scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- $(PNR_RUN) flow/5_scan_stitch.tcl
$(BUILD)/5_scan_stitch.odb: LOG = $(BUILD)/logs/5_scan_stitch.log

$(BUILD)/6_place.odb: $(BUILD)/5_scan_stitch.odb FORCE
	@$(STAMP) $(BUILD)/6_place.stamp --in flow/6_detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ $(PLACED_DEF) -- $(PNR_RUN) flow/6_detail_place.tcl
$(BUILD)/6_place.odb: LOG = $(BUILD)/logs/6_place.log

$(PLACED_DEF): $(BUILD)/6_place.odb

$(BUILD)/7_cts.odb: $(BUILD)/6_place.odb FORCE
	@$(STAMP) $(BUILD)/7_cts.stamp --in flow/7_cts.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- $(PNR_RUN) flow/7_cts.tcl
$(BUILD)/7_cts.odb: LOG = $(BUILD)/logs/7_cts.log

$(BUILD)/8_global_route.odb: $(BUILD)/7_cts.odb FORCE
	@$(STAMP) $(BUILD)/8_global_route.stamp --in flow/8_global_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- $(PNR_RUN) flow/8_global_route.tcl
$(BUILD)/8_global_route.odb: LOG = $(BUILD)/logs/8_global_route.log

$(BUILD)/9_route.odb: $(BUILD)/8_global_route.odb FORCE
	@$(STAMP) $(BUILD)/9_route.stamp --in flow/9_detail_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ $(BUILD)/9_route.def $(BUILD)/reports/9_route_violations.txt \
	    -- $(PNR_RUN) flow/9_detail_route.tcl
$(BUILD)/9_route.odb: LOG = $(BUILD)/logs/9_route.log

# With an empty fix list the routed layout passes through unchanged. A list made for another routed DEF stops
# the stage, since its fixes would name other cells.
eco_list: $(BUILD)/9_route.odb
	python3 scripts/eco_fixes.py $(ECO_REPORT) -o $(ECO_FIXES) --routed-def $(BUILD)/9_route.def

$(BUILD)/10_eco.odb: $(BUILD)/9_route.odb $(ECO_FIXES) FORCE
	@routed=$$(sha256sum < $(BUILD)/9_route.def | cut -d' ' -f1); \
	grep -qx "# routed DEF sha256 $$routed" $(ECO_FIXES) || { echo "eco: $(ECO_FIXES) was not made for the" \
	    "routed DEF $$routed; renew it with make eco_list (ECO_REPORT=... for a sign-off report)" >&2; exit 1; }
	@$(STAMP) $(BUILD)/10_eco.stamp --in flow/10_eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< $(ECO_FIXES) \
	    --word "$(PNR_VERSION)" --out $@ $(FINAL_DEF) -- ECO_FIXES=$(ECO_FIXES) $(PNR_RUN) flow/10_eco.tcl
$(BUILD)/10_eco.odb: LOG = $(BUILD)/logs/10_eco.log

$(FINAL_DEF): $(BUILD)/10_eco.odb

$(FINAL_GDS): $(FINAL_DEF) FORCE
	@$(STAMP) $(BUILD)/11_gds.stamp --in flow/11_gds.py $< --out $@ -- \
	    "$(PYTHON_EXE) flow/11_gds.py $< $@ 2>&1 | tee $(BUILD)/logs/11_gds.log"

# CHECKS AND VIEWS
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/tme.toml --early $(PLACED_DEF)

# Placed and routed pictures, cells by unit and global-route congestion, cut to 800 pixels and 64 colours so
# that the committed files stay small
picture: $(PLACED_DEF) $(FINAL_DEF) $(BUILD)/8_global_route.odb
	@mkdir -p $(dir $(PICTURE)) $(BUILD)/reports
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(BUILD)/tme_placed.png $(VIEWER_RUN) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(BUILD)/tme_routed.png $(VIEWER_RUN) flow/picture.tcl
	$(PYTHON_EXE) flow/picture_map.py units $(FINAL_DEF) $(BUILD)/tme_units.png
	CONGESTION_GRID=$(CONGESTION_GRID) $(PNR_SCRIPT) flow/congestion.tcl
	$(PYTHON_EXE) flow/picture_map.py congestion $(CONGESTION_GRID) $(BUILD)/tme_congestion.png
	convert $(BUILD)/tme_placed.png -resize 800x -colors 64 PNG8:$(PICTURE)
	convert $(BUILD)/tme_routed.png -resize 800x -colors 64 PNG8:$(ROUTED_PICTURE)
	convert $(BUILD)/tme_units.png -resize 800x -colors 64 PNG8:$(UNIT_PICTURE)
	convert $(BUILD)/tme_congestion.png -resize 800x -colors 64 PNG8:$(CONGESTION_PICTURE)

# Global-route demand through the south band by class of net, by layer, and the band's capacity lost to blockages
congestion_classes: $(BUILD)/8_global_route.odb
	@mkdir -p $(BUILD)/reports
	CONGESTION_CLASSES=$(BUILD)/reports/8_congestion_classes.txt $(PNR_SCRIPT) flow/congestion_classes.tcl

placed_checks: $(PLACED_DEF)
	@status=0; for check in $(PLACED_CHECKS); do \
	    python3 scripts/$$check.py $(PLACED_DEF) || status=1; \
	done; exit $$status

# Each own check against its passing and failing cases
cases:
	python3 tests/cases/run_cases.py

checks: $(FINAL_DEF)
	@status=0; for check in $(ROUTED_CHECKS); do \
	    python3 scripts/$$check.py $(FINAL_DEF) || status=1; \
	done; exit $$status

# Skew, insertion delay and hold buffers by clock, mode, corner and sink group, on sign-off's parasitics when
# they are there; the tables for the specification go to $(CLOCK_TABLE)
SKEW_MODES := func shift
SKEW_RECORDS := $(foreach mode,$(SKEW_MODES),$(foreach corner,slow fast,$(BUILD)/reports/clock_$(mode)_$(corner).txt))
CLOCK_TABLE := $(BUILD)/reports/clock_tree.rst

skew: $(FINAL_DEF)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; for mode in $(SKEW_MODES); do for corner in slow fast; do \
	    echo "check_clock_skew: $$mode at $$corner"; \
	    CHECK_DEF=$(FINAL_DEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SPEF_SLOW=$(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef) \
	    CHECK_SPEF_FAST=$(wildcard $(SIGNOFF_OUT)/parasitics/FF.spef) \
	    CHECK_RECORD=$(BUILD)/reports/clock_$${mode}_$${corner}.txt \
	        $(PNR_SCRIPT) scripts/check_clock_skew.tcl > $(BUILD)/logs/skew_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|FAIL|PASS|NOTE)' $(BUILD)/logs/skew_$${mode}_$${corner}.log; \
	done; done; \
	python3 scripts/clock_tree_table.py $(SKEW_RECORDS) > $(CLOCK_TABLE) || status=1; \
	cat $(CLOCK_TABLE); exit $$status

# Placed instances by kind, and cells and registers by unit
instances: $(FINAL_DEF)
	python3 scripts/instance_counts.py $(FINAL_DEF) --netlist $(BUILD)/1_synth.v > $(BUILD)/reports/instances.txt
	@cat $(BUILD)/reports/instances.txt

# Workload power at TT by kind, from the instance table of the last sign-off run in $(SIGNOFF_OUT)
POWER_RUN ?= $(notdir $(SIGNOFF_OUT))
power_kinds:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_by_kind.py $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json --run $(POWER_RUN) \
	    > $(BUILD)/reports/power_kinds.txt; status=$$?; cat $(BUILD)/reports/power_kinds.txt; exit $$status

# Shift-mode hold into every scan input of the routed layout, by kind of chain link
scan_links: $(FINAL_DEF)
	SCAN_LINKS_ODB=$(BUILD)/9_route.odb SCAN_LINKS_JSON=$(BUILD)/reports/scan_links.json $(PNR_SCRIPT) scripts/scan_links.tcl
	python3 scripts/scan_links.py $(BUILD)/reports/scan_links.json > $(BUILD)/reports/scan_links.txt; \
	    status=$$?; cat $(BUILD)/reports/scan_links.txt; exit $$status

# VIEWS
# Hand-off views of the final database, each kind redone only when its inputs change. The Liberty models are
# written one corner a session, in func and in shift mode, and merged into one model a corner.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_NETLIST := $(VIEWS)/tme.v
VIEW_LEF := $(VIEWS)/tme.lef
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS)/tme_%.spef)
VIEW_SDC := $(VIEW_MODES:%=$(VIEWS)/tme_%.sdc)
lower = $(shell echo $(1) | tr A-Z a-z)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tme_$(call lower,$(corner)).lib)
# Own timing of the scan ports in shift mode, of every port in func mode
VIEW_TIMING_PORTS_func := *
VIEW_TIMING_PORTS_shift := scan_*
COMMITTED_VIEWS := $(VIEW_LEF) $(VIEW_LIBERTY)
VIEW_STAGES := $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LEF) $(VIEW_LIBERTY) \
    $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/lib/tme_$(corner)_$(mode).lib \
    $(VIEWS)/timing/tme_$(corner)_$(mode).txt))
# Views run beside other work, so at 4 threads
$(VIEW_STAGES): THREADS = 4

$(VIEW_NETLIST): $(BUILD)/10_eco.odb FORCE
	@mkdir -p $(VIEWS)/logs
	@$(STAMP) $(VIEWS)/netlist.stamp --in flow/12_views_netlist.tcl flow/settings.tcl $< \
	    --word "$(PNR_VERSION)" --out $@ $(VIEWS)/tme_physical.v $(VIEWS)/tme.def -- $(PNR_RUN) flow/12_views_netlist.tcl
$(VIEW_NETLIST): LOG = $(VIEWS)/logs/netlist.log

$(VIEWS)/tme_SS.spef: $(BUILD)/10_eco.odb FORCE
	@mkdir -p $(VIEWS)/logs
	@$(STAMP) $(VIEWS)/spef.stamp --in flow/12_views_spef.tcl $(FLOW_COMMON) $< \
	    --word "$(PNR_VERSION)" --out $(VIEW_SPEF) -- $(PNR_RUN) flow/12_views_spef.tcl
$(VIEWS)/tme_SS.spef: LOG = $(VIEWS)/logs/spef.log
$(filter-out $(VIEWS)/tme_SS.spef,$(VIEW_SPEF)): $(VIEWS)/tme_SS.spef

$(VIEW_SDC): $(VIEWS)/tme_%.sdc: constraints/tme_%.sdc $(VIEW_NETLIST) $(VIEWS)/tme_SS.spef FORCE
	@$(STAMP) $(VIEWS)/sdc_$*.stamp --in flow/12_views_sdc.tcl $(FLOW_COMMON) $< $(SDC_HELPER) $(VIEW_NETLIST) \
	    $(VIEWS)/tme_SS.spef --word "$(PNR_VERSION)" --out $@ -- VIEW_MODE=$* $(PNR_RUN) flow/12_views_sdc.tcl
$(VIEW_SDC): LOG = $(VIEWS)/logs/sdc_$*.log

# One model a corner and mode, with the run-time copy of the mode's SDC beside it
define view_model
$(VIEWS)/lib/tme_$(1)_$(2).lib: constraints/tme_$(2).sdc $(VIEW_NETLIST) $(VIEWS)/tme_$(1).spef FORCE
	@mkdir -p $(VIEWS)/lib
	@$$(STAMP) $(VIEWS)/lib/tme_$(1)_$(2).stamp --in flow/12_views_lib.tcl flow/settings.tcl constraints/tme_$(2).sdc \
	    $(SDC_HELPER) $(VIEW_NETLIST) $(VIEWS)/tme_$(1).spef --word "$$(PNR_VERSION)" --out $$@ \
	    -- VIEW_CORNER=$(1) VIEW_MODE=$(2) $$(PNR_RUN) flow/12_views_lib.tcl
$(VIEWS)/lib/tme_$(1)_$(2).lib: LOG = $(VIEWS)/logs/lib_$(1)_$(2).log

$(VIEWS)/timing/tme_$(1)_$(2).txt: $(VIEWS)/lib/tme_$(1)_$(2).lib FORCE
	@mkdir -p $(VIEWS)/timing
	@$$(STAMP) $(VIEWS)/timing/tme_$(1)_$(2).stamp --in scripts/views_timing.tcl flow/settings.tcl \
	    $(VIEWS)/lib/tme_$(2)_$(call lower,$(1)).sdc $(SDC_HELPER) $(VIEW_NETLIST) $(VIEWS)/tme_$(1).spef \
	    --word "$$(PNR_VERSION)" --word "$(VIEW_TIMING_PORTS_$(2))" --out $$@ \
	    -- "TIMING_CORNER=$(1) TIMING_MODE=$(2) TIMING_PORTS='$(VIEW_TIMING_PORTS_$(2))' \
	    TIMING_SDC=$(VIEWS)/lib/tme_$(2)_$(call lower,$(1)).sdc TIMING_OUT=$$@ $$(PNR_RUN) scripts/views_timing.tcl > /dev/null"
$(VIEWS)/timing/tme_$(1)_$(2).txt: LOG = $(VIEWS)/logs/timing_$(1)_$(2).log
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_model,$(corner),$(mode)))))

define view_liberty
$(VIEWS)/tme_$(call lower,$(1)).lib: $(VIEWS)/lib/tme_$(1)_func.lib $(VIEWS)/lib/tme_$(1)_shift.lib FORCE
	@$$(STAMP) $(VIEWS)/liberty_$(1).stamp --in flow/12_views_lib.py scripts/compare_liberty.py \
	    $(VIEWS)/lib/tme_$(1)_func.lib $(VIEWS)/lib/tme_$(1)_shift.lib --out $$@ \
	    -- python3 flow/12_views_lib.py $(VIEWS)/lib/tme_$(1)_func.lib $(VIEWS)/lib/tme_$(1)_shift.lib $$@ --corner $(1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(corner))))

$(VIEW_LEF): $(FINAL_DEF) FORCE
	@mkdir -p $(VIEWS)
	@$(STAMP) $(VIEWS)/lef.stamp --in flow/12_views_lef.py scripts/layout_reader.py scripts/check_m7_tracks.py \
	    flow/settings.tcl $< --out $@ -- python3 flow/12_views_lef.py $< $@

view_files: $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LEF) $(VIEW_LIBERTY)

# The abstract against the final DEF, and each model against the own timing of its corner
view_checks: view_files $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/timing/tme_$(corner)_$(mode).txt))
	@status=0; \
	python3 scripts/check_abstract.py $(VIEW_LEF) $(FINAL_DEF) > $(VIEWS)/logs/check_abstract.txt || status=1; \
	grep -E '^(FIGURE|FAIL|PASS|ERROR|  )' $(VIEWS)/logs/check_abstract.txt; \
	for corner in $(VIEW_CORNERS); do lower=$$(echo $$corner | tr A-Z a-z); \
	    python3 scripts/compare_liberty.py $(VIEWS)/tme_$$lower.lib --func $(VIEWS)/timing/tme_$${corner}_func.txt \
	        --shift $(VIEWS)/timing/tme_$${corner}_shift.txt --sdc $(FUNC_SDC) || status=1; \
	done; exit $$status

views: view_checks

# The committed views: LEF and Liberty
views_update: views
	@mkdir -p views
	cp $(COMMITTED_VIEWS) views/

# Timing and electrical sign-off between layouts
signoff_timing: $(FINAL_GDS)
	$(SIGNOFF) run signoff/tme.toml --only slack,electrical --out build/flow/signoff_timing

# The whole sign-off of the layout of rtl/, then the own checks. IR is fed at the landings of this layout, and
# the views are built first, so that the rebuilt check compares them with the committed ones. The netlist
# simulations' netlist is written before the run, because the fault runs edit a copy of it. The record check
# compares the figures with runs/signoff.csv: make record renews that file instead, and make release judges
# the release bars too
SIGNOFF_FLAGS ?=
signoff: $(FINAL_GDS)
	python3 flow/power_sources.py $(FINAL_DEF) --toml signoff/tme.toml
	$(MAKE) netsim-netlist
	$(MAKE) view_files
	@status=0; \
	$(SIGNOFF) run signoff/tme.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) view_checks || status=1; \
	$(MAKE) skew || status=1; \
	$(MAKE) scan_links || status=1; \
	$(MAKE) netsim || status=1; \
	exit $$status

# make record also records the final DEF's sha256, and make release stops before sign-off when the rebuilt
# final DEF differs from it
DEF_RECORD := runs/final_def.sha256
record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record
	sha256sum $(FINAL_DEF) > $(DEF_RECORD)

release: $(FINAL_GDS)
	@sha256sum --check --status $(DEF_RECORD) || { echo "release: $(FINAL_DEF) differs from the recorded" \
	    "$$(cut -c1-12 $(DEF_RECORD)), so this is not the recorded layout" >&2; exit 1; }
	@echo "release: $(FINAL_DEF) is the recorded layout ($$(cut -c1-12 $(DEF_RECORD)))"
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Release tags from the committed list, since a clone has none; a tag that names another commit stops it
tags:
	@tail -n +2 runs/releases.csv | while IFS=, read -r release tag commit record; do \
	    found=$$(git rev-parse -q --verify "refs/tags/$$tag^{commit}"); \
	    if [ -z "$$found" ]; then git tag "$$tag" "$$commit" && echo "tags: $$tag is $$commit (release $$release)"; \
	    elif [ "$$found" != "$$commit" ]; then echo "tags: $$tag is $$found, not $$commit" >&2; exit 1; \
	    else echo "tags: $$tag is $$commit (release $$release), already there"; fi; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

# Equivalence with the RTL, and CI
include tools/equiv.mk
include tools/ci.mk

# Murphi models and the Python reference model. Without this include, make
# takes the model folder for the target and reports nothing to do.
include model/model.mk

# Own simulations of the final netlist
-include tools/netsim.mk
-include tools/ways.mk
-include tools/regress.mk
-include tools/eco.mk
-include tools/refcheck.mk
-include tools/trace.mk

# No target below names an ECO layout file as a prerequisite, because the Makefile's stage rules would rebuild
# such a file from the release sources; each reads the files as they are and fails if one is missing
ECO_BUILD ?= build/eco
ECO_REPORT_DIR := $(ECO_BUILD)/reports
ECO_LOG_DIR := $(ECO_BUILD)/logs
ECO_DEF := $(ECO_BUILD)/final.def
ECO_ODB := $(ECO_BUILD)/10_eco.odb
ECO_SYNTH := $(ECO_BUILD)/1_synth.v
ECO_CHAINS := $(ECO_REPORT_DIR)/5_scan_chains.txt
# The chains that the traced report must give: the release's, or those that an ECO's stitch stage wrote
ECO_CHAINS_REFERENCE ?= $(BUILD)/reports/5_scan_chains.txt
# Counts by unit from the ECO's patched netlist, which holds its new cells
ECO_UNIT_NETLIST ?= $(ECO_BUILD)/proof/patched.v
# The ECO is laid into the release floorplan
ECO_FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def
# The fix stage may buffer scan links, so they are timed on the final database
ECO_SCAN_LINKS_ODB ?= $(ECO_ODB)
ECO_SIGNOFF_OUT ?= build/signoff/tme-eco
ECO_TOML ?= signoff/tme_eco.toml

# Every tool run reads and writes the ECO folder, whatever BUILD_DIR the Makefile exports
ECO_PNR_RUN = BUILD_DIR=$(ECO_BUILD) $(PNR_RUN)
ECO_PNR_SCRIPT = BUILD_DIR=$(ECO_BUILD) $(PNR_SCRIPT)

eco_need = @for file in $(1); do test -f $$file || { echo "eco: $$file is missing, so $@ can't run"; exit 1; }; done

.PHONY: eco_changed_paths eco_netsim_netlist eco_netsim_scan eco_netsim_reset eco_scan_chains eco_final_checks eco_skew eco_scan_links eco_instances eco_power_sources eco_netsim \
    eco_picture eco_view_files eco_view_checks eco_views

# SCAN CHAINS
# Traced from scan_in to scan_out in the final DEF, in the form that the stitch stage writes
$(ECO_CHAINS): FORCE
	$(call eco_need,$(ECO_DEF))
	@mkdir -p $(ECO_REPORT_DIR)
	@$(STAMP) $(ECO_REPORT_DIR)/5_scan_chains.stamp --in scripts/scan_chain_report.py scripts/check_floorplan.py \
	    scripts/layout_reader.py $(ECO_DEF) --out $@ -- python3 scripts/scan_chain_report.py $(ECO_DEF) $@

eco_scan_chains: $(ECO_CHAINS)
	@if [ ! -f $(ECO_CHAINS_REFERENCE) ]; then echo "eco: no chain report $(ECO_CHAINS_REFERENCE) to compare with"; exit 1; \
	elif cmp -s $(ECO_CHAINS) $(ECO_CHAINS_REFERENCE); then \
	    echo "eco: $(ECO_CHAINS) is the same as $(ECO_CHAINS_REFERENCE)"; \
	else echo "eco: chains that differ from $(ECO_CHAINS_REFERENCE)"; diff $(ECO_CHAINS_REFERENCE) $(ECO_CHAINS); exit 1; fi

# LAYOUT CHECKS
# check_floorplan reads the routed DEF as it reads a placed one, and its utilization then counts the tree and
# hold buffers too
eco_final_checks:
	$(call eco_need,$(ECO_DEF) $(ECO_FLOORPLAN_DEF))
	@status=0; for check in $(ROUTED_CHECKS); do \
	    python3 scripts/$$check.py $(ECO_DEF) || status=1; \
	done; \
	python3 scripts/check_floorplan.py $(ECO_DEF) --floorplan-def $(ECO_FLOORPLAN_DEF) || status=1; \
	exit $$status

# CLOCKS
# On the parasitics of the ECO sign-off when they are there, else on the tool's extraction
ECO_SKEW_RECORDS := $(foreach mode,$(SKEW_MODES),$(foreach corner,slow fast,$(ECO_REPORT_DIR)/clock_$(mode)_$(corner).txt))
ECO_CLOCK_TABLE := $(ECO_REPORT_DIR)/clock_tree.rst

eco_skew:
	$(call eco_need,$(ECO_DEF))
	@mkdir -p $(ECO_REPORT_DIR) $(ECO_LOG_DIR)
	@rm -f $(ECO_SKEW_RECORDS) $(ECO_CLOCK_TABLE)
	@status=0; for mode in $(SKEW_MODES); do for corner in slow fast; do \
	    echo "check_clock_skew: $$mode at $$corner"; \
	    CHECK_DEF=$(ECO_DEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SPEF_SLOW=$(wildcard $(ECO_SIGNOFF_OUT)/parasitics/SS.spef) \
	    CHECK_SPEF_FAST=$(wildcard $(ECO_SIGNOFF_OUT)/parasitics/FF.spef) \
	    CHECK_RECORD=$(ECO_REPORT_DIR)/clock_$${mode}_$${corner}.txt \
	        $(ECO_PNR_SCRIPT) scripts/check_clock_skew.tcl > $(ECO_LOG_DIR)/skew_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|FAIL|PASS|NOTE)' $(ECO_LOG_DIR)/skew_$${mode}_$${corner}.log; \
	done; done; \
	python3 scripts/clock_tree_table.py $(ECO_SKEW_RECORDS) > $(ECO_CLOCK_TABLE) || status=1; \
	cat $(ECO_CLOCK_TABLE); exit $$status

# SCAN LINKS
eco_scan_links:
	$(call eco_need,$(ECO_SCAN_LINKS_ODB))
	@mkdir -p $(ECO_REPORT_DIR)
	@rm -f $(ECO_REPORT_DIR)/scan_links.json
	SCAN_LINKS_ODB=$(ECO_SCAN_LINKS_ODB) SCAN_LINKS_JSON=$(ECO_REPORT_DIR)/scan_links.json \
	    $(ECO_PNR_SCRIPT) scripts/scan_links.tcl
	python3 scripts/scan_links.py $(ECO_REPORT_DIR)/scan_links.json > $(ECO_REPORT_DIR)/scan_links.txt; \
	    status=$$?; cat $(ECO_REPORT_DIR)/scan_links.txt; exit $$status

# INSTANCES
eco_instances:
	$(call eco_need,$(ECO_DEF) $(ECO_UNIT_NETLIST))
	@mkdir -p $(ECO_REPORT_DIR)
	python3 scripts/instance_counts.py $(ECO_DEF) --netlist $(ECO_UNIT_NETLIST) > $(ECO_REPORT_DIR)/instances.txt
	@cat $(ECO_REPORT_DIR)/instances.txt

# IR SOURCES
# The [power] sources block of the ECO sign-off's configuration, at the supply landings of the ECO DEF
eco_power_sources:
	$(call eco_need,$(ECO_DEF) $(ECO_TOML))
	python3 flow/power_sources.py $(ECO_DEF) --toml $(ECO_TOML)

# NETLIST SIMULATIONS
# The rules of tools/netsim.mk in a make that reads no other makefile, so that no stage rule is even loaded;
# FORCE is the one rule they need from the Makefile. With BUILD set to the ECO folder they simulate in
# build/netsim/eco, take the chains from the ECO chain report and the synthesis netlist from the ECO folder.
ECO_NETSIM_FLAGS = --no-print-directory -f tools/tools.mk -f tools/netsim.mk --eval=FORCE: BUILD=$(ECO_BUILD) \
    FINAL_DEF=$(ECO_DEF) STAMP="$(STAMP)"

# One simulation, or the netlist and chains alone, for the fault runs that damage a copy of them
eco_netsim_netlist: $(ECO_CHAINS)
	BUILD_DIR=$(ECO_BUILD) $(MAKE) $(ECO_NETSIM_FLAGS) netsim-netlist

eco_netsim_scan eco_netsim_reset: eco_netsim_%: $(ECO_CHAINS)
	BUILD_DIR=$(ECO_BUILD) $(MAKE) $(ECO_NETSIM_FLAGS) netsim-$*

eco_netsim: $(ECO_CHAINS)
	@status=0; \
	for check in netsim-scan netsim-reset netsim-reset-synth; do \
	    start=$$(date +%s); \
	    if BUILD_DIR=$(ECO_BUILD) $(MAKE) $(ECO_NETSIM_FLAGS) $$check; then result=pass; else result=FAIL; status=1; fi; \
	    echo "netsim: $$check of $(ECO_BUILD) $$result in $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# PICTURES
# The routed layout and its cells by unit. The placed and congestion pictures need the placed DEF and the
# global route of a whole flow run, which the ECO folder does not hold.
eco_picture:
	$(call eco_need,$(ECO_DEF))
	PICTURE_DEF=$(ECO_DEF) PICTURE_PNG=$(ECO_BUILD)/tme_routed.png BUILD_DIR=$(ECO_BUILD) $(VIEWER_RUN) flow/picture.tcl
	$(PYTHON_EXE) flow/picture_map.py units $(ECO_DEF) $(ECO_BUILD)/tme_units.png

# VIEWS
# The release's view scripts on the ECO database, each kind redone only when its inputs change
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_NETLIST := $(ECO_VIEWS)/tme.v
ECO_VIEW_LEF := $(ECO_VIEWS)/tme.lef
ECO_VIEW_SPEF := $(VIEW_CORNERS:%=$(ECO_VIEWS)/tme_%.spef)
ECO_VIEW_SDC := $(VIEW_MODES:%=$(ECO_VIEWS)/tme_%.sdc)
ECO_VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/tme_$(call lower,$(corner)).lib)
ECO_VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/timing/tme_$(corner)_$(mode).txt))
ECO_VIEW_STAGES := $(ECO_VIEW_NETLIST) $(ECO_VIEW_SPEF) $(ECO_VIEW_SDC) $(ECO_VIEW_LEF) $(ECO_VIEW_LIBERTY) \
    $(ECO_VIEW_TIMING) $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/lib/tme_$(corner)_$(mode).lib))
$(ECO_VIEW_STAGES): THREADS = 4

$(ECO_VIEW_NETLIST): FORCE
	$(call eco_need,$(ECO_ODB))
	@mkdir -p $(ECO_VIEWS)/logs
	@$(STAMP) $(ECO_VIEWS)/netlist.stamp --in flow/12_views_netlist.tcl flow/settings.tcl $(ECO_ODB) \
	    --word "$(PNR_VERSION)" --out $@ $(ECO_VIEWS)/tme_physical.v $(ECO_VIEWS)/tme.def \
	    -- $(ECO_PNR_RUN) flow/12_views_netlist.tcl
$(ECO_VIEW_NETLIST): LOG = $(ECO_VIEWS)/logs/netlist.log

$(ECO_VIEWS)/tme_SS.spef: FORCE
	$(call eco_need,$(ECO_ODB))
	@mkdir -p $(ECO_VIEWS)/logs
	@$(STAMP) $(ECO_VIEWS)/spef.stamp --in flow/12_views_spef.tcl $(FLOW_COMMON) $(ECO_ODB) \
	    --word "$(PNR_VERSION)" --out $(ECO_VIEW_SPEF) -- $(ECO_PNR_RUN) flow/12_views_spef.tcl
$(ECO_VIEWS)/tme_SS.spef: LOG = $(ECO_VIEWS)/logs/spef.log
$(filter-out $(ECO_VIEWS)/tme_SS.spef,$(ECO_VIEW_SPEF)): $(ECO_VIEWS)/tme_SS.spef

$(ECO_VIEW_SDC): $(ECO_VIEWS)/tme_%.sdc: constraints/tme_%.sdc $(ECO_VIEW_NETLIST) $(ECO_VIEWS)/tme_SS.spef FORCE
	@$(STAMP) $(ECO_VIEWS)/sdc_$*.stamp --in flow/12_views_sdc.tcl $(FLOW_COMMON) $< $(SDC_HELPER) $(ECO_VIEW_NETLIST) \
	    $(ECO_VIEWS)/tme_SS.spef --word "$(PNR_VERSION)" --out $@ -- VIEW_MODE=$* $(ECO_PNR_RUN) flow/12_views_sdc.tcl
$(ECO_VIEW_SDC): LOG = $(ECO_VIEWS)/logs/sdc_$*.log

define eco_view_model
$(ECO_VIEWS)/lib/tme_$(1)_$(2).lib: constraints/tme_$(2).sdc $(ECO_VIEW_NETLIST) $(ECO_VIEWS)/tme_$(1).spef FORCE
	@mkdir -p $(ECO_VIEWS)/lib
	@$$(STAMP) $(ECO_VIEWS)/lib/tme_$(1)_$(2).stamp --in flow/12_views_lib.tcl flow/settings.tcl \
	    constraints/tme_$(2).sdc $(SDC_HELPER) $(ECO_VIEW_NETLIST) $(ECO_VIEWS)/tme_$(1).spef \
	    --word "$$(PNR_VERSION)" --out $$@ -- VIEW_CORNER=$(1) VIEW_MODE=$(2) $$(ECO_PNR_RUN) flow/12_views_lib.tcl
$(ECO_VIEWS)/lib/tme_$(1)_$(2).lib: LOG = $(ECO_VIEWS)/logs/lib_$(1)_$(2).log

$(ECO_VIEWS)/timing/tme_$(1)_$(2).txt: $(ECO_VIEWS)/lib/tme_$(1)_$(2).lib FORCE
	@mkdir -p $(ECO_VIEWS)/timing
	@$$(STAMP) $(ECO_VIEWS)/timing/tme_$(1)_$(2).stamp --in scripts/views_timing.tcl flow/settings.tcl \
	    $(ECO_VIEWS)/lib/tme_$(2)_$(call lower,$(1)).sdc $(SDC_HELPER) $(ECO_VIEW_NETLIST) $(ECO_VIEWS)/tme_$(1).spef \
	    --word "$$(PNR_VERSION)" --word "$(VIEW_TIMING_PORTS_$(2))" --out $$@ \
	    -- "TIMING_CORNER=$(1) TIMING_MODE=$(2) TIMING_PORTS='$(VIEW_TIMING_PORTS_$(2))' \
	    TIMING_SDC=$(ECO_VIEWS)/lib/tme_$(2)_$(call lower,$(1)).sdc TIMING_OUT=$$@ $$(ECO_PNR_RUN) scripts/views_timing.tcl > /dev/null"
$(ECO_VIEWS)/timing/tme_$(1)_$(2).txt: LOG = $(ECO_VIEWS)/logs/timing_$(1)_$(2).log
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call eco_view_model,$(corner),$(mode)))))

define eco_view_liberty
$(ECO_VIEWS)/tme_$(call lower,$(1)).lib: $(ECO_VIEWS)/lib/tme_$(1)_func.lib $(ECO_VIEWS)/lib/tme_$(1)_shift.lib FORCE
	@$$(STAMP) $(ECO_VIEWS)/liberty_$(1).stamp --in flow/12_views_lib.py scripts/compare_liberty.py \
	    $(ECO_VIEWS)/lib/tme_$(1)_func.lib $(ECO_VIEWS)/lib/tme_$(1)_shift.lib --out $$@ \
	    -- python3 flow/12_views_lib.py $(ECO_VIEWS)/lib/tme_$(1)_func.lib $(ECO_VIEWS)/lib/tme_$(1)_shift.lib $$@ --corner $(1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_liberty,$(corner))))

$(ECO_VIEW_LEF): FORCE
	$(call eco_need,$(ECO_DEF))
	@mkdir -p $(ECO_VIEWS)
	@$(STAMP) $(ECO_VIEWS)/lef.stamp --in flow/12_views_lef.py scripts/layout_reader.py scripts/check_m7_tracks.py \
	    flow/settings.tcl $(ECO_DEF) --out $@ -- python3 flow/12_views_lef.py $(ECO_DEF) $@

eco_view_files: $(ECO_VIEW_NETLIST) $(ECO_VIEW_SPEF) $(ECO_VIEW_SDC) $(ECO_VIEW_LEF) $(ECO_VIEW_LIBERTY)

# The abstract against the ECO DEF, and each model against the own timing of its corner
eco_view_checks: eco_view_files $(ECO_VIEW_TIMING)
	@status=0; \
	python3 scripts/check_abstract.py $(ECO_VIEW_LEF) $(ECO_DEF) > $(ECO_VIEWS)/logs/check_abstract.txt || status=1; \
	grep -E '^(FIGURE|FAIL|PASS|ERROR|  )' $(ECO_VIEWS)/logs/check_abstract.txt; \
	for corner in $(VIEW_CORNERS); do lower=$$(echo $$corner | tr A-Z a-z); \
	    python3 scripts/compare_liberty.py $(ECO_VIEWS)/tme_$$lower.lib --func $(ECO_VIEWS)/timing/tme_$${corner}_func.txt \
	        --shift $(ECO_VIEWS)/timing/tme_$${corner}_shift.txt --sdc $(FUNC_SDC) || status=1; \
	done; exit $$status

eco_views: eco_view_checks

# CHANGED PATHS
# Setup at SS and hold at FF into the endpoints of the new cones, on sign-off's parasitics of the ECO layout
eco_changed_paths:
	$(call eco_need,$(ECO_ODB) $(ECO_REPORT_DIR)/3_cones.txt $(ECO_SIGNOFF_OUT)/parasitics/SS.spef $(ECO_SIGNOFF_OUT)/parasitics/FF.spef)
	@for corner in slow fast; do \
	    PATHS_CORNER=$$corner PATHS_ODB=$(ECO_ODB) PATHS_CONES=$(ECO_REPORT_DIR)/3_cones.txt \
	    PATHS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/').spef \
	    PATHS_OUT=$(ECO_REPORT_DIR)/changed_paths_$$corner.txt \
	        $(ECO_PNR_SCRIPT) eco/changed_paths.tcl > $(ECO_LOG_DIR)/changed_paths_$$corner.log 2>&1 || \
	        { tail -5 $(ECO_LOG_DIR)/changed_paths_$$corner.log; exit 1; }; \
	    cat $(ECO_REPORT_DIR)/changed_paths_$$corner.txt; \
	done

# RELEASE 1.2
# The same checks on the 1.2 ECO layout, each in a make of its own with the 1.2 folder, configuration, sign-off
# output and the stitch stage's chains as the reference
ECO_CHECK_TARGETS := scan_chains final_checks skew scan_links instances power_sources netsim netsim_netlist \
    netsim_scan netsim_reset picture view_files view_checks views changed_paths
# Release 1.2 is the layout of its second step, eco_1_2b
ECO_1_2_FLAGS := ECO_BUILD=build/eco_1_2b ECO_TOML=signoff/tme_eco_1_2.toml ECO_SIGNOFF_OUT=build/signoff/tme-eco-1-2 \
    ECO_CHAINS_REFERENCE=build/eco_1_2b/reports/4_stitch_chains.txt

.PHONY: $(ECO_CHECK_TARGETS:%=eco_1_2_%)
$(ECO_CHECK_TARGETS:%=eco_1_2_%): eco_1_2_%:
	@$(MAKE) --no-print-directory eco_$* $(ECO_1_2_FLAGS)

# FROZEN EXCEPTIONS
# Every kept cell that the 1.2 ECO removed, rewired or resized, each with its reason. The 1.1 block of
# signoff/tme_eco.toml is written by make signoff, from the swept cells alone.
.PHONY: eco_1_2_frozen_except
eco_1_2_frozen_except:
	$(call eco_need,$(foreach step,eco_1_2 eco_1_2b,build/$(step)/reports/3_cones.txt build/$(step)/10_eco_fixes.txt \
	    build/$(step)/reports/4_stitch.txt))
	python3 eco/frozen_except.py build/eco_1_2/reports/3_cones.txt build/eco_1_2b/reports/3_cones.txt \
	    $(foreach step,eco_1_2 eco_1_2b,--fixes build/$(step)/10_eco_fixes.txt --stitch build/$(step)/reports/4_stitch.txt) \
	    --start-def build/eco/final.def --final-def build/eco_1_2b/final.def \
	    --target "make eco_1_2_frozen_except" --toml signoff/tme_eco_1_2.toml

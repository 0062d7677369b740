ECO := build/eco
ECO_PATCH := eco/tme_eco.patch
ECO_SRC := $(ECO)/src
ECO_REPORTS := $(ECO)/reports
ECO_BASE_ODB := $(BUILD)/10_eco.odb
ECO_BASE_SHA256 := 82893730dc8ecbab99d54595eccd8c72640b4fd95f0cedea8c0a08b28fe1abee
ECO_TREE := $(shell find rtl tb -type f 2>/dev/null | sort) design.json
ECO_FINAL_DEF := $(ECO)/final.def
ECO_FINAL_GDS := $(ECO)/final.gds
ECO_FIX_LIST := $(ECO)/10_eco_fixes.txt
ECO_MODES := func shift
ECO_RUN = BUILD_DIR=$(ECO) $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(LOG)

.PHONY: eco_base eco_synth eco_cones eco_place eco_route eco_fix eco_layout eco_checks eco_cases

eco_synth: $(ECO)/1_synth.v
eco_cones: $(ECO)/3_cones.odb
eco_place: $(ECO)/4_place.odb
eco_route: $(ECO)/9_route.odb
eco_fix: $(ECO)/10_eco.odb
eco_layout: $(ECO_FINAL_GDS) $(ECO_REPORTS)/eco_summary.txt

# BASE
# The release database must come back byte for byte before anything is laid into it
eco_base:
	$(MAKE) gds
	@echo "$(ECO_BASE_SHA256)  $(FINAL_DEF)" | sha256sum --check --status || \
	    { echo "eco: $(FINAL_DEF) is not the release 1.0 database (sha256 differs), so no ECO is laid into it" >&2; exit 1; }
	@echo "eco: $(FINAL_DEF) is the release 1.0 database"

# SOURCES AND SYNTHESIS
# Synthesis as stage 1 of the release, on a patched copy; a register that the old netlist lacks stops it
$(ECO_SRC)/files.f: eco_base FORCE
	@mkdir -p $(ECO)/logs $(ECO_REPORTS)
	@$(STAMP) $(ECO)/0_sources.stamp --in eco/sources.py $(ECO_PATCH) $(ECO_TREE) --out $@ -- \
	    "python3 eco/sources.py $(ECO_PATCH) $(ECO_SRC)"

$(ECO)/1_synth.v: $(ECO_SRC)/files.f FORCE
	@$(STAMP) $(ECO)/1_synth.stamp --list $< --in tools/synth.tcl $(FUNC_SDC) $(SDC_HELPER) eco/cones.py \
	    $(BUILD)/1_synth.v --word "$(SYNTH_VERSION)" --out $@ -- \
	    "$(SYNTH_RUN) $< $(FUNC_SDC) $(ECO) $(THREADS) 2>&1 | tee $(ECO)/logs/1_synth.log && \
	    python3 eco/cones.py registers $(BUILD)/1_synth.v $@"

# CONES
$(ECO)/3_base_cells.txt: eco_base FORCE
	@$(STAMP) $(ECO)/3_base_cells.stamp --in eco/3_base_cells.tcl flow/settings.tcl $(ECO_BASE_ODB) --word "$(PNR_VERSION)" \
	    --out $@ $(ECO)/3_base.v -- \
	    ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_CELLS=$@ ECO_BASE_NETLIST=$(ECO)/3_base.v $(ECO_RUN) eco/3_base_cells.tcl
$(ECO)/3_base_cells.txt: LOG = $(ECO)/logs/3_base_cells.log

$(ECO)/3_cones_patch.tcl: $(ECO)/1_synth.v $(ECO)/3_base_cells.txt FORCE
	@$(STAMP) $(ECO)/3_cones_patch.stamp --in eco/cones.py scripts/layout_reader.py $(BUILD)/1_synth.v $(ECO)/1_synth.v $(ECO)/3_base_cells.txt $(ECO)/3_base.v \
	    --word "$(shell eqcheck --version 2>/dev/null | head -1)" --out $@ -- \
	    "rm -rf $(ECO)/proof && python3 eco/cones.py cones $(BUILD)/1_synth.v $< --database $(ECO)/3_base_cells.txt --database-netlist $(ECO)/3_base.v \
	    --proof $(ECO)/proof -o $@ 2>&1 | tee $(ECO)/logs/3_cones_patch.log"

$(ECO)/3_cones.odb: $(ECO)/3_cones_patch.tcl FORCE
	@$(STAMP) $(ECO)/3_cones.stamp --in eco/3_cones.tcl $(FLOW_COMMON) $(ECO_BASE_ODB) $< --word "$(PNR_VERSION)" \
	    --out $@ $(ECO)/3_cones_nets.txt $(ECO_REPORTS)/3_cones.txt -- \
	    ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_PATCH=$< $(ECO_RUN) eco/3_cones.tcl
$(ECO)/3_cones.odb: LOG = $(ECO)/logs/3_cones.log

# PLACE AND ROUTE
$(ECO)/4_place.odb: $(ECO)/3_cones.odb FORCE
	@$(STAMP) $(ECO)/4_place.stamp --in eco/4_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< $(ECO)/3_cones_nets.txt \
	    --word "$(PNR_VERSION)" --out $@ $(ECO)/4_place_nets.txt -- $(ECO_RUN) eco/4_place.tcl
$(ECO)/4_place.odb: LOG = $(ECO)/logs/4_place.log

# The route takes the routed stage's names, so that flow/10_eco.tcl reads it unchanged
$(ECO)/9_route.odb: $(ECO)/4_place.odb FORCE
	@$(STAMP) $(ECO)/9_route.stamp --in eco/5_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< $(ECO)/4_place_nets.txt \
	    --word "$(PNR_VERSION)" --out $@ $(ECO)/9_route.def -- $(ECO_RUN) eco/5_route.tcl
$(ECO)/9_route.odb: LOG = $(ECO)/logs/5_route.log

# TIMING
# Each mode in a session of its own, both corners at once; a placed stage on the placement's estimate
define eco_timing
$(ECO_REPORTS)/$(1)_timing_$(2).txt: $(ECO)/$(1).odb FORCE
	@$$(STAMP) $(ECO)/$(1)_timing_$(2).stamp --in eco/6_timing.tcl $$(FLOW_COMMON) constraints/tme_$(2).sdc $$(SDC_HELPER) $$< \
	    --word "$$(PNR_VERSION)" --out $$@ $(ECO_REPORTS)/$(1)_slack_$(2).txt -- \
	    ECO_TIMING_MODE=$(2) ECO_TIMING_ODB=$$< ECO_TIMING_ESTIMATE=$(3) ECO_TIMING_SLACK=$(ECO_REPORTS)/$(1)_slack_$(2).txt \
	    ECO_TIMING_REPORT=$$@ $$(ECO_RUN) eco/6_timing.tcl
$(ECO_REPORTS)/$(1)_timing_$(2).txt: LOG = $(ECO)/logs/$(1)_timing_$(2).log
endef
$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,4_place,$(mode),placement)))
$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,9_route,$(mode),extracted)))
$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,10_eco,$(mode),extracted)))

$(ECO_REPORTS)/base_slack_%.txt: $(ECO_BASE_ODB) FORCE
	@mkdir -p $(ECO_REPORTS) $(ECO)/logs
	@$(STAMP) $(ECO)/base_timing_$*.stamp --in eco/6_timing.tcl $(FLOW_COMMON) constraints/tme_$*.sdc $(SDC_HELPER) $< \
	    --word "$(PNR_VERSION)" --out $@ -- \
	    ECO_TIMING_MODE=$* ECO_TIMING_ODB=$< ECO_TIMING_SLACK=$@ $(ECO_RUN) eco/6_timing.tcl
$(ECO_REPORTS)/base_slack_%.txt: LOG = $(ECO)/logs/base_timing_$*.log

# FIX
# The routed ECO's violations in both modes become a fix list for the release's own fix stage, which then
# runs on the ECO folder; with an empty list it passes the routed database through unchanged
$(ECO_REPORTS)/9_route_violations.txt: $(ECO_MODES:%=$(ECO_REPORTS)/9_route_timing_%.txt)
	python3 eco/fix_report.py $^ -o $@

$(ECO_FIX_LIST): $(ECO_REPORTS)/9_route_violations.txt FORCE
	@$(STAMP) $(ECO)/10_eco_fixes.stamp --in scripts/eco_fixes.py flow/settings.tcl $< --out $@ -- \
	    "python3 scripts/eco_fixes.py $< -o $@"

$(ECO)/10_eco.odb: $(ECO)/9_route.odb $(ECO_FIX_LIST) FORCE
	@$(STAMP) $(ECO)/10_eco.stamp --in flow/10_eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SDC_HELPER) $< $(ECO_FIX_LIST) \
	    --word "$(PNR_VERSION)" --out $@ $(ECO_FINAL_DEF) -- ECO_FIXES=$(ECO_FIX_LIST) $(ECO_RUN) flow/10_eco.tcl
$(ECO)/10_eco.odb: LOG = $(ECO)/logs/10_eco.log

$(ECO_FINAL_DEF): $(ECO)/10_eco.odb

# One fix round is run; what it leaves stops the build
$(ECO_REPORTS)/10_eco_left.txt: $(ECO_MODES:%=$(ECO_REPORTS)/10_eco_timing_%.txt)
	python3 eco/fix_report.py $^ -o $@ --empty

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(ECO_REPORTS)/10_eco_left.txt FORCE
	@$(STAMP) $(ECO)/11_gds.stamp --in flow/11_gds.py $< --out $@ -- \
	    "$(PYTHON_EXE) flow/11_gds.py $< $@ 2>&1 | tee $(ECO)/logs/11_gds.log"

# SUMMARY
ECO_SLACKS := $(foreach stage,base 4_place 9_route 10_eco,$(ECO_MODES:%=$(ECO_REPORTS)/$(stage)_slack_%.txt))
$(ECO_REPORTS)/4_place_slack_%.txt $(ECO_REPORTS)/9_route_slack_%.txt $(ECO_REPORTS)/10_eco_slack_%.txt: ;
$(ECO_REPORTS)/eco_summary.txt: $(ECO_FINAL_GDS) $(ECO_SLACKS) $(ECO_MODES:%=$(ECO_REPORTS)/4_place_timing_%.txt) \
    $(ECO_REPORTS)/10_eco_left.txt eco/summary.py FORCE
	python3 eco/summary.py $(ECO) -o $@

# The release's routed checks on the ECO layout
eco_checks: $(ECO_FINAL_DEF)
	@status=0; for check in $(ROUTED_CHECKS); do \
	    python3 scripts/$$check.py $(ECO_FINAL_DEF) || status=1; \
	done; exit $$status

# The ECO's own checks against inputs that must fail them
eco_cases:
	python3 eco/cases/run.py

# ECOS
# Each ECO is laid into a routed database: the release layout, or the layout of an ECO before it. It is
# described by its folder, its patches in the order applied, its base (the make target that builds it, the
# thread count that target was run at, its database, its final DEF with that DEF's sha256, and a name), its
# old netlist, the name stem of its new cells and the registers that its patches add. The 1.1 and 1.2 ECOs
# on the 1.0 database are built from the tag v1.2.
ECOS := eco eco_case_hold eco_case_hold_2

# Final DEF of the release layout, the base of every ECO on it, as make record wrote it
release_sha256 := $(firstword $(shell cat runs/final_def.sha256 2>/dev/null))

# NEXT ECO
# Its patches go here, in the order applied to a fresh copy of rtl/, tb/ and design.json. The base is built
# at 8 threads, as the release was, since another count gives another layout and the hash check then stops.
eco_folder := build/eco
eco_patches :=
eco_base_target := gds
eco_base_threads := 8
eco_base_odb := $(BUILD)/10_eco.odb
eco_base_def := $(FINAL_DEF)
eco_base_sha256 := $(release_sha256)
eco_base_name := release 2.3
eco_old_netlist := $(BUILD)/1_synth.v
eco_stem := eco_cone
eco_cone_flags := --unit-names
eco_new_registers :=
# A new flop follows a flop of its chain at most this far away (um, Manhattan, centre to centre)
eco_stitch_reach := 90

# CASE ECOS
# Test inputs of make eco_cases, never a change to the design. The first adds one register in u_hdr_in
# (eco/cases/hold_ready.patch); the second is laid on the first and changes that register's D cone, so that
# its sweep meets the first one's cells.
eco_case_hold_folder := build/eco_cases/hold
eco_case_hold_patches := eco/cases/hold_ready.patch
eco_case_hold_base_target := gds
eco_case_hold_base_threads := 8
eco_case_hold_base_odb := $(BUILD)/10_eco.odb
eco_case_hold_base_def := $(FINAL_DEF)
eco_case_hold_base_sha256 := $(release_sha256)
eco_case_hold_base_name := release 2.3
eco_case_hold_old_netlist := $(BUILD)/1_synth.v
eco_case_hold_stem := eco_case_hold_cone
eco_case_hold_cone_flags := --unit-names
eco_case_hold_new_registers := u_hdr_in.held_q
eco_case_hold_stitch_reach := 90

# The final DEF of the first case ECO, laid at 4 threads on the release layout; renewed with release_sha256
eco_case_hold_2_folder := build/eco_cases/hold_2
eco_case_hold_2_patches := eco/cases/hold_ready.patch eco/cases/hold_ready_2.patch
eco_case_hold_2_base_target := eco_case_hold_layout
eco_case_hold_2_base_threads := 4
eco_case_hold_2_base_odb := build/eco_cases/hold/10_eco.odb
eco_case_hold_2_base_def := build/eco_cases/hold/final.def
eco_case_hold_2_base_sha256 := d9158ca244dc360f3afd68f6ea808e1f7f8ec9cf0302da82e3bb765197244d0a
eco_case_hold_2_base_name := first case ECO
eco_case_hold_2_old_netlist := build/eco_cases/hold/proof/patched.v
eco_case_hold_2_stem := eco_case_hold_2_cone
eco_case_hold_2_earlier := eco_case_hold_cone
eco_case_hold_2_cone_flags := --unit-names --earlier $(eco_case_hold_2_earlier)
eco_case_hold_2_new_registers :=
eco_case_hold_2_earlier_registers := $(eco_case_hold_new_registers)

# The names that the checks below give the next ECO
ECO := $(eco_folder)
ECO_TREE := $(shell find rtl tb -type f 2>/dev/null | sort) design.json
ECO_MODES := func shift

# STAGES OF ONE ECO
# $(1) is the ECO's name: its targets are $(1)_layout and the like, its files in $($(1)_folder)
define eco_rules
$(1)_run = BUILD_DIR=$($(1)_folder) $$(PNR) -exit -no_init -no_splash -threads $$(THREADS) -log $$(LOG)

.PHONY: $(1)_base $(1)_synth $(1)_cones $(1)_place $(1)_stitch $(1)_route $(1)_fix $(1)_layout

$(1)_synth: $($(1)_folder)/1_synth.v
$(1)_cones: $($(1)_folder)/3_cones.odb
$(1)_place: $($(1)_folder)/4_place.odb
$(1)_stitch: $($(1)_folder)/4_stitch.odb
$(1)_route: $($(1)_folder)/9_route.odb
$(1)_fix: $($(1)_folder)/10_eco.odb
$(1)_layout: $($(1)_folder)/final.gds $($(1)_folder)/reports/eco_summary.txt

# BASE
# The base database must come back byte for byte before anything is laid into it
$(1)_base:
	$$(MAKE) $($(1)_base_target) THREADS=$($(1)_base_threads)
	@echo "$($(1)_base_sha256)  $($(1)_base_def)" | sha256sum --check --status || \
	    { echo "eco: $($(1)_base_def) is not the $($(1)_base_name) database (sha256 differs), so no ECO is laid into it" >&2; exit 1; }
	@echo "eco: $($(1)_base_def) is the $($(1)_base_name) database"

# SOURCES AND SYNTHESIS
# Synthesis as stage 1 of the release, on a patched copy; a register that the old netlist lacks stops it,
# unless the ECO names it
$($(1)_folder)/src/files.f: $(1)_base FORCE
	@test -n "$($(1)_patches)" || { echo "eco: $(1)_patches in tools/eco.mk names no patch, so there is nothing to lay out" >&2; exit 1; }
	@mkdir -p $($(1)_folder)/logs $($(1)_folder)/reports
	@$$(STAMP) $($(1)_folder)/0_sources.stamp --in eco/sources.py $($(1)_patches) $$(ECO_TREE) --out $$@ -- \
	    "python3 eco/sources.py $($(1)_patches) $($(1)_folder)/src"

$($(1)_folder)/1_synth.v: $($(1)_folder)/src/files.f FORCE
	@$$(STAMP) $($(1)_folder)/1_synth.stamp --list $$< --in tools/synth.tcl $$(FUNC_SDC) $$(SDC_HELPER) eco/cones.py \
	    $($(1)_old_netlist) --word "$$(SYNTH_VERSION)" $(if $($(1)_new_registers),--word "$($(1)_registers)") \
	    $(if $($(1)_earlier_registers),--word "ungated $($(1)_ungated)") --out $$@ -- \
	    "$(if $($(1)_ungated),SYNTH_UNGATED='$($(1)_ungated)') $$(SYNTH_RUN) $$< $$(FUNC_SDC) $($(1)_folder) $$(THREADS) 2>&1 | tee $($(1)_folder)/logs/1_synth.log && \
	    python3 eco/cones.py registers $($(1)_old_netlist) $$@ $($(1)_registers)"

# CONES
# The layout's own netlist is written from the base database, and the old netlist is checked against it
$($(1)_folder)/3_base_cells.txt: $(1)_base FORCE
	@mkdir -p $($(1)_folder)/logs $($(1)_folder)/reports
	@$$(STAMP) $($(1)_folder)/3_base_cells.stamp --in eco/3_base_cells.tcl flow/settings.tcl $($(1)_base_odb) \
	    --word "$$(PNR_VERSION)" --out $$@ $($(1)_folder)/3_base.v -- \
	    ECO_BASE_ODB=$($(1)_base_odb) ECO_BASE_CELLS=$$@ ECO_BASE_NETLIST=$($(1)_folder)/3_base.v $$($(1)_run) \
	    eco/3_base_cells.tcl
$($(1)_folder)/3_base_cells.txt: LOG = $($(1)_folder)/logs/3_base_cells.log

# The patched netlist of the proof is a product of this stage, the old netlist of the next ECO
$($(1)_folder)/3_cones_patch.tcl: $($(1)_folder)/1_synth.v $($(1)_folder)/3_base_cells.txt FORCE
	@$$(STAMP) $($(1)_folder)/3_cones_patch.stamp --in eco/cones.py scripts/layout_reader.py $($(1)_old_netlist) \
	    $($(1)_folder)/1_synth.v $($(1)_folder)/3_base_cells.txt $($(1)_folder)/3_base.v \
	    --word "$$(shell eqcheck --version 2>/dev/null | head -1)" \
	    $(if $($(1)_cone_flags)$($(1)_registers),--word "$($(1)_stem) $($(1)_cone_flags) $($(1)_registers)") \
	    --out $$@ $($(1)_folder)/proof/patched.v -- \
	    "rm -rf $($(1)_folder)/proof && python3 eco/cones.py cones $($(1)_old_netlist) $$< \
	    --database $($(1)_folder)/3_base_cells.txt --database-netlist $($(1)_folder)/3_base.v \
	    --stem $($(1)_stem) $($(1)_cone_flags) $($(1)_registers) \
	    --proof $($(1)_folder)/proof -o $$@ 2>&1 | tee $($(1)_folder)/logs/3_cones_patch.log"
$($(1)_folder)/proof/patched.v: $($(1)_folder)/3_cones_patch.tcl

$($(1)_folder)/3_cones.odb: $($(1)_folder)/3_cones_patch.tcl FORCE
	@$$(STAMP) $($(1)_folder)/3_cones.stamp --in eco/3_cones.tcl $$(FLOW_COMMON) $($(1)_base_odb) $$< \
	    --word "$$(PNR_VERSION)" --out $$@ $($(1)_folder)/3_cones_nets.txt $($(1)_folder)/reports/3_cones.txt -- \
	    ECO_BASE_ODB=$($(1)_base_odb) ECO_PATCH=$$< $$($(1)_run) eco/3_cones.tcl
$($(1)_folder)/3_cones.odb: LOG = $($(1)_folder)/logs/3_cones.log

# PLACE, STITCH AND ROUTE
$($(1)_folder)/4_place.odb: $($(1)_folder)/3_cones.odb FORCE
	@$$(STAMP) $($(1)_folder)/4_place.stamp --in eco/4_place.tcl $$(FLOW_COMMON) $$(FUNC_SDC) $$(SDC_HELPER) $$< \
	    $($(1)_folder)/3_cones_nets.txt --word "$$(PNR_VERSION)" $(if $($(1)_repair_moves),--word "$($(1)_repair_moves)") \
	    --out $$@ $($(1)_folder)/4_place_nets.txt -- \
	    $(if $($(1)_repair_moves),"ECO_REPAIR_MOVES='$($(1)_repair_moves)'") $$($(1)_run) eco/4_place.tcl
$($(1)_folder)/4_place.odb: LOG = $($(1)_folder)/logs/4_place.log

# New scan flops go into core_clk chains beside a placed neighbour, and the cones are repaired once the
# flops have a clock; the rewired pins and the repair's cells are listed in reports/4_stitch.txt and the
# chains as they must be traced in reports/4_stitch_chains.txt
$($(1)_folder)/4_stitch.odb: $($(1)_folder)/4_place.odb FORCE
	@$$(STAMP) $($(1)_folder)/4_stitch.stamp --in eco/4_stitch.tcl $$(FLOW_COMMON) $$(FUNC_SDC) $$(SDC_HELPER) $$< \
	    $($(1)_folder)/4_place_nets.txt $($(1)_folder)/reports/4_place.txt --word "$$(PNR_VERSION)" \
	    --word "reach $($(1)_stitch_reach) $($(1)_clock_nearest)" $(if $($(1)_repair_moves),--word "$($(1)_repair_moves)") \
	    $(if $($(1)_clock_delay),--word "clock delay $($(1)_clock_delay)") \
	    --out $$@ $($(1)_folder)/4_stitch_nets.txt $($(1)_folder)/reports/4_stitch.txt \
	    $($(1)_folder)/reports/4_stitch_chains.txt -- \
	    ECO_STITCH_REACH=$($(1)_stitch_reach) $(if $($(1)_clock_nearest),ECO_CLOCK_NEAREST=1) $(if $($(1)_clock_delay),"ECO_CLOCK_DELAY='$($(1)_clock_delay)'") $(if $($(1)_repair_moves),"ECO_REPAIR_MOVES='$($(1)_repair_moves)'") \
	    $$($(1)_run) eco/4_stitch.tcl
$($(1)_folder)/4_stitch.odb: LOG = $($(1)_folder)/logs/4_stitch.log

# The route takes the routed stage's names, so that flow/10_eco.tcl reads it unchanged
$($(1)_folder)/9_route.odb: $($(1)_folder)/$($(1)_route_from).odb FORCE
	@$$(STAMP) $($(1)_folder)/9_route.stamp --in eco/5_route.tcl $$(FLOW_COMMON) $$(FUNC_SDC) $$(SDC_HELPER) $$< \
	    $($(1)_folder)/$($(1)_route_from)_nets.txt --word "$$(PNR_VERSION)" --out $$@ $($(1)_folder)/9_route.def -- \
	    ECO_ROUTE_FROM=$($(1)_route_from) $$($(1)_run) eco/5_route.tcl
$($(1)_folder)/9_route.odb: LOG = $($(1)_folder)/logs/5_route.log

# The base database comes from the base rule alone, at the base's own thread count
$($(1)_folder)/reports/base_slack_%.txt: $(1)_base FORCE
	@mkdir -p $($(1)_folder)/reports $($(1)_folder)/logs
	@$$(STAMP) $($(1)_folder)/base_timing_$$*.stamp --in eco/6_timing.tcl $$(FLOW_COMMON) constraints/tme_$$*.sdc \
	    $$(SDC_HELPER) $($(1)_base_odb) --word "$$(PNR_VERSION)" --out $$@ -- \
	    ECO_TIMING_MODE=$$* ECO_TIMING_ODB=$($(1)_base_odb) ECO_TIMING_SLACK=$$@ $$($(1)_run) eco/6_timing.tcl
$($(1)_folder)/reports/base_slack_%.txt: LOG = $($(1)_folder)/logs/base_timing_$$*.log

# FIX
# The routed ECO's violations in both modes become a fix list for the release's own fix stage, which then
# runs on the ECO folder; with an empty list it passes the routed database through unchanged
$($(1)_folder)/reports/9_route_violations.txt: $(ECO_MODES:%=$($(1)_folder)/reports/9_route_timing_%.txt)
	python3 eco/fix_report.py $$^ -o $$@

ifeq ($($(1)_routed_skew),)
$($(1)_folder)/10_eco_fixes.txt: $($(1)_folder)/reports/9_route_violations.txt FORCE
	@$$(STAMP) $($(1)_folder)/10_eco_fixes.stamp --in scripts/eco_fixes.py flow/settings.tcl $$< --out $$@ -- \
	    "python3 scripts/eco_fixes.py $$< -o $$@"
else
# Flops that miss setup after the route are clocked later, from the routed timing, and their short paths padded;
# those fixes go first in the list, and scripts/eco_fixes.py takes the rest of the report
$($(1)_folder)/9_skew_fixes.txt: $($(1)_folder)/9_route.odb $($(1)_folder)/reports/9_route_violations.txt FORCE
	@$$(STAMP) $($(1)_folder)/9_skew.stamp --in eco/9_skew.tcl $$(FLOW_COMMON) $$(FUNC_SDC) $$(SDC_HELPER) \
	    $($(1)_folder)/9_route.odb $($(1)_folder)/reports/9_route_violations.txt \
	    --word "$$(PNR_VERSION)" --word "skew $($(1)_routed_skew)" --out $$@ $($(1)_folder)/reports/9_skew_violations.txt \
	    $($(1)_folder)/reports/9_skew.txt -- \
	    ECO_SKEW_MARGIN=$(word 1,$($(1)_routed_skew)) ECO_SKEW_KEEP=$(word 2,$($(1)_routed_skew)) \
	    ECO_SKEW_MAX=$(word 3,$($(1)_routed_skew)) $$($(1)_run) eco/9_skew.tcl
$($(1)_folder)/9_skew_fixes.txt: LOG = $($(1)_folder)/logs/9_skew.log

$($(1)_folder)/10_eco_fixes.txt: $($(1)_folder)/9_skew_fixes.txt FORCE
	@$$(STAMP) $($(1)_folder)/10_eco_fixes.stamp --in scripts/eco_fixes.py flow/settings.tcl $$< \
	    $($(1)_folder)/reports/9_skew_violations.txt --out $$@ -- \
	    "python3 scripts/eco_fixes.py $($(1)_folder)/reports/9_skew_violations.txt -o $$@.rest && \
	    { echo '# Clock delays and hold cells of eco/9_skew.tcl, then scripts/eco_fixes.py'; cat $$<; \
	    grep -v '^#' $$@.rest; } > $$@ && rm $$@.rest"
endif

$($(1)_folder)/10_eco.odb: $($(1)_folder)/9_route.odb $($(1)_folder)/10_eco_fixes.txt FORCE
	@$$(STAMP) $($(1)_folder)/10_eco.stamp --in flow/10_eco.tcl $$(FLOW_COMMON) $$(FUNC_SDC) $$(SDC_HELPER) $$< \
	    $($(1)_folder)/10_eco_fixes.txt --word "$$(PNR_VERSION)" --out $$@ $($(1)_folder)/final.def -- \
	    ECO_FIXES=$($(1)_folder)/10_eco_fixes.txt $$($(1)_run) flow/10_eco.tcl
$($(1)_folder)/10_eco.odb: LOG = $($(1)_folder)/logs/10_eco.log

$($(1)_folder)/final.def: $($(1)_folder)/10_eco.odb

# One fix round is run; what it leaves stops the build
$($(1)_folder)/reports/10_eco_left.txt: $(ECO_MODES:%=$($(1)_folder)/reports/10_eco_timing_%.txt)
	python3 eco/fix_report.py $$^ -o $$@ --empty $(if $($(1)_hold_floor),--hold-floor $($(1)_hold_floor))

$($(1)_folder)/final.gds: $($(1)_folder)/final.def $($(1)_folder)/reports/10_eco_left.txt FORCE
	@$$(STAMP) $($(1)_folder)/11_gds.stamp --in flow/11_gds.py $$< --out $$@ -- \
	    "$$(PYTHON_EXE) flow/11_gds.py $$< $$@ 2>&1 | tee $($(1)_folder)/logs/11_gds.log"

# SUMMARY
$(foreach stage,4_place 9_route 10_eco,$(ECO_MODES:%=$($(1)_folder)/reports/$(stage)_slack_%.txt)): ;
$($(1)_folder)/reports/eco_summary.txt: $($(1)_folder)/final.gds \
    $(foreach stage,base 4_place 9_route 10_eco,$(ECO_MODES:%=$($(1)_folder)/reports/$(stage)_slack_%.txt)) \
    $(ECO_MODES:%=$($(1)_folder)/reports/4_place_timing_%.txt) $($(1)_folder)/reports/10_eco_left.txt eco/summary.py FORCE
	python3 eco/summary.py $($(1)_folder) --base "$($(1)_base_name)" --patches $($(1)_patches) \
	    $(if $($(1)_earlier),--earlier $($(1)_earlier)) -o $$@
endef

# TIMING
# Each mode in a session of its own, both corners at once; a placed stage on the placement's estimate
define eco_timing
$($(1)_folder)/reports/$(2)_timing_$(3).txt: $($(1)_folder)/$(2).odb FORCE
	@$$(STAMP) $($(1)_folder)/$(2)_timing_$(3).stamp --in eco/6_timing.tcl $$(FLOW_COMMON) constraints/tme_$(3).sdc \
	    $$(SDC_HELPER) $$< --word "$$(PNR_VERSION)" --out $$@ $($(1)_folder)/reports/$(2)_slack_$(3).txt -- \
	    ECO_TIMING_MODE=$(3) ECO_TIMING_ODB=$$< ECO_TIMING_ESTIMATE=$(4) \
	    ECO_TIMING_SLACK=$($(1)_folder)/reports/$(2)_slack_$(3).txt ECO_TIMING_REPORT=$$@ $$($(1)_run) eco/6_timing.tcl
$($(1)_folder)/reports/$(2)_timing_$(3).txt: LOG = $($(1)_folder)/logs/$(2)_timing_$(3).log
endef

# Where new flops are stitched the route starts from the stitched database
$(foreach id,$(ECOS),$(eval $(id)_route_from := $(if $($(id)_new_registers),4_stitch,4_place)))
$(foreach id,$(ECOS),$(eval $(id)_ungated := $(sort $(foreach name,$($(id)_new_registers) $($(id)_earlier_registers),$(firstword $(subst [, ,$(name)))))))
$(foreach id,$(ECOS),$(eval $(id)_registers := $(foreach name,$($(id)_new_registers),--new-register '$(name)')))
$(foreach id,$(ECOS),$(eval $(call eco_rules,$(id))))
$(foreach id,$(ECOS),$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,$(id),4_place,$(mode),placement))))
$(foreach id,$(ECOS),$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,$(id),9_route,$(mode),extracted))))
$(foreach id,$(ECOS),$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,$(id),10_eco,$(mode),extracted))))

# CHECKS
# These read an ECO folder's files as they are and fail if one is missing, since a prerequisite here would let
# the Makefile's stage rules rebuild it from the release sources. ECO_BUILD points them at another ECO.
.PHONY: eco_checks eco_scan_chains eco_cases
ECO_BUILD ?= $(ECO)
ECO_DEF ?= $(ECO_BUILD)/final.def
ECO_CHAINS := $(ECO_BUILD)/reports/5_scan_chains.txt
# The chains that the traced report must give: the release's, or those that an ECO's stitch stage wrote
ECO_CHAINS_REFERENCE ?= $(BUILD)/reports/5_scan_chains.txt

eco_need = @for file in $(1); do test -f $$file || { echo "eco: $$file is missing, so $@ can't run"; exit 1; }; done

# The release's routed checks on the ECO layout
eco_checks:
	$(call eco_need,$(ECO_DEF))
	@status=0; for check in $(ROUTED_CHECKS); do \
	    python3 scripts/$$check.py $(ECO_DEF) || status=1; \
	done; exit $$status

# Traced from scan_in to scan_out in the ECO's DEF, in the form that the stitch stage writes
$(ECO_CHAINS): FORCE
	$(call eco_need,$(ECO_DEF))
	@mkdir -p $(ECO_BUILD)/reports
	@$(STAMP) $(ECO_BUILD)/reports/5_scan_chains.stamp --in scripts/scan_chain_report.py scripts/check_floorplan.py \
	    scripts/layout_reader.py $(ECO_DEF) --out $@ -- python3 scripts/scan_chain_report.py $(ECO_DEF) $@

eco_scan_chains: $(ECO_CHAINS)
	@if [ ! -f $(ECO_CHAINS_REFERENCE) ]; then echo "eco: no chain report $(ECO_CHAINS_REFERENCE) to compare with"; exit 1; \
	elif cmp -s $(ECO_CHAINS) $(ECO_CHAINS_REFERENCE); then \
	    echo "eco: $(ECO_CHAINS) is the same as $(ECO_CHAINS_REFERENCE)"; \
	else echo "eco: chains that differ from $(ECO_CHAINS_REFERENCE)"; diff $(ECO_CHAINS_REFERENCE) $(ECO_CHAINS); exit 1; fi

# The ECO's own checks against inputs that must fail them, with the case ECOs on the release database
eco_cases:
	python3 eco/cases/run.py

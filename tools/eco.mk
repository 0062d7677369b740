# ECOS
# Each ECO is laid into the routed database of the one before it. It is described by its folder, its patches
# in the order applied, its base (the make target that builds it, its database, its final DEF with that DEF's
# sha256, and a name), its old netlist, the name stem of its new cells and the registers that its patches add.
ECOS := eco eco_1_2 eco_1_2b

eco_folder := build/eco
eco_patches := eco/tme_eco.patch
eco_base_target := gds
eco_base_odb := $(BUILD)/10_eco.odb
eco_base_def := $(FINAL_DEF)
eco_base_sha256 := 82893730dc8ecbab99d54595eccd8c72640b4fd95f0cedea8c0a08b28fe1abee
eco_base_name := release 1.0
eco_old_netlist := $(BUILD)/1_synth.v
eco_stem := eco_cone
eco_cone_flags :=
eco_new_registers :=

# The old netlist of 1.2 is that of the 1.1 cones stage, whose eco_cone_* cells the 1.1 layout holds, so that
# they are reused and not built again. Its new cells are named by unit (u_post_in.eco_1_2_cone_7).
eco_1_2_folder := build/eco_1_2
eco_1_2_patches := eco/tme_eco.patch eco/tme_eco_1_2.patch
eco_1_2_base_target := eco_layout
eco_1_2_base_odb := build/eco/10_eco.odb
eco_1_2_base_def := build/eco/final.def
eco_1_2_base_sha256 := c7d5c7d8b00717fcd9da683786cf52ad6c3fba2ea281491b33d9ce9980e1c8dc
eco_1_2_base_name := release 1.1
eco_1_2_old_netlist := build/eco/proof/patched.v
eco_1_2_stem := eco_1_2_cone
eco_1_2_earlier := eco_cone
# The 1.2 cones read many bits of the skid entries, whose kept inverters are x1 cells already loaded (the
# routed skid_hold_q[0] path lost 310 ps before the new cone began), so they take their own copies
eco_1_2_cone_flags := --unit-names --own-repeaters --earlier $(eco_1_2_earlier)
eco_1_2_new_registers := u_post_in.skid_hold_q[0] u_post_in.skid_hold_q[1] \
    u_post_in.skid_stored_q[0][0] u_post_in.skid_stored_q[0][1] u_post_in.skid_stored_q[1][0] \
    u_post_in.skid_stored_q[1][1] u_post_in.skid_late_q[0] u_post_in.skid_late_q[1] \
    u_match.p1_stored_q[0] u_match.p1_stored_q[1] u_match.p2_stored_q[0] u_match.p2_stored_q[1] \
    u_match.p3_stored_q[0] u_match.p3_stored_q[1] u_match.p1_late_q u_match.p2_late_q u_match.p3_late_q \
    u_match.p4_late_q
# A new flop follows a flop of its chain at most this far away (um, Manhattan, centre to centre). The 18 new
# flops must go into 15 of the 16 core chains to keep them within one flop, and the farthest of those chains
# comes no nearer than 79 um to the new flops of u_match.
eco_1_2_stitch_reach := 90
# Flops clocked later (register and ps), new ones and kept ones whose D cone the patch changed or whose paths
# the new cells lengthened. Routed without it, the new cones into skid_hold_q missed by 85 ps and the others
# by up to 26 ps, while paths from these flops kept 190 ps or more (probe_valid_q 49 ps, whose ends in p1 are
# delayed too, and p4_valid_q 54 ps).
eco_1_2_clock_delay := u_post_in.skid_hold_q[0] 200 u_post_in.skid_hold_q[1] 220 u_match.p1_late_q 80 \
    u_match.p1_stored_q[0] 60 u_match.p1_stored_q[1] 60 u_match.p1_freed_q[0] 60 u_match.p1_freed_q[1] 60 \
    u_match.p1_freed_q[2] 60 u_post_in.probe_valid_q 50 u_match.post_wait_q 30 u_match.post_res_queued 50 \
    u_match.p4_valid_q 20 u_regs.counter[511] 25
# The fix stage's own hold margin is 17 ps, and one fix round can leave a kept path a little under it (a fix
# beside u_post_in.skid_q[1][130] left it at 16.9 ps). 1.2 passes such a path down to 15 ps, the hold that
# release 1.1 signed off at FF, and lists it; sign-off judges hold at 0.
eco_1_2_hold_floor := 15
# The placed repair may also buffer, swap pins and rebuild the new cones, as sizing alone left the routed
# p1_freed_q paths 58 ps short on a first stand-in of the patch
eco_1_2_repair_moves := size vt_swap buffer swap remap

# Release 1.2 is laid in two steps. The second brings the late flag by insert (eco/tme_eco_1_2b.patch) into the
# routed layout of the first, whose hash it checks. Layouts of both patches at once did not close, as the
# reroute around their larger cones moved misses from run to run; this step's misses are mended from the
# routed timing.
eco_1_2b_folder := build/eco_1_2b
eco_1_2b_patches := eco/tme_eco.patch eco/tme_eco_1_2.patch eco/tme_eco_1_2b.patch
eco_1_2b_base_target := eco_1_2_layout
eco_1_2b_base_odb := build/eco_1_2/10_eco.odb
eco_1_2b_base_def := build/eco_1_2/final.def
eco_1_2b_base_sha256 := 8ca9a73640a7c46c7feeaad9eea3ab5398e5546a59166bd69da3ea5db9dcf94d
eco_1_2b_base_name := first step of release 1.2
eco_1_2b_old_netlist := build/eco_1_2/proof/patched.v
eco_1_2b_stem := eco_1_2b_cone
eco_1_2b_cone_flags := --unit-names --own-repeaters --earlier eco_cone --earlier eco_1_2_cone
eco_1_2b_new_registers := u_match.insert_probe_q u_match.insert_free_q[0] u_match.insert_free_q[1] \
    u_match.insert_free_q[2]
# The registers that 1.2 added stay without a clock gate, as the layout has them
eco_1_2b_earlier_registers := $(eco_1_2_new_registers)
eco_1_2b_stitch_reach := 400
# Its flops go into chains that stand up to 154 um away, so each takes the leaf clock of the nearest kept flop
eco_1_2b_clock_nearest := yes
eco_1_2b_hold_floor := 15
eco_1_2b_repair_moves := size vt_swap buffer swap remap
# Useful skew from the routed timing (ps): the setup slack a flop's D is brought to (flops under it are taken),
# what paths from it keep, and the most delay
eco_1_2b_routed_skew := 30 40 200

# The names that the rest of the flow and CI give the 1.1 ECO
ECO := $(eco_folder)
ECO_PATCH := $(eco_patches)
ECO_SRC := $(ECO)/src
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
	$$(MAKE) $($(1)_base_target)
	@echo "$($(1)_base_sha256)  $($(1)_base_def)" | sha256sum --check --status || \
	    { echo "eco: $($(1)_base_def) is not the $($(1)_base_name) database (sha256 differs), so no ECO is laid into it" >&2; exit 1; }
	@echo "eco: $($(1)_base_def) is the $($(1)_base_name) database"

# SOURCES AND SYNTHESIS
# Synthesis as stage 1 of the release, on a patched copy; a register that the old netlist lacks stops it,
# unless the ECO names it
$($(1)_folder)/src/files.f: $(1)_base FORCE
	@mkdir -p $($(1)_folder)/logs $($(1)_folder)/reports
	@$$(STAMP) $($(1)_folder)/0_sources.stamp --in eco/sources.py $($(1)_patches) $$(ECO_TREE) --out $$@ -- \
	    "python3 eco/sources.py $($(1)_patches) $($(1)_folder)/src"

$($(1)_folder)/1_synth.v: $($(1)_folder)/src/files.f FORCE
	@$$(STAMP) $($(1)_folder)/1_synth.stamp --list $$< --in tools/synth.tcl $$(FUNC_SDC) $$(SDC_HELPER) eco/cones.py \
	    $($(1)_old_netlist) --word "$$(SYNTH_VERSION)" $(if $($(1)_new_registers),--word "$($(1)_registers)") \
	    $(if $($(1)_earlier_registers),--word "ungated $($(1)_ungated)") --out $$@ -- \
	    "$(if $($(1)_new_registers),SYNTH_UNGATED='$($(1)_ungated)') $$(SYNTH_RUN) $$< $$(FUNC_SDC) $($(1)_folder) $$(THREADS) 2>&1 | tee $($(1)_folder)/logs/1_synth.log && \
	    python3 eco/cones.py registers $($(1)_old_netlist) $$@ $($(1)_registers)"

# CONES
# The layout's own netlist is written from the base database, and the old netlist is checked against it
$($(1)_folder)/3_base_cells.txt: $(1)_base FORCE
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
	    $(if $($(1)_cone_flags),--stem $($(1)_stem) $($(1)_cone_flags)) $($(1)_registers) \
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

$($(1)_folder)/reports/base_slack_%.txt: $($(1)_base_odb) FORCE
	@mkdir -p $($(1)_folder)/reports $($(1)_folder)/logs
	@$$(STAMP) $($(1)_folder)/base_timing_$$*.stamp --in eco/6_timing.tcl $$(FLOW_COMMON) constraints/tme_$$*.sdc \
	    $$(SDC_HELPER) $$< --word "$$(PNR_VERSION)" --out $$@ -- \
	    ECO_TIMING_MODE=$$* ECO_TIMING_ODB=$$< ECO_TIMING_SLACK=$$@ $$($(1)_run) eco/6_timing.tcl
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

.PHONY: eco_checks eco_cases

# The release's routed checks on the ECO layout
eco_checks: $(ECO)/final.def
	@status=0; for check in $(ROUTED_CHECKS); do \
	    python3 scripts/$$check.py $(ECO)/final.def || status=1; \
	done; exit $$status

# The ECO's own checks against inputs that must fail them
eco_cases:
	python3 eco/cases/run.py

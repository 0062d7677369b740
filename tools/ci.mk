# Continuous integration: make ci THREADS=8 (.ci/run). Included by the Makefile, after tools/equiv.mk.
# Steps, each timed into $(CI_DIR)/steps.txt:
#   signoff     sign-off's lock, design and bench checks (add mutants once the bench passes)
#   model       the reference model's tests
#   flow        the flow through global placement; its stages stop on an unconstrained endpoint, a constraint
#               that matches nothing or an illegal macro, and flow/check_supply_nets.tcl on a supply pin
#               off VDD or VSS
#   equiv       equivalence of the netlist of global placement with the RTL
#   early       sign-off's early checks on the DEF of global placement
#   floorplan   floorplan and scan targets on the DEF of detailed placement: chains exist from the scan
#               stitch on, but only legalisation moves cells out of the macros' keep-outs, which the
#               check counts (CI_FLOORPLAN_STAGE=5_scan_stitch checks the stitched DEF)
# signoff and model run whatever the others give; the flow's steps stop at the first that fails, and those
# that follow are listed as not run. Any step that fails or does not run fails CI.

CI_SIGNOFF_CHECKS ?= lock,design,bench
CI_DIR = build/ci
CI_STEPS := signoff model flow equiv early floorplan
CI_FLOW_STEPS := flow equiv early floorplan
CI_PLACED_STAGE := 4_global_place
CI_FLOORPLAN_STAGE ?= 6_place

.PHONY: ci $(CI_STEPS:%=ci-%)

ci:
	@mkdir -p $(CI_DIR) && : > $(CI_DIR)/steps.txt
	@status=0; flow=ok; \
	for step in $(CI_STEPS); do \
	    case " $(CI_FLOW_STEPS) " in *" $$step "*) \
	        if [ $$flow != ok ]; then echo "ci: $$step not run" | tee -a $(CI_DIR)/steps.txt; continue; fi;; \
	    esac; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then result=pass; \
	    else result=FAIL; status=1; \
	        case " $(CI_FLOW_STEPS) " in *" $$step "*) flow=failed;; esac; \
	    fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	done; \
	cat $(CI_DIR)/steps.txt; exit $$status

ci-signoff:
	$(SIGNOFF) run signoff/tme.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff_ci

ci-model:
	python3 -m unittest discover -s model -t .

ci-flow:
	$(MAKE) --no-print-directory global_place
	CHECKPOINT=$(BUILD)/$(CI_PLACED_STAGE).odb $(PNR_RUN) flow/check_supply_nets.tcl
ci-flow: LOG = $(BUILD)/logs/$(CI_PLACED_STAGE)_supply.log

ci-equiv:
	$(MAKE) --no-print-directory equiv-place EQUIV_STAGE=$(CI_PLACED_STAGE)

ci-early: $(BUILD)/$(CI_PLACED_STAGE).def
	$(SIGNOFF) run signoff/tme.toml --early $< --out build/signoff_early

ci-floorplan: $(BUILD)/$(CI_FLOORPLAN_STAGE).def
	python3 scripts/check_floorplan.py $<

# DEF OF CHECKPOINTS
# Detailed placement writes its own
CI_DEF_STAGES := 4_global_place 5_scan_stitch
$(CI_DEF_STAGES:%=$(BUILD)/%.def): $(BUILD)/%.def: $(BUILD)/%.odb FORCE
	@$(STAMP) $(BUILD)/$*.def.stamp --in flow/write_view.tcl flow/settings.tcl $< \
	    --word "$(PNR_VERSION)" --out $@ -- VIEW=$@ $(PNR_RUN) flow/write_view.tcl
$(CI_DEF_STAGES:%=$(BUILD)/%.def): LOG = $(BUILD)/logs/$(basename $(notdir $@))_def.log

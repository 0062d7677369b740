# A flow step that fails stops the flow steps after it, which then count as failed; the sign-off and model
# steps run whatever happens
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_DIR = build/ci
CI_STEPS := signoff model flow equiv early floorplan
CI_FLOW_STEPS := flow equiv early floorplan
CI_PLACED_STAGE := 4_spares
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
	$(MAKE) --no-print-directory spares
	CHECKPOINT=$(BUILD)/$(CI_PLACED_STAGE).odb $(PNR_RUN) flow/check_supply_nets.tcl
ci-flow: LOG = $(BUILD)/logs/$(CI_PLACED_STAGE)_supply.log

ci-equiv:
	$(MAKE) --no-print-directory equiv-place EQUIV_STAGE=$(CI_PLACED_STAGE)

ci-early: $(BUILD)/$(CI_PLACED_STAGE).def
	$(SIGNOFF) run signoff/tme.toml --early $< --out build/signoff_early

ci-floorplan: $(BUILD)/$(CI_FLOORPLAN_STAGE).def
	python3 scripts/check_floorplan.py $<

# DEF OF CHECKPOINTS
CI_DEF_STAGES := 4_global_place 4_spares 5_scan_stitch
$(CI_DEF_STAGES:%=$(BUILD)/%.def): $(BUILD)/%.def: $(BUILD)/%.odb FORCE
	@$(STAMP) $(BUILD)/$*.def.stamp --in flow/write_view.tcl flow/settings.tcl $< \
	    --word "$(PNR_VERSION)" --out $@ -- VIEW=$@ $(PNR_RUN) flow/write_view.tcl
$(CI_DEF_STAGES:%=$(BUILD)/%.def): LOG = $(BUILD)/logs/$(basename $(notdir $@))_def.log

NETSIM_THREADS ?= 3
# NETSIM_NETLIST may name another netlist to simulate in place of the final one, such as a damaged copy
NETSIM_DIR = build/netsim/$(notdir $(BUILD))
NETSIM_FINAL = $(NETSIM_DIR)/final.v
NETSIM_NETLIST ?= $(NETSIM_FINAL)
NETSIM_SYNTH = $(BUILD)/1_synth.v
NETSIM_STITCH = $(BUILD)/reports/5_scan_chains.txt
NETSIM_CHAINS = $(NETSIM_DIR)/scan_chains.svh
NETSIM_LOG = $(NETSIM_DIR)/$(basename $(notdir $(NETSIM_NETLIST)))

# CELL MODELS
# The kit has models of its RVT cells only. LVT cells differ from them only in timing, so they get copies
# under their own names; the macros take the models that sign-off takes.
NETSIM_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETSIM_MODEL_DIR := build/netsim/cells
NETSIM_LVT_MODELS := $(addprefix $(NETSIM_MODEL_DIR)/,$(subst _RVT_,_LVT_,$(notdir $(NETSIM_KIT_MODELS))))
NETSIM_MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

# Four states from X, no specify blocks and no timing checks
NETSIM_RUN = $(SIM) sim -nospecify --threads $(NETSIM_THREADS) $(NETSIM_KIT_MODELS) $(NETSIM_LVT_MODELS) \
    $(NETSIM_MACRO_MODELS)

# Runs a simulation into log $(1) and passes only on exit 0 with the testbench's pass line $(2) in the log
define netsim_run
{ $(3) > $(1) 2>&1; status=$$?; cat $(1); \
  if [ $$status -ne 0 ] || ! grep -q '$(2)' $(1); then echo "netsim: FAIL (exit $$status, log $(1))"; exit 1; fi; \
  echo "netsim: pass (log $(1))"; }
endef

.PHONY: netsim netsim-netlist netsim-scan netsim-reset netsim-reset-synth

# Every simulation runs, whatever the others give
netsim:
	@status=0; \
	for check in netsim-scan netsim-reset netsim-reset-synth; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then result=pass; else result=FAIL; status=1; fi; \
	    echo "netsim: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

netsim-netlist: $(NETSIM_FINAL) $(NETSIM_CHAINS)

$(NETSIM_MODEL_DIR)/lvt.stamp: $(NETSIM_KIT_MODELS)
	@test -n "$(NETSIM_KIT_MODELS)" || { echo "netsim: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(NETSIM_MODEL_DIR)
	@for model in $(NETSIM_KIT_MODELS); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(NETSIM_MODEL_DIR)/$$(basename $$model | sed 's/_RVT_/_LVT_/'); \
	done
	@touch $@

# FINAL NETLIST AND CHAINS
# Both are read from the routed DEF, which these rules never rebuild: the layout must be routed first
$(NETSIM_FINAL): FORCE
	@test -f $(FINAL_DEF) || { echo "netsim: $(FINAL_DEF) is missing, so the layout is not routed"; exit 1; }
	@mkdir -p $(NETSIM_DIR)
	@$(STAMP) $@.stamp --in tools/netsim_netlist.tcl flow/settings.tcl flow/common.tcl $(FINAL_DEF) \
	    --word "$(PNR_VERSION)" --out $@ -- "NETSIM_DEF=$(FINAL_DEF) NETSIM_NETLIST=$@ $(PNR_RUN) tools/netsim_netlist.tcl \
	    > /dev/null || { tail -n 20 $(LOG); exit 1; }"
$(NETSIM_FINAL): LOG = $(NETSIM_DIR)/final_netlist.log
$(NETSIM_FINAL): THREADS = $(NETSIM_THREADS)

$(NETSIM_CHAINS): FORCE
	@test -f $(FINAL_DEF) || { echo "netsim: $(FINAL_DEF) is missing, so the layout is not routed"; exit 1; }
	@mkdir -p $(NETSIM_DIR)
	@$(STAMP) $@.stamp --in tests/netlist/scan_chains.py scripts/layout_reader.py scripts/check_floorplan.py \
	    $(FINAL_DEF) $(NETSIM_STITCH) --out $@ -- \
	    "python3 tests/netlist/scan_chains.py $(FINAL_DEF) $@ --stitch-report $(NETSIM_STITCH) 2>&1 | tee $(NETSIM_DIR)/scan_chains.log"

# SIMULATIONS
# Scan shift through every chain; resets of the final netlist and of the netlist of synthesis in four states
netsim-scan: $(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_MODEL_DIR)/lvt.stamp
	@echo "netsim: scan shift of $(NETSIM_NETLIST)"
	@$(call netsim_run,$(NETSIM_LOG)_scan.log,chains pass,\
	    $(NETSIM_RUN) +incdir+$(NETSIM_DIR) --top tme_scan_tb $(NETSIM_NETLIST) tests/netlist/tme_scan_tb.sv)

netsim-reset: $(NETSIM_NETLIST) $(NETSIM_MODEL_DIR)/lvt.stamp
	@echo "netsim: four-state resets of $(NETSIM_NETLIST)"
	@$(call netsim_run,$(NETSIM_LOG)_reset.log,reset four-state: pass,\
	    $(NETSIM_RUN) --top tme_reset_tb $(NETSIM_NETLIST) tests/netlist/tme_reset_tb.sv)

netsim-reset-synth: $(NETSIM_MODEL_DIR)/lvt.stamp
	@test -f $(NETSIM_SYNTH) || { echo "netsim: $(NETSIM_SYNTH) is missing, so the design is not synthesised"; exit 1; }
	@mkdir -p $(NETSIM_DIR)
	@echo "netsim: four-state resets of $(NETSIM_SYNTH)"
	@$(call netsim_run,$(NETSIM_DIR)/synth_reset.log,reset four-state: pass,\
	    $(NETSIM_RUN) --top tme_reset_tb $(NETSIM_SYNTH) tests/netlist/tme_reset_tb.sv)

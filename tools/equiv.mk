EQUIV_TOP := tme
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its working folder, so each
# job runs in the resolved folder with its inputs in in/
EQUIV_DIR = $(BUILD)/equiv

# LIBRARIES
# Macros last, so they stay boxes compared at their pins
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_*.lib*)) \
    $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)) \
    $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
comma := ,
EQUIV_LIB_LIST = [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

# SCAN
# Scan outputs are tied low in the RTL and driven by the chains in layout: they leave the reference and a
# copy of each netlist. scan_en is held low, so no flop reads its scan input; open ones (before the stitch)
# are tied low in the copy, since the check refuses an open pin that it compares.
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_SCAN_ENABLE := scan_en
EQUIV_OPEN_PINS := SDF*:SI
EQUIV_COPY = python3 tools/equiv_netlist.py

# SPARE CELLS
# The spare flops have no partner in synthesis, and the paired check stops on any flop whose scan input rests on
# one, although scan_en is held low. The copy drops every spare cell and ties low the scan inputs that they drove.
EQUIV_SPARES := spare_x*

# PLACED NETLIST
# The newest placement checkpoint when make starts, unless named, so that stages rebuilt on the way do not
# change it
EQUIV_PLACE_STAGES := 4_global_place 4_spares 5_scan_stitch 6_place
ifndef EQUIV_STAGE
EQUIV_STAGE := $(or $(basename $(notdir $(firstword $(shell ls -t $(EQUIV_PLACE_STAGES:%=$(BUILD)/%.odb) 2>/dev/null)))),6_place)
endif

# JOBS
# control_rule is off because of the two clocks, so these jobs leave glitches and the crossings unchecked
define EQUIV_COMMON_KEYS
verilog_design1_top: '$(EQUIV_TOP)'
verilog_design2_top: '$(EQUIV_TOP)'
liberty_files: $(EQUIV_LIB_LIST)
clock: ['core_clk', 'fab_clk']
constants: {$(EQUIV_SCAN_ENABLE): 0}
control_rule: off
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# RTL against synthesis
define EQUIV_RTL_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
hints: ['in/hints']
$(EQUIV_COMMON_KEYS)
endef

# Synthesis against placement
define EQUIV_NETLIST_JOB
input_paths: ['in/golden.v', 'in/net.v']
registers: paired
$(EQUIV_COMMON_KEYS)
endef

export EQUIV_RTL_JOB EQUIV_NETLIST_JOB

# Only exit 0 passes: 2 is no answer
define equiv_run
cd -P $(1) && { $(EQUIV) --config job.yaml > run.out 2>&1; status=$$?; \
    grep -h 'Verdict' eqcheck.log run.out 2>/dev/null | tail -1; \
    echo "equivalence: $(1) exit $$status (log $(1)/eqcheck.log)"; exit $$status; }
endef

.PHONY: equiv-synth equiv-place

equiv-synth: $(BUILD)/1_synth.v
	@test -d $(BUILD)/1_synth_hints || { echo "equivalence: $(BUILD)/1_synth_hints is missing"; exit 1; }
	@rm -rf $(EQUIV_DIR)/synth && mkdir -p $(EQUIV_DIR)/synth/in
	$(SYNTH) ref --top $(EQUIV_TOP) $(EQUIV_LIBS:%=--lib %) $(EQUIV_SCAN_OUTPUTS:%=--remove-port %) \
	    --findings $(EQUIV_DIR)/synth/ref.findings -o $(EQUIV_DIR)/synth/in/ref.v -f $(RTL_LIST) \
	    > $(EQUIV_DIR)/synth/ref.log 2>&1 || { cat $(EQUIV_DIR)/synth/ref.log; exit 1; }
	$(EQUIV_COPY) $(BUILD)/1_synth.v $(EQUIV_DIR)/synth/in/net.v --top $(EQUIV_TOP) \
	    $(EQUIV_SCAN_OUTPUTS:%=--remove-port %)
	@cp -r $(BUILD)/1_synth_hints $(EQUIV_DIR)/synth/in/hints
	@printf '%s\n' "$$EQUIV_RTL_JOB" > $(EQUIV_DIR)/synth/job.yaml
	@$(call equiv_run,$(EQUIV_DIR)/synth)

equiv-place: equiv-synth $(BUILD)/$(EQUIV_STAGE).v
	@echo "equivalence: placed netlist of $(EQUIV_STAGE)"
	@rm -rf $(EQUIV_DIR)/place && mkdir -p $(EQUIV_DIR)/place/in
	@cp $(EQUIV_DIR)/synth/in/net.v $(EQUIV_DIR)/place/in/golden.v
	$(EQUIV_COPY) $(BUILD)/$(EQUIV_STAGE).v $(EQUIV_DIR)/place/in/net.v --top $(EQUIV_TOP) \
	    $(EQUIV_SCAN_OUTPUTS:%=--remove-port %) --tie-open '$(EQUIV_OPEN_PINS)' --remove-instances '$(EQUIV_SPARES)'
	@printf '%s\n' "$$EQUIV_NETLIST_JOB" > $(EQUIV_DIR)/place/job.yaml
	@$(call equiv_run,$(EQUIV_DIR)/place)

# NETLISTS OF CHECKPOINTS
$(EQUIV_PLACE_STAGES:%=$(BUILD)/%.v): $(BUILD)/%.v: $(BUILD)/%.odb FORCE
	@$(STAMP) $(BUILD)/$*.v.stamp --in flow/write_view.tcl flow/settings.tcl $< \
	    --word "$(PNR_VERSION)" --out $@ -- VIEW=$@ $(PNR_RUN) flow/write_view.tcl
$(EQUIV_PLACE_STAGES:%=$(BUILD)/%.v): LOG = $(BUILD)/logs/$(basename $(notdir $@))_netlist.log

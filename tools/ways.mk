# Sign-off builds the bench against the design's default of three ways and may not override parameters, so a
# copy of the bench is built for each count with the dut instance and the bench's way constant set to it.
WAYS_COUNTS ?= 4 6
WAYS_RUN ?= +test=tables
WAYS_JOBS ?= 4
WAYS_DIR := build/verif
WAYS_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
WAYS_BENCH_FILES := tme_tb_pkg.sv tme_ref_pkg.sv tme_stim_pkg.sv tme_tb.sv

# The copy is built without optimisation: one short run does not repay the longer compile
WAYS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tme_tb -o bench -j $(WAYS_JOBS) -O0 \
    -CFLAGS -O0

.PHONY: ways $(WAYS_COUNTS:%=ways-%)

ways: $(WAYS_COUNTS:%=ways-%)

# WAYS_BENCH sets the bench's way constant apart from the design's, to see the run fail when they differ
$(WAYS_COUNTS:%=ways-%): ways-%:
	@rm -rf $(WAYS_DIR)/ways_$* && mkdir -p $(WAYS_DIR)/ways_$*
	@cp $(addprefix tb/,$(WAYS_BENCH_FILES)) tb/*.svh $(WAYS_DIR)/ways_$*/
	@sed -i 's/^\(  localparam int PT_WAYS = \)[0-9]*;/\1$(or $(WAYS_BENCH),$*);/' $(WAYS_DIR)/ways_$*/tme_tb_pkg.sv
	@sed -i 's/^  tme dut (/  tme #(.PT_WAYS($*)) dut (/' $(WAYS_DIR)/ways_$*/tme_tb.sv
	@grep -q '^  localparam int PT_WAYS = $(or $(WAYS_BENCH),$*);' $(WAYS_DIR)/ways_$*/tme_tb_pkg.sv || \
	    { echo "ways: the bench's way constant was not set in $(WAYS_DIR)/ways_$*/tme_tb_pkg.sv"; exit 1; }
	@grep -q '^  tme #(.PT_WAYS($*)) dut (' $(WAYS_DIR)/ways_$*/tme_tb.sv || \
	    { echo "ways: the dut instance was not set to $* ways in $(WAYS_DIR)/ways_$*/tme_tb.sv"; exit 1; }
	$(WAYS_VERILATOR) --Mdir $(WAYS_DIR)/ways_$*/obj -I$(WAYS_DIR)/ways_$* -Irtl $(WAYS_MODELS) \
	    $$(cat rtl/files.f) $(addprefix $(WAYS_DIR)/ways_$*/,$(WAYS_BENCH_FILES)) $(COUNT_CHECK) > $(WAYS_DIR)/ways_$*/build.log 2>&1 || \
	    { tail -20 $(WAYS_DIR)/ways_$*/build.log; echo "ways: build at $* ways failed"; exit 1; }
	@$(WAYS_DIR)/ways_$*/obj/bench $(WAYS_RUN) +period_ns=1.111 > $(WAYS_DIR)/ways_$*/run.log 2>&1; \
	    grep -v '^- ' $(WAYS_DIR)/ways_$*/run.log | grep . | tail -1 | grep -qx 'BENCH PASS' && \
	    ! grep -q 'BENCH FAIL' $(WAYS_DIR)/ways_$*/run.log && \
	    { echo "ways: $* ways, $(WAYS_RUN): pass ($(WAYS_DIR)/ways_$*/run.log)"; exit 0; }; \
	    grep -m1 'BENCH FAIL' $(WAYS_DIR)/ways_$*/run.log; tail -1 $(WAYS_DIR)/ways_$*/run.log; \
	    echo "ways: $* ways, $(WAYS_RUN): FAIL ($(WAYS_DIR)/ways_$*/run.log)"; exit 1

TRACE_DIR := build/eco/trace
TRACE_CASES ?= 6 12 18 24 33 44
TRACE_JOBS ?= 4
TRACE_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
TRACE_BENCH_FILES := tme_tb_pkg.sv tme_ref_pkg.sv tme_stim_pkg.sv tme_tb.sv
TRACE_VERILATOR = verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tme_tb -o bench -j $(TRACE_JOBS) -O0 -CFLAGS -O0

.PHONY: eco_trace

# The patched bench with a case selector and a dump of u_match, on the frozen and on the patched RTL; the
# frozen build must fail where the patch mends the design
define trace_bench
$(TRACE_DIR)/$(1)/obj/bench: eco/trace/trace_bench.patch FORCE
	@test -d build/eco/src/tb || { echo "eco_trace: build/eco/src is missing, so the patch was not applied"; exit 1; }
	@rm -rf $(TRACE_DIR)/$(1) && mkdir -p $(TRACE_DIR)/$(1)
	@cp -r build/eco/src/tb $(TRACE_DIR)/$(1)/tb
	@patch -s -p1 -d $(TRACE_DIR)/$(1) < eco/trace/trace_bench.patch
	$(TRACE_VERILATOR) --Mdir $(TRACE_DIR)/$(1)/obj -I$(TRACE_DIR)/$(1)/tb -I$(2) $(TRACE_MODELS) \
	    $$(addprefix $(2)/,$$(notdir $$(shell cat rtl/files.f))) $(addprefix $(TRACE_DIR)/$(1)/tb/,$(TRACE_BENCH_FILES)) \
	    > $(TRACE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(TRACE_DIR)/$(1)/build.log; exit 1; }
endef
$(eval $(call trace_bench,frozen,rtl))
$(eval $(call trace_bench,patched,build/eco/src/rtl))

eco_trace: $(TRACE_DIR)/frozen/obj/bench $(TRACE_DIR)/patched/obj/bench
	python3 eco/trace/run_cases.py --frozen $(TRACE_DIR)/frozen/obj/bench --patched $(TRACE_DIR)/patched/obj/bench \
	    --out $(TRACE_DIR)/runs --trace $(TRACE_CASES) --jobs $(TRACE_JOBS)

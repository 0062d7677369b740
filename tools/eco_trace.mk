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

# RELEASE 1.2: RECEIVES THAT JOIN WAITING RECEIVES
# The 1.1 design is the tree with the 1.1 patch, the fix that copy with the 1.2 patch as well. Both benches are built
# from the fix's bench, so the 1.1 design runs the new tests unchanged. On a tree that already holds a patch, empty
# its list; ECO_1_2_FIX_RTL points the fix at another RTL folder.
JOIN_TRACE_DIR := build/eco_1_2/trace
ECO_1_2_BASE_PATCHES ?= eco/tme_eco.patch
ECO_1_2_PATCHES ?= eco/tme_eco_1_2.patch eco/tme_eco_1_2b.patch
ECO_1_2_FIX_RTL ?= $(JOIN_TRACE_DIR)/src/fix/rtl
JOIN_TRACE_CASES ?= 0 6 22 59

.PHONY: eco_1_2_sources eco_1_2_trace

eco_1_2_sources:
	@rm -rf $(JOIN_TRACE_DIR)/src && mkdir -p $(JOIN_TRACE_DIR)/src/base
	@cp -r rtl tb $(JOIN_TRACE_DIR)/src/base/
	@for patch in $(ECO_1_2_BASE_PATCHES); do \
	    patch -s -p1 -d $(JOIN_TRACE_DIR)/src/base < $$patch || { echo "eco_1_2_trace: $$patch does not apply"; exit 1; }; \
	done
	@cp -r $(JOIN_TRACE_DIR)/src/base $(JOIN_TRACE_DIR)/src/fix
	@for patch in $(ECO_1_2_PATCHES); do \
	    patch -s -p1 -d $(JOIN_TRACE_DIR)/src/fix < $$patch || { echo "eco_1_2_trace: $$patch does not apply"; exit 1; }; \
	done
	@test -f $(ECO_1_2_FIX_RTL)/tme_match.sv || { echo "eco_1_2_trace: no RTL in $(ECO_1_2_FIX_RTL)"; exit 1; }

define join_bench
$(JOIN_TRACE_DIR)/$(1)/obj/bench: eco/trace/join_bench.patch eco_1_2_sources FORCE
	@rm -rf $(JOIN_TRACE_DIR)/$(1) && mkdir -p $(JOIN_TRACE_DIR)/$(1)
	@cp -r $(JOIN_TRACE_DIR)/src/fix/tb $(JOIN_TRACE_DIR)/$(1)/tb
	@patch -s -p1 -d $(JOIN_TRACE_DIR)/$(1) < eco/trace/join_bench.patch
	$(TRACE_VERILATOR) --Mdir $(JOIN_TRACE_DIR)/$(1)/obj -I$(JOIN_TRACE_DIR)/$(1)/tb -I$(2) $(TRACE_MODELS) \
	    $$(addprefix $(2)/,$$(notdir $$(shell cat rtl/files.f))) $(addprefix $(JOIN_TRACE_DIR)/$(1)/tb/,$(TRACE_BENCH_FILES)) \
	    > $(JOIN_TRACE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(JOIN_TRACE_DIR)/$(1)/build.log; exit 1; }
endef
$(eval $(call join_bench,base,$(JOIN_TRACE_DIR)/src/base/rtl))
$(eval $(call join_bench,fix,$(ECO_1_2_FIX_RTL)))

# Every case on both designs, one a run; a case failing on the 1.1 design does not stop the others, and the target
# fails when a case is not reached or the fix fails one
eco_1_2_trace: $(JOIN_TRACE_DIR)/base/obj/bench $(JOIN_TRACE_DIR)/fix/obj/bench
	python3 eco/trace/run_cases.py --test join --design base=$(JOIN_TRACE_DIR)/base/obj/bench \
	    --design fix=$(JOIN_TRACE_DIR)/fix/obj/bench --out $(JOIN_TRACE_DIR)/runs --trace $(JOIN_TRACE_CASES) \
	    --jobs $(TRACE_JOBS)

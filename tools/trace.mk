# QUEUE TRACE
TRACE_DIR := build/trace
TRACE_PATCH := eco/trace/queue_fix.patch
TRACE_JOBS ?= 4
TRACE_CASES ?= 10 18 21
TRACE_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
TRACE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TRACE_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Two builds side by side, two threads each
TRACE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tme_tb -o bench -j 2 -O0 -CFLAGS -O0 --trace

.PHONY: queue_trace queue_trace_open queue_trace_benches

queue_trace_benches: $(TRACE_DIR)/base/obj/bench $(TRACE_DIR)/fix/obj/bench

define trace_bench
$(TRACE_DIR)/$(1)/obj/bench: FORCE
	@rm -rf $(TRACE_DIR)/$(1)/src && mkdir -p $(TRACE_DIR)/$(1)/src
	@cp -r rtl $(TRACE_DIR)/$(1)/src/rtl
	$(2)
	@echo "queue_trace: building the $(1) bench"
	@$$(TRACE_VERILATOR) --Mdir $(TRACE_DIR)/$(1)/obj -Itb -I$(TRACE_DIR)/$(1)/src/rtl $(TRACE_MODELS) \
	    $$(addprefix $(TRACE_DIR)/$(1)/src/,$$(TRACE_RTL)) $$(TRACE_BENCH) $(3) eco/trace/trace_dump.sv \
	    > $(TRACE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(TRACE_DIR)/$(1)/build.log; echo "queue_trace: $(1) build failed"; exit 1; }
endef
# The base is the folded 1.2 RTL: rtl/ with the generated eco/trace/queue_fix.patch reversed. The check stops the
# build when the patch no longer matches rtl/, which would give a base that is not 1.2. Only the fix has the stage
# counts that the count check binds to.
$(eval $(call trace_bench,base,@python3 eco/trace/queue_patch.py --check $(TRACE_PATCH) && patch -s -R -p1 -d $(TRACE_DIR)/base/src < $(TRACE_PATCH)))
$(eval $(call trace_bench,fix,@true,$(COUNT_CHECK)))

# Every case once on each design, the signals of the cases in TRACE_CASES, and the post rate on each design
queue_trace:
	@$(MAKE) --no-print-directory -j 2 queue_trace_benches
	python3 eco/trace/run_cases.py --test queue --design base=$(TRACE_DIR)/base/obj/bench \
	    --design fix=$(TRACE_DIR)/fix/obj/bench --out $(TRACE_DIR)/runs --jobs $(TRACE_JOBS) --trace $(TRACE_CASES) \
	    --rate post_rate

# OPEN CASES OF THE PIPELINE MODEL
# TC-OV-22 and TC-OV-23 (+test=queue_open) also run in the bench's overflow run. Here the fix must pass every case,
# and the folded 1.2 RTL must fail exactly TC-OV-22 count and placement at early=0 (cases 0 and 3) and TC-OV-23
# d=5 to d=9 (cases 9 to 13). The target fails when a case is not reached or either list differs.
TRACE_OPEN_CASES ?= 0 9 13
TRACE_OPEN_MISSES :=
TRACE_OPEN_BASE_MISSES := 0 3 9 10 11 12 13

queue_trace_open:
	@$(MAKE) --no-print-directory -j 2 queue_trace_benches
	python3 eco/trace/run_cases.py --test queue_open --design base=$(TRACE_DIR)/base/obj/bench \
	    --design fix=$(TRACE_DIR)/fix/obj/bench --out $(TRACE_DIR)/open --jobs $(TRACE_JOBS) --trace $(TRACE_OPEN_CASES) \
	    --misses $(TRACE_OPEN_MISSES) --first-misses $(TRACE_OPEN_BASE_MISSES)

# COUNT CASES OF THE PIPELINE MODEL
# TC-OV-24 to TC-OV-26 (+test=count_open) trace the three count errors of the model with the exit rule of the first
# 2.0 freeze, and TC-OV-27 and TC-OV-28 two more traces of the model with no receive waiting before the new one.
# rtl/ must pass every case. The folded 1.2 RTL counts one receive too few in exactly 18 of them: TC-OV-24 gap=1
# d=0 (case 0), TC-OV-25 gap=0 d=0, gap=0 d=1 and gap=1 d=0 (cases 6 to 8), TC-OV-26 d=1 late=5 and d=2 late=6
# (cases 10 and 16), TC-OV-27 at late=4, where H2 takes R1's insert in P4 (cases 22, 25 and 28), TC-OV-28 held at
# every gap (cases 31 to 37) and TC-OV-28 open at gap=1 and gap=2 (cases 38 and 39). The target fails when either
# list differs or a case is not reached.
TRACE_COUNT_CASES ?= 0 6 10 22 31 38
TRACE_COUNT_MISSES :=
TRACE_COUNT_BASE_MISSES := 0 6 7 8 10 16 22 25 28 31 32 33 34 35 36 37 38 39

.PHONY: queue_trace_count_open
queue_trace_count_open:
	@$(MAKE) --no-print-directory -j 2 queue_trace_benches
	python3 eco/trace/run_cases.py --test count_open --design base=$(TRACE_DIR)/base/obj/bench \
	    --design fix=$(TRACE_DIR)/fix/obj/bench --out $(TRACE_DIR)/count --jobs $(TRACE_JOBS) --trace $(TRACE_COUNT_CASES) \
	    --misses $(TRACE_COUNT_MISSES) --first-misses $(TRACE_COUNT_BASE_MISSES)

# REVIEW CASES
# TC-OV-29 and TC-OV-30 check the admitting cycle of REQ-MT-06 behind a held header lane and behind a full pull
# queue, TC-OV-31 two waiting receives that leave in one pass of rechecks, TC-OV-32 a new receive that takes the
# earlier-freed way, TC-OV-33 a yield to the oldest receive while the pull queue is full, and TC-OV-34 a store after
# a held receive's pull. rtl/ must pass every case, and the folded 1.2 RTL must fail exactly the listed ones.
TRACE_REVIEW_CASES ?= 0 10 24 33 36
TRACE_REVIEW_MISSES :=
TRACE_REVIEW_BASE_MISSES := 1 5 19 30 31 32 33 34 35 36 37

.PHONY: queue_trace_review
queue_trace_review:
	@$(MAKE) --no-print-directory -j 2 queue_trace_benches
	python3 eco/trace/run_cases.py --test review --design base=$(TRACE_DIR)/base/obj/bench \
	    --design fix=$(TRACE_DIR)/fix/obj/bench --out $(TRACE_DIR)/review --jobs $(TRACE_JOBS) --trace $(TRACE_REVIEW_CASES) \
	    --misses $(TRACE_REVIEW_MISSES) --first-misses $(TRACE_REVIEW_BASE_MISSES)

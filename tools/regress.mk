REGRESS_SEEDS ?= 1 2 3 4 5 6
# The stage-count check binds into the RTL's own modules, so it stays out of design.json, whose bench also runs on
# the netlists
COUNT_CHECK := tb/tme_count_check.sv
REGRESS_JOBS ?= 4
REGRESS_DIR := build/regress
REGRESS_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
REGRESS_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    $(COUNT_CHECK)

# Built without optimisation, as for make ways: all runs together take less than the optimised compile
REGRESS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tme_tb -o bench -j $(REGRESS_JOBS) -O0 -CFLAGS -O0

.PHONY: regress

regress:
	@rm -rf $(REGRESS_DIR) && mkdir -p $(REGRESS_DIR)
	@echo "regress: building the bench in $(REGRESS_DIR)/obj"
	@$(REGRESS_VERILATOR) --Mdir $(REGRESS_DIR)/obj -Itb -Irtl $(REGRESS_MODELS) $(REGRESS_FILES) \
	    > $(REGRESS_DIR)/build.log 2>&1 || { tail -20 $(REGRESS_DIR)/build.log; echo "regress: bench build failed"; exit 1; }
	@echo "regress: RTL at $$(git log -1 --format=%h -- rtl), bench at $$(git log -1 --format=%h -- tb design.json)$$(git diff --quiet HEAD -- rtl tb design.json || echo ', with uncommitted changes')"
	python3 scripts/regress.py --bench $(REGRESS_DIR)/obj/bench --seeds $(REGRESS_SEEDS) --jobs $(REGRESS_JOBS) \
	    --logs $(REGRESS_DIR)/logs

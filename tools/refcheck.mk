REFCHECK_JOBS ?= 2
REFCHECK_ONLY ?=
REFCHECK_DIR := build/refcheck

# Each copy is built on one thread, so that REFCHECK_JOBS copies build side by side
REFCHECK_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tme_tb -o bench -j 1 -O0 -CFLAGS -O0

.PHONY: refcheck

refcheck:
	python3 scripts/refcheck.py --out $(REFCHECK_DIR) --jobs $(REFCHECK_JOBS) $(if $(REFCHECK_ONLY),--only $(REFCHECK_ONLY)) \
	    --verilator "$(REFCHECK_VERILATOR)"

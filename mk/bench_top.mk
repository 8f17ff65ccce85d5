PYTHON ?= python3
TOP_BENCH_OUT := build/bench_top

.PHONY: cases-top bench-top bench-top-local bench-top-random reset-probe assert-live scan-assert-top never-reset

# case files of the top bench, from the reference model
cases-top:
	$(PYTHON) model/gen_top_cases.py

# the top bench under sign-off
bench-top:
	signoff run signoff/fta_top.toml --only lock,design,bench

# the same runs built here, for debugging one run: make bench-top-local TEST=rma
# (the kit's SRAM and cell models as the latest sign-off run gathered them)
TEST ?= workload
TOP_BENCH_MODELS ?= build/signoff/fta_top/bench/models.sv
bench-top-local:
	mkdir -p $(TOP_BENCH_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fta_top_tb \
	  -Mdir $(TOP_BENCH_OUT)/obj -o fta_top_tb \
	  $(shell $(PYTHON) -c "import json; d = json.load(open('designs/fta_top.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	  $(TOP_BENCH_MODELS)
	$(TOP_BENCH_OUT)/obj/fta_top_tb +test=$(TEST) +period_ns=8.51

# RANDOM STARTS
# the rma run from 24 random starts, assertions on, and the old start with rst_n 0 at time zero as its fault run
# (the models as bench-top-local takes them)
bench-top-random: ## top bench from 24 random starts; rst_n 0 from time zero must fail
	MODELS=$(TOP_BENCH_MODELS) tests/unit/top/random_start.sh

# the synchronised reset's falling edges and SCRATCH at the release, for each seed; extra plusargs in PROBE_ARGS
reset-probe:
	MODELS=$(TOP_BENCH_MODELS) tests/unit/top/reset_probe.sh $(PROBE_ARGS)

# wq's one_head and realign's decode_apart forced for one cycle after reset: each must stop the run
assert-live: ## partition assertions fire on a fault forced after reset
	MODELS=$(TOP_BENCH_MODELS) tests/unit/top/assert_live.sh

# a scan shift of 300 and 1,000 cycles in mid-traffic and the reset after it: no assertion of the design fires
scan-assert-top: ## top bench with a scan shift and the reset after it: no assertion fires
	MODELS=$(TOP_BENCH_MODELS) tests/unit/top/scan_assert.sh

# the top's registers that the mutant draw left out of reset, proved to change no output once rst_clk_n has held
# them for one edge, and a control mutant that must fail
never-reset: ## proof that three lost resets of the top's mutant draw change no output after reset
	tests/unit/top/never_reset.sh

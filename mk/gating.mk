# CLOCK GATING REPORT AND POWER BUDGET
# The kit's cell and SRAM models as a sign-off bench run gathers them (make bench-port, make bench-top)
GATING_MODELS_PORT ?= build/signoff/fta_port/bench/models.sv
GATING_MODELS_TOP ?= build/signoff/fta_top/bench/models.sv

# REPORT
# make gating-report GATING_RELEASE=1.1 GATING_COMMIT=698befb reports that commit's RTL, exported into the build
# folder; without GATING_COMMIT it reports this checkout's committed RTL
GATING_RELEASE ?= 1.2
GATING_COMMIT ?=
GATING_RUN ?= gating-$(GATING_RELEASE)
GATING_BUILD := build/gating/$(GATING_RELEASE)
GATING_SOURCE := $(if $(GATING_COMMIT),$(GATING_BUILD)/source,.)

gating-report: ## flops behind clock gates and on the root clock per unit, each gate's enable duty: runs/gating-RELEASE.txt
	rm -rf $(GATING_BUILD)
	mkdir -p $(GATING_BUILD)
	@if [ -n "$(GATING_COMMIT)" ]; then \
	  mkdir -p $(GATING_SOURCE) && git archive $(GATING_COMMIT) | tar -x -C $(GATING_SOURCE); \
	elif [ -n "$$(git status --porcelain -- rtl designs tb)" ]; then \
	  echo "GATING FAIL: rtl, designs or tb differ from the commit; commit them or name GATING_COMMIT"; exit 1; \
	fi
	commit=$$(git rev-parse --short=7 $(or $(GATING_COMMIT),HEAD)) && \
	MODELS_PORT=$(GATING_MODELS_PORT) MODELS_TOP=$(GATING_MODELS_TOP) scripts/gating_report.sh $(GATING_SOURCE) \
	  $(GATING_BUILD)/report "Clock gating report of release $(GATING_RELEASE), run $(GATING_RUN), RTL of commit $$commit"
	cp $(GATING_BUILD)/report/report.txt runs/gating-$(GATING_RELEASE).txt

# FAULTS
# The report must fail on a gate without a measured enable, on a workload run that failed and on a missing one;
# it reads the inputs of the last make gating-report of GATING_RELEASE
gating-report-faults: ## the gating report fails on a gate without its enable's probe and on a failed or missing workload run
	scripts/gating_report_faults.sh $(GATING_BUILD)/report build/gating/faults

# BUDGET
# The candidate groups' enables measured on release 1.1's RTL, priced with 1.1's sign-off instance power.
# BUDGET_BUILD is the build folder of release 1.1's make signoff (run make-signoff-10).
BUDGET_COMMIT ?= 698befb
BUDGET_RUN ?= budget-1
BUDGET_SOURCE_RUN ?= make-signoff-10
BUDGET_BUILD ?= build
BUDGET_DIR := build/gating/budget
# the workload's strobe spacing (model/gen_port_cases.py), and half the symbol period of about 8,390 cycles
BUDGET_STROBE_CYCLES := 1400
BUDGET_REAL_STROBE_CYCLES := 4195

budget: ## power budget of the clock-gating candidates from 1.1's sign-off instance power: doc/generated/power_budget.rst
	rm -rf $(BUDGET_DIR)
	mkdir -p $(BUDGET_DIR)/source
	git archive $(BUDGET_COMMIT) | tar -x -C $(BUDGET_DIR)/source
	MODELS_PORT=$(GATING_MODELS_PORT) MODELS_TOP=$(GATING_MODELS_TOP) scripts/gating_report.sh $(BUDGET_DIR)/source \
	  $(BUDGET_DIR)/report "Enables of the gating candidates, run $(BUDGET_RUN), RTL of commit $(BUDGET_COMMIT)" \
	  scripts/gating_groups.tsv
	python3 scripts/power_budget.py --groups scripts/gating_groups.tsv --signoff-csv $(BUDGET_DIR)/source/runs/signoff.csv \
	  --run $(BUDGET_RUN) --source-run $(BUDGET_SOURCE_RUN) --commit $(BUDGET_COMMIT) \
	  --strobe-cycles $(BUDGET_STROBE_CYCLES) --real-strobe-cycles $(BUDGET_REAL_STROBE_CYCLES) \
	  $(foreach level,fta_port fta_top,--$(level)-netlist $(BUDGET_DIR)/report/$(level)/netlist \
	    --$(level)-workload $(BUDGET_DIR)/report/$(level)/workload.log --$(level)-signoff $(BUDGET_BUILD)/flow/$(level)/signoff) \
	  --out doc/generated/power_budget.rst

# The gates of a later RTL priced with the same model: the reports of make gating-report for 1.1 and for
# GATING_RELEASE must both be in the build folder
budget-rtl: ## a later RTL's clock gates priced with the budget's model on 1.1's sign-off power
	python3 scripts/power_budget_rtl.py --signoff-csv $(BUDGET_DIR)/source/runs/signoff.csv \
	  --old build/gating/1.1/report --new $(GATING_BUILD)/report \
	  $(foreach level,fta_port fta_top,--$(level)-signoff $(BUDGET_BUILD)/flow/$(level)/signoff)

.PHONY: gating-report gating-report-faults budget budget-rtl

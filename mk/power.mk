# POWER RECORDS
# Sign-off's instance power by class. POWER_BUILD is a make signoff build folder (its flow/ and eco/ sign-offs);
# POWER_BUILDS gives one LABEL=FOLDER per release, the earlier first, for a release-against-release table.
POWER_BUILD ?= build
POWER_BUILDS ?= this=$(POWER_BUILD)

.PHONY: power-by-class

power-by-class: ## sign-off instance power by class of the four builds (POWER_BUILDS="1.1=FOLDER 1.2=FOLDER")
	python3 scripts/compare_instance_power.py $(POWER_BUILDS)

# SRAM ACCESS ENERGY
# Sign-off's power reads the typical Liberty (sg13g2_stdcell_typ_1p20V_25C and the SRAMs' typ_1p20V_25C); the
# script takes the corner from sign-off's power script and fails if the kit's energies differ from its copy.
SRAM_ACCESS_DIR := build/power/sram
SRAM_LIBERTY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_CLOCK_MHZ := 117.5

.PHONY: sram-access-energy power-faults

sram-access-energy: ## workload SRAM reads and writes per bank at the kit's Liberty energies, beside POWER_BUILD's sign-off SRAM power
	scripts/sram_access_run.sh fta_port $(SRAM_ACCESS_DIR)/fta_port
	scripts/sram_access_run.sh fta_top $(SRAM_ACCESS_DIR)/fta_top
	python3 scripts/sram_access_energy.py --liberty-dir $(SRAM_LIBERTY_DIR) --mhz $(POWER_CLOCK_MHZ) \
	  --level fta_port=$(SRAM_ACCESS_DIR)/fta_port/workload.log:$(POWER_BUILD)/flow/fta_port/signoff \
	  --level fta_top=$(SRAM_ACCESS_DIR)/fta_top/workload.log:$(POWER_BUILD)/flow/fta_top/signoff \
	  > $(SRAM_ACCESS_DIR)/report.txt || { cat $(SRAM_ACCESS_DIR)/report.txt; exit 1; }
	cat $(SRAM_ACCESS_DIR)/report.txt

power-faults: ## the power scripts on bad inputs: a run with no SRAM counted, an unparsed row, a sum off sign-off's
	python3 -m pytest -q tests/power

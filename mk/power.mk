# POWER RECORDS
# Sign-off's instance power by class. POWER_BUILD is a make signoff build folder (its flow/ and eco/ sign-offs);
# POWER_BUILDS gives one LABEL=FOLDER per release, the earlier first, for a release-against-release table.
POWER_BUILD ?= build
POWER_BUILDS ?= this=$(POWER_BUILD)

.PHONY: power-by-class

power-by-class: ## sign-off instance power by class of the four builds (POWER_BUILDS="1.1=FOLDER 1.2=FOLDER")
	python3 scripts/compare_instance_power.py $(POWER_BUILDS)

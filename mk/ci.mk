# CONTINUOUS INTEGRATION
CI_BUILD := build/ci
CI_SIGNOFF := $(CI_BUILD)/signoff
CI_RESULTS := $(CI_BUILD)/results.txt

# The function checks of both levels
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# The planted faults of the ingress bench that answer survivors of a mutant draw; the rest run in make ingress-faults
CI_INGRESS_FAULTS := section_drop_only_at_frame_start

CI_PORT_PLACED := build/flow/fta_port/4_global_place.odb
CI_TOP_NETLIST := build/flow/fta_top/1_synth.v

# One step: its log in build/ci/logs, its verdict and seconds appended to the results; a failure does not stop the
# steps that follow, and each step that needs a missing file fails in turn
define ci_step
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_BUILD)/logs/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee -a $(CI_RESULTS); \
	if [ $$verdict = FAIL ]; then tail -15 $(CI_BUILD)/logs/$(1).log | sed 's/^/    /'; fi

endef

.PHONY: ci
ci: ## CI: function checks of both levels, the partition through global placement, signoff --early and floorplan checks
	@rm -rf $(CI_BUILD)/logs $(CI_RESULTS) $(CI_SIGNOFF)
	@mkdir -p $(CI_BUILD)/logs $(CI_BUILD)/faults $(CI_SIGNOFF)
	$(call ci_step,model-tests,python3 -m pytest -q tests/model)
	$(call ci_step,flow-proc-tests,python3 -m pytest -q tests/flow)
	$(call ci_step,directed-port,tests/unit/port/directed.sh)
	$(call ci_step,late-records-port,OUT_DIR=$(CI_BUILD)/late_records tests/unit/port/late_records.sh)
	$(call ci_step,wq-late,OUT_DIR=$(CI_BUILD)/wq_late tests/unit/port/wq_late.sh)
	$(call ci_step,hold-room,tests/unit/ingress/hold_room.sh)
	$(call ci_step,ingress,OUT=$(CI_BUILD)/ingress tests/unit/ingress/run.sh)
	$(call ci_step,ingress-faults,OUT=$(CI_BUILD)/ingress tests/unit/ingress/inject.sh $(CI_INGRESS_FAULTS))
	$(call ci_step,unit-top-evcnt,tests/unit/top/run.sh evcnt)
	$(call ci_step,unit-top-cfg-agent,tests/unit/top/run.sh cfg_agent)
	$(call ci_step,unit-top-strobe-sweep,tests/unit/top/run.sh strobe_sweep)
	$(call ci_step,unit-top-tgrid,tests/unit/top/run.sh tgrid)
	$(call ci_step,unit-top-tgrid-reload,tests/unit/top/run.sh tgrid_reload)
	$(call ci_step,never-reset-top,OUT_DIR=$(CI_BUILD)/never_reset tests/unit/top/never_reset.sh)
	$(call ci_step,assert-live-port,OUT_DIR=$(CI_BUILD)/assert_live_port tests/unit/port/assert_live.sh)
	$(call ci_step,scan-assert-port,OUT_DIR=$(CI_BUILD)/scan_assert_port tests/unit/port/scan_assert.sh)
	$(call ci_step,compare-outputs-port,OUT_DIR=$(CI_BUILD)/compare tests/unit/port/compare_outputs.sh 698befb && OUT_DIR=$(CI_BUILD)/compare_fault tests/unit/port/compare_outputs.sh 698befb +fault)
	$(call ci_step,function-port,signoff run signoff/fta_port.toml --only $(CI_FUNCTION_CHECKS) -j 8 --out $(CI_SIGNOFF)/fta_port.function)
	$(call ci_step,function-top,signoff run signoff/fta_top.toml --only $(CI_FUNCTION_CHECKS) -j 8 --out $(CI_SIGNOFF)/fta_top.function)
	$(call ci_step,random-start-top,MODELS=$(CI_SIGNOFF)/fta_top.function/bench/models.sv OUT=$(CI_BUILD)/random tests/unit/top/random_start.sh)
	$(call ci_step,assert-live,MODELS=$(CI_SIGNOFF)/fta_top.function/bench/models.sv OUT=$(CI_BUILD)/random tests/unit/top/assert_live.sh)
	$(call ci_step,scan-assert-top,MODELS=$(CI_SIGNOFF)/fta_top.function/bench/models.sv OUT=$(CI_BUILD)/random tests/unit/top/scan_assert.sh)
	$(call ci_step,flow-port,$(MAKE) --no-print-directory $(CI_PORT_PLACED))
	$(call ci_step,early-port,signoff run signoff/fta_port.toml --early $(CI_PORT_PLACED) -j 4 --out $(CI_SIGNOFF)/fta_port.early)
	$(call ci_step,floorplan-port,LEVEL=fta_port ODB=$(CI_PORT_PLACED) openroad -no_splash -exit scripts/check_floorplan.tcl)
	$(call ci_step,block-diodes-port,ODB=$(CI_PORT_PLACED) openroad -no_init -no_splash -threads 4 -exit tests/flow/block_diodes.tcl)
	$(call ci_step,abstract-port,$(MAKE) --no-print-directory abstract-port PORT_SOURCE_DB=$(CI_PORT_PLACED))
	$(call ci_step,synth-top,$(MAKE) --no-print-directory $(CI_TOP_NETLIST))
	$(call ci_step,early-top,signoff run signoff/fta_top.toml --early $(CI_TOP_NETLIST) -j 4 --out $(CI_SIGNOFF)/fta_top.early)
	$(call ci_step,floorplan-check-faults,tests/cases/floorplan_check_faults.sh $(CI_PORT_PLACED) $(CI_BUILD)/faults)
	$(call ci_step,ties-check-fault,tests/cases/ties_check_fault.sh build/flow/fta_port/3_pdn.odb $(CI_BUILD)/faults/ties)
	$(call ci_step,measure-check-faults,tests/cases/measure_faults.sh $(CI_PORT_PLACED) $(CI_BUILD)/faults)
	$(call ci_step,antenna-check-faults,$(MAKE) --no-print-directory antenna-strict-faults)
	$(call ci_step,handoff-read-faults,python3 -m pytest -q tests/handoff)
	$(call ci_step,power-script-faults,python3 -m pytest -q tests/power)
	@passed=$$(grep -c '^pass' $(CI_RESULTS)); failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

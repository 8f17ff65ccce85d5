# STRICT ANTENNA CHECK OF BOTH LEVELS AND BOTH BUILDS
# The kit's antenna deck with a driver counted only from the metal that joins it; a ratio up to 220 against
# the limit of 200 may stand. Output in build/antenna.
.PHONY: antenna-strict-port antenna-strict-top antenna-strict-eco-port antenna-strict-eco-top antenna-strict-faults \
  block-diodes-port

antenna-strict-port: ## strict antenna check of the partition's final GDS (half an hour or more)
	scripts/check_antenna_strict.py build/flow/fta_port/8_final.gds fta_port build/antenna/fta_port

antenna-strict-top: ## strict antenna check of the top's final GDS
	scripts/check_antenna_strict.py build/flow/fta_top/6_final.gds fta_top build/antenna/fta_top

antenna-strict-eco-port: ## strict antenna check of the partition ECO's final GDS
	scripts/check_antenna_strict.py build/eco/fta_port/8_final.gds fta_port build/antenna/fta_port_eco

antenna-strict-eco-top: ## strict antenna check of the top ECO's final GDS
	scripts/check_antenna_strict.py build/eco/fta_top/6_final.gds fta_top build/antenna/fta_top_eco

# Passes only when each planted case ends as listed: a failure for another reason than the ratio doesn't count
antenna-strict-faults: ## strict antenna check on four drawn gates: long wire and late driver must fail
	@test -n "$$PYTHON_EXE" || { echo "ANTENNA_FAULT PYTHON_EXE is not set"; exit 1; }
	$$PYTHON_EXE tests/cases/antenna/make_antenna_cases.py build/antenna/cases
	@status=0; \
	for entry in fault:fail late_driver:fail clean:pass margin:pass; do \
	  name=$${entry%%:*}; expected=$${entry##*:}; log=build/antenna/faults/$$name.log; \
	  mkdir -p build/antenna/faults; \
	  scripts/check_antenna_strict.py build/antenna/cases/$$name.gds $$name build/antenna/faults/$$name > $$log 2>&1; \
	  result=$$?; \
	  if [ $$expected = fail ] && [ $$result -ne 0 ] && grep -q "FAIL: 1 nets over a ratio of 220" $$log; then \
	    echo "ANTENNA_FAULT $$name: failed as it must"; \
	  elif [ $$expected = pass ] && [ $$result -eq 0 ]; then \
	    echo "ANTENNA_FAULT $$name: passed as it must"; \
	  else \
	    echo "ANTENNA_FAULT $$name: exit status $$result, expected to $$expected"; status=1; \
	  fi; \
	  grep -E "rule Ant.b_Metal[12] |gate_shapes|nets over|time|PASS|FAIL" $$log | sed 's/^/  /'; \
	done; exit $$status

# The flow's diodes beside the SRAMs (flow/lib/diodes.tcl) on the partition's placed database: every untied SRAM
# input and every gate that an SRAM drives covered, a second call adds none, a reach too short for the rows stops
block-diodes-port: ## diode placement beside the SRAMs on the placed partition, against its own count of the pins
	ODB=build/flow/fta_port/4_global_place.odb openroad -no_init -no_splash -threads 4 -exit tests/flow/block_diodes.tcl

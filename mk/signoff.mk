# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, the ECO builds, the sign-off command on each, and the project's own
# checks. It takes hours, so it runs outside CI. A step that fails is listed and the chain goes on, so that one
# run lists every failing step; a step whose inputs a failed step left out fails in turn. The list is in
# build/signoff_steps.txt, and the target fails if any step did.
SIGNOFF_STEPS := signoff-port antenna-strict-port views-port finish-top signoff-top antenna-strict-top flat-timing \
  measure-clock-port measure-channels hold-buffers ir-sum dft-checks signoff-eco-port signoff-eco-top handoff
SIGNOFF_LIST := build/signoff_steps.txt
.PHONY: signoff
signoff: ## rebuild both levels and their ECO builds, run signoff on each and the project's own checks
	@mkdir -p build
	@echo "# make signoff from $$(git rev-parse --short HEAD 2>/dev/null || echo 'no git'), started $$(date -u +%FT%TZ)" > $(SIGNOFF_LIST)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LIST); \
	done; \
	echo "# ended $$(date -u +%FT%TZ), $$failed of $(words $(SIGNOFF_STEPS)) steps failed" >> $(SIGNOFF_LIST); \
	cat $(SIGNOFF_LIST); test $$failed -eq 0

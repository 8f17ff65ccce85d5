# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, the ECO builds, the sign-off command on each, and the project's own
# checks. It takes hours, so it runs outside CI. A step that fails is listed and the chain goes on, so that one
# run lists every failing step; a step whose inputs a failed step left out fails in turn. The list is in
# build/signoff_steps.txt, and the target fails if any step did.
#
# The partition is built first. Then three chains run side by side, and each is one make at a time, so no
# stage is ever built by two makes at once:
# - the partition's sign-off, strict antenna check and clock figures;
# - the top, from the partition's final views to its final database; then, once the partition's sign-off is
#   listed, the top's sign-off, which reads the partition's sign-off report, and the checks that read it (in
#   run make-signoff-8's third pass the top was already built, and its sign-off ran while the partition's had
#   emptied its folder: `macro.report: there is no file build/flow/fta_port/signoff/report.json`);
# - the ECO builds: the partition's ECO; then its sign-off and strict antenna check beside the top's ECO, which
#   starts once the top's finish step is listed and reads the frozen top and the partition's ECO views; then the
#   top ECO's sign-off, which reads the partition ECO's sign-off report, beside its strict antenna check.
# The steps that read both levels and both builds come last. Nothing is started by hand.
SIGNOFF_FIRST := finish-port
SIGNOFF_PORT_CHAIN := signoff-port antenna-strict-port measure-clock-port
SIGNOFF_TOP_BUILD := views-port finish-top
SIGNOFF_TOP_CHAIN := signoff-top antenna-strict-top measure-channels hold-buffers dft-checks
SIGNOFF_ECO_CHAIN := eco-port
SIGNOFF_ECO_PORT_SIGNOFF := signoff-eco-port-built antenna-strict-eco-port
SIGNOFF_ECO_TOP_CHAIN := eco-top
SIGNOFF_ECO_TOP_SIGNOFF := signoff-eco-top
SIGNOFF_ECO_TOP_ANTENNA := antenna-strict-eco-top
SIGNOFF_LAST := eco-clock-nets flat-timing ir-sum transitions gate-enables-all release-targets handoff
SIGNOFF_STEPS := $(SIGNOFF_FIRST) $(SIGNOFF_PORT_CHAIN) $(SIGNOFF_TOP_BUILD) $(SIGNOFF_TOP_CHAIN) $(SIGNOFF_ECO_CHAIN) \
  $(SIGNOFF_ECO_PORT_SIGNOFF) $(SIGNOFF_ECO_TOP_CHAIN) $(SIGNOFF_ECO_TOP_SIGNOFF) $(SIGNOFF_ECO_TOP_ANTENNA) $(SIGNOFF_LAST)
SIGNOFF_LIST := build/signoff_steps.txt
# SIGNOFF_RECORD=1 gives each sign-off run of both levels and both ECO builds --record, so that the run writes
# its figures into runs/signoff.csv for committing ('signoff help project', record). Off by default: a run
# that is not meant to become the record then compares its figures with the committed ones.
SIGNOFF_RECORD ?= 0
SIGNOFF_RECORD_FLAG := $(if $(filter 1,$(SIGNOFF_RECORD)),--record,)
SIGNOFF_LOGS := build/signoff_logs

# One chain: each step's verdict and seconds appended to the list, its output to a log of its own
define signoff_chain
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_LIST); \
  echo "$$verdict $$step (log $(SIGNOFF_LOGS)/$$step.log)"; \
done
endef

# Wait until a step of another chain is listed, whatever its verdict; a step that reads its output then
# fails on its own if that step failed
define signoff_wait_for
while ! grep -q -E '^(PASS|FAIL) $(1) ' $(SIGNOFF_LIST); do sleep 30; done
endef

.PHONY: signoff
signoff: ## rebuild both levels and their ECO builds, run signoff on each and the project's own checks
	@mkdir -p build $(SIGNOFF_LOGS)
	@echo "# make signoff from $$(git rev-parse --short HEAD 2>/dev/null || echo 'no git'), started $$(date -u +%FT%TZ)" > $(SIGNOFF_LIST)
	@$(call signoff_chain,$(SIGNOFF_FIRST))
	@{ $(call signoff_chain,$(SIGNOFF_PORT_CHAIN)); } & \
	  { $(call signoff_chain,$(SIGNOFF_TOP_BUILD)); $(call signoff_wait_for,signoff-port); \
	    $(call signoff_chain,$(SIGNOFF_TOP_CHAIN)); } & \
	  { $(call signoff_chain,$(SIGNOFF_ECO_CHAIN)); \
	    { $(call signoff_chain,$(SIGNOFF_ECO_PORT_SIGNOFF)); } & \
	    { $(call signoff_wait_for,finish-top); $(call signoff_chain,$(SIGNOFF_ECO_TOP_CHAIN)); } & \
	    wait; { $(call signoff_chain,$(SIGNOFF_ECO_TOP_SIGNOFF)); } & { $(call signoff_chain,$(SIGNOFF_ECO_TOP_ANTENNA)); } & \
	    wait; } & \
	  wait
	@$(call signoff_chain,$(SIGNOFF_LAST))
	@failed=$$(grep -c '^FAIL' $(SIGNOFF_LIST)); ran=$$(grep -c -E '^(PASS|FAIL)' $(SIGNOFF_LIST)); \
	echo "# ended $$(date -u +%FT%TZ), $$failed of $$ran steps failed" >> $(SIGNOFF_LIST); \
	cat $(SIGNOFF_LIST); \
	test $$ran -eq $(words $(SIGNOFF_STEPS)) || { echo "make signoff: $$ran of $(words $(SIGNOFF_STEPS)) steps listed"; exit 1; }; \
	test $$failed -eq 0

# RELEASE TARGETS
# The release's own power and area targets (scripts/release_targets.tsv) on the four sign-off reports of this
# build; a missing report or figure fails
.PHONY: release-targets
release-targets: ## sign-off power and cell area of the four builds against the release's own targets
	python3 scripts/check_release_targets.py --build build

# EXCERPTS
# Short excerpts of each level's reports and of the project's measures from the last make signoff, into
# runs/excerpts to commit beside the run's record (scripts/collect_excerpts.py); a missing report fails.
# EXCERPTS_DIR gives a later release's excerpts a folder of their own, so that an earlier release's stay.
EXCERPTS_DIR ?= runs/excerpts
.PHONY: excerpts
excerpts: ## excerpts of both levels' stage metrics, worst paths and sign-off summaries into runs/excerpts (EXCERPTS_DIR)
	python3 scripts/collect_excerpts.py --level fta_port --build build/flow/fta_port --signoff build/flow/fta_port/signoff \
	  --summary-log $(SIGNOFF_LOGS)/signoff-port.log \
	  --out $(EXCERPTS_DIR)/fta_port --stages 5_place 6_cts 7_route 8_final --measure $(SIGNOFF_LOGS)/measure-clock-port.log
	python3 scripts/collect_excerpts.py --level fta_top --build build/flow/fta_top --signoff build/flow/fta_top/signoff \
	  --summary-log build/flow/fta_top/logs/signoff.log \
	  --out $(EXCERPTS_DIR)/fta_top --stages 3_place 4_cts 5_groute 5_route 5_repair 6_final \
	  --measure $(SIGNOFF_LOGS)/measure-channels.log $(SIGNOFF_LOGS)/hold-buffers.log $(SIGNOFF_LOGS)/flat-timing.log

# RELEASE BARS
# The four configurations with --release on the build that make signoff left, side by side, each into a folder
# of its own under build/release, at a pinned thread count each. record then compares the figures committed in
# runs/signoff.csv, so this runs at the commit that carries them. The list build/release/verdicts.txt gives each
# configuration's verdict line, figures line and seconds; the target fails unless all four end in SIGNOFF PASS.
RELEASE_CONFIGS := fta_port fta_top fta_port.eco fta_top.eco
RELEASE_THREADS ?= 4
RELEASE_DIR := build/release

.PHONY: release
release: ## signoff run --release on both levels and both ECO builds of the present build, side by side
	@mkdir -p $(RELEASE_DIR)
	@echo "# make release from $$(git rev-parse --short HEAD 2>/dev/null || echo 'no git'), started $$(date -u +%FT%TZ)" > $(RELEASE_DIR)/verdicts.txt
	@for config in $(RELEASE_CONFIGS); do \
	  { start=$$(date +%s); \
	    signoff run signoff/$$config.toml --release --out $(RELEASE_DIR)/$$config -j $(RELEASE_THREADS) \
	      > $(RELEASE_DIR)/$$config.log 2>&1; \
	    { echo "$$config $$(( $$(date +%s) - start )) s: $$(grep -E '^SIGNOFF ' $(RELEASE_DIR)/$$config.log | tail -1)"; \
	      echo "  $$(grep -E '^figures: ' $(RELEASE_DIR)/$$config.log | tail -1)"; } >> $(RELEASE_DIR)/verdicts.txt; } & \
	done; wait
	@echo "# ended $$(date -u +%FT%TZ)" >> $(RELEASE_DIR)/verdicts.txt
	@cat $(RELEASE_DIR)/verdicts.txt
	@test $$(grep -c ': SIGNOFF PASS' $(RELEASE_DIR)/verdicts.txt) -eq $(words $(RELEASE_CONFIGS))

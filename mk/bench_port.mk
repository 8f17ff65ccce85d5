PYTHON ?= python3

.PHONY: cases-port bench-port bench-port-directed bench-port-late wq-late scan-assert-port model-port-test hold-room \
  bench-ingress ingress-faults

# case files of the partition bench, from the reference model
cases-port:
	$(PYTHON) model/gen_port_cases.py
	$(PYTHON) model/gen_port_directed.py

# the partition bench under sign-off
bench-port:
	signoff run signoff/fta_port.toml --only lock,design,bench

# directed runs of the partition bench outside sign-off's twelve, at LANES 1 and 2, and the wrong model rules
# that the bench must fail
bench-port-directed: ## partition bench on a keep fault in the header beat, one eAxC ID on both carriers, strobes in the sweep, records after their strobe
	tests/unit/port/directed.sh

# records that reach the ring around their own strobe, at LANES 1 and 2: each released whole or counted late
bench-port-late: ## partition on held last beats, rewritten slots and frames spread past the next strobe
	tests/unit/port/late_records.sh

# the record queue against a cycle model of its pool, with strobes that kill held records, and seven faults
wq-late: ## record queue: dead records, cut marks, late and overflow counts, write order; seven faults must fail
	tests/unit/port/wq_late.sh

# a scan shift in mid-traffic and the reset after it: no assertion fires, and three fire when forced after the reset
scan-assert-port: ## partition assertions stay silent from a scan shift to the reset that follows it
	tests/unit/port/scan_assert.sh

# unit tests of the reference model
model-port-test:
	$(PYTHON) -m pytest -q tests/model

# rx_parse's hold_room assertion: silent before the unit's first reset, stopping the run on an overrun after it
hold-room: ## rx_parse hold_room assertion: silent before reset, fires on an overrun after it
	tests/unit/ingress/hold_room.sh

# the ingress chain (rx_parse, realign, wq) against make_cases.py's frames and results, at LANES 1 and 2
bench-ingress: ## ingress chain: memory words, RMA beats and event counts of fourteen cases
	OUT=build/ingress2 tests/unit/ingress/run.sh

# the ingress bench on each of its planted faults, and the trace bench on a queue model too small
ingress-faults: ## ingress bench on thirteen planted RTL faults, each of which must fail
	OUT=build/ingress2 tests/unit/ingress/inject.sh

PYTHON ?= python3

.PHONY: cases-port bench-port model-port-test hold-room

# case files of the partition bench, from the reference model
cases-port:
	$(PYTHON) model/gen_port_cases.py

# the partition bench under sign-off
bench-port:
	signoff run signoff/fta_port.toml --only lock,design,bench

# unit tests of the reference model
model-port-test:
	$(PYTHON) -m pytest -q tests/model

# rx_parse's hold_room assertion: silent before the unit's first reset, stopping the run on an overrun after it
hold-room: ## rx_parse hold_room assertion: silent before reset, fires on an overrun after it
	tests/unit/ingress/hold_room.sh

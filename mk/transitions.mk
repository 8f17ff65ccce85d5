# TRANSITIONS AT THE SLOW CORNER (the project's own check, scripts/check_transitions.tcl)
# Every pin of the final netlists, with sign-off's extracted parasitics, at most 1.0 ns at the slow corner: the
# partition alone and the top linked flat with its partitions, for the frozen and the ECO build. The listings and
# logs go to build/transitions; the target fails if any of the four fails or can't run.
TRANSITIONS_DIR := build/transitions
TRANSITIONS_SPEF := parasitics/slow_1p08V_125C.spef
# Sign-off folders: frozen partition and top, ECO partition and top
TRANSITIONS_PORT_frozen := build/flow/fta_port/signoff
TRANSITIONS_TOP_frozen := build/flow/fta_top/signoff
TRANSITIONS_PORT_eco := build/eco/fta_port/signoff
TRANSITIONS_TOP_eco := build/eco/fta_top/signoff

.PHONY: transitions
transitions: ## every pin at most 1.0 ns at slow on both levels' final netlists and extracted wires, frozen and ECO builds
	@mkdir -p $(TRANSITIONS_DIR)
	@status=0; for build in frozen eco; do \
	  port=$$(case $$build in frozen) echo $(TRANSITIONS_PORT_frozen);; eco) echo $(TRANSITIONS_PORT_eco);; esac); \
	  top=$$(case $$build in frozen) echo $(TRANSITIONS_TOP_frozen);; eco) echo $(TRANSITIONS_TOP_eco);; esac); \
	  PORT_NETLIST=$$port/layout/final.v PORT_SPEF=$$port/$(TRANSITIONS_SPEF) \
	    REPORT=$(TRANSITIONS_DIR)/fta_port.$$build.rpt \
	    sta -no_splash -exit scripts/check_transitions.tcl > $(TRANSITIONS_DIR)/fta_port.$$build.log 2>&1 || status=1; \
	  echo "fta_port $$build:"; grep -h '^TRANSITIONS' $(TRANSITIONS_DIR)/fta_port.$$build.log | grep -v '^TRANSITIONS over:'; \
	  grep -q '^TRANSITIONS pass' $(TRANSITIONS_DIR)/fta_port.$$build.log || status=1; \
	  TOP_NETLIST=$$top/layout/final.v TOP_SPEF=$$top/$(TRANSITIONS_SPEF) \
	    PORT_NETLIST=$$port/layout/final.v PORT_SPEF=$$port/$(TRANSITIONS_SPEF) \
	    REPORT=$(TRANSITIONS_DIR)/fta_top.$$build.rpt \
	    sta -no_splash -exit scripts/check_transitions.tcl > $(TRANSITIONS_DIR)/fta_top.$$build.log 2>&1 || status=1; \
	  echo "fta_top $$build (flat):"; grep -h '^TRANSITIONS' $(TRANSITIONS_DIR)/fta_top.$$build.log | grep -v '^TRANSITIONS over:'; \
	  grep -q '^TRANSITIONS pass' $(TRANSITIONS_DIR)/fta_top.$$build.log || status=1; \
	done; exit $$status

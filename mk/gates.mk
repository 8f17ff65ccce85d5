# CLOCK GATE ENABLES (scripts/report_gate_enables.tcl)
# A level's clock gates timed on its sign-off netlist and SPEF with its func SDC: setup at GATE and SCE at slow,
# hold at GATE at fast, and each gate's clock lead over its registers. GATES_BUILD is the build folder to read,
# GATES_VARIANT its frozen or ECO build; GATES_COMMIT takes the SDC from that commit in place of this checkout's;
# GATES_EXPECTED is the gate count due.
# make gate-enables GATES_LEVEL=fta_top GATES_BUILD=build GATES_EXPECTED=51
GATES_LEVEL ?= fta_port
GATES_BUILD ?= build
GATES_VARIANT ?= frozen
GATES_FOLDER_frozen := flow
GATES_FOLDER_eco := eco
GATES_SIGNOFF = $(GATES_BUILD)/$(GATES_FOLDER_$(GATES_VARIANT))
GATES_COMMIT ?=
GATES_EXTRA_SDC ?=
GATES_EXPECTED ?=
GATES_OUT ?= build/gates/$(GATES_VARIANT)/$(GATES_LEVEL)
GATES_STA := sta -no_splash -threads 4 -exit

# folder, level, corner: one session, its log in the folder
define gates_session
LEVEL=$(2) CORNER=$(3) SDC=$(1)/func.sdc EXTRA_SDC=$(GATES_EXTRA_SDC) EXPECTED=$(GATES_EXPECTED) \
  SIGNOFF=$(GATES_SIGNOFF)/$(2)/signoff PORT_SIGNOFF=$(GATES_SIGNOFF)/fta_port/signoff \
  TABLE=$(1)/fast.tsv HOLD=$(1)/fast.tsv $(GATES_STA) scripts/report_gate_enables.tcl > $(1)/$(3).log 2>&1
endef

.PHONY: gate-enables gate-enables-faults
gate-enables: ## every clock gate's enable slacks and clock lead on a level's sign-off netlist: GATES_LEVEL, GATES_BUILD
	@test -n "$(GATES_FOLDER_$(GATES_VARIANT))" || { echo "GATE ENABLES FAIL: GATES_VARIANT is $(GATES_VARIANT): frozen or eco"; exit 1; }
	@rm -rf $(GATES_OUT)
	@mkdir -p $(GATES_OUT)
	@if [ -n "$(GATES_COMMIT)" ]; then \
	  git show $(GATES_COMMIT):constraints/$(GATES_LEVEL).func.sdc > $(GATES_OUT)/func.sdc; \
	else \
	  cp constraints/$(GATES_LEVEL).func.sdc $(GATES_OUT)/func.sdc; \
	fi || { echo "GATE ENABLES FAIL: no func SDC of $(GATES_LEVEL)"; exit 1; }
	@start=$$(date +%s); \
	$(call gates_session,$(GATES_OUT),$(GATES_LEVEL),fast); \
	middle=$$(date +%s); \
	$(call gates_session,$(GATES_OUT),$(GATES_LEVEL),slow); \
	end=$$(date +%s); \
	grep -h '^\(GATE ENABLES FAIL\|FLAT FAIL\)' $(GATES_OUT)/fast.log | sed 's/^/fast session: /'; \
	grep -h '^GATE' $(GATES_OUT)/slow.log; \
	grep -q '^GATE ENABLES \(PASS$$\|FAIL: \)' $(GATES_OUT)/slow.log || \
	  echo "GATE ENABLES FAIL: the slow session ended without a verdict, its last line: $$(tail -1 $(GATES_OUT)/slow.log)"; \
	echo "GATE ENABLES sessions: fast $$((middle - start)) s, slow $$((end - middle)) s, logs in $(GATES_OUT)"; \
	grep -q '^GATE ENABLES PASS$$' $(GATES_OUT)/slow.log

# FAULTS
# On the partition of GATES_BUILD, each case must end in GATE ENABLES FAIL for its own reason: the clock at
# 6.0 ns, a build folder without the level's files, the netlist with its clock gates deleted (gates expected,
# none found), and the fast session's table cut short
GATES_FAULTS := build/gates/faults
GATES_FAULT_SIGNOFF = $(GATES_SIGNOFF)/fta_port/signoff
gate-enables-faults: ## gate-enables fails on a 6.0 ns clock, missing files, a netlist without gates and a cut table
	@rm -rf $(GATES_FAULTS)
	@mkdir -p $(GATES_FAULTS)/empty $(GATES_FAULTS)/ungated/flow/fta_port/signoff/layout
	@ln -s $(abspath $(GATES_FAULT_SIGNOFF))/parasitics $(GATES_FAULTS)/ungated/flow/fta_port/signoff/parasitics
	@perl -0pe 's/^\s*sg13g2_slgcp_1\s[^;]*;\n//mg' $(GATES_FAULT_SIGNOFF)/layout/final.v \
	  > $(GATES_FAULTS)/ungated/flow/fta_port/signoff/layout/final.v
	@gates=$$(grep -c '^\s*sg13g2_slgcp_1\s' $(GATES_FAULT_SIGNOFF)/layout/final.v); \
	status=0; \
	check() { \
	  if [ $$1 -eq 0 ]; then echo "$$2: passed where it must fail"; status=1; \
	  elif grep -q "^GATE ENABLES FAIL: .*$$3" $(GATES_FAULTS)/$$2.out; then \
	    echo "$$2: $$(grep -h '^GATE ENABLES FAIL' $(GATES_FAULTS)/$$2.out | tail -1)"; \
	  else echo "$$2: no GATE ENABLES FAIL line naming '$$3'"; status=1; fi; \
	}; \
	$(MAKE) --no-print-directory gate-enables GATES_LEVEL=fta_port GATES_OUT=$(GATES_FAULTS)/period \
	  GATES_EXTRA_SDC=tests/cases/gate_enables_period_6ns.sdc > $(GATES_FAULTS)/period.out 2>&1; \
	check $$? period "slacks below 0 ns"; \
	$(MAKE) --no-print-directory gate-enables GATES_LEVEL=fta_port GATES_OUT=$(GATES_FAULTS)/missing \
	  GATES_BUILD=$(GATES_FAULTS)/empty GATES_VARIANT=frozen > $(GATES_FAULTS)/missing.out 2>&1; \
	check $$? missing "can't be read"; \
	$(MAKE) --no-print-directory gate-enables GATES_LEVEL=fta_port GATES_OUT=$(GATES_FAULTS)/ungated_run \
	  GATES_BUILD=$(GATES_FAULTS)/ungated GATES_VARIANT=frozen GATES_EXPECTED=$$gates > $(GATES_FAULTS)/ungated.out 2>&1; \
	check $$? ungated "no sg13g2_slgcp_1 in the level; 0 gates where $$gates are expected"; \
	mkdir -p $(GATES_FAULTS)/cut; \
	cp $(GATES_FAULTS)/period/func.sdc $(GATES_FAULTS)/cut/func.sdc; \
	head -n 3 $(GATES_FAULTS)/period/fast.tsv > $(GATES_FAULTS)/cut/fast.tsv; \
	$(call gates_session,$(GATES_FAULTS)/cut,fta_port,slow); \
	result=$$?; cp $(GATES_FAULTS)/cut/slow.log $(GATES_FAULTS)/cut.out; \
	check $$result cut "ends before its end line"; \
	exit $$status

# All four builds of this build folder, each against the gate count of the RTL (39 in the partition, 51 in the
# top, frozen and ECO alike: the kit update bans no clock gate); a step of make signoff
GATES_EXPECTED_fta_port := 39
GATES_EXPECTED_fta_top := 51
.PHONY: gate-enables-all
gate-enables-all: ## gate-enables on both levels of the frozen and the ECO build
	@status=0; for variant in frozen eco; do for level in fta_port fta_top; do \
	  expected=$$(case $$level in fta_port) echo $(GATES_EXPECTED_fta_port);; fta_top) echo $(GATES_EXPECTED_fta_top);; esac); \
	  $(MAKE) --no-print-directory gate-enables GATES_LEVEL=$$level GATES_VARIANT=$$variant GATES_EXPECTED=$$expected \
	    || status=1; \
	done; done; exit $$status

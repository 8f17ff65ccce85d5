# HAND-OFF LIBERTY VIEWS
# Written from each level's final database and parasitics by flow/handoff/write_liberty.tcl, one session a
# corner: every check and clock-to-output arc as a table over the clock pin's slew, the arcs without derates.
# The top's view reads the partition's hand-off view of the same build. The partition's views in its build
# folder (flow/lib/view.tcl), which the top's build reads, are not these, and are not changed here.
VIEWS := build/views
VIEWS_CORNERS := slow typ fast
VIEWS_THREADS := 4
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_WRITER := flow/handoff/write_liberty.tcl flow/handoff/liberty.tcl flow/lib/view.tcl
VIEWS_PORT_DB_frozen := build/flow/fta_port/8_final
VIEWS_TOP_DB_frozen := build/flow/fta_top/6_final
VIEWS_PORT_DB_eco := build/eco/fta_port/8_final
VIEWS_TOP_DB_eco := build/eco/fta_top/6_final
# The ECO build's views are written with the updated kit's rules, as its flow writes them
VIEWS_KIT_frozen :=
VIEWS_KIT_eco := FLOW_HOME=$(ECO_KIT)

.PHONY: views-handoff
views-handoff: $(foreach build,frozen eco,$(foreach level,fta_port fta_top,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(build)/$(level)_$(corner).lib))) ## hand-off Liberty views of both levels and both builds into build/views

# build, level, corner, database prefix, extra settings
define views_write
	@mkdir -p $(VIEWS)/$(1)
	@echo "view $(1)/$(2) $(3): log in $(VIEWS)/$(1)/$(2)_$(3).log"
	@$(VIEWS_KIT_$(1)) VIEW_LEVEL=$(2) VIEW_CORNER=$(3) VIEW_DB=$(4).odb VIEW_SPEF=$(4).$(3).spef \
	  VIEW_OUT=$(VIEWS)/$(1)/$(2)_$(3).lib.partial $(5) $(VIEWS_OPENROAD) flow/handoff/write_liberty.tcl \
	  > $(VIEWS)/$(1)/$(2)_$(3).log 2>&1 || { grep -v STA-1010 $(VIEWS)/$(1)/$(2)_$(3).log | tail -20; exit 1; }
	@mv $(VIEWS)/$(1)/$(2)_$(3).lib.partial $(VIEWS)/$(1)/$(2)_$(3).lib
	@grep -h '^VIEW \(clock-to\|build\)' $(VIEWS)/$(1)/$(2)_$(3).log | cut -c1-250
endef

# A view reruns when its database, SPEFs or writer change in content. The stamp names the database only in
# its recipe, so that no view ever builds a database: a missing one fails the view, and make handoff lists it.
define views_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "VIEW FAIL: $$file is missing"; exit 1; }; done
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

views_inputs = $(1).odb $(foreach corner,$(VIEWS_CORNERS),$(1).$(corner).spef) $(VIEWS_WRITER) constraints/fta_port.func.sdc \
  constraints/fta_top.func.sdc

.PHONY: VIEWS_FORCE
VIEWS_FORCE:

$(VIEWS)/stamps/%.md5: VIEWS_FORCE
	$(call views_stamp,$(call views_inputs,$(VIEWS_$(word 2,$(subst _, ,$*))_DB_$(word 1,$(subst _, ,$*)))))

$(VIEWS)/frozen/fta_port_%.lib: $(VIEWS)/stamps/frozen_PORT.md5
	$(call views_write,frozen,fta_port,$*,$(VIEWS_PORT_DB_frozen),)

$(VIEWS)/eco/fta_port_%.lib: $(VIEWS)/stamps/eco_PORT.md5
	$(call views_write,eco,fta_port,$*,$(VIEWS_PORT_DB_eco),)

$(VIEWS)/frozen/fta_top_%.lib: $(VIEWS)/stamps/frozen_TOP.md5 $(VIEWS)/frozen/fta_port_%.lib
	$(call views_write,frozen,fta_top,$*,$(VIEWS_TOP_DB_frozen),VIEW_BLOCK=$(VIEWS)/frozen/fta_port_$*.lib)

$(VIEWS)/eco/fta_top_%.lib: $(VIEWS)/stamps/eco_TOP.md5 $(VIEWS)/eco/fta_port_%.lib
	$(call views_write,eco,fta_top,$*,$(VIEWS_TOP_DB_eco),VIEW_BLOCK=$(VIEWS)/eco/fta_port_$*.lib)

# BOUNDARY PATHS AGAINST FLAT TIMING
# Each view's COUNT worst boundary paths, setup at slow and hold at fast, against both levels' final netlists
# and SPEFs linked flat, under the same port conditions (scripts/view_boundary.tcl): the top's view on the
# top's ports, the partition's view on the paths into and out of its four instances in the top. The tolerance
# is derived in runs/timing-correlation.rst, section Tolerance; a path over it, or a path that one reading
# has and the other has not, fails the target. VIEW_BOUNDARY_VIEWS names the views' folder, VIEW_BOUNDARY_TOP
# and VIEW_BOUNDARY_PORT the netlists' and SPEFs' prefix, which must be the same build's, and VIEW_BOUNDARY_OUT
# the results' folder.
VIEW_BOUNDARY_TOLERANCE_NS := 0.0125
VIEW_BOUNDARY_VIEWS ?= $(VIEWS)/frozen
VIEW_BOUNDARY_OUT ?= build/view_boundary
VIEW_BOUNDARY_TOP ?= build/flow/fta_top/6_final
VIEW_BOUNDARY_PORT ?= build/flow/fta_port/8_final
VIEW_BOUNDARY_CORNERS := slow fast
VIEW_BOUNDARY_STEPS ?= rank flat view hier

# corner: the settings of every step
view_boundary_settings = CORNER=$(1) OUT_DIR=$(VIEW_BOUNDARY_OUT) COUNT=10 TOLERANCE_NS=$(VIEW_BOUNDARY_TOLERANCE_NS) \
  TOP_NETLIST=$(VIEW_BOUNDARY_TOP).v PORT_NETLIST=$(VIEW_BOUNDARY_PORT).v TOP_SPEF=$(VIEW_BOUNDARY_TOP).$(1).spef \
  PORT_SPEF=$(VIEW_BOUNDARY_PORT).$(1).spef VIEW_LIB=$(VIEW_BOUNDARY_VIEWS)/fta_top_$(1).lib \
  PARTITION_LIB=$(VIEW_BOUNDARY_VIEWS)/fta_port_$(1).lib

# PAIRING
# Each level's view against the netlist and SPEF read (scripts/view_pairing.tcl): write_timing_model gave each
# input pin of the view its net's load in the database and SPEF that it was written from, and the pairing
# computes the same loads on the netlist and SPEF named. Its records in the output folder are required by
# every step of the comparison. Arguments: corner, output folder, top's view, partition's view; the netlists
# are VIEW_BOUNDARY_TOP and VIEW_BOUNDARY_PORT. A shell command that fails when either level is not a pair.
view_pairing = paired=0; for level in fta_port fta_top; do \
    if [ $$level = fta_top ]; then prefix=$(VIEW_BOUNDARY_TOP); view=$(3); else prefix=$(VIEW_BOUNDARY_PORT); view=$(4); fi; \
    log=$(2)/pairing_$${level}_$(1).log; \
    LEVEL=$$level CORNER=$(1) OUT_DIR=$(2) VIEW=$$view NETLIST=$$prefix.v SPEF=$$prefix.$(1).spef PARTITION_LIB=$(4) \
      sta -threads $(VIEWS_THREADS) -no_splash -exit scripts/view_pairing.tcl > $$log 2>&1 || paired=1; \
    grep -h '^PAIRING' $$log | cut -c1-400; \
    grep -q '^PAIRING .*: pass, ' $$log || { paired=1; grep -q '^PAIRING' $$log || echo "PAIRING FAIL: no verdict in $$log"; }; \
  done; test $$paired -eq 0

.PHONY: view-boundary view-boundary-faults
view-boundary: $(foreach corner,$(VIEW_BOUNDARY_CORNERS),$(VIEW_BOUNDARY_VIEWS)/fta_top_$(corner).lib $(VIEW_BOUNDARY_VIEWS)/fta_port_$(corner).lib) ## each view's ten worst boundary paths against flat timing, setup at slow and hold at fast, within the derived tolerance, on views paired with the netlists read
	@mkdir -p $(VIEW_BOUNDARY_OUT)
	@for corner in $(VIEW_BOUNDARY_CORNERS); do \
	  $(call view_pairing,$$corner,$(VIEW_BOUNDARY_OUT),$(VIEW_BOUNDARY_VIEWS)/fta_top_$$corner.lib,$(VIEW_BOUNDARY_VIEWS)/fta_port_$$corner.lib) \
	    || { echo "VIEW BOUNDARY FAIL: the views in $(VIEW_BOUNDARY_VIEWS) were not written from $(VIEW_BOUNDARY_TOP) and $(VIEW_BOUNDARY_PORT) at $$corner, so nothing is compared"; exit 1; }; \
	done
	@status=0; for corner in $(VIEW_BOUNDARY_CORNERS); do \
	  for step in $(VIEW_BOUNDARY_STEPS); do \
	    log=$(VIEW_BOUNDARY_OUT)/$${step}_$$corner.log; \
	    STEP=$$step $(call view_boundary_settings,$$corner) sta -threads $(VIEWS_THREADS) -no_splash -exit scripts/view_boundary.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -h '^BOUNDARY' $$log | grep -v '^BOUNDARY [a-z]* \(rank\|flat\):' | cut -c1-300; \
	    if ! grep -q '^BOUNDARY \(pass\|[a-z]* \(rank\|flat\):\)' $$log; then echo "VIEW BOUNDARY FAIL: $$step at $$corner, see $$log"; status=1; fi; \
	  done; \
	done; exit $$status

# Two planted faults, after make view-boundary, at fast:
# - the partition's fast view with the hold checks of the first ranked pin into a partition 0.040 ns lower,
#   which makes the view that much optimistic there; the comparison must fail on that pin. It reads the flat
#   results of make view-boundary, which must come from the same netlists and SPEFs.
# - the other build's views (VIEW_BOUNDARY_OTHER_VIEWS: the ECO's for the frozen netlists, and the reverse)
#   with these netlists, the pairing of run views-7's first fault run; the pairing must fail at both levels,
#   and the comparison must then refuse to time.
VIEW_BOUNDARY_FAULT := build/view_boundary_fault
VIEW_BOUNDARY_OTHER_VIEWS ?= $(if $(filter %/frozen,$(VIEW_BOUNDARY_VIEWS)),$(VIEW_BOUNDARY_VIEWS:%/frozen=%/eco),$(VIEW_BOUNDARY_VIEWS:%/eco=%/frozen))
view-boundary-faults: ## the boundary comparison on a planted bad view and on views of another build, after make view-boundary
	@test -f $(VIEW_BOUNDARY_OUT)/crossing_flat_fast.txt || { echo "VIEW BOUNDARY FAIL: no flat results in $(VIEW_BOUNDARY_OUT): run make view-boundary"; exit 1; }
	@rm -rf $(VIEW_BOUNDARY_FAULT)
	@mkdir -p $(VIEW_BOUNDARY_FAULT)/other
	@cp $(VIEW_BOUNDARY_OUT)/crossing_flat_fast.txt $(VIEW_BOUNDARY_OUT)/clock_flat_fast.txt $(VIEW_BOUNDARY_OUT)/conditions_fast.tcl \
	  $(VIEW_BOUNDARY_OUT)/rank_fast.txt $(VIEW_BOUNDARY_FAULT)/
	@pin=$$(awk '$$1 == "into" { worst = ($$3 < $$4 || $$4 == "none") ? $$3 : $$4; print worst, $$2 }' $(VIEW_BOUNDARY_FAULT)/crossing_flat_fast.txt \
	  | grep -v '^none' | sort -g | head -1 | awk '{ print $$2 }'); \
	port=$${pin#*/}; echo "VIEW_BOUNDARY_FAULT: hold checks of $$port (worst through $$pin) 0.040 ns lower"; \
	python3 scripts/shift_view_check.py --view $(VIEW_BOUNDARY_VIEWS)/fta_port_fast.lib --out $(VIEW_BOUNDARY_FAULT)/fta_port_fast.lib \
	  --pin $$port --check hold --by -0.040 || exit 1; \
	$(call view_pairing,fast,$(VIEW_BOUNDARY_FAULT),$(VIEW_BOUNDARY_VIEWS)/fta_top_fast.lib,$(VIEW_BOUNDARY_FAULT)/fta_port_fast.lib) \
	  || { echo "VIEW_BOUNDARY_FAULT: the views in $(VIEW_BOUNDARY_VIEWS) were not written from $(VIEW_BOUNDARY_TOP) and $(VIEW_BOUNDARY_PORT), so nothing is compared"; exit 1; }; \
	for level in fta_port fta_top; do \
	  for role in netlist spef; do \
	    flat=$$(awk -v role=$$role '$$1 == role { print $$2 }' $(VIEW_BOUNDARY_OUT)/pairing_$${level}_fast.txt 2>/dev/null); \
	    read=$$(awk -v role=$$role '$$1 == role { print $$2 }' $(VIEW_BOUNDARY_FAULT)/pairing_$${level}_fast.txt); \
	    if [ -z "$$flat" ] || [ "$$flat" != "$$read" ]; then \
	      echo "VIEW_BOUNDARY_FAULT: the flat results in $(VIEW_BOUNDARY_OUT) come from another $$level $$role than $(VIEW_BOUNDARY_TOP) and $(VIEW_BOUNDARY_PORT)"; exit 1; fi; \
	  done; \
	done; \
	if STEP=hier $(call view_boundary_settings,fast) OUT_DIR=$(VIEW_BOUNDARY_FAULT) PARTITION_LIB=$(VIEW_BOUNDARY_FAULT)/fta_port_fast.lib \
	     sta -threads $(VIEWS_THREADS) -no_splash -exit scripts/view_boundary.tcl > $(VIEW_BOUNDARY_FAULT)/hier_fast.log 2>&1; then \
	  echo "VIEW_BOUNDARY_FAULT: the comparison passed, so it misses its fault"; exit 1; \
	elif grep '^BOUNDARY fast hold partition ' $(VIEW_BOUNDARY_FAULT)/hier_fast.log | grep -F " $$pin: " | grep -q ', OVER$$'; then \
	  echo "VIEW_BOUNDARY_FAULT: failed as it must:"; grep -h "OVER\|^BOUNDARY fast hold partition [^ ]*:" $(VIEW_BOUNDARY_FAULT)/hier_fast.log; \
	else echo "VIEW_BOUNDARY_FAULT: failed for another reason, see $(VIEW_BOUNDARY_FAULT)/hier_fast.log"; exit 1; fi
	@other=$(VIEW_BOUNDARY_FAULT)/other; \
	for file in fta_top_fast.lib fta_port_fast.lib; do \
	  test -f $(VIEW_BOUNDARY_OTHER_VIEWS)/$$file || { echo "VIEW_BOUNDARY_FAULT: no $(VIEW_BOUNDARY_OTHER_VIEWS)/$$file, so the pairing fault can't run"; exit 1; }; \
	done; \
	echo "VIEW_BOUNDARY_FAULT: the views in $(VIEW_BOUNDARY_OTHER_VIEWS) with $(VIEW_BOUNDARY_TOP) and $(VIEW_BOUNDARY_PORT)"; \
	cp $(VIEW_BOUNDARY_FAULT)/crossing_flat_fast.txt $(VIEW_BOUNDARY_FAULT)/clock_flat_fast.txt $(VIEW_BOUNDARY_FAULT)/conditions_fast.tcl \
	  $(VIEW_BOUNDARY_FAULT)/rank_fast.txt $$other/; \
	$(call view_pairing,fast,$$other,$(VIEW_BOUNDARY_OTHER_VIEWS)/fta_top_fast.lib,$(VIEW_BOUNDARY_OTHER_VIEWS)/fta_port_fast.lib); \
	for level in fta_port fta_top; do \
	  grep -q '^result fail$$' $$other/pairing_$${level}_fast.txt 2>/dev/null \
	    || { echo "VIEW_BOUNDARY_FAULT: the pairing of $$level passed on another build's view, so it misses its fault"; exit 1; }; \
	done; \
	if STEP=hier $(call view_boundary_settings,fast) OUT_DIR=$$other VIEW_LIB=$(VIEW_BOUNDARY_OTHER_VIEWS)/fta_top_fast.lib \
	     PARTITION_LIB=$(VIEW_BOUNDARY_OTHER_VIEWS)/fta_port_fast.lib \
	     sta -threads $(VIEWS_THREADS) -no_splash -exit scripts/view_boundary.tcl > $$other/hier_fast.log 2>&1; then \
	  echo "VIEW_BOUNDARY_FAULT: the comparison timed another build's views"; exit 1; \
	elif grep -q '^BOUNDARY fast hold' $$other/hier_fast.log || ! grep -q '^BOUNDARY FAIL: .* are not a pair' $$other/hier_fast.log; then \
	  echo "VIEW_BOUNDARY_FAULT: the comparison on another build's views failed for another reason, see $$other/hier_fast.log"; exit 1; \
	else echo "VIEW_BOUNDARY_FAULT: failed as it must:"; grep -h '^BOUNDARY FAIL' $$other/hier_fast.log; fi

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
# has and the other has not, fails the target. VIEW_BOUNDARY_VIEWS names the views' folder and
# VIEW_BOUNDARY_OUT the results' folder.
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

.PHONY: view-boundary view-boundary-faults
view-boundary: $(foreach corner,$(VIEW_BOUNDARY_CORNERS),$(VIEW_BOUNDARY_VIEWS)/fta_top_$(corner).lib $(VIEW_BOUNDARY_VIEWS)/fta_port_$(corner).lib) ## each view's ten worst boundary paths against flat timing, setup at slow and hold at fast, within the derived tolerance
	@mkdir -p $(VIEW_BOUNDARY_OUT)
	@status=0; for corner in $(VIEW_BOUNDARY_CORNERS); do \
	  for step in $(VIEW_BOUNDARY_STEPS); do \
	    log=$(VIEW_BOUNDARY_OUT)/$${step}_$$corner.log; \
	    STEP=$$step $(call view_boundary_settings,$$corner) sta -threads $(VIEWS_THREADS) -no_splash -exit scripts/view_boundary.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -h '^BOUNDARY' $$log | grep -v '^BOUNDARY [a-z]* \(rank\|flat\):' | cut -c1-300; \
	    if ! grep -q '^BOUNDARY \(pass\|[a-z]* \(rank\|flat\):\)' $$log; then echo "VIEW BOUNDARY FAIL: $$step at $$corner, see $$log"; status=1; fi; \
	  done; \
	done; exit $$status

# The planted fault: the partition's fast view with the hold checks of the first ranked pin into a partition
# 0.040 ns lower, which makes the view that much optimistic there; the comparison must fail on that pin. It
# reads the flat results of make view-boundary.
VIEW_BOUNDARY_FAULT := build/view_boundary_fault
view-boundary-faults: ## the boundary comparison on a planted bad view, after make view-boundary
	@test -f $(VIEW_BOUNDARY_OUT)/crossing_flat_fast.txt || { echo "VIEW BOUNDARY FAIL: no flat results in $(VIEW_BOUNDARY_OUT): run make view-boundary"; exit 1; }
	@rm -rf $(VIEW_BOUNDARY_FAULT)
	@mkdir -p $(VIEW_BOUNDARY_FAULT)
	@cp $(VIEW_BOUNDARY_OUT)/crossing_flat_fast.txt $(VIEW_BOUNDARY_OUT)/clock_flat_fast.txt $(VIEW_BOUNDARY_OUT)/conditions_fast.tcl \
	  $(VIEW_BOUNDARY_OUT)/rank_fast.txt $(VIEW_BOUNDARY_FAULT)/
	@pin=$$(awk '$$1 == "into" { worst = ($$3 < $$4 || $$4 == "none") ? $$3 : $$4; print worst, $$2 }' $(VIEW_BOUNDARY_FAULT)/crossing_flat_fast.txt \
	  | grep -v '^none' | sort -g | head -1 | awk '{ print $$2 }'); \
	port=$${pin#*/}; echo "VIEW_BOUNDARY_FAULT: hold checks of $$port (worst through $$pin) 0.040 ns lower"; \
	python3 scripts/shift_view_check.py --view $(VIEW_BOUNDARY_VIEWS)/fta_port_fast.lib --out $(VIEW_BOUNDARY_FAULT)/fta_port_fast.lib \
	  --pin $$port --check hold --by -0.040 || exit 1; \
	if STEP=hier $(call view_boundary_settings,fast) OUT_DIR=$(VIEW_BOUNDARY_FAULT) PARTITION_LIB=$(VIEW_BOUNDARY_FAULT)/fta_port_fast.lib \
	     sta -threads $(VIEWS_THREADS) -no_splash -exit scripts/view_boundary.tcl > $(VIEW_BOUNDARY_FAULT)/hier_fast.log 2>&1; then \
	  echo "VIEW_BOUNDARY_FAULT: the comparison passed, so it misses its fault"; exit 1; \
	elif grep '^BOUNDARY fast hold partition ' $(VIEW_BOUNDARY_FAULT)/hier_fast.log | grep -F " $$pin: " | grep -q ', OVER$$'; then \
	  echo "VIEW_BOUNDARY_FAULT: failed as it must:"; grep -h "OVER\|^BOUNDARY fast hold partition [^ ]*:" $(VIEW_BOUNDARY_FAULT)/hier_fast.log; \
	else echo "VIEW_BOUNDARY_FAULT: failed for another reason, see $(VIEW_BOUNDARY_FAULT)/hier_fast.log"; exit 1; fi

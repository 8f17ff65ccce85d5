# TOP LEVEL BACK END: clock tree, routing, final views, sign-off and flat timing
TOP_BACK_THREADS := 4
TOP_BACK_OPENROAD := openroad -no_splash -threads $(TOP_BACK_THREADS) -exit
# Detailed routing and the final views came after the partition's back end had finished, on 8 threads
TOP_ROUTE_THREADS := 8
TOP_ROUTE_OPENROAD := openroad -no_splash -threads $(TOP_ROUTE_THREADS) -exit
TOP_STAMPS := $(TOP_BUILD)/stamps
# The libraries that the stages source, not every file in flow/lib
TOP_BACK_FLOW := $(foreach library,kit stage checks report,flow/lib/$(library).tcl) flow/fta_top/setup.tcl \
  flow/fta_top/timing.tcl constraints/fta_top.func.sdc

.PHONY: views-port
views-port: ## copy the partition's final LEF and Liberty views into build/flow/fta_top/partition
	@test -f $(PORT_BUILD)/fta_port.lef || { echo "views-port FAIL: no final views in $(PORT_BUILD)"; exit 1; }
	mkdir -p $(PARTITION_COPY)
	cp $(PORT_BUILD)/fta_port.lef $(foreach corner,$(TOP_CORNERS),$(PORT_BUILD)/fta_port_$(corner).lib) $(PARTITION_COPY)/
	{ echo "copied $$(date -u +%FT%TZ) from $(PORT_BUILD)"; cd $(PORT_BUILD) && md5sum fta_port.lef fta_port_*.lib 8_final.gds; } \
	  > $(PARTITION_COPY)/source.txt
	@cat $(PARTITION_COPY)/source.txt
KIT_GDS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

.PHONY: TOP_FORCE cts-top route-top groute-top repair-top finish-top signoff-top flat-timing clock-figures-top
TOP_FORCE:

# A stamp holds the md5 of a stage's inputs and is rewritten only when they differ, so a stage reruns
# when the content of its inputs changes, not their dates
define top_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# One stage: its log in the build folder, its end shown if it fails, its checks and figures printed
define top_stage
	@mkdir -p $(TOP_LOGS)
	@echo "$(1): log in $(TOP_LOGS)/$(1).log"
	@$(2) > $(TOP_LOGS)/$(1).log 2>&1 || { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }
	@grep -h -E '^(CHECK|METRIC|ANTENNA|ROUTE)' $(TOP_LOGS)/$(1).log || true
endef

# CLOCK TREE
$(TOP_STAMPS)/cts.md5: $(TOP_BUILD)/3_place.odb TOP_FORCE
	$(call top_stamp,$< $(PARTITION_VIEW_FILES) flow/fta_top/clock.tcl $(TOP_BACK_FLOW),$(TOP_BACK_THREADS))

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts.md5
	@rm -f $(TOP_BUILD)/reports/4_cts.metrics
	$(call top_stage,4_cts,$(TOP_BACK_OPENROAD) flow/fta_top/clock.tcl)

# Skew, insertion delay, the partitions' balance and the SRAMs' lead, one session a corner
$(TOP_BUILD)/reports/4_cts.clock.txt: $(TOP_BUILD)/4_cts.odb scripts/measure_clock_top.tcl
	@rm -f $@.new
	@for corner in $(TOP_CORNERS); do \
	  ODB=$< CORNER=$$corner openroad -no_splash -threads $(TOP_BACK_THREADS) -exit scripts/measure_clock_top.tcl \
	    > $(TOP_LOGS)/4_cts.clock_$$corner.log 2>&1 || { tail -20 $(TOP_LOGS)/4_cts.clock_$$corner.log; exit 1; }; \
	  grep -h '^CLOCK' $(TOP_LOGS)/4_cts.clock_$$corner.log >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

cts-top: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/reports/4_cts.clock.txt ## clock trees, setup and hold repair, clock figures at every corner

# GLOBAL ROUTE
# ROUTE_OVERFLOW_LIMIT=N lets a global route with up to N overflow on to detailed routing, as a stated trial
ROUTE_OVERFLOW_LIMIT ?= 0
export ROUTE_OVERFLOW_LIMIT
$(TOP_STAMPS)/groute.md5: $(TOP_BUILD)/4_cts.odb TOP_FORCE
	$(call top_stamp,$< flow/fta_top/route.tcl flow/lib/diodes.tcl $(TOP_BACK_FLOW),$(TOP_BACK_THREADS) overflow limit $(ROUTE_OVERFLOW_LIMIT))

$(TOP_BUILD)/5_groute.odb: $(TOP_STAMPS)/groute.md5
	@rm -f $(TOP_BUILD)/reports/5_groute.metrics
	$(call top_stage,5_groute,ROUTE_STEP=global $(TOP_BACK_OPENROAD) flow/fta_top/route.tcl)

groute-top: $(TOP_BUILD)/5_groute.odb ## antenna cells at the partitions, global route with no overflow, repair

# DETAILED ROUTE
$(TOP_STAMPS)/route.md5: $(TOP_BUILD)/5_groute.odb TOP_FORCE
	$(call top_stamp,$< flow/fta_top/route.tcl flow/lib/diodes.tcl $(TOP_BACK_FLOW),$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route.md5
	@rm -f $(TOP_BUILD)/reports/5_route.metrics
	$(call top_stage,5_route,ROUTE_STEP=detailed $(TOP_ROUTE_OPENROAD) flow/fta_top/route.tcl)

route-top: $(TOP_BUILD)/5_route.odb ## global and detailed routing of the top

# REPAIR ON EXTRACTED WIRES
$(TOP_STAMPS)/repair.md5: $(TOP_BUILD)/5_route.odb TOP_FORCE
	$(call top_stamp,$< flow/fta_top/repair.tcl flow/fta_top/useful_skew.tcl eco/limit_repair.tcl flow/lib/connectivity.tcl flow/lib/diodes.tcl flow/fta_top/repair_limits.tcl flow/fta_top/extracted.tcl flow/fta_top/extract.tcl $(TOP_BACK_FLOW),$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/5_repair.odb: $(TOP_STAMPS)/repair.md5
	@rm -f $(TOP_BUILD)/reports/5_repair.metrics
	$(call top_stage,5_repair,$(TOP_ROUTE_OPENROAD) flow/fta_top/repair.tcl)

repair-top: $(TOP_BUILD)/5_repair.odb ## slew, capacitance, setup and hold repaired on the routed top's extracted wires, touched nets routed again

# FINAL VIEWS
$(TOP_STAMPS)/final.md5: $(TOP_BUILD)/5_repair.odb TOP_FORCE
	$(call top_stamp,$< flow/fta_top/finish.tcl flow/fta_top/extracted.tcl flow/fta_top/extract.tcl $(TOP_BACK_FLOW),$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final.md5
	@rm -f $(TOP_BUILD)/reports/6_final.metrics
	$(call top_stage,6_final,$(TOP_ROUTE_OPENROAD) flow/fta_top/finish.tcl)

# The partitions' GDS is merged in; without it the top stops here
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb scripts/merge_gds_top.py
	@test -f $(PARTITION_GDS) || { echo "finish-top FAIL: no partition GDS at $(PARTITION_GDS)"; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds_top.py --def $(TOP_BUILD)/6_final.def --top fta_top --out $@ \
	  --lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --lef $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(PARTITION_VIEWS)/fta_port.lef \
	  $(foreach gds,$(KIT_GDS) $(PARTITION_GDS),--gds $(gds)) > $(TOP_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_final_gds.log; exit 1; }
	@grep '^GDS' $(TOP_LOGS)/6_final_gds.log

finish-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds ## final database, DEF, netlist, parasitics and GDS with the partitions merged

# SIGN-OFF
# The whole top; the partition must have passed or been run whole first ('signoff help levels')
TOP_SIGNOFF := $(TOP_BUILD)/signoff
signoff-top: ## signoff run of the whole top into build/flow/fta_top/signoff
	@mkdir -p $(TOP_LOGS)
	signoff run signoff/fta_top.toml $(SIGNOFF_RECORD_FLAG) --out $(TOP_SIGNOFF) -j 8 > $(TOP_LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(TOP_LOGS)/signoff.log; exit $$status

# FLAT TIMING
# Each level's final netlist and parasitics, by default from its whole sign-off run; CORNER in a SPEF's
# name stands for slow or fast. Setup at slow, hold at slow and fast.
PORT_SIGNOFF ?= build/flow/fta_port/signoff
FLAT_BUILD := build/flow/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PORT_NETLIST ?= $(PORT_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_PORT_SPEF ?= $(PORT_SIGNOFF)/parasitics/CORNER.spef
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
flat-timing: ## flat timing of the whole design in OpenSTA from both levels' final netlists and parasitics
	@mkdir -p $(FLAT_BUILD)
	@status=0; for corner in slow fast; do \
	  name=$$(case $$corner in slow) echo $(FLAT_CORNER_slow);; fast) echo $(FLAT_CORNER_fast);; esac); \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	  TOP_SPEF=$$(echo '$(FLAT_TOP_SPEF)' | sed "s/CORNER/$$name/") \
	  PORT_SPEF=$$(echo '$(FLAT_PORT_SPEF)' | sed "s/CORNER/$$name/") \
	  CORNER=$$corner REPORT=$(FLAT_BUILD)/$$corner.rpt \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$$corner.log 2>&1 || status=1; \
	  grep -h '^FLAT' $(FLAT_BUILD)/$$corner.log | cut -c1-300; \
	done; exit $$status

# PICTURE
# The routed top, supplies hidden, small enough to commit
.PHONY: picture-top-routed
picture-top-routed: $(TOP_BUILD)/6_final.odb ## PNG of the routed top into doc/pictures
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$< LAYOUT_PNG=doc/pictures/fta_top_routed.png LAYOUT_HIDE_SUPPLIES=1 LAYOUT_WIDTH_PX=520 \
	  openroad -no_splash -gui -exit scripts/layout_picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1 || { tail -20 $(TOP_LOGS)/picture_routed.log; exit 1; }
	ls -la doc/pictures/fta_top_routed.png

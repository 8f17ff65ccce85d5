# PARTITION fta_port: routing, final views and sign-off
# The stamps, stage runner and build folder are those of flow_port.mk

# ROUTING
$(PORT_STAMPS)/global_route.md5: $(PORT_DIR)/6_cts.odb FORCE
	$(call content_stamp,$< flow/fta_port/route.tcl flow/fta_port/route_procs.tcl flow/lib/connectivity.tcl flow/lib/diodes.tcl $(PORT_FLOW))

$(PORT_DIR)/7_1_global_route.odb: $(PORT_STAMPS)/global_route.md5
	@rm -f $(PORT_DIR)/reports/7_1_global_route.metrics
	$(call port_stage,7_1_global_route,ROUTE_STEP=global $(PORT_OPENROAD) flow/fta_port/route.tcl)

$(PORT_STAMPS)/detail_route.md5: $(PORT_DIR)/7_1_global_route.odb FORCE
	$(call content_stamp,$< flow/fta_port/route.tcl flow/fta_port/route_procs.tcl flow/lib/connectivity.tcl flow/lib/diodes.tcl $(PORT_FLOW))

$(PORT_DIR)/7_2_detail_route.odb: $(PORT_STAMPS)/detail_route.md5
	@rm -f $(PORT_DIR)/reports/7_2_detail_route.metrics
	$(call port_stage,7_2_detail_route,ROUTE_STEP=detail $(PORT_OPENROAD) flow/fta_port/route.tcl)

$(PORT_STAMPS)/route.md5: $(PORT_DIR)/7_2_detail_route.odb FORCE
	$(call content_stamp,$< flow/fta_port/route.tcl flow/fta_port/route_procs.tcl flow/lib/connectivity.tcl flow/lib/diodes.tcl $(PORT_FLOW))

$(PORT_DIR)/7_route.odb: $(PORT_STAMPS)/route.md5
	@rm -f $(PORT_DIR)/reports/7_route.metrics
	$(call port_stage,7_route,ROUTE_STEP=hold $(PORT_OPENROAD) flow/fta_port/route.tcl)

global-route-port: $(PORT_DIR)/7_1_global_route.odb ## global route, repair and antenna diodes; stops on overflow or setup past the gate
route-port: $(PORT_DIR)/7_route.odb ## fill, detailed route, antenna rounds, then clock, slew, setup and hold repaired on the extracted wires

# The last slew and capacitance misses on the routed, extracted database: drivers resized, their nets routed again
$(PORT_STAMPS)/limits.md5: $(PORT_DIR)/7_route.odb FORCE
	$(call content_stamp,$< flow/fta_port/limits.tcl flow/fta_port/route_procs.tcl flow/lib/connectivity.tcl flow/lib/diodes.tcl $(PORT_FLOW))

$(PORT_DIR)/7_3_limits.odb: $(PORT_STAMPS)/limits.md5
	@rm -f $(PORT_DIR)/reports/7_3_limits.metrics
	$(call port_stage,7_3_limits,$(PORT_OPENROAD) flow/fta_port/limits.tcl)

limits-port: $(PORT_DIR)/7_3_limits.odb ## on the extracted wires, each driver over a slew or capacitance limit resized and setup under 0.03 ns repaired by sizing, their nets routed again

# FINAL DATABASE AND VIEWS
PORT_VIEW_CORNERS := slow typ fast
PORT_VIEWS := $(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_DIR)/fta_port_$(corner).lib)

$(PORT_STAMPS)/final.md5: $(PORT_DIR)/7_3_limits.odb FORCE
	$(call content_stamp,$< flow/fta_port/finish.tcl flow/lib/stream_gds.py $(PORT_FLOW))

$(PORT_DIR)/8_final.odb: $(PORT_STAMPS)/final.md5
	@rm -f $(PORT_DIR)/reports/8_final.metrics
	$(call port_stage,8_final,$(PORT_OPENROAD) flow/fta_port/finish.tcl)

# One session a corner
$(PORT_DIR)/fta_port_%.lib: $(PORT_DIR)/8_final.odb
	$(call port_stage,8_final_view_$*,FINISH_VIEW=$* $(PORT_OPENROAD) flow/fta_port/finish.tcl)

finish-port: $(PORT_DIR)/8_final.odb $(PORT_VIEWS) ## final database, DEF, netlist, SPEF, GDS, abstract LEF and a Liberty view a corner

# CLOCK TREE FIGURES
measure-clock-port: $(PORT_DIR)/6_cts.odb ## skew, insertion and each SRAM's clock lead at every corner, after the tree and after routing
	@mkdir -p $(PORT_DIR)/logs
	ODB=$(PORT_DIR)/6_cts.odb openroad -no_init -no_splash -threads 8 -exit scripts/measure_clock.tcl \
	  > $(PORT_DIR)/logs/measure_clock_6_cts.log 2>&1; status=$$?; \
	  grep -E '^(MEASURE_CLOCK|CLOCK|SRAM_LEAD)' $(PORT_DIR)/logs/measure_clock_6_cts.log; exit $$status
	@if [ -f $(PORT_DIR)/8_final.odb ]; then \
	  ODB=$(PORT_DIR)/8_final.odb SPEF_PREFIX=$(PORT_DIR)/8_final openroad -no_init -no_splash -threads 8 -exit \
	    scripts/measure_clock.tcl > $(PORT_DIR)/logs/measure_clock_8_final.log 2>&1; status=$$?; \
	  grep -E '^(MEASURE_CLOCK|CLOCK|SRAM_LEAD)' $(PORT_DIR)/logs/measure_clock_8_final.log; exit $$status; fi

# SIGN-OFF
signoff-port: finish-port ## the whole sign-off of the partition, into build/flow/fta_port/signoff
	signoff run signoff/fta_port.toml $(SIGNOFF_RECORD_FLAG) --out $(PORT_DIR)/signoff -j 8

# PICTURES
pictures-route-port: $(PORT_DIR)/8_final.odb ## PNG of the routed partition
	@mkdir -p $(PORT_DIR)/pictures
	LAYOUT_DB=$(PORT_DIR)/8_final.odb LAYOUT_PNG=$(PORT_DIR)/pictures/routed.png LAYOUT_WIDTH_PX=800 LAYOUT_HIDE_SUPPLIES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui scripts/layout_picture.tcl

.PHONY: global-route-port route-port limits-port finish-port measure-clock-port signoff-port pictures-route-port

# The clock measure on its planted cases: no tree at all, and bank 0's SRAM on a leaf of its bank's tree
measure-clock-faults-port: $(PORT_DIR)/5_place.odb $(PORT_DIR)/6_cts.odb ## measure_clock fails on a database without a tree and on an SRAM clocked from a leaf
	tests/cases/clock_faults.sh $(PORT_DIR)/5_place.odb $(PORT_DIR)/6_cts.odb $(PORT_DIR)/faults

.PHONY: measure-clock-faults-port

# CLOCK AND SCAN-ENABLE TREES OF A BUILD
# The partition's final database of a build folder (TREE_BUILD, build unless set), with sign-off's instance power of
# that build; the reports go to TREE_OUT (the build's report folder unless set)
TREE_BUILD ?= build
TREE_OUT ?= $(TREE_BUILD)/flow/fta_port/reports
TREE_PORT := $(TREE_BUILD)/flow/fta_port

report-clock-tree-port: ## clock tree cells by role and master, their area and sign-off power, and each gate's subtree (TREE_BUILD, TREE_OUT)
	@mkdir -p $(TREE_OUT)
	ODB=$(TREE_PORT)/8_final.odb INSTANCE_POWER=$(TREE_PORT)/signoff/power/instances.tsv OUT=$(TREE_OUT)/clock_tree.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/report_clock_tree.tcl > $(TREE_OUT)/clock_tree.log 2>&1 \
	  || { tail -5 $(TREE_OUT)/clock_tree.log; exit 1; }
	@cat $(TREE_OUT)/clock_tree.txt

report-scan-tree-port: ## scan-enable tree buffers by master, area, depth, worst transition and scan_en setup at slow, sign-off power (TREE_BUILD, TREE_OUT)
	@mkdir -p $(TREE_OUT)
	ODB=$(TREE_PORT)/8_final.odb SPEF_PREFIX=$(TREE_PORT)/8_final INSTANCE_POWER=$(TREE_PORT)/signoff/power/instances.tsv \
	  openroad -no_init -no_splash -threads 4 -exit scripts/report_scan_tree.tcl > $(TREE_OUT)/scan_tree.log 2>&1 \
	  || { tail -5 $(TREE_OUT)/scan_tree.log; exit 1; }
	@grep -h '^SCAN_TREE' $(TREE_OUT)/scan_tree.log | tee $(TREE_OUT)/scan_tree.txt

.PHONY: report-clock-tree-port report-scan-tree-port

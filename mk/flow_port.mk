# PARTITION fta_port: synthesis, floorplan, grid and placement
PORT_BUILD := build/flow/fta_port
# PORT_VARIANT=NAME builds in build/flow/fta_port_NAME, for a comparison
PORT_DIR := $(PORT_BUILD)$(if $(PORT_VARIANT),_$(PORT_VARIANT))
PORT_STAMPS := $(PORT_DIR)/stamps
PORT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
PORT_OPENROAD := FLOW_BUILD_DIR=$(PORT_DIR) openroad -no_init -threads 8 -exit

# RTL: the design file's list once it exists
PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fta_port.json"))["files"]))' 2>/dev/null)
ifeq ($(PORT_RTL),)
PORT_RTL := rtl/common/fta_pkg.sv $(filter-out rtl/common/fta_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/port/*.sv)
endif

# default: yosys's own ABC script for -D; delay: the map-based script of flow/synth, which gave
# 34% more cells and a worse placed slack (run port-abc-compare)
PORT_ABC ?= default
PORT_ABC_SCRIPT := $(if $(filter delay,$(PORT_ABC)),flow/synth/abc_delay.script)

# The ECO library serves only the ECO build, so the frozen stages do not follow it
# The partition's stages read every flow library but the ECO's and the repair-connectivity procs, which only
# the top's repair and the ECO source; a library added here reruns every partition stage
PORT_FLOW := $(filter-out flow/lib/eco.tcl flow/lib/connectivity.tcl flow/lib/diodes.tcl,$(wildcard flow/lib/*.tcl)) flow/fta_port/setup.tcl \
  constraints/fta_port.func.sdc

# A stamp holds the md5 of its stage's inputs and settings and is rewritten only when they differ,
# so a stage reruns when its inputs' content changes, not their dates
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a stage with its log in the build folder, and shows the log's end if it fails
define port_stage
	@mkdir -p $(PORT_DIR)/logs
	@echo "$(1): log in $(PORT_DIR)/logs/$(1).log"
	@$(2) > $(PORT_DIR)/logs/$(1).log 2>&1 || { tail -30 $(PORT_DIR)/logs/$(1).log; exit 1; }
	@grep -h -E '^(CHECK|METRIC|SCAN|CELLS)' $(PORT_DIR)/logs/$(1).log || true
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(PORT_STAMPS)/synth.md5: FORCE
	$(call content_stamp,$(PORT_RTL) flow/synth/synth.tcl flow/synth/abc_delay.script,$(PORT_RTL) $(PORT_ABC))

$(PORT_DIR)/1_synth.v: $(PORT_STAMPS)/synth.md5
	@mkdir -p $(PORT_DIR)/logs $(PORT_DIR)/reports
	@echo "1_synth: log in $(PORT_DIR)/logs/1_synth.log"
	@start=$$(date +%s); \
	SYNTH_TOP=fta_port SYNTH_FILES="$(PORT_RTL)" SYNTH_OUT=$@ \
	SYNTH_LIBERTY=$(PORT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_MACRO_LIBERTY="$(foreach macro,$(PORT_MACROS),$(PORT_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	SYNTH_ABC_SCRIPT="$(PORT_ABC_SCRIPT)" SYNTH_PERIOD_PS=8510 TMPDIR=/tmp \
	yosys -c flow/synth/synth.tcl > $(PORT_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(PORT_DIR)/logs/1_synth.log; exit 1; }; \
	echo "runtime_s $$(( $$(date +%s) - start ))" > $(PORT_DIR)/reports/1_synth.metrics
	@grep -h '^CELLS' $(PORT_DIR)/logs/1_synth.log

synth-port: $(PORT_DIR)/1_synth.v ## synthesise fta_port to build/flow/fta_port/1_synth.v

# FLOORPLAN AND GRID
$(PORT_STAMPS)/floorplan.md5: $(PORT_DIR)/1_synth.v FORCE
	$(call content_stamp,$< flow/fta_port/floorplan.tcl $(PORT_FLOW))

$(PORT_DIR)/2_floorplan.odb: $(PORT_STAMPS)/floorplan.md5
	@rm -f $(PORT_DIR)/reports/2_floorplan.metrics
	$(call port_stage,2_floorplan,$(PORT_OPENROAD) flow/fta_port/floorplan.tcl)

$(PORT_STAMPS)/pdn.md5: $(PORT_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/fta_port/pdn.tcl $(PORT_FLOW))

$(PORT_DIR)/3_pdn.odb: $(PORT_STAMPS)/pdn.md5
	@rm -f $(PORT_DIR)/reports/3_pdn.metrics
	$(call port_stage,3_pdn,$(PORT_OPENROAD) flow/fta_port/pdn.tcl)

floorplan-port: $(PORT_DIR)/3_pdn.odb utilization-port ## outline, banks, pins, keep-outs, scan flops and grid

utilization-port: $(PORT_DIR)/3_pdn.odb ## starting utilization against 56%
	MEASURE_DB=$< openroad -no_init -exit scripts/measure_utilization.tcl

# PLACEMENT
$(PORT_STAMPS)/global_place.md5: $(PORT_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$< flow/fta_port/place.tcl eco/scan_enable_tree.tcl $(PORT_FLOW))

$(PORT_DIR)/4_global_place.odb: $(PORT_STAMPS)/global_place.md5
	@rm -f $(PORT_DIR)/reports/4_global_place.metrics
	$(call port_stage,4_global_place,PLACE_STEP=global $(PORT_OPENROAD) flow/fta_port/place.tcl)

$(PORT_STAMPS)/place.md5: $(PORT_DIR)/4_global_place.odb FORCE
	$(call content_stamp,$< flow/fta_port/place.tcl eco/scan_enable_tree.tcl $(PORT_FLOW))

$(PORT_DIR)/5_place.odb: $(PORT_STAMPS)/place.md5
	@rm -f $(PORT_DIR)/reports/5_place.metrics
	$(call port_stage,5_place,$(PORT_OPENROAD) flow/fta_port/place.tcl)

place-port: $(PORT_DIR)/5_place.odb ## global placement, scan chains, repair and detailed placement

# SIGN-OFF BEFORE ROUTING
early-port: $(PORT_DIR)/5_place.odb ## signoff --early on the placed partition
	signoff run signoff/fta_port.toml --early $<

# CI: through global placement, where the flow's checks stop on an unconstrained endpoint, an SDC line
# that matches nothing, an illegal macro or an unconnected supply; then signoff --early on that database
ci-port: $(PORT_DIR)/4_global_place.odb ## CI flow of fta_port and signoff --early
	signoff run signoff/fta_port.toml --early $<

# PICTURES
pictures-port: $(PORT_DIR)/3_pdn.odb $(PORT_DIR)/5_place.odb ## PNGs of the grid and the placed partition
	@mkdir -p $(PORT_DIR)/pictures
	LAYOUT_DB=$(PORT_DIR)/3_pdn.odb LAYOUT_PNG=$(PORT_DIR)/pictures/floorplan.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui scripts/layout_picture.tcl
	LAYOUT_DB=$(PORT_DIR)/5_place.odb LAYOUT_PNG=$(PORT_DIR)/pictures/placed.png LAYOUT_HIDE_SUPPLIES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui scripts/layout_picture.tcl

.PHONY: synth-port floorplan-port utilization-port place-port early-port ci-port pictures-port

# CLOCK TREE
$(PORT_STAMPS)/cts.md5: $(PORT_DIR)/5_place.odb FORCE
	$(call content_stamp,$< flow/fta_port/clock.tcl eco/scan_enable_tree.tcl $(PORT_FLOW))

$(PORT_DIR)/6_cts.odb: $(PORT_STAMPS)/cts.md5
	@rm -f $(PORT_DIR)/reports/6_cts.metrics
	$(call port_stage,6_cts,$(PORT_OPENROAD) flow/fta_port/clock.tcl)

cts-port: $(PORT_DIR)/6_cts.odb ## clock tree with the SRAMs clocked ahead of it, then setup and hold repair

.PHONY: cts-port

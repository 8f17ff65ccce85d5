# TOP LEVEL, ON THE PARTITION'S ABSTRACT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

TOP_BUILD := build/flow/fta_top
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_LOGS := $(TOP_BUILD)/logs
PORT_BUILD := build/flow/fta_port
TOP_THREADS := 4
TOP_OPENROAD := openroad -no_splash -threads $(TOP_THREADS) -exit
TOP_PLACE_THREADS := 4
TOP_PLACE_OPENROAD := openroad -no_splash -threads $(TOP_PLACE_THREADS) -exit
TOP_CORNERS := slow typ fast
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The partition's database with its clock tree, whose views carry its insertion delay; else its latest
# placed database; its floorplan and grid until one exists, and the views then say so
PORT_TREE_DB = $(wildcard $(PORT_BUILD)/6_cts.odb)
PORT_PLACED_DB = $(lastword $(wildcard $(PORT_BUILD)/4_global_place.odb $(PORT_BUILD)/5_place.odb))
PORT_FLOORPLAN_DB = $(lastword $(wildcard $(PORT_BUILD)/2_floorplan.odb $(PORT_BUILD)/3_pdn.odb))
PORT_SOURCE_DB = $(or $(PORT_TREE_DB),$(PORT_PLACED_DB),$(PORT_FLOORPLAN_DB))

# The partition's views: a copy of its final views taken by make views-port, so that a later pass of the
# partition's back end moves the top only when the copy is taken again; else the abstract. PARTITION_VIEWS_DIR
# names another folder. Each make chooses afresh: a PARTITION_VIEWS inherited from a parent make must not
# decide, since make signoff exported its choice, the abstract, before views-port had taken the copy, and
# every top stage of its sub-makes then read the abstract (run make-signoff-2).
PARTITION_COPY := $(TOP_BUILD)/partition
PARTITION_VIEWS_DIR ?=
PARTITION_VIEWS = $(or $(PARTITION_VIEWS_DIR),$(if $(wildcard $(PARTITION_COPY)/fta_port.lef),$(PARTITION_COPY),$(TOP_ABSTRACT)))
export PARTITION_VIEWS
PARTITION_VIEW_FILES = $(PARTITION_VIEWS)/fta_port.lef $(foreach corner,$(TOP_CORNERS),$(PARTITION_VIEWS)/fta_port_$(corner).lib)
PARTITION_GDS ?= $(PORT_BUILD)/8_final.gds

# The top's RTL is the design's file list without the partition's, which the abstract stands for
TOP_DESIGN_JSON := designs/fta_top.json
TOP_SYNTH_FILES ?= $(if $(wildcard $(TOP_DESIGN_JSON)),$(filter-out rtl/port/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN_JSON)"))["files"]))')))

.PHONY: abstract-port synth-top floorplan-top place-top early-top pictures-top

# ABSTRACT
abstract-port: ## the partition's LEF and one Liberty view a corner, from its latest placed database
	@test -n "$(PORT_SOURCE_DB)" || { echo "abstract-port FAIL: no partition database in $(PORT_BUILD)"; exit 1; }
	mkdir -p $(TOP_ABSTRACT) $(TOP_LOGS)
	rm -f $(TOP_ABSTRACT)/*
	for view in lef $(TOP_CORNERS); do \
	  ABSTRACT_SOURCE=$(PORT_SOURCE_DB) ABSTRACT_VIEW=$$view $(TOP_OPENROAD) flow/fta_top/abstract.tcl \
	    > $(TOP_LOGS)/abstract_$$view.log 2>&1 || { tail -20 $(TOP_LOGS)/abstract_$$view.log; exit 1; }; \
	  grep "^ABSTRACT" $(TOP_LOGS)/abstract_$$view.log | cut -c1-200; \
	done
	@case "$(notdir $(PORT_SOURCE_DB))" in \
	  2_*|3_*) echo "provisional: from the partition's floorplan $(PORT_SOURCE_DB), before placement" > $(TOP_ABSTRACT)/source.txt ;; \
	  6_cts*) echo "provisional: from the partition's clock-tree database $(PORT_SOURCE_DB), wires estimated from placement" > $(TOP_ABSTRACT)/source.txt ;; \
	  *) echo "from the partition's placed database $(PORT_SOURCE_DB)" > $(TOP_ABSTRACT)/source.txt ;; \
	esac
	@cat $(TOP_ABSTRACT)/source.txt

$(TOP_ABSTRACT)/fta_port_slow.lib $(TOP_ABSTRACT)/fta_port.lef:
	$(MAKE) abstract-port

# SYNTHESIS
# The partitions are black boxes, known by their slow view
synth-top: $(TOP_BUILD)/1_synth.v ## synthesise fta_top with the partitions as black boxes

# Each stage up to placement reruns when its inputs' content changes, not their dates: a checkout laid anew
# gives every file a new date, and a placement that reran from the same inputs would be a new run
$(TOP_BUILD)/stamps/synth.md5: $(TOP_ABSTRACT)/fta_port_slow.lib FORCE
	$(call content_stamp,$(TOP_SYNTH_FILES) $(TOP_ABSTRACT)/fta_port_slow.lib flow/synth/synth.tcl flow/synth/abc_delay.script,synth)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth.md5
	@test -n "$(TOP_SYNTH_FILES)" || { echo "synth-top FAIL: no RTL files from $(TOP_DESIGN_JSON)"; exit 1; }
	mkdir -p $(TOP_LOGS)
	SYNTH_TOP=fta_top \
	SYNTH_LIBERTY=$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_MACRO_LIBERTY="$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP_ABSTRACT)/fta_port_slow.lib" \
	SYNTH_FILES="$(TOP_SYNTH_FILES)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	SYNTH_ABC_SCRIPT=flow/synth/abc_delay.script \
	SYNTH_PERIOD_PS=8510 \
	SYNTH_OUT=$@ \
	yosys -c flow/synth/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	grep "^CELLS" $(TOP_LOGS)/1_synth.log

# FLOORPLAN, POWER GRID, PLACEMENT
floorplan-top: $(TOP_BUILD)/2_pdn.odb ## top outline, partitions, SRAMs, pins, keep-outs and grid

# The floorplan places the partitions' pins' neighbours and the top's pins level with them, so it reruns
# when the partition's views change in content, as well as when the netlist or its scripts do
$(TOP_BUILD)/stamps/floorplan.md5: $(TOP_BUILD)/1_synth.v FORCE
	$(call content_stamp,$< $(PARTITION_VIEW_FILES) flow/fta_top/setup.tcl flow/fta_top/floorplan.tcl constraints/fta_top.func.sdc,$(PARTITION_VIEWS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.md5
	@rm -f $(TOP_BUILD)/reports/2_floorplan.metrics
	$(TOP_OPENROAD) flow/fta_top/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 || { tail -30 $(TOP_LOGS)/2_floorplan.log; exit 1; }
	grep "^METRIC\|^CHECK" $(TOP_LOGS)/2_floorplan.log

$(TOP_BUILD)/stamps/pdn.md5: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/fta_top/pdn.tcl flow/fta_top/setup.tcl $(foreach library,kit stage checks,flow/lib/$(library).tcl),$(TOP_THREADS))

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/stamps/pdn.md5
	@rm -f $(TOP_BUILD)/reports/2_pdn.metrics
	$(TOP_OPENROAD) flow/fta_top/pdn.tcl > $(TOP_LOGS)/2_pdn.log 2>&1 || { tail -30 $(TOP_LOGS)/2_pdn.log; exit 1; }
	grep "^METRIC\|^CHECK" $(TOP_LOGS)/2_pdn.log

place-top: $(TOP_BUILD)/3_place.odb ## place and repair the band's cells, timing and congestion reports

$(TOP_BUILD)/stamps/place.md5: $(TOP_BUILD)/2_pdn.odb FORCE
	$(call content_stamp,$< $(PARTITION_VIEW_FILES) flow/fta_top/place.tcl flow/fta_top/scan.tcl flow/fta_top/setup.tcl \
	  constraints/fta_top.func.sdc $(foreach library,kit stage checks report scan ties,flow/lib/$(library).tcl),$(TOP_PLACE_THREADS))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place.md5
	@rm -f $(TOP_BUILD)/reports/3_place.metrics
	$(TOP_PLACE_OPENROAD) flow/fta_top/place.tcl > $(TOP_LOGS)/3_place.log 2>&1 || { tail -30 $(TOP_LOGS)/3_place.log; exit 1; }
	grep "^METRIC\|^CHECK" $(TOP_LOGS)/3_place.log

# EARLY SIGN-OFF
# On the placed database where there is one, else on the synthesized netlist
TOP_EARLY_INPUT = $(or $(wildcard $(TOP_BUILD)/3_place.odb),$(TOP_BUILD)/1_synth.v)
early-top: $(TOP_BUILD)/1_synth.v ## signoff --early on the placed top, else its synthesized netlist
	signoff run signoff/fta_top.toml --early $(TOP_EARLY_INPUT)

# PICTURES
pictures-top: $(TOP_BUILD)/3_place.odb ## PNG of the placed top
	mkdir -p $(TOP_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$< LAYOUT_PNG=$(TOP_BUILD)/pictures/fta_top_placed.png LAYOUT_HIDE_SUPPLIES=1 \
	  openroad -no_splash -gui -exit scripts/layout_picture.tcl > $(TOP_LOGS)/pictures.log 2>&1 || { tail -20 $(TOP_LOGS)/pictures.log; exit 1; }
	ls -la $(TOP_BUILD)/pictures

# FLOORPLAN CHECKS
TOP_CHECK_DB = $(TOP_BUILD)/3_place.odb
.PHONY: check-floorplan-top measure-channels
check-floorplan-top: $(TOP_CHECK_DB) ## hold the placed top to its floorplan and scan targets
	LEVEL=fta_top ODB=$(TOP_CHECK_DB) openroad -no_splash -exit scripts/check_floorplan.tcl

measure-channels: $(TOP_CHECK_DB) ## widths of the plain channels between partitions, at most 40 um
	ODB=$(TOP_CHECK_DB) openroad -no_splash -exit scripts/measure_channels.tcl

# MEASURES OF BOTH LEVELS
# Hold buffers under 8% of each level's cell area, on its latest database; the static drop of each rail,
# partition and top added, under 3% once both levels have a whole sign-off run
# The latest stage is the last pattern that matches: the top's repair on extracted wires adds hold buffers
# after its routing stage, so its final database is read, not its routed one
HOLD_STAGES := place cts route repair final
HOLD_DBS = $(lastword $(wildcard $(foreach stage,$(HOLD_STAGES),$(PORT_BUILD)/*_$(stage).odb))) \
           $(lastword $(wildcard $(foreach stage,$(HOLD_STAGES),$(TOP_BUILD)/*_$(stage).odb)))
.PHONY: hold-buffers ir-sum
hold-buffers: ## hold buffers of each level under 8% of its cell area
	@test $(words $(HOLD_DBS)) -eq 2 || { echo "HOLD_BUFFERS FAIL: a database of each level is needed, found: $(HOLD_DBS)"; exit 1; }
	@status=0; for db in $(HOLD_DBS); do \
	  out=$$(ODB=$$db openroad -no_splash -exit scripts/measure_hold_buffers.tcl 2>&1); rc=$$?; \
	  echo "$$db: $$(echo "$$out" | grep '^HOLD_BUFFERS')"; [ $$rc -eq 0 ] || status=1; \
	done; exit $$status

ir-sum: ## static IR drop of each rail, partition and top added, under 3%
	python3 scripts/sum_ir_drop.py $(PORT_BUILD)/signoff/report.json $(TOP_BUILD)/signoff/report.json

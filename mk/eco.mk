# LATE KIT UPDATE BY ECO
# The frozen builds stay as make builds them; each ECO is a script on its level's frozen final database.
# These targets never build a frozen database: they stop when it is missing.
ECO_BUILD := build/eco
ECO_KIT := $(ECO_BUILD)/kit
ECO_PORT := $(ECO_BUILD)/fta_port
ECO_TOP := $(ECO_BUILD)/fta_top
ECO_THREADS := 4
ECO_OPENROAD := FLOW_HOME=$(ECO_KIT) ECO_KIT=$(ECO_KIT) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_INSTALLED_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
ECO_KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_CORNERS := slow typ fast

ECO_PORT_FROZEN := build/flow/fta_port/8_final.odb
ECO_TOP_FROZEN := build/flow/fta_top/6_final.odb
# The partition views that the frozen top was built against
ECO_TOP_FROZEN_VIEWS ?= build/flow/fta_top/partition

.PHONY: ECO_FORCE eco-kit eco-port eco-top signoff-eco-port signoff-eco-top handoff handoff-sdc handoff-sdc-faults eco-faults handoff-faults
ECO_FORCE:

# One step: its log in the level's folder, its end shown if it fails, its figures printed
define eco_step
	@mkdir -p $(2)/logs
	@echo "$(1): log in $(2)/logs/$(1).log"
	@$(3) > $(2)/logs/$(1).log 2>&1 || { tail -30 $(2)/logs/$(1).log; exit 1; }
	@grep -h -E '^(METRIC|ECO|BANNED|VIEW|CUT|KIT|GDS)' $(2)/logs/$(1).log || true
endef

# A stamp holds the md5 of its inputs and is rewritten only when they differ
define eco_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "ECO FAIL: $$file is missing"; exit 1; }; done
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# UPDATED KIT
$(ECO_KIT)/kit.json: eco/kit_update.py
	python3 eco/kit_update.py --platform $(ECO_INSTALLED_PLATFORM) --kit $(ECO_KIT_LIBS) --out $(ECO_KIT)

eco-kit: $(ECO_KIT)/kit.json ## the updated kit in build/eco/kit: dont-use list, layer RC and extraction rules

# PARTITION
# Every session reads the copy of the frozen database taken at the start, which the frozen build may
# overwrite meanwhile
ECO_PORT_OPENROAD := ECO_SOURCE=$(ECO_PORT)/frozen.odb $(ECO_OPENROAD)
# The flow libraries and the SDC that the sessions read are stamped too, so that a change such as the cell
# Liberty that kit_liberty gives runs the ECO again
ECO_PORT_FLOW := $(foreach library,kit stage checks report scan ties eco connectivity diodes,flow/lib/$(library).tcl) flow/fta_port/eco.tcl \
  eco/scan_enable_tree.tcl eco/limit_repair.tcl \
  flow/fta_port/setup.tcl constraints/fta_port.func.sdc
$(ECO_PORT)/stamps/eco.md5: $(ECO_KIT)/kit.json ECO_FORCE
	$(call eco_stamp,$(ECO_PORT_FROZEN) $< $(ECO_PORT_FLOW))

# Timing of the frozen database under the new RC, the first round (swap, repair, incremental route), its
# timing, a second and a third round of repair and route on the previous round's extracted wires, and the
# result's timing, each in a session of its own
$(ECO_PORT)/7_route.odb: $(ECO_PORT)/stamps/eco.md5
	cp $(ECO_PORT_FROZEN) $(ECO_PORT)/frozen.odb
	$(call eco_step,eco_before,$(ECO_PORT),ECO_MEASURE=before $(ECO_PORT_OPENROAD) flow/fta_port/eco.tcl)
	$(call eco_step,eco_round1,$(ECO_PORT),ECO_ROUND=1 $(ECO_PORT_OPENROAD) flow/fta_port/eco.tcl)
	$(call eco_step,eco_round1_measure,$(ECO_PORT),ECO_MEASURE=round1 $(ECO_PORT_OPENROAD) flow/fta_port/eco.tcl)
	$(call eco_step,eco_round2,$(ECO_PORT),ECO_ROUND=2 $(ECO_PORT_OPENROAD) flow/fta_port/eco.tcl)
	$(call eco_step,eco_round2_measure,$(ECO_PORT),ECO_MEASURE=round2 $(ECO_PORT_OPENROAD) flow/fta_port/eco.tcl)
	$(call eco_step,eco_round3,$(ECO_PORT),ECO_ROUND=3 $(ECO_PORT_OPENROAD) flow/fta_port/eco.tcl)
	$(call eco_step,eco_after,$(ECO_PORT),ECO_MEASURE=after $(ECO_PORT_OPENROAD) flow/fta_port/eco.tcl)

# The flow's own finish script writes the views, from the ECO's folder and with the updated kit's rules
$(ECO_PORT)/8_final.odb: $(ECO_PORT)/7_route.odb flow/fta_port/finish.tcl
	$(call eco_step,8_final,$(ECO_PORT),FINISH_SOURCE=7_route FLOW_BUILD_DIR=$(ECO_PORT) $(ECO_OPENROAD) flow/fta_port/finish.tcl)

$(ECO_PORT)/fta_port_%.lib: $(ECO_PORT)/8_final.odb
	$(call eco_step,8_final_view_$*,$(ECO_PORT),FINISH_VIEW=$* FLOW_BUILD_DIR=$(ECO_PORT) $(ECO_OPENROAD) flow/fta_port/finish.tcl)

# Function: the netlists before and after the ECO, cut at their registers, proved equal
ECO_CUT_LIBERTY := --liberty $(ECO_KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(ECO_KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  --liberty $(ECO_KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
define eco_function
	python3 eco/cut_registers.py $(1)/eco_before.v $(1)/eco_before_cut.v $(ECO_CUT_LIBERTY) $(3)
	python3 eco/cut_registers.py $(1)/eco_after.v $(1)/eco_after_cut.v $(ECO_CUT_LIBERTY) $(3)
	$(call eco_step,function,$(1),ECO_BEFORE_CUT=$(1)/eco_before_cut.v ECO_AFTER_CUT=$(1)/eco_after_cut.v ECO_TOP=$(2) TMPDIR=/tmp \
	  yosys -c eco/check_function.tcl)
	@grep -E 'Found [0-9]+ \$$equiv cells|are proven' $(1)/logs/function.log | tee $(1)/reports/function.txt
endef

$(ECO_PORT)/reports/function.txt: $(ECO_PORT)/7_route.odb eco/cut_registers.py eco/check_function.tcl
	$(call eco_function,$(ECO_PORT),fta_port,)

eco-port: $(ECO_PORT)/8_final.odb $(foreach corner,$(ECO_CORNERS),$(ECO_PORT)/fta_port_$(corner).lib) $(ECO_PORT)/reports/function.txt ## ECO of the partition's frozen database, its views and function check
	$(call eco_step,banned,$(ECO_PORT),ECO_DB=$(ECO_PORT)/8_final.odb $(ECO_OPENROAD) eco/count_banned.tcl)

# TOP
# Read against the partition's ECO views
ECO_TOP_OPENROAD := PARTITION_VIEWS=$(ECO_PORT) ECO_SOURCE=$(ECO_TOP)/frozen.odb $(ECO_OPENROAD)
ECO_PORT_VIEWS := $(ECO_PORT)/fta_port.lef $(foreach corner,$(ECO_CORNERS),$(ECO_PORT)/fta_port_$(corner).lib)

ECO_TOP_FLOW := $(foreach library,kit stage checks report eco connectivity diodes,flow/lib/$(library).tcl) flow/fta_top/eco.tcl flow/fta_top/pin_guides.tcl \
  eco/limit_repair.tcl \
  flow/fta_top/setup.tcl constraints/fta_top.func.sdc
$(ECO_TOP)/stamps/eco.md5: $(ECO_KIT)/kit.json ECO_FORCE
	$(call eco_stamp,$(ECO_TOP_FROZEN) $< $(ECO_PORT_VIEWS) $(ECO_TOP_FLOW))

# The frozen top is timed against the partition's frozen views, the ECO against its ECO views
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/eco.md5
	cp $(ECO_TOP_FROZEN) $(ECO_TOP)/frozen.odb
	$(call eco_step,eco_before,$(ECO_TOP),ECO_MEASURE=before PARTITION_VIEWS=$(ECO_TOP_FROZEN_VIEWS) ECO_SOURCE=$(ECO_TOP)/frozen.odb $(ECO_OPENROAD) flow/fta_top/eco.tcl)
	$(call eco_step,eco_round1,$(ECO_TOP),ECO_ROUND=1 $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)
	$(call eco_step,eco_round1_measure,$(ECO_TOP),ECO_MEASURE=round1 $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)
	$(call eco_step,eco_round2,$(ECO_TOP),ECO_ROUND=2 $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)
	$(call eco_step,eco_round2_measure,$(ECO_TOP),ECO_MEASURE=round2 $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)
	$(call eco_step,eco_round3,$(ECO_TOP),ECO_ROUND=3 $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)
	$(call eco_step,eco_after,$(ECO_TOP),ECO_MEASURE=after $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)

# The partitions' ECO GDS is merged in, as the top's flow merges its frozen one
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_PORT)/8_final.odb scripts/merge_gds_top.py
	$(call eco_step,6_final_gds,$(ECO_TOP),$(PYTHON_EXE) scripts/merge_gds_top.py --def $(ECO_TOP)/6_final.def --top fta_top --out $@ \
	  --lef $(ECO_KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(ECO_KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --lef $(ECO_KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(ECO_PORT)/fta_port.lef \
	  --gds $(ECO_KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(ECO_KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	  --gds $(ECO_PORT)/8_final.gds)

$(ECO_TOP)/fta_top.lef: $(ECO_TOP)/6_final.odb
	$(call eco_step,view_lef,$(ECO_TOP),ECO_VIEW=lef $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)

$(ECO_TOP)/fta_top_%.lib: $(ECO_TOP)/6_final.odb
	$(call eco_step,view_$*,$(ECO_TOP),ECO_VIEW=$* $(ECO_TOP_OPENROAD) flow/fta_top/eco.tcl)

$(ECO_TOP)/reports/function.txt: $(ECO_TOP)/6_final.odb eco/cut_registers.py eco/check_function.tcl
	$(call eco_function,$(ECO_TOP),fta_top,--liberty $(ECO_PORT)/fta_port_typ.lib)

eco-top: $(ECO_TOP)/6_final.gds $(ECO_TOP)/fta_top.lef $(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/fta_top_$(corner).lib) $(ECO_TOP)/reports/function.txt ## ECO of the top's frozen database on the partition's ECO views
	$(call eco_step,banned,$(ECO_TOP),ECO_DB=$(ECO_TOP)/6_final.odb $(ECO_OPENROAD) eco/count_banned.tcl)

# SIGN-OFF OF THE ECO BUILDS
# The banned count is the project's own check; the sign-off configurations add the updated kit's views
ECO_PORT_SIGNOFF_RUN = signoff run signoff/fta_port.eco.toml $(SIGNOFF_RECORD_FLAG) --out $(ECO_PORT)/signoff -j $(ECO_THREADS) \
  > $(ECO_PORT)/logs/signoff.log 2>&1; status=$$?; tail -40 $(ECO_PORT)/logs/signoff.log; exit $$status

signoff-eco-port: eco-port ## banned count and the whole sign-off of the partition's ECO build
	$(ECO_PORT_SIGNOFF_RUN)

# The same sign-off on the partition's ECO build as it stands, with no prerequisite: make signoff runs it after
# eco-port and beside the top's ECO build, so that no stamp of the partition's ECO is evaluated by two makes
signoff-eco-port-built:
	$(ECO_PORT_SIGNOFF_RUN)

signoff-eco-top: eco-top ## banned count and the whole sign-off of the top's ECO build
	signoff run signoff/fta_top.eco.toml $(SIGNOFF_RECORD_FLAG) --out $(ECO_TOP)/signoff -j $(ECO_THREADS) > $(ECO_TOP)/logs/signoff.log 2>&1; \
	  status=$$?; tail -40 $(ECO_TOP)/logs/signoff.log; exit $$status

# HAND-OFF
# GDS, netlist, abstract, Liberty by corner, SPEF by corner and the SDC of each mode, of each level from both
# builds; each read back by the tool that an integrator uses; the ECO's instance changes counted; and a
# manifest of every view. The top's frozen flow writes no abstract or Liberty of its own: they are written here
# from its final database and parasitics. A missing view, or one that does not load or link, fails the target,
# after every other view has been collected and read.
HANDOFF := build/handoff
HANDOFF_FROZEN_PORT := build/flow/fta_port
HANDOFF_FROZEN_TOP := build/flow/fta_top
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
# The run that made the builds and the commit of this checkout, for the manifest; the run defaults to the
# heading of the last make signoff's list of steps
HANDOFF_RUN ?= $(or $(shell sed -n '1s/^\# //p' build/signoff_steps.txt 2>/dev/null),not named)
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo no-git)

# The outlines frozen at RTL freeze, which both builds must keep
HANDOFF_OUTLINE_fta_port := 2154.72 861.84
HANDOFF_OUTLINE_fta_top := 2229.60 3953.88
HANDOFF_MACROS_fta_port := RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_MACROS_fta_top := RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_GDS_CELLS_fta_port := RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_GDS_CELLS_fta_top := fta_port RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Liberty suffixes of the kit's cells and SRAMs by corner, as the flow reads them
HANDOFF_CELL_CORNER_slow := slow_1p08V_125C
HANDOFF_CELL_CORNER_typ := typ_1p20V_25C
HANDOFF_CELL_CORNER_fast := fast_1p32V_m40C
HANDOFF_MACRO_CORNER_slow := slow_1p08V_125C
HANDOFF_MACRO_CORNER_typ := typ_1p20V_25C
HANDOFF_MACRO_CORNER_fast := fast_1p32V_m55C
HANDOFF_TECH_LEF := $(ECO_KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
# The ECO build links against the updated kit's cell LEF, which has no banned cell
HANDOFF_CELL_LEF_frozen := $(ECO_KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
HANDOFF_CELL_LEF_eco := $(ECO_KIT)/sg13g2_stdcell.lef

# The updated kit's cell LEF leaves out the banned cells, which its Liberty files keep
HANDOFF_CELLS_WITHOUT_LEF_frozen :=
HANDOFF_CELLS_WITHOUT_LEF_eco = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["banned"]))' $(ECO_KIT)/kit.json)

# LEF files of a level's cells and macros: build, level; the top adds the partition's views of the same build
handoff_lefs = $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEF_$(1)) \
  $(foreach macro,$(HANDOFF_MACROS_$(2)),$(ECO_KIT_LIBS)/sg13g2_sram/lef/$(macro).lef) \
  $(if $(filter fta_top,$(2)),$(HANDOFF)/$(1)/fta_port/fta_port.lef)
# Liberty files of a level's cells and macros as corner and file pairs
handoff_libs = $(foreach corner,$(ECO_CORNERS), \
  $(corner) $(ECO_KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(corner)).lib \
  $(foreach macro,$(HANDOFF_MACROS_$(2)),$(corner) $(ECO_KIT_LIBS)/sg13g2_sram/lib/$(macro)_$(HANDOFF_MACRO_CORNER_$(corner)).lib) \
  $(if $(filter fta_top,$(2)),$(corner) $(HANDOFF)/$(1)/fta_port/fta_port_$(corner).lib))

# Clock ports of each level, whose Liberty clock tree paths are read back against the build's insertion, and
# the hardened blocks inside as a cell and its views of the same build by corner: build, level
HANDOFF_CLOCKS_fta_port := clk
HANDOFF_CLOCKS_fta_top := clk samp_clk
handoff_block_views = $(if $(filter fta_top,$(2)),fta_port {$(foreach corner,$(ECO_CORNERS),$(corner) $(HANDOFF)/$(1)/fta_port/fta_port_$(corner).lib)})

# build, level, source folder, stage prefix of the final files, folder of the abstract, folder of the Liberty
# views. Each view copied is listed with its source in sources.txt, for the manifest; a missing one in
# missing.txt.
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@for file in $(3)/$(4).gds:$(2).gds $(3)/$(4).v:$(2).v $(5)/$(2).lef:$(2).lef \
	            $(foreach corner,$(ECO_CORNERS),$(6)/$(2)_$(corner).lib:$(2)_$(corner).lib $(3)/$(4).$(corner).spef:$(2).$(corner).spef) \
	            constraints/$(2).func.sdc:$(2).func.sdc constraints/$(2).shift.sdc:$(2).shift.sdc; do \
	  source=$${file%%:*}; \
	  if [ -f $$source ]; then \
	    cp $$source $(HANDOFF)/$(1)/$(2)/$${file##*:}; echo "view $(1)/$(2)/$${file##*:} $$source" >> $(HANDOFF)/sources.txt; \
	  else echo "$(1)/$(2): $$source" >> $(HANDOFF)/missing.txt; echo "HANDOFF MISSING $(1)/$(2): $$source"; fi; \
	done
	@if [ -f $(3)/$(4).odb ]; then echo "database $(1)/$(2) $$(md5sum < $(3)/$(4).odb | cut -c1-32)" >> $(HANDOFF)/sources.txt; \
	else echo "$(1)/$(2): $(3)/$(4).odb" >> $(HANDOFF)/missing.txt; fi
	@echo "HANDOFF $(1)/$(2): $$(ls $(HANDOFF)/$(1)/$(2) | wc -l) views"
endef

# The frozen top's abstract, written from its final database; its Liberty views are the hand-off views of
# build/views (mk/views.mk)
define handoff_top_views
	@mkdir -p $(HANDOFF)/views/$(1)
	@if [ -f $(2)/6_final.odb ]; then \
	  for view in lef; do \
	    ECO_VIEW=$$view ECO_VIEW_DB=$(2)/6_final.odb ECO_VIEW_OUT=$(HANDOFF)/views/$(1) PARTITION_VIEWS=$(3) \
	      $(ECO_OPENROAD) flow/fta_top/eco.tcl > $(HANDOFF)/views/$(1)/$$view.log 2>&1 \
	      || echo "$(1)/fta_top: the $$view view failed, see $(HANDOFF)/views/$(1)/$$view.log" >> $(HANDOFF)/missing.txt; \
	  done; \
	fi
endef

# Read-back of one level of one build: abstract and Liberty; netlist, SPEF and the functional SDC; netlist and
# the shift SDC; the Liberty views' clock tree paths against the insertion timed on the netlist, SPEF and
# functional SDC; GDS. Each session's log goes to readback/, with the drivers that have no parasitics because
# they have no wire; a level that fails is listed in unread.txt.
define handoff_read
	@mkdir -p $(HANDOFF)/readback
	@dir=$(HANDOFF)/$(1)/$(2); log=$(HANDOFF)/readback/$(1).$(2); status=0; rm -f $$log.unwired.txt; \
	HANDOFF_DESIGN=$(2) HANDOFF_OUTLINE="$(HANDOFF_OUTLINE_$(2))" HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  HANDOFF_VIEW_LEF=$$dir/$(2).lef HANDOFF_VIEW_LIBS="$(foreach corner,$(ECO_CORNERS),$(corner) $$dir/$(2)_$(corner).lib)" \
	  HANDOFF_PINS_OUT=$$log.pins.txt $(HANDOFF_OPENROAD) scripts/handoff_read_views.tcl > $$log.views.log 2>&1 || status=1; \
	for mode in func shift; do \
	  spefs=""; \
	  if [ $$mode = func ]; then spefs="$(foreach corner,$(ECO_CORNERS),$(corner) $$dir/$(2).$(corner).spef)"; fi; \
	  HANDOFF_DESIGN=$(2) HANDOFF_LEFS="$(strip $(call handoff_lefs,$(1),$(2)))" HANDOFF_LIBS="$(strip $(call handoff_libs,$(1),$(2)))" \
	    HANDOFF_CELLS_WITHOUT_LEF="$(HANDOFF_CELLS_WITHOUT_LEF_$(1))" HANDOFF_UNWIRED_OUT=$$log.unwired.txt \
	    HANDOFF_NETLIST=$$dir/$(2).v HANDOFF_PINS=$$log.pins.txt HANDOFF_SPEFS="$$spefs" HANDOFF_SDC=$$dir/$(2).$$mode.sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff_read_netlist.tcl > $$log.netlist_$$mode.log 2>&1 || status=1; \
	done; \
	$(call handoff_insertion,$(1),$(2),$$dir/$(2),$$log.insertion.log) || status=1; \
	$(PYTHON_EXE) scripts/handoff_read_gds.py --gds $$dir/$(2).gds --top $(2) --outline $(HANDOFF_OUTLINE_$(2)) \
	  $(foreach cell,$(HANDOFF_GDS_CELLS_$(2)),--cell $(cell)) > $$log.gds.log 2>&1 || status=1; \
	grep -h -E '^(HANDOFF READ|Error|Traceback)' $$log.views.log $$log.netlist_func.log $$log.netlist_shift.log \
	  $$log.insertion.log $$log.gds.log \
	  | sed 's|^|$(1)/$(2): |'; \
	if [ $$status -ne 0 ]; then echo "$(1)/$(2)" >> $(HANDOFF)/unread.txt; fi
endef

# Clock tree paths of a level's Liberty views against its insertion: build, level, prefix of the views,
# netlist, SPEF and SDC (PREFIX_CORNER.lib, PREFIX.v, PREFIX.CORNER.spef, PREFIX.func.sdc), log
handoff_insertion = HANDOFF_DESIGN=$(2) HANDOFF_CLOCKS="$(HANDOFF_CLOCKS_$(2))" HANDOFF_MACROS="$(HANDOFF_MACROS_$(2))" \
  HANDOFF_LEFS="$(strip $(call handoff_lefs,$(1),$(2)))" HANDOFF_BLOCK_VIEWS="$(call handoff_block_views,$(1),$(2))" \
  HANDOFF_VIEW_LIBS="$(foreach corner,$(ECO_CORNERS),$(corner) $(3)_$(corner).lib)" HANDOFF_NETLIST=$(3).v \
  HANDOFF_SPEFS="$(foreach corner,$(ECO_CORNERS),$(corner) $(3).$(corner).spef)" HANDOFF_SDC=$(3).func.sdc \
  $(HANDOFF_OPENROAD) scripts/handoff_read_insertion.tcl > $(4) 2>&1

# Instance list of one final database, for the ECO's change count: build, level, database
define handoff_cells
	@mkdir -p $(HANDOFF)/counts
	@COUNT_DB=$(3) COUNT_OUT=$(HANDOFF)/counts/$(1).$(2).tsv $(HANDOFF_OPENROAD) scripts/count_eco_changes.tcl \
	  > $(HANDOFF)/counts/$(1).$(2).log 2>&1 || { tail -5 $(HANDOFF)/counts/$(1).$(2).log; echo "HANDOFF FAIL: no instance list of $(3)"; exit 1; }
endef

# Plain SDC of each mode at each corner: build, level. The project's SDC counts its port budgets from a register
# clock pin that sign-off's SDC library picks; scripts/handoff_sdc_write.tcl writes that pin's arrival into the
# figures, from the level's hand-off netlist and SPEF, with the cells' Liberty that the flow and sign-off read.
# Each plain SDC is then read back on the same netlist and SPEF and its worst paths compared with the project's
# (setup at slow, hold at fast, 1 ps); the tables go to sdc_check/, a fault to sdc_faults.txt.
HANDOFF_SDC_TOLERANCE_PS := 1
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := $(ECO_CORNERS)
HANDOFF_SDC_CHECKS := slow:max fast:min
handoff_sdc_libs = $(foreach corner,$(ECO_CORNERS), \
  $(corner) $(ECO_INSTALLED_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(corner)).lib \
  $(foreach macro,$(HANDOFF_MACROS_$(2)),$(corner) $(ECO_KIT_LIBS)/sg13g2_sram/lib/$(macro)_$(HANDOFF_MACRO_CORNER_$(corner)).lib) \
  $(if $(filter fta_top,$(2)),$(corner) $(HANDOFF)/$(1)/fta_port/fta_port_$(corner).lib))

# build, level, mode, corner, SDC read, paths out, check (max or min), keys: one session of worst paths
handoff_sdc_paths = HANDOFF_DESIGN=$(2) HANDOFF_LEFS="$(strip $(call handoff_lefs,$(1),$(2)))" \
  HANDOFF_LIBS="$(strip $(call handoff_sdc_libs,$(1),$(2)))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v \
  HANDOFF_CORNER=$(4) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(2)/$(2).$(4).spef HANDOFF_SDC=$(5) HANDOFF_PATHS_OUT=$(6) \
  HANDOFF_PATH_DELAY=$(7) HANDOFF_PATH_KEYS=$(8) $(HANDOFF_OPENROAD) scripts/handoff_sdc_paths.tcl

define handoff_sdc
	@mkdir -p $(HANDOFF)/sdc_check
	@dir=$(HANDOFF)/$(1)/$(2); check=$(HANDOFF)/sdc_check/$(1).$(2); \
	database=$$(sed -n 's|^database $(1)/$(2) ||p' $(HANDOFF)/sources.txt); \
	for mode in $(HANDOFF_SDC_MODES); do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    plain=$$dir/$(2).$$mode.$$corner.sdc; \
	    if HANDOFF_DESIGN=$(2) HANDOFF_LEFS="$(strip $(call handoff_lefs,$(1),$(2)))" \
	         HANDOFF_LIBS="$(strip $(call handoff_sdc_libs,$(1),$(2)))" HANDOFF_NETLIST=$$dir/$(2).v \
	         HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$dir/$(2).$$corner.spef HANDOFF_SDC=constraints/$(2).$$mode.sdc \
	         HANDOFF_SDC_OUT=$$plain HANDOFF_SDC_SKEW_PS=$(HANDOFF_SDC_SKEW_PS) HANDOFF_SDC_SKEW_LINE=$(HANDOFF_SDC_SKEW_LINE) \
	         HANDOFF_SDC_SOURCE="Build $(1), run $(HANDOFF_RUN), commit $(HANDOFF_COMMIT): $(2).v and $(2).$$corner.spef of this hand-off, from the final database of md5 $$database." \
	         $(HANDOFF_OPENROAD) scripts/handoff_sdc_write.tcl > $$check.$$mode.$$corner.write.log 2>&1; then \
	      echo "view $(1)/$(2)/$(2).$$mode.$$corner.sdc scripts/handoff_sdc_write.tcl:constraints/$(2).$$mode.sdc" >> $(HANDOFF)/sources.txt; \
	      grep -h '^HANDOFF SDC [a-z_]*:' $$check.$$mode.$$corner.write.log | sed "s|^|$(1)/$(2) $$mode $$corner: |"; \
	    else \
	      rm -f $$plain; tail -5 $$check.$$mode.$$corner.write.log; \
	      echo "$(1)/$(2) $$mode $$corner: the plain SDC was not written, see $$check.$$mode.$$corner.write.log" >> $(HANDOFF)/sdc_faults.txt; \
	    fi; \
	  done; \
	  for pair in $(HANDOFF_SDC_CHECKS); do \
	    corner=$${pair%%:*}; side=$${pair##*:}; base=$$check.$$mode.$$corner.$$side; \
	    test -f $$dir/$(2).$$mode.$$corner.sdc || continue; \
	    if $(call handoff_sdc_paths,$(1),$(2),$$mode,$$corner,constraints/$(2).$$mode.sdc,$$base.project.tsv,$$side,) \
	         > $$base.project.log 2>&1 \
	       && HANDOFF_SDC_PLAIN=1 $(call handoff_sdc_paths,$(1),$(2),$$mode,$$corner,$$dir/$(2).$$mode.$$corner.sdc,$$base.plain.tsv,$$side,$$base.project.tsv) \
	         > $$base.plain.log 2>&1; then \
	      python3 scripts/handoff_sdc_compare.py --project $$base.project.tsv --plain $$base.plain.tsv \
	        --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --label "$(1) $(2) $$mode $$corner $$side" > $$base.txt 2>&1 \
	        || echo "$(1)/$(2) $$mode $$corner $$side: the plain SDC's paths differ, see $$base.txt" >> $(HANDOFF)/sdc_faults.txt; \
	      grep -h '^HANDOFF SDC \(pass\|FAIL\)' $$base.txt; \
	    else \
	      tail -5 $$base.project.log $$base.plain.log 2>/dev/null; \
	      echo "$(1)/$(2) $$mode $$corner $$side: a timing session failed, see $$base.project.log and $$base.plain.log" >> $(HANDOFF)/sdc_faults.txt; \
	    fi; \
	  done; \
	done
endef

handoff: ## hand-off views of both levels from the frozen and the ECO builds into build/handoff, read back, counted and listed
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@touch $(HANDOFF)/missing.txt $(HANDOFF)/unread.txt $(HANDOFF)/sources.txt $(HANDOFF)/sdc_faults.txt
	@# Every hand-off Liberty view that its database allows; a view not written is listed as missing below
	@$(MAKE) --no-print-directory -k views-handoff || true
	$(call handoff_top_views,frozen,$(HANDOFF_FROZEN_TOP),$(ECO_TOP_FROZEN_VIEWS))
	$(call handoff_level,frozen,fta_port,$(HANDOFF_FROZEN_PORT),8_final,$(HANDOFF_FROZEN_PORT),$(VIEWS)/frozen)
	$(call handoff_level,frozen,fta_top,$(HANDOFF_FROZEN_TOP),6_final,$(HANDOFF)/views/frozen,$(VIEWS)/frozen)
	$(call handoff_level,eco,fta_port,$(ECO_PORT),8_final,$(ECO_PORT),$(VIEWS)/eco)
	$(call handoff_level,eco,fta_top,$(ECO_TOP),6_final,$(ECO_TOP),$(VIEWS)/eco)
	@sed -i 's| $(HANDOFF)/views/frozen/\(fta_top[^ ]*\)$$| flow/fta_top/eco.tcl:$(HANDOFF_FROZEN_TOP)/6_final.odb|' $(HANDOFF)/sources.txt
	@if [ -s $(HANDOFF)/missing.txt ]; then echo "HANDOFF FAIL: $$(wc -l < $(HANDOFF)/missing.txt) views missing"; cat $(HANDOFF)/missing.txt; exit 1; fi
	$(call handoff_read,frozen,fta_port)
	$(call handoff_read,frozen,fta_top)
	$(call handoff_read,eco,fta_port)
	$(call handoff_read,eco,fta_top)
	$(call handoff_sdc,frozen,fta_port)
	$(call handoff_sdc,frozen,fta_top)
	$(call handoff_sdc,eco,fta_port)
	$(call handoff_sdc,eco,fta_top)
	$(call handoff_cells,frozen,fta_port,$(HANDOFF_FROZEN_PORT)/8_final.odb)
	$(call handoff_cells,eco,fta_port,$(ECO_PORT)/8_final.odb)
	$(call handoff_cells,frozen,fta_top,$(HANDOFF_FROZEN_TOP)/6_final.odb)
	$(call handoff_cells,eco,fta_top,$(ECO_TOP)/6_final.odb)
	python3 scripts/count_eco_changes.py --kit $(ECO_KIT)/kit.json --out $(HANDOFF)/eco_changes.txt \
	  --source "Run $(HANDOFF_RUN), commit $(HANDOFF_COMMIT): $(HANDOFF_FROZEN_PORT)/8_final.odb, $(HANDOFF_FROZEN_TOP)/6_final.odb and their ECO builds" \
	  --level fta_port $(HANDOFF)/counts/frozen.fta_port.tsv $(HANDOFF)/counts/eco.fta_port.tsv \
	  --level fta_top $(HANDOFF)/counts/frozen.fta_top.tsv $(HANDOFF)/counts/eco.fta_top.tsv
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --builds frozen eco --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT) \
	  --out $(HANDOFF)/manifest.csv
	@if [ -s $(HANDOFF)/unread.txt ]; then echo "HANDOFF FAIL: views that do not load or link: $$(cat $(HANDOFF)/unread.txt | xargs)"; exit 1; fi
	@if [ -s $(HANDOFF)/sdc_faults.txt ]; then echo "HANDOFF FAIL: plain SDC:"; cat $(HANDOFF)/sdc_faults.txt; exit 1; fi
	@echo "HANDOFF pass: every view of both levels from both builds in $(HANDOFF), each read back, the plain SDCs checked; manifest $(HANDOFF)/manifest.csv"

# One level of one build again, on the views that make handoff collected; the manifest is not written again
HANDOFF_SDC_BUILD ?= frozen
HANDOFF_SDC_LEVEL ?= fta_port
handoff-sdc: ## the plain SDC of one level of one build in build/handoff written and checked again (HANDOFF_SDC_BUILD, HANDOFF_SDC_LEVEL)
	@test -f $(HANDOFF)/sources.txt || { echo "HANDOFF FAIL: $(HANDOFF)/sources.txt is missing: run make handoff"; exit 1; }
	@rm -f $(HANDOFF)/sdc_faults.txt $(HANDOFF)/$(HANDOFF_SDC_BUILD)/$(HANDOFF_SDC_LEVEL)/$(HANDOFF_SDC_LEVEL).*.*.sdc
	@touch $(HANDOFF)/sdc_faults.txt
	@sed -i '\|^view $(HANDOFF_SDC_BUILD)/$(HANDOFF_SDC_LEVEL)/[^ ]* scripts/handoff_sdc_write.tcl:|d' $(HANDOFF)/sources.txt
	$(call handoff_sdc,$(HANDOFF_SDC_BUILD),$(HANDOFF_SDC_LEVEL))
	@if [ -s $(HANDOFF)/sdc_faults.txt ]; then echo "HANDOFF FAIL: plain SDC:"; cat $(HANDOFF)/sdc_faults.txt; exit 1; fi
	@echo "HANDOFF pass: the plain SDCs of $(HANDOFF_SDC_BUILD)/$(HANDOFF_SDC_LEVEL) written and checked"

# The plain SDC's planted faults, each on the partition's functional SDC at slow and on the frozen partition's
# netlist and SPEF that make handoff collected; each must fail the check. reference: the reference's late
# arrival 5 ps later, which moves every -max port delay. egress: only the fifth port delay (the -max output
# delay of iq_*) 5 ps larger, on no port of the ten worst paths, which the comparison of every port catches.
HANDOFF_SDC_FAULTS := build/handoff-sdc-faults
HANDOFF_SDC_FAULT_CASES := reference:0 egress:5
handoff-sdc-faults: ## the plain SDC's check on its planted faults (a reference and one port delay moved by 5 ps), after make handoff
	@test -f $(HANDOFF)/frozen/fta_port/fta_port.v || { echo "HANDOFF FAIL: no frozen/fta_port in $(HANDOFF): run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_SDC_FAULTS)
	@status=0; \
	for case in $(HANDOFF_SDC_FAULT_CASES); do \
	  name=$${case%%:*}; line=$${case##*:}; folder=$(HANDOFF_SDC_FAULTS)/$$name; \
	  mkdir -p $$folder/frozen/fta_port; \
	  for file in fta_port.v fta_port.slow.spef; do ln -s $(abspath $(HANDOFF))/frozen/fta_port/$$file $$folder/frozen/fta_port/$$file; done; \
	  grep '^database frozen/fta_port ' $(HANDOFF)/sources.txt > $$folder/sources.txt; \
	  if $(MAKE) --no-print-directory handoff-sdc HANDOFF=$$folder HANDOFF_SDC_SKEW_PS=5 HANDOFF_SDC_SKEW_LINE=$$line \
	       HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=slow HANDOFF_SDC_CHECKS=slow:max > $$folder/fault.log 2>&1; then \
	    echo "HANDOFF_SDC_FAULT $$name: the check passed, so it misses its fault"; status=1; \
	  elif grep -q "the plain SDC's paths differ" $$folder/sdc_faults.txt; then \
	    echo "HANDOFF_SDC_FAULT $$name: failed as it must, $$(grep -c '^HANDOFF SDC FAIL' $$folder/sdc_check/*.txt) faults; the first:"; \
	    grep -h -m1 '^HANDOFF SDC FAIL' $$folder/sdc_check/*.txt; \
	  else echo "HANDOFF_SDC_FAULT $$name: failed for another reason, see $$folder/fault.log"; status=1; fi; \
	done; \
	exit $$status

# CLOCK NETS OF THE ECO BUILDS
# Each level's clock nets in its ECO build against its frozen build (scripts/eco_clock_nets.py): pins unchanged and
# no routed length grown by more than 50 um. Run make-signoff-12's top ECO DEFs fail it (875.9 um on one leaf).
.PHONY: eco-clock-nets
eco-clock-nets: ## each level's clock nets, ECO build against frozen build: pins and routed length
	@status=0; \
	for level in fta_port:8_final fta_top:6_final; do \
	  name=$${level%%:*}; stage=$${level##*:}; \
	  python3 scripts/eco_clock_nets.py --level $$name --frozen build/flow/$$name/$$stage.def \
	    --eco $(ECO_BUILD)/$$name/$$stage.def > $(ECO_BUILD)/clock_nets_$$name.txt 2>&1 || status=1; \
	  grep -E '^(clock_|ECO CLOCK NETS)' $(ECO_BUILD)/clock_nets_$$name.txt | head -20; \
	done; \
	exit $$status

# PLANTED FAULTS
# Each must fail: the kit derived from a platform whose setRC.tcl lacks Metal4; a swap that leaves the
# mux4 cells, which the banned count catches; a swap that builds each XOR as an XNOR and the reverse, which
# the function check catches; a net whose guides are removed, which stops the route read; a register on the
# clock resized, whose clock net the clock-net check finds before routing. The swaps stop before routing, on the
# partition's frozen database.
ECO_FAULTS := $(ECO_BUILD)/faults
eco-faults: $(ECO_KIT)/kit.json ## the kit derivation, banned count, function check and clock-net check, each on its planted fault
	@rm -rf $(ECO_FAULTS)
	@mkdir -p $(ECO_FAULTS)/platform
	@for file in $(ECO_INSTALLED_PLATFORM)/*; do ln -s $$(realpath $$file) $(ECO_FAULTS)/platform/$$(basename $$file); done
	@rm $(ECO_FAULTS)/platform/setRC.tcl
	@grep -v 'layer Metal4 ' $(ECO_INSTALLED_PLATFORM)/setRC.tcl > $(ECO_FAULTS)/platform/setRC.tcl
	@status=0; \
	if python3 eco/kit_update.py --platform $(ECO_FAULTS)/platform --kit $(ECO_KIT_LIBS) --out $(ECO_FAULTS)/kit \
	     > $(ECO_FAULTS)/kit.log 2>&1; then \
	  echo "ECO_FAULT kit without Metal4: passed, so it misses its fault"; status=1; \
	else echo "ECO_FAULT kit without Metal4: failed as it must: $$(grep 'KIT FAIL' $(ECO_FAULTS)/kit.log)"; fi; \
	if ECO_FAULT=banned_entry_missing ECO_ROUND=1 ECO_STOP=swap ECO_BUILD_DIR=$(ECO_FAULTS)/banned $(ECO_OPENROAD) flow/fta_port/eco.tcl \
	     > $(ECO_FAULTS)/banned.log 2>&1; then \
	  echo "ECO_FAULT banned entry missing: passed, so it misses its fault"; status=1; \
	else echo "ECO_FAULT banned entry missing: failed as it must: $$(grep -h 'BANNED FAIL' $(ECO_FAULTS)/banned.log | head -1)"; fi; \
	if ECO_FAULT=guides_missing ECO_ROUND=1 ECO_STOP=swap ECO_BUILD_DIR=$(ECO_FAULTS)/guides $(ECO_OPENROAD) flow/fta_port/eco.tcl \
	     > $(ECO_FAULTS)/guides.log 2>&1; then \
	  echo "ECO_FAULT guides missing: the round went on, so the route read misses its fault"; status=1; \
	elif grep -q 'ECO FAIL: the global router read no routes' $(ECO_FAULTS)/guides.log; then \
	  echo "ECO_FAULT guides missing: failed as it must: $$(grep -h -o 'ECO FAIL: the global router.*' $(ECO_FAULTS)/guides.log | head -1)"; \
	else echo "ECO_FAULT guides missing: failed for another reason, see $(ECO_FAULTS)/guides.log"; status=1; fi; \
	if ECO_FAULT=clock_sink_resized ECO_ROUND=1 ECO_STOP=swap ECO_BUILD_DIR=$(ECO_FAULTS)/clock $(ECO_OPENROAD) flow/fta_port/eco.tcl \
	     > $(ECO_FAULTS)/clock.log 2>&1; then \
	  echo "ECO_FAULT clock sink resized: the round went on, so the clock-net check misses its fault"; status=1; \
	elif grep -q 'ECO FAIL: 1 clock nets would be routed again' $(ECO_FAULTS)/clock.log; then \
	  echo "ECO_FAULT clock sink resized: failed as it must: $$(grep -h -o 'ECO FAIL: 1 clock nets.*' $(ECO_FAULTS)/clock.log | head -1)"; \
	else echo "ECO_FAULT clock sink resized: failed for another reason, see $(ECO_FAULTS)/clock.log"; status=1; fi; \
	if ECO_FAULT=wrong_function ECO_ROUND=1 ECO_STOP=swap ECO_BUILD_DIR=$(ECO_FAULTS)/function $(ECO_OPENROAD) flow/fta_port/eco.tcl \
	     > $(ECO_FAULTS)/function_eco.log 2>&1 \
	   && python3 eco/cut_registers.py $(ECO_FAULTS)/function/eco_before.v $(ECO_FAULTS)/function/eco_before_cut.v $(ECO_CUT_LIBERTY) \
	   && python3 eco/cut_registers.py $(ECO_FAULTS)/function/eco_after.v $(ECO_FAULTS)/function/eco_after_cut.v $(ECO_CUT_LIBERTY); then \
	  if ECO_BEFORE_CUT=$(ECO_FAULTS)/function/eco_before_cut.v ECO_AFTER_CUT=$(ECO_FAULTS)/function/eco_after_cut.v \
	       ECO_TOP=fta_port TMPDIR=/tmp yosys -c eco/check_function.tcl > $(ECO_FAULTS)/function.log 2>&1; then \
	    echo "ECO_FAULT wrong function: the check passed, so it misses its fault"; status=1; \
	  else echo "ECO_FAULT wrong function: failed as it must: $$(grep -a 'are unproven' $(ECO_FAULTS)/function.log)"; fi; \
	else echo "ECO_FAULT wrong function: the swap itself failed, see $(ECO_FAULTS)/function_eco.log"; status=1; fi; \
	exit $$status

# PLANTED FAULT OF THE CLOCK TREE PATH READ-BACK
# On the frozen partition's final files: its slow view with the max clock tree path of clk moved by 0.020 ns,
# twice the read-back's tolerance, must fail; moved by 0.005 ns, within it, must pass
HANDOFF_FAULTS := build/handoff_faults
handoff-faults: ## the clock tree path read-back on the frozen partition's views, with a planted fault and with a move within the tolerance
	@rm -rf $(HANDOFF_FAULTS)
	@status=0; \
	for case in fault:0.020 within:0.005; do \
	  name=$${case%%:*}; dir=$(HANDOFF_FAULTS)/$$name; mkdir -p $$dir; \
	  for corner in $(ECO_CORNERS); do \
	    cp $(HANDOFF_FROZEN_PORT)/fta_port_$$corner.lib $$dir/ || status=1; \
	    ln -s $(abspath $(HANDOFF_FROZEN_PORT))/8_final.$$corner.spef $$dir/fta_port.$$corner.spef; \
	  done; \
	  ln -s $(abspath $(HANDOFF_FROZEN_PORT))/8_final.v $$dir/fta_port.v; \
	  ln -s $(abspath constraints/fta_port.func.sdc) $$dir/fta_port.func.sdc; \
	  python3 scripts/shift_clock_tree_path.py --view $$dir/fta_port_slow.lib --out $$dir/fta_port_slow.lib \
	    --side max --edge rise --by $${case##*:} || status=1; \
	  $(call handoff_insertion,frozen,fta_port,$$dir/fta_port,$$dir/insertion.log); result=$$?; \
	  grep -h 'HANDOFF READ FAIL' $$dir/insertion.log | head -2; \
	  if [ $$name = fault ] && [ $$result -eq 0 ]; then echo "HANDOFF_FAULT moved 0.020 ns: passed, so the read-back misses its fault"; status=1; \
	  elif [ $$name = fault ] && grep -q 'slow clk max positive_unate rise: view .*, over ' $$dir/insertion.log; then \
	    echo "HANDOFF_FAULT moved 0.020 ns: failed as it must"; \
	  elif [ $$name = fault ]; then echo "HANDOFF_FAULT moved 0.020 ns: failed for another reason, see $$dir/insertion.log"; status=1; \
	  elif [ $$result -ne 0 ]; then echo "HANDOFF_FAULT moved 0.005 ns: failed within the tolerance, see $$dir/insertion.log"; status=1; \
	  else echo "HANDOFF_FAULT moved 0.005 ns: passed, within the tolerance"; fi; \
	done; \
	exit $$status

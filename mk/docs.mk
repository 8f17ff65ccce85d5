# DOCUMENT TABLES AND PICTURE
# The generated tables of the integration notes and the README's picture, from the databases and reports that a
# finished make signoff left in build/. DOCS_RUN names that run as runs/index.csv lists it; the commit is the one
# that build/signoff_steps.txt names. Each table says which files it came from.
DOCS_RUN ?=
DOCS_BUILD := build/docs
DOCS_OUT := doc/generated
DOCS_COMMIT = $(shell sed -n 's/^# make signoff from \([0-9a-f]*\),.*/\1/p' build/signoff_steps.txt 2>/dev/null)
DOCS_SIGNOFF_CORNERS := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
DOCS_TOP_DB := build/flow/fta_top/6_final.odb
DOCS_PORT_DB := build/flow/fta_port/8_final.odb
DOCS_ARGS = --run $(DOCS_RUN) --commit $(DOCS_COMMIT)

# The specification's size estimates
DOCS_PARTITION_ESTIMATE := 17000
DOCS_TOP_ESTIMATE := 9000
DOCS_TOTAL_ESTIMATE := 77000

# Scan shift at 25 MHz
DOCS_SHIFT_PERIOD_NS := 40.0

.PHONY: docs-tables docs-pins docs-cells docs-clocks docs-scan docs-picture docs-check-run

docs-tables: docs-pins docs-cells docs-clocks docs-scan ## tables of doc/integration.rst from the last make signoff's build (DOCS_RUN=run name)

docs-check-run:
	@test -n "$(DOCS_RUN)" || { echo "DOCS FAIL: name the run whose build this is, DOCS_RUN=..."; exit 1; }
	@test -n "$(DOCS_COMMIT)" || { echo "DOCS FAIL: build/signoff_steps.txt names no commit"; exit 1; }
	@mkdir -p $(DOCS_BUILD)/logs $(DOCS_OUT)

# Pins and supply straps of the top, from its final database
docs-pins: docs-check-run
	ODB=$(DOCS_TOP_DB) OUT=$(DOCS_BUILD)/fta_top_pins.tsv openroad -no_splash -exit scripts/dump_pins.tcl \
	  > $(DOCS_BUILD)/logs/dump_pins.log 2>&1 || { tail -5 $(DOCS_BUILD)/logs/dump_pins.log; exit 1; }
	python3 scripts/table_pins.py --shapes $(DOCS_BUILD)/fta_top_pins.tsv --level fta_top --source $(DOCS_TOP_DB) \
	  $(DOCS_ARGS) --pins-out $(DOCS_OUT)/fta_top_pins.rst --supplies-out $(DOCS_OUT)/fta_top_supplies.rst

# Placed cells of both levels, from their final databases
docs-cells: docs-check-run
	ODB=$(DOCS_TOP_DB) OUT=$(DOCS_BUILD)/fta_top_cells.tsv openroad -no_splash -exit scripts/dump_cells.tcl \
	  > $(DOCS_BUILD)/logs/dump_cells_top.log 2>&1 || { tail -5 $(DOCS_BUILD)/logs/dump_cells_top.log; exit 1; }
	ODB=$(DOCS_PORT_DB) OUT=$(DOCS_BUILD)/fta_port_cells.tsv openroad -no_splash -exit scripts/dump_cells.tcl \
	  > $(DOCS_BUILD)/logs/dump_cells_port.log 2>&1 || { tail -5 $(DOCS_BUILD)/logs/dump_cells_port.log; exit 1; }
	python3 scripts/table_cells.py --partition $(DOCS_BUILD)/fta_port_cells.tsv --top $(DOCS_BUILD)/fta_top_cells.tsv \
	  --instances 4 --partition-estimate $(DOCS_PARTITION_ESTIMATE) --top-estimate $(DOCS_TOP_ESTIMATE) \
	  --total-estimate $(DOCS_TOTAL_ESTIMATE) --package rtl/common/fta_pkg.sv \
	  --sources $(DOCS_PORT_DB) $(DOCS_TOP_DB) $(DOCS_ARGS) --out $(DOCS_OUT)/cells.rst \
	  --reference 1.0 runs/release-1-cells/fta_port_cells.tsv runs/release-1-cells/fta_top_cells.tsv

# Clock insertion: the top's clock measure on its final database and extracted wires, one session a corner, on
# the partition's final views that the top's sign-off read; the partition's own clock measure of make signoff;
# each level's mean arrival in sign-off and the clock tree paths of the Liberty views
docs-clocks: docs-check-run
	@test -f $(PARTITION_COPY)/fta_port.lef || { echo "DOCS FAIL: no partition views in $(PARTITION_COPY)"; exit 1; }
	for corner in $(TOP_CORNERS); do \
	  ODB=$(DOCS_TOP_DB) SPEF=build/flow/fta_top/6_final.$$corner.spef CORNER=$$corner PARTITION_VIEWS=$(PARTITION_COPY) \
	    openroad -no_splash -threads 4 -exit scripts/measure_clock_top.tcl > $(DOCS_BUILD)/logs/clock_top_$$corner.log 2>&1 \
	    || { tail -5 $(DOCS_BUILD)/logs/clock_top_$$corner.log; exit 1; }; \
	done
	python3 scripts/table_clocks.py --corners $(DOCS_SIGNOFF_CORNERS) --clocks clk samp_clk \
	  --measure '$(DOCS_BUILD)/logs/clock_top_{corner}.log' --liberty 'build/handoff/frozen/fta_top/fta_top_{corner}.lib' \
	  --report build/flow/fta_top/signoff/report.json --port-measure build/flow/fta_port/logs/measure_clock_8_final.log \
	  --port-liberty '$(PARTITION_COPY)/fta_port_{corner}.lib' --port-report build/flow/fta_port/signoff/report.json \
	  $(DOCS_ARGS) --out $(DOCS_OUT)/clocks.rst

# Scan chains as the scan flush traced them
docs-scan: docs-check-run
	python3 scripts/table_scan.py --level fta_top --chains build/dft/fta_top/scan/chains.txt \
	  --flush-log build/dft/fta_top/scan/run.log --shift-period-ns $(DOCS_SHIFT_PERIOD_NS) $(DOCS_ARGS) \
	  --out $(DOCS_OUT)/scan_fta_top.rst
	python3 scripts/table_scan.py --level fta_port --chains build/dft/fta_port/scan/chains.txt \
	  --flush-log build/dft/fta_port/scan/run.log --shift-period-ns $(DOCS_SHIFT_PERIOD_NS) $(DOCS_ARGS) \
	  --out $(DOCS_OUT)/scan_fta_port.rst

# The merged GDS, so that the partitions' contents show; the top's TopMetal2 straps (134/0) and their vias
# (133/0) cover the whole die and are left out
# DOCS_PICTURE names the PNG, so that a later release's picture does not replace an earlier one's
DOCS_PICTURE ?= doc/pictures/fta_top_gds.png
docs-picture: ## PNG of the routed top's merged GDS into doc/pictures (KLayout in batch; DOCS_PICTURE)
	@test -n "$$PYTHON_EXE" || { echo "DOCS FAIL: PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	@mkdir -p doc/pictures
	$$PYTHON_EXE scripts/gds_picture.py --gds build/flow/fta_top/6_final.gds --out $(DOCS_PICTURE) \
	  --width 520 --hide 134/0 133/0
	@ls -la $(DOCS_PICTURE)

# The area of the top where run make-signoff-5's repair left 2 TopMetal1 short markers (u_port1's first VSS and
# VDD straps, x 85.52 to 99.52 um, y 1317.18 to 1318.82 um), from the repaired database with the router's markers
# and from the merged GDS, into runs/pictures (runs/top-markers-1.rst)
MARKERS_AREA := 60 1300 125 1336
MARKERS_LAYERS := Metal5 TopVia1 TopMetal1
.PHONY: markers-pictures
markers-pictures: ## PNGs of the top's former marker area from 5_repair.odb and the merged GDS into runs/pictures
	@test -n "$$PYTHON_EXE" || { echo "DOCS FAIL: PYTHON_EXE, the Python with the klayout module, is not set"; exit 1; }
	@mkdir -p runs/pictures $(DOCS_BUILD)/logs
	QT_QPA_PLATFORM=offscreen AREA_DB=build/flow/fta_top/5_repair.odb AREA_PNG=runs/pictures/top-markers-repair.png \
	  AREA_UM="$(MARKERS_AREA)" AREA_LAYERS="$(MARKERS_LAYERS)" openroad -gui -no_splash -exit scripts/area_picture.tcl \
	  > $(DOCS_BUILD)/logs/markers_repair.log 2>&1 || { tail -5 $(DOCS_BUILD)/logs/markers_repair.log; exit 1; }
	@grep '^PICTURE' $(DOCS_BUILD)/logs/markers_repair.log
	$$PYTHON_EXE scripts/gds_area_picture.py --gds build/flow/fta_top/6_final.gds --cell fta_top --area $(MARKERS_AREA) \
	  --layers $(MARKERS_LAYERS) --box 85.52 1317.18 89.52 1318.82 --box 95.52 1317.18 99.52 1318.82 \
	  --out runs/pictures/top-markers-gds.png

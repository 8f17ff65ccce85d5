Placed cells of release 1.0
===========================

Generated: ``fta_port_cells.tsv`` and ``fta_top_cells.tsv`` were written by ``scripts/dump_cells.tcl`` (kind,
instances, area in um2) from the final databases of make-signoff-8 pass 6 (commit 8f83fba), the build of release
1.0: the partition's ``8_final.odb`` (md5 bc56b630) and the top's ``6_final.odb`` (md5 0cf300e9), on 2026-12-23.
``scripts/table_cells.py --reference`` reads them for the cells table's 1.0 columns. Do not edit them.

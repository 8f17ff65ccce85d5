Placed cells of release 1.1
===========================

Generated: ``fta_port_cells.tsv`` and ``fta_top_cells.tsv`` were written by ``scripts/dump_cells.tcl`` (kind,
instances, area in um2) through ``make docs-cells DOCS_RUN=make-signoff-10`` at commit 769b400 from the final
databases of run make-signoff-10 (commit 698befb), the build of release 1.1: the partition's ``8_final.odb``
(md5 19db4386) and the top's ``6_final.odb`` (md5 b93141cc), on 2026-12-24. scripts/dump_cells.tcl is the same
at 698befb and 769b400. ``scripts/table_release_compare.py`` reads them for the README's table. Do not edit them.

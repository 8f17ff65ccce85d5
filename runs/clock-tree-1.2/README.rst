Run clock-tree-1.2: the partition's clock tree of release 1.2
=============================================================

Generated: ``fta_port_clock_tree.txt`` was written by ``scripts/report_clock_tree.tcl`` through
``make report-clock-tree-port TREE_BUILD=<the build folder of run gated-build-1>`` on 2026-12-24, from the final
partition database of run gated-build-1's pass 2 (commit cbaf941: ``8_final.odb``, md5 a48591ad) and that run's
sign-off instance power (``signoff/power/instances.tsv``, md5 38079d86). Do not edit it. Run clock-tree-1.1 gives
release 1.1's tree by the same script.

- The tree holds 1,285 cells and 27,776.6 um2: 1,247 buffers (26,604.5 um2), no dummy load and 38 clock gates
  (1,172.1 um2). Release 1.1's held 1,210 cells and 29,333.4 um2, of which 195 dummy loads (2,389.6 um2).
- Its power at sign-off is 4.5136 mW against release 1.1's 9.3918 mW (-4.878 mW, -52%). The 844
  ``sg13g2_buf_8`` take 2.4954 mW (release 1.1: 869, 7.9079 mW): most of them now sit below gates whose enables
  are low on most cycles of the workload.
- The leaves are ``sg13g2_buf_4`` (372 cells); 28 ``sg13g2_buf_16`` remain where the route stage sized a slow
  clock buffer up (release 1.1: 135).
- The 38 gates clock 3,603 of the 4,169 registers; 566 hang on no gate (release 1.1: 1,619 behind 10 gates, 2,550
  on none).

Generated: ``fta_port_scan_tree.txt`` was written by ``scripts/report_scan_tree.tcl`` through ``make
report-scan-tree-port`` on the same database, its SPEFs and instance power. The frozen partition's scan-enable
tree holds 606 buffers and 6,334.1 um2 (514 ``sg13g2_buf_2``, 64 ``sg13g2_buf_4``, 19 ``sg13g2_buf_8``), against
release 1.1's 604 buffers and 16,063 um2 with 514 ``sg13g2_buf_8`` (run scan-tree-size-1); its worst transition at
slow is 0.554 ns, and ``scan_en`` reaches the scan flops with 0.492 ns of setup slack at slow and the clock gates
with 0.687 ns. It draws 0.0002 mW, all leakage: ``scan_en`` is constant in the workload.

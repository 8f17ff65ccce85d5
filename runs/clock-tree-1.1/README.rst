Run clock-tree-1.1: the partition's clock tree of release 1.1
=============================================================

Generated: ``fta_port_clock_tree.txt`` was written by ``scripts/report_clock_tree.tcl`` through
``make report-clock-tree-port TREE_BUILD=<the build folder of make-signoff-10>`` on 2026-12-24, from the final
partition database of run make-signoff-10 (commit 698befb, release 1.1: ``8_final.odb``, md5 19db4386) and that
run's sign-off instance power (``signoff/power/instances.tsv``, md5 8b65af6d). Do not edit it.

The script walks the clock from the ``clk`` port through buffers, inverters and clock gates, and sorts each cell on
a clock net by role: ``buffer`` (drives a clock net), ``dummy_load`` (a buffer or inverter whose output is
unconnected, added by the tree builder to balance loads), ``gate`` (``sg13g2_slgcp_1``). Power is sign-off's at
the typical corner on the workload's activity; a cell's switching power is that of the net it drives.

- The tree holds 1,210 cells and 29,333.4 um2: 1,005 buffers (26,635.4 um2), 195 dummy loads (2,389.6 um2) and 10
  clock gates (308.4 um2).
- Its power is 9.3918 mW, which equals sign-off's ``clock_power_mw`` of that run (9.3918 mW). The buffers take
  9.0898 mW, of which the 869 ``sg13g2_buf_8`` take 7.9079 mW; the dummy loads 0.2819 mW; the gates 0.0202 mW.
- The 10 gates clock 1,619 of the 4,169 registers: the record queue's five places (249 registers each, 65 to 71
  buffers below each gate), the four banks' read-data capture registers (64 each, 29 buffers) and the
  configuration registers (118, 51 buffers). 2,550 registers hang on no gate.

The same target reports release 1.2's build once sign-off has run on it (``make report-clock-tree-port``).

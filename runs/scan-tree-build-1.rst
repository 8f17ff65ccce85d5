Run scan-tree-build-1: scan_en's tree built for arrival on the frozen partition
===============================================================================

The frozen partition of make-signoff-8 (``build/flow/fta_port/8_final.odb``, md5 bc56b630, built at commit
1f1a9c6) was read under the updated kit at the RC corners by ``scripts/trial_scan_en_build.tcl`` on 4 threads,
on 2026-12-23, ending at 06:29 UTC. The script ran ``eco/scan_enable_tree.tcl`` as committed at 39be722 and
wrote no database. Timing is on placement estimates at the slow corner, before the ECO's swap and repair, so
the design's worst path includes the unrepaired misses of the new RC.

::

  TRIAL before scan_en_worst -0.433 all_worst -0.433 tns -79.880
  SCAN_TREE scan_en: 735 buffers and 5 diodes removed, 601 added (85 sg13g2_buf_16, 513 sg13g2_buf_8, 2 sg13g2_buf_1, 1 sg13g2_buf_4); root input8793 sg13g2_buf_16
  max displacement          112.0 u
  ECO legalised 602 new or resized cells, 21687 locked
  TRIAL rebuilt scan_en_worst 0.391 all_worst -0.231 tns -8.320

- The frozen tree has 735 buffers behind the port's input buffer and 5 antenna diodes on its nets. It drives 10
  clock-gate ``SCE`` pins and 4,169 register pins.
- The new tree has 601 buffers: 1 level to the clock gates, 4 levels to the registers, each group at most 8
  loads. ``scan_en``'s worst setup at slow goes from -0.433 ns to +0.391 ns, a gain of 0.824 ns.
- Worst path after the rebuild (``rebuilt.rpt``): input buffer 0.160 ns, then four levels of 0.517, 0.895, 0.291
  and 0.288 ns to ``g_bank[3].u_bank.rd_data[54]``. The second level drives 0.383 pF of mostly wire; it is the
  slowest stage.
- The design's worst path after the rebuild, -0.231 ns, is not on ``scan_en``. The ECO's repair mends such paths
  after this step.
- The limit violators after the rebuild (``drv.rpt``) are 9 slew pins, 1 fanout pin and 1 capacitance pin, none on
  the new tree's nets. The ECO's ``repair_design`` and limit step follow in the same round.

Not run here: the swap, the repair, the route and extraction. Those figures come from the ECO in make-signoff-8's
fifth pass.

Run scan-tree-size-1: the partition's scan-enable tree sized to its load
=========================================================================

Release 1.1's partition builds ``scan_en``'s tree at placement (``eco/scan_enable_tree.tcl``, called from
``flow/fta_port/place.tcl``) and sized each buffer by about 10 fF of load a unit of drive. That rule, written for
the ECO's arrival under the updated kit, gave mostly ``sg13g2_buf_8`` and ``sg13g2_buf_16``. Since commit e7e2554
the frozen placement sizes each buffer as the smallest whose rising output transition at slow stays within
0.2 ns from a 0.33 ns input. From the kit's slow Liberty that is at most 29, 58, 114 and 233 fF for
``sg13g2_buf_1``, ``buf_2``, ``buf_4`` and ``buf_8``, and ``buf_16`` above. The ECO keeps its own rule.

``scripts/report_scan_tree.tcl`` (``make report-scan-tree-port`` on a build's final database) gave the figures
below, on 2026-12-24. Release 1.1's are from make-signoff-10's final partition (commit 698befb, ``8_final.odb``
md5 19db4386) with that run's SPEF and sign-off instance power. The trial's are from run flow-trial-1 (release
1.1's RTL with this flow, 4 threads) on placement estimates, against the same stages of release 1.1's flow rebuilt
in the same way (``PORT_VARIANT=base11``, bit for bit make-signoff-10's up to ``6_cts.odb``).

Release 1.1, final database::

  SCAN_TREE master sg13g2_buf_1       2 buffers       14.5 um2
  SCAN_TREE master sg13g2_buf_16     86 buffers     3901.0 um2
  SCAN_TREE master sg13g2_buf_2       1 buffers        9.1 um2
  SCAN_TREE master sg13g2_buf_4       1 buffers       14.5 um2
  SCAN_TREE master sg13g2_buf_8     514 buffers    12123.8 um2
  SCAN_TREE total 604 buffers 16062.9 um2: input buffer input10209 (sg13g2_buf_16) and 603 behind it; 4179 sink pins, 0 antenna diodes
  SCAN_TREE depth (buffers from the port: sink pins) 2: 8, 3: 2, 5: 2121, 6: 2048
  SCAN_TREE worst transition at slow 0.579 ns at g_bank[0].u_bank.u_capture_gate.u_cell/SCE
  SCAN_TREE setup at slow to the scan flops (4169 pins), worst: slack 0.817 ns, arrival 9.416 ns at g_bank[1].u_bank.dout_valid$_DFF_PN0_/SCE
  SCAN_TREE setup at slow to the clock gates (10 pins), worst: slack 0.598 ns, arrival 8.243 ns at u_queue.g_place[1].u_gate.u_cell/SCE
  SCAN_TREE power 0.0005 mW over 604 buffers (build/flow/fta_port/signoff/power/instances.tsv)

==============================================  ==================  ==================
figure                                          release 1.1 flow    flow-trial-1
==============================================  ==================  ==================
buffers at 5_place, input buffer included       603                 602
``sg13g2_buf_1`` / ``buf_2`` / ``buf_4``        3 / 0 / 1           4 / 512 / 65
``sg13g2_buf_8`` / ``buf_16``                   513 / 86            19 / 2
tree area at 5_place (um2)                      16,037.5            6,156.3
worst transition at slow, 5_place (ns)          0.758               0.611
scan_en setup at slow, 6_cts, to flops (ns)     +0.602              +0.453
scan_en setup at slow, 6_cts, to gates (ns)     +0.617              +0.518
==============================================  ==================  ==================

- The tree keeps its shape (4 levels of at most 8 loads to the 4,169 flops, 1 to the 10 gates) and gives back
  9,881 um2 at placement, 2.4% of the partition's cell area there (424,125 to 414,244 um2).
- ``scan_en``'s paths are timed in the functional mode only: its SDC leaves ``scan_en`` free with the north
  edge's 5.0 ns input budget, and the shift mode holds it at 1 by case analysis. After the clock tree the worst
  path to a flop loses 0.149 ns and the worst to a clock gate 0.099 ns, on estimates. The tree's own arrival at the
  flops barely moves (9.467 against 9.489 ns at the worst flop); most of the loss is the capture clock of that flop.
- The worst transition on the tree stays under the flow's 1.0 ns, at the input of a second-level buffer.

Scan enable and test mode in the power run
------------------------------------------

Sign-off's power step (``signoff/power/power.tcl`` and ``power.log`` of make-signoff-10) reads the final
database, the typical SPEF and the port loads, then sources ``signoff/activity/activity.tcl``. That file sets an
activity on every port and every pin, from a simulation of the locked bench's workload on the final netlist
(21,206 cycles); the power step then lists every pin whose activity was not set by it, and that list
(``unannotated.txt``) is empty. The bench ties ``scan_en`` and ``test_mode`` to 0, so both ports, and every net of
the scan-enable tree, carry ``{0 0}``: no toggle, duty 0. The same holds at the top. The tree's 604 buffers
therefore draw 0.0005 mW in release 1.1, all of it leakage, and sizing the tree changes area and leakage only.

No ``set_case_analysis`` is needed for this, and none is in the functional SDC: there ``scan_en`` and ``test_mode``
stay free on purpose, so that the flow and sign-off time the enable's paths at the functional clock.

Not run here: sign-off of a routed database with the new tree; the ECO's tree, which keeps its own sizing.

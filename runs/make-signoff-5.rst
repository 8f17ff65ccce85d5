make-signoff-5: make signoff beside the lock, with the top's antenna and ECO fixes
================================================================================

This record holds the trials that led to commits a1cd728 and ce3e548, then the ``make signoff`` run at
ce3e548, in which all 16 steps passed.

Trials of the second top ECO round (commit a1cd728)
---------------------------------------------------

Each trial reran the top ECO's second round (``ECO_ROUND=2 ... flow/fta_top/eco.tcl``, 4 threads) on a copy of
run make-signoff-4's first-round database, with that run's updated kit and the
partition's ECO views. In make-signoff-4 the round had stopped on ``[ERROR RSZ-0074] Failed to build tree from
global routes for pin 'fanout1328/X' and net 'net1327' ... found route to 1 pins, expected 4``.

- ``estimate_parasitics -placement`` and the SPEFs read again, before the router's incremental start:
  ``repair_design`` stopped on ``EST-0104 inconsistent parasitics state``. The same after the incremental start.
- The same estimate after the swap and its legalisation, just before ``repair_design``: RSZ-0074 again, same net.
- ``set_dont_touch`` on ``net1327`` and the repair run again: RSZ-0074 again. The same with its driver
  ``fanout1328`` held too: RSZ-0074 again.
- A retry with ``-sequence unbuffer,sizeup,swap -skip_last_gasp``: RSZ-0074 again, after iteration 0.
- A retry with ``-sequence sizeup,swap -skip_last_gasp`` (the moves of the top's own repair stage): the round
  completed, rc 0. Setup -0.082 ns on the flow's estimate after repair, 6 cells resized, 13 nets routed again, 0
  antenna nets, 0 router violations, no banned instance left. This retry is commit a1cd728
  (``eco_repair_timing`` in flow/lib/eco.tcl). The moves of the first try before the error stay.

Trial top-antenna-1: a diode at each new gate on a partition's net (not landed)
-------------------------------------------------------------------------------

A copy of run top-limits-2's clone (commit db016f6 plus the trial) reran the top's repair
stage from that run's 5_route (``make -o build/flow/fta_top/5_route.odb repair-top``, 8 threads, 1,734 s). The
trial put a diode at the place of each cell that a repair round added on a net that a partition drives, before
the touched nets were routed again, and allowed three diode rounds in place of two.

- Round 1: 62 such diodes, 0 antenna nets after routing, 9 router markers; round 2: 31 diodes, 0 antenna nets,
  11 router markers. Flow figures at the end: setup +0.140 ns, hold +0.050 ns, 286 hold cells (1.12%).
- The 11 markers are TopMetal1 shorts over ``u_port1`` at its supply pins (VSS at x 85.52 to 89.52 um, VDD at
  95.52 to 99.52 um, each running y 918 to 1,758 um). One named net, ``net4476``, runs between two wire buffers
  in the west strip (8.64, 892.08 um and 25.92, 1,122.66 um) but detours over ``u_port1``: Metal5 along the band
  to x 109.9 um, TopMetal1 up to y 998.0 um, then TopMetal1 west along y 998.0 um across both supply pins. The
  incremental global route of round 1 ended with GRT-0115 (routing finished with congestion), as in
  top-limits-2. The diodes were legalised from the gates' own places in the full band and west strip, moved their
  neighbours, and more nets were routed again there.
- A search for free sites instead (on top-limits-2's repaired database, fill removed) found none within 20 um of
  the two failing buffers; the band's ten rows held 13 gaps of at least 1.44 um (the diode's width), 325 um in
  all. The diode approach was dropped.

A third trial put ``repair_antennas -jumper_only`` on the global routes of the two failing nets (their wires
removed) of top-limits-2's repaired database: it reported the 2 violations and printed no insertion, and the detailed
route then stopped on ``DRT-0206 checkConnectivity error``. Not landed.

Trial top-antenna-2: larger input gates for the buffers still over the rule (commit ce3e548)
--------------------------------------------------------------------------------------------

On run top-limits-2's repaired database with its fill removed (a scratch copy, 8 threads), the
procs of commit ce3e548's repair stage ran the passes that the stage runs after its diode rounds:

- Pass 1: ``wire4768/A`` over the rule by 2.45 (sg13g2_buf_4 to sg13g2_buf_16) and ``wire4756/A`` by 1.74
  (sg13g2_buf_4 to sg13g2_buf_8); 62 cells moved by the legaliser and their nets routed again. Then 1 antenna
  net: ``port_rma_tdata[230]`` at ``wire4764/A``, 248.51, a buffer that the pass had moved.
- Pass 2: ``wire4764/A`` to sg13g2_buf_8 (1.24 over); 32 cells moved. Pass 3: ``wire4751/A`` to sg13g2_buf_8
  (2.04 over); 2 cells moved.
- After pass 3: 0 antenna nets and 0 router markers.

The stage allows five passes. The trial ran after fill removal on a database saved after the stage's last
extraction, not inside the stage, so the run below is the test of the stage itself.

Run make-signoff-5
------------------

``make signoff`` at commit ce3e548, started at 02:16:19Z, in a checkout placed beside the locked limits: in the
folder where ``signoff lock`` looks for them (``signoff help project``, section lock), so that each level's
sign-off compared them. Its build/ was a link to an empty folder on the scratch disk. To repeat the run, clone the
repository at that place, link or create build/, set ``PDK_ROOT`` and ``PYTHON_EXE`` as for CI, and run ``make
signoff``; a clone elsewhere runs too, but every sign-off then reports ``lock`` not applicable (run
make-signoff-4). The checkout was cloned at commit 6c18256 at 01:03Z and
``make finish-port`` built the partition there from an empty build folder (01:05Z to 01:50Z). Commits a1cd728,
ce3e548 and their records change no input of the partition's stages, so after ``git pull`` the content stamps
held them current and ``finish-port`` took 2 s. Every top stage and both ECO builds ran from scratch in this run.
The top's ECO build was started by hand at 04:08:39Z (``make eco-top``, the target that ``signoff-eco-top``
needs), once ``finish-top`` and the partition's ECO views had been written; it ended rc 0 at about 05:03Z, before
the last steps began, and ``signoff-eco-top`` found its stages current and ran only the target's banned count
again. The run's list, as build/signoff_steps.txt holds it::

    # make signoff from ce3e548, started 2026-12-22T02:16:19Z
    PASS finish-port 2 s
    PASS views-port 0 s
    PASS signoff-port 2787 s
    PASS antenna-strict-port 643 s
    PASS measure-clock-port 107 s
    PASS finish-top 6561 s
    PASS signoff-top 2874 s
    PASS signoff-eco-port 5967 s
    PASS antenna-strict-top 1260 s
    PASS measure-channels 2 s
    PASS hold-buffers 5 s
    PASS dft-checks 695 s
    PASS flat-timing 176 s
    PASS ir-sum 0 s
    PASS signoff-eco-top 2680 s
    PASS handoff 63 s
    # ended 2026-12-22T06:14:57Z, 0 of 16 steps failed

The partition is the same as in run port-limits-1: its LEF (md5 434123f9...) and final netlist (0d11b365...)
are byte for byte those of that run, and the top's stages up to its detailed route repeat run top-limits-2
(same partition views, same scripts; the repair stage's first round gives the same counts).

Partition
---------

- ``signoff-port`` PASS (2,787 s): ``SIGNOFF PASS fta_port: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``. Lock 2 of 2, electrical 19 of 19, slack 36 of 36 (setup_slack_ns 0.084878, hold_slack_ns
  0.079354), antenna 1 of 1, IR 2 of 2, LVS 10 of 10, DRC 3 of 3 items (2,782 s), record 19 of 19.
- Its limit stage (7_3_limits): 1 pin over before, 1 cell resized, 6 nets routed again, 0 after; flow setup
  +0.023 ns, hold +0.041 ns at fast.
- ``antenna-strict-port`` PASS (643 s): 0 nets over 200. ``measure-clock-port`` PASS (107 s): on the final
  database at slow, insertion 2.161 to 2.667 ns, skew 0.505 ns over 4,169 registers; each SRAM's clock leads its
  bank by 1.657 ns or more.

Top
---

- ``finish-top`` PASS (6,561 s): placement setup +0.302 ns; global route 14.98% usage, 0 overflow, 522 diodes
  beside partition inputs, 490 beside gates that the partitions drive, 88 beside SRAM inputs; detailed route 0
  markers, 0 antenna nets. Repair round 1: 338 cells added, resized or moved, 643 nets routed again, 0 antenna
  nets, 2 router markers, setup +0.131 ns, hold +0.049 ns, 58 pins over the flow's limits. Round 2: 122 cells,
  157 nets; after the diode rounds the larger-gate passes swapped ``wire4768`` to sg13g2_buf_16 and ``wire4756``
  to sg13g2_buf_8 (62 cells moved), then ``wire4764`` (32 moved), then one more buffer to sg13g2_buf_8 (2
  moved), as in trial top-antenna-2; 0 antenna nets, 2 router markers (TopMetal1 at ``u_port1``'s supply pins,
  named on ``g_edge[0].u_edge.port_reg_rdata[15]``). End of stage: setup +0.129 ns, hold +0.049 ns at fast,
  19,072 cells, 417,403 um2, 287 hold cells (1.12%), 35 pins over the flow's limits. The finish stage's own
  timing reads -0.095 ns at slow on the paths through the partitions and +0.129 ns on the top's own paths.
- ``signoff-top`` PASS (2,874 s): ``SIGNOFF PASS fta_top: 31 passed; not applicable: frozen, rebuilt, faults``.
  Lock 2 of 2, antenna 1 of 1, electrical 19 of 19, slack 36 of 36 (setup_slack_ns 0.27665, hold_slack_ns
  0.071559), IR 2 of 2, LVS 11 of 11, DRC 3 of 3 items (2,867 s), levels 1 of 1, record 16 of 16; power 129.59 mW,
  cell_area_um2 424,210.
- ``antenna-strict-top`` PASS (1,260 s): no net over 220 and no marker of another rule; 1 net over 200, worst
  200.2.
- ``measure-channels`` PASS: 37.80 um between ``u_port0`` and ``u_port1`` and between ``u_port2`` and ``u_port3``
  (at most 40 um). ``hold-buffers`` PASS: the partition 1,231 cells, 4.23% of 475,540 um2; the top 287 cells,
  4,687 of 417,403 um2, 1.12%.
- ``dft-checks`` PASS (695 s): the partition's 4 chains and the top's 18 flush; the four-state runs pass.

Both levels
-----------

- ``flat-timing`` PASS (176 s): 111,244 instances; setup +0.112 ns and hold +0.149 ns at slow, hold +0.047 ns at
  fast; 0 failing endpoints inside, in the top and across; 907 drivers with no load left unannotated.
- ``ir-sum`` PASS: VDD 0.080% + 0.185% = 0.265%, VSS 0.115% + 0.286% = 0.401%, each under 3%.

ECO builds
----------

- Partition (``signoff-eco-port`` PASS, 5,967 s): 919 banned instances swapped to 0 of 89,434;
  ``SIGNOFF PASS fta_port-eco: 32 passed; not applicable: rebuilt, levels``, setup_slack_ns 0.06964,
  hold_slack_ns 0.096358 under the updated kit, DRC 3 of 3 items, LVS 10 of 10, record 19 of 19.
- Top (``make eco-top`` by hand, 04:08:39Z to about 05:03Z): 1,055 banned instances swapped (2,126 instances
  added, 6 resized) in round 1, 0 antenna nets and 0 router violations after one antenna round; the flow's setup
  -0.356 ns before, +0.023 ns after its repair on the estimate, -0.196 ns on round 1's extracted wires. Round 2
  met RSZ-0074 and retried with sizing and pin swaps (``repair_timing_retried_without_buffering 1``): 4 cells
  resized, 0 antenna nets, 0 router violations; setup -0.129 ns and hold +0.042 ns at fast on the round's
  extracted wires, under the updated kit. Function: 38,023 equivalence cells, all proven. Banned: none of 5
  banned cells among 79,165 instances.
- ``signoff-eco-top`` PASS (2,680 s): ``SIGNOFF PASS fta_top-eco: 32 passed; not applicable: rebuilt, faults``.
  Lock 1 of 1, frozen 5 of 5, antenna 1 of 1, electrical 19 of 19, slack 36 of 36 (setup_slack_ns 0.44155,
  hold_slack_ns 0.055004 under the updated kit), LVS 11 of 11, DRC 3 of 3 items (2,494 s), IR 2 of 2, record 16
  of 16; power 132.37 mW, cell_area_um2 426,260. The ECO flow's own figure after round 2 (-0.129 ns) is its own
  extraction and timing; sign-off's slack passes.
- ``handoff`` PASS (63 s): every view of both levels from both builds in build/handoff.

The run ended at 06:14:57Z: 0 of 16 steps failed.

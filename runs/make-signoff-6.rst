Run make-signoff-6: the proof run from an empty build (in progress)
===================================================================

Run make-signoff-6 is ``make signoff`` at commit 99256f6, in a fresh clone placed beside the signed-off limits,
with an empty build folder: no stage built beforehand and no step started by hand. It started on 2026-12-22 at
14:14:28 UTC. The environment set ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` as ``.ci/run``
sets them.

This record gives the run's state when this commit was made. The run had not ended; its remaining steps,
their verdicts, runs/signoff.csv, the excerpts and the pictures are to come from it or from its repetition.

Steps listed so far (build/signoff_steps.txt)
---------------------------------------------

::

  # make signoff from 99256f6, started 2026-12-22T14:14:28Z
  PASS finish-port 2577 s
  PASS views-port 1 s
  PASS signoff-port 2624 s
  PASS antenna-strict-port 541 s
  PASS measure-clock-port 64 s
  PASS finish-top 4543 s
  FAIL signoff-eco-port 6121 s
  PASS signoff-top 2624 s

The partition's sign-off, with the lock compared (``lock 2 of 2 items passed``)::

  SIGNOFF PASS fta_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures line gives setup slack +0.03457 ns at slow and hold slack +0.061601 ns, 22,852 timed endpoints,
cell area 468,150 um2, 13,155 cells in the synthesized netlist, power 26.751 mW. DRC took 2,619 s of the
2,624 s step.

The top's stages so far, from their logs (the flow's own figures, not sign-off's):

* ``3_place``: setup +0.313 ns, hold -0.206 ns at fast before the tree, congestion overflow 8, 312.9 s;
* ``4_cts``: setup +0.255 ns and hold +0.022 ns at fast after repair (-0.520 ns and -0.199 ns before);
* ``5_groute``: overflow 0, setup +0.165 ns, hold +0.028 ns at fast, 191 hold cells (0.75% of cell area),
  218.9 s;
* ``5_route``: ``route_drc_markers 0``, 1,758.6 s;
* ``5_repair``: 0 router markers in both rounds and at the end (``route_drc_markers 0``), global route
  overflow 0 and 0 guides over the partitions; 17 pins over the flow's limits before the stage, 0 after each
  round; 68 partition output pins over 1.0 ns and within their own 1.6 ns, worst 1.54 ns; setup +0.167 ns, hold
  +0.052 ns at fast, 198 hold cells (0.77%), 2,006.9 s;
* ``6_final``: setup +0.167 ns, hold +0.052 ns at fast and +0.092 ns at typical, 19,017 cells, cell area
  421,097 um2; ``finish-top`` took 4,543 s from the top's synthesis to the merged GDS.

The top's sign-off, with the lock compared::

  SIGNOFF PASS fta_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures line gives setup slack +0.16706 ns at slow and hold slack +0.052334 ns, 21,204 timed endpoints,
cell area 427,550 um2, power 129.33 mW. The top's finish stage read +0.167 ns and +0.052 ns: the flow and
sign-off agree within 1 ps on the top, as the top's flow was asked to read sign-off's slack (on the worst
paths only).

The partition's ECO build failed its sign-off on setup::

  SIGNOFF FAIL fta_port-eco (not signed off): 31 passed; failed: slack; not applicable: rebuilt, levels

Its figures line gives setup slack -0.077939 ns at slow and hold slack +0.077734 ns. The ECO rounds' own lines
(``build/eco/fta_port/logs``)::

  METRIC eco_round1 setup_wns_swapped_ns -0.107
  METRIC eco_round1 buffer_trees_failed 19
  METRIC eco_round1 setup_wns_repaired_ns -0.001
  METRIC eco_measure_round1 setup_wns_round1_ns -0.104
  METRIC eco_round2 setup_wns_swapped_ns -0.104
  METRIC eco_round2 buffer_trees_failed 37
  METRIC eco_round2 setup_wns_repaired_ns -0.105

The frozen partition now starts the ECO with +0.035 ns of setup at slow (make-signoff-5: +0.085 ns), since its
flow repairs on sign-off's cell Liberty. The swap to the updated kit costs about 0.14 ns; round 1's repair
reached -0.001 ns before routing and lost 0.103 ns in routing; round 2's repair moved nothing (37 buffer trees
failed). The cause of the round 2 failures was not read in this session. This failure is the next work; the
top's ECO build reads the partition's ECO views and was still running when this record was written.

What the new commits change against run make-signoff-5
------------------------------------------------------

* The flow reads sign-off's cell Liberty, checks no setup on ``scan_en`` paths, and the partition's views
  carry derated checks as slew tables (run correlation-2).
* The top's repair reroutes touched nets by a fresh global route (run top-markers-1) and buffers
  ``test_mode`` with its case analysis lifted (run top-limits-3).
* The ECO rounds read the database's routes (run eco-top-round2-routes); the ECO builds run in a third chain
  of ``make signoff`` (commit a4a2a23).
* The partition's die area is 1,857,024 um2 or less, judged by sign-off's ``goals`` check (``goals 5 of 5
  items passed`` above).

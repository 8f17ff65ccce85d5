Run make-signoff-8: the proof run of release 1.0 (in progress)
==============================================================

Run make-signoff-8 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone placed beside the signed-off limits,
with its build folder a link to an empty folder in the machine's cache area, and ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them. Every sign-off in it runs with ``--record``. A step
that failed was read, fixed at its cause on main, and the clone was moved to the fix's commit and ``make
signoff`` run again in the same build, so that only stages whose inputs' content changed were redone
(the proof run was asked to go on in its build after each fix rather than start again). Each pass's
step list is kept below.

Pass 1: commit 1f1a9c6, from the empty build
--------------------------------------------

Started 2026-12-23 at 00:18:20 UTC. Stopped by hand at 03:22:41 UTC, after ``signoff-top`` had failed, while
``dft-checks`` and the top's ECO (round 2) ran::

  # make signoff from 1f1a9c6, started 2026-12-23T00:18:20Z
  PASS finish-port 3269 s
  PASS views-port 1 s
  PASS signoff-port 2853 s
  PASS finish-top 3287 s
  PASS antenna-strict-port 572 s
  PASS measure-clock-port 56 s
  FAIL signoff-top 1882 s
  PASS signoff-eco-port 5233 s
  PASS antenna-strict-top 1635 s
  PASS measure-channels 2 s
  PASS hold-buffers 5 s

- Partition: ``SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
  (record: "17 figures were written to runs/signoff.csv, not compared"). Setup +0.023 ns, hold +0.060379 ns,
  cell area 4.7463e+05 um2, power 27.232 mW. The flow's ``7_route`` read -0.012 ns and ``7_3_limits`` +0.023 ns.
- Partition ECO: ``SIGNOFF PASS fta_port-eco: 31 passed``, setup +0.14371 ns, hold +0.069651 ns. This sign-off
  timed the ECO build at nominal RC (see pass 3), so it is not kept.
- Channels 37.80 um (both plain channels); hold buffers: partition 719 cells, 2.48% of cell area; top 154
  cells, 0.62%. Strict antenna checks passed at both levels.
- Top: the flow read setup +0.121 ns and hold +0.057 ns after its repair, with 0 antenna nets and 0 router
  markers. Sign-off failed three groups on two nets::

    FAIL  routing      5 of 6 items passed, 488 s
            fail opens: 2 of 19367 signal nets open: _06512_ (_10293_/A1 on Metal1 at 2037.060 1804.780 um does
            not reach _10287_/Y), net1351 (_10279_/B on Metal1 at 1667.080 1824.055 um does not reach _13622_/A2)
    FAIL  lvs          10 of 11 items passed, 879 s
    FAIL  parasitics   0 of 3 items passed, 178 s
    SIGNOFF FAIL fta_top (not signed off): 27 passed; failed: routing, lvs, parasitics; ...

  Its ``slack`` group passed: setup +0.12133 ns, hold +0.057101 ns.

Cause of the top's opens. The top's repair stage (``5_repair``) logged ``[INFO RSZ-0043] Swapped pins on 2
instances``. In ``5_route.odb`` cell ``_10293_`` (``sg13g2_o21ai_1``) had ``A1`` on ``_06516_`` and ``A2`` on
``_06512_``; in ``6_final.odb`` ``A1`` is on ``_06512_`` and ``A2`` on ``_06516_``. ``_10279_`` swapped ``A`` and
``B`` the same way. A pin swap keeps a cell's place and master, and the repair released only the nets of cells
whose place or master had changed, so both nets kept wires that end on the other pin. ``report_parasitic_
annotation`` on the final database and its slow SPEF lists exactly these two drivers as partially annotated
(``_10287_/Y`` to ``_10293_/A1``, ``fanout1352/X`` to ``_10279_/B``), and 0 on make-signoff-7's final top and
on this run's partition. The ECO had the same defect: its rounds swapped pins too (this pass's top ECO round 2:
3 instances; make-signoff-7's ECO builds: 2, 1 and 4).

Fix, commit bd893f3: a cell's signature holds its pins' nets as well as its place, orientation and master
(``flow/lib/connectivity.tcl``), in the top's repair and in the ECO. The repair and every ECO measure now stop
when a driver is partially annotated: ``scripts/check_opens.tcl`` fails on this pass's final top ("2 drivers
whose wires miss a load") and passes on make-signoff-7's final top and this pass's partition. The partition's
route stage has the same pattern; it swapped no pins in this run (its ``7_route`` log has no ``RSZ-0043``), and
its fix (branch h/port-swaps, commit 5b05fd6) reruns every partition stage, so it waits for after release 1.0.

Pass 2: commit 26539c5, same build
----------------------------------

The clone moved to 48fc008 (the fix and the hand-off view writer of branch h/views2) and ``make signoff`` began
at 03:22:59 UTC. The partition's floorplan, grid and global placement ran again: their stamps list every file of
``flow/lib`` by a wildcard, and the new ``connectivity.tcl`` was one. The run was stopped after four minutes;
26539c5 leaves that file out of the partition's stamps, and the restart at 03:25:15 UTC redid those three stages
once more. The new ``4_global_place.odb`` has the md5 of pass 1's (c91ccdb2...), so no later partition stage
ran: ``finish-port`` took 257 s. The top's repair ran again (``nets_rerouted_round1`` 1909, ``CHECK opens pass``,
``partially_annotated_drivers`` 0; setup +0.138 ns, hold +0.057 ns in the flow)::

  # make signoff from 26539c5, started 2026-12-23T03:25:15Z
  PASS finish-port 257 s
  PASS views-port 1 s
  PASS finish-top 1265 s

It was stopped by hand at 04:00 UTC, with the sign-offs of both levels and the partition's ECO under way, to
take in run eco-corr-port-1's finding: the ECO configurations named the updated extraction rules for every
corner, and sign-off takes named rules as they are, so it timed the ECO builds at nominal RC, where the frozen
levels are timed at 1.12 and 0.88 times the capacitance (0.129 ns of the partition ECO's difference, 0.340 ns of
the top's). Commit d6a1c93 (branch h/ecocorr) gives sign-off corner copies of the updated rules, scales the ECO
repair's estimates by corner and keeps them past the SPEF read, repairs the top's ECO to the partition's 0.12 ns
setup margin, and runs the partition ECO's sign-off beside the top's ECO build.

Pass 3: commit d6a1c93, same build
----------------------------------

Started 2026-12-23 at 04:00:54 UTC. ``finish-port`` and ``finish-top`` took 2 s each (nothing redone); both ECO
builds are redone, since their flow and kit files changed.
Stopped by hand at 04:29:33 UTC::

  # make signoff from d6a1c93, started 2026-12-23T04:00:54Z
  PASS finish-port 2 s
  PASS views-port 0 s
  PASS finish-top 2 s
  FAIL signoff-top 862 s

With the top already built, ``signoff-top`` started while ``signoff-port`` ran, and a sign-off run empties its
folder first. The top's sign-off reads the partition's report, so five groups stopped on it::

  ERROR power        0 of 1 items passed, 555 s
          error run: macro.report: there is no file build/flow/fta_port/signoff/report.json
  (the same for ir, lvs, drc and levels)
  SIGNOFF FAIL fta_top (not signed off): 25 passed; failed: power, ir, drc, lvs, levels; ...

The groups that ran show the repair's fix in place: ``routing 6 of 6``, ``parasitics 3 of 3``, ``slack 36 of
36`` (setup +0.13825 ns, hold +0.057151 ns), ``electrical``, ``clocks`` and ``antenna`` pass. In passes 1 and 2
the top's build took 55 and 21 minutes, so the partition's sign-off had ended first. Commit 2fa5b12 makes the
top's sign-off wait until ``signoff-port`` is listed. The ECO builds of this pass were in the partition's first
round and are lost.

Pass 4: commit 2fa5b12, same build
----------------------------------

Started 2026-12-23 at 04:29:39 UTC. ``finish-port`` 1 s, ``views-port`` 1 s, ``finish-top`` 2 s: both levels are
kept from pass 2 (26539c5, the partition from pass 1's stages at 1f1a9c6 but for its floorplan, grid and global
placement, redone with the same result). Both ECO builds are built at this pass's flow.

State at 05:53 UTC, when this record was committed::

  # make signoff from 2fa5b12, started 2026-12-23T04:29:39Z
  PASS finish-port 1 s
  PASS views-port 1 s
  PASS finish-top 2 s
  PASS signoff-port 2651 s
  PASS antenna-strict-port 704 s
  PASS measure-clock-port 72 s
  PASS eco-port 3724 s
  PASS signoff-top 2223 s

- ``SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, setup +0.023 ns,
  hold +0.060379 ns (the same database as pass 1).
- ``SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record``: setup +0.13825 ns, hold
  +0.057151 ns, cell area 4.1255e+05 um2, power 130.73 mW; ``routing``, ``lvs`` (11 of 11), ``drc``, ``antenna``
  and ``levels`` pass. Both frozen levels therefore sign off with the lock compared at this pass's commit. Their
  ``record`` is "not applicable" since ``--record`` wrote the figures.
- The partition's ECO (``eco-port``, 3724 s) built with 0 banned cells and passed its function check. Its own
  measure after round 2, at the RC corners, reads setup -0.036 ns, all on ``scan_en`` paths (+0.121 ns without
  them), hold +0.080 ns at fast, 0 partially annotated drivers. The frozen database under the updated kit read
  -0.585 ns (``eco_measure_before``) and -0.111 ns on ``scan_en`` to ``u_queue.entry_data[968]/SCE``. After round
  2's repair the worst path runs from ``scan_en`` through nine ``sg13g2_buf_16`` buffers of fanout 1 or 2 in
  series (1.13 ns) to ``u_queue.g_place[3].u_gate.u_cell/SCE``; the repair logged ``RSZ-0062`` (unable to repair
  all setup violations). Its sign-off (``signoff-eco-port-built``) and the top's ECO build were running; the
  sign-off is expected to fail setup. Run scan-tree-trial-1 shows that rebuilding the tree by repair_design is
  no fix (-3.033 ns against -0.262 ns on estimates).
- Still to come at this time: ``signoff-eco-port-built``, ``eco-top``, ``signoff-eco-top``, ``antenna-strict-top``,
  ``measure-channels``, ``hold-buffers``, ``dft-checks``, ``flat-timing``, ``ir-sum`` and ``handoff``. Their results
  are not recorded here. runs/signoff.csv in the run's clone holds the figures that its sign-offs wrote; it is
  not committed, since the run has not passed.

Pass 4, read back after the session's stop
-------------------------------------------

The session stopped at about 05:53 UTC and every run with it. The cache build came back at the next session
(2026-12-23, 06:18 UTC). Its steps file lists the same eight steps as above and nothing after ``signoff-top``: the
steps still running were killed, so they have no verdict. What their logs show:

- ``signoff-eco-port-built`` (started 05:31 UTC) had reached ``rtl`` (1286 s) when it was killed; it printed no
  verdict. Two groups had failed by then, every other group that had run passed::

    FAIL  electrical   17 of 19 items passed, 192 s
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place7237/X 329.9 fF (at most 300), place7246/X 322 fF (at most 300)
          fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst place7237/X 329.9 fF (at most 300), place7246/X 322 fF (at most 300)
    FAIL  slack        35 of 36 items passed, 194 s
          fail setup/func/slow_1p08V_125C: -0.031119 ns (at least 0), scan_en to u_release.product_exponent[0][1]$_DFF_P_/SCE; 15 of 12830 endpoints miss, by 0.2439 ns in all

  The third pin over is ``g_bank[3].u_bank.sram_wdata[3]$_SDFF_PP0_/Q`` at 311.3 fF (sign-off's
  ``max_capacitance.rpt``). The frozen partition's worst pin was 297.8 fF (its own sign-off at nominal RC); the
  updated kit's slow corner reads 1.12 times the wire capacitance. The ECO's ``repair_design`` counted three
  capacitance violations in each round (``RSZ-0036``) and left them.
- ``eco-top`` was in round 1. Its ``before`` measure of the frozen top on the partition's frozen views under the
  updated kit read setup -0.249 ns, hold +0.053 ns at fast.
- ``antenna-strict-top`` had only started. ``signoff-eco-top``, ``measure-channels``, ``hold-buffers``,
  ``dft-checks``, ``flat-timing``, ``ir-sum`` and ``handoff`` had not started.

Both partition ECO misses are fixed at their cause at commit 39be722: ``scan_en``'s tree is built again for
arrival in the ECO's first round (run scan-tree-build-1), and the driver of each pin over a limit is resized, with
the ECO's last measure failing on any pin left over (run eco-limits-fault-1).

Pass 5: commit 39be722, same build
----------------------------------

Started 2026-12-23 at 06:33:04 UTC with the partition ECO's two fixes (``scan_en``'s tree built for arrival; limit
misses resized). ``finish-port`` 2 s, ``views-port`` 1 s, ``finish-top`` 13 s (both levels kept). The clone moved
to commit 8f63150 at 06:50 UTC, which added records, a trial script and the ECO document only; no step's input
changed.

The partition ECO's round 1 read, before its route::

  METRIC eco_round1 scan_tree_old_buffers 735
  METRIC eco_round1 scan_tree_new_buffers 601
  METRIC eco_round1 setup_wns_swapped_ns -0.139
  METRIC eco_round1 buffer_trees_failed 0
  ECO LIMITS round 1: place8613 sg13g2_buf_2 to sg13g2_buf_4
  ECO LIMITS round 1: g_bank\[3\].u_bank.sram_wdata\[3\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
  ECO LIMITS round 1: place7237 sg13g2_buf_1 to sg13g2_buf_2
  METRIC eco_round1 limit_pins_left 0
  METRIC eco_round1 setup_wns_repaired_ns 0.122
  METRIC eco_round1 hold_wns_fast_repaired_ns 0.081
  METRIC eco_round1 nets_rerouted 4657

- Round 1's repair reached the 0.12 ns margin (+0.122 ns on estimates; pass 4's round 1 logged ``RSZ-0062``, unable
  to repair every setup violation). No buffer tree failed (pass 4: 8 drivers in 29 ``RSZ-0075`` lines, the scan
  enable buffer among them).
- ``eco-port`` failed after 1074 s: after the first detailed route found 16 antenna nets, ``repair_antennas``
  stopped on signal 11 in ``RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``). Cause: the rebuild had destroyed
  the old tree's five diodes, ``ANTENNA_48`` to ``ANTENNA_52`` of the frozen ``ANTENNA_1`` to ``ANTENNA_97``. The
  router starts its diode names at the first free ``ANTENNA_n`` and counts up without looking, so its sixth diode
  was to be ``ANTENNA_53``, which exists; ``dbInst::create`` returned nothing. Fix 8f83fba: the diodes stay, each
  on the new net of its nearest load.
- The run was stopped at 07:08 UTC, since the steps after ``eco-port`` would have read pass 4's ECO build.
  ``signoff-port`` had run 35 minutes and was stopped with it.

Pass 6: commit 8f83fba, same build
----------------------------------

Started 2026-12-23 at 07:10:03 UTC with the kept diodes. The clone stayed at 8f83fba for the whole pass.
``finish-port`` 2 s, ``views-port`` 1 s, ``finish-top`` 1 s (both levels kept from pass 2).

Frozen levels (the same databases as in pass 4):

- ``signoff-port`` 2253 s: ``SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record``, setup +0.023 ns, hold +0.060379 ns.
- ``signoff-top`` 2335 s: ``SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record``,
  setup +0.13825 ns, hold +0.057151 ns, cell area 4.1255e+05 um2, power 130.73 mW.
- ``antenna-strict-port`` 779 s (worst ratio 201.8, none over 220), ``antenna-strict-top`` 1464 s (worst 200.3),
  ``measure-clock-port`` 72 s, ``measure-channels`` 1 s (37.80 um on both plain channels), ``hold-buffers`` 3 s
  (partition 719 buffers, 2.48% of cell area; top 154, 0.62%), ``dft-checks`` 949 s (every chain flushed with 0
  mismatches, the four-state runs pass): all PASS.

The partition's ECO (``eco-port``, 3188 s), each figure the ECO's own, setup at slow, hold at fast:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ns)
     - hold (ns)
     - what else
   * - ``before`` (frozen database, updated kit, extracted)
     - -0.585
     - +0.060
     - 10 pins over a slew or capacitance limit
   * - round 1, after swap and tree rebuild (estimate)
     - -0.139
     - +0.057
     - 919 banned cells swapped; 735 tree buffers replaced by 601; 0 buffer trees failed
   * - round 1, after repair (estimate)
     - +0.122
     - +0.081
     - 3 drivers resized for limits, 0 pins left; 4,660 nets rerouted, 24 antenna nets after the first route,
       0 after two diode rounds, 0 router violations (1503 s)
   * - ``round1`` (routed, extracted)
     - +0.047
     - +0.075
     - the worst path is not on ``scan_en`` (the same figure without it); 1 pin over a limit
   * - round 2, after repair (estimate)
     - +0.124
     - +0.081
     - 1 driver resized (``place7246`` to ``sg13g2_buf_2``); 27 nets rerouted, 0 antenna nets (550 s)
   * - ``after`` (routed, extracted)
     - +0.118
     - +0.081
     - the same figure without ``scan_en``; 0 pins over a limit; 0 partially annotated drivers

- The ECO's function check proved 41,358 of 41,358 ``$equiv`` cells; the banned count is 0 of 87,915 instances.
- Change counts of the ``after`` measure against the frozen database: 2,988 added (601 of them the
  ``scan_tree_*`` buffers), 1,654 removed (919 banned cells and 735 tree buffers), 18 resized. The metric
  ``instances_added_scan_tree`` counts every ``scan_tree_*`` cell in the result, so round 2's report gives 601
  too although that round added none (a reporting fault, listed open).
- ``signoff-eco-port-built``: ``SIGNOFF PASS fta_port-eco: 31 passed; not applicable: rebuilt, levels, record``,
  setup +0.11784 ns, hold +0.081707 ns, cell area 4.9304e+05 um2, power 27.83 mW. ``electrical`` passes 19 of 19
  and ``slack`` 36 of 36. Pass 4's ECO build failed both (-0.031119 ns on ``scan_en``; 3 pins over 300 fF).

The top's ECO (``eco-top``, 3757 s), on the partition ECO's views:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ns)
     - hold (ns)
     - what else
   * - ``before``
     - -0.249
     - +0.053
     - 1 pin over a limit
   * - round 1, after swap (estimate)
     - -0.221
     - +0.049
     - 1,055 banned cells swapped
   * - round 1, after repair (estimate)
     - +0.143
     - +0.049
     - 1 driver resized for limits; 4,129 nets rerouted; 0 antenna nets and 0 router violations at the end
   * - ``round1`` (routed, extracted)
     - -0.310
     - +0.048
     - 0 pins over a limit
   * - round 2, after repair (estimate)
     - +0.081
     - +0.048
     - 38 nets rerouted
   * - ``after`` (routed, extracted)
     - +0.062
     - +0.049
     - 0 pins over a limit; 2,131 added, 1,055 removed, 13 resized

- The function check was proven; the banned count is 0 of 78,885 instances.
- ``signoff-eco-top`` 2264 s: ``SIGNOFF PASS fta_top-eco: 31 passed; not applicable: rebuilt, faults, record``,
  setup +0.062031 ns, hold +0.048949 ns.
- ``flat-timing`` 128 s: setup at slow +0.023 ns, hold +0.151 ns at slow and +0.048 ns at fast, 0 failing
  endpoints. ``ir-sum``: VDD 0.094% + 0.177% = 0.271%, VSS 0.097% + 0.288% = 0.385%. ``handoff`` 2634 s: 68 views
  read back, the plain SDCs within 1 ps, manifest and ECO counts written.
- The steps file ends ``# ended 2026-12-23T10:29:36Z, 0 of 18 steps failed``: every step passed at 8f83fba, in
  3 h 19 min from kept frozen levels. From an empty build the steps of passes 1 and 6 add up to about 4 h 05 min
  (partition 55 min, then its ECO, the top's ECO and its sign-off on the critical path). The build holds 8.5 GB.
- runs/signoff.csv as this pass wrote it is commit 71a5845; ``make release`` there passed all four (run
  release-1). CI passed 18 of 18 at 71a5845 (10:18 to 10:31 UTC, clean clone, empty HOME).

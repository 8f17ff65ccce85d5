Run make-signoff-9: the proof run of release 1.1 (in progress)
==============================================================

Run make-signoff-9 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone placed beside the signed-off limits, with
its build folder a link to an empty folder in the machine's cache area, and ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them, as release 1.1's work asks of its proof run. A step
that failed was read, fixed at its cause on main, and the clone was moved to the fix's commit and ``make signoff``
run again in the same build, so that only stages whose inputs' content changed were redone. Each pass's step list
is kept below.

Pass 1: commit 61a2b79, from the empty build
--------------------------------------------

Started 2026-12-23 at 15:30:22 UTC; stopped by hand at 16:00 UTC inside ``finish-port``, once the partition's
final stages had been read. No step had been listed.

- Ties: 3,971 before sharing, 544 after (``4_global_place``); the partition routed with 0 overflow and 0 router
  violations.
- ``7_3_limits`` and ``8_final`` read setup -0.068 ns at slow (TNS -0.719 ns) and hold +0.015 ns at fast. Every
  violating setup path starts at ``scan_en`` and ends at a ``SCE`` pin, the worst
  ``g_bank[2].u_bank.rd_data[43]$_DFF_P_/SCE``: behind the port buffer the tree that ``repair_design`` grew
  under the 1.0 ns limit (20% margin) runs through eight buffers, five of them ``sg13g2_buf_1``, and arrives at
  10.098 ns against 10.029 ns required. The other paths of the report have +0.015 ns or more.
- Hold: the repair on global routes stopped at +0.046 ns (RSZ-0064, unable to reach its 0.12 ns margin on
  ``g_bank[0].u_bank.sram_wdata[56]$_SDFF_PP0_/SCD``); detailed routing took it to -0.074 ns, and the routed
  stage's repair to a 0.05 ns margin ended at +0.015 ns once its buffers were routed.

Fixes, commit 12fb44a: the partition's placement builds ``scan_en``'s tree for arrival with the ECO's procedure
(eco/scan_enable_tree.tcl; the ECO's own tree is now named ``scan_tree_eco_*``), and the routed stage repairs hold
to 0.10 ns. Commit 1bf3ae5 (before pass 2 started) gives the ECO's ``repair_design`` the levels' 20% slew margin.

Pass 2: commit 1bf3ae5
----------------------

Started 16:01:17 UTC; stopped by hand at about 17:14 UTC, after ``finish-top`` had failed, while
``signoff-port`` and ``eco-port`` ran::

  # make signoff from 1bf3ae5, started 2026-12-23T16:01:17Z
  PASS finish-port 3304 s
  PASS views-port 1 s
  FAIL finish-top 82 s

- Partition: ``scan_en``'s tree has 601 buffers (85 ``sg13g2_buf_16``, 512 ``sg13g2_buf_8``, 1 ``sg13g2_buf_4``,
  3 ``sg13g2_buf_1``) in 4 levels for 4,169 flop pins and 1 level for 10 clock gates. ``7_route`` read setup
  +0.233 ns and hold +0.093 ns at fast; ``7_3_limits`` resized one driver for 2 pins over their limits and read
  +0.255 ns and +0.092 ns; cell area 470,761 um2 (make-signoff-8: 473,172 um2).
- On the flow's own extraction of ``8_final`` the transition check read a worst data pin of 0.974 ns and none over
  1.0 ns (``scripts/check_transitions.tcl``; sign-off's extraction is read by ``make transitions``).
- Top: ``3_place`` shared 296 ties down to 56, then stopped on ``DPL-0036``: ties ``u_port3_293`` and
  ``u_port0_157`` could not be legalised. Both drive partition pins; at their loads' centroid they lay on a
  partition's edge, where no row is open.

Fix, commit 67b8523: the top shares its ties before the band's cells are brought to its rows, so that a shared tie
outside the band is moved to the band's nearest edge with the others.

Pass 3: commit 67b8523
----------------------

Started 17:14:54 UTC; stopped by hand at 20:09 UTC during ``handoff``, after ``signoff-eco-top`` had failed::

  # make signoff from 67b8523, started 2026-12-23T17:14:54Z
  PASS finish-port 1 s
  PASS views-port 1 s
  PASS signoff-port 2072 s
  PASS antenna-strict-port 682 s
  PASS measure-clock-port 63 s
  PASS finish-top 3111 s
  PASS eco-port 3461 s
  PASS signoff-top 2519 s
  PASS signoff-eco-port-built 2821 s
  PASS antenna-strict-top 1594 s
  PASS measure-channels 2 s
  PASS hold-buffers 6 s
  PASS eco-top 4062 s
  PASS dft-checks 1086 s
  FAIL signoff-eco-top 2574 s
  PASS flat-timing 150 s
  PASS ir-sum 0 s
  PASS transitions 188 s

Sign-off, each with ``--record`` (release 1.0's figures of run release-1 in brackets):

- ``SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``: setup
  +0.25975 ns (+0.023), hold +0.093551 ns (+0.060379), cell area 471,964 um2 (474,625), power 27.314 mW
  (27.2318).
- ``SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record``: setup +0.17254 ns
  (+0.13825), hold +0.051524 ns (+0.057151), cell area 409,811 um2 (412,555), power 131.02 mW (130.728).
- ``SIGNOFF PASS fta_port-eco: 31 passed; not applicable: rebuilt, levels, record``: setup +0.088312 ns
  (+0.11784), hold +0.08389 ns (+0.081707), cell area 479,744 um2 (493,043), power 27.913 mW (27.8296).
- ``SIGNOFF FAIL fta_top-eco (not signed off): 30 passed; failed: slack``: setup -0.04207 ns at slow on the
  counter path ``u_evcnt.u_bank1.sweeping$_DFF_PN1_`` to ``u_evcnt.u_bank1.candidate[207]$_DFF_PN0_/D``, hold
  +0.045185 ns, cell area 412,281 um2, power 133.75 mW. The ECO's own ``after`` measure had read -0.042 ns.

The project's checks of this pass:

- Flat timing: setup +0.173 ns at slow, hold +0.152 ns at slow and +0.052 ns at fast, no failing endpoint.
- Static IR drop: VDD 0.067% in the partition and 0.175% in the top, 0.243% in all; VSS 0.078% and 0.287%, 0.365%.
- Channels 37.80 um; hold buffers: partition 934 cells, 3.24% of cell area; top 89 cells, 0.36%.
- Strict antenna checks: no marker over a ratio of 200 at either level.
- ``make transitions`` (sign-off's slow SPEFs): no pin over 1.0 ns in any of the four builds; worst data pin
  0.9740 ns (partition and flat top, frozen) and 0.9656 ns (ECO builds); worst clock pin 0.3934 ns (the
  partition's ``clk`` port), 0.2357 ns in the flat top.
- Placed cells (``scripts/dump_cells.tcl`` on the final databases): partition 19,683 with 540 ties, top 19,220
  with 54 ties, 97,952 in all with 2,214 ties (release 1.0: 22,428, 19,528, 109,240 and 16,162). The tie step's
  largest fanout is 8 at both levels.
- ECO change counts from the ``after`` measures: partition 2,943 added (601 ``scan_tree_eco_*``), 1,522 removed,
  66 resized; top 2,141 added, 1,055 removed, 52 resized. Round 2 of the partition added 0 tree buffers, where
  release 1.0's metric had repeated 601.

Cause of the top ECO's miss: round 2 repaired the counter path to +0.112 ns with estimated parasitics on the nets
that it resized, and its route made ``_13029_`` and its next three stages 0.154 ns slower (run
eco-top-round3-trial-1). Fix, commit 48e4b0d: the top's ECO repairs a third time on round 2's routed wires. The
trial of that round measured +0.174 ns.

Pass 4: commit 48e4b0d
----------------------

Started 20:10:42 UTC, in the same build, so that only the top's ECO is rebuilt (its inputs changed); every
sign-off runs again. State at 21:20 UTC::

  # make signoff from 48e4b0d, started 2026-12-23T20:10:42Z
  PASS finish-port 2 s
  PASS views-port 0 s
  PASS eco-port 2 s
  PASS finish-top 3 s
  PASS signoff-port 2290 s
  PASS signoff-eco-port-built 2641 s
  PASS antenna-strict-port 707 s
  PASS measure-clock-port 68 s

- The top's ECO rounds 1 and 2 gave pass 3's figures again (round 2's measure: setup -0.042 ns, hold +0.045 ns).
  Round 3 changed 5 cells and rerouted 4 nets, and the ``after`` measure reads setup +0.174 ns at slow and hold
  +0.045 ns at fast, as the trial did (run eco-top-round3-trial-1).

State at 22:25 UTC, with ``handoff`` running::

  # make signoff from 48e4b0d, started 2026-12-23T20:10:42Z
  PASS finish-port 2 s
  PASS views-port 0 s
  PASS eco-port 2 s
  PASS finish-top 3 s
  PASS signoff-port 2290 s
  PASS signoff-eco-port-built 2641 s
  PASS antenna-strict-port 707 s
  PASS measure-clock-port 68 s
  PASS signoff-top 2216 s
  PASS eco-top 4743 s
  PASS antenna-strict-top 1644 s
  PASS measure-channels 2 s
  PASS hold-buffers 4 s
  PASS dft-checks 1077 s
  PASS signoff-eco-top 2579 s
  PASS flat-timing 177 s
  PASS ir-sum 0 s
  PASS transitions 224 s

- ``SIGNOFF PASS fta_top-eco: 31 passed; not applicable: rebuilt, faults, record``: setup +0.17396 ns (release
  1.0: +0.062031), hold +0.045216 ns (+0.048949), cell area 412,277 um2, power 133.751 mW (133.467).
- The other three sign-offs gave pass 3's figures again (runs/signoff.csv as this pass wrote it is commit
  ec6277e); flat timing, IR drop, hold buffers and transitions likewise (flat +0.173 ns setup, +0.052 ns hold at
  fast; no pin over 1.0 ns, worst 0.9740 ns frozen and 0.9656 ns ECO).
- ``handoff`` (about 44 minutes in release 1.0's pass) could not end before the session did, so the pass has not
  listed every step, and ``make release`` has not run.

CI
--

- Run ci-11: ``make ci`` through ``.ci/run`` at 1bf3ae5 in a clean clone with an empty HOME, 16:01 to 16:18 UTC:
  18 passed, 0 failed.
- Run ci-12: the same at e0c0d1c, 20:27 to 20:47 UTC, with the shared-tie check's test added: 19 passed, 0 failed.

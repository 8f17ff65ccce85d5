Run make-signoff-9: the proof run of release 1.1 (in progress)
==============================================================

Run make-signoff-9 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone placed beside the signed-off limits,
with its build folder a link to an empty folder in the machine's cache area, and ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them (issue 24, item 3). A step that failed was read, fixed
at its cause on main, and the clone was moved to the fix's commit and ``make signoff`` run again in the same
build, so that only stages whose inputs' content changed were redone. Each pass's step list is kept below.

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

Started 17:14:54 UTC. The top's ``3_place`` passed (56 ties, cell area 372,770 um2 against make-signoff-8's
374,465 um2, 13 congested gcells as before).

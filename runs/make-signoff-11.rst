Run make-signoff-11: the repaired design built and signed off at one commit
===========================================================================

Run make-signoff-11 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone placed beside the signed-off limits,
its build folder a link to an empty folder in the machine's cache area, with ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them, on 15 cores at the pinned thread counts. It builds
main's RTL (release 1.2's clock gating with the six defects mended and the top's ``scan_en`` timed in ``shift``,
as run defects-build-1 laid it out) with one flow change since that run: the top ECO's incremental routes keep the
top's own reserves (commit 2c7b289, run eco-top-reserves-1).

Passes
------

- 2026-12-25 from 03:21:40 UTC at commit c50a0f5, from the empty build. Stopped by hand at 03:52 UTC, once
  ``finish-port`` had passed (1,677 s), to take commit 2c7b289.
- From 03:52:28 UTC at 2c7b289. Stopped by hand at about 04:32 UTC in ``finish-top`` and beside
  ``signoff-eco-port-built``, to take commit 2b248f9, which rewrites the comment of the changed proc so that it
  says what run eco-top-reserves-1 showed. ``signoff-port`` (1,208 s) and ``eco-port`` (2,048 s) had passed.
- From 04:33:11 UTC at commit 2b248f9, the pass whose list of steps stands below. A stage reruns only where the
  content of its inputs changed, so this pass took the partition's stages, its ECO and the top's stages up to its
  global route from the passes before it. It ran the top's repair and finish stages (cut short in the second
  pass), the top's ECO, every sign-off and every step after them. Commits c50a0f5, 2c7b289 and 2b248f9 differ
  only in flow/fta_top/eco.tcl, a measuring script that no stage runs, and records.

``build/signoff_steps.txt`` of the last pass::

  # make signoff from 2b248f9, started 2026-12-25T04:33:11Z
  PASS finish-port 1 s
  PASS views-port 0 s
  PASS eco-port 1 s
  PASS finish-top 1113 s
  PASS signoff-port 1152 s
  PASS signoff-eco-port-built 1362 s
  FAIL antenna-strict-port 284 s
  PASS measure-clock-port 33 s
  PASS signoff-top 1239 s
  FAIL antenna-strict-top 722 s
  PASS measure-channels 1 s
  PASS hold-buffers 2 s
  PASS dft-checks 474 s
  PASS eco-top 2997 s
  PASS signoff-eco-top 1423 s
  PASS flat-timing 78 s
  PASS ir-sum 0 s
  PASS transitions 92 s
  PASS gate-enables-all 164 s
  FAIL release-targets 0 s
  PASS handoff 1339 s
  # ended 2026-12-25T06:33:47Z, 3 of 21 steps failed

``make signoff`` ended with status 1 on the three failed steps, the project's strict antenna check at both levels
and the release targets (below). 3 h 12 min 7 s passed from the first pass's start, 2 h 0 min 36 s in the last pass.

Sign-off
--------

Sign-off lines of the four ``--record`` runs (each lists ``record`` as not applicable, since it writes the
figures instead of comparing them)::

  SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS fta_port-eco: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS fta_top-eco: 31 passed; not applicable: rebuilt, faults, record

Figures lines (5 significant digits where sign-off prints them so):

.. list-table::
   :header-rows: 1

   * - build
     - setup at slow
     - hold
     - power
     - cell area
   * - ``fta_port``
     - +0.067142 ns
     - +0.087142 ns
     - 16.664 mW
     - 453,340 um2
   * - ``fta_top``
     - +0.12657 ns
     - +0.050017 ns
     - 75.598 mW
     - 426,380 um2
   * - ``fta_port-eco``
     - +0.1558 ns
     - +0.09487 ns
     - 17.165 mW
     - 471,860 um2
   * - ``fta_top-eco``
     - +0.12231 ns
     - +0.046667 ns
     - 77.799 mW
     - 429,290 um2

- All four sign-offs read the bench at 10 cycles of latency, spread 0, drain 1,281 cycles and 0 ingress stall
  cycles.
- In ``shift``, with ``scan_en`` free and timed at 40 ns, the worst path from ``scan_en`` in the setup report at
  slow is +21.349 ns (frozen top) and +20.989 ns (ECO top); the worst shift path of all is +7.397 and +7.359 ns.
- The databases equal those of run defects-build-1 byte for byte: the partition's ``8_final.odb`` (md5 53c9ba18,
  pass 3), the frozen top's ``6_final.odb`` (7a0072b9, pass 4) and the partition ECO's (78038d98, pass 4). The top
  ECO's ``6_final.odb`` (a9b77c34) equals run eco-top-reserves-1's build with the top's reserves. The flow repeats
  exactly at its pinned thread counts.
- runs/signoff.csv as the four runs wrote it has md5 fef5fb70. Its commit carries it alone.

Project checks
--------------

- Flat timing of the frozen hierarchy (95,553 instances): setup +0.127 ns and hold +0.186 ns at slow, hold +0.050
  ns at fast, 0 failing endpoints.
- Static IR drop: VDD 0.049% in the partition + 0.100% in the top = 0.149%; VSS 0.075% + 0.146% = 0.221%; under
  3% each.
- Hold buffers: 3.62% of the partition's cell area (1,003 cells, 16,379 um2) and 1.36% of the top's (349 cells,
  5,699 um2), under 8% each.
- Channels: 3; the two plain ones 37.80 um wide; the band between ``u_port1`` and ``u_port2`` 415.80 um with 2
  SRAMs and 15,356 cells.
- Transitions at slow on sign-off's extracted wires: 0 pins over 1.0 ns in all four builds; worst data 0.9795 ns
  (frozen) and 0.9235 ns (ECO), both on a partition SRAM's data input.
- Partition clock: every SRAM at least 0.9 ns ahead of its bank's registers at slow.
- Clock gates (``gate-enables-all``): every enable meets setup and hold at both levels of both builds; at the ECO
  top the least setup slack is 0.308 ns from a register and the gates' clock lead 0.493 to 1.113 ns over 51 gates.
- The scan and four-state checks (``dft-checks``): pass.
- ECO changes: the top ECO added 2,112 instances, removed 1,021 and resized 89; the partition's added 3,033 (611 of
  them its scan-enable tree), removed 1,562 and resized 84.
- Strict antenna check: ``FAIL`` at both levels on one partition net, ``g_bank[1].u_bank.sram_addr[2]`` into a
  hold cell, at a ratio of 234.6 against 220; the top has one more net at 200.3, under 220. Sign-off's own antenna
  check passes. The net is the one run defects-build-1 found.
- Release targets: 5 of 6 met. ``fta_top``'s cell area, 426,377 um2 against release 1.1's 409,811 um2, is missed.
- ``handoff``: 68 views, every one read back, the plain SDCs checked (manifest
  runs/handoff-manifest.make-signoff-11.csv; ECO counts runs/eco-changes.make-signoff-11.txt). The manifest names
  the commit as 2b248f9-dirty: runs/signoff.csv had been written by the four ``--record`` runs before it.

A second ``make gate-enables-all`` was started by hand in the same build while ``make signoff``'s own was
running, so the two wrote the same folder at once. Both passed. After
``make signoff`` had ended, ``make gate-enables-all`` ran again alone in the same build (180 s) and passed on all
four builds.

After the run
-------------

In the same build after ``make signoff`` had ended: ``make excerpts`` (runs/excerpts/make-signoff-11), ``make
docs-tables``, ``make pictures-route-port`` and ``make docs-picture`` (the pictures named in the README), and ``make
view-boundary`` on the frozen hand-off views (366 s, ``view_boundary.txt`` in the excerpts):

- Every view pairs with the netlist and SPEF read: 187 partition and 348 top input pins within 0.06 fF.
- Hold at fast: the top's view optimistic by at most 4.0 ps and the partition's by 4.7 ps, within the 12.5 ps
  tolerance.
- Setup at slow: the partition's view within (10.5 ps); the top's view ``FAIL``, optimistic by 16.4 ps on
  ``scan_in[5]``, 15.2 ps on ``scan_in[9]`` and 13.8 ps on ``scan_in[4]``, 3 of its 20 paths over 12.5 ps. Release
  1.1's frozen views were 24.6 ps optimistic on the top's ``scan_in`` (run views-6).
- The same on the ECO views, netlists and SPEFs (``VIEW_BOUNDARY_VIEWS=build/views/eco``,
  ``VIEW_BOUNDARY_TOP=build/eco/fta_top/6_final``, ``VIEW_BOUNDARY_PORT=build/eco/fta_port/8_final``, 396 s,
  ``view_boundary_eco.txt``): every pairing passes; hold within (top 5.0 ps, partition 5.3 ps) and the
  partition's setup within (10.7 ps); the top's setup ``FAIL``, optimistic by 21.4 ps on ``scan_in[5]``, 4 of 20
  paths over 12.5 ps (release 1.1's ECO views: 27.6 ps, run views-7).

CI
--

Run ci-19: ``.ci/run`` in a clean clone of cf09e60 (main with the mutant survivors' tests) with an empty HOME,
2026-12-25 from 05:22:58 to 05:39:05 UTC (967 s): ``34 passed, 0 failed``.

Run ci-20: ``.ci/run`` in a clean clone of ae34cdd (this record and the README) with an empty HOME, 2026-12-25
from 06:52:16 to 07:06:32 UTC (857 s): ``34 passed, 0 failed``.

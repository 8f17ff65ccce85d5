Run make-signoff-10: the proof run of release 1.1
=================================================

Run make-signoff-10 is ``make signoff SIGNOFF_RECORD=1`` at commit 698befb in a fresh clone placed beside the
signed-off limits, with its build folder a link to an empty folder in the machine's cache area, and ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them, as release 1.1's work asks of its proof
run. It replaces the build of run make-signoff-9, whose fourth pass (commit 48e4b0d) signed off all four
configurations but whose last step, ``handoff``, had not ended when that session did, and whose build did not
survive to this one. The commits between 48e4b0d and 698befb change records, the integration notes and two table
scripts only (scripts/dump_cells.tcl counts the scan-enable tree as repair; scripts/table_cells.py), no input of a
stage.

One pass from the empty build, 2026-12-23 22:54:59 UTC to 2026-12-24 01:11:16 UTC, 2 h 16 min 17 s of wall time
on 15 cores at the pinned thread counts (partition 8, top 4 to 8, ECO 4); the steps' own times add up to 3 h 32
min 54 s. ``build/signoff_steps.txt``::

  # make signoff from 698befb, started 2026-12-23T22:54:59Z
  PASS finish-port 1583 s
  PASS views-port 0 s
  PASS signoff-port 927 s
  PASS antenna-strict-port 255 s
  PASS measure-clock-port 31 s
  PASS finish-top 1430 s
  PASS eco-port 1518 s
  PASS signoff-top 1139 s
  PASS signoff-eco-port-built 1142 s
  PASS antenna-strict-top 698 s
  PASS measure-channels 1 s
  PASS hold-buffers 3 s
  PASS eco-top 2138 s
  PASS dft-checks 446 s
  PASS signoff-eco-top 1258 s
  PASS flat-timing 93 s
  PASS ir-sum 1 s
  PASS transitions 111 s
  PASS handoff 1475 s
  # ended 2026-12-24T01:11:16Z, 0 of 19 steps failed

Sign-off lines of the four ``--record`` runs (each lists ``record`` as not applicable, since it writes the
figures instead of comparing them)::

  SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS fta_port-eco: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS fta_top-eco: 31 passed; not applicable: rebuilt, faults, record

- runs/signoff.csv as the four runs wrote it is byte for byte the file of commit ec6277e (md5 bcd905cd), which
  make-signoff-9's fourth pass wrote; ``git status`` in the clone was clean after the run. Commit 698befb carries
  it, so ``make release`` ran there (run release-2) with nothing committed in between.
- The frozen partition's ``8_final.odb`` (md5 19db4386) and the frozen top's ``6_final.odb`` (md5 b93141cc) are
  the same files as make-signoff-9's (runs/integration-figures-1.rst names both md5s): the flow repeats exactly
  at its pinned thread counts. The top ECO's ``6_final.odb`` has md5 42b7326d.
- Setup and hold slack from the figures lines: ``fta_port`` +0.25975 / +0.093551 ns, ``fta_top`` +0.17254 /
  +0.051524 ns, ``fta_port-eco`` +0.088312 / +0.08389 ns, ``fta_top-eco`` +0.17396 / +0.045216 ns; power 27.314,
  131.02, 27.913 and 133.75 mW; cell area 471,960, 409,810, 479,740 and 412,280 um2 (figures lines, 5
  significant digits).
- Project checks: flat timing at slow +0.173 ns setup and +0.152 ns hold, at fast +0.052 ns hold, 0 failing
  endpoints (97,974 instances); static IR drop VDD 0.067% + 0.175% = 0.243%, VSS 0.078% + 0.287% = 0.365%;
  channels: 3, the plain one 37.80 um; hold buffers 3.24% of the partition's cell area (934 cells, 15,252 um2)
  and 0.36% of the top's (89 cells, 1,453 um2); strict antenna check: no marker at either level; partition
  clock: every SRAM at least 1.486 ns ahead of its bank's registers at slow.
- Transitions at slow (scripts/check_transitions.tcl on sign-off's extracted wires, runs/excerpts/make-signoff-10/
  transitions): 0 pins over 1.0 ns in all four builds; worst data 0.9740 ns (partition and flat top, frozen) and
  0.9656 ns (ECO); worst clock 0.3934 and 0.4321 ns at the partition's ``clk`` port.
- Tie cells: 3,971 before sharing and 544 after in the partition's global placement (``tie_largest_fanout`` 8),
  540 placed in the final partition and 54 in the top: 2,214 in the whole design.
- ``handoff``: 68 views, every one read back, the plain SDCs checked (manifest runs/handoff-manifest.make-signoff-10.csv;
  ECO counts runs/eco-changes.make-signoff-10.txt).
- Build: 8.7 GB at the end, of which 2.6 GB are release-2's folders and 0.5 GB the hand-off.

CI at the same commit: run ci-13, ``.ci/run`` in a clean clone of 698befb with an empty HOME, 2026-12-23 from
22:57 to 23:07:02 UTC (584 s), beside this run's synthesis and partition flow: ``19 passed, 0 failed``. It
installed ``python3-pytest`` from Debian's packages, since this machine's ``python3`` had no pytest.

CI after the records: run ci-14, ``.ci/run`` in a clean clone of b8c6282 (the README as release 1.1's record)
with an empty HOME, 2026-12-24 from 01:26 to 01:35:29 UTC (564 s): ``19 passed, 0 failed``.

Run defects-build-1: the repaired design laid out once and signed off
=====================================================================

Run defects-build-1 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone placed beside the signed-off limits,
its build folder a link to an empty folder in the machine's cache area, with ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them, on 15 cores at the pinned thread counts. It lays out
release 1.2's clock-gated RTL with the six defects mended and the top's ``scan_en`` timed in ``shift``:

1. the RMA agent's Read/Write and Request/Response nibbles (commit 2e6d3dc);
2. the window check in the cycles after a strobe: the grid bus names the next strobe from the cycle after one
   (8bc08f0);
3. records that reach the ring after their symbol's release has read it: a strobe drops every record of its
   ring half still in flight, and a cut record is released as zeros (833b716 and the commits that follow it);
4. a load of the grid's own time: the grid runs on through a load and applies it at one quiet sample (98e2584);
5. RMA padding past the payload size (688f96f, 35e6937);
6. assertions in scan shift (ff2e33b, 8c01bb3, fd51086);
7. ``scan_en`` free in the top's ``shift`` mode (499ef31).

Each pass restarts ``make signoff`` in the same build: a stage reruns only where its inputs' content changed.

Pass 1: commit fd51086, from the empty build
--------------------------------------------

2026-12-24 from 23:22:05 UTC. Stopped by hand at 23:43 UTC in the partition's limits stage, before any step was
listed, to take commit 221b813: run top-skew-1 had shown that the top's limit repair split a net at its loads'
end, which left TopMetal1 shorts over ``u_port2``.

Pass 2: commit 221b813
----------------------

2026-12-24 23:43:49 to 2026-12-25 00:13 UTC, stopped by hand once the partition's sign-off had failed.
``build/signoff_steps.txt``::

  PASS finish-port 568 s
  PASS views-port 0 s
  FAIL signoff-port 1145 s

The last three lines that the stop cut short (finish-top, eco-port, eco-top) are left out.

- ``SIGNOFF FAIL fta_port: 28 passed; failed: clocks``: ``slew/func/typ_1p20V_25C: 247.54 ps (at most 150),
  u_parse.carrier_pick_q$_DFF_PN0_/CLK; 5 of 4222 pins over``. The route stage had moved five slow clock pins of
  one leaf net onto one buffer at their centre, ``clkbuf_sink_7`` at x 560 um: four ``u_parse`` flops lay at x
  291 to 382 um, ``carrier_pick_q`` at x 1,471 um.
- Commit 0c8e9ba gives each group of slow sinks within 100 um its own buffer, and gives the top ECO's pins the
  guides of their own grid cell (run top-skew-1, RSZ-0074).

Pass 3: commit 0c8e9ba
----------------------

Started 2026-12-25 00:13:53 UTC. The partition reruns from its global route.

``build/signoff_steps.txt`` of pass 3 as far as it had run when this record was written::

  PASS finish-port 1463 s
  PASS views-port 0 s
  PASS signoff-port 992 s
  FAIL antenna-strict-port 293 s
  PASS measure-clock-port 34 s
  PASS eco-port 1438 s
  PASS finish-top 1996 s
  FAIL signoff-eco-port-built 1179 s
  FAIL signoff-top 1238 s

- ``SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``: latency 10
  cycles, spread 0, drain 1,281 cycles, 0 ingress stall cycles; 12,602 synthesised cells, 19,079 placed; cell
  area 453,340 um2; power 16.664 mW; setup +0.067142 ns, hold +0.087142 ns; worst setup in ``shift`` +22.689 ns;
  IR drop 0.075%. The route stage gave 15 groups of slow clock sinks a buffer each and sized 26 clock buffers.
- ``antenna-strict-port`` (the project's strict antenna deck): 1 net over a ratio of 220,
  ``g_bank[1].u_bank.sram_addr[2]`` into the hold cell ``hold10051``, 234.6. Sign-off's own antenna check
  passes.
- ``SIGNOFF FAIL fta_top: 29 passed; failed: clocks``: ``port_skew/func/slow_1p08V_125C/clk: 0.52262 ns (at
  most 0.5), g_edge[2].u_edge.reg_rdata[0]$_DFF_PN0_/CLK at 2.641, mean 3.164; 1 of 81 port registers over``.
  Every other check passes, routing, LVS and DRC among them: 13,347 synthesised cells, 19,187 placed; cell area
  426,910 um2; power 75.398 mW; setup +0.14148 ns, hold +0.03861 ns (fast, both modes); in ``shift``, with
  ``scan_en`` free, worst setup +7.422 ns, and the worst path from ``scan_en`` that the setup report lists is
  +21.170 ns to the test enable of ``u_cfg_agent.u_parse.g_group[1].u_gate``; IR drop 0.157%.
- The top's repair stage needed one round: setup -0.174 ns before it and +0.141 ns after, 22 useful-skew
  buffers, 46 pins over the flow's limits repaired to 0, 325 cells changed and 2,258 nets routed again, 0 router
  markers; 435 hold cells, 1.69% of the top's cell area.
- ``SIGNOFF FAIL fta_port-eco: 30 passed; failed: slack``: ``setup/func/slow_1p08V_125C: -0.028392 ns``,
  ``scan_en`` to ``u_queue.entry_data[1102]$_DFF_P_/SCE``, one endpoint. The path's last stage is the repair's
  ``fanout11229`` (``sg13g2_buf_2``), driving 8 SCE pins and 0.275 pF with 0.873 ns of slew (0.732 ns of delay)
  from the ECO's rebuilt scan-enable tree (``scan_tree_eco_flops_l0_146``). Cell area 471,850 um2, power
  17.165 mW, hold +0.094868 ns.
- The top ECO's first round measured setup -4.429 ns at slow on its routed wires (``u_evcnt.u_bank1.pointer[0]``
  to ``candidate[215]``, through ``_14571_``, an ``sg13g2_nor2_1`` taking 2.413 ns), and 131 pins over the
  limits; the second and third rounds repair on those wires.

Causes and fixes
----------------

- Port skew: ``g_edge[2]``'s answer gate leaves its 32 registers early, and the top's tree moves late gates up
  but leaves early ones. Commit 62587a1 gives the top the partition's balance of early gate branches.
- ECO partition setup: the ECO's rebuilt scan-enable tree ends on a repair buffer that sizing did not reach.
  Not yet mended.

Pass 4: commits 62587a1 and 3d1cd4a, the two fixes
--------------------------------------------------

Started 2026-12-25 at 01:45 UTC in a second clone whose build folder holds a copy of pass 3's ``build/flow``
(the partition's databases, views and sign-off report, and the top's), while pass 3's top ECO went on in its own
build. It runs, one after the other, ``make finish-top`` and ``make signoff-top SIGNOFF_RECORD=1`` (the top from
its clock tree stage, commit 62587a1), and beside them ``make eco-port`` and ``make signoff-eco-port-built
SIGNOFF_RECORD=1`` (the partition's ECO with a third round, commit 3d1cd4a). The partition's own stages and
sign-off are pass 3's.

Pass 3's top ECO (in pass 3's build, on pass 3's frozen top and partition ECO):

- ``eco-top`` ended in 3,102 s. Its measures at slow: setup -4.429 ns after round 1 and -2.756 ns after round 2,
  both on ``u_evcnt.u_bank1.pointer`` to ``candidate`` through ``_14571_`` (``sg13g2_nor2_1``, 2.166 ns) whose
  net ``_02078_`` has its loads within 50 um but 97 guides, a detour round the counter SRAM at the band's east
  end; -0.058 ns after round 3, 0 pins over the limits. The pin guides took every round past RSZ-0074 (874 in
  round 1, 27 in round 3).
- ``SIGNOFF FAIL fta_top-eco: 28 passed; failed: slack, clocks, levels``: setup -0.057896 ns at slow,
  ``u_evcnt.u_bank1.pointer[3]`` to ``candidate[207]``, 2 endpoints; port skew 0.5513 ns on
  ``g_edge[2].u_edge.reg_rdata[0]`` (the frozen top's cause); ``levels`` on the partition ECO's failed report.
  Power 77.601 mW, cell area 430,270 um2, hold +0.032255 ns.

Pass 4's figures:

- ``make eco-port`` with the third round: setup after rounds 2 and 3 measured -0.031 and +0.153 ns at slow.
  ``SIGNOFF PASS fta_port-eco: 31 passed; not applicable: rebuilt, levels, record``: setup +0.1558 ns, hold
  +0.09487 ns, power 17.165 mW, cell area 471,860 um2.
- ``make finish-top`` from the clock tree: 57 buffers in front of early gates; setup +0.214 ns and hold +0.025
  ns after the tree's repair; the repair stage ran three rounds (41, 4 and 0 useful-skew buffers) to setup
  +0.126 ns, hold +0.050 ns and 0 pins over the flow's limits on its last extraction; 349 hold cells, 1.36% of
  the top's cell area.
- ``SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record`` (``make signoff-top``,
  read with pass 3's partition sign-off report): setup +0.12657 ns, hold +0.050017 ns, power 75.598 mW, cell area
  426,380 um2, 19,215 placed cells, IR drop 0.146%; in ``shift`` worst setup +7.397 ns, and the worst path from
  ``scan_en`` that the setup report lists +21.349 ns to the test enable of ``u_cfg_agent.u_parse.g_group[3]``.

State at the end of this record: ``fta_port`` (pass 3), ``fta_port-eco`` and ``fta_top`` (pass 4) sign off;
``fta_top-eco`` has not been built on pass 4's top, and the project steps after it (flat timing, transitions,
gate enables, release targets, hand-off) have not run on the repaired design. The four sign-offs are not yet
from one ``make signoff`` at one commit, and runs/signoff.csv is not updated.

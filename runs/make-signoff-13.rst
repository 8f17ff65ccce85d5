Run make-signoff-13: the ECO leaves the clock's sinks on their masters
=======================================================================

Run make-signoff-13 is ``make signoff SIGNOFF_RECORD=1`` at commit d3a2011 from an empty build folder, in a fresh
clone placed beside the signed-off limits, the build folder a link to a folder in the machine's cache area, with
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them, on 15 cores at the pinned
thread counts. It builds main's RTL with run make-signoff-12's flow (commit c60b5f0) and one change to the ECO of
both levels (below). One pass, 2026-12-26 from 19:24:48 UTC.

The cause that it mends
-----------------------

Run make-signoff-12's top ECO failed sign-off's clock pin slew at typ (181.58 ps against 150 ps on five flops of
``u_evcnt.u_bank1``). Its databases, read again for this run:

- The ECO's timing repair resized 45 flops of the top and 23 of the partition, each from ``sg13g2_sdfrbpq_1`` to
  ``sg13g2_sdfrbpq_2`` (instances matched by name between the frozen and ECO final databases). Every other resized
  cell was a buffer, an inverter or a logic gate; no clock buffer or clock gate was resized.
- A resized cell loses the wires of all its nets, so that the router takes them again. One of the 45 flops,
  ``u_evcnt.u_bank1.candidate[326]``, is a sink of the leaf net
  ``clknet_4_10__leaf_u_evcnt.u_bank1.g_group[2].u_gate.gated_clk``, whose driver stands 160 um west of its five
  flops. In the frozen top that net ran straight along Metal3 (233.8 um of routed wire). The ECO's incremental
  global route took it round the crowded channel north of the bank's SRAM, west to x 1,757 um, south to y 2,006 um
  and back east and north (1,109.7 um), and its capacitance at typ grew from 49 fF (the frozen SPEF) to 200 fF in
  round 1 and 191 fF at the end.
- On the same two DEFs, scripts/eco_clock_nets.py finds that net grown by 875.9 um; no other clock net of the
  top grew by more than 13.6 um, and none of the partition's by more than 7.7 um. Those small changes come from the
  detailed router's repairs beside the ECO's cells.

.. image:: pictures/top-eco-leaf.make-signoff-12.png
   :width: 100%

.. image:: pictures/top-eco-leaf.make-signoff-13.png
   :width: 100%

The leaf net in the top's ECO build of run make-signoff-12 (upper) and of this run (lower), highlighted, with the
cells and the bank's SRAM, x 1,700 to 2,300 um and y 1,950 to 2,230 um, north up. scripts/net_picture.tcl drew both
(``AREA_DB`` the build's ``eco/fta_top/6_final.odb``, ``AREA_UM="1700 1950 2300 2230"``,
``NET_PIN='u_evcnt.u_bank1.candidate\[324\]$_DFF_PN0_/CLK'``, ``QT_QPA_PLATFORM=offscreen openroad -gui``).

The change, commit d3a2011: every Liberty cell with a clock pin is dont-use in the ECO's sessions (16 kit cells,
flops, latches and clock gates; the sessions' SRAM and, at the top, partition views as well, since they have a clock
pin too), so that the repairs size and buffer round the clock's sinks, and the limit repair splits a register's net
where it used to resize the register. A round stops before routing if a net to release is a clock net; ``make
eco-faults`` plants a resized register for that check. ``make eco-clock-nets`` compares each level's clock nets with
the frozen build's.

Trial
-----

Run eco-clock-trial-1 ran the ECO chain of commit d3a2011 from 19:25 to 21:50 UTC in a second clone, on copies of
run make-signoff-12's frozen final databases (the same files that this run then built: partition md5 33015110, top
4f6d718e). ``make eco-faults`` passed: the planted resized register failed as it must, ``ECO FAIL: 1 clock nets would
be routed again: clknet_leaf_45_clk_regs``, and the unplanted swap of the function fault passed the same check. Its
ECO databases are the same files as this run's (partition ECO md5 ca614f64), and its top ECO sign-off without
``--record`` read ``SIGNOFF PASS fta_top-eco: 32 passed; not applicable: rebuilt, faults``.

Steps
-----

``build/signoff_steps.txt``::

  # make signoff from d3a2011, started 2026-12-26T19:24:48Z
  PASS finish-port 2430 s
  PASS views-port 1 s
  PASS signoff-port 1433 s
  PASS antenna-strict-port 387 s
  PASS measure-clock-port 40 s
  PASS finish-top 2695 s
  PASS eco-port 3012 s
  PASS signoff-top 1479 s
  PASS signoff-eco-port-built 1597 s
  PASS antenna-strict-eco-port 475 s
  PASS antenna-strict-top 1160 s
  PASS measure-channels 1 s
  PASS hold-buffers 3 s
  PASS dft-checks 639 s
  PASS eco-top 3442 s
  PASS antenna-strict-eco-top 885 s
  PASS signoff-eco-top 1742 s
  PASS eco-clock-nets 3 s
  PASS flat-timing 106 s
  PASS ir-sum 0 s
  PASS transitions 117 s
  PASS gate-enables-all 241 s
  FAIL release-targets 0 s
  PASS handoff 1972 s
  # ended 2026-12-26T23:02:33Z, 1 of 24 steps failed

``make signoff`` ended with status 1 on the release targets (below). The run took 3 h 37 min 45 s.

Sign-off
--------

Sign-off lines of the four ``--record`` runs (each lists ``record`` as not applicable, since it writes the
figures instead of comparing them)::

  SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS fta_port-eco: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS fta_top-eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Figures lines (5 significant digits where sign-off prints them so)
   :header-rows: 1

   * - build
     - setup at slow
     - hold
     - power
     - cell area
     - placed cells
   * - ``fta_port``
     - +0.035216 ns
     - +0.074271 ns
     - 16.706 mW
     - 458,528 um2
     - 19,754
   * - ``fta_top``
     - +0.15979 ns
     - +0.047669 ns
     - 75.757 mW
     - 426,720 um2
     - 19,313
   * - ``fta_port-eco``
     - +0.141253 ns
     - +0.088529 ns
     - 17.198 mW
     - 477,982 um2
     - 21,296
   * - ``fta_top-eco``
     - +0.112859 ns
     - +0.043506 ns
     - 77.921 mW
     - 430,630 um2
     - 20,463

- The frozen builds are the same files as run make-signoff-12's (final databases md5 33015110 and 4f6d718e), so their
  figures are equal.
- Clock pin slew at typ, worst of each build: 96.039 ps (partition), 104.5 ps (partition ECO), 97.875 ps (top),
  104.89 ps (top ECO, ``rma_tdata[1]``; run make-signoff-12: 181.58 ps); 0 pins over 150 ps.
- Port skew of ``clk`` at slow: partition 0.35124 ns frozen and 0.39836 ns ECO; top 0.1881 and 0.20969 ns.
- All four read the bench at 10 cycles of latency, spread 0, drain 1,281 cycles and 0 ingress stall cycles.
- runs/signoff.csv as the four runs wrote it has md5 dad827a9. Its commit carries it alone.

ECO
---

- Partition: rounds 1 to 3 released 4,954, 64 and 8 nets, none of them a clock net; the ECO's own measure after
  round 3 reads setup +0.137 ns at slow and hold +0.089 ns at fast. Two registers over their capacitance limit had
  their nets split (``u_release.record_tag[5]`` and ``[10]``).
- Top: rounds 1 to 3 released 4,175, 132 and 30 nets, none of them a clock net; round 1's result read -0.629 ns
  (make-signoff-12: -2.416 ns), round 2's -0.173 ns, and after round 3 +0.113 ns at slow and hold +0.044 ns at fast.
  Two registers' nets were split (``ev_released[5]``, ``ev_late_record[5]``).
- ``make eco-clock-nets`` (runs/excerpts/make-signoff-13/clock_nets_fta_port.txt and _fta_top.txt): partition 1,318
  clock nets, pins unchanged, 107 with other wire, growth at most 7.7 um; top 1,359 clock nets, pins unchanged, 204
  with other wire, growth at most 9.1 um. Total clock wire 178,845.3 to 178,862.9 um and 169,697.0 to 169,733.8 um.

Project checks
--------------

- Flat timing of the frozen hierarchy: setup +0.160 ns and hold +0.178 ns at slow, hold +0.048 ns at fast, 0
  failing endpoints.
- Static IR drop: VDD 0.047% in the partition + 0.107% in the top = 0.154%; VSS 0.072% + 0.156% = 0.228%.
- Hold buffers: 3.99% of the partition's cell area (1,110 cells, 18,126 um2) and 1.36% of the top's (349 cells,
  5,699 um2).
- Channels: 3; the two plain ones 37.80 um wide; the band between ``u_port1`` and ``u_port2`` 415.80 um with 2
  SRAMs and 15,356 cells.
- Transitions at slow, 0 pins over 1.0 ns in all four builds; worst data 0.9803 ns (frozen partition and top,
  ``g_bank[3].u_bank.sram_addr[7]``'s D), 0.9196 ns (partition ECO) and 0.9756 ns (top ECO,
  ``u_evcnt.u_bank1.g_group[2].u_gate.u_cell/SCE``).
- Partition clock (``measure-clock-port``): 2.258 to 2.952 ns at slow, mean 2.609 ns; every SRAM at least 0.9 ns
  ahead of its bank's registers.
- Strict antenna check: partition frozen and ECO, 0 nets over 200; top frozen, 1 net at 202.4 (gate at x 393.46
  um, y 2,096.57 um); top ECO, 2 nets at 202.4 (that one and a gate at x 1,218.58 um, y 1,831.97 um); 0 over 220,
  ``PASS`` on all four.
- Scan and four-state checks (``dft-checks``): 18 chains of the top and 4 of the partition flushed with 0
  mismatches; pass.
- Clock gates (``gate-enables-all``): pass; enable lead at slow 0.495 to 1.113 ns over 51 gates.
- Release targets: 5 of 6 met. ``fta_top``'s cell area, 426,720 um2 against release 1.1's 409,811 um2, is missed, as
  in run make-signoff-12; ``make signoff`` therefore ends with status 1.
- ``handoff``: 68 views, 502,014,071 bytes, every one read back; the 16 plain SDC checks agreed within 0.06 ps and
  every view's clock tree path within 0.00001 ns of its build's insertion (manifest
  runs/handoff-manifest.make-signoff-13.csv; ECO counts runs/eco-changes.make-signoff-13.txt). The ECO added 3,103
  instances in the partition (54 of them diodes), removed 1,561 and resized 61; in the top 2,170 (30 diodes), 1,020
  and 64. Both files name the commit as d3a2011-dirty: runs/signoff.csv had been written by the four ``--record``
  runs before them.

Views against flat timing
-------------------------

After the run, ``make view-boundary`` ran on the frozen views (501 s) and, with ``VIEW_BOUNDARY_VIEWS=build/views/eco
VIEW_BOUNDARY_TOP=build/eco/fta_top/6_final VIEW_BOUNDARY_PORT=build/eco/fta_port/8_final
VIEW_BOUNDARY_OUT=build/view_boundary_eco``, on the ECO views (508 s), side by side in the run's clone at
23:03 UTC. Both ended with status 2 (runs/excerpts/make-signoff-13/view_boundary.txt and view_boundary_eco.txt).
Every view paired with its netlist and SPEF at both corners.

- Setup at slow, top view: inputs 22.0 ps optimistic at worst in the frozen build (``scan_in[8]``) and 30.1 ps in
  the ECO build (``scan_in[9]``), 9 of 10 over the 12.5 ps tolerance in each; outputs pessimistic by 13.3 and
  23.2 ps or more.
- Setup at slow, partition view: inputs 20.7 ps (``u_port0/tg_next_tag[31]``) and 27.5 ps
  (``u_port0/tg_next_tag[28]``), 7 of 10 over in each; outputs pessimistic by 9.0 and 18.1 ps or more.
- Hold at fast: top 9.7 and 10.5 ps, partition 7.4 and 8.7 ps, all within.
- The views put the top's clock at the partitions' ``clk`` pins 14.7 to 15.3 ps (frozen) and 17.8 to 18.9 ps
  (ECO) later than flat timing at the first load inside each partition (run make-signoff-11: 7.6 to 9.6 and 8.7 to
  11.3 ps). Why the lag doubled was not traced.

CI
--

Run ci-24: ``.ci/run`` in a clean clone of d3a2011 with an empty HOME, under nice beside this run, 20:57:16 to
21:32:17 UTC: ``35 passed, 0 failed`` (2,101 s).

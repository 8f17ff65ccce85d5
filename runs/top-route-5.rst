top-route-5: the top with its scan enable buffered, the flow's own slew limit, and a repair on extracted wires
==============================================================================================================

``make route-top``, then ``make finish-top`` and the whole sign-off, from the floorplan of run top-route-4 and the
partition's views of run port-route-4. Placement, clock trees and global route on 4 threads; detailed route and
the repair on extracted wires on 8. The flow changed from run top-route-4 in four ways, each read from that
run's sign-off reports:

- ``scan_en`` is free in the flow (its SDC holds it at 0 in ``func``): with the case analysis, its 3,901 pins
  stayed on the port's own net, which ``buffer_ports`` and ``repair_design`` left alone, and sign-off found
  3,950 pins over the slew limit.
- The flow repairs slew to 1.0 ns, capacitance with 40% to spare and setup with 0.3 ns to spare. On the routed
  top of run top-route-4 the extracted capacitance of nets over 100 fF was 1.13 to 1.20 times the global
  route's estimate (median; 1.5 times at the tenth worst), and the counters' paths, through drive-1 cells at 1.1
  to 2.4 ns of slew, came out 1.8 ns later at sign-off than at global route.
- A new stage, ``5_repair`` (``make repair-top``), extracts the routed top with the kit's rules and cut
  resistances in a session of its own, repairs slew, capacitance, setup (by sizing and pin swaps) and hold on
  those wires, and routes the touched nets again.
- In ``shift``, ``rst_n`` is bounded by one shift period, 40.0 ns: the tester drives it 12.0 ns after the
  clock there, so the functional 8.5 ns could not hold (recovery -7.490 ns).

Tries before the run
--------------------

Each was stopped once its figures showed the cause; the fix went into the next.

1. First try: placement ended at -5.986 ns, on ``scan_en`` into ``samp_clk`` flops. Freed, ``scan_en`` is timed
   against its ``clk``-relative input delay into a clock that shares no edge with ``clk``. The flow now leaves
   the setup of those paths out and keeps their hold; sign-off times them in ``shift``.
2. Second try: placement +0.298 ns with ideal clocks; after the tree, repair strung 25 drive-1 rebuffer cells in
   a row on a counter's path, 3 ns of delay (-1.125 ns). The chains are now taken out after each timing repair
   from the tree on, and setup repaired again by sizing: -0.686 ns after the tree. Its global route then
   overflowed by 127 (slew limit 0.75 ns): wire buffers in the side strips had filled the strips' vertical
   tracks, and the band's pin edges near the counters overflowed by one track.
3. Third try: slew limit 1.0 ns (17,462 cells after placement against 18,185), Metal2 and Metal4 keeping 15%
   of their tracks in reserve instead of 30%: setup -0.232 ns after the tree, global route overflow 28, all in
   the west side strip and at its edge but two, one track over in each gcell.
4. Fourth try: Metal2 and Metal4 without reserve in the strips, by a region adjustment. The router's
   capacities underflowed over the partitions (GRT-0114) and the route ended with 2,617 overflow.
5. The run: Metal2 and Metal4 keep 5% in reserve everywhere for the global route.

A trial of ``5_repair`` on a copy of run top-route-4's routed database, with a buffer put on its ``scan_en`` port
(in a scratch copy outside the repository, not a run of record), found two faults of the stage before the run used it: its incremental
global route maze-routed 5,914 touched nets for over 20 minutes on one thread without ``-allow_congestion``, and
``remove_buffers`` inside the router's incremental mode stopped on GRT-0703. The stage now lets the detailed
router take what congestion is left, and repairs setup by sizing and pin swaps only.

Stages
------

- ``3_place``: setup +0.297 ns with ideal clocks; 17,462 cells, 380,313 um2; 39.11% of the band's and strips'
  free rows.
- ``4_cts``: 17 rebuffer cells taken out; setup -0.232 ns, hold +0.022 ns at fast.
- ``5_groute`` (214 s): overflow 0 at 15.96% usage; 14 rebuffer cells taken out; setup +0.135 ns on the top's own
  paths and -0.110 ns from ``scan_en`` to a partition's ``scan_en`` pin, a path that sign-off times in ``shift``
  only; hold +0.030 ns at fast; 19,048 cells, 416,837 um2; 340 hold cells, 1.33% of cell area.
- ``5_route`` (5,017 s): the router's faults by iteration 13,852, 5,061, 4,285, 298, 144, 77, 75, 75, 3, 3,
  3, 0; iterations 5 to 8 took about 15 minutes each on 75 faults (66 shorts, 9 spacing, most on Metal2),
  where run top-route-4, with 30% of Metal2 and Metal4 in reserve, needed five iterations. Two antenna rounds
  left 1 net; 0 router faults at the end.
- ``5_repair``, on the kit's extraction of that database with the flow's constraints: before the repair setup
  -2.055 ns at slow (TNS -13.810 ns), all on the counters' carry chains (``u_evcnt.u_bank1.candidate``), hold
  -0.011 ns, 139 pins over the flow's slew and capacitance limits. Round 1 changed 415 cells (110 buffers, 64
  resized by ``repair_design``; 14 resized for setup; 59 hold buffers) and routed 853 nets again: 0 router
  faults, 0 antenna nets after one antenna round. Its own extraction then read setup -2.993 ns (TNS -6.641 ns),
  hold +0.050 ns, 68 pins over the limits. The new worst path, to ``u_evcnt.u_bank1.pin_din[21]``, runs through
  a ``repair_design`` buffer of drive 2 that legalisation set far from its driver: a ``nand3_1`` drives 161 fF
  to it, at 2.18 ns of slew. The stage's first two passes stopped on GRT-0703 (buffer removal inside the
  router's incremental mode) and DRT-0352 (guides marked congested by ``repair_antennas``); each cause is fixed
  in the stage and named in its comments.

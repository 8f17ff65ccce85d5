top-route-6: the whole design rebuilt by make signoff, with the SRAM pin channel open to the counters' logic
============================================================================================================

The top built twice by ``make signoff`` in a build folder that was empty at the start of the day (the machine
had been replaced, and the build with it). Placement, clock trees and global route on 4 threads; detailed
route and the repair on extracted wires on 8.

- First build, in run make-signoff-2 (commit dc91423): every top stage read the partition's abstract instead of
  its final views, through a fault of the make files (see that run). Its figures are kept below as the first
  build's; they are not the top's.
- Second build, in run make-signoff-3 (commit c94ce6c): the same flow on the partition's final views.

The flow changed from run top-route-5 in one way, read from a trial placement:

- The counter SRAMs' pin channel has no partial blockage. Detailed placement takes a partial blockage for a
  full one, so the 50% blockage had kept every cell out of the channel, and the counters' logic stood around
  the SRAMs instead, with every SRAM net leaving the channel sideways.

Tries before the run
--------------------

Each was a placement stage on the floorplan of this run's netlist, with the partition's abstract from its
clock-tree database (``make abstract-port``), in a folder outside the build.

1. First try, the flow of run top-route-5: 17,464 cells, setup +0.300 ns with ideal clocks. The SRAM pin
   channel (x 1,775.52 to 2,192.16 um, y 1,948.30 to 2,010.96 um) held 0 cells. Around the SRAMs stood 662
   cells in the gap below them, 585 in the gap above, 2,696 in the 268 um west of them and 404 in the strip
   east of them, a column 28 um wide. The placement's trial global route overflowed by 95 in 82 gcells, 78 of
   them at the SRAMs' west end (x 1,700 to 1,900 um) and at their east end (x 2,100 to 2,230 um).
2. Second try, the channel's blockage taken out of the same floorplan: 17,442 cells, setup +0.302 ns. The
   channel held 624 cells and the east strip 255; the trial global route overflowed by 13 in 13 gcells, all
   over the partitions at x 1,000 to 1,200 um, none at the SRAMs.
3. The second try ran twice more on the same floorplan, once at 4 threads and once at 1 thread: the three
   databases have the same md5 sum, and every cell the same place. The placement repeats at a fixed thread
   count, and at 1 and 4 threads alike.

The regions are counted by scripts/cells_in_box.tcl on each try's 3_place.odb, and the congested gcells
by scripts/congestion_by_region.py on each try's 3_place.congestion.rpt; the overflow is the place stage's own
figure (``congestion_overflow``). Each script fails on a bad input (no box; a report entry it cannot parse).

Stages of the first build, on the abstract
-----------------------------------------

- ``3_place`` (459 s): setup +0.302 ns with ideal clocks; 17,442 cells, 380 um2 short of run top-route-5's
  count; 39.07% of the band's and strips' free rows; the trial global route 13 overflow in 13 gcells. The
  figures are those of the second try, on the partition's final views instead of its abstract.
- ``4_cts`` (237 s): before repair setup -1.599 ns, hold -0.246 ns at fast; 13 rebuffer cells taken out;
  after repair setup -0.035 ns on the top's own paths and -0.448 ns from ``scan_en`` to a partition's
  ``scan_en`` pin (a path that sign-off times in ``shift`` only), hold +0.022 ns at fast; 18,817 cells; 268
  hold cells, 1.06% of cell area.
- ``5_groute`` (323 s): overflow 0 at 14.85% usage (run top-route-5: 15.96%); 9 rebuffer cells taken out;
  setup +0.008 ns on the top's own paths, -0.644 ns on the four ``scan_en`` paths into the partitions; hold
  -0.035 ns at fast, from ``u_port2`` to ``ev_lost[29]``, left to the repair on extracted wires; 18,934 cells,
  415,147 um2; 293 hold cells, 1.15% of cell area.
- ``5_route`` (1,849 s, run top-route-5: 5,017 s): the router's faults by iteration 12,291 (first pass), 4,184,
  3,534, 68, 19, 19, 0; two antenna rounds left 1 net; 0 router faults at the end.
- ``5_repair`` (2,392 s): before the repair, on the kit's extraction, setup +0.292 ns at slow (TNS 0), hold
  +0.015 ns, 88 pins over the flow's slew and capacitance limits (run top-route-5: -2.055 ns, 139 pins). Round
  1 changed 342 cells and routed 657 nets again: setup +0.301 ns, hold +0.045 ns, 49 pins. Round 2 changed 120
  cells and routed 156 nets: setup +0.301 ns, hold +0.050 ns, 51 pins, 0 antenna nets, and 2 router markers
  left (see run make-signoff-2). 19,148 cells, 418,513 um2; 363 hold cells, 1.42% of cell area.
- ``6_final``: GDS merged (292 cells, 3 layout files). On the partition's final views the flow's extraction of
  this top reads one hold miss at fast, -0.035 ns from ``u_port2/reg_rdata[14]``; sign-off read -0.012 ns.

Stages of the second build, on the final views
----------------------------------------------

Run make-signoff-3, commit c94ce6c; the floorplan's stamp names build/flow/fta_top/partition.

- ``3_place`` (503 s): setup +0.302 ns with ideal clocks; 17,442 cells, 379,897 um2; 39.07% of the free rows;
  the trial global route 15 overflow in 15 gcells.
- ``4_cts`` (237 s): before repair setup -1.352 ns, hold -0.198 ns at fast; 16 rebuffer cells taken out; after
  repair setup +0.242 ns on the top's own paths and -0.199 ns on the ``scan_en`` paths into the partitions,
  hold +0.023 ns at fast; 18,722 cells; 176 hold cells, 0.70% of cell area.
- ``5_groute`` (364 s): overflow 0 at 14.80% usage; 8 rebuffer cells taken out; setup +0.194 ns on the top's
  own paths, -0.378 ns on the ``scan_en`` paths; hold +0.009 ns at fast; 18,834 cells, 413,493 um2; 201 hold
  cells, 0.79%.
- ``5_route`` (1,538 s): the router's faults by iteration 12,505, 4,269, 3,420, 64, 2, 2, 0; one antenna
  round, then 873, 60, 38, 0; 0 antenna nets and 0 router faults at the end.
- ``5_repair`` (1,906 s): before the repair setup +0.174 ns at slow (TNS 0), hold +0.009 ns, 80 pins over the
  flow's limits. Round 1 changed 309 cells and routed 606 nets again: setup +0.160 ns, hold +0.047 ns, 41 pins.
  Round 2 changed 116 cells and routed 143 nets: setup +0.160 ns, hold +0.050 ns, 43 pins, 0 antenna nets.
  19,026 cells, 416,564 um2; 265 hold cells, 1.04% of cell area.
- ``6_final`` (76 s): the flow's extraction reads setup +0.160 ns on the top's own paths at slow and hold
  +0.050 ns at fast (+0.162 ns on the paths from the partitions); the ``scan_en`` paths into the partitions,
  which sign-off holds at 0 in ``func`` and times at 40 ns in ``shift``, read -0.290 ns at the functional
  period. GDS merged: 292 cells from 3 layout files.

The repair stage's detailed route ended each round with 4 markers, TopMetal1 shorts to the first supply-strap
pair of ``u_port1`` (x 85.52 and 95.52 um) named on nets of ``g_edge[0]``, as in the first build; the first
build's sign-off DRC of the metal layers (its back-end deck) reported 0 items and its LVS passed.

The routed top (``make picture-top-routed``): the counters' logic now fills the SRAM pin channel at the band's
east end.

.. image:: ../doc/pictures/fta_top_routed.png

top-route-6: the whole design rebuilt by make signoff, with the SRAM pin channel open to the counters' logic
============================================================================================================

``make signoff`` at commit dc91423, in a build folder that was empty at the start (the machine had been
replaced, and the build with it). The partition was built first by ``make signoff-port`` at commit 97f1ad9
(its flow files are the same at dc91423); that command was stopped as its sign-off began, and ``make signoff``
then found the partition's stages up to date by their content stamps and ran every step. Placement, clock trees
and global route of the top on 4 threads; detailed route and the repair on extracted wires on 8.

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

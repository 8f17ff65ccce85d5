Run top-markers-1: the top repair's TopMetal1 markers over u_port1
==================================================================

Run top-markers-1 is the top's repair stage (``5_repair``) at commit 4f86728 (the branch that made the top's
repair stage route touched nets again), run on run make-signoff-5's routed top (``5_route.odb``, commit ce3e548)
with 8 threads. It landed on main in merge 99256f6.

Before
------

Run make-signoff-5's repair stage ended with 2 router markers, both of type Short on TopMetal1
(``reports/5_repair.drc.rpt`` of that run):

* VSS: x 85.52 to 89.52 um, y 1317.18 to 1318.82 um, on ``u_port1``'s first VSS strap;
* VDD: x 95.52 to 99.52 um, y 1317.18 to 1318.82 um, on ``u_port1``'s first VDD strap;
* both named on ``g_edge[0].u_edge.port_reg_rdata[15]``.

Sign-off's DRC and LVS of the merged GDS pass on that build, since the shorts lie in the router's own
check of the routed top against the partition's abstract.

Cause
-----

1. The partition's abstract gives its supply straps on TopMetal1 as pins, and over a partition the top may
   route on TopMetal1 only. The shorts are the top's wires against those pins. The fix below removes them
   with the abstract unchanged, so the abstract is not their cause; its shapes were not compared with the
   partition's GDS in this run.
2. The repair stage started the global router's incremental mode, then destroyed the wires of the nets
   that it had touched. The router went on counting those wires' tracks as used.
3. In round 1 the four TopMetal1 columns of ``port_reg_rdata[12]`` to ``[15]`` over ``u_port1`` stayed
   full. The incremental route sent those nets west round the partition on Metal5 guides over
   ``u_port1`` (22 such guides, 37 gcells of overflow).
4. The detailed router cannot leave Metal5 over the partition without crossing its TopMetal1 supply pins.
   After 64 iterations it left the 2 shorts.

Fix
---

``reroute_nets`` in ``flow/fta_top/repair.tcl`` now destroys the touched nets' wires first, then routes
the nets without wires by a global route started afresh (not incremental), with ``-allow_congestion``. It
writes two metrics for each route: ``global_route_overflow_<round>`` and
``guides_over_partitions_<round>`` (guides on a layer below TopMetal1 inside a partition's outline, by
more than one gcell).

After
-----

Figures of run top-markers-1, as its stage log gave them:

* round 1 up to its first detailed route: 643 nets routed, overflow 0, guides over partitions 0, detailed
  route 0 violations after 5 iterations (2 after 64 before);
* the whole stage: router markers 0 (``route_drc_markers``), overflow 0 and guides over partitions 0 in
  every round, setup +0.149 ns and hold +0.050 ns in the flow's own timing, 2,601.8 s.

What was lost and what stays to do
----------------------------------

* The build folder of this run lay outside the repository and was lost with the machine. Its log and the
  two area pictures that were drawn from it (the repaired database with the router's markers, and the
  merged GDS) were not committed. The figures above are those that the run's log printed; the log itself
  cannot be shown again.
* The picture scripts are committed: ``scripts/area_picture.tcl`` (OpenROAD's GUI, offscreen) and
  ``scripts/gds_area_picture.py`` (KLayout). ``make markers-pictures`` draws both into runs/pictures from
  the build of the last ``make signoff``. They are to be drawn from the proof run's build.
* The fix is to be confirmed by the proof run: its repair stage must end with ``route_drc_markers 0``.

Confirmed in run make-signoff-6
-------------------------------

Run make-signoff-6 (``make signoff`` at commit 99256f6 from an empty build) built the top afresh with the fix.
Its repair stage's lines (``logs/5_repair.log``)::

  METRIC 5_repair router_markers_round1 0
  METRIC 5_repair router_markers_round2 0
  METRIC 5_repair route_drc_markers 0
  METRIC 5_repair global_route_overflow_round1 0
  METRIC 5_repair guides_over_partitions_round1 0
  METRIC 5_repair setup_wns_ns 0.167
  METRIC 5_repair hold_wns_fast_ns 0.052

``make markers-pictures`` drew the area (x 60 to 125 um, y 1,300 to 1,336 um) from that run's build:

* runs/pictures/top-markers-repair.png: ``5_repair.odb`` with Metal5, TopVia1 and TopMetal1 and the router's
  markers (``PICTURE markers: 0``); ``u_port1``'s first VSS and VDD pins on TopMetal1, no top wire on them.
* runs/pictures/top-markers-gds.png: the merged GDS on the same layers, the two former marker places outlined
  in black; the partition's straps with their TopVia1 arrays, and the top's TopMetal1 wires clear of them.

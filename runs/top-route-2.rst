top-route-2: first detailed routes of the top
=============================================

``make finish-top`` on the global route of run top-groute-2, run H (overflow 0), 8 threads.

First try
---------

The stage stopped at once: ``detailed_route`` no longer takes ``-bottom_routing_layer`` (DRT-0509). The
detailed step now takes its layers from ``set_routing_layers``.

Second try
----------

The router's faults by iteration: 11,052, 3,235, 2,694, 381, then 272 at the 8th and 258 at the 14th, at 2 to
5 minutes an iteration on one thread. It did not converge and was stopped after 75 minutes.

A separate detailed route of the same database, stopped after iteration 5 so that it wrote its report
(a scratch script outside the repository, not part of the flow), showed where the 282 faults it left were: all over the
upper counter SRAM (y = 2,010 to 2,130 um), between the SRAM's own Metal4 supply pins and the top's Metal5 and
TopMetal1 straps over it.

.. list-table::
   :header-rows: 1

   * - layer
     - shorts
     - spacing
   * - Metal4
     - 119
     - 32
   * - Metal5
     - 33
     - 66
   * - TopMetal1
     - 22
     - 9
   * - TopVia1
     - 1 (cut)
     - 0

The SRAM's LEF obstructs Metal3 over its whole area, but Metal2 and Metal4 only in part: the global router
counted the gaps between the supply pins as tracks, and the band's nets from ``u_port2``'s north pins above the
SRAM were led across it.

Fix
---

The global route step obstructs Metal2 and Metal4, the layers that the SRAM leaves partly open, over each
counter SRAM, less 2 um along its pin edge (``obstruct_srams`` in ``flow/fta_top/route.tcl``). A first try
obstructed every layer from Metal2 to TopMetal1: the global route then left 403 overflow around the SRAMs'
west edge and in the east strip beside them, and stopped. With Metal2 and Metal4 alone the global route ends
with no overflow (usage 17.31%, 1,312 s), setup -0.304 ns and hold +0.030 ns on global-route parasitics, 308
hold cells (1.29% of cell area). Its detailed route is run top-route-3.

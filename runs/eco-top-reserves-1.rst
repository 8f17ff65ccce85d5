Run eco-top-reserves-1: the top ECO's incremental routes with the top's own reserves
===================================================================================

Run eco-top-reserves-1 builds the top's ECO twice on one frozen top, that of run defects-build-1 pass 4
(commit 62587a1, ``6_final.def`` md5 a958b3a3), with pass 4's partition ECO views (commit 3d1cd4a) and the
updated kit, at 4 threads, on 2026-12-25:

- with the kit's reserves, ``make eco-top`` at commit 9738a9c in pass 4's own build, 03:22 to 03:56 UTC;
- with the top's reserves, ``make eco-top`` at commit 2c7b289 in a clone whose build holds a copy of pass 4's
  ``build/flow`` and ``build/eco/fta_port``, 03:51 to 04:31 UTC (to its GDS; its views followed).

The two differ only in ``eco_route_layers`` (flow/fta_top/eco.tcl): the kit's 30% reserve on Metal2 to Metal5,
against the reserves of the top's own global route and repair stages (Metal3 and Metal5 0%, Metal2 and Metal4
5%, TopMetal1 0%). Commit 2b248f9 changes only that proc's comment. No sign-off ran on either build.

Result
------

The ECO's own measures at slow (setup) and fast (hold); excerpts in runs/excerpts/eco-top-reserves-1
(``rounds.kit-reserves.txt``, ``rounds.top-reserves.txt``):

.. list-table::
   :header-rows: 1

   * - measure
     - kit's reserves (9738a9c)
     - top's reserves (2c7b289)
   * - frozen top under the updated kit
     - -0.393 ns, 1 pin over its limit
     - -0.393 ns, 1 pin
   * - round 1: after the repair, on estimates
     - +0.126 ns
     - +0.126 ns
   * - round 1: routed and extracted
     - -5.492 ns, 81 pins over their limits
     - -6.374 ns, 40 pins
   * - round 2: routed and extracted
     - -1.817 ns, 35 pins
     - -1.462 ns, 9 pins
   * - round 3: after the repair, on the round 2 wires
     - -0.062 ns
     - +0.126 ns
   * - after round 3, routed and extracted
     - -0.112 ns, 1 pin over its limit (``_18280_/B``): the target stops with ``ECO LIMITS FAIL``
     - +0.122 ns, 0 pins; hold +0.047 ns
   * - rerouted demand of round 1's incremental route (GRT-0096, all layers)
     - 20,102 of 1,035,893
     - 17,641 of 1,377,865

Cause as far as traced
----------------------

- In both builds round 1 routes some rerouted counter nets round ``u_evcnt.u_bank1``'s SRAM (x 1,775.52 to
  2,192.16 um, y 2,010.96 to 2,129.74 um), though their pins lie within 110 um of each other north of it. With the
  top's reserves: ``_05769_`` (driver ``_09958_/Y``, 0.2795 pF) and ``_04400_`` (``_17640_/Y``, 0.2369 pF), guides
  from x 1,742 to 2,203 um and y 2,001.6 to 2,181.6 um. With the kit's: ``_07155_`` (0.3345 pF) and ``_07178_``.
  In pass 3's build the same happened to ``_02078_`` (0.2217 pF after round 1, 0.0235 pF frozen).
- The channel north of that SRAM is full on its horizontal layers. ``scripts/channel_wire_use.py`` on the frozen
  top's DEF (``channel_wire_use.txt``): between x 2,100 and 2,192 um and y 2,130 and 2,184.84 um, wire fills 73%
  of the Metal3 tracks and 62% of the Metal5 tracks, against 24% and 10% of Metal2 and Metal4. The swaps of
  XOR2 and XNOR2 cells, which the counters hold, add cells and nets there.
- The kit's 30% took tracks from those layers that the frozen routes already fill. With the top's reserves
  rounds 2 and 3 repair the detoured nets to a met result; with the kit's they do not.

Not done here
-------------

- No sign-off ran on either build; run make-signoff-11 signs off the ECO built with the top's reserves.
- The partition's ECO also routes with the kit's 30% (flow/fta_port/eco.tcl), where its own flow reserves 65%,
  50% and 15% (flow/fta_port/route_procs.tcl). Its ECO signs off (run defects-build-1 pass 4), and it was not
  changed.
- Round 1's detours are not removed: the channel's congestion is left as it is.

Run eco-top-round3-trial-1: a third repair round on the top ECO's routed result
===============================================================================

Run make-signoff-9's third pass (commit 67b8523) built the top's ECO in two rounds. Its last measure read setup
-0.042 ns at slow (TNS -0.042 ns), hold +0.045 ns at fast, no pin over a limit. Round 2 had repaired the worst
path to +0.112 ns on its session's parasitics; once routed, the path from ``u_evcnt.u_bank1.sweeping$_DFF_PN1_``
to ``u_evcnt.u_bank1.candidate[207]$_DFF_PN0_/D`` (about 40 stages, with the swap's ``_13025__eco_g1`` and
``_13025__eco_g2``) arrived 0.154 ns later: ``_13029_`` (``sg13g2_o21ai_1``, output slew 0.597 ns) and the next
three stages took 0.047, 0.030, 0.041 and 0.023 ns more than round 2 had read. Round 2 had changed 21 cells and
rerouted 66 nets; the nets that it resized had only estimates in its repair.

The trial ran the ECO's round procedure once more (``flow/fta_top/eco.tcl`` with ``ECO_ROUND=2`` at commit
8378543, whose round code is that of 67b8523), in a scratch folder of its own, on copies of round 2's routed result
(``5_route.odb``) and of its ``after`` SPEFs, with the pass's updated kit and partition ECO views, on 4 threads, on
2026-12-23 between 19:32 and 19:45 UTC; then the ``after`` measure on its result.

::

  METRIC eco_round2 setup_wns_swapped_ns -0.042
  METRIC eco_round2 setup_wns_repaired_ns 0.174
  METRIC eco_round2 cells_new_moved_or_resized 5
  METRIC eco_round2 nets_rerouted 4
  METRIC eco_measure_after setup_wns_after_ns 0.174
  METRIC eco_measure_after hold_wns_fast_after_ns 0.045
  METRIC eco_measure_after limit_pins_after 0
  METRIC eco_measure_after partially_annotated_drivers 0

- On the routed wires the third round reads the same -0.042 ns as the measure, changes 5 cells and 4 nets, and the
  routed, extracted result reads +0.174 ns, with hold unchanged at +0.045 ns.
- The trial's result was not signed off and is not kept; the fix (commit 48e4b0d) adds round 3 to the top's
  ECO, so that the next pass of make-signoff-9 builds and signs it off.

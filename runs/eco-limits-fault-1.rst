Run eco-limits-fault-1: the ECO's limit check on a result with pins over their limit
====================================================================================

The ECO's last measure (``ECO_MEASURE=after`` of ``flow/fta_port/eco.tcl``, with ``eco/limit_repair.tcl`` of commit
39be722) was run on the partition ECO result of make-signoff-8's fourth pass (``7_route.odb``, md5 d2aae660,
built at commit 2fa5b12), copied into a scratch folder with the ECO's frozen cell list, on 4 threads, on
2026-12-23, ending at 06:32 UTC. Sign-off of that build (its ``electrical`` group) had failed on three pins
over 300 fF at slow: place7237/X 329.9 fF, place7246/X 322.0 fF and
``g_bank[3].u_bank.sram_wdata[3]$_SDFF_PP0_/Q`` 311.3 fF.

::

  METRIC eco_measure_after partially_annotated_drivers 0
  METRIC eco_measure_after setup_wns_after_ns -0.036
  METRIC eco_measure_after limit_pins_after 3
  Error: eco.tcl, 60 ECO LIMITS FAIL: 3 pins over their slew or capacitance limit (after): {g_bank[3].u_bank.sram_wdata[3]$_SDFF_PP0_/Q} place7237/X place7246/X

- The check fails, with exit status 1, on the same three pins that sign-off named. The check is seen to fail on
  a bad input.
- On the frozen partition under the updated kit (placement estimates), the limit step found 11 pins over and
  resized three drivers in one round (``_09012_`` to ``sg13g2_nor2_2``,
  ``g_bank[2].u_bank.sram_wdata[14]`` to ``sg13g2_sdfrbpq_2``, ``place7612`` to ``sg13g2_buf_2``), after which
  none was left. That session was a code-path check of the step; it ran no repair and wrote no database.

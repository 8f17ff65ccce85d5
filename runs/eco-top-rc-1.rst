eco-top-rc-1: the top ECO with the repair's estimates at each corner's RC
=========================================================================

Run eco-top-rc-1 is the top's ECO (``make build/eco/fta_top/6_final.odb``, 4 threads) at commit 33e3f44, on
make-signoff-7's frozen top (md5 9d7132a3), its frozen partition views and its partition ECO views, so that it
differs from make-signoff-7's top ECO only by the fixes of runs eco-corr-port-1 and eco-corr-top-1: each corner
estimated at its own RC, the estimate appended to the extracted SPEFs, and the kit's corner rules for sign-off.
It ran on 2026-12-23 from 01:10 to 01:59 UTC. Then ``signoff run signoff/fta_top.eco.toml --only slack`` (corner
rules of a0b9f59) judged the result::

  FAIL  slack        35 of 36 items passed, 102 s
        fail setup/func/slow_1p08V_125C: -0.090928 ns (at least 0), u_evcnt.u_bank1.sweeping$_DFF_PN1_/Q to
          u_evcnt.u_bank1.candidate[463]$_DFF_PN0_/D; 2 of 8461 endpoints miss, by 0.12 ns in all
  figures: period_ns=8.51 setup_slack_ns=-0.090928 hold_slack_ns=0.046635

.. list-table::
   :header-rows: 1

   * - figure (the ECO's own, slow corner for setup, fast for hold)
     - make-signoff-7 (da26ae3)
     - eco-top-rc-1 (33e3f44)
   * - frozen top under the updated rules (``before``)
     - -0.348 ns
     - -0.348 ns
   * - round 1: swapped, nets carrying the estimate
     - -0.348 ns, none
     - -0.348 ns, 1,055
   * - round 1: after the repair
     - +0.001 ns
     - +0.044 ns
   * - round 1: routed and extracted
     - -0.555 ns
     - -0.396 ns
   * - round 2: after the repair
     - +0.003 ns
     - -0.027 ns (``RSZ-0062 Unable to repair all setup violations``)
   * - after round 2, routed and extracted: setup WNS / TNS
     - -0.246 / -0.409 ns
     - -0.091 / -0.120 ns
   * - hold at fast, after
     - +0.047 ns
     - +0.047 ns
   * - sign-off ``slack`` at the RC corners, setup / hold
     - -0.24611 / +0.046635 ns (run eco-corr-top-1)
     - -0.090928 / +0.046635 ns
   * - instances added, removed, resized; cell area
     - 2,133, 1,057, 11; 409,037 um2
     - 2,131, 1,057, 11; 409,038 um2
   * - antenna nets and router markers after each round
     - 0, 0
     - 0, 0

The ECO's own measure and sign-off agree (-0.091 against -0.090928 ns). The corner RC took 0.155 ns off the
miss. The worst path is the same counter path as before; round 2's repair left ``candidate[463]`` at +0.027 ns
with ``_10279_/Y`` estimated at 0.0889 pF, and the route gave 0.0977 pF and -0.091 ns, a loss of 0.118 ns. Round 2
could not repair ``candidate[207]`` past -0.027 ns, by sizing, pin swaps and 4 buffers.

The top's ECO keeps a setup margin of 0 (``eco_setup_margin_ns``), and its rounds still lose 0.118 ns (round 2)
and 0.440 ns (round 1) between the repair's estimate and the routed wires on the counter paths. The top ECO
build does not meet setup at the frozen top's RC corners with this flow. A margin for the top's repair, or a
repair of the counter paths with routed estimates, is the next work; neither was tried here.

Not done here
-------------

* The top ECO's finish views, GDS, function check, banned count and the other sign-off groups were not run on this
  build.
* The partition ECO was not run again with the fixes: the top read make-signoff-7's partition ECO views, built at
  da26ae3.

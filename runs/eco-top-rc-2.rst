eco-top-rc-2: the top ECO with a 0.12 ns setup margin
=====================================================

Run eco-top-rc-2 is run eco-top-rc-1 again at commit ba15ef5, which only sets the top ECO's setup margin
(``eco_setup_margin_ns``) from 0 to 0.12 ns, the partition's figure, from the 0.118 ns that round 2's route lost
in eco-top-rc-1. Same inputs: make-signoff-7's frozen top (md5 9d7132a3), its frozen and ECO partition views, the
updated kit with its corner rules, 4 threads, 2026-12-23 from 02:38 to 03:25 UTC. Then
``signoff run signoff/fta_top.eco.toml --only slack`` at the RC corners (03:27 UTC, 104 s)::

  PASS  slack        36 of 36 items passed, 104 s
  figures: period_ns=8.51 setup_slack_ns=0.092052 hold_slack_ns=0.047095

.. list-table::
   :header-rows: 1

   * - figure (the ECO's own, slow corner for setup, fast for hold)
     - make-signoff-7, margin 0
     - eco-top-rc-1, margin 0
     - eco-top-rc-2, margin 0.12 ns
   * - round 1: after the repair
     - +0.001 ns
     - +0.044 ns
     - +0.107 ns (``RSZ-0062``, short of the margin)
   * - round 1: routed and extracted
     - -0.555 ns
     - -0.396 ns
     - -0.390 ns
   * - round 2: after the repair
     - +0.003 ns
     - -0.027 ns
     - +0.138 ns
   * - after round 2, routed and extracted: setup WNS / TNS
     - -0.246 / -0.409 ns
     - -0.091 / -0.120 ns
     - +0.092 / 0.000 ns (``u_evcnt.u_bank1.candidate[207]``)
   * - hold at fast / typical, after
     - +0.047 / +0.080 ns
     - +0.047 / +0.080 ns
     - +0.047 / +0.080 ns
   * - sign-off ``slack`` at the RC corners: setup / hold
     - -0.24611 / +0.046635 ns
     - -0.090928 / +0.046635 ns
     - +0.092052 / +0.047095 ns
   * - instances added, removed, resized (after); cell area
     - 2,133, 1,057, 11; 409,037 um2
     - 2,131, 1,057, 11; 409,038 um2
     - 2,133, 1,055, 18; 409,102 um2
   * - antenna nets and router markers after each round
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off's ``slack`` group passes on this build at the frozen top's RC corners, and the ECO's own measure reads
the same figure (+0.092 against +0.092052 ns). Round 2's route cost the worst path 0.046 ns this time. The shift
mode reads +7.586 ns at slow and +0.047095 ns of hold at fast.

Not done here
-------------

* Only sign-off's ``slack`` group ran; the rest of sign-off, the finish views, GDS, function check and banned
  count were not run on this build.
* The partition ECO views are make-signoff-7's (da26ae3); no build yet holds both levels with these fixes.
* Round 1's repair stopped at +0.107 ns, short of its margin (``RSZ-0062 Unable to repair all setup
  violations``); why was not read.

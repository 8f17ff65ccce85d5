eco-corr-top-1: the top ECO's own setup figure against its sign-off's
=====================================================================

The top ECO of run eco-top-routes (commit 42a766e) read -0.081 ns of setup slack at slow in its own ``after``
measure, and sign-off +0.46434 ns. That build no longer exists. Run eco-corr-top-1 reads the top ECO build of
make-signoff-7 (commit da26ae3, database md5 49115558, its partition ECO views and kit), on which no sign-off
had run: its own ``after`` measure read -0.246 ns. The build was copied into this run's folder, and
``signoff run signoff/fta_top.eco.toml --only slack`` was run on the copy (2026-12-23, 00:36 UTC, 106 s) with
the configuration of commit a04208c::

  PASS  slack        36 of 36 items passed, 105 s
        note: timed by the project's Liberty views as given, not flat: fta_port
  figures: period_ns=8.51 setup_slack_ns=0.093759 hold_slack_ns=0.041314

So on one build the ECO read -0.246 ns and sign-off +0.093759 ns, 0.340 ns apart. The readings ran from 00:38 to
00:44 UTC with the scripts of commit a04208c, 4 threads.

What sign-off reads
-------------------

Its script and command lines give: the platform's cell Liberty (the file that the ECO reads at da26ae3), the
kit's SRAM Liberty, the partition's ECO views as given, the committed functional SDC with clocks propagated, one
corner a session, and one extraction with the updated rules written for all three corners at ``*C_UNIT 1 PF``.
The ECO's measure reads the slow corner at 1.12 times the capacitance.

Readings
--------

``scripts/eco_correlate.tcl`` and ``scripts/eco_correlation_tables.py``, as for the partition (run
eco-corr-port-1)::

  ==============  ======================  ===========
  reading         worst setup slack (ns)  change (ns)
  ==============  ======================  ===========
  flow            -0.2461
  signoff SPEF    +0.0938                 +0.3399
  slow alone      +0.0938                 +0.0000
  signoff checks  +0.0938                 +0.0000
  sign-off        +0.0938                 +0.0000
  ==============  ======================  ===========

  Between signoff checks and sign-off's own figures: at most 0.00 ps over 12513 endpoints; sign-off's worst
  +0.093759 ns.

Over the 141 endpoints within 1 ns of the worst, sign-off's SPEF raised the slack by +0.143 to +0.458 ns (median
+0.335 ns). The worst path is the same in both, ``u_evcnt.u_bank1.sweeping$_DFF_PN1_`` to
``u_evcnt.u_bank1.candidate[463]$_DFF_PN0_/D``, 42 cells:

=================================================  ===========  ===========  ==========
part of the path                                   ECO measure  sign-off     difference
=================================================  ===========  ===========  ==========
launch clock at ``sweeping``                       3.2627 ns    3.1664 ns    -0.0963 ns
data path                                          8.0699 ns    7.7333 ns    -0.3366 ns
capture clock at ``candidate[463]``                11.4477 ns   11.3619 ns   +0.0858 ns
clock reconvergence pessimism                      0.2561 ns    0.2480 ns    +0.0081 ns
setup time                                         0.3572 ns    0.3565 ns    -0.0007 ns
slack                                              -0.2461 ns   +0.0938 ns   -0.3399 ns
=================================================  ===========  ===========  ==========

The largest steps are on the long counter nets: ``rebuffer4109/X`` (0.0997 against 0.0898 pF, 37 ps),
``_10279_/Y`` (0.1013 against 0.0912 pF, 21 ps) and the first register-delay buffer of the clock (47 ps).

.. list-table:: Causes of the 0.340 ns, top ECO of make-signoff-7
   :header-rows: 1

   * - cause
     - part of the difference
   * - parasitics: sign-off's SPEF at nominal RC, the ECO's at 1.12 times the capacitance
     - +0.340 ns
   * - corner mix: three corners in one session
     - 0.000 ns
   * - cell Liberty, SRAM Liberty, partition views
     - none: the same files at da26ae3
   * - derates, SDC, clock propagation, analysis settings
     - none

Run eco-top-routes read the kit's own cell Liberty in the ECO (commit 42a766e, before 17b28ab), so its 0.545 ns
holds that cause as well, and the parasitics of the same kind. Neither part can be measured, since that build is
gone.

Sign-off with the RC corners
----------------------------

With the corner rules of commit a0b9f59 (run eco-corr-port-1), ``--only slack`` on the same copy (00:44 UTC)::

  fail setup/func/slow_1p08V_125C: -0.24611 ns (at least 0), u_evcnt.u_bank1.sweeping$_DFF_PN1_/Q to
    u_evcnt.u_bank1.candidate[463]$_DFF_PN0_/D; 3 of 8461 endpoints miss, by 0.4086 ns in all
  figures: period_ns=8.51 setup_slack_ns=-0.24611 hold_slack_ns=0.046635
  SIGNOFF FAIL fta_top-eco (not signed off): 0 passed; failed: slack; ...

The ECO's measure and sign-off then agree within 2.29 ps on all 12,513 endpoints; hold at fast reads +0.046635 ns
against the measure's +0.047 ns (+0.041314 ns at nominal RC). Judged at the RC corners of the frozen top, this
ECO build misses setup by 0.246 ns.

Why the repair missed
---------------------

Round 2's repair ended at +0.003 ns and its route gave -0.246 ns. ``scripts/eco_repair_reading.tcl`` (commit
33e3f44) rebuilds the repair's last reading from the routed result: the 25 nets on the 11 cells that round 2
added, moved or resized carry the placement estimate (21 of them have an extracted entry to drop), every other
net the extraction. Net ``_06504_`` (``_10279_/Y``) carries 0.0721 pF of estimated wire at every corner.

=======================================  ==================  ==================  =============================
reading of round 2's result              ``candidate[463]``  ``candidate[207]``  ``_10279_/Y`` / ``rebuffer4109/X``
=======================================  ==================  ==================  =============================
the repair's own report                  +0.0465 ns          +0.0034 ns          0.0798 / 0.0820 pF
rebuilt, one RC at every corner          +0.0190 ns          +0.0270 ns          0.0794 / 0.0830 pF
rebuilt, 1.12 at slow (eco_corner_rc)    -0.0878 ns          -0.0028 ns          0.0881 / 0.0920 pF
routed and extracted                     -0.2461 ns          -0.0355 ns          0.1013 / 0.0997 pF
=======================================  ==================  ==================  =============================

The rebuilt reading is within 28 ps of the repair's own report on these two endpoints, and gives its loads
within 1 fF. The repair estimated its new nets at nominal RC at slow, where the measure and sign-off read the
slow corner at 1.12 times the capacitance; with the corner RC the same estimate reads ``candidate[463]`` at
-0.088 ns, so the repair would not have stopped there. Of the 0.265 ns between the rebuilt figure and the routed
one on that endpoint, 0.107 ns is the corner RC and 0.158 ns the placement estimate against the routed wire.

A first try of the rebuild read the filtered SPEF over a placement estimate and gave +0.5989 ns on
``candidate[463]``, with ``_10279_/Y`` at 0.0076 pF: ``read_spef`` had dropped the estimate of every net that the
file lacked. That led to the second fix of commit 33e3f44 (run eco-corr-port-1); the try is void.

Not done here
-------------

* Path tables of eco-top-routes: the build is gone.
* The ``shift`` mode and hold were read only from sign-off's figures.
* Why the placement estimate is 0.158 ns short on this path against the routed wire (``_06504_`` routes 0.1013 pF
  where the estimate gives 0.0881 pF at slow) was not traced.

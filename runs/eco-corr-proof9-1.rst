eco-corr-proof9-1: the partition ECO of the proof run at 1f1a9c6, its own figure against sign-off's
===================================================================================================

The proof run of commit 1f1a9c6 built its partition ECO from 01:12 to 02:05 UTC on 2026-12-23 and started its
sign-off of that build at 02:05. Once sign-off had written its ``parasitics`` and ``timing`` folders, the ECO's
routed database (md5 80b21266, equal to its ``8_final.odb``), its ``after`` SPEFs, its kit and sign-off's slow
SPEF were copied into this run's folder and read as in run eco-corr-port-1 (02:26 to 02:31 UTC, scripts of commit
a04208c, 4 threads). That proof run's sign-off had not ended when this was read; the figures below come from its
``sta.tsv`` files, not from its verdict. Its SDC is the one of this branch (sha256 b04a22b5 in both checkouts).

The ECO's own measure read setup -0.000 ns at slow (-0.0004 ns) and hold +0.081 ns at fast. Sign-off's slow
``sta.tsv`` reads +0.143711 ns, its SPEFs again at ``*C_UNIT 1 PF``::

  ==============  ======================  ===========
  reading         worst setup slack (ns)  change (ns)
  ==============  ======================  ===========
  flow            -0.0004
  signoff SPEF    +0.1380                 +0.1384
  slow alone      +0.1437                 +0.0057
  signoff checks  +0.1437                 +0.0000
  sign-off        +0.1437                 +0.0000
  ==============  ======================  ===========

  Between signoff checks and sign-off's own figures: at most 0.00 ps over 14039 endpoints; sign-off's worst
  +0.143711 ns.

The worst endpoint is ``scan_en`` to ``u_release.step_valid[1]$_DFF_PN0_/SCE`` in every reading. Over the 4,564
endpoints within 1 ns of the worst, sign-off's SPEF raised the slack by +0.043 to +0.547 ns (median +0.108 ns);
the slow corner alone raised it by up to 5.7 ps (the port budgets' reference register, which sets ``scan_en``'s
input delay: 7.6585 ns in the ECO's session, 7.5686 ns in sign-off's, the rest of that 0.090 ns being wire
capacitance on the clock tree).

.. list-table:: Causes of the 0.144 ns, the proof run's partition ECO
   :header-rows: 1

   * - cause
     - part of the difference
   * - parasitics: sign-off at nominal RC, the ECO at 1.12 times the capacitance
     - +0.1384 ns
   * - corner mix: the reference register with three corners in one session
     - +0.0057 ns
   * - Liberty, SDC, derates, clock propagation, analysis settings
     - none

``signoff run signoff/fta_port.eco.toml --only slack`` on a copy of that build with the RC corner rules of commit
a0b9f59 (02:29 UTC)::

  PASS  slack        36 of 36 items passed, 77 s
  figures: period_ns=8.51 setup_slack_ns=0.004634 hold_slack_ns=0.081393

At the RC corners of the frozen partition this ECO build meets setup by 4.6 ps, against the 0.144 ns that the
proof run's own sign-off reads at nominal RC. Hold at fast reads +0.081393 ns there and +0.069651 ns at nominal
RC: at fast the nominal RC is the pessimistic side for hold.

Not done here
-------------

* The proof run's own sign-off verdict of this build was not waited for.
* The proof run's top ECO did not exist when this was read (02:31 UTC). That run reached its top ECO's second
  round and was then started again in the same build at another commit (03:25 UTC), so no top ECO of 1f1a9c6 was
  read. Its own sign-off of this partition ECO build ended ``SIGNOFF PASS fta_port-eco: 31 passed`` with
  ``setup_slack_ns=0.14371``, the nominal-RC figure above.

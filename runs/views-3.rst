Run views-3: the hand-off Liberty views of the proof run at 1f1a9c6
====================================================================

Run views-3 repeated run views-2 on the final databases of the ``make signoff`` that started at commit 1f1a9c6
on 2026-12-23, 00:18 UTC, copied once each existed: the partition's ``8_final.odb`` (md5 bc56b630, 00:50 UTC),
its netlist and SPEFs, and the top's ``6_final.odb`` (md5 f8f01bca, 02:06 UTC), its netlist and SPEFs. The
views were written by the writer of commit d3b992f, with the SDCs of 1f1a9c6, and compared by
``make view-boundary`` at commit f03a6dc.

Views
-----

All six views of both levels at slow, typ and fast were written, 1.5 to 2 minutes each on 4 threads::

  VIEW build/views/proof9/fta_port_slow.lib: 676 checks with derates and 648 clock-to-output delay and transition tables without them, over 5 clock slews; clock tree paths of clk from a step
  VIEW build/views/proof9/fta_top_slow.lib: 1374 checks with derates and 944 clock-to-output delay and transition tables without them, over 5 clock slews; clock tree paths of clk samp_clk from a step

Their tolerance terms (``scripts/view_interpolation.py`` and the writer's spread line), summed as in *Timing
correlation between the flow, sign-off and flat timing*, section Tolerance, give at most 11.99 ps on the top's
inputs at slow (4.19 + 1.87 ps of the top's tables, 4.27 + 1.66 ps of the partition's) and 12.30 ps on its
outputs (2.18 + 1.97 + 0.66 ps, and 5.31 + 1.75 + 0.43 ps), so the 12.5 ps tolerance covers them too.

Comparison: not run
-------------------

The flat reading stops on the top's netlist and SPEF, as it must::

  FLAT slow annotation: 933 unannotated drivers with no load
  _10287_/Y
  _10293_/A1
  fanout1352/X
  _10279_/B
  FLAT FAIL: 4 loaded drivers without parasitics and 2 partly annotated

Two nets of this top are open. Sign-off of the same top (``signoff-top`` of that run, FAIL) gives::

  routing opens 2 of 19367 signal nets open: _06512_ (_10293_/A1 on Metal1 at 2037.060 1804.780 um does not reach _10287_/Y), net1351 (_10279_/B on Metal1 at 1667.080 1824.055 um does not reach _13622_/A2)
  lvs opens 2 opens: net1351 is in 2 pieces, the smallest with _10279_/B (1666.56, 1823.85), _06512_ is in 2 pieces, the smallest with _10293_/A1 (2037.84, 1804.95)

So no boundary path of this build was compared with flat timing, and none of run views-2's figures is renewed
here. The comparison is to be run again on the top that mends the two opens; the views of this run were
written on the open top and are not a hand-off.

Run views-4: the hand-off Liberty views of make-signoff-8 against flat timing
=============================================================================

Run views-4 repeated the comparison of run views-2 on the final databases of make-signoff-8, the proof run that
stopped run views-3 with two open nets in its top. The top's repair was fixed by commit bd893f3, and the
databases were copied from that run's build at 04:03 UTC on 2026-12-23, while its third pass (commit d6a1c93,
started 04:00:54 UTC) kept both levels' finals:

* the partition's ``8_final.odb`` (md5 bc56b630), its netlist and three SPEFs, built by the run's first pass at
  commit 1f1a9c6 (00:50 UTC). It is the partition that run views-3 read;
* the top's ``6_final.odb`` (md5 0cf300e9), its netlist and three SPEFs. Its route is from the first pass at
  1f1a9c6, and its repair and final stages were redone by the second pass at commit 26539c5 (03:29 to
  03:49 UTC). The repair stage's own check read ``CHECK opens pass: 5_repair, fta_top/5_repair_in: every
  driver's wire reaches all its loads`` with 0 partially annotated drivers, and the third pass's sign-off of
  this top passed ``routing`` (6 of 6 items).

The third pass at d6a1c93 kept both databases (``finish-port`` 2 s, ``finish-top`` 2 s). At 04:29 UTC a fourth
pass started at commit 2fa5b12 and kept them too: their md5s were the same at 04:32 UTC. The constraints of both
levels are the same at 1f1a9c6, 26539c5 and d6a1c93, so the databases were read with the SDCs that built them.
The views and the comparison ran at commit d6a1c93, whose writer and comparison scripts are those of run views-2
(writer d3b992f, comparison f03a6dc), through ``make views-handoff``'s frozen targets, ``make view-boundary`` and
``make view-boundary-faults``, on 4 threads, one job at a time.

Views
-----

All six views of both levels were written, 1.5 to 2.5 minutes each::

  VIEW build/views/frozen/fta_port_slow.lib.partial: 676 checks with derates and 648 clock-to-output delay and transition tables without them, over 5 clock slews; clock tree paths of clk from a step
  VIEW build/views/frozen/fta_top_slow.lib.partial: 1374 checks with derates and 944 clock-to-output delay and transition tables without them, over 5 clock slews; clock tree paths of clk samp_clk from a step
  VIEW clock-to-output arcs: late less early arrival at most 0.00043 ns (rma_tdata[63] fall, clock slew 0.1 ns, load 0.51840 pF)

The tolerance's terms of these views (``scripts/view_interpolation.py`` and the writer's spread line), summed
as in *Timing correlation between the flow, sign-off and flat timing*, section Tolerance:

.. list-table:: Terms of the tolerance, make-signoff-8's views, run views-4
   :header-rows: 1

   * - path
     - slow, setup
     - fast, hold
   * - into a partition (check: data slew, clock slew)
     - 4.27 + 1.66 = 5.93 ps
     - 2.94 + 1.81 = 4.75 ps
   * - out of a partition (arc: load, clock slew, spread)
     - 5.31 + 1.75 + 0.43 = 7.49 ps
     - 3.13 + 1.73 + 0.07 = 4.93 ps
   * - top's inputs (the top's check, then the partition's)
     - 4.19 + 1.89 + 5.93 = 12.01 ps
     - 2.93 + 1.95 + 4.75 = 9.63 ps
   * - top's outputs (the top's arc, then the partition's)
     - 2.19 + 1.99 + 0.23 + 7.49 = 11.90 ps
     - 2.06 + 1.86 + 0.05 + 4.93 = 8.90 ps

The largest sum is 12.01 ps, so the 12.5 ps tolerance covers these views as well.

Results
-------

Optimism is the view's slack less flat timing's under the same port conditions, the worse edge of each path; a
negative optimism is pessimism. Run views-2's figures are those of make-signoff-7's builds (commit da26ae3).

.. list-table:: Ten worst boundary paths of each class, optimism against flat timing, ns
   :header-rows: 1

   * - view, corner, check
     - paths
     - views-2
     - views-4
     - over 12.5 ps, views-4
   * - partition, slow, setup
     - into the partitions
     - +0.0147 to +0.0239
     - +0.0086 to +0.0178
     - 5 of 10
   * - partition, slow, setup
     - out of the partitions
     - -0.0213 to -0.0065
     - -0.0142 to -0.0014
     - 0
   * - partition, fast, hold
     - into the partitions
     - -0.0067 to -0.0063
     - -0.0037 to -0.0029
     - 0
   * - partition, fast, hold
     - out of the partitions
     - +0.0014 to +0.0071
     - +0.0016 to +0.0043
     - 0
   * - top, slow, setup
     - from the inputs
     - +0.0024 to +0.0257
     - +0.0027 to +0.0205
     - 6 of 10 (``scan_in[*]``)
   * - top, slow, setup
     - to the outputs
     - -0.0307 to -0.0120
     - -0.0281 to -0.0068
     - 0
   * - top, fast, hold
     - from the inputs
     - -0.0067 to +0.0000
     - -0.0037 to -0.0001
     - 0
   * - top, fast, hold
     - to the outputs
     - +0.0066 to +0.0119
     - +0.0028 to +0.0088
     - 0

Every path of both readings was matched: no ``BOUNDARY MISS`` line. The verdicts::

  BOUNDARY slow setup top fta_top_slow.lib: worst optimism 0.0205 ns against a tolerance of 0.0125 ns, 6 paths over or unmatched
  BOUNDARY slow setup partition fta_port_slow.lib: worst optimism 0.0178 ns against a tolerance of 0.0125 ns, 5 paths over or unmatched
  BOUNDARY fast hold top fta_top_fast.lib: worst optimism 0.0088 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  BOUNDARY fast hold partition fta_port_fast.lib: worst optimism 0.0043 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched

``make view-boundary`` fails at slow, as it must while the guard band stands. The paths over the tolerance are
of the same groups as in run views-2:

* into the partitions at slow: ``u_port2/rst_n`` (17.8 ps), ``u_port3/tg_next_tag[24]`` and ``[21]`` (16.2 ps),
  ``u_port3/reg_wdata[8]`` (13.5 ps) and ``u_port1/rst_n`` (12.9 ps);
* the top's inputs at slow: ``scan_in[10]`` (20.5 ps), ``scan_in[9]``, ``[8]``, ``[13]``, ``[6]`` and ``[2]``
  (18.2 to 12.8 ps), which end in the partitions' scan chains.

The ten worst hold paths into the partitions are again from the ``rx1`` and ``rx3`` inputs, and the ten worst
out of them are the event and register outputs. The top's ten worst outputs are ``iq*_valid`` and ``iq2_*`` at
slow and ``iq2_*`` with ``iq1_q[9]`` at fast.

The clock pins
--------------

The lumped clock pin is the largest difference again, but half of run views-2's at slow::

  BOUNDARY CLOCK slow u_port2: at the pin late 0.7923 early 0.7169 slew 0.1985 ns; flat at u_port2/antenna_port_in_0/A late 0.7818 early 0.7074 slew 0.1971 ns; view later by +0.0105 / +0.0095 ns
  BOUNDARY CLOCK fast u_port3: at the pin late 0.4747 early 0.4295 slew 0.1608 ns; flat at u_port3/antenna_port_in_0/A late 0.4715 early 0.4266 slew 0.1682 ns; view later by +0.0032 / +0.0029 ns

At slow the four pins are 8.2 to 10.6 ps late (7.4 to 9.6 ps on the early side), at fast 2.0 to 3.2 ps (1.8 to
2.9 ps), against 16.0 to 19.3 ps and 6.9 to 9.8 ps in run views-2. The pins' slews at slow are 0.1983 to
0.3182 ns in the view and 0.1971 to 0.3267 ns flat.

The worst path, into ``u_port2/rst_n``, was split with ``REPORT_PINS`` (scripts/view_boundary.tcl, added after
the comparison; its flat and hier steps at slow gave the same slacks and the same crossing file again). The
path starts at the top's reset synchroniser ``u_rst_sync.clk_release`` and ends on a recovery check inside the
partition. Flat timing and the view agree on the data up to the top's last buffer on the net, within 0.8 ps::

  flat:  0.0546    0.3515    0.4342    7.1639 ^ fanout2398/X (sg13g2_buf_1)
  view:  0.0546    0.3517    0.4350    7.1647 ^ fanout2398/X (sg13g2_buf_1)
         0.3518    0.0050    7.1697 ^ u_port2/rst_n (fta_port)

The capture clock at the pin is 9.5 ps later in the view, as above. The view's check at the pin is 0.9477 ns,
where flat timing's required time, less its 2.566 ns from the pin to the flip-flop's ``RESET_B``, implies
0.9566 ns. So 9.5 ps of the 17.8 ps are the clock pin and about 9 ps are the check with the wire into the pin,
which is about 3 ps over the tables' own 5.93 ps bound. The flat figure at the pin rests on a net delay that
the report splits only at cells, so it is good to a few ps. The cause of those 3 ps was not traced. The view's
check was measured with a ramp at the pin, while flat timing drives the partition's part of the net through
the top's ``fanout2398``; that is a candidate, not a finding.

Guard bands
-----------

*Integration notes*, section Views, gives 24 ps for setup at slow into the partition's inputs and 26 ps for the
top's inputs whose paths end in a partition (run views-2: 23.9 and 25.7 ps). This run measured 17.8 and 20.5 ps
on the same groups, and at most 8.8 ps on every hold path, so neither guard band is exceeded and none was
changed. The bands stay at run views-2's figures, since that run measured more.

Planted fault
-------------

``make view-boundary-faults`` lowered the hold checks of the first ranked partition input in a copy of the fast
view by 0.040 ns. The pin was ``rx_tdata[1]`` this time (``rx_tdata[0]`` in run views-2)::

  VIEW_BOUNDARY_FAULT: hold checks of rx_tdata[1] (worst through u_port1/rx_tdata[1]) 0.040 ns lower
  SHIFT build/view_boundary_fault/fta_port_fast.lib: 2 hold tables of rx_tdata[1] moved by -0.040 ns
  VIEW_BOUNDARY_FAULT: failed as it must:
  BOUNDARY fast hold partition fta_port_fast.lib into u_port1/rx_tdata[1]: ranked -1.1156 ns; rise flat -1.0934 view -1.0571; fall flat -1.1156 view -1.0794; view optimistic by 0.0363 ns, OVER

36.3 ps is the 40 ps planted less the view's own 3.7 ps of pessimism on that pin.

ECO builds
----------

The ECO views were not compared. The comparison times the partition's ECO final inside the top's ECO final,
and make-signoff-8 had no top ECO final of its current pass before this run stopped at 05:45 UTC. Its fourth
pass (2fa5b12) wrote the partition ECO's final at 05:18 UTC (``eco-port`` PASS, 3,724 s) and started the top
ECO at 05:31 UTC; at 05:40 UTC that was in its first round. The only other ECO finals in that build were the
first pass's partition ECO (1f1a9c6, 01:53 UTC), since replaced, and no top ECO final at all.

Not done
--------

* The ECO builds' views were not compared (section ECO builds).
* Typical was written but not compared, as in run views-2.
* ``make handoff`` as a whole was not run on these views; OpenSTA read them back in the comparison only.
* Only the ten worst paths of each class were compared, and the guard bands rest on them.
* The clock tree paths are still from a step.
* The 3 ps of ``u_port2/rst_n`` beyond the clock pin and the tables' bound was not traced. Only that path and
  ``u_port3/tg_next_tag[24]`` and ``reg_wdata[8]`` were reported; the others over the
  tolerance were not split.
* The rank and flat steps print ``Warning 101: flat_load.tcl line 88, object 'NULL' not found`` 928 times at
  each corner, beside the 1,164 to 1,165 lines of STA-1010 on the two clocks. The annotation check asks for the
  net of each of the 933 drivers without a load, and for 928 of them the lookup finds no net. They are counted
  as drivers with no load, as the check means (``Found 0 partially unannotated drivers.``), but the warning is
  not silenced.

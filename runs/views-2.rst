Run views-2: hand-off Liberty views over the clock pin's slew, against flat timing on make-signoff-7
===================================================================================================

Run views-2 wrote both levels' hand-off Liberty views with the new writer, flow/handoff/write_liberty.tcl, and
compared each view's ten worst boundary paths with flat timing, setup at slow and hold at fast. It ran on copies
of make-signoff-7's final databases (commit da26ae3): the partition's ``8_final.odb`` (md5 effc4a54), its
netlist and three SPEFs, and the top's ``6_final.odb`` (md5 9d7132a3), its netlist and three SPEFs. The partition
was read with its SDC of da26ae3 (north outputs loaded at 0.25 pF), as it was built. The writer ran at commit
d3b992f and the comparison, for the tables below, at f03a6dc (the planted fault at 632db03). Each view
took 1.5 to 2 minutes on 4 threads; each flat session 4 to 5 minutes.

The writer
----------

The flow's views (flow/lib/view.tcl), which the top's own build reads, stay as they are, since a change to them
rebuilds the top. The hand-off views are written beside them into build/views (``make views-handoff``), and
``make handoff`` hands them over:

* every setup and hold check is a table over the clock pin's slew (0, 0.1, 0.2, 0.3 and 0.5 ns) and the data
  pin's slew (0 to 1.0 ns), with the SDC's derates, from the worst slack of the paths from each input;
* every clock-to-output arc and its output slew is a table over the clock pin's slew and the load, measured
  without derates at each load of the model's own index;
* the outputs with such arcs have zero pin capacitance, and the clock tree paths are measured as in run views-1, from a step.

With the clock slew at 0, the new checks equal the flow view's checks within 0.01 ps on all 676 tables of the
partition's slow and fast views, and the clock tree paths are the same.

Cause 1: the arcs derated twice
-------------------------------

``scripts/view_arc_probe.tcl``, now at any corner, on the partition's database::

  ARC_PROBE slow iq_valid load 0.035 pF: derated late 3.4647 early 3.1346 ns, underated late 3.2997 early 3.2996 ns, view arc 3.4526 ns
  ARC_PROBE fast iq_q[9] load 0.035 pF: derated late 1.1558 early 1.0457 ns, underated late 1.1008 early 1.1007 ns, view arc 1.1577 ns

``write_timing_model`` writes the late derated arrival into the arc, and the top derates it again. The new
writer measures the arrivals with the derates at 1.0; at the SDC's 0.035 pF its ``iq_valid`` table gives
3.2996 ns at a step, the underated arrival.

Cause 2: the clock pin's slew
-----------------------------

We index the tables by the clock pin's slew rather than characterise each corner at one measured slew. The
four partitions see four different slews in the top (0.1855 to 0.2517 ns at slow, run correlation-3), and the
view of one slew would be up to 16 ps off on the others; a chip tree of another slew reads the tables at its
own. The cost is five timing updates a table row, under a minute a view, since each check is read from the
input port's own slack after one update of the whole session. The ``iq_valid`` arc at 0.035 pF rises by 0.055,
0.097 and 0.133 ns at clock slews of 0.1, 0.2 and 0.3 ns (partition, slow).

Cause 3: the top's hold on ``iq2_*`` and the fall of ``rst_n``
--------------------------------------------------------------

The top's view session reads the partition's arc as the late table. The path to ``iq2_q[9]`` at fast, in that
session, read early::

  0.0890    0.0164    0.3817 ^ u_port2/clk (fta_port)
  0.0127    0.0320    1.0517    1.4334 v u_port2/iq_q[9] (fta_port)

1.0517 ns is 0.95 times the arc of 1.1070 ns, which holds the 5% late derate, so the early side is 1.05 times
0.95 of the real delay, not 0.95. The top's own ``write_timing_model`` then writes the top's arc late derated
as well. Flat timing gives the same partition segment 1.014 ns early (``u_port2/output8922/X`` at 1.4294 ns
less the clock at the pin). The hold optimism of 74.9 to 79.7 ps is these derates, less the clock slew that the
view left out, which makes flat timing later there. Both are fixed by causes 1 and 2.

``rst_n`` has a setup check against each clock and no falling arc. Flat timing's only falling path from
``rst_n``::

  Endpoint: ANTENNA_1/A (internal path endpoint)
  Path Group: path delay
     0.1753    0.4612    0.3793    6.9241 v rst_n (in)
               0.4744    0.0000    6.9241 v ANTENNA_1/A (sg13g2_antennanp)
                         8.5000    8.5000   max_delay

The port's ``set_max_delay 8.5`` makes every pin it reaches an endpoint, here the antenna diode on the input's
net. No check bounds the asserting edge, since the reset asserts asynchronously and the clear arcs are not
timed, so the view is right to have no arc. The comparison now counts only paths that end on a check or an output
delay (scripts/view_boundary.tcl); both readings then have no falling path from ``rst_n``.

Found on the way
----------------

1. A load set after the SPEF is read can only raise a net's load. On ``iq_valid`` at slow, arrivals with
   ``set_load`` 0.001, 0.0234, 0.1, 0.001 and 0.3 pF after the SDC's 0.035 pF were 3.2997, 3.2997, 3.5653,
   3.2997 and 4.4334 ns; with the SPEF read again after each load, 3.1362, 3.2493, 4.4523, 3.1362 and 3.5819 ns
   (0.001, 0.0234, 0.3, 0.001, 0.1 pF). The writer reads the SPEF again after each set of loads, and the
   comparison after its conditions.
2. The model gives an output pin the capacitance of the level's own wire (0.2949 pF on the top's
   ``scan_out[0]``), and the timer adds it to the load outside. With arcs measured at the load outside, that
   counted the wire twice: the top's ``scan_out`` outputs were 0.37 to 0.43 ns pessimistic. Such pins now have
   zero capacitance.
3. The model lumps the partition's clock net into the ``clk`` pin (0.1538 pF at slow, 0.104 pF of it wire). The
   top's ``partition_clk_upper_buffer`` then takes 0.3559 ns into it where flat timing, with the net's resistance,
   gives 0.3377 ns. The comparison's clock lines::

     BOUNDARY CLOCK slow u_port3: at the pin late 0.8260 early 0.7473 slew 0.1994 ns; flat at u_port3/antenna_port_in_0/A late 0.8067 early 0.7299 slew 0.1995 ns; view later by +0.0193 / +0.0174 ns

   At slow the four pins are 16.0 to 19.3 ps late (14.5 to 17.4 ps early side), at fast 6.9 to 9.8 ps. That
   makes paths into the partitions optimistic for setup and paths out pessimistic. A second attempt wrote the
   pin with the capacitance that a ``sg13g2_buf_16`` at the pin effectively sees, found by matching the tool's
   delay into the extracted net on the buffer's table (0.1108 pF at slow, 0.0792 pF at fast). That made the pins
   6 to 20 ps early instead, and every class's error larger (paths into the partitions -11 to -31 ps, out of them
   +16 to +43 ps at slow), because the top's own wire shields the net too. The lumped capacitance is kept, and
   the residual is a guard band (below).

Results
-------

Optimism is the view's slack less flat timing's under the same conditions, the worse edge of each path; a
negative optimism is pessimism. The tolerance is 12.5 ps (*Timing correlation between the flow, sign-off and
flat timing*, section Tolerance). Before: the views of flow/lib/view.tcl on the same databases (the top's: run
top-view-1, whose comparison did not read the SPEFs again after the loads; the partition's: the view that the
top was built against, read by this comparison).

.. list-table:: Ten worst boundary paths of each class, optimism against flat timing, ns
   :header-rows: 1

   * - view, corner, check
     - paths
     - before
     - after
     - over 12.5 ps, after
   * - partition, slow, setup
     - into the partitions
     - -0.0910 to -0.0616
     - +0.0147 to +0.0239
     - 10 of 10
   * - partition, slow, setup
     - out of the partitions
     - -0.0723 to -0.0346
     - -0.0213 to -0.0065
     - 0
   * - partition, fast, hold
     - into the partitions
     - +0.0235 to +0.0238
     - -0.0067 to -0.0063
     - 0
   * - partition, fast, hold
     - out of the partitions
     - +0.0301 to +0.0488
     - +0.0014 to +0.0071
     - 0
   * - top, slow, setup
     - from the inputs
     - -0.0878 to +0.0046
     - +0.0024 to +0.0257
     - 8 of 10 (``scan_in[*]``)
   * - top, slow, setup
     - to the outputs
     - -0.1637 to -0.0450
     - -0.0307 to -0.0120
     - 0
   * - top, fast, hold
     - from the inputs
     - +0.0000 to +0.0238
     - -0.0067 to +0.0000
     - 0
   * - top, fast, hold
     - to the outputs (``iq2_*``)
     - +0.0749 to +0.0797
     - +0.0066 to +0.0119
     - 0

The ten paths of each class are the same before and after. Into the partitions they are the paths from the
shared band's registers to ``rst_n``, ``tg_next_tag[*]`` and ``reg_wdata[*]`` at slow, and from the ``rx1``
inputs at fast; out of them, ``scan_out[*]`` at slow and the event and register outputs at fast. The falling
edge of ``rst_n`` is now absent from both readings.

Every hold path is within the tolerance, and so is every setup path out of a partition and to the top's
outputs, which are pessimistic. Setup at slow into the partitions, and from the top's ``scan_in`` inputs, which
end in the partitions' chains, is over it: that is the lumped clock pin, 14.5 to 17.4 ps on the early side,
beside the tables' own 6.3 ps. *Integration notes*, section Views, gives the guard band.

The verdicts (``make view-boundary``, after the views at d3b992f, comparison at commit f03a6dc)::

  BOUNDARY slow setup top fta_top_slow.lib: worst optimism 0.0257 ns against a tolerance of 0.0125 ns, 8 paths over or unmatched
  BOUNDARY slow setup partition fta_port_slow.lib: worst optimism 0.0239 ns against a tolerance of 0.0125 ns, 10 paths over or unmatched
  BOUNDARY fast hold top fta_top_fast.lib: worst optimism 0.0119 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  BOUNDARY fast hold partition fta_port_fast.lib: worst optimism 0.0071 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched

The target fails at slow, as it must while the guard band stands.

Planted fault
-------------

``make view-boundary-faults`` lowers the hold checks of the first ranked partition input in a copy of the fast
view by 0.040 ns and runs the partition comparison on it::

  VIEW_BOUNDARY_FAULT: hold checks of rx_tdata[0] (worst through u_port1/rx_tdata[0]) 0.040 ns lower
  BOUNDARY fast hold partition fta_port_fast.lib into u_port1/rx_tdata[0]: ranked -1.1480 ns; rise flat -1.1271 view -1.0937; fall flat -1.148 view -1.1146; view optimistic by 0.0334 ns, OVER
  VIEW_BOUNDARY_FAULT: failed as it must:

Not done
--------

* The ECO builds' views were written once through make (``build/views/eco/fta_port_slow.lib`` and
  ``fta_top_slow.lib`` on make-signoff-7's ECO finals, with the updated kit's rules and the SDCs of commit
  1f1a9c6), to try the make path; they were not compared. The frozen partition's slow view was written the
  same way, and a second make left it.
* ``make handoff`` as a whole was not run on the new views; the views were read back by OpenSTA in the
  comparison only.
* The tolerance's terms are bounds from the tables; the lumped clock pin is measured at the four pins, not
  bounded, and the guard bands rest on the ten worst paths of each class at slow and fast only.
* The clock tree paths are still from a step: in the top's view the partitions' flip-flops count 0.089 to
  0.121 ns early at slow (run correlation-3).
* Only the ten worst paths of each class were compared.

Constraints of fta_port
=======================

The partition has one clock, ``clk``, and two modes. In ``func`` the clock runs at 117.5 MHz and every port is
timed against a budget of its own. In ``shift`` the clock runs at 25 MHz, scan shift is forced by case analysis
and every port gets the scan budget. The constraints are ``constraints/fta_port.func.sdc`` and
``constraints/fta_port.shift.sdc``. The partition's sign-off configuration reads both, and holds the port
budgets below as its own ``[[timing.port]]`` entries.

Clocks, corners and variation
-----------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock period
     - setup uncertainty
     - hold uncertainty
     - case analysis
   * - ``func``
     - 8.51 ns
     - 0.26 ns
     - 0.05 ns
     - none
   * - ``shift``
     - 40.0 ns
     - 0.26 ns
     - 0.05 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1

Both modes derate every cell and net delay by 5%, early and late (``set_timing_derate``). Setup is timed at the
slow corner (``slow_1p08V_125C``), and hold at the fast (``fast_1p32V_m40C``) and typical (``typ_1p20V_25C``)
corners. The SRAM has no fast view at -40 C, so its ``fast_1p32V_m55C`` view stands in at the fast corner.

Every input is driven by an ``sg13g2_buf_2``. Each output carries the load that the top hangs on it (below).

Partition output loads
----------------------

The partition is one hardened block placed four times, so each output's budget is the largest load that any of
the four places gives it. Until commit 978369b every output carried 10 fF and the egress ports 20 fF, the top's
own port loads, and the flow drove every output through an ``sg13g2_buf_1``. The top hangs 0.16 to 0.22 pF of
wire on the north outputs of the outer partitions, which face the inner partitions across a plain channel and
reach their first cell 590 to 928 um away (run top-limits-3, on make-signoff-5's top). Those pins then needed
the top's own slew exception of 1.6 ns.

.. list-table::
   :header-rows: 1

   * - outputs
     - load
     - reason
   * - ``reg_ack``, ``reg_rdata[*]``, ``ev_*``, ``rma_*``, ``scan_out[*]`` (north)
     - 0.610 pF
     - the worst load measured on make-signoff-7's top, 0.5388 pF (run output-loads-1, below), times 1.12 for the
       kit update's Metal2 to Metal5 capacitance (the ECO build must hold it too): 0.6035 pF. Commit 15c7250 had
       0.250 pF, from the buffered wires of make-signoff-5's top; that top buffered them because the partition's
       drivers were weak.
   * - ``iq_*`` (east)
     - 0.035 pF
     - the top's port load of 20 fF, and 37.44 um of side strip to the die edge, about 11 fF with the update
   * - ``rx_tready`` (west)
     - 0.025 pF
     - the top's port load of 10 fF and the same side strip

The first top built with these budgets (run make-signoff-7) breaks the north budget. Its outer partitions'
north nets now run unbuffered over the inner partition to their capture flip-flops in the band (1.2 mm and
1.4 mm on the two worst pins), since the stronger drivers keep them under the top's slew limit. Run
output-loads-1 measured every partition output pin of that top at slow, wire and pins from the extracted
parasitics (``scripts/partition_output_loads.tcl``):

.. list-table:: Measured loads, final top of run make-signoff-7 (run output-loads-1)
   :header-rows: 1

   * - outputs
     - budget
     - worst measured
     - pins over the budget
   * - north and scan
     - 0.250 pF
     - 0.5388 pF (``u_port0/rma_tvalid``)
     - 103 of 568, all on ``u_port0`` and ``u_port3``
   * - ``iq_*``
     - 0.035 pF
     - 0.0227 pF (``u_port1/iq_i[8]``)
     - 0 of 140
   * - ``rx_tready``
     - 0.025 pF
     - 0.0195 pF (``u_port0/rx_tready``)
     - 0 of 4

The east and west budgets hold. The north budget is raised to 0.610 pF from this measure, and is to be measured
again on the top that follows (no run has yet built with it), since the partition's larger drivers change what
the top routes.

No pin of any partition output net is over the flow's 1.0 ns at slow on that top: the worst is 0.755 ns
(``u_port3/ev_duplicate[0]``'s net), and the repair stage counted none before or after its round. The top's
1.6 ns limit on these nets (``partition_output_max_transition_ns``) is therefore removed: they are held to the
flow's 1.0 ns like every other pin (flow/fta_top/repair_limits.tcl). No top has yet been built with that.

Port budgets in func
--------------------

The top's budgets are those of the specification's targets: 3.4 ns each way for the ingress stream and its
``tready``, and 4.6 ns for the IQ egress. The partition sits inside the top, so each of its budgets is the top's
plus what the top spends between its own port and the partition's pin. Every budget counts from the mean
clock arrival at the partition's registers (``at_mean_arrival`` of the sign-off's SDC library), so the figures
below hold before and after the clock tree. Minimum delays are 0.0 ns throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input
     - output
     - derivation
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tvalid``, ``rx_tlast``; ``rx_tready``
     - west
     - 3.7 ns
     - 3.7 ns
     - 3.4 ns at the top's port, plus 0.3 ns for the top's port buffer and its wire to the west pins
   * - ``iq_*``
     - east
     - \-
     - 4.9 ns
     - 4.6 ns at the top's port, plus 0.3 ns for the wire from the east pins and the top's port buffer
   * - ``tg_*``, ``reg_*``; ``reg_ack``, ``reg_rdata``, ``ev_*``, ``rma_*``
     - north
     - 5.0 ns
     - 5.0 ns
     - registered on both sides: 8.25 ns split into 5.0 ns for the top and 3.25 ns for the partition
   * - ``rst_n``
     - north
     - 4.0 ns
     - \-
     - a synchronous input, timed by recovery and removal. One flop at the top, its reset synchroniser, drives
       it, and from release 1.2 the partition's clock gates take it into their enables, whose clock pins lie
       about 1.1 ns ahead of their registers (run clock-tree-trial-2). The split is 4.0 ns for the top and 4.25
       ns for the partition. On release 1.1's build (make-signoff-10) flat timing at slow brings it to the four
       partitions' first reset buffers 1.75 to 3.71 ns after their registers' mean clock arrival (run rst-budget-1)
   * - ``port_id``
     - north
     - 5.0 ns
     - \-
     - a strap tied at the top; it keeps the north-edge split, so that no input goes untimed
   * - ``scan_en``, ``test_mode``, ``scan_in``; ``scan_out``
     - north
     - 5.0 ns
     - 5.0 ns
     - unregistered; timed at the functional period with the north-edge split

The west and east pins face the die's edges, where the top's ``rx`` and ``iq`` ports lie beside them. We take
the top's port buffer as an ``sg13g2_buf_2`` driving the wire between its port and the partition's pin and the
partition's own port buffer. ``scripts/port_buffer_delay.tcl`` gives 0.130 ns for 50 um of wire, 0.150 ns for
100 um and 0.171 ns for 150 um at the slow corner with the 5% late derate (run ``port-budget-estimate``).
The 0.3 ns added to each edge budget covers 150 um of wire with 0.13 ns to spare for the wire's own
resistance and a larger top port buffer.

On the north edge a register in the top's middle band talks to a register in the partition. The period less
the setup uncertainty leaves 8.25 ns. The top's side is the larger: clock to output of its register, its route
across the band and, for the outer partitions ``u_port0`` and ``u_port3``, some 1,000 um of TopMetal1 over the
inner partition, where no repeater can be placed, plus the skew between the two levels' clock trees. We give it
5.0 ns. The partition keeps 3.25 ns from pin to register and register to pin. Its longest north-edge paths are
the reset and scan-enable trees, each to about 4,200 flops across the 2,154.72 um outline, which the flow must
build within that time. After placement the reset tree met it with 0.99 ns to spare and the scan-enable tree
missed it by 0.009 ns at 16 endpoints (run ``port-placed-1``).

Port budgets in shift
---------------------

The top's limits give every port 12.0 ns in shift. The scan ports run from the top's band to the partition's
north pins, at most 2,090 um across the band and 1,000 um over the inner partition. We add 2.0 ns for that
wire and its repeaters, so every partition port gets 14.0 ns each way. A 40 ns period leaves 25.7 ns inside the
partition. The ports held by case analysis (``scan_en``, ``test_mode``, ``rst_n``) get no delay.

Exceptions
----------

The partition has no false path, multicycle path or clock group. Its only exceptions are the case analyses of
``shift``, each with its reason in the SDC:

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - ``shift``
     - ``scan_en`` = 1
     - scan shift: every scan flop takes its scan input
   * - ``shift``
     - ``test_mode`` = 1
     - scan shift: every clock gate is open
   * - ``shift``
     - ``rst_n`` = 1
     - the top holds its synchronised reset inactive while ``test_mode`` is 1

The flow reads the ``func`` constraints only. There ``scan_en`` and ``test_mode`` are free inputs, so the
flow times the shift paths (flop to scan input) at the functional period as well and repairs their hold once
the clock tree is built. The ``shift`` constraints are read by the sign-off alone.

Since release 1.1 the partition's flow holds every transition to 1.0 ns, as the top's does, in place of the kit's
2.507 ns (``flow_max_transition_ns`` in flow/fta_port/setup.tcl; ``read_constraints`` in flow/lib/stage.tcl sets
it on the design after each SDC read). Placement repairs slew with 20% to spare and the routing stages with 30%.
On release 1.0's partition the worst setup path at slow carried 2.46 ns of data slew into an SRAM write-data
register, whose setup time was 0.72 ns at that slew, and 1,201 pins were over 1.0 ns (run transitions-fault-1).
The limit is the flow's only: sign-off reads the SDC alone, and the hand-off views are written without it.
``make transitions`` checks every pin of both levels' final netlists, frozen and ECO build, on sign-off's
extracted wires at slow against 1.0 ns (scripts/check_transitions.tcl).

Checks in the flow
------------------

Each stage stops on these, and each was seen to fail on a bad input in ``tests/cases`` (run
``check-faults``):

* An SDC line that matches nothing: any OpenSTA warning while the SDC is read.
* An unconstrained endpoint, an unclocked register, a port without a delay or a combinational loop
  (``check_setup``), after global placement and the scan stitching.
* A macro that is not fixed, lies outside the core or off the manufacturing grid, is turned, or overlaps another.
* A supply pin on no net, or a supply net that is not one connected grid (``check_power_grid``).
* A shared tie cell that drives more than the kit's fanout limit of 8 loads (flow/lib/ties.tcl, after global
  placement at both levels). CI shares the ties of the partition's ``3_pdn`` database and plants a grouping
  fault that puts every load of a master on one tie; the check must pass on the first and fail on the second
  (tests/cases/ties_check_fault.sh).

Top
---

Constraints of ``fta_top``
^^^^^^^^^^^^^^^^^^^^^^^^^^

The top has two clocks and the same two modes as the partition. ``constraints/fta_top.func.sdc`` and
``constraints/fta_top.shift.sdc`` are read by the top's sign-off configuration as modes ``func`` and ``shift``,
and the flow reads the ``func`` file. The port budgets are the top's locked limits, unchanged.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``samp_clk``
     - uncertainty, setup and hold
     - case analysis
   * - ``func``
     - 8.51 ns
     - 32.55 ns
     - 0.26 ns, 0.05 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40.0 ns
     - 40.0 ns
     - 0.26 ns, 0.05 ns
     - ``test_mode`` = 1, ``rst_n`` = 1; ``scan_en`` free

Derates, drivers and loads are those of the partition: 5% early and late on every cell and net delay, an
``sg13g2_buf_2`` on every input, 10 fF on every output and 20 fF on ``iq*``.

Unlike the partition, the top holds ``scan_en`` and ``test_mode`` at 0 in ``func``. Both reach the sample-clock
flops as well as the core-clock ones, and a free input timed against ``clk`` would then start paths into the
``samp_clk`` domain, whose period shares no useful edge with 8.51 ns.

The flow reads the ``func`` constraints and then frees ``scan_en`` (flow/fta_top/setup.tcl,
``top_read_constraints``). With the case analysis in place the scan-enable net was a constant: ``buffer_ports``
skipped the port, ``repair_design`` left its 3,901 pins on one unbuffered net, and sign-off found 3,950 pins over
the slew limit (run top-route-4). Freed, the net gets a port buffer and a buffer tree, and the shift paths of the
top's two chains get hold repair. The flow leaves out the setup of every path from ``scan_en``: at the functional
periods those into ``samp_clk`` flops read -5.986 ns at placement (run top-route-5, first try), and no mode runs
them at those periods.

In ``shift`` the top leaves ``scan_en`` free, so that sign-off times its transitions at the shift period against
its 12.0 ns budget: from the port through its buffer tree to every scan flop's SE pin, the clock gates' test
enables and the partitions' ``scan_en`` pins. These are the paths that settle between the last shift edge and
the capture edge. With ``scan_en`` free, each scan flop is timed in ``shift`` on its scan input and on its
functional input, both at 40.0 ns. The flow also repairs slew to 1.0 ns and capacitance with 40% to
spare, tighter than the kit's limits, since extracted wires read heavier than the global route's estimate; these
limits are the flow's only and sign-off never reads them.

Port budgets, counted from the mean clock arrival at the registers (``at_mean_arrival``). Minimum delays are 0.0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input
     - ``func`` output
     - ``shift``
   * - ``rx{p}_tdata``, ``rx{p}_tkeep``, ``rx{p}_tvalid``, ``rx{p}_tlast``; ``rx{p}_tready``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 12.0 ns
   * - ``iq{p}_*``
     - ``clk``
     - \-
     - 4.6 ns
     - 12.0 ns
   * - ``cfg_tx_tready``; ``cfg_tx_tdata``, ``cfg_tx_tkeep``, ``cfg_tx_tvalid``, ``cfg_tx_tlast``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 12.0 ns
   * - ``epoch_load``, ``epoch_sample``
     - ``samp_clk``
     - 14.6 ns
     - \-
     - 12.0 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``; ``scan_out[16:0]``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 12.0 ns
   * - ``scan_in[17]``; ``scan_out[17]``, the sample clock's chain
     - ``samp_clk``
     - 3.4 ns
     - 3.4 ns
     - 12.0 ns

Exceptions of the top
^^^^^^^^^^^^^^^^^^^^^

The crossings keep a bound of 8.5 ns, the locked ``max_delay_ns``, with ``-ignore_clock_latency``, and each has a
hold false path of the same reach. There is no clock group and no false path from one clock to the other. The
sample-clock side is named by its clock: only the Gray count, the epoch flag and the held pair reach the
endpoints below. Both modes carry the same list of crossings. ``rst_n`` has its bound in ``func`` only; in
``shift`` it is held at 1 by case analysis.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - reason
   * - ``samp_clk``
     - ``u_tgrid.u_capture.u_gray_sync.stage1*``
     - Gray count, one bit changes per sample; a bit missed by the first stage is taken a cycle later
   * - ``samp_clk``
     - ``u_tgrid.u_capture.u_flag_sync.stage1*``
     - the epoch flag toggles once per load and has its own synchroniser
   * - ``samp_clk``
     - ``u_tgrid.loaded_sample*``, ``u_tgrid.loaded_count*``
     - the held pair is stable before the flag toggles, and its capture clock gate opens only after the flag
       has passed its synchroniser
   * - ``rst_n``
     - every endpoint
     - ``func``: asserted asynchronously, released through a synchroniser in each clock. ``shift``: held at 1,
       since the synchronisers' own flops stand in the chains with ``rst_n`` at their reset pins, and the
       scan flush bench holds it at 1. A bound in ``shift`` could not meet 8.5 ns: the tester drives every
       input 12.0 ns after the clock there (recovery -7.490 ns at slow, run top-route-4), and a bound of one
       shift period would break the locked limit of 8.5 ns

The capture registers of the held pair are named as synthesis names them, after the grid's own wires; a
change of those names stops the flow at the SDC read. One more exception holds a partition's ``reg_rdata[31:16]``
at 0 by case analysis: the partition's registers are 16 bits wide at most, so it drives those bits from tie
cells and its timing view has no arc to them.

The partition as a block
^^^^^^^^^^^^^^^^^^^^^^^^

``make abstract-port`` writes the partition's views into ``build/flow/fta_top/abstract`` from its latest placed
database (``5_place``, else ``4_global_place``). Until one exists it takes the floorplan (``3_pdn``, else
``2_floorplan``), and ``source.txt`` beside the views then says that they are provisional.

* LEF: Metal1 to Metal4, their vias and TopVia1 are blocked over the whole outline. TopMetal1 keeps the
  partition's own shapes, so the top can cross the partition on TopMetal1 between its straps. The straps are
  the partition's supply pins, so they are written as pins (47 shapes in run top-place-2).
* Metal5 belongs to the partition as well, but the top's floorplan closes it with a routing obstruction over
  each partition's outline rather than the LEF. With the partition obstructing Metal5 itself, the global router
  kept 51,733 TopMetal1 resources on the die and overflowed by 49,742; with the top's obstruction it kept 326,425
  and overflowed by 2,039 (the placed top of run top-place-1, 2 rip-up rounds each). The LEF alone therefore
  leaves Metal5 open, and a use of it outside this flow needs the same obstruction.
* Liberty: one OpenROAD session for each of ``slow``, ``typ`` and ``fast``, reading the partition's ``func``
  SDC with ``set_driving_cell`` dropped, clock source latency 0 and wires estimated from placement.

Floorplan of the top
^^^^^^^^^^^^^^^^^^^^

The floorplan script finds the partitions and the counter SRAMs by their masters and builds one column, from the
top of the die: ``u_port3`` (MX), ``u_port2`` (MX), the band, ``u_port1``, ``u_port0``. Every partition's north
edge faces the band. The band is as tall as the larger of two figures: the two SRAMs facing each other across a
60.48 um pin channel, with keep-outs; and the top's synthesized cells at 45% of the band's rows, plus the SRAMs.
The SRAMs stand at the band's east end, where the partitions' event pins are. Their pin channel has no
blockage: its rows are open to the counters' logic, and the SRAMs' halo keeps the two rows in front of each pin
edge free (run top-route-6: 624 cells in the channel, and no congested gcell at the SRAMs in the placement's
trial global route). The plain channels and the side strips beside the partitions are fixed widths of the
setup file.

.. list-table:: Floorplan in run top-place-2
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,238.72 x 3,950.10 um
   * - partition outline (its ``5_place``)
     - 2,163.84 x 865.62 um
   * - band
     - 412.02 um tall, from y = 1,769.04 um
   * - plain channels, by ``scripts/measure_channels.tcl``
     - ``u_port0``-``u_port1`` 30.24 um, ``u_port2``-``u_port3`` 30.24 um, against 40 um
   * - side strips, die edge to partition
     - 37.44 um, rows for the port buffers
   * - keep-out around partitions and SRAMs
     - 7.56 um, no rows
   * - pins
     - 440 ``rx{p}`` and ``iq{p}`` pins on the west and east edges, each at the height of the partition pin it
       feeds; 144 band pins (clocks, reset, epoch, ``cfg_tx_*``, scan) on the west edge of the band

From run top-cts-1 on, the plain channels are 37.80 um, to give the global router more horizontal tracks between
the partitions (runs/top-groute-1.rst), and the die is 2,229.60 x 3,953.88 um on the partition's final outline.

From run top-groute-2 on, the partition's 255 north pins stand at one pitch of 8.11 um along the edge, the counter
SRAMs stand 60.48 um from each inner partition, centred in the band's height, and the side strips hold the 440
port buffers alone: the buffers are fixed level with their pins and the strips are closed to global placement
(runs/top-groute-2.rst).

Supplies: Metal1 rails under the band's cells join Metal4 straps, which reach the top's TopMetal2 straps. TopMetal2
crosses the whole die and is joined to each partition's TopMetal1 supply pins by a macro grid with only
``add_pdn_connect``. Each SRAM has Metal5 straps over its Metal4 supply pins and TopMetal1 straps over itself.
TopMetal1 over the partitions is left to signals.

Placement of the top
^^^^^^^^^^^^^^^^^^^^

``make place-top`` buffers every port, places the band's cells (global placement at a density of 0.55),
stitches the top's two chains, then repairs slew, capacitance, fanout and setup at the slow corner with
estimated wires. Repair strings single buffers along some side paths and then fails on them; those chains are
removed and the paths repaired again by sizing and swapping. The partitions' views carry their own inner paths,
so the top's own paths are reported apart from those that start or end at a partition pin.

.. list-table:: Placed top in run top-place-2 (estimated wires, ideal clocks)
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 14,041, of them 13,238 logic cells, 801 buffers, 2 ties; 2 SRAMs
   * - placed cells
     - 15,855, 358,888 um2, 37.10% of the band's and strips' free rows
   * - scan chains
     - chain 16 on ``clk``, 3,818 flops; chain 17 on ``samp_clk``, 62 flops
   * - worst setup slack at slow, the top's own paths
     - -0.192 ns (``u_evcnt.u_bank1.pointer`` to ``u_evcnt.u_bank1.candidate``), TNS -0.346 ns
   * - worst setup slack at slow, at partition pins
     - +0.776 ns
   * - worst hold slack, fast and typical
     - -0.177 ns and -0.255 ns, before the clock tree and hold repair
   * - congestion estimate (10 rip-up rounds)
     - 1,604 overflow on 1,510 gcells, 75% of it horizontal over the partitions
   * - run time of placement
     - 371 s on 4 threads

The congestion estimate is the open item of the top. The outer partitions' north-edge nets (255 of ``u_port0``,
181 of ``u_port3``) cross the inner partitions on TopMetal1, the only layer open there. In run top-place-1, with
Metal5 obstructed by the partition's own LEF, the estimate was 13,095 overflow, 79% of it vertical over the inner
partitions. With the top's obstruction (run top-place-2) it is 1,604: 1,209 on horizontal edges over the partitions,
where no horizontal layer is open and the router still bends some crossings, and the rest in the channels and the
band. The partition's north pins also sit in five groups; 90 of ``u_port0``'s crossing nets leave within 200 um
of its width (0.45 a micron, against 0.30 TopMetal1 tracks a micron), which the channel below must spread. A
routed check of the crossing is the next work; until then the figure is an estimate that rests on the partition's
abstract.

Not run at the top: clock tree, hold repair, routing, parasitic extraction, IR drop and flat timing. The
partition figures above rest on an abstract of a partition that was placed, not routed.

Checks of the floorplans
^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/check_floorplan.tcl`` holds a placed level (``LEVEL`` and ``ODB``) and its flow settings to the
floorplan and scan targets. It prints a line for each item and fails if any fails:

* utilization: the partition's start, synthesized cells and SRAMs over the core, within 1 point of 56% (the top has
  no such target and the item is skipped, with that reason);
* keep-outs: no row closer to a macro than the floorplan's halo, and no cell once the cells are legal (after
  global placement alone only the rows are judged, and the line says so);
* orientation: banks 0 and 1 MX and banks 2 and 3 R0; at the top the column order and orientations above;
* pin sides: the partition's ingress west and egress east, level with the pin channel, the rest north; at the top
  ``rx{p}`` west and ``iq{p}`` east within partition p's height, the rest on the west edge of the band;
* chains, once stitched: 4 (partition) or 18 (top) chains, traced from ``scan_in`` through buffers, scan flops
  and the partitions' own chains to the ``scan_out`` of the same number, holding every scan flop, and none
  ending on a synchroniser's first stage;
* layers: the flow's top signal layer equals the locked ``[routing]`` one, no signal pin lies above it, every
  supply pin is on the locked supply layer and no supply wire above it.

On the placed partition it passed every item. ``tests/cases/floorplan_faults.tcl`` plants three faults in a copy
(bank 0 turned upright in its own outline, ``rx_tvalid`` on the north edge, a row ending 0.1 um from bank 2),
and the check fails each with one fault: orientation, pin sides and keep-outs. ``scripts/measure_channels.tcl`` measures the gaps between facing partitions,
holds the plain ones (no macro, no cell) to 40 um and calls the one with SRAMs the band. On
``tests/cases/channels_wide.def``, with ``u_port3`` 60 um above ``u_port2``, it fails. ``make ci`` runs both
planted cases (``tests/cases/floorplan_check_faults.sh``) and passes only when the checks fail on them.

Measures of both levels
^^^^^^^^^^^^^^^^^^^^^^^

Two targets of the specification are measured by the project's own scripts, since the sign-off command does not
take them across levels:

* ``make hold-buffers`` runs ``scripts/measure_hold_buffers.tcl`` on each level's latest database: the area of
  the cells that hold repair inserted (named ``hold<N>``) over the level's cell area, under 8%. On the placed
  databases of run top-place-2 and the partition's ``5_place`` no hold repair had run, and both lines say so.
* ``make ir-sum`` runs ``scripts/sum_ir_drop.py`` on the two levels' sign-off reports: each rail's static drop
  in the partition plus its drop in the top, under 3% of the supply. No whole sign-off run exists yet, so it has
  not been run on the design.

Each fails on its planted case (``tests/cases/measure_faults.sh``, also in ``make ci``): delay cells named
``hold<N>`` making 9.00% of a placed level's cell area, and sign-off reports of 1.5% on ``VDD`` at each level.

Run integration-figures-1: the integration notes' figures renewed from make-signoff-9
======================================================================================

Run integration-figures-1 brought the figures in the prose of *Integration notes* to run make-signoff-9
(``make signoff`` at commit 67b8523, the proof run of release 1.1), on 2026-12-23 from 18:10 UTC, while its
third pass ran. Most figures were read from that build's files: the sign-off reports of each level, the flow's
stage logs and views, and the logs of the ``make signoff`` steps. Where a figure needs a session of one of the
project's scripts, the script ran at commit 8378543 on copies of the run's databases and SPEFs (md5 19db4386 for
the partition's ``8_final.odb``, b93141cc for the top's ``6_final.odb``), at most 4 threads, one session at a time.
None of those scripts differs between 67b8523 and 8378543. The generated tables of the notes were not renewed
here.

Where each figure came from
---------------------------

Before this run every figure of the notes was from make-signoff-5 (commit ce3e548) unless it named another run.

.. list-table::
   :header-rows: 1

   * - section, figure
     - run before
     - how it was measured
   * - Views: banned cells in the frozen build, 919 a partition and 1,055 in the top
     - make-signoff-5
     - each ECO step's ``banned_before`` metric on the frozen final database
   * - Views: md5 of the abstracts (f86f09ec, 434123f9)
     - make-signoff-5
     - ``make handoff``, the hand-off manifest
   * - Views: plain SDC within 0.05 ps, faults of 5 ps, 1 ps limit
     - handoff-sdc-1
     - ``make handoff`` and ``make handoff-sdc-faults``
   * - Views: clock 14.5 to 17.4 ps late into the partitions, 12.5 ps tolerance, the guard band table
     - views-2
     - ``make view-boundary`` on the hand-off views against flat timing
   * - Views: 17.8, 20.5 and 8.8 ps
     - views-4
     - the same, on make-signoff-8's builds
   * - Supplies: static IR drop of each rail and level, and their sum
     - make-signoff-5
     - the ``drop/VDD`` and ``drop/VSS`` items of each level's sign-off ``ir`` check, added by
       scripts/sum_ir_drop.py (``make ir-sum``)
   * - Supplies: 105 ``VDD`` and 104 ``VSS`` feed points at 200 um
     - make-signoff-5
     - scripts/top_feed_points.tcl on the top's grid, into the sign-off configuration's ``[power]`` table
   * - Clocks: mean arrival of ``clk`` in ``func`` at slow, 2.864 ns
     - make-signoff-5
     - the top's sign-off figure ``clock_arrival_clk_func_slow_1p08V_125C_ns``
   * - Clocks: the driving cell adds about 0.47 ns
     - views-1
     - scripts/measure_clock.tcl, which keeps the SDC's driving cell, against the view's own insertion
   * - Clocks: slew of 0.1855 to 0.2517 ns at the partitions' ``clk`` pins, 0.089 to 0.121 ns later
     - correlation-3 (make-signoff-7)
     - scripts/measure_partition_clock_slew.tcl on the final top, scripts/measure_clock_slew_delay.tcl on the
       partition's final database
   * - Clocks: 3.0 ns and 4.2 ns with an ideal clock
     - top-view-1
     - the placed top's Liberty view
   * - Clocks: partition view's clock tree paths at three corners, write_timing_model's min of 0.234 ns
     - views-1
     - the partition view writer's ``VIEW`` lines (flow/fta_port/finish.tcl, flow/lib/view.tcl)
   * - Clocks: top view's clock tree paths, 3,818 and 62 flip-flops
     - top-view-1
     - the top's Liberty view
   * - Clocks: partition's latest flip-flop 0.233 ns after the mean
     - views-1
     - scripts/measure_clock.tcl on the partition's final database
   * - Scan: 18 chains, chain 16 of 3,818 flops against 1,042 or 1,043
     - make-signoff-5
     - the scan flush's chain list (``make dft-checks``), the generated scan tables
   * - Size: 65,941 synthesized cells, 13,249 of the top's own
     - make-signoff-5
     - the first row of the generated cell table (scripts/dump_cells.tcl)
   * - ECO build: banned instances replaced and left
     - make-signoff-5
     - the ECO steps' ``banned_before`` and ``banned_after`` metrics and the ECO sign-offs
   * - ECO build: placed cells, setup and hold slack, power, frozen and ECO
     - make-signoff-5
     - sign-off's ``placed_cells``, ``setup_slack_ns``, ``hold_slack_ns`` and ``power_mw`` of the four
       configurations

The clock frequencies, port budgets, loads, the 12% capacitance, the 1.5% split of the IR limit and the slew
ranges of the views' tables are the specification's or the scripts' settings, not figures of a run.

Renewed
-------

Every new value below is from make-signoff-9's third pass at commit 67b8523.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - make-signoff-9
     - source
   * - banned cells in the frozen partition
     - 919 (make-signoff-5)
     - 919
     - ``eco-port`` step log, ``METRIC eco_measure_before banned_before 919``
   * - banned cells in the frozen top's own logic
     - 1,055 (make-signoff-5)
     - 1,055
     - ``eco-top`` step log, ``METRIC eco_measure_before banned_before 1055``
   * - IR drop, partition, ``VDD`` / ``VSS``
     - 0.080% / 0.115% (make-signoff-5)
     - 0.067% / 0.078%
     - the partition's sign-off, ``ir`` items ``drop/VDD`` and ``drop/VSS``
   * - IR drop, top, ``VDD`` / ``VSS``
     - 0.185% / 0.286% (make-signoff-5)
     - 0.175% / 0.287%
     - the top's sign-off, the same items
   * - IR drop, sum, ``VDD`` / ``VSS``
     - 0.265% / 0.401% (make-signoff-5)
     - 0.243% / 0.365%
     - scripts/sum_ir_drop.py on the two sign-off reports
   * - feed points of the top, ``VDD`` / ``VSS``
     - 105 / 104 (make-signoff-5)
     - 105 / 104
     - scripts/top_feed_points.tcl on ``2_pdn.odb`` and on ``6_final.odb``
   * - sign-off's mean arrival of ``clk``, ``func``, slow
     - 2.864 ns (make-signoff-5)
     - 3.174 ns
     - the top's sign-off figure ``clock_arrival_clk_func_slow_1p08V_125C_ns`` (3.17434 ns)
   * - delay of the SDC's driving cell on ``clk``, slow
     - about 0.47 ns (views-1)
     - 0.47 to 0.48 ns
     - scripts/measure_clock.tcl (``measure-clock-port``), 2.150 to 2.723 ns, against the partition view's
       1.680 to 2.245 ns
   * - rising slew at the partitions' ``clk`` pins in the top, slow
     - 0.1855 to 0.2517 ns (correlation-3)
     - 0.1961 to 0.2670 ns
     - scripts/measure_partition_clock_slew.tcl
   * - how much later the flip-flops' clock comes with that slew, late side
     - 0.089 to 0.121 ns (correlation-3)
     - 0.090 to 0.123 ns
     - scripts/measure_clock_slew_delay.tcl, once for each pin's slew
   * - partition view's clock tree paths of ``clk``, min / max, slow, typ, fast
     - 1.674 / 2.119, 1.070 / 1.385, 0.732 / 0.978 ns (views-1)
     - 1.680 / 2.245, 1.078 / 1.469, 0.738 / 1.037 ns
     - the ``VIEW`` lines of the finish stage's view sessions (``8_final_view_CORNER.log``)
   * - write_timing_model's min, slow (the SRAMs' clock pins)
     - 0.234 ns (views-1)
     - 0.245 ns
     - the same lines
   * - partition's latest flip-flop after the mean, slow
     - 0.233 ns (views-1)
     - 0.270 ns
     - scripts/measure_clock.tcl on ``8_final.odb`` (``measure-clock-port``)
   * - flops of chain 16, of each partition chain, of chain 17
     - 3,818, 1,042 or 1,043, not given (make-signoff-5)
     - 3,818, 1,042 or 1,043, 62
     - the ``dft-checks`` step log, ``CHAIN n traced ... measured ... PASS`` on all 18 chains of the top and 4 of
       the partition, and ``SCAN_FLUSH fta_top PASS: 18 chains``
   * - synthesized cells of the whole design, of the top's own logic
     - 65,941, 13,249 (make-signoff-5)
     - 66,661, 14,041
     - sign-off's ``synth_cells`` of both levels (13,155 and 14,041), in place of the generated table's row

   * - banned cells left by the ECO, partition and top
     - 0 and 0 (make-signoff-5)
     - 0 and 0
     - ``BANNED pass: none of 5 banned cells among 83654 instances of build/eco/fta_port/8_final.odb`` and
       ``... among 78503 instances of build/eco/fta_top/6_final.odb`` in the ECO step logs
   * - placed cells of the partition, frozen and ECO
     - 22,725 and 24,194 (make-signoff-5)
     - 19,683 and 21,104
     - sign-off's ``placed_cells`` of ``fta_port`` and ``fta_port-eco``
   * - sign-off of the partition's ECO build: setup at slow, hold
     - +0.070 ns, +0.096 ns (make-signoff-5)
     - +0.088 ns, +0.084 ns
     - sign-off's ``setup_slack_ns`` (0.088312) and ``hold_slack_ns`` (0.08389, at fast) of ``fta_port-eco``
   * - power of the partition in the sign-off workload, ECO and frozen
     - 27.44 mW and 26.84 mW (make-signoff-5)
     - 27.91 mW and 27.31 mW
     - sign-off's ``power_mw`` of ``fta_port-eco`` and ``fta_port``
   * - the frozen top's placed cells and power (new in the notes)
     - not given
     - 19,220 and 131.02 mW
     - sign-off's ``placed_cells`` and ``power_mw`` of ``fta_top``

The tool's lines::

  CLOCK_SLEW u_port0/clk slow late: rise 0.2670 ns, fall 0.2465 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port1/clk slow late: rise 0.1961 ns, fall 0.1680 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port2/clk slow late: rise 0.1988 ns, fall 0.1720 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port3/clk slow late: rise 0.2613 ns, fall 0.2409 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  SLEW_DELAY slow late arrival at 4169 flip-flops, clk slew 0.1961 ns against a step: +0.0903 to +0.0956 ns, mean +0.0936 ns
  SLEW_DELAY slow late arrival at 4169 flip-flops, clk slew 0.2670 ns against a step: +0.1172 to +0.1228 ns, mean +0.1206 ns
  CLOCK clk slow: 4169 registers, insertion 2.150 to 2.723 ns, mean 2.453 ns, skew 0.573 ns pass
  VIEW insertion clk default positive_unate rise: 4169 flip-flops and 0 hardened blocks, 4169 sinks, 1.680 to 2.245 ns
  VIEW insertion clk default positive_unate rise: 4 SRAM clock pins, left out, 0.245 to 0.249 ns
  IR_SUM VDD pass: 0.067% in the partition + 0.175% in the top = 0.243%, against under 3.0%
  IR_SUM VSS pass: 0.078% in the partition + 0.287% in the top = 0.365%, against under 3.0%
  FEED VDD 105 points
  FEED VSS 104 points

The slews of ``u_port2`` and ``u_port3`` gave +0.0913 to +0.0967 ns and +0.1152 to +0.1206 ns, inside the range.
On the early side the four pins give +0.0817 to +0.1111 ns.

Findings
--------

* The driving cell's 0.47 to 0.48 ns takes the two measures' difference. That the view's procedure with the
  driving cell kept gives the clock measure's figures was shown in run views-1 and was not run again here.
* The partition view read here is the flow's (flow/fta_port/finish.tcl), which the top's build reads. The
  hand-off views of make-signoff-9 were not written when this run ended, so their clock tree paths were not read.
* One ``VSS`` feed point of the sign-off configuration is no longer what scripts/top_feed_points.tcl prints on the
  top's grid. On both ``2_pdn.odb`` and ``6_final.odb`` the bump at x 1914.80 um goes to the ``VSS`` strap piece
  at y 1786.00 um (x 1770.01 to 2225.51 um), and the configuration holds the full strap at y 1761.48 um. Both are
  ``VSS`` TopMetal2, so the configured point is still on its net, 24.52 um from where the script puts it. The
  other 208 points agree.
* scripts/dump_cells.tcl counts the 601 buffers of the partition's ``scan_en`` tree (``scan_tree_flops_l*`` and
  ``scan_tree_gates_l*``, built in placement since commit 12fb44a) as cells of the synthesized netlist, since
  their names match none of the tools' prefixes and their source type is not ``TIMING``. On make-signoff-9's
  partition it gives 13,754 such cells where sign-off counts 13,155. The generated cell table, once renewed from
  this run, will carry that count in its first row. The notes quote sign-off's figure for this reason.
* The sentence that the generated clock table printed views written before the views' clock tree path change
  was removed. It spoke of make-signoff-5's views, and the table now comes from later runs.

Left with their older run
-------------------------

* The top's ECO build: placed cells 20,322 to 21,393, setup +0.442 ns, hold +0.055 ns, 132.37 mW against
  129.59 mW (make-signoff-5). The top's ECO sign-off of make-signoff-9 (``signoff-eco-top``, listed at 20:03 UTC)
  failed on slack, ``SIGNOFF FAIL fta_top-eco (not signed off): 30 passed; failed: slack``, with
  ``setup/func/slow_1p08V_125C: -0.04207 ns (at least 0), u_evcnt.u_bank1.sweeping$_DFF_PN1_/Q to
  u_evcnt.u_bank1.candidate[207]$_DFF_PN0_/D; 1 of 8461 endpoints miss``. The notes give that failure beside the
  make-signoff-5 figures and do not put a failed build's figures in their place.
* The abstracts' md5s (make-signoff-5), the plain SDC checks and their faults (handoff-sdc-1): they come from
  ``make handoff``, which runs last in make-signoff-9.
* The views against flat timing: the 14.5 to 17.4 ps and the guard band table (views-2), the 17.8, 20.5 and
  8.8 ps (views-4). They need the hand-off views of make-signoff-9 and a run of ``make view-boundary``, which
  are not this run's.
* The top's Liberty view: its clock tree paths, 3,818 and 62 flip-flops (top-view-1 on make-signoff-7), and the
  3.0 ns and 4.2 ns of an ideal clock (top-view-1). The top's view is written only by the hand-off.
* The ECO builds' hand-off views written once at slow (views-2), named in Open.

Not run
-------

* ``make docs-tables``: the generated tables still name make-signoff-8 and are not changed here.
* The fast-corner slew at the partitions' clock pins, which the notes do not quote, was not measured.
* The driving cell's delay was not measured at typ or fast.

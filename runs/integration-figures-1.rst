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

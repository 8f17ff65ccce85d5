Run integration-figures-2: the integration notes' figures renewed from make-signoff-10
=======================================================================================

Run integration-figures-2 brought the figures in the prose of *Integration notes* to run make-signoff-10 (``make
signoff SIGNOFF_RECORD=1`` at commit 698befb from an empty build, 2026-12-23 22:54:59 to 2026-12-24 01:11:16 UTC,
0 of 19 steps failed), the build of release 1.1. It ran on 2026-12-24 from 01:18 to 01:23 UTC. Most figures were
read from that build's files. Three of the project's scripts ran again at commit ce8e2f5, on copies of the run's
databases and SPEFs, with ``-threads 4``, one session at a time, from 01:19:20 to 01:20:12 UTC. None of those
scripts differs between 698befb and ce8e2f5. The generated tables of the notes had already been renewed from the
same run and were not changed here.

The run's frozen databases are those of make-signoff-9's third and fourth passes: ``8_final.odb`` of the
partition has md5 19db4386 and ``6_final.odb`` of the top md5 b93141cc, the md5s that run integration-figures-1
read on make-signoff-9's copies. So every figure of the frozen builds and of the partition's ECO was read again
and compared, and the notes now name make-signoff-10 where it is equal.

What was read
-------------

* The step list and the step logs of ``make signoff`` (``signoff-port``, ``signoff-top``,
  ``signoff-eco-port-built``, ``signoff-eco-top``, ``eco-port``, ``eco-top``, ``measure-clock-port``,
  ``dft-checks``, ``ir-sum`` and ``handoff``).
* The four sign-off reports (``report.json`` of ``fta_port``, ``fta_top``, ``fta_port-eco`` and ``fta_top-eco``):
  figures ``setup_slack_ns``, ``hold_slack_ns``, ``power_mw``, ``cell_area_um2``, ``placed_cells``,
  ``synth_cells``, ``clock_arrival_clk_func_slow_1p08V_125C_ns``, ``cells_added``, and the items of the
  ``ir``, ``slack`` and ``power`` checks.
* The partition flow's view logs (``8_final_view_slow.log``, ``_typ``, ``_fast``) and its clock measure on
  ``8_final.odb`` (``measure_clock_8_final.log``).
* The hand-off: the manifest, the ECO change count, the 16 plain SDC check tables (``sdc_check/*.txt``), the
  counts of each build (``counts/*.tsv``), the read-back logs, the hand-off view logs of the top
  (``views/frozen/fta_top_slow.log``, ``_fast``), and ``sdc_faults.txt``, which is empty.
* md5sum of the four hand-off LEFs (``frozen/*/`` and ``eco/*/``) and of every database of the two flows and ECOs.

What was run
------------

.. list-table::
   :header-rows: 1

   * - script
     - on the copy of
     - sessions
   * - scripts/measure_partition_clock_slew.tcl
     - the frozen top's ``6_final.odb``, its three SPEFs, the partition views that the top's flow read
     - 1
   * - scripts/measure_clock_slew_delay.tcl
     - the partition's ``8_final.odb`` and slow SPEF, with ``CLOCK_SLEW`` 0.1961, 0.2670, 0.1988 and 0.2613 ns
     - 4
   * - scripts/top_feed_points.tcl
     - the top's ``2_pdn.odb`` (md5 55cadebf) and ``6_final.odb``
     - 2

Each session ended with status 0. Their lines::

  CLOCK_SLEW u_port0/clk slow late: rise 0.2670 ns, fall 0.2465 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port1/clk slow late: rise 0.1961 ns, fall 0.1680 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port2/clk slow late: rise 0.1988 ns, fall 0.1720 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port3/clk slow late: rise 0.2613 ns, fall 0.2409 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  SLEW_DELAY slow late arrival at 4169 flip-flops, clk slew 0.1961 ns against a step: +0.0903 to +0.0956 ns, mean +0.0936 ns
  SLEW_DELAY slow late arrival at 4169 flip-flops, clk slew 0.2670 ns against a step: +0.1172 to +0.1228 ns, mean +0.1206 ns
  SLEW_DELAY slow early arrival at 4169 flip-flops, clk slew 0.1961 ns against a step: +0.0817 to +0.0865 ns, mean +0.0847 ns
  SLEW_DELAY slow early arrival at 4169 flip-flops, clk slew 0.2670 ns against a step: +0.1060 to +0.1111 ns, mean +0.1091 ns
  FEED VDD 105 points
  FEED VSS 104 points

Every figure of these sessions is the one that run integration-figures-1 printed on make-signoff-9's copies. The
feed points of both databases match the sign-off configuration's ``[power]`` table but for the same one ``VSS``
point: the script puts the bump at x 1914.80 um on the strap piece at y 1786.00 um, and the configuration holds
y 1761.48 um.

Figures re-read and equal
-------------------------

The notes now name make-signoff-10 for these, with the figure unchanged:

* banned cells in the frozen build, 919 a partition and 1,055 in the top (``METRIC eco_measure_before
  banned_before``), and 0 left in both ECO builds (``BANNED pass: none of 5 banned cells among 83654 instances of
  build/eco/fta_port/8_final.odb`` and ``... among 78501 instances of build/eco/fta_top/6_final.odb``);
* static IR drop, partition 0.067% / 0.078%, top 0.175% / 0.287%, sum 0.243% / 0.365% (``IR_SUM VDD pass``,
  ``IR_SUM VSS pass``);
* 105 ``VDD`` and 104 ``VSS`` feed points, and the one ``VSS`` point that differs;
* sign-off's mean arrival of ``clk``, 3.174 ns (3.1743427949188057);
* the partition's clock measure on ``8_final.odb``, 2.150 to 2.723 ns, mean 2.453 ns, so the driving cell's 0.47
  to 0.48 ns and the latest flip-flop 0.270 ns after the mean;
* the slews at the partitions' ``clk`` pins and their 0.090 to 0.123 ns;
* the partition view's clock tree paths, 1.680 / 2.245, 1.078 / 1.469 and 0.738 / 1.037 ns, and
  write_timing_model's min of 0.245 ns (``VIEW clock tree path clk positive_unate rise: the model's 0.24544 /
  2.24533 ns, written 1.67999 / 2.24533 ns``);
* the 18 chains of the top and 4 of the partition, 3,818, 1,042 or 1,043 and 62 flops (``SCAN_FLUSH fta_top PASS:
  18 chains``, ``SCAN_FLUSH fta_port PASS: 4 chains``, 0 mismatches and 0 unknown on every chain);
* sign-off's ``synth_cells``, 13,155 and 14,041, 66,661 in all;
* the partition's ECO: placed cells 19,683 to 21,104, setup +0.088312 ns, hold +0.08389 ns, 27.91 mW against
  27.31 mW;
* the frozen top's 19,220 placed cells and 131.02 mW;
* the abstracts' md5s, f86f09ec for the top and 434123f9 for the partition. The frozen and ECO LEFs of each level
  are still one file (``md5sum`` on ``frozen/*/*.lef`` and ``eco/*/*.lef``); before, the notes named
  make-signoff-5 for them.

Figures changed
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - make-signoff-10
     - source
   * - sign-off of the top's ECO build
     - ``SIGNOFF FAIL fta_top-eco``, setup -0.042 ns (make-signoff-9 pass 3); figures below from make-signoff-5
     - ``SIGNOFF PASS fta_top-eco: 31 passed; not applicable: rebuilt, faults, record``
     - ``signoff-eco-top`` step log
   * - top's ECO setup at slow, hold
     - +0.442 ns, +0.055 ns (make-signoff-5)
     - +0.17396 ns, +0.045216 ns
     - ``setup_slack_ns`` (0.173964), ``hold_slack_ns`` (0.045216, fast) of ``fta_top-eco``
   * - top's power in the sign-off workload, ECO and frozen
     - 132.37 mW and 129.59 mW (make-signoff-5)
     - 133.75 mW and 131.02 mW
     - ``power_mw`` of ``fta_top-eco`` and ``fta_top``
   * - top's placed cells, frozen and ECO
     - 20,322 and 21,393 (make-signoff-5)
     - 19,220 and 20,305
     - ``placed_cells``; the hand-off counts agree (18,067 core cells and 1,153 antenna cells frozen, 19,145 and
       1,160 ECO)
   * - top's ECO cell area
     - not given
     - 412,277 um2 (409,811 um2 frozen)
     - ``cell_area_um2``
   * - the frozen partition's and top's setup, hold and cell area, and each sign-off's count of passed checks
     - not given
     - in the new table of section ECO build, equal to make-signoff-9's
     - the four sign-off reports and step logs
   * - instances changed by each ECO
     - pending
     - partition 2,943 added (33 antenna diodes), 1,522 removed, 66 resized, 11 moved; top 2,141 (7), 1,056, 53, 12
     - the hand-off's ECO change count (runs/eco-changes.make-signoff-10.txt)
   * - hand-off manifest
     - pending
     - 68 files, 498,392,559 bytes
     - ``MANIFEST 68 views, 498392559 bytes``
   * - plain SDC checks
     - the frozen partition's 4, within 0.05 ps (handoff-sdc-1)
     - all 16, both levels and builds, within 0.05 ps (0.01 to 0.05 ps)
     - ``HANDOFF SDC pass: ... largest difference 0.05 ps (tolerance 1 ps)`` and the 15 other lines
   * - top view's clock tree paths, ``clk`` at slow and fast
     - 2.403 / 3.233 and 1.111 / 1.563 ns (top-view-1 on make-signoff-7)
     - 2.438 / 3.288 and 1.137 / 1.541 ns
     - ``VIEW insertion clk default positive_unate rise: 3818 flip-flops and 4 hardened blocks, 3822 sinks, 2.438
       to 3.288 ns`` in the hand-off view logs of the frozen top
   * - top view's clock tree paths, ``samp_clk`` at slow and fast
     - 0.688 / 0.702 and 0.304 / 0.313 ns (top-view-1)
     - 0.702 / 0.712 and 0.310 / 0.320 ns, over 62 flip-flops
     - the same logs
   * - hand-off views' clock tree paths against their builds' insertion
     - not given
     - within 0.00001 ns for both levels of both builds at every corner
     - ``HANDOFF READ insertion ... difference`` lines, ``HANDOFF READ pass: clock tree paths ... within 0.010 ns``

The notes' Open list loses three bullets: the renewal that waited for make-signoff-9's ECO top, the pending
manifest and change counts, and the plain SDC checks of the frozen partition alone. A bullet on the views'
comparison with flat timing takes the first one's place.

Findings
--------

* Sign-off's ``cells_added`` leaves antenna diodes out: 2,910 for the partition and 2,134 for the top, against
  the hand-off count's 2,943 and 2,141, of which 33 and 7 are diodes. The notes say so.
* By name, the partition's 1,522 removed instances are the 919 banned cells, 601 ``scan_tree_*`` buffers of the
  frozen ``scan_en`` tree and 2 wire buffers; the top's 1,056 are the 1,055 banned cells and one fanout buffer.
  Every moved instance was also resized (``moved_and_resized`` equals ``moved`` at both levels).
* In make-signoff-10 the partition ECO's second round reports ``METRIC eco_round2 instances_added_scan_tree 0``,
  and ``eco_measure_after`` 601. The README's open item says that round 2 reports 601; that item was not
  changed here.
* The hand-off's ``sdc_faults.txt`` is empty: ``make signoff`` does not run ``make handoff-sdc-faults``, so the
  planted faults of the plain SDC remain those of run handoff-sdc-1.
* The partition view's min clock tree path at fast is 0.73850 ns. The notes' prose gives 0.738 ns, from the
  ``VIEW insertion`` line, and the generated clock table 0.739 ns.
* The manifest's source of the frozen top's LEF is ``flow/fta_top/eco.tcl:build/flow/fta_top/6_final.odb``, a
  view that the ECO script writes from the frozen database, where the other three LEFs are copied files.

Left as they were
-----------------

* The views against flat timing: the 14.5 to 17.4 ps and the guard band table (views-2), the 17.8, 20.5 and
  8.8 ps (views-4). New comparison runs are to be added there. The notes do not mention run views-5.
* The Open bullet that says the ECO builds' hand-off views were written once, at slow (views-2), and not compared
  with flat timing. make-signoff-10's hand-off wrote them at slow, typ and fast (``HANDOFF eco/fta_top: 11
  views`` and the ``VIEW`` lines of ``build/views/eco``), and run views-5 compared make-signoff-8's. The bullet
  belongs to the views' comparison and waits for it.
* The 3.0 ns and 4.2 ns of an ideal clock (top-view-1), the driving cell's procedure (views-1) and the planted SDC
  faults (handoff-sdc-1).

Not run
-------

* ``make docs-tables``, ``make view-boundary`` and ``make handoff-sdc-faults``.
* The driving cell's delay at typ and fast, and the fast-corner slew at the partitions' clock pins.
* The scripts' figures for the ECO builds.

Timing correlation between the flow, sign-off and flat timing
=============================================================

Run make-signoff-5 (commit ce3e548) gave three setup figures at slow for one design: the top's finish stage
read -0.095 ns on the paths through the partitions, sign-off read +0.277 ns, and flat timing +0.112 ns. The
three are worst slacks of different paths, so we compared them path by path. Run correlation-1 times the
ten worst paths of each class in each reading, on a copy of make-signoff-5's build: paths into a partition,
paths out of one, and the top's own paths. Run correlation-2 is the top's finish stage after the fixes below,
on the partition's rewritten views.

How the paths were read
-----------------------

``scripts/correlate_paths.tcl`` reads the design three ways:

* flow: the top's finish stage, with its own procedures (``top_stage_load``, ``top_read_constraints``), its
  three corners in one session and its own SPEF for each corner;
* sign-off: as ``signoff`` times the top, with the platform's cell Liberty, the partition's slow view,
  sign-off's database and SPEF, the committed SDC and one corner (its worst slack, +0.2767 ns on
  ``pair_first[17]``, equals sign-off's +0.27665 ns in make-signoff-5);
* flat: both levels' final netlists with sign-off's SPEF of each, in OpenSTA, as ``make flat-timing``.

A crossing path is named by the partition pin that it passes. The ten worst of each reading were found from
the worst slack at the load pins past each partition pin, and the union of the three lists (44 paths) was
then timed in every reading with ``-from``, ``-through`` and ``-to``. ``scripts/correlation_keys.py`` merges
the lists, and ``scripts/correlation_tables.py`` writes the tables. Readings that change one input at a time
split each difference over 20 ps: the flow with sign-off's cell Liberty, then also with sign-off's SDC, and
flat timing with sign-off's cell Liberty.

Causes
------

We found four causes. Each is fixed where it lies.

1. Cell Liberty. The flow, the partition's views and flat timing read the kit's own cell Liberty (revision
   0.1.4). Sign-off reads the platform's copy (revision 0.1.3). The delay tables differ by under 1 ps, but
   the kit's file gives each input a capacitance range, such as 0.01495 to 0.01728 pF on
   ``sg13g2_buf_16``/A against 0.01624 pF, and OpenSTA takes the upper end on late paths and the lower end
   on early ones. The flow read a counter path at +0.129 ns that sign-off reads at +0.367 ns. Fix:
   ``kit_liberty`` gives the platform's copy (flow library, commit 17b28ab).
2. SDC. The top's flow frees ``scan_en`` so that repair buffers its net, and kept its setup check at the
   functional period. The finish stage's worst path, -0.095 ns, ran from ``scan_en`` into ``u_port1``'s scan
   flops; both sign-off modes hold ``scan_en`` by case analysis and time no such path. Fix: the flow checks
   no setup on any ``scan_en`` path and keeps their hold (``top_read_constraints``, commit e60ab61).
3. Derates in the partition's views. ``write_timing_model`` sets the SDC's derates aside, and the top
   derates no check arc, so each setup and hold check of a view lacked 5% of the inner data path and of the
   inner capture clock. On ``tg_valid`` that is 0.126 ns: the view gave a setup check of -0.793 ns where the
   partition's own timing, derates in place, gives -0.667 ns. Fix: every check is written again from the
   view session's own derated timing (``view_write``, commit 2be9d7b). The clock-to-output arcs stay
   underated, since the top derates those as it derates any cell, as flat timing does.
4. Boundary slew. The views time each input from a zero slew and write one number per check. A slew of
   0.3 ns at ``tg_valid`` raised its setup check by 0.12 to 0.16 ns across the inputs. Fix: each check is a
   table over the input pin's slew, from 0 to 1.0 ns (the top's flow limit), so the top reads it at the slew
   that it delivers (same commit).

We checked the traps that ``signoff help closing`` lists. The partition's views are written one corner a
session and without the clock port's driving cell (both already so). The finish stage reads each corner's
SPEF by ``read_spef -corner``. The top has no generated clock, so a mixed latency across corners does not
arise. The top's extraction gives sign-off's nets the same capacitance (the typical SPEF's totals are equal,
and slow and fast are 1.12 and 0.88 times them in both), so it adds no difference of its own.

Tolerance
---------

We hold a view's optimism against flat timing, and the flow's difference from sign-off, to 35 ps. It is the
sum of the two effects that the fixed views still leave out:

* Slew-table interpolation: the checks are linear between slews of 0, 0.1, 0.2 and 0.4 ns. From the second
  differences of the slow view's tables, the error of that interpolation is at most 4.1 ps (``scan_in[3]``,
  setup, falling).
* The clock pin's slew: the views are timed from an ideal edge at ``clk``, and the top drives it with a
  real slew. The first clock buffer inside is ``sg13g2_buf_16``, whose delay rises by 0.57 ns for each ns of
  input slew at light load (the platform's slow Liberty, 0.0186 to 0.0966 ns). At a clock slew of 0.07 ns at
  the partition pin, with the 5% late derate, that is 31 ps, by which a clock-to-output arc is early. The
  clock slew at the partition pins was not measured in these runs; 0.07 ns is an assumption, so this term
  is an estimate.

So the tolerance rests on an estimate. The clock-slew term can be removed as the input-slew term was, by
indexing the views' arcs by the clock pin's slew as well; that was not done.

Before the fixes (run correlation-1)
------------------------------------

.. include:: timing-correlation-before.rst

After the fixes (run correlation-2)
-----------------------------------

The path tables after the fixes were not finished; the finish stage's figures below are the evidence that
was run. The tables come from ``scripts/correlation_tables.py --stage after`` on the three readings of the
same 44 paths, with the new views.

What must be rebuilt
--------------------

``flow/lib/kit.tcl`` and ``flow/lib/view.tcl`` are stamped inputs of every stage of the partition, and
``kit.tcl`` and ``flow/fta_top/setup.tcl`` of every stage of the top. The partition's views are inputs of
the top's floorplan onwards. A whole ``make signoff`` is therefore needed: the partition from its floorplan to
its views, ``make views-port``, the top from its floorplan, both ECO builds, sign-off of all four and flat
timing. The change in ``kit.tcl`` also changes every repair of both levels, which now sees sign-off's pin
capacitances. None of that was run here.

Run correlation-2 shows only what the fixes change without a rebuild. The partition's three views were
written again from make-signoff-5's final database (3.5 minutes a corner), and the top's finish stage was run
again on them, on make-signoff-5's ``5_repair.odb``, with ``TOP_BUILD_DIR`` pointing at a copy. Its figures:

=================================  ===============  ================  ==================
figure                             make-signoff-5   correlation-2     sign-off, make-signoff-5
=================================  ===============  ================  ==================
setup WNS at slow                  -0.095 ns        +0.277 ns         +0.27665 ns
setup WNS, partition paths         -0.095 ns        none under 0.5 ns
setup WNS, top's own paths         +0.129 ns        +0.277 ns
hold WNS at fast                   +0.049 ns        +0.072 ns         +0.071559 ns
worst recovery path (slow)         +2.437 ns        +2.497 ns         +2.4968 ns
=================================  ===============  ================  ==================

The finish stage's lines (``METRIC 6_final``, correlation-2)::

  METRIC 6_final setup_wns_ns 0.277
  METRIC 6_final hold_wns_fast_ns 0.072
  METRIC 6_final setup_wns_slow_own_paths_ns 0.277
  METRIC 6_final setup_wns_slow_partition_paths_ns none_under_0.5ns
  METRIC 6_final hold_wns_fast_partition_paths_ns 0.18

Open
----

* The port budgets' reference register. Every path to or from a top port differs by 0.158 ns between the
  flow and sign-off (the "extraction and session" part in the tables): the finish stage reads the SDC before
  the SPEF, so ``at_mean_arrival`` picks its reference register on unextracted wires. The ECO's measure
  reads the SDC again after extraction; the finish stage should do the same. Not fixed or run here.
* The path tables of correlation-2 (flow, sign-off and flat on the 44 paths, with the new views) were not
  finished when this record was written, and the flat reading on sign-off's Liberty of correlation-1
  neither, so the "Liberty" part of sign-off against flat is marked "not run" and sits in the rest.
* The top's own Liberty view (hand-off, written by ``flow/fta_top/eco.tcl``) is written from the top's SDC
  with ``set_driving_cell`` on every input, ``clk`` and ``samp_clk`` too, and by ``write_timing_model``
  alone, so it has all three faults above. It was not rewritten: the top has two clocks, and ``view_write``
  handles one. It is optimistic against flat timing and stays open.
* The clock pin's slew (see Tolerance).
* The top ECO's -0.129 ns against sign-off's +0.44155 ns was not read path by path. The ECO flow reads the
  kit's cell Liberty as the frozen flow did, so cause 1 applies to it; that is expected, not shown.

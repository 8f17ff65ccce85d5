Timing correlation between the flow, sign-off and flat timing
=============================================================

Run make-signoff-5 (commit ce3e548) gave three setup figures at slow for one design: the top's finish stage
read -0.095 ns on the paths through the partitions, sign-off read +0.277 ns, and flat timing +0.112 ns. The
three are worst slacks of different paths, so we compared them path by path. Run correlation-1 times the
ten worst paths of each class in each reading, on a copy of make-signoff-5's build: paths into a partition,
paths out of one, and the top's own paths. Run correlation-2 is the top's finish stage after the fixes below,
on the partition's rewritten views. Run correlation-3 reads make-signoff-7 (commit da26ae3), the first whole
rebuild with every fix and with the SDC read again after the SPEFs in the top's flow (commit 82a590b).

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
   view session's own derated timing (``view_write``, commit 2be9d7b). The clock-to-output arcs stay as
   the model writes them, taken to be underated, since the top derates those as it derates any cell, as flat
   timing does. Run correlation-3 found them derated already (section After the rebuild).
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

The hand-off views (flow/handoff/write_liberty.tcl, run views-2) hold every check and clock-to-output arc as a
table over the clock pin's slew, with the derates where the top applies none, so the clock slew and the double
derate of correlation-3 are no longer terms. We hold a view's optimism against flat timing, on the ten worst
boundary paths of each class, to 12.5 ps. Each term below can make a view optimistic; each was measured on
make-signoff-7's views in run views-2, and the tolerance is the largest sum that one path can meet.

.. list-table:: Terms of the views' tolerance, make-signoff-7's views, run views-2
   :header-rows: 1

   * - term
     - partition, slow
     - partition, fast
     - top, slow
     - top, fast
   * - check, interpolation over the data slew (setup at slow, hold at fast)
     - 4.63 ps
     - 2.94 ps
     - 4.27 ps
     - 2.95 ps
   * - check, interpolation over the clock slew
     - 1.67 ps
     - 1.83 ps
     - 1.84 ps
     - 1.95 ps
   * - arc, interpolation over the load
     - 5.32 ps
     - 5.65 ps
     - 2.17 ps
     - 2.06 ps
   * - arc, interpolation over the clock slew
     - 1.76 ps
     - 1.74 ps
     - 1.94 ps
     - 1.85 ps
   * - arc, late less early arrival (the top reads both from one table)
     - 0.46 ps
     - 0.18 ps
     - 0.15 ps
     - 0.03 ps

* The interpolation bounds come from ``scripts/view_interpolation.py``: on each interval of each axis, h²/8 times
  the largest second derivative that the neighbouring entries give, over the range that the top uses (data slew
  to 1.0 ns, clock slew to 0.3 ns, load to 0.61 pF). The spread is the writer's own line (``VIEW clock-to-output
  arcs: late less early arrival at most ...``).
* A path into a partition meets one check: 4.63 + 1.67 = 6.30 ps at slow, 2.94 + 1.83 = 4.77 ps at fast. A path
  out of one meets one arc: 5.32 + 1.76 + 0.46 = 7.54 ps and 5.65 + 1.74 + 0.18 = 7.57 ps.
* A path of the top's view meets the top's own table, which was timed through the partition's view, so it adds
  the partition's terms: inputs 4.27 + 1.84 + 6.30 = 12.41 ps at slow and 2.95 + 1.95 + 4.77 = 9.67 ps at fast;
  outputs 2.17 + 1.94 + 0.15 + 7.54 = 11.80 ps and 2.06 + 1.85 + 0.03 + 7.57 = 11.51 ps.
* The largest, 12.41 ps, is the tolerance, rounded to 12.5 ps (``VIEW_BOUNDARY_TOLERANCE_NS`` in mk/views.mk).

One measured effect is not in it, since it is the views' remaining error rather than a bound of their method:
the view lumps the partition's clock net (0.1538 pF at slow) into its ``clk`` pin, and the top's clock buffers,
which see it unshielded, bring the clock to the pins 16.0 to 19.3 ps late at slow (14.5 to 17.4 ps on the early
side) and 6.9 to 9.8 ps late at fast, against flat timing (``BOUNDARY CLOCK`` lines, run views-2). It makes
setup into a partition optimistic and setup out of one pessimistic, and hold the other way. Two ways of writing
the pin were tried (run views-2, section Found on the way); the paths that it takes over the tolerance carry a
guard band in *Integration notes*, section Views.

Run views-4 measured the same terms on make-signoff-8's views. Their largest sum is 12.01 ps (the top's inputs
at slow: 4.19 + 1.89 ps of the top's check, 4.27 + 1.66 ps of the partition's), so the 12.5 ps tolerance holds
for them. Their clock pins are 8.2 to 10.6 ps late at slow (7.4 to 9.6 ps on the early side) and 2.0 to 3.2 ps
at fast, about half of run views-2's figures.

The 35 ps tolerance before
~~~~~~~~~~~~~~~~~~~~~~~~~~

We held a view's optimism against flat timing, and the flow's difference from sign-off, to 35 ps. It was set
as the sum of the two effects that the fixed views still leave out:

* Slew-table interpolation: the checks are linear between slews of 0, 0.1, 0.2 and 0.4 ns. From the second
  differences of the slow view's tables, the error of that interpolation is at most 4.1 ps (``scan_in[3]``,
  setup, falling, on the view of correlation-2; not read again on make-signoff-7's view).
* The clock pin's slew: the views are timed from a step at ``clk``, and their clock-to-output arcs are tables
  over the output load alone, so no slew at the pin enters them. Inside the partition, ``clk`` drives three
  ``sg13g2_buf_16``. The 35 ps took 31 ps for this term, from a clock slew of 0.07 ns that was assumed, not
  measured.

Run correlation-3 measured the slew and its cost on make-signoff-7's build:

=============  =============  =============  ========================  ========================
pin            slew, rising   slew, falling  later at the flip-flops,  later at the flip-flops,
                                             late                      early
=============  =============  =============  ========================  ========================
u_port0/clk    0.2517 ns      0.2308 ns      +0.114 to +0.121 ns       +0.104 to +0.110 ns
u_port1/clk    0.2038 ns      0.1780 ns      +0.096 to +0.103 ns       +0.087 to +0.093 ns
u_port2/clk    0.1855 ns      0.1625 ns      +0.089 to +0.096 ns       +0.081 to +0.087 ns
u_port3/clk    0.1994 ns      0.1782 ns      +0.094 to +0.101 ns       +0.085 to +0.092 ns
assumed        0.07 ns                       +0.040 to +0.043 ns       +0.036 to +0.039 ns
=============  =============  =============  ========================  ========================

* The slews come from ``scripts/measure_partition_clock_slew.tcl``: the late slew at slow at each partition's
  ``clk`` pin on the top's final database with its own three SPEFs and SDC, read as the finish stage reads
  them. ``partition_clk_lower_buffer`` drives ``u_port0`` and ``u_port1``, ``partition_clk_upper_buffer``
  the other two (both ``sg13g2_buf_16``); ``u_port0`` is the far end of its net.
* The delays come from ``scripts/measure_clock_slew_delay.tcl``: the partition's final database, slow SPEF
  and SDC, timed as its view is written (one corner, derates in place, no driving cell), once from a step at
  ``clk`` and once with the pin's rising slew. The range is over its 4,169 flip-flops.
* The slew script fails on a bad input: on the top's placed database, before its clock tree, with the same
  SPEFs, it stops with ``CLOCK_SLEW FAIL: u_port0/clk: net clk has 0 cell drivers, so no clock tree drives
  it``, and on a missing SPEF with ``CLOCK_SLEW FAIL: ... 6_final_missing.slow.spef can't be read``.

At fast the same pins see 0.0798 to 0.1432 ns (``u_port1`` to ``u_port0``, rising, late), and with the
partition's fast SPEF the flip-flops' clock comes 0.026 to 0.045 ns later at the early side than from the
step. The views' input hold checks are optimistic by that much. The finish stage's worst hold slack on
partition paths at fast is +0.136 ns in make-signoff-7, so those paths keep at least +0.09 ns by this
reckoning; no reading with the slew in place was made.

The estimate was low even at 0.07 ns: 40 to 43 ps, not 31 ps. It counted the slew from the Liberty table's
first index, 0.0186 ns, while the view's step has none. From zero, 0.07 ns times 0.57 times 1.05 is 42 ps,
as measured.

So the clock-slew term is 89 to 121 ps at slow, where the 35 ps leaves it 30.9 ps after interpolation. **The
tolerance does not hold.** A view's clock-to-output arcs lack the late figure on every path out of a
partition, and its input checks take the capture clock inside too early by the early figure, so they are
pessimistic for setup and optimistic for hold by it. The remedy is the one
named before: index the views' arcs and checks by the clock pin's slew as well, so that the top reads them
at the slew that it delivers. That was not done in correlation-3, and its tables below are still held to
35 ps, to show where it failed. Run views-2 did it in the hand-off views; the flow's views, which the top's
build reads, are still timed from a step.

Before the fixes (run correlation-1)
------------------------------------

.. include:: timing-correlation-before.rst

After the fixes (run correlation-2)
-----------------------------------

Correlation-2 made no path tables; the finish stage's figures below are what it ran. The path tables after
the fixes are those of correlation-3, on a whole rebuild (next section but one).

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

=================================  ===============  ==================  ========================
figure                             make-signoff-5   correlation-2       sign-off, make-signoff-5
=================================  ===============  ==================  ========================
setup WNS at slow                  -0.095 ns        +0.277 ns           +0.27665 ns
setup WNS, partition paths         -0.095 ns        none under 0.5 ns
setup WNS, top's own paths         +0.129 ns        +0.277 ns
hold WNS at fast                   +0.049 ns        +0.072 ns           +0.071559 ns
worst recovery path (slow)         +2.437 ns        +2.497 ns           +2.4968 ns
=================================  ===============  ==================  ========================

The finish stage's lines (``METRIC 6_final``, correlation-2)::

  METRIC 6_final setup_wns_ns 0.277
  METRIC 6_final hold_wns_fast_ns 0.072
  METRIC 6_final setup_wns_slow_own_paths_ns 0.277
  METRIC 6_final setup_wns_slow_partition_paths_ns none_under_0.5ns
  METRIC 6_final hold_wns_fast_partition_paths_ns 0.18

After the rebuild (run correlation-3)
-------------------------------------

Make-signoff-7 (commit da26ae3) rebuilt both levels with every fix above and with the SDC read again after
the SPEFs in the top's flow. Its top was copied once the finish stage and sign-off's own layout and
extraction were written (2026-12-22, 22:10 to 22:12 UTC). ``scripts/correlate_paths.tcl`` found the ten worst
paths of each class in each reading; the three lists were the same 30 paths, which every reading then timed.
The flow reading now reads its SPEFs and then the SDC again, as the finish stage does, and a fourth reading
(``FLOW_ORDER=before_fix``) keeps the old order, SDC before SPEF, on the same build. The sign-off reading's
worst path, +0.1222 ns on ``u_evcnt.u_bank1.candidate[207]``, equals sign-off's own setup slack of the top in
make-signoff-7.

=================================  ==================  ==========================
figure (make-signoff-7)            finish stage        sign-off of the top
=================================  ==================  ==========================
setup WNS at slow                  +0.122 ns           +0.12222 ns
setup WNS, partition paths         none under 0.5 ns
hold WNS                           +0.053 ns (fast)    +0.053499 ns
=================================  ==================  ==========================

Sign-off's figures are from its figures line (``setup_slack_ns=0.12222 hold_slack_ns=0.053499``). Its slack
group passed; the top's sign-off as a whole failed on other groups (antenna, levels, record), which the
record of make-signoff-7 covers.

The 0.158 ns is gone. The flow and sign-off now differ by 5 ps at most on every crossing path (+0.005 ns
into a partition, -0.005 ns out of one) and by under 1 ps on the top's own paths. Read with the SDC before
the SPEFs on the same build, every port path is still 0.151 ns apart ("SDC first - sign-off"), so the
reference register's part is removed by the order alone. The 5 ps left is the reference register as well.
``scripts/correlation_reference_pin.tcl`` prints the register that each reading's SDC picks: the flow's
session, which holds three corners, picks ``u_evcnt.u_bank1.candidate[390]`` with a slow arrival of
3.2687 ns, and sign-off, with one corner, picks ``u_cfg_agent.offer_address[42]`` at 3.2740 ns, 5.3 ps
later::

  REFERENCE flow u_evcnt.u_bank1.candidate[390]$_DFF_PN0_/CLK: arrival 3.268661 ns late, 1.339638 ns early
  REFERENCE signoff u_cfg_agent.offer_address[42]$_DFF_PN0_/CLK: arrival 3.274003 ns late, 2.962193 ns early
  REFERENCE flat u_port1/rma_tkeep[4]$_DFFE_PN0P_/CLK: arrival 3.144760 ns late, 2.845259 ns early

(The early figure is the earliest over the session's corners, so the flow's is the fast corner's.) The 5 ps
is within the tolerance and was left.

The views against flat timing are not within 35 ps:

* Every path to or from a top port carries 0.129 ns between sign-off and flat timing in the port budgets'
  reference clock: the input's arrival at the partition pin is 0.129 ns later in sign-off, and the output's
  required time 0.129 ns later. This makes the view pessimistic on inputs and optimistic on outputs, by the
  same amount, and it does not come from the views' arcs. Flat timing sees every flip-flop of the
  partitions and picks one of them, ``u_port1/rma_tkeep[4]`` at 3.1448 ns, as the register nearest the mean
  arrival; sign-off, which sees the partitions through their views, picks a register of the top at
  3.2740 ns (the lines above). How sign-off counts the views' clock pins into its mean was not read.
* Into a partition, the rest is -0.060 to -0.090 ns: flat timing clocks the capturing flip-flops later than
  the view's checks assume. It follows the pins' slews: -0.089 and -0.090 ns into ``u_port0`` (0.2517 ns),
  -0.060 ns into ``u_port2`` (0.1855 ns), 0.7 to 0.85 times the early figures of the Tolerance table.
* Out of a partition, flat timing reaches the top port 0.049 to 0.102 ns earlier than the view's arcs give,
  where the clock pin's slew alone would make it 0.089 to 0.121 ns later. The view's clock-to-output arcs
  carry the SDC's 5% late derate already, and the top derates them again. ``scripts/view_arc_probe.tcl``
  times the partition's final database as its view is written and reads the slow view's arc at the SDC's
  load on the same pin:

  ===============  ========  =============  ===============  ============
  output           load      derated        without derates  view's arc
  ===============  ========  =============  ===============  ============
  ``iq_valid``     0.035 pF  3.4647 ns      3.2997 ns        3.4526 ns
  ``iq_cc``        0.035 pF  2.8523 ns      2.7165 ns        2.8508 ns
  ``iq_i[15]``     0.035 pF  2.8280 ns      2.6933 ns        2.8399 ns
  ``iq_i[8]``      0.035 pF  2.7842 ns      2.6517 ns        2.7821 ns
  ``scan_out[0]``  0.250 pF  3.7624 ns      3.5833 ns        3.7309 ns
  ===============  ========  =============  ===============  ============

  Each arc is within 32 ps of the derated arrival and 0.13 to 0.15 ns above the one without derates, so
  ``write_timing_model`` keeps the derates on these arcs, against the premise of cause 3. The top's second
  5% adds 0.14 to 0.19 ns; less the clock slew's 0.089 to 0.121 ns, that is the arrival part within about
  20 ps (-0.054 ns against -0.071 ns on ``u_port0/iq_valid``, -0.068 against -0.049 ns on
  ``u_port0/scan_out[0]``).

So the views' optimism on the outputs, 0.027 to 0.081 ns, is the reference's 0.129 ns less the 0.049 to
0.102 ns by which the views reach the port late. Seven of the ten output paths are over 35 ps. None of the
input paths is, because there the views are pessimistic.

.. include:: timing-correlation-after.rst

The readings ran on copies under build/, 31 to 104 s each; the commands::

  VIEW=flow|signoff|flat OUT=found_VIEW.tsv COUNT=10 openroad|sta scripts/correlate_paths.tcl
  scripts/correlation_keys.py found_flow.tsv found_signoff.tsv found_flat.tsv --out keys.tsv
  VIEW=... KEYS=keys.tsv OUT=timed_VIEW.tsv ...      (and FLOW_ORDER=before_fix for the flow)
  scripts/correlation_tables.py --stage after --keys keys.tsv --flow timed_flow.tsv --signoff timed_signoff.tsv \
    --flat timed_flat.tsv --flow-before timed_flow_sdc_first.tsv --run correlation-3

Open
----

* The port budgets' reference register: fixed by commit 82a590b and shown in correlation-3 (0.158 ns in
  correlation-1, 0.005 ns left, from the three corners of the flow's session). The 0.129 ns between
  sign-off's reference register and flat timing's, a register of the top against one of a partition, is a
  separate difference and stays; which of the two the port budgets of the specification mean was not
  settled here.
* The flat reading on sign-off's Liberty of correlation-1 was not run, so the "Liberty" part of sign-off
  against flat in the tables before the fixes is marked "not run" and sits in the rest.
* The views. The hand-off views of run views-2 index checks and arcs by the clock pin's slew and write the
  arcs without derates; the top's ``iq2_*`` hold optimism fell from 74.9 to 79.7 ps (top-view-1) to at most
  11.9 ps, and ``rst_n``'s falling "path" was a max-delay path to an antenna diode, not a check (runs/views-2.rst).
  Setup at slow into the partitions, and from the top's inputs through them, stays over the 12.5 ps tolerance
  by the lumped clock pin (see Tolerance) and carries a guard band. The flow's views, which the top's build
  reads, still time the arcs from a step and keep the double derate; bringing the top's build onto the hand-off
  writer rebuilds the top and was not done. The clock tree paths of both are still from a step.
* The ECO builds' own figures against sign-off's: every cause found and counted on two builds (next section,
  runs eco-corr-port-1 and eco-corr-top-1); eco-top-routes' build is gone and was not split.

ECO builds
----------

Each ECO build was read twice on one database: the ECO's own ``after`` measure (``eco_measure``: three corners
in one session, its own extraction, the SDC read again after the SPEFs) and sign-off's ``slack`` group. Their
worst setup slacks at slow differed by 0.127 ns at the partition (+0.097 against +0.22429 ns, run eco-fix-2) and
by 0.545 ns at the top (-0.081 against +0.46434 ns, run eco-top-routes). ``scripts/eco_correlate.tcl`` times
every setup endpoint as the measure does and then puts sign-off's inputs in one at a time: its slow SPEF, its
single corner, its analysis settings. ``scripts/eco_correlation_tables.py`` compares each reading with sign-off's
own ``sta.tsv``. The last reading equals sign-off's figure within 0.005 ps on all 14,039 endpoints of the
partition and all 12,513 of the top, so every cause is counted.

Sign-off's scripts, command lines and logs in its output folder give its inputs. Its cell Liberty is the
platform's copy, which the ECO reads too from commit 17b28ab on; its SRAM Liberty is the kit's file, the one that
``kit_liberty`` gives; the SDC is the committed one, clocks propagated. Its parasitics differ. For the frozen
levels it extracts the kit's rules once and writes the slow SPEF with ``*C_UNIT 1.12 PF`` and the fast one with
``0.88 PF``. For the ECO builds the configurations named the updated rules under ``rcx`` of every ``[[corner]]``,
and sign-off takes such rules as they are: all three SPEFs were one file with ``*C_UNIT 1 PF``. ``rc = "max"``
beside them changes nothing. The ECO's ``eco_extract`` scales slow and fast by 1.12 and 0.88, as the frozen
levels and their sign-off do.

.. list-table:: Causes of the difference between the ECO's own measure and sign-off's, setup at slow
   :header-rows: 1

   * - cause
     - partition, eco-fix-2 (run eco-corr-port-1)
     - top, make-signoff-7's ECO (run eco-corr-top-1)
   * - the two figures
     - +0.0971 against +0.224289 ns
     - -0.2461 against +0.093759 ns
   * - parasitics: sign-off at nominal RC, the ECO at 1.12 times the capacitance
     - +0.1291 ns
     - +0.3399 ns
   * - corner mix: the port budgets' reference register with three corners in one session
     - -0.0020 ns
     - 0.0000 ns
   * - on-chip variation, recovery, removal and clock-gating checks as sign-off enables them
     - 0.0000 ns
     - 0.0000 ns
   * - cell Liberty, SRAM Liberty, partition views, SDC, derates, clock propagation
     - none (the same files)
     - none (the same files)
   * - cut resistances
     - none (the SPEFs equal; run extract-vias-1)
     - none (the SPEFs equal)

On both worst paths every part of the difference is the 12% of wire capacitance: the launch and capture clocks
arrive later in the ECO's reading and its data path is slower (the partition's ``scan_en`` tree to a flop's
``SCE`` pin by 0.112 ns, the top's counter path from ``u_evcnt.u_bank1.sweeping`` by 0.337 ns). No make-signoff-7
top ECO sign-off had been run; the figure above is sign-off's ``slack`` group on a copy of that build. Run
eco-top-routes' own build is gone, so its 0.545 ns could not be split. It holds the parasitics of the same kind
and the cell Liberty as well: at commit 42a766e the ECO read the kit's own cell file, which on the frozen top put
0.148 ns on the worst own path (correlation-2).

Sign-off of the ECO builds at the RC corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The difference ran the safe way: the ECO repaired at maximum RC, which sign-off did not judge. The ECO's
extraction is left as it is, since it times the slow corner as the frozen levels are signed off. Instead
``eco/kit_update.py`` writes two copies of the updated rules, every capacitance of every layer times 1.12 and
0.88, and the ECO configurations name them for the slow and fast corners (commit a0b9f59). Sign-off's ``slack``
group on the same two builds:

=====================================  =====================  =====================  =====================
build                                  ECO's own measure      sign-off, nominal RC   sign-off, RC corners
=====================================  =====================  =====================  =====================
partition, eco-fix-2: setup / hold     +0.097 / +0.081 ns     +0.22429 / +0.077768   +0.097984 / +0.08086
top, make-signoff-7: setup / hold      -0.246 / +0.047 ns     +0.093759 / +0.041314  -0.24611 / +0.046635
=====================================  =====================  =====================  =====================

The proof run of commit 1f1a9c6 gave the same picture on its partition ECO (run eco-corr-proof9-1): its own
measure -0.0004 ns, its sign-off's ``sta.tsv`` +0.143711 ns, of which the parasitics are +0.1384 ns and the
reference register of three corners +0.0057 ns. With the corner rules sign-off reads that build at +0.004634 ns
setup and +0.081393 ns hold.

With the corner rules the ECO's measure and sign-off agree within 0.9 ps at the partition (the reference
register of three corners) and within 2.29 ps on every endpoint of the top. The top's ECO build of
make-signoff-7 then fails setup by 0.246 ns (3 of 8,461 endpoints). Judged at nominal RC it passed, as the top
ECO builds of make-signoff-5 and eco-top-routes passed.

The repair's own figure
~~~~~~~~~~~~~~~~~~~~~~~

Two more causes made the repair work from a figure that neither the measure nor sign-off judges. Both are fixed
in ``flow/lib/eco.tcl`` (commit 33e3f44):

* RC corners of the estimate. setRC.tcl gives every corner one RC, so the nets that a repair makes were estimated
  at nominal RC at slow. ``eco_corner_rc`` gives each corner setRC.tcl's capacitance times its factor.
* Estimates replaced by the SPEF. ``read_spef`` for a corner drops every estimated parasitic of that corner, so
  the estimate that commit da26ae3 put before the SPEFs left each net that the SPEFs lack as bare pins (net
  ``_06504_``: 0.0721 pF of estimated wire before the read, none after it). ``eco_read_parasitics`` now appends the
  estimate of those nets to each corner's extracted SPEF.

``scripts/eco_repair_reading.tcl`` rebuilds the reading that round 2's repair ended with from the round's routed
result. On the top of make-signoff-7 it reads ``candidate[463]`` at +0.0190 ns without the corner RC (the repair's
own report: +0.0465 ns) and at -0.0878 ns with it, where routing gave -0.2461 ns. So the corner RC is 0.107 ns of
that route loss and the placement estimate against the routed wire 0.158 ns. At the partition (eco-fix-2) the
same reading goes from +0.0999 to +0.0624 ns against +0.097 ns routed, 35 ps on the pessimistic side. The swap's
1,190 inner nets of the partition's round 1 now carry an estimate; they are a few microns long and move the
swapped figure by under 0.1 ps (-0.107 ns, as in eco-base-1, which had no estimate at all). The improvement of
round 1's reading that eco-fix-1 credited to the estimate therefore came from elsewhere; which part of it the
resizer's own estimate of its new buffers gave was not read. A whole top ECO on make-signoff-7's frozen top with
both fixes (run eco-top-rc-1, commit 33e3f44) ends at -0.091 ns in its own measure and -0.090928 ns in
sign-off's ``slack`` group at the RC corners, from -0.246 ns: the two readings agree, and the top ECO still
misses setup, since round 2's route lost 0.118 ns on the counter path against the placement estimate. With a
setup margin of 0.12 ns for the top's repair as well (commit ba15ef5, run eco-top-rc-2) the top ECO ends at
+0.092 ns and sign-off's ``slack`` group passes at the RC corners, +0.092052 ns setup and +0.047095 ns hold.

What was read and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Read: sign-off's ``parasitics`` and ``timing`` scripts, command lines, logs and ``sta.tsv`` of eco-fix-2's
  build, of the proof run's partition ECO build at 1f1a9c6, and of the ``--only slack`` runs on copies of these
  builds and of make-signoff-7's top ECO; every setup endpoint at slow in the
  functional mode in each reading; the worst path of each build in full.
* Not read: hold paths (only the figures lines), the ``shift`` mode path by path, the typical corner, and the
  partition ECO views that the top reads (taken as given by both).
* Not read: the proof run's top ECO at 1f1a9c6, which had not ended when that run was started again at another
  commit (03:25 UTC).
* Not run: a partition ECO with the fixes; a whole sign-off of any ECO build with the corner rules (only
  ``--only slack``).
* The placement estimate's own error against the routed wire (0.158 ns on the top's worst path, -35 ps at the
  partition) was not traced.

``mk/eco.mk`` stamped only the frozen database, the kit, the partition's views and three ECO scripts. The
flow libraries that the ECO sessions source (``kit.tcl`` holds ``kit_liberty``) and the SDC were not among
them, so a rebuild with those changed and the frozen database unchanged kept the old ECO result. Both
levels' stamps now list them. The kit's ``kit.json``, which records the corner rules, is stamped as well.

Run extract-vias-1: cut resistances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's ``setRC.tcl`` writes its cut resistances into the database (2 ohm on Via1 to Via4, 0.4 and
0.22 ohm on TopVia1 and TopVia2); ``kit_set_rc`` does so in every session, and the stored databases hold
them. The kit's technology LEF gives 20, 4 and 2.2 ohm, and ``signoff help layout`` says that sign-off takes
the kit's. The top's ``extract.tcl`` sets the LEF's values before it extracts; ``eco_extract`` does not. Each
value was extracted in a session of its own with the installed rules, slow times 1.12::

  VIA database: Via1=2.0 Via2=2.0 Via3=2.0 Via4=2.0 TopVia1=0.4 TopVia2=0.22
  TIME db2 setup_wns_slow 0.0324 tns 0.000
  TIME lef3 setup_wns_slow 0.0324 tns 0.000

The two slow SPEFs differ only in their date line, so the extractor does not read these values, and they are
no difference between the flow and sign-off. By the same reading the setting in the top's ``extract.tcl``
changes nothing either; that was not run on the top.
A first try extracted both in one session, the second after the first, and read the worst path 0.097 ns
apart (+0.0324 against +0.1289 ns): the second extraction worked on wires that the first had changed, as
extraction drops the router's patches. That try is void. It shows again why each extraction needs a
session of its own.

Run reference-corners-1: the reference register with one corner or three
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same database, its three SPEFs (their total capacitance 291.12, 326.06 and 256.19 pF at typical, slow
and fast, 1.120 and 0.880 times typical), the partition's functional SDC read after them::

  REF all chosen clk,u_queue.entry_data[1076]$_DFF_P_/CLK slow_arrival 2.4800 mean_slow 2.3620
  REF slow chosen clk,sec_data[35]$_DFFE_PN0P_/CLK slow_arrival 2.4801 mean_slow 2.3620
  REF all worst through rx_tvalid 3.0962
  REF slow worst through rx_tvalid 3.0962

With three corners the register nearest the mean at every corner is chosen, and with the slow corner alone
another one, but their slow arrivals are the same within 0.1 ps, and so are the port paths. This was run
on the partition; the top was not tried.

History of the sign-off runs
============================

This record keeps the account of the project's state that the README gave up to run make-signoff-5. The README
now gives only the state and its figures. Each run named here has its own record in runs/ and a row in
runs/index.csv.

Run make-signoff-5
------------------

Run make-signoff-5 is ``make signoff`` at commit ce3e548, in a checkout that lies where ``signoff lock`` finds the
locked limits, started at 02:16:19Z. Each level's sign-off compared the lock. It signs off both levels:
``SIGNOFF PASS fta_port: 30 passed`` and ``SIGNOFF PASS fta_top: 31 passed``. The partition's ECO build ends
``SIGNOFF PASS fta_port-eco: 32 passed`` and the top's ECO build ``SIGNOFF PASS fta_top-eco: 32 passed``. All 16
steps passed (02:16:19Z to 06:14:57Z, 3 h 58 min).

The partition's stages had been built in the same checkout by ``make finish-port`` at commit 6c18256 (01:05Z to
01:50Z). Its partition inputs are the same files as at ce3e548, so ``make signoff`` found them current
(finish-port 2 s). Every top stage and both ECO builds ran from scratch. The top's ECO build was started by hand
(``make eco-top``, the target that ``signoff-eco-top`` needs) once its inputs were written, so that the last steps
would not wait for it. The record is runs/make-signoff-5.rst.

The three faults of run make-signoff-4 are closed in this run:

1. The partition's register output over its capacitance limit. The limit stage of b3661ab (7_3_limits) resized
   its driver. The partition's electrical check passes 19 of 19.
2. The top's antenna misses. The 88 SRAM input diodes of db016f6 clear the strict check (worst 200.2 against
   220), and the larger input gates of ce3e548 clear sign-off's antenna check. The top's repair stage swapped 4
   wire buffers (sg13g2_buf_4 to sg13g2_buf_16 once and to sg13g2_buf_8 three times) in three passes and ended
   with 0 antenna nets.
3. The top ECO's second round. Commit a1cd728 retries the repair with sizing and pin swaps alone when RSZ-0074
   stops it. In this run the retry ran once and the round completed.

The commits after ce3e548 up to 7a51634 change only tests, CI, records, excerpts, pictures and the README, and no
input of a flow stage. ``signoff lock`` in a checkout beside the locked limits at commit 25f5dfb printed
``LOCK PASS``. Commit f6ba62a then added the outline's die-area goals, copied from the locked limits, to both
levels' limits files. Run make-signoff-5 did not judge them. Its die areas are 1,857,023.9 um2 for the
partition (goal 1,857,024 um2) and 8,815,570.8 um2 for the top (goal 8,815,571 um2).

Pictures
--------

Up to run make-signoff-5 the README showed the routed partition of run port-limits-1
(runs/pictures/port-limits-1.png, ``make pictures-route-port``, scripts/layout_picture.tcl). Run make-signoff-5
built the same partition: its LEF and final netlist are the same files, by md5. North is up, with the four banks on
the south edge and their pin channel, and the logic above them.

Run make-signoff-5 also drew the routed top from its database (doc/pictures/fta_top_routed.png,
``make picture-top-routed``), north up: ``u_port3`` and ``u_port2`` above the band, ``u_port1`` and ``u_port0``
below it, the counter SRAMs at the band's east end with their pin channel filled by the counters' logic. The
partitions show there as blocks. The README now shows the top's merged GDS instead (``make docs-picture``), in
which the partitions' contents show.

Size
----

``LANES`` is 1. It was set once, at the partition's first synthesis, which gave 17,544 logic cells at ``LANES`` = 1
and 19,838 at ``LANES`` = 2. The value 1 came nearer the estimate of 17,000 (runs/lanes-choice.rst). The flow then
moved to yosys's own abc script, which gives 13,133 logic cells, so the partition's logic is 3,867 cells under its
estimate. The top counts 14,041 cells (13,238 without buffers, runs/top-place-2.rst), 5,041 over its estimate of
9,000, most of it in the event counters' pre-counters (6,585 cells). Nothing was added or cut to meet either
figure.

CI
--

``make ci`` through ``.ci/run`` passed 13 of 13 steps in a clean clone with an empty HOME and a bare PATH at commit
3936248 (776 s of steps, 779 s in all). It passed 12 of 12 at a56d9fd and e3fe780, before the unit tests of the
top repair stage's antenna-gate procs were added. At commit e30d882 it had failed after 6 s on a Debian 13
machine: the distribution's python3-pytest serves only the distribution's own python3, not the python3 on PATH.
Since 9010203 ``.ci/run`` then installs pytest with pip.

Lock beside the checkout
------------------------

Run make-signoff-4 ran in a fresh clone that was not beside the locked limits. Every sign-off of that run reported
``lock`` as not applicable, and ``signoff lock`` had to be run in a checkout beside the limits instead. Run
make-signoff-5 ran in a checkout beside the locked limits, and each level's sign-off compared the lock.

State before release 1.0
------------------------

Up to commit a6b6043 the README gave the project's state and the account of every closed and open item since run
make-signoff-5. That text is kept here as it stood, with its figures and their runs; the README now gives release
1.0 alone.

State: not signed off, not released. The proof run of release 1.0, make-signoff-8, is ``make signoff
SIGNOFF_RECORD=1`` from an empty build, run again in the same build after each fix (runs/make-signoff-8.rst). Its
pass 1 (commit 1f1a9c6) signed off the frozen partition (``SIGNOFF PASS fta_port: 29 passed``, setup +0.023 ns,
hold +0.060379 ns) and failed the top on two nets left open by pin swaps in its repair (routing, LVS,
parasitics). Fixed in bd893f3; pass 3 (d6a1c93) showed the top's ``routing`` and ``parasitics`` passing, setup
+0.13825 ns, hold +0.057151 ns, but its other groups stopped because the top's sign-off had started while the
partition's emptied its folder (fixed in 2fa5b12). In pass 4 (2fa5b12) both frozen levels signed off with the
lock compared: ``SIGNOFF PASS fta_port: 29 passed`` (setup +0.023 ns, hold +0.060379 ns) and ``SIGNOFF PASS fta_top:
30 passed`` (setup +0.13825 ns, hold +0.057151 ns). The partition's ECO, now timed at the RC corners, ends at
-0.036 ns in the flow on ``scan_en`` paths (+0.121 ns without them), so its sign-off is expected to fail; pass 4's
ECO sign-offs and last steps were still running at this commit. The table below is from run make-signoff-5
(commit ce3e548) unless its row says otherwise; runs/signoff.csv still holds make-signoff-5's figures.

The RTL is frozen at commit 88fccc6; two assertions that judged start values before any reset now wait for one,
with the synthesized netlist unchanged (run bench-reset-1). The partition is 2,154.72 x 861.84 um and the top's die
2,229.60 x 3,953.88 um. The figures of this file come from run make-signoff-5 at commit ce3e548 unless a line
names another run. Commits after ce3e548 change flow inputs; a whole ``make signoff`` at the current commit is still
to be run (next: from an empty build, in the first hour of a session).

Closed:

- Pin swaps no longer leave nets open: the top's repair and the ECO release the nets of every cell whose place,
  master or pin nets changed, and both stop on a partially annotated driver (commit bd893f3;
  ``scripts/check_opens.tcl`` fails on make-signoff-8's pass-1 top with its 2 open nets and passes on make-signoff-7's
  top). In make-signoff-8's pass 3 the top's sign-off passed ``routing`` (6 of 6) and ``parasitics`` (3 of 3).
- The ECO builds are signed off at the RC corners: sign-off reads corner copies of the updated extraction rules at
  1.12 and 0.88 times the capacitance, as it scales the kit's rules for the frozen levels; before, it timed them at
  nominal RC, which was 0.129 ns of the partition ECO's difference with its own measure and 0.340 ns of the top's.
  The ECO's repair estimates each corner's RC (runs eco-corr-port-1, eco-corr-top-1, eco-top-rc-1 and eco-top-rc-2;
  runs/timing-correlation.rst, section ECO builds).
- ``make signoff SIGNOFF_RECORD=1`` gives its four sign-off runs ``--record``; ``make release`` runs ``signoff run
  --release`` on the four configurations side by side. ``make signoff`` waits for the partition's sign-off before the
  top's, and runs the partition ECO's sign-off beside the top's ECO build.
- The top's four diode rounds and the 0.61 pF north output budget are built: in make-signoff-8's pass 1 the top's
  repair left 0 antenna nets and 0 partition output pins over the flow's limit, and sign-off's ``antenna`` and the
  strict antenna check passed at both levels.
- The hand-off Liberty views index every check and arc by the clock pin's slew and write the arcs once derated;
  the top's ``iq2_*`` hold optimism fell from 74.9 to 79.7 ps to 6.6 to 11.9 ps against flat timing (run views-2).
- The partition ECO's setup miss of make-signoff-6 has both causes read and fixed (doc/eco.rst, section Causes of
  the partition's setup miss): the repair's worst endpoints were the scan-enable paths to the clock gates, where
  every failed buffer tree lay, and the nets that the ECO made carried no parasitics, so round 1 read the bank
  paths at +0.012 ns and its route took them to -0.104 ns (run eco-base-1). With the estimate after the swap and a
  0.12 ns setup margin, and ``scan_en`` timed as sign-off times it, the ECO ends at +0.097 ns in the flow, no buffer
  tree fails, and sign-off's ``slack`` group passes on the ECO build at +0.22429 ns setup, +0.077768 ns hold (run
  eco-fix-2, on a frozen partition of make-signoff-6's kind; the other groups were not run there).
- Flip-flop clock pins left far from their tree net (257 ps at typical in make-signoff-7) get a clock buffer at
  their centre in the partition's route stage: 0 pins over the flow's 0.15 ns at slow after it, and sign-off's
  ``clocks`` group passes (run clock-sinks-1).
- The partition's SDC loads its outputs with what the top hangs on them (doc/constraints.rst, section Partition
  output loads). With it, the top's repair left 0 partition output pins over the flow's 1.0 ns before and after
  its round, worst 0.755 ns (make-signoff-7, run output-loads-1; make-signoff-6: 68 pins held within 1.6 ns).
- The top's flow reads its SDC again after its SPEFs (commit 82a590b, in make-signoff-7).
- Both Liberty views carry each clock's flip-flop insertion as clock tree paths, and ``make handoff`` fails on a
  view more than 10 ps from its build (run views-1, partition); the top's view is written as the partition's, with
  derated slew-indexed checks and no driving cell (run top-view-1 wrote it from make-signoff-7's top after three
  fixes to the writer).
- The hand-off Liberty views (flow/handoff/write_liberty.tcl, ``make views-handoff``) index every check and
  clock-to-output arc by the clock pin's slew, and write the arcs without derates, which the top applied twice.
  Against flat timing on make-signoff-7's builds the top's ``iq2_*`` hold optimism fell from 74.9 to 79.7 ps to
  6.6 to 11.9 ps, and every hold path and every setup path out of a partition is within the 12.5 ps tolerance
  derived in runs/timing-correlation.rst (run views-2, ``make view-boundary``). ``rst_n`` has no falling check:
  flat timing's only falling path ends on an antenna diode under its max delay.
- ``make handoff`` writes each level's SDC of each mode and corner as plain SDC with the reference arrival as a
  figure, and reads it back against the project's SDC within 1 ps (run handoff-sdc-1, frozen partition only).
- The top bench's random-start failures are settled: its power-on reset now falls after time zero, and 24 of 24
  seeds pass; the old start still fails seed 42 (run bench-reset-1, ``make bench-top-random`` in CI).
- Both levels sign off from an empty build at commit 99256f6, nothing started by hand, the lock compared:
  ``SIGNOFF PASS fta_port: 30 passed`` (setup +0.03457 ns, hold +0.061601 ns) and ``SIGNOFF PASS fta_top: 31
  passed`` (setup +0.16706 ns, hold +0.052334 ns); the top's flow read +0.167 and +0.052 ns, and its repair ended
  with 0 router markers and 0 pins over the flow's limits (run make-signoff-6).
- Both ECO builds sign off under the updated kit with 0 banned instances: ``SIGNOFF PASS fta_port-eco: 32 passed``
  and ``SIGNOFF PASS fta_top-eco: 32 passed`` (run make-signoff-5). With the ECO's route read (below), again
  ``SIGNOFF PASS fta_port-eco: 31 passed`` (lock not applicable in that clone) and ``SIGNOFF PASS fta_top-eco: 32
  passed``, setup +0.46434 ns and hold +0.058411 ns (runs eco-port-routes and eco-top-routes). Those sign-offs
  timed the ECO builds at nominal RC at slow and fast, not at the frozen levels' RC corners (see Open).
- The die-area goals of the RTL freeze outline are in both limits files and the ECO configurations: partition at
  most 1,857,024 um2, top at most 8,815,571 um2; make-signoff-5's 1,857,023.88 and 8,815,570.85 um2 fit;
  ``signoff lock``: LOCK PASS at commit f6ba62a.
- The top repair's 2 TopMetal1 router markers over ``u_port1`` have their cause: wires destroyed after the global
  router's incremental mode began stayed counted as used, so four nets detoured on Metal5 over the partition. The
  repair now routes the touched nets by a fresh global route: 0 router markers, 0 overflow, 0 guides over the
  partitions, setup +0.149 ns and hold +0.050 ns in the flow (run top-markers-1, runs/top-markers-1.rst).
- The top ECO's RSZ-0074 has its cause: an ECO session that starts an incremental global route reads no routes,
  so the resizer's buffer trees saw only the loads in the driver's gcell. The rounds now read the database's
  routes, and fail if a net lacks guides (planted fault ``ECO_FAULT=guides_missing``); the retry without buffering
  is removed (run eco-top-round2-routes, doc/eco.rst). ``make eco-faults`` sees the planted fault fail as it must:
  ``ECO FAIL: the global router read no routes`` (run eco-faults-1).
- The top's repair leaves 0 pins over the flow's slew and capacitance limits (35 in make-signoff-5): ``test_mode`` is
  buffered with its case analysis lifted, and 31 partition output pins are held to a limit of 1.6 ns with the
  reason in flow/fta_top/repair_limits.tcl, inside the kit's 2.5074 ns (run top-limits-3). The partition's
  clock-gate fanout split is in its clock-tree stage (run port-split-1).
- Four causes of the flow's disagreement with sign-off are fixed: the cell Liberty that the flow reads, setup on
  ``scan_en`` paths, derates and input slew in the partition's views. The top's finish stage then reads +0.277 ns
  setup and +0.072 ns hold at sign-off's +0.27665 and +0.071559 ns (run correlation-2,
  runs/timing-correlation.rst). The tolerance, 35 ps, is derived there; with the clock slew measured
  (run correlation-3) it does not hold (see Open).
- No file of the repository names a path of this machine. ``make signoff`` runs in a checkout placed beside the
  signed-off limits, as ``signoff help project`` (section lock) describes.
- ``make handoff`` collected all 44 views of both levels from both builds and read each back: abstracts in OpenROAD,
  Liberty in OpenSTA, netlists linked, the SPEF of each corner onto them with every net that has a driver and a
  load annotated, both SDC modes, GDS in KLayout (run handoff-1 on make-signoff-5's builds, runs/handoff-1.rst);
  its manifest is runs/handoff-manifest.make-signoff-5.csv and its ECO counts runs/eco-changes.make-signoff-5.txt.
- Flat timing of the hierarchy, the IR sum, the scan flush of all 22 chains, the four-state runs, the channels and
  the hold-buffer shares pass (run make-signoff-5).
- The three interface cases that the model refused are settled: a keep fault in a header beat, both carriers on
  one eAxC ID, and symbol strobes around a reset (*Interface of Cuckfield-FTA*, run interface-cases-1). The frozen
  RTL handles each safely; the directed partition runs compare it with the model at ``LANES`` 1 and 2 with 0
  mismatches, and fail on each of four wrong model rules. The ``hold_room`` assertion in ``rx_parse`` holds only after
  a reset, fires on an overrun after reset, and leaves the synthesized netlist unchanged (run interface-cases-1).
- CI: ``make ci`` passed 18 of 18 steps at commit bada318 in a clean clone with an empty HOME, in about 15 minutes
  (run ci-9, runs/ci-9.rst; ci-8 at da26ae3 and a run at 4df4bcb the same).
- The project's own checks (utilization, channel widths, hold-buffer share, the SRAM clock lead, the strict
  antenna check and the Murphi models) were each seen to fail on a planted bad input, and the unit tests of the
  repair stage's antenna-gate procs on a mutated proc.

Open:

- No whole ``make signoff`` has passed at one commit. Run make-signoff-8's pass 4 (2fa5b12) was running when
  this was written; its record gives each pass and its state (runs/make-signoff-8.rst).
- The partition's ECO misses setup on ``scan_en`` at the RC corners: -0.036 ns after its second round in the flow
  (+0.121 ns without ``scan_en``; make-signoff-8, pass 4). On the frozen database under the updated kit, ``scan_en``
  to ``u_queue.entry_data[968]/SCE`` reads -0.111 ns, through a tree that ends in four ``sg13g2_buf_1`` fanout
  buffers in a row. After the second round's repair, the worst path runs from ``scan_en`` to the clock gates'
  ``SCE`` through nine ``sg13g2_buf_16`` buffers of fanout 1 or 2 in series (1.13 ns). The ECO's sign-off in pass 1 passed only because it was timed at
  nominal RC. Not yet fixed.
- The partition's route stage releases only the nets of cells whose place or master changed, so a pin swap there
  would leave an open as it did in the top's repair. make-signoff-8's partition swapped no pins in that stage
  (its ``7_route`` log has no ``RSZ-0043``). The fix (branch h/port-swaps, 5b05fd6) reruns every partition stage and
  waits for after release 1.0.
- The Liberty views lump the partition's clock net into its ``clk`` pin, so the top's clock reaches the pins 16 to
  19 ps late at slow against flat timing; setup at slow into the partitions, and from the top's inputs through
  them, is up to 23.9 and 25.7 ps optimistic, over the 12.5 ps tolerance (run views-2). An effective pin
  capacitance made it worse. *Integration notes*, section Views, gives the guard band to add; ``make view-boundary``
  fails on these paths. The ECO builds' hand-off views were written once to try the make path, not compared, and
  a whole ``make handoff`` on the new views has not run. On the 1f1a9c6 proof run the views were written but not
  compared: its top has two open nets (``_06512_``, ``net1351``; sign-off's routing and LVS fail), which stop flat
  timing (run views-3). On the same run (make-signoff-8) after its top repair was mended (bd893f3), every hold
  path is within the tolerance (worst 8.8 ps) and setup at slow is up to 17.8 ps optimistic into the partitions
  and 20.5 ps from ``scan_in``, inside the guard bands; the clock pins are 8.2 to 10.6 ps late at slow (run
  views-4). Its ECO views were not compared.
- Timing correlation: the flow and sign-off of the top agree within 5 ps on every crossing path (0.158 ns before
  the SDC was read again after the SPEFs; the 5 ps is the reference register that three corners pick) and
  within 1 ps on its own paths (run correlation-3, on make-signoff-7). The clock slew at the partitions' ``clk``
  pins is 0.1855 to 0.2517 ns at slow, not the 0.07 ns assumed; the hand-off views now take it from their tables
  (run views-2), while the flow's views, which the top's build reads, are still timed from a step and keep the
  double derate. The port budgets' reference registers of sign-off and flat timing are 0.129 ns apart (flat
  timing picks one inside a partition, sign-off one of the top).
- The top's ECO at the RC corners: redone on make-signoff-7's frozen top with a 0 ns setup margin it ended at
  -0.091 ns, since its route lost 0.118 ns on the counter path against the placement estimate (run eco-top-rc-1);
  with the partition's 0.12 ns margin it ended at +0.092 ns, and sign-off's ``slack`` group passed at +0.092052 ns
  setup and +0.047095 ns hold (run eco-top-rc-2; the other groups were not run). Not yet built in a proof run.
- ``signoff run --release`` has not been run; runs/signoff.csv, the excerpts, the pictures, the manifest and the ECO
  counts are make-signoff-5's, and release 1.0 is not made.
- The directed interface runs are RTL runs only; gatesim was not run on the new top bench start.
- Placed cells are 111,222 against the estimate of about 77,000 (run make-signoff-5); the netlists alone hold
  65,941.

# Cuckfield-FTA

Cuckfield-FTA is the four-port eCPRI fronthaul time aligner of a DAS head-end chip. Each port takes one MAC's
eCPRI stream (AXI4-Stream, 64 bits), checks each packet's sequence and timing window, packs its 9-bit
block-floating-point PRBs into records in four 512x64 SRAM banks, and releases each antenna-carrier's 1,272
resource elements to the OFDM modulator at every symbol strobe of an absolute time grid, with a 16-bit gain.
It is built for IHP SG13G2 at 117.5 MHz as one top, `fta_top`, with four hardened port partitions, `fta_port`,
and 18 SRAMs.

![Routed top fta_top, merged GDS, run make-signoff-5](doc/pictures/fta_top_gds.png)

The merged GDS of the routed top from run make-signoff-5 (commit ce3e548), drawn by `make docs-picture` without
the top's TopMetal2 straps. North is up: `u_port3` and `u_port2` (mirrored) above the shared band, `u_port1` and
`u_port0` below it, each partition's four banks at its outer edge, the two counter SRAMs at the band's east end.

**State: not signed off, not released.** The proof run of release 1.0, make-signoff-8, is `make signoff
SIGNOFF_RECORD=1` from an empty build, run again in the same build after each fix (runs/make-signoff-8.rst). Its
pass 1 (commit 1f1a9c6) signed off the frozen partition (`SIGNOFF PASS fta_port: 29 passed`, setup +0.023 ns,
hold +0.060379 ns) and failed the top on two nets left open by pin swaps in its repair (routing, LVS,
parasitics). Fixed in bd893f3; pass 3 (d6a1c93) showed the top's `routing` and `parasitics` passing, setup
+0.13825 ns, hold +0.057151 ns, but its other groups stopped because the top's sign-off had started while the
partition's emptied its folder (fixed in 2fa5b12). In pass 4 (2fa5b12) both frozen levels signed off with the
lock compared: `SIGNOFF PASS fta_port: 29 passed` (setup +0.023 ns, hold +0.060379 ns) and `SIGNOFF PASS fta_top:
30 passed` (setup +0.13825 ns, hold +0.057151 ns). The partition's ECO, now timed at the RC corners, ends at
-0.036 ns in the flow on `scan_en` paths (+0.121 ns without them), so its sign-off is expected to fail; pass 4's
ECO sign-offs and last steps were still running at this commit. The table below is from run make-signoff-5
(commit ce3e548) unless its row says otherwise; runs/signoff.csv still holds make-signoff-5's figures.

## Targets and results

| requirement | target | measured | run | commit |
|---|---|---|---|---|
| sign-off, frozen design | SIGNOFF PASS at both levels | `SIGNOFF PASS fta_port: 30 passed`, `SIGNOFF PASS fta_top: 31 passed` | make-signoff-5 | ce3e548 |
| sign-off, ECO builds | SIGNOFF PASS under the same limits | `SIGNOFF PASS fta_port-eco: 32 passed`, `SIGNOFF PASS fta_top-eco: 32 passed` | make-signoff-5 | ce3e548 |
| latency | first element at most 11 cycles after the strobe, same for every symbol | 10 cycles, spread 0 | make-signoff-5 | ce3e548 |
| throughput | last of 1,272 elements within 1,300 cycles | 1,281 cycles | make-signoff-5 | ce3e548 |
| ingress | one beat per cycle | 0 stall cycles in the partition and top benches | make-signoff-5 | ce3e548 |
| setup at slow, 8.51 ns, OCV 5%, uncertainty 0.26 ns | slack at least 0 | partition +0.085 ns, top +0.277 ns, flat +0.112 ns | make-signoff-5 | ce3e548 |
| hold at every corner, uncertainty 50 ps | slack at least 0 | partition +0.079 ns, top +0.072 ns, flat +0.047 ns (fast) | make-signoff-5 | ce3e548 |
| port budgets (3.4, 4.6, 3.4 and 14.6 ns) | slack at least 0 with the budgets in the SDC | slack 36 of 36 items at each level | make-signoff-5 | ce3e548 |
| partition starting utilization | 56% | 55.97% | make-signoff-5 | ce3e548 |
| channels between partitions | at most 40 um | 37.80 um | make-signoff-5 | ce3e548 |
| hold buffers | under 8% of cell area per level | partition 4.23%, top 1.12% | make-signoff-5 | ce3e548 |
| static IR drop | under 3% per rail: 1.5% partition, 1.5% top | VDD 0.080% + 0.185% = 0.265%, VSS 0.115% + 0.286% = 0.401% | make-signoff-5 | ce3e548 |
| DRC, LVS, antennas | clean, no waiver | both levels and both ECO builds pass; strict antenna check 0 nets over 200 (partition) and 0 over 220 (top, worst 200.2) | make-signoff-5 | ce3e548 |
| size | about 17,000 cells a partition, 9,000 in the top, 77,000 in all | placed 22,725, 20,322 and 111,222 (`LANES` = 1) | make-signoff-5 | ce3e548 |
| SRAMs | 18 | 16 in the partitions, 2 in the top | make-signoff-5 | ce3e548 |
| ECO banned instances | 0 at each level | partition 919 to 0, top 1,055 to 0 | make-signoff-5 | ce3e548 |
| ECO instances changed (the project's count, fill cells left out) | reported for each level | partition 2,388 added (73 antenna diodes), 919 removed, 33 resized, 8 moved; top 2,126 added (9 diodes), 1,055 removed, 9 resized, 1 moved | handoff-1 on make-signoff-5's builds | ce3e548 |
| SRAM clock lead (the project's own) | at least 0.9 ns at slow | 1.657 ns or more | make-signoff-5 | ce3e548 |

`LANES` is 1, as set at the partition's first synthesis (runs/lanes-choice.rst). Placed cells are every standard
cell of the final databases but fill. Of the 111,222, 65,941 are cells of the synthesized netlists; the rest are
tie cells (16,162), repair buffers (13,811), the clock trees (5,830), hold cells (5,211), antenna diodes (2,370) and
port buffers (1,897). The table is in *Integration notes*, section Size, generated by `make docs-tables`. Nothing was
added or cut to meet an estimate.

## Build and test

The project needs the machine's installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3.11 with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is `make ci`; CI runs it through `.ci/run`, which installs pytest (from the distribution, else by
pip) and tclsh if they are missing and names the Python that has the klayout module. It runs the model's unit tests,
the function checks of both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the partition's
flow through global placement, `signoff run --early` on both levels, the floorplan checks and their planted
faults, the strict antenna check's drawn faults, the unit tests of the top repair stage's antenna-gate procs, the
planted faults of the hand-off read-back, ECO count and manifest (tests/handoff), the partition's three directed
interface runs (`make bench-port-directed`), the `hold_room` assertion's bench (`make hold-room`), the top
bench from 24 random starts (`make bench-top-random`) and two partition assertions forced after reset
(`make assert-live`),
and ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, builds both ECOs, runs `signoff` on each and the
project's own checks, and collects the hand-off views (`make handoff`). Each step's verdict goes to
build/signoff_steps.txt and its output to build/signoff_logs. It needs the tools above, `PDK_ROOT` and
`PYTHON_EXE` set as `.ci/run` sets them, and room for build/ (5.5 GB in run make-signoff-5), which may be a link
to a folder elsewhere. Run it in a checkout placed beside the signed-off limits, in the folder where
`signoff lock` looks for them (`signoff help project`, section lock). Each level's sign-off then compares the
lock; in a clone elsewhere every sign-off reports `lock` as not applicable. In run make-signoff-5 the steps took
3 h 58 min, with the partition's stages built before in the same checkout (45 min) and the top's ECO build started
by hand beside the other steps (runs/make-signoff-5.rst). It runs outside CI. `make signoff SIGNOFF_RECORD=1` gives each of
its four sign-off runs (both levels, both ECO builds) `--record`, so that the run writes its figures into
runs/signoff.csv; the variable is off by default, and CI never records. Then `make excerpts` writes short
excerpts of both levels' reports into runs/excerpts, and `make docs-tables DOCS_RUN=name` and `make docs-picture`
renew the generated tables of the integration notes and the picture above.

The main targets are `make finish-port` and `make finish-top` (each level to its final database, views and
GDS), `make signoff-port` and `make signoff-top`, `make eco-port` and `make eco-top` with their `signoff-eco-*`,
and `make handoff`; `make help` lists every target. A stage reruns when the content of its inputs changes, not
their dates.

## Documents

- doc/spec.rst: the specification, with the floorplan, clocking, budgets and verification plan.
- doc/interface.rst: ports, frames, registers and counters, as verified.
- doc/design_review.rst: the review's findings and the test or run of each.
- doc/constraints.rst: the constraints of both levels and the partition's port budgets.
- doc/record_queue.rst: the record queue's sizing.
- doc/verification.rst: the scan shift and four-state checks.
- doc/eco.rst: the late kit update and how the ECO applies it.
- doc/integration.rst: notes for chip integration: views, pins, supplies, clocks, reset, scan and the ECO build,
  with tables in doc/generated that `make docs-tables` writes.
- runs/: the table of runs (runs/index.csv), sign-off's recorded figures (runs/signoff.csv), a record of each run
  that decided something, the history of the sign-off runs (runs/history.rst), and report excerpts of the last
  `make signoff` (runs/excerpts).

## Closed and open

The RTL is frozen at commit 88fccc6; two assertions that judged start values before any reset now wait for one,
with the synthesized netlist unchanged (run bench-reset-1). The partition is 2,154.72 x 861.84 um and the top's die
2,229.60 x 3,953.88 um. The figures of this file come from run make-signoff-5 at commit ce3e548 unless a line
names another run. Commits after ce3e548 change flow inputs; a whole `make signoff` at the current commit is still
to be run (next: from an empty build, in the first hour of a session).

Closed:

- Pin swaps no longer leave nets open: the top's repair and the ECO release the nets of every cell whose place,
  master or pin nets changed, and both stop on a partially annotated driver (commit bd893f3;
  `scripts/check_opens.tcl` fails on make-signoff-8's pass-1 top with its 2 open nets and passes on make-signoff-7's
  top). In make-signoff-8's pass 3 the top's sign-off passed `routing` (6 of 6) and `parasitics` (3 of 3).
- The ECO builds are signed off at the RC corners: sign-off reads corner copies of the updated extraction rules at
  1.12 and 0.88 times the capacitance, as it scales the kit's rules for the frozen levels; before, it timed them at
  nominal RC, which was 0.129 ns of the partition ECO's difference with its own measure and 0.340 ns of the top's.
  The ECO's repair estimates each corner's RC (runs eco-corr-port-1, eco-corr-top-1, eco-top-rc-1 and eco-top-rc-2;
  runs/timing-correlation.rst, section ECO builds).
- `make signoff SIGNOFF_RECORD=1` gives its four sign-off runs `--record`; `make release` runs `signoff run
  --release` on the four configurations side by side. `make signoff` waits for the partition's sign-off before the
  top's, and runs the partition ECO's sign-off beside the top's ECO build.
- The top's four diode rounds and the 0.61 pF north output budget are built: in make-signoff-8's pass 1 the top's
  repair left 0 antenna nets and 0 partition output pins over the flow's limit, and sign-off's `antenna` and the
  strict antenna check passed at both levels.
- The hand-off Liberty views index every check and arc by the clock pin's slew and write the arcs once derated;
  the top's `iq2_*` hold optimism fell from 74.9 to 79.7 ps to 6.6 to 11.9 ps against flat timing (run views-2).
- The partition ECO's setup miss of make-signoff-6 has both causes read and fixed (doc/eco.rst, section Causes of
  the partition's setup miss): the repair's worst endpoints were the scan-enable paths to the clock gates, where
  every failed buffer tree lay, and the nets that the ECO made carried no parasitics, so round 1 read the bank
  paths at +0.012 ns and its route took them to -0.104 ns (run eco-base-1). With the estimate after the swap and a
  0.12 ns setup margin, and `scan_en` timed as sign-off times it, the ECO ends at +0.097 ns in the flow, no buffer
  tree fails, and sign-off's `slack` group passes on the ECO build at +0.22429 ns setup, +0.077768 ns hold (run
  eco-fix-2, on a frozen partition of make-signoff-6's kind; the other groups were not run there).
- Flip-flop clock pins left far from their tree net (257 ps at typical in make-signoff-7) get a clock buffer at
  their centre in the partition's route stage: 0 pins over the flow's 0.15 ns at slow after it, and sign-off's
  `clocks` group passes (run clock-sinks-1).
- The partition's SDC loads its outputs with what the top hangs on them (doc/constraints.rst, section Partition
  output loads). With it, the top's repair left 0 partition output pins over the flow's 1.0 ns before and after
  its round, worst 0.755 ns (make-signoff-7, run output-loads-1; make-signoff-6: 68 pins held within 1.6 ns).
- The top's flow reads its SDC again after its SPEFs (commit 82a590b, in make-signoff-7).
- Both Liberty views carry each clock's flip-flop insertion as clock tree paths, and `make handoff` fails on a
  view more than 10 ps from its build (run views-1, partition); the top's view is written as the partition's, with
  derated slew-indexed checks and no driving cell (run top-view-1 wrote it from make-signoff-7's top after three
  fixes to the writer).
- The hand-off Liberty views (flow/handoff/write_liberty.tcl, `make views-handoff`) index every check and
  clock-to-output arc by the clock pin's slew, and write the arcs without derates, which the top applied twice.
  Against flat timing on make-signoff-7's builds the top's `iq2_*` hold optimism fell from 74.9 to 79.7 ps to
  6.6 to 11.9 ps, and every hold path and every setup path out of a partition is within the 12.5 ps tolerance
  derived in runs/timing-correlation.rst (run views-2, `make view-boundary`). `rst_n` has no falling check:
  flat timing's only falling path ends on an antenna diode under its max delay.
- `make handoff` writes each level's SDC of each mode and corner as plain SDC with the reference arrival as a
  figure, and reads it back against the project's SDC within 1 ps (run handoff-sdc-1, frozen partition only).
- The top bench's random-start failures are settled: its power-on reset now falls after time zero, and 24 of 24
  seeds pass; the old start still fails seed 42 (run bench-reset-1, `make bench-top-random` in CI).
- Both levels sign off from an empty build at commit 99256f6, nothing started by hand, the lock compared:
  `SIGNOFF PASS fta_port: 30 passed` (setup +0.03457 ns, hold +0.061601 ns) and `SIGNOFF PASS fta_top: 31
  passed` (setup +0.16706 ns, hold +0.052334 ns); the top's flow read +0.167 and +0.052 ns, and its repair ended
  with 0 router markers and 0 pins over the flow's limits (run make-signoff-6).
- Both ECO builds sign off under the updated kit with 0 banned instances: `SIGNOFF PASS fta_port-eco: 32 passed`
  and `SIGNOFF PASS fta_top-eco: 32 passed` (run make-signoff-5). With the ECO's route read (below), again
  `SIGNOFF PASS fta_port-eco: 31 passed` (lock not applicable in that clone) and `SIGNOFF PASS fta_top-eco: 32
  passed`, setup +0.46434 ns and hold +0.058411 ns (runs eco-port-routes and eco-top-routes). Those sign-offs
  timed the ECO builds at nominal RC at slow and fast, not at the frozen levels' RC corners (see Open).
- The die-area goals of the RTL freeze outline are in both limits files and the ECO configurations: partition at
  most 1,857,024 um2, top at most 8,815,571 um2; make-signoff-5's 1,857,023.88 and 8,815,570.85 um2 fit;
  `signoff lock`: LOCK PASS at commit f6ba62a.
- The top repair's 2 TopMetal1 router markers over `u_port1` have their cause: wires destroyed after the global
  router's incremental mode began stayed counted as used, so four nets detoured on Metal5 over the partition. The
  repair now routes the touched nets by a fresh global route: 0 router markers, 0 overflow, 0 guides over the
  partitions, setup +0.149 ns and hold +0.050 ns in the flow (run top-markers-1, runs/top-markers-1.rst).
- The top ECO's RSZ-0074 has its cause: an ECO session that starts an incremental global route reads no routes,
  so the resizer's buffer trees saw only the loads in the driver's gcell. The rounds now read the database's
  routes, and fail if a net lacks guides (planted fault `ECO_FAULT=guides_missing`); the retry without buffering
  is removed (run eco-top-round2-routes, doc/eco.rst). `make eco-faults` sees the planted fault fail as it must:
  `ECO FAIL: the global router read no routes` (run eco-faults-1).
- The top's repair leaves 0 pins over the flow's slew and capacitance limits (35 in make-signoff-5): `test_mode` is
  buffered with its case analysis lifted, and 31 partition output pins are held to a limit of 1.6 ns with the
  reason in flow/fta_top/repair_limits.tcl, inside the kit's 2.5074 ns (run top-limits-3). The partition's
  clock-gate fanout split is in its clock-tree stage (run port-split-1).
- Four causes of the flow's disagreement with sign-off are fixed: the cell Liberty that the flow reads, setup on
  `scan_en` paths, derates and input slew in the partition's views. The top's finish stage then reads +0.277 ns
  setup and +0.072 ns hold at sign-off's +0.27665 and +0.071559 ns (run correlation-2,
  runs/timing-correlation.rst). The tolerance, 35 ps, is derived there; with the clock slew measured
  (run correlation-3) it does not hold (see Open).
- No file of the repository names a path of this machine. `make signoff` runs in a checkout placed beside the
  signed-off limits, as `signoff help project` (section lock) describes.
- `make handoff` collected all 44 views of both levels from both builds and read each back: abstracts in OpenROAD,
  Liberty in OpenSTA, netlists linked, the SPEF of each corner onto them with every net that has a driver and a
  load annotated, both SDC modes, GDS in KLayout (run handoff-1 on make-signoff-5's builds, runs/handoff-1.rst);
  its manifest is runs/handoff-manifest.make-signoff-5.csv and its ECO counts runs/eco-changes.make-signoff-5.txt.
- Flat timing of the hierarchy, the IR sum, the scan flush of all 22 chains, the four-state runs, the channels and
  the hold-buffer shares pass (run make-signoff-5).
- The three interface cases that the model refused are settled: a keep fault in a header beat, both carriers on
  one eAxC ID, and symbol strobes around a reset (*Interface of Cuckfield-FTA*, run interface-cases-1). The frozen
  RTL handles each safely; the directed partition runs compare it with the model at `LANES` 1 and 2 with 0
  mismatches, and fail on each of four wrong model rules. The `hold_room` assertion in `rx_parse` holds only after
  a reset, fires on an overrun after reset, and leaves the synthesized netlist unchanged (run interface-cases-1).
- CI: `make ci` passed 18 of 18 steps at commit bada318 in a clean clone with an empty HOME, in about 15 minutes
  (run ci-9, runs/ci-9.rst; ci-8 at da26ae3 and a run at 4df4bcb the same).
- The project's own checks (utilization, channel widths, hold-buffer share, the SRAM clock lead, the strict
  antenna check and the Murphi models) were each seen to fail on a planted bad input, and the unit tests of the
  repair stage's antenna-gate procs on a mutated proc.

Open:

- No whole `make signoff` has passed at one commit. Run make-signoff-8's pass 4 (2fa5b12) was running when
  this was written; its record gives each pass and its state (runs/make-signoff-8.rst).
- The partition's ECO misses setup on `scan_en` at the RC corners: -0.036 ns after its second round in the flow
  (+0.121 ns without `scan_en`; make-signoff-8, pass 4). On the frozen database under the updated kit, `scan_en`
  to `u_queue.entry_data[968]/SCE` reads -0.111 ns, through a tree that ends in four `sg13g2_buf_1` fanout
  buffers in a row. After the second round's repair, the worst path runs from `scan_en` to the clock gates'
  `SCE` through nine `sg13g2_buf_16` buffers of fanout 1 or 2 in series (1.13 ns). The ECO's sign-off in pass 1 passed only because it was timed at
  nominal RC. Not yet fixed.
- The partition's route stage releases only the nets of cells whose place or master changed, so a pin swap there
  would leave an open as it did in the top's repair. make-signoff-8's partition swapped no pins in that stage
  (its `7_route` log has no `RSZ-0043`). The fix (branch h/port-swaps, 5b05fd6) reruns every partition stage and
  waits for after release 1.0.
- The Liberty views lump the partition's clock net into its `clk` pin, so the top's clock reaches the pins 16 to
  19 ps late at slow against flat timing; setup at slow into the partitions, and from the top's inputs through
  them, is up to 23.9 and 25.7 ps optimistic, over the 12.5 ps tolerance (run views-2). An effective pin
  capacitance made it worse. *Integration notes*, section Views, gives the guard band to add; `make view-boundary`
  fails on these paths. The ECO builds' hand-off views were written once to try the make path, not compared, and
  a whole `make handoff` on the new views has not run. On the 1f1a9c6 proof run the views were written but not
  compared: its top has two open nets (`_06512_`, `net1351`; sign-off's routing and LVS fail), which stop flat
  timing (run views-3). On the same run (make-signoff-8) after its top repair was mended (bd893f3), every hold
  path is within the tolerance (worst 8.8 ps) and setup at slow is up to 17.8 ps optimistic into the partitions
  and 20.5 ps from `scan_in`, inside the guard bands; the clock pins are 8.2 to 10.6 ps late at slow (run
  views-4). Its ECO views were not compared.
- Timing correlation: the flow and sign-off of the top agree within 5 ps on every crossing path (0.158 ns before
  the SDC was read again after the SPEFs; the 5 ps is the reference register that three corners pick) and
  within 1 ps on its own paths (run correlation-3, on make-signoff-7). The clock slew at the partitions' `clk`
  pins is 0.1855 to 0.2517 ns at slow, not the 0.07 ns assumed; the hand-off views now take it from their tables
  (run views-2), while the flow's views, which the top's build reads, are still timed from a step and keep the
  double derate. The port budgets' reference registers of sign-off and flat timing are 0.129 ns apart (flat
  timing picks one inside a partition, sign-off one of the top).
- The top's ECO at the RC corners: redone on make-signoff-7's frozen top with a 0 ns setup margin it ended at
  -0.091 ns, since its route lost 0.118 ns on the counter path against the placement estimate (run eco-top-rc-1);
  with the partition's 0.12 ns margin it ended at +0.092 ns, and sign-off's `slack` group passed at +0.092052 ns
  setup and +0.047095 ns hold (run eco-top-rc-2; the other groups were not run). Not yet built in a proof run.
- `signoff run --release` has not been run; runs/signoff.csv, the excerpts, the pictures, the manifest and the ECO
  counts are make-signoff-5's, and release 1.0 is not made.
- The directed interface runs are RTL runs only; gatesim was not run on the new top bench start.
- Placed cells are 111,222 against the estimate of about 77,000 (run make-signoff-5); the netlists alone hold
  65,941.

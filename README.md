# Cuckfield-FTA

Cuckfield-FTA is the four-port eCPRI fronthaul time aligner of a DAS head-end chip. Each port takes one MAC's
eCPRI stream (AXI4-Stream, 64 bits), checks each packet's sequence and timing window, packs its 9-bit
block-floating-point PRBs into records in four 512x64 SRAM banks, and releases each antenna-carrier's 1,272
resource elements to the OFDM modulator at every symbol strobe of an absolute time grid, with a 16-bit gain.
It is built for IHP SG13G2 at 117.5 MHz as one top, `fta_top`, with four hardened port partitions, `fta_port`,
and 18 SRAMs.

![Routed partition fta_port, run port-route-4](runs/pictures/port-route-4.png)

The picture is the routed partition of run port-route-4 (`make pictures-route-port`, scripts/layout_picture.tcl),
north up: the four banks on the south edge with their pin channel, the logic above them.

**State: both levels end SIGNOFF PASS; the project's strict antenna check of the merged top fails.** The
partition `fta_port` ends SIGNOFF PASS, rebuilt from an empty build folder with the figures of run port-route-4,
and so does its ECO build under the updated kit (run make-signoff-3). The top `fta_top`, routed on the
partition's final views (run top-route-6, commit c94ce6c), ends `SIGNOFF PASS fta_top: 30 passed` in a sign-off
run with `--record` (run top-record-1, at commit 4b50b32; the figures it recorded in runs/signoff.csv landed at
commit 44a894a): setup +0.33211 ns at slow, hold +0.069554 ns at fast, DRC, LVS and IR clean. The same top's
sign-off inside run make-signoff-3 had passed 29 checks and failed only on a stale pending row and an unrecorded
figure set. Open: the strict antenna check of the merged GDS finds 69 nets over a ratio of 220 at the outer
partitions' north inputs. The top's ECO build under the updated kit ends `SIGNOFF PASS fta_top-eco: 31 passed`
(run top-eco-record-1, with `--record`, commit f02f434): setup +0.50044 ns, hold +0.055038 ns.

![Routed top fta_top, run top-route-6](doc/pictures/fta_top_routed.png)

The routed top of run top-route-6 (`make picture-top-routed`), north up: `u_port3` and `u_port2` above the band,
`u_port1` and `u_port0` below it; the counter SRAMs at the band's east end, their pin channel filled by the
counters' logic.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| first element after the strobe | at most 11 cycles, same for every symbol | 10 cycles, spread 0 | partition bench in signoff, run port-route-4 |
| last element after the strobe | at most 1,300 cycles | 1,281 cycles | same |
| ingress | one beat per cycle | 0 stall cycles on every port | partition and top benches, RTL 88fccc6 |
| partition setup at slow, 8.51 ns | slack at least 0 | +0.054 ns | signoff, run port-route-4 |
| partition hold at every corner | slack at least 0 | +0.086 ns (fast) | same |
| partition DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna nets | same |
| partition static IR drop | at most 1.5% | 0.110% | same |
| partition starting utilization | 56% | 55.97% | run port-placed-1 |
| partition hold buffers | under 8% of cell area | 4.17% (1,215 cells) | runs port-route-4 and make-signoff-3 |
| SRAM clock lead over its bank | at least 0.9 ns at slow | 1.638 to 1.667 ns | run port-route-4 |
| top setup at slow, 8.51 ns | slack at least 0 | +0.332 ns (func; shift +7.587 ns at 40 ns) | signoff, runs make-signoff-3 and top-record-1 (top-route-6) |
| top hold at every corner | slack at least 0 | +0.070 ns at fast (func and shift) | same |
| top DRC, LVS, antennas | clean | DRC 3 of 3 items, LVS 11 of 11, antenna 1 of 1 | signoff, run make-signoff-3 |
| channels between partitions | at most 40 um | 37.80 um | `make measure-channels`, run make-signoff-3 |
| top hold buffers | under 8% of cell area | 1.04% (265 cells, 4,327 of 416,564 um2) | `make hold-buffers`, run make-signoff-3 |
| top IR drop, and the sum of both levels | 1.5% and 3% | top 0.186% VDD, 0.286% VSS; sums 0.267% and 0.396% | signoff and `make ir-sum`, run make-signoff-3 |
| partition size | about 17,000 cells | 13,133 logic cells | runs/lanes-choice.rst |
| top size | about 9,000 cells of its own | 14,041 cells (13,238 without buffers) | runs/top-place-2.rst |
| ECO: banned instances | 0 | 919 to 0 in the partition; 1,055 to 0 in the top | runs port-eco-5 and make-signoff-3 |
| ECO partition timing under the updated kit | slack at least 0 | setup +0.057 ns, hold +0.104 ns | signoff of the ECO build, run port-eco-5 |
| ECO top timing under the updated kit | slack at least 0 | setup +0.500 ns, hold +0.055 ns | signoff of the ECO build, run top-eco-record-1 |

`LANES` is 1. It was set once, at the partition's first synthesis, which gave 17,544 logic cells at `LANES` = 1
and 19,838 at `LANES` = 2; 1 came nearer the estimate of 17,000 (runs/lanes-choice.rst). The flow then moved to
yosys's own abc script, which gives 13,133 cells, so the partition is 3,867 cells under its estimate. The top is
5,041 cells over its estimate of 9,000, most of it in the event counters' pre-counters (6,585 cells); nothing was
added or cut to meet either figure.

## Build and test

The project needs the machine's installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3.11 with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

The test command is `make ci`; CI runs it through `.ci/run`, which installs pytest from the distribution's package
if it is missing and names the Python that has the klayout module. It runs the model's unit tests, the function
checks of both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the partition's flow through
global placement, `signoff run --early` on both levels, the floorplan checks and their planted faults, the strict
antenna check's drawn faults, and ends with a line `N passed, N failed`. It passed, 12 of 12 steps (738 s of steps),
in a clean clone with an empty HOME and a bare PATH at commit 266e0af, as it had at da59b11. At commit 86722b5 it had failed one step,
`early-top`: the top's shift SDC bounded `rst_n` at 40 ns, over the locked 8.5 ns limit on an asynchronous input
(fixed at d49f0bd, where shift mode holds `rst_n` at 1).

`make signoff` rebuilds every level from a clean checkout to GDS, the ECO builds, runs the command on each and the
project's own checks, and collects the hand-off views (`make handoff`). The partition is built first; then the
partition's sign-off chain and the top's chain run side by side; the steps that read both levels come last. Each
step's verdict goes to build/signoff_steps.txt and its output to build/signoff_logs. It takes hours and runs
outside CI. `make excerpts` then writes short excerpts of both levels' reports into runs/excerpts.
`make help` lists every target. The main ones:

| target | does |
|---|---|
| `make synth-port`, `floorplan-port`, `place-port`, `cts-port` | the partition's flow stage by stage, into build/flow/fta_port |
| `make route-port`, `finish-port`, `signoff-port` | the partition's routing, final views and GDS, and its whole sign-off |
| `make synth-top`, `floorplan-top`, `place-top`, `cts-top`, `route-top`, `finish-top`, `signoff-top` | the same for the top, on the partition's views |
| `make flat-timing` | the whole design timed flat in OpenSTA from both levels' netlists and parasitics |
| `make eco-kit`, `eco-port`, `eco-top`, `signoff-eco-port`, `signoff-eco-top` | the late kit update and its ECO builds |
| `make cases-port`, `cases-top` | the benches' case files from the Python model |
| `make model` | the Murphi models of the ring protocol (needs the Debian package rumur) |
| `make dft-checks` | scan flush of every chain and four-state runs on the netlists |

A stage reruns when the content of its inputs changes, not their dates. build/ may be a link to a folder elsewhere.

## Documents

- doc/spec.rst: the specification, with the floorplan, clocking, budgets and verification plan.
- doc/interface.rst: ports, frames, registers and counters, as verified.
- doc/design_review.rst: the review's findings and the test or run of each.
- doc/constraints.rst: the constraints of both levels and the partition's port budgets.
- doc/record_queue.rst: the record queue's sizing.
- doc/verification.rst: the scan shift and four-state checks.
- doc/eco.rst: the late kit update and how the ECO applies it.
- doc/integration.rst: notes for chip integration.
- runs/: the table of runs (runs/index.csv), signoff's recorded figures (runs/signoff.csv), a record of each
  run that decided something, and report excerpts of the last make signoff (runs/excerpts, by `make excerpts`).

## Closed and open

RTL freeze: the RTL is frozen at commit 88fccc6. Outlines: the partition is 2,154.72 x 861.84 um at a starting
utilization of 55.97% (run port-placed-1); the top's die is 2,229.60 x 3,953.88 um (run top-cts-1, unchanged in
run top-route-6). The figures below come from run make-signoff-3 (commit c94ce6c, build folder empty at the start
of the day) unless a line names another run.

Closed:

- The partition `fta_port` ends `SIGNOFF PASS fta_port: 30 passed`, rebuilt from an empty build folder: setup
  +0.053769 ns at slow, hold +0.085954 ns at fast, the figures of run port-route-4. Its strict antenna check passes
  (0 nets over 200) and each SRAM's clock leads its bank by 1.540 ns or more at slow.
- The partition's ECO build ends `SIGNOFF PASS fta_port-eco: 32 passed`, with none of the 5 banned cells among
  89,295 instances.
- The top's ECO build swapped its 1,055 banned instances (419 `sg13g2_xor2_1`, 636 `sg13g2_xnor2_1`) and ends
  `SIGNOFF PASS fta_top-eco: 31 passed` (run top-eco-record-1, with `--record`): setup +0.50044 ns, hold
  +0.055038 ns under the updated kit, DRC 3 of 3 items, LVS 11 of 11. Its sign-off inside run make-signoff-3 had
  failed only `crossings`, on a shift-mode entry for `rst_n` left in its configuration (dropped at f02f434), and
  `record`. The hand-off step collected every view of both levels from both builds, 0 missing.
- The top `fta_top` ends `SIGNOFF PASS fta_top: 30 passed` (run top-record-1, with `--record`): setup +0.33211 ns
  at slow, hold +0.069554 ns at fast, 129.57 mW, 422,808 um2 of cells, DRC 3 of 3 items, LVS 11 of 11.
- The top `fta_top`, built on the partition's final views (run top-route-6, second build): 0 overflow at global
  route, 0 router faults after detailed route (1,538 s), setup +0.160 ns and hold +0.050 ns on the flow's
  extraction; 19,026 cells. Its sign-off passes 29 checks, DRC (3 of 3 items), LVS (11 of 11), IR, electrical,
  crossings, clocks, gate-level simulation, coverage, mutants, levels and goals among them, with setup +0.33211
  ns at slow and hold +0.069554 ns at fast (figures of that run).
- The SRAM pin channel of the top is open to the counters' logic (commit 118b355): 624 cells stand in it, and the
  routed top's worst setup on extracted wires went from -2.055 ns (run top-route-5) to +0.174 ns before repair.
- Flat timing of the whole design from both levels' sign-off netlists and parasitics (`make flat-timing`, run
  make-signoff-3): setup +0.160 ns at slow, hold +0.139 ns at slow and +0.050 ns at fast, 0 failing endpoints
  inside the partitions, in the top or across their edges (runs/excerpts/fta_top/measure_flat-timing.txt).
- The IR drops of both levels add to 0.267% on VDD and 0.396% on VSS, under 3% (`make ir-sum`); the plain
  channels are 37.80 um; hold buffers are 1.04% of the top's cell area and 4.17% of the partition's; every scan
  chain of both levels flushes and no control output is unknown after reset (`make dft-checks`), all in run
  make-signoff-3.
- CI passes 12 of 12 steps at commit 266e0af.
- Every run of both level benches passes; coverage and mutants pass at both levels.
- The project's own checks: every scan chain flushes and no control output is unknown after reset at both levels
  (run dft-1); utilization, channel widths, hold-buffer share, the SRAM clock lead and the Murphi models, each
  seen to fail on a planted bad input.

Open:

- The top's sign-off inside run make-signoff-3 ended `SIGNOFF FAIL fta_top (not signed off): 29 passed; failed:
  slack; open: record`: the pending row `fta_top:slack` still stood with nothing failing under it (dropped at
  commit 0a31cef as that run began; the run had read the list already), and runs/signoff.csv had no fta_top
  rows. Run top-record-1 on the same top then ended SIGNOFF PASS and recorded them; the next `make signoff` is
  the first to compare the top against recorded figures.
- The top's repair stage leaves 4 router markers, TopMetal1 shorts to the first supply straps of `u_port1` named
  on nets of `g_edge[0]`; sign-off's DRC and LVS pass on the same layout, and the cause in the router was not
  found.
- `make signoff` from the last commit has not run: run make-signoff-3 (commit c94ce6c) listed 3 of 16 steps
  failing, two of them on configuration since fixed (the pending row, the ECO crossing entry) and one on the
  strict antenna check (next item).
- The strict antenna check of the merged top GDS fails (run make-signoff-3, `make antenna-strict-top`, 1,316 s):
  69 nets over a ratio of 220, worst 2,680.7 on the Metal4 to TopMetal2 cumulative rules, all at gates inside
  `u_port0` and `u_port3` just within their north edges. These are the outer partitions' north inputs, which
  have no antenna diode at the pin because their channels' rows have no supply rails (runs/top-groute-2.rst, run
  H); sign-off's own antenna check, which reads the partition as an abstract, passes.
- The top's placement, global route and repair stages read the partition's views from build/flow/fta_top/partition
  only after `make views-port`; before this day's fix (commit c94ce6c) `make signoff` built its top on the
  abstract (runs make-signoff-1 and make-signoff-2).

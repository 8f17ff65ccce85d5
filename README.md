# Cuckfield-FTA

Cuckfield-FTA is the four-port eCPRI fronthaul time aligner of a DAS head-end chip. Each port takes one MAC's
eCPRI stream (AXI4-Stream, 64 bits), checks each packet's sequence and timing window, packs its 9-bit
block-floating-point PRBs into records in four 512x64 SRAM banks, and releases each antenna-carrier's 1,272
resource elements to the OFDM modulator at every symbol strobe of an absolute time grid, with a 16-bit gain.
It is built for IHP SG13G2 at 117.5 MHz as one top, `fta_top`, with four hardened port partitions, `fta_port`,
and 18 SRAMs.

![Routed partition fta_port, run port-limits-1](runs/pictures/port-limits-1.png)

The picture is the routed partition of run port-limits-1 (`make pictures-route-port`, scripts/layout_picture.tcl),
north up: the four banks on the south edge with their pin channel, the logic above them.

**State: not signed off from the last commit.** Run make-signoff-4 (`make signoff` in a clean clone at commit
f969347, empty build folder) rebuilt both levels and listed 6 of 16 steps failing, for three faults. The first has
a fix that a follow-up run shows; the second a fix whose strict check passes but whose sign-off fails on 2 other nets; the third none:

1. One register output of the partition, `g_bank[2].u_bank.dout_valid`, carried 309.5 fF against its 300 fF
   limit at slow: the partition's sign-off failed `electrical`, the top's failed `levels` on it, and the
   partition's ECO build inherited it. Fixed at b3661ab by a limit stage on the routed database (7_3_limits).
   Run port-limits-1: `SIGNOFF PASS fta_port: 29 passed`, setup +0.084878 ns, hold +0.079354 ns.
2. The strict antenna check of the merged top found 1 net over a ratio of 220 (239.0), at a gate inside the
   lower counter SRAM. The 69 nets at the outer partitions' north inputs of run make-signoff-3 are gone
   (the partition's input diodes of commit f969347). Commit e3fe780 put a diode beside each SRAM clock pin.
   Run top-limits-1 (that fix, on the partition of port-limits-1): `SIGNOFF PASS fta_top: 30 passed`, setup
   +0.29776 ns, hold +0.071509 ns; but the strict check still finds 1 net over 220 (241.9) at the same gate, so
   its net is not `sram_clk` but, by elimination, `net3070` to the SRAM's `A_MEN` pin. Commit db016f6 puts a
   diode beside every SRAM input driven by logic (88). Run top-limits-2 (db016f6, same partition): `ANTENNA_STRICT
   PASS: no net over a ratio of 220`, worst 200.2; but its sign-off ends `SIGNOFF FAIL fta_top: 29 passed;
   failed: antenna` on 2 nets into repair wire buffers (ratios 489.47 and 347.10 on Metal3, at most 200).
3. The top's ECO build stopped in its second round (OpenROAD RSZ-0074 in `repair_timing`). Not fixed.

![Routed top fta_top, run top-limits-1](doc/pictures/fta_top_routed.png)

The routed top of run top-limits-1 (`make picture-top-routed`), north up: `u_port3` and `u_port2` above the band,
`u_port1` and `u_port0` below it; the counter SRAMs at the band's east end, their pin channel filled by the
counters' logic.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| first element after the strobe | at most 11 cycles, same for every symbol | 10 cycles, spread 0 | partition bench in signoff, run port-limits-1 |
| last element after the strobe | at most 1,300 cycles | 1,281 cycles | same |
| ingress | one beat per cycle | 0 stall cycles on every port | partition and top benches, RTL 88fccc6 |
| partition setup at slow, 8.51 ns | slack at least 0 | +0.085 ns | signoff, run port-limits-1 |
| partition hold at every corner | slack at least 0 | +0.079 ns (fast) | same |
| partition DRC, LVS, antennas | clean | DRC 3 of 3 items, LVS 10 of 10, antenna 1 of 1; strict check 0 nets over 200 | signoff, run port-limits-1; `make antenna-strict-port`, run make-signoff-4 |
| partition static IR drop | at most 1.5% | VDD 0.080%, VSS 0.115% | signoff, run port-limits-1 |
| partition starting utilization | 56% | 55.97% | run port-placed-1 |
| partition hold buffers | under 8% of cell area | 4.23% (1,231 cells) | `make hold-buffers`, run make-signoff-4 |
| SRAM clock lead over its bank | at least 0.9 ns at slow | 1.658 to 1.680 ns | `make measure-clock-port` on the final database, run make-signoff-4 |
| top setup at slow, 8.51 ns | slack at least 0 | +0.298 ns (func; shift at 40 ns) | signoff, run top-limits-1 |
| top hold at every corner | slack at least 0 | +0.072 ns at fast | same |
| top DRC, LVS, antennas | clean; strict antenna ratio at most 220 | DRC 3 of 3 items, LVS 11 of 11, antenna 1 of 1; strict check 1 net over 220 (241.9) | signoff and `make antenna-strict-top`, run top-limits-1 |
| channels between partitions | at most 40 um | 37.80 um | `make measure-channels`, run make-signoff-4 |
| top hold buffers | under 8% of cell area | 1.05% (268 cells, 4,376 of 416,731 um2) | `make hold-buffers`, run make-signoff-4 |
| top IR drop, and the sum of both levels | 1.5% and 3% | top 0.185% VDD, 0.286% VSS; sums 0.265% and 0.401% | `make ir-sum`, run make-signoff-4 |
| partition size | about 17,000 cells | 13,133 logic cells | runs/lanes-choice.rst |
| top size | about 9,000 cells of its own | 14,041 cells (13,238 without buffers) | runs/top-place-2.rst |
| ECO: banned instances | 0 | partition 919 to 0 (of 89,434 instances); top 1,055 to 0 in its first round | run make-signoff-4 |
| ECO partition timing under the updated kit | slack at least 0 | setup +0.070 ns, hold +0.097 ns; electrical failed on the pin of item 1 above | signoff of the ECO build, run make-signoff-4 |
| ECO top timing under the updated kit | slack at least 0 | no result on the current top: its ECO stopped (item 3 above); +0.500 ns and +0.055 ns on the previous top | run make-signoff-4; run top-eco-record-1 |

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
antenna check's drawn faults, and ends with a line `N passed, N failed`. It passed, 12 of 12 steps, in a clean clone with an empty HOME and a bare PATH at commit e3fe780 (1,052 s of
steps) and at a56d9fd (808 s). At commit e30d882 it had failed after 6 s on a Debian 13 machine: the distribution's python3-pytest
serves only /usr/bin/python3, not the python3 on PATH; since 9010203 `.ci/run` then installs pytest with pip.

`make signoff` rebuilds every level from a clean checkout to GDS, the ECO builds, runs the command on each and the
project's own checks, and collects the hand-off views (`make handoff`). The partition is built first; then the
partition's sign-off chain and the top's chain run side by side; the steps that read both levels come last. Each
step's verdict goes to build/signoff_steps.txt and its output to build/signoff_logs. It takes hours and runs
outside CI. Run it in a checkout that lies beside the lock: in a clone elsewhere (run make-signoff-4) every
sign-off reports `N/A lock`, and `signoff lock` must be run from the main checkout instead. `make excerpts` then writes short excerpts of both levels' reports into runs/excerpts.
`make help` lists every target. The main ones:

| target | does |
|---|---|
| `make synth-port`, `floorplan-port`, `place-port`, `cts-port` | the partition's flow stage by stage, into build/flow/fta_port |
| `make route-port`, `limits-port`, `finish-port`, `signoff-port` | the partition's routing, the last slew and capacitance repair on its extracted wires, final views and GDS, and its whole sign-off |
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
utilization of 55.97% (run port-placed-1); the top's die is 2,229.60 x 3,953.88 um (run top-cts-1, unchanged
since). The figures below come from run make-signoff-4 (commit f969347, a clean clone with an empty build
folder) and its follow-up runs port-limits-1 (commit b3661ab) and top-limits-1 (commit e3fe780), as each line
names. Records: runs/make-signoff-4.rst.

Closed:

- The partition with its limit stage ends `SIGNOFF PASS fta_port: 29 passed` (run port-limits-1): setup
  +0.084878 ns at slow, hold +0.079354 ns at fast, electrical 19 of 19, DRC 3 of 3 items, LVS 10 of 10. The
  lock was not compared there (a clone); `signoff lock` from the main checkout at e3fe780: `LOCK PASS`.
- The partition's input diodes (commit f969347) cleared the 69 nets that the strict antenna check of the top
  had found at the outer partitions' north inputs (run make-signoff-3): run make-signoff-4 finds none there.
  The partition's own strict check passes (0 nets over 200).
- Run make-signoff-4 passed: flat timing (setup +0.088 ns, hold +0.153 ns at slow and +0.043 ns at fast, 0
  failing endpoints inside, in the top and across), the IR sum (0.265% VDD, 0.401% VSS), scan flush of all 22
  chains and the four-state runs, channels of 37.80 um, hold buffers 1.05% of the top's cell area and 4.23% of
  the partition's, each SRAM's clock lead of 1.658 ns or more at slow.
- The top of run make-signoff-4 passes every sign-off check but `levels`, which failed only because the
  partition's sign-off had failed: setup +0.32684 ns, hold +0.071955 ns, DRC 3 of 3 items, LVS 11 of 11, record
  16 of 16 (within 2% of runs/signoff.csv).
- The top on that partition's views ends `SIGNOFF PASS fta_top: 30 passed` (run top-limits-1, commit e3fe780):
  setup +0.29776 ns at slow, hold +0.071509 ns at fast, DRC 3 of 3 items, LVS 11 of 11, levels 1 of 1, record
  16 of 16; flat timing setup +0.112 ns, hold +0.043 ns at fast, 0 failing endpoints; hold buffers 1.18%.
- CI passes 12 of 12 steps at commit a56d9fd (and at e3fe780).
- Every run of both level benches passes; coverage and mutants pass at both levels.
- The project's own checks: utilization, channel widths, hold-buffer share, the SRAM clock lead, the strict
  antenna check and the Murphi models, each seen to fail on a planted bad input.

Open:

- No `make signoff` from the last commit has passed. Run make-signoff-4 (f969347) listed 6 of 16 steps failing:
  `signoff-port` and `signoff-eco-port` (electrical, one pin at 309.5 fF against 300 fF), `signoff-top`
  (`levels`, from the partition), `antenna-strict-top` (1 net at 239.0 against 220), `signoff-eco-top` and
  `handoff` (the top's ECO build stopped). The fixes of b3661ab, e3fe780 and db016f6 have run only in the follow-up
  runs above, not inside a `make signoff`.
- The strict antenna check of the top failed on 1 net (241.9 against 220, run top-limits-1), at a gate inside the
  lower counter SRAM, found by elimination to be on `net3070` (pin `A_MEN`). With the 88 SRAM input diodes of
  commit db016f6 it passes (run top-limits-2, worst 200.2), but that top's sign-off fails its own antenna check on 2 nets
  into repair wire buffers (489.47 and 347.10 on Metal3, at most 200); setup +0.27665 ns, hold +0.071559 ns and
  every other check pass. Not yet looked into.
- The top's ECO build stops in its second round: `[ERROR RSZ-0074] Failed to build tree from global routes for
  pin 'fanout1328/X' and net 'net1327' ... found route to 1 pins, expected 4`, in `repair_timing` after
  `repair_design` (run make-signoff-4; the first round had swapped all 1,055 banned instances, 0 router faults,
  flow setup -0.361 ns under the updated kit). Three changes were tried in a scratch copy of that round: repair
  without buffering, the global routes renewed after `repair_design`, and a full global route of every net
  before the incremental mode. All three stopped on the same net at the same point, and none landed. The net's
  database holds a wire and 12 guides for its 4 loads.
- The top's repair stage leaves router markers that sign-off's DRC and LVS do not see: 2 in run make-signoff-4
  (4 in run top-route-6, 0 in run top-limits-1), TopMetal1 shorts to the first supply straps of `u_port1`, named on `g_edge[0]` nets
  whose own TopMetal1 wires lie elsewhere (for example x 874.12 um against a marker at x 85.52 um). Cause not
  found.
- The flow's own figures after the top's repair list 37 pins over its slew and capacitance limits (run
  make-signoff-4); the flow's slew limit is 1.0 ns in place of the kit's 2.5 ns (flow/fta_top/setup.tcl).
  Sign-off's electrical check of the top passes.

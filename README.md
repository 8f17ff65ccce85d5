# Cuckfield-FTA

Cuckfield-FTA is the four-port eCPRI fronthaul time aligner of a DAS head-end chip. Each port takes one MAC's
eCPRI stream (AXI4-Stream, 64 bits), checks each packet's sequence and timing window, packs its 9-bit
block-floating-point PRBs into records in four 512x64 SRAM banks, and releases each antenna-carrier's 1,272
resource elements to the OFDM modulator at every symbol strobe of an absolute time grid, with a 16-bit gain.
It is built for IHP SG13G2 at 117.5 MHz as one top, `fta_top`, with four hardened port partitions, `fta_port`,
and 18 SRAMs. A late kit update (five banned cells, 12% more wire capacitance) is absorbed by an ECO of each level.

![Routed partition fta_port of run make-signoff-12](runs/pictures/fta_port_routed.make-signoff-12.png)

The routed partition `fta_port`, supplies hidden, north up, drawn by scripts/layout_picture.tcl as `make
pictures-route-port` draws it, from run make-signoff-12's final database. Run make-signoff-13 (commit d3a2011) built
the same file (md5 33015110), and the same top (md5 4f6d718e), whose merged GDS is
doc/pictures/fta_top_gds.make-signoff-12.png. The outline (2,154.72 x 861.84 um), pins and floorplan are release
1.1's.

## State of main

Main carries release 1.2's clock gating and the repairs below. None of it is released yet.

1. The RMA agent reads Read/Write from bits 7:4 and Req/Resp from bits 3:0 of byte h+5, as eCPRI V2.0 section
   3.2.4.5 has them, and builds its responses the same way.
2. An RMA request's message ends at its payload size: padding is never write data, and a write whose data ends
   before *L* bytes gets a Failure and writes nothing.
3. The grid bus names the next strobe from the cycle after a strobe, so a packet for the symbol after *N* is
   accepted from that cycle on.
4. A strobe drops every record of its ring half still in flight (in the realigner or the write queue), counts
   it as a late record, and the release reads a record cut by the strobe as zeros.
5. The grid runs on through an epoch load and applies it at one quiet sample: a load of the grid's own time
   changes no strobe, and a step loses only the symbols whose strobe points it passes over.
6. No assertion fires from the start of a scan shift to the reset after it.
7. The top's `shift` mode leaves `scan_en` free, so sign-off times its paths at 40 ns against its 12.0 ns
   budget (doc/constraints.rst).

Each has a test in tests/ that failed on the RTL before its repair (runs ring-late-1 and scan-assert-1, and the
commit messages). The interface note and the specification say what the repaired design does.

The repaired design is built by the flow of commit d3a2011 in run make-signoff-13 (runs/make-signoff-13.rst):
`make signoff SIGNOFF_RECORD=1` from an empty build. The flow puts a diode beside every input of a hardened block
(SRAM or partition) that logic drives and beside every gate that one drives, at both levels and again after each
repair (flow/lib/diodes.tcl). The partition's limits stage also sizes for setup and for registers clocked more than
0.40 ns after the mean, on the final extraction. The ECO keeps every cell with a clock pin on its master, so that
no clock net is routed again (flow/lib/eco.tcl), and `make eco-clock-nets` compares each level's clock nets with
the frozen build's. Its four sign-offs:

- `fta_port`: `SIGNOFF PASS fta_port: 29 passed`.
- `fta_top`: `SIGNOFF PASS fta_top: 30 passed`.
- `fta_port-eco`: `SIGNOFF PASS fta_port-eco: 31 passed`.
- `fta_top-eco`: `SIGNOFF PASS fta_top-eco: 31 passed`.

The project's strict antenna check passes on the GDS of all four builds: no net over 200 in the partition's, one
at 202.4 in the frozen top's and two at 202.4 in the ECO top's, under the 220 that may stand. Release 1.2's cell
area target for the top is missed, so `make signoff` ends with 1 of 24 steps failed (see Open).

## Releases

- **Release 1.2** (power: clock gating where registers idle, a leaner clock tree) is not yet released. It is
  named when `make signoff SIGNOFF_RECORD=1` at one commit and `make release` there give four SIGNOFF PASS. Run
  make-signoff-13 (commit d3a2011) gives four. runs/signoff.csv holds its four runs' figures, committed alone after
  it. `make release` has not run, and release 1.2's own cell area target for the top is missed.
- **Release 1.1 is commit 698befb**: four SIGNOFF PASS in run release-2 (runs/release-2.rst), built by run
  make-signoff-10.
- **Release 1.0 is commit 71a5845**: four SIGNOFF PASS in run release-1 (runs/release-1.rst), built by run
  make-signoff-8.

Each release is rebuilt by `make signoff` in a clone at its commit; its records stay as they were, and a later
release's are new files.

## Targets and results

Main's figures are run make-signoff-13's (sign-off's figures lines and the project's checks, commit d3a2011).
Release 1.1's are run release-2's.

| requirement | target | main (make-signoff-13) | release 1.1 (release-2) |
|---|---|---|---|
| sign-off, frozen design | SIGNOFF PASS at both levels | `fta_port` PASS (29), `fta_top` PASS (30) | PASS, PASS |
| sign-off, ECO builds | SIGNOFF PASS under the same limits | `fta_port-eco` PASS (31), `fta_top-eco` PASS (31) | PASS, PASS |
| latency | first element at most 11 cycles after the strobe, same every symbol | 10 cycles, spread 0 | 10, 0 |
| throughput | last of 1,272 elements within 1,300 cycles | 1,281 cycles | 1,281 |
| ingress | one beat per cycle | 0 stall cycles | 0 |
| setup at slow, 8.51 ns | slack at least 0 | partition +0.035216 ns, top +0.15979 ns; ECO +0.141253, +0.112859 ns | +0.25975, +0.17254 ns |
| hold at every corner | slack at least 0 | partition +0.074271 ns, top +0.047669 ns; ECO +0.088529, +0.043506 ns | +0.093551, +0.051524 ns |
| flat timing of the hierarchy | slack at least 0 | setup +0.160 ns, hold +0.048 ns at fast, 0 failing endpoints | +0.173, +0.052 ns |
| `scan_en` in shift, 40 ns | slack at least 0 | worst listed path from `scan_en` +21.174 ns at slow (frozen top) | not timed |
| transitions at slow | at most 1.0 ns | worst 0.9803 ns (ECO 0.9756 ns), 0 pins over | 0.9740 ns |
| partition starting utilization | 56% | 55.65% (the floorplan stage's metric; outline held) | 55.97% |
| hold buffers | under 8% of cell area per level | partition 3.99% (1,110 cells), top 1.36% (349) | 3.24%, 0.36% |
| static IR drop | under 3% per rail | VDD 0.154%, VSS 0.228% (partition and top added) | 0.243%, 0.365% |
| size | about 17,000 cells a partition, 9,000 in the top | placed 19,754 a partition, 19,313 in the top (synthesised 12,602 and 13,347) | 19,683, 19,220 |
| SRAMs | 18 | 16 in the partitions, 2 in the top | 18 |
| strict antenna, ratio up to 220 may stand | no net over 220 | 0 over 200 in the partition's GDS (frozen and ECO); 1 net at 202.4 in the top's, 2 in its ECO build's | not run |

Release 1.2's own targets (doc/spec.rst, Budgets; `make release-targets`, run make-signoff-13):

| target | main (make-signoff-13) | release 1.1 | met |
|---|---|---|---|
| `fta_port` power at most 24.03 mW | 16.706 mW | 27.314 mW | yes |
| `fta_port-eco` power at most 24.56 mW | 17.198 mW | 27.913 mW | yes |
| `fta_top` power at most 117.91 mW | 75.757 mW | 131.021 mW | yes |
| `fta_top-eco` power at most 120.37 mW | 77.921 mW | 133.751 mW | yes |
| `fta_port` cell area at most 1.1's | 458,528 um2 | 471,964 um2 | yes |
| `fta_top` cell area at most 1.1's | 426,720 um2 | 409,811 um2 | no |

Power is sign-off's `power_mw` at the typical corner on the workload.

## Rebuild

The project needs the machine's installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3.11 with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

1. Clone the repository into the folder where `signoff lock` looks for the signed-off limits (`signoff help
   project`, section lock). In a clone elsewhere every sign-off reports `lock` as not applicable.
2. Let build/ be a folder or a link to one with 10 GB free.
3. Set `PDK_ROOT` (the kit's parent folder), `FLOW_HOME` (OpenROAD-flow-scripts' flow folder) and `PYTHON_EXE` (a
   Python with the klayout module), as `.ci/run` sets them, and `TMPDIR`.
4. `make signoff SIGNOFF_RECORD=1` builds both levels from the RTL to GDS, both ECO builds, runs `signoff` on each
   with `--record`, the project's own checks and the hand-off views. Each step's verdict and seconds go to
   build/signoff_steps.txt and its output to build/signoff_logs. From an empty build it took 3 h 38 min of wall
   time for run make-signoff-13 on 15 cores at the pinned thread counts.
5. Commit runs/signoff.csv, which the four sign-off runs wrote, alone if it changed. `make release` then runs
   `signoff run --release` on the four configurations side by side at that commit (build/release/verdicts.txt).
6. `make excerpts EXCERPTS_DIR=runs/excerpts/name`, `make docs-tables DOCS_RUN=name` and `make docs-picture
   DOCS_PICTURE=doc/pictures/fta_top_gds.name.png` write the report excerpts, the integration notes' tables and
   the picture from that build; `make view-boundary` compares the hand-off views with flat timing; `make
   power-by-class`, `make sram-access-energy`, `make gating-report` and `make report-clock-tree-port` give the
   power records.

A stage reruns when the content of its inputs changes, not their dates. `make help` lists every target. A release
is rebuilt by `make signoff` in a clone at its commit.

## Test

The test command is `make ci`; CI runs it through `.ci/run`, which installs pytest and tclsh if they are missing
and names the Python that has the klayout module. It runs the model's unit tests, the function checks of both
levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the partition's flow through global
placement, `signoff run --early` on both levels, the floorplan checks and their planted faults, the partition's
directed interface runs, the late-record benches of the ring (records held back, rewritten and spread around
their strobe) and the write queue's directed and random runs with their planted faults, the ingress chain's bench
with its planted fault of the top's surviving mutant in `realign`, the clock-gating assertions on their
forced faults, the assertions through a scan shift at both levels, the cycle-for-cycle comparison of the
partition's outputs and SRAM control pins with release 1.1's RTL, the unit benches of the counters, the RMA agent
(nibbles, payload size and padding), the time grid, its reloads and the window sweep around a strobe, the proof
that the three lost resets among the top's surviving mutants change no output, the top
bench from 24 random starts, the flow's diode placement beside the SRAMs on the placed partition, and the planted
faults of the project's own checks, and ends with a line `N passed, N failed`. It passed 35 of 35 at d3a2011, the
flow of run make-signoff-13, in a clean clone with an empty HOME in 2,101 s (run ci-24, beside that run), and at
3773be0 in 1,226 s (run ci-25). The commits after d3a2011 change records and documents, and one comment in
flow/lib/eco.tcl (after which `make eco-faults` passed); those after 3773be0 add a picture script that no stage runs. Release 1.1 passed 19 of 19 at 698befb (run ci-13).

## Documents

- doc/spec.rst: the specification, with the floorplan, clocking and clock gating, budgets and verification plan.
- doc/interface.rst: ports, frames, registers and counters, as verified.
- doc/design_review.rst: the reviews' findings and the test or run of each.
- doc/constraints.rst: the constraints of both levels and the partition's port budgets.
- doc/record_queue.rst: the record queue's sizing.
- doc/verification.rst: the scan shift and four-state checks.
- doc/eco.rst: the late kit update and how the ECO applies it.
- doc/integration.rst: notes for chip integration: views, pins, supplies, clocks, reset, scan, power and the ECO
  build, with tables in doc/generated that `make docs-tables` writes.
- runs/: the table of runs (runs/index.csv), sign-off's recorded figures (runs/signoff.csv), a record of each run
  that decided something (the release runs' records compare each release with the one before), and report
  excerpts of each release's build under runs/excerpts.

## Open

- **Strict antenna at the top**: one net at a ratio of 202.4 (gate at x 393.46 um, y 2,096.57 um) in both top
  builds, and a second at 202.4 in the ECO build (gate at x 1,218.58 um, y 1,831.97 um), run make-signoff-13; under
  the 220 that may stand and over the technology LEF's 200; not traced to their net names.
- **Diode coverage after repairs**: after the first placement, a repair's diode pass counts a gate that a block
  drives as covered while its net holds any diode, since the legaliser puts diodes up to 59 um from their gates in
  the top's band (flow/fta_top/setup.tcl). A gate that a repair moves away from its net's diode keeps none beside
  it; the strict check of the GDS is the test of it.
- **Partition limits stage**: a second round in the same session, for setup alone, changed no cell and routed no
  net, and its extraction read 50 pins over their limits and -0.227 ns (run make-signoff-12, pass 3). Setup and
  late-register sizing now take the first round only; the cause was not traced, and a second round for limit
  pins, as before, may meet the same.
- **`fta_top` cell area** misses release 1.2's target: 426,720 um2 (run make-signoff-13) against release 1.1's
  409,811 um2. Three attempts in run gated-build-1 (best 418,034 um2) and the lean tree of run
  top-clock-tree-trial-1 (398,404 um2, setup -0.019 ns) did not meet it. The 51 gates' branches add about 300
  clock tree cells; the useful skew of the repair stage adds 45 clock buffers and the early-gate balance 57.
- **Slack below release 1.1's**: setup at both levels (partition +0.035216 against +0.25975 ns, top +0.15979
  against +0.17254 ns) and hold at both (partition +0.074271 against +0.093551 ns, top +0.047669 against +0.051524
  ns), run make-signoff-13.
- **Top ECO detours**: round 1 of the top ECO's result reads -0.629 ns at slow, and rounds 2 and 3 repair it to
  +0.113 ns (run make-signoff-13); its worst path was not read. In run eco-top-reserves-1 round 1 routed some
  rerouted counter nets round `u_evcnt.u_bank1`'s SRAM (0.2795 pF on `_09958_/Y`, -6.374 ns). The channel north of that SRAM carries wire on 73% of its Metal3 tracks and 62% of its
  Metal5 tracks in the frozen top (scripts/channel_wire_use.py). Its congestion is not relieved.
- The partition's ECO routes with the kit's 30% reserve on every layer, where the partition's own flow reserves
  65%, 50% and 15%. It signs off, and it was not changed.
- **Hand-off views against flat timing** (`make view-boundary` on run make-signoff-13's build) fail at slow on
  setup into the partitions: the top's views are optimistic by 22.0 ps (frozen) and 30.1 ps (ECO) on `scan_in`,
  9 of 10 paths over the 12.5 ps tolerance, and the partition's by 20.7 and 27.5 ps on `tg_next_tag` and `rst_n`,
  7 of 10 (run make-signoff-11: top 16.4 and 21.4 ps, partition within). Hold at fast and every output path are
  within. The integration notes give chip timing guard bands of 31 ps and 28 ps on those inputs. The views put the
  top's clock at the partitions' `clk` pins 14.7 to 18.9 ps later than flat timing; a clock input buffer at that pin
  is not built, and the rest of the optimism was not traced.
- **ECO register sizing**: the ECO's repairs may not resize a register, latch or clock gate, since that routes its
  clock net again (flow/lib/eco.tcl). A register over its capacitance limit has its net split instead: two at each
  level in run make-signoff-13. The detailed router still moves clock wires beside the ECO's cells: 204 of the top's
  1,359 clock nets and 107 of the partition's 1,318 have other wire, up to 9.1 um longer (`make eco-clock-nets`).
- `make release` has not run on main.
- The sign-off report of the top still lists five survivors of its mutant draw, since neither the draw nor the
  locked bench changed. Two fail the project's unit benches and three are proved to change no output (doc/
  verification.rst, run top-survivors-1).
- The realigner's last-strobe tag check can no longer trigger at the partition's ports since the ring repair (32
  flops). The synthesis front end lost carrier 1's result on an indexed part-select write in tgrid; the mutants
  check caught it and the write is now two fixed halves. It was not reduced to a small case.
- The top's limit repair leaves a net whose driver's half lies on a partition (a band buffer driving the outer
  partition's pin across the inner one): no buffer can stand there.
- The partition's hold repair on global routes stops short of its margin (RSZ-0064); every `make signoff` pass
  reruns all four sign-offs; the transition check cannot run in CI; OpenROAD's antenna repair names diodes from
  the first free `ANTENNA_n`; the directed interface runs are RTL runs only; one VSS feed point of the top lies
  off its strap.
- No ECO or metal patch stands outside the build: the repaired RTL was laid out anew. Trial and probe scripts
  that no stage runs (scripts/trial_*.tcl, scripts/eco_top_round2_probe.tcl, scripts/view_arc_probe.tcl,
  scripts/channel_wire_use.py, scripts/net_picture.tcl) ran at the commits that their run records name.

The history of the runs and of this file's earlier states is runs/history.rst.

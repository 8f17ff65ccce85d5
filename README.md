# Cuckfield-FTA

Cuckfield-FTA is the four-port eCPRI fronthaul time aligner of a DAS head-end chip. Each port takes one MAC's
eCPRI stream (AXI4-Stream, 64 bits), checks each packet's sequence and timing window, packs its 9-bit
block-floating-point PRBs into records in four 512x64 SRAM banks, and releases each antenna-carrier's 1,272
resource elements to the OFDM modulator at every symbol strobe of an absolute time grid, with a 16-bit gain.
It is built for IHP SG13G2 at 117.5 MHz as one top, `fta_top`, with four hardened port partitions, `fta_port`,
and 18 SRAMs. A late kit update (five banned cells, 12% more wire capacitance) is absorbed by an ECO of each level.

## Release 1.1

**Release 1.1 is commit 698befb.** Run make-signoff-10 built and signed off every step of `make signoff
SIGNOFF_RECORD=1` at that commit from an empty build, in one pass: 0 of 19 steps failed, in 2 h 16 min of wall
time on 15 cores (runs/make-signoff-10.rst). Its four sign-offs wrote runs/signoff.csv byte for byte as 698befb
already held it (from commit ec6277e), so nothing was committed before `make release`. Run release-2 (`make
release` at 698befb, runs/release-2.rst) gives, with the lock and the record compared:

- `SIGNOFF PASS fta_port: 30 passed`: setup +0.25975 ns, hold +0.093551 ns.
- `SIGNOFF PASS fta_top: 31 passed`: setup +0.17254 ns, hold +0.051524 ns.
- `SIGNOFF PASS fta_port-eco: 32 passed`: setup +0.088312 ns, hold +0.08389 ns.
- `SIGNOFF PASS fta_top-eco: 32 passed`: setup +0.17396 ns, hold +0.045216 ns.

CI passed 19 of 19 at 698befb (run ci-13). Later commits add records, the integration notes' renewed figures and
tables, two trial scripts, output names for `make excerpts` and `make docs-picture`, and this file; none is an
input of a stage. Release 1.0 stays buildable from
its commit, 71a5845 (section Release 1.0). Release 1.1 keeps 1.0's RTL (88fccc6), outlines, pins and benches.

What changed for 1.1:

- Tie cells are shared: each drives up to 8 loads, the kit's fanout limit, at their centroid, in groups that enter
  no macro and span at most 150 um (flow/lib/ties.tcl, after global placement at both levels).
- The partition's flow holds transitions to 1.0 ns, as the top's does, and so do both ECO builds; placement repairs
  slew with 20% to spare (doc/constraints.rst). `make transitions` checks every pin at slow on sign-off's extracted
  wires; it fails on release 1.0's build, with 1,201 partition pins over (run transitions-fault-1).
- The partition's placement builds `scan_en`'s tree for arrival, with the ECO's procedure (doc/eco.rst, section
  Scan-enable tree).
- The partition's routing stages release the nets of pin-swapped cells, as the top's repair does since 1.0.
- The top's ECO repairs a third time on its second round's routed wires (run eco-top-round3-trial-1).
- The ECO metric `instances_added_scan_tree` counts the buffers that a round added.

Release 1.1 against release 1.0. Cells are scripts/dump_cells.tcl's counts of the final databases
(runs/make-signoff-10-cells, runs/release-1-cells); area, power and slack are runs/signoff.csv of each release
(release-2 and release-1 compared them); transitions are scripts/check_transitions.tcl's (runs/excerpts/
make-signoff-10/transitions, runs/excerpts/transitions-fault-1). The table's rows up to the transitions are
printed by scripts/table_release_compare.py; the run-time rows are from the runs' records.

| figure | 1.1 | 1.0 |
|---|---|---|
| netlist cells, partition | 13,153 | 13,161 |
| clock tree cells, partition | 1,185 | 1,193 |
| port buffers, partition | 330 | 330 |
| repair buffers, partition | 3,320 | 2,791 |
| hold cells, partition | 934 | 719 |
| tie cells, partition | 540 | 3,967 |
| antenna diodes, partition | 221 | 267 |
| **placed cells, partition** | 19,683 | 22,428 |
| netlist cells, top, own | 13,252 | 13,252 |
| clock tree cells, top, own | 1,084 | 1,084 |
| port buffers, top, own | 577 | 577 |
| repair buffers, top, own | 3,011 | 3,018 |
| hold cells, top, own | 89 | 154 |
| tie cells, top, own | 54 | 294 |
| antenna diodes, top, own | 1,153 | 1,149 |
| **placed cells, top, own** | 19,220 | 19,528 |
| tie cells, whole design | 2,214 | 16,162 |
| cell area, `fta_port` (um2) | 471964 | 474625 |
| power, `fta_port` (mW) | 27.3141 | 27.2318 |
| setup slack, `fta_port` (ns) | 0.259746 | 0.023 |
| hold slack, `fta_port` (ns) | 0.093551 | 0.060379 |
| cell area, `fta_top` (um2) | 409811 | 412555 |
| power, `fta_top` (mW) | 131.021 | 130.728 |
| setup slack, `fta_top` (ns) | 0.17254 | 0.138246 |
| hold slack, `fta_top` (ns) | 0.051524 | 0.057151 |
| cell area, `fta_port-eco` (um2) | 479744 | 493043 |
| power, `fta_port-eco` (mW) | 27.9131 | 27.8296 |
| setup slack, `fta_port-eco` (ns) | 0.088312 | 0.117836 |
| hold slack, `fta_port-eco` (ns) | 0.08389 | 0.081707 |
| cell area, `fta_top-eco` (um2) | 412277 | 414670 |
| power, `fta_top-eco` (mW) | 133.751 | 133.467 |
| setup slack, `fta_top-eco` (ns) | 0.173964 | 0.062031 |
| hold slack, `fta_top-eco` (ns) | 0.045216 | 0.048949 |
| worst data transition at slow, partition, frozen (ns) | 0.974 | 2.458 |
| worst data transition at slow, top flat, frozen (ns) | 0.974 | 2.458 |
| worst data transition at slow, partition, ECO (ns) | 0.966 | 2.505 |
| worst data transition at slow, top flat, ECO (ns) | 0.966 | 2.505 |
| `make signoff` from an empty build, wall time | 2 h 16 min (make-signoff-10) | 2 h 01 min (a run at 21dbd29, not a run of this project) |
| `make release`, wall time | 15 min 29 s (release-2) | 24 min 21 s (release-1) |

![Routed top fta_top, merged GDS of the frozen build, run make-signoff-10](doc/pictures/fta_top_gds.make-signoff-10.png)

The merged GDS of the routed frozen top of release 1.1 (run make-signoff-10), drawn by `make docs-picture` without
the top's TopMetal2 straps; north up, `u_port3` and `u_port2` above the shared band, `u_port1` and `u_port0` below
it. The routed partition of the same run is runs/pictures/fta_port_routed.make-signoff-10.png.

### Targets of release 1.1

| target | 1.1 | 1.0 | run | met |
|---|---|---|---|---|
| tie cells in the whole design at most 2,500, none over the fanout limit of 8 | 2,214; largest tie fanout 8 at both levels (`tie_largest_fanout`) | 16,162 | make-signoff-10 | yes |
| no data or clock net over 1.0 ns at slow, either level, frozen or ECO, on sign-off's extraction | 0 pins over in all four builds; worst data 0.974 ns (frozen), 0.966 ns (ECO) | 1,201 / 4,804 / 1,586 / 6,349 pins over | make-signoff-10; transitions-fault-1 | yes |
| the transition check seen to fail on 1.0's partition | fails with 1,201 pins over, worst 2.458 ns | | transitions-fault-1 | yes |
| `cell_area_um2` below 1.0's at both levels | `fta_port` 471,964 um2, `fta_top` 409,811 um2 | 474,625, 412,555 um2 | release-2, release-1 | yes |
| `power_mw` not above 1.0's | `fta_port` 27.314 mW, `fta_top` 131.02 mW | 27.232, 130.73 mW | release-2, release-1 | no |
| setup and hold slack of each sign-off at least 1.0's | 5 of 8 | | release-2, release-1 | no: 3 listed below |
| the size table counts every placed cell, nothing added or cut | 97,952 placed cells (doc/generated/cells.rst) | 109,240 | make-signoff-10 | yes |

Targets that release 1.1 does not meet, each with its path and cause:

- **Power.** `fta_port` takes 27.314 mW against 27.232 mW. In sign-off's instance power the buffers and inverters
  take 2.506 mW against 2.137 mW, the larger drives of the 1.0 ns repairs, while flops and logic take 0.30 mW less
  (run power-compare-1). `fta_top` (131.02 against 130.73 mW) and the ECO builds (27.913 against 27.83 mW, 133.75
  against 133.47 mW) carry the same partitions. Three attempts:
  1. Release 1.1's flow itself, with shared ties and the 1.0 ns limit (run make-signoff-10): 27.314 mW.
  2. `repair_timing -recover_power` on the placed and the routed partition (run power-recover-1): it saves 0.6% of
     OpenSTA's power, but puts 467 and 606 pins over 1.0 ns; the slew repair then takes the saving back (0.006 mW
     left of 0.55 mW). Downsizing cannot recover power while the limit stands.
  3. The placement repair without its 20% slew margin (run power-slew-margin-1): 0.456 mW less at typ in
     OpenSTA's activity, which would be about 0.14 mW of sign-off power if it held through routing. Not taken:
     release 1.1's targets ask for the top's margin policy, and the top repairs with 20% to spare.
  The best signed-off figure is 27.314 mW. What limits it is the 1.0 ns limit itself: the power is in the drives
  that the limit requires.
- **`fta_top` hold** +0.051524 ns against +0.057151 ns: a scan shift path inside the top,
  `u_cfg_agent.offer_data[11]` to `u_cfg_agent.u_serve.pair_first[28]/SCD` at fast, which the top's repair holds
  to its 0.03 ns margin. The top's RTL, constraints and hold margin are as in 1.0; its cells moved with the
  shared ties and the partitions' new views, and which change shortened this path was not read.
- **`fta_port-eco` setup** +0.088312 ns against +0.11784 ns: `scan_en` to the clock gate
  `u_queue.g_place[1].u_gate.u_cell` at slow in `func`, through the ECO's own `scan_en` tree; the ECO's measure
  reads +0.150 ns without the `scan_en` paths (`setup_wns_without_scan_enable_after_ns`, make-signoff-10). The ECO keeps its 0.12 ns setup margin on the updated kit's wire load.
- **`fta_top-eco` hold** +0.045216 ns against +0.048949 ns, on the same shift path as the frozen top's, to
  `pair_first[28]/SCD` at fast; its setup rose from +0.062031 to +0.17396 ns.

All eight slacks are positive and every configuration signs off. The slack targets were given one attempt each:
release 1.1's flow.

## Release 1.0

**Release 1.0 is commit 71a5845.** Run make-signoff-8 built and signed off every step of `make signoff` at commit
8f83fba (pass 6, 0 of 18 steps failed, runs/make-signoff-8.rst); 71a5845 adds the runs/signoff.csv that pass
wrote. Run release-1 (`make release` at 71a5845, runs/release-1.rst) gives, with the lock and the record compared:

- `SIGNOFF PASS fta_port: 30 passed`: setup +0.023 ns, hold +0.060379 ns.
- `SIGNOFF PASS fta_top: 31 passed`: setup +0.13825 ns, hold +0.057151 ns.
- `SIGNOFF PASS fta_port-eco: 32 passed`: setup +0.11784 ns, hold +0.081707 ns.
- `SIGNOFF PASS fta_top-eco: 32 passed`: setup +0.062031 ns, hold +0.048949 ns.

CI passed 18 of 18 at 71a5845 (run ci-10). A clone at 71a5845 rebuilds it with `make signoff`; its records stay
as they were, and release 1.1's are new files.

![Routed top fta_top, merged GDS of the frozen build, run make-signoff-8](doc/pictures/fta_top_gds.png)

The merged GDS of the routed frozen top from run make-signoff-8, drawn by `make docs-picture` without the top's
TopMetal2 straps; north up, `u_port3` and `u_port2` above the shared band, `u_port1` and `u_port0` below it. The
routed partition of the same run is runs/pictures/fta_port_routed.make-signoff-8.png.

## Targets and results

The requirements' targets for release 1.1. Every figure is from run release-2 (`make release` at 698befb) or
make-signoff-10 (the same commit, its build), unless the row says otherwise. Release 1.0's figures are in
runs/release-1.rst and runs/make-signoff-8.rst.

| requirement | target | measured | run |
|---|---|---|---|
| sign-off, frozen design | SIGNOFF PASS at both levels | `fta_port: 30 passed`, `fta_top: 31 passed` | release-2 |
| sign-off, ECO builds | SIGNOFF PASS under the same limits | `fta_port-eco: 32 passed`, `fta_top-eco: 32 passed` | release-2 |
| latency | first element at most 11 cycles after the strobe, same every symbol | 10 cycles, spread 0 | release-2 |
| throughput | last of 1,272 elements within 1,300 cycles | 1,281 cycles | release-2 |
| ingress | one beat per cycle | 0 stall cycles | release-2 |
| setup at slow, 8.51 ns | slack at least 0 | partition +0.25975 ns, top +0.17254 ns, flat +0.173 ns; ECO +0.088312 and +0.17396 ns | release-2, make-signoff-10 (flat) |
| hold at every corner | slack at least 0 | partition +0.093551 ns, top +0.051524 ns, flat +0.052 ns (fast); ECO +0.08389 and +0.045216 ns | release-2, make-signoff-10 (flat) |
| port budgets | slack at least 0 with the budgets in the SDC | `slack` 36 of 36 items in all four | release-2 |
| partition starting utilization | 56% | 55.97% | make-signoff-10 (floorplan) |
| channels between partitions | at most 40 um | 37.80 um | make-signoff-10 |
| hold buffers | under 8% of cell area per level | partition 3.24%, top 0.36% | make-signoff-10 |
| static IR drop | under 3% per rail | VDD 0.243%, VSS 0.365% (partition + top) | make-signoff-10 |
| DRC, LVS, antennas | clean, no waiver | pass in all four; strict antenna check: no marker at either level | release-2, make-signoff-10 |
| size | about 17,000 cells a partition, 9,000 in the top, 77,000 in all | placed 19,683, 19,220 and 97,952 (`LANES` = 1; doc/generated/cells.rst) | make-signoff-10 |
| SRAMs | 18 | 16 in the partitions, 2 in the top | make-signoff-10 |
| ECO banned instances | 0 at each level | partition 919 to 0, top 1,055 to 0 | make-signoff-10 |
| ECO instances changed | reported for each level | partition 2,943 added (601 `scan_en` tree buffers, 33 diodes), 1,522 removed, 66 resized, 11 moved; top 2,141 added (7 diodes), 1,056 removed, 53 resized, 12 moved (runs/eco-changes.make-signoff-10.txt) | make-signoff-10 |
| SRAM clock lead (the project's own) | at least 0.9 ns at slow | 1.486 ns or more | make-signoff-10 |
| views against flat timing | within 12.5 ps, or inside the guard band | hold within in both builds (worst 12.0 ps); setup at slow 24.9 ps (frozen) and 26.5 ps (ECO) into the partitions against a 24 ps band, 24.6 and 27.6 ps on the top's `scan_in` against 26 ps: three outside (Open) | views-6, views-7 |

Placed cells count every standard cell of the final databases but fill; the netlists alone hold 65,864. Nothing
was added or cut to meet an estimate.

## Rebuild

The project needs the machine's installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3.11 with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

1. Clone the repository into the folder where `signoff lock` looks for the signed-off limits (`signoff help
   project`, section lock). In a clone elsewhere every sign-off reports `lock` as not applicable.
2. Let build/ be a folder or a link to one with 10 GB free (8.7 GB in run make-signoff-10, with release-2's
   folders).
3. Set `PDK_ROOT` (the kit's parent folder), `FLOW_HOME` (OpenROAD-flow-scripts' flow folder) and `PYTHON_EXE` (a
   Python with the klayout module), as `.ci/run` sets them, and `TMPDIR`.
4. `make signoff SIGNOFF_RECORD=1` builds both levels from the RTL to GDS, both ECO builds, runs `signoff` on each
   with `--record`, and the project's own checks, and collects the hand-off views (`make handoff`). Each step's
   verdict and seconds go to build/signoff_steps.txt and its output to build/signoff_logs. Run make-signoff-10
   took 2 h 16 min of wall time from an empty build, and its steps add up to 3 h 33 min, at the pinned thread
   counts (partition 8, top 4 to 8, ECO 4) on 15 cores.
5. Commit runs/signoff.csv, which the four sign-off runs wrote, alone if it changed. `make release` then runs `signoff run
   --release` on the four configurations side by side at that commit (build/release/verdicts.txt).
6. `make excerpts EXCERPTS_DIR=runs/excerpts/name`, `make docs-tables DOCS_RUN=name`, `make docs-picture
   DOCS_PICTURE=doc/pictures/fta_top_gds.name.png` and `make pictures-route-port` write the report excerpts, the
   integration notes' tables and the pictures from that build; `make view-boundary` compares the hand-off views
   with flat timing.

A stage reruns when the content of its inputs changes, not their dates. `make help` lists every target.

## Test

The test command is `make ci`; CI runs it through `.ci/run`, which installs pytest and tclsh if they are
missing and names the Python that has the klayout module. It runs the model's unit tests, the function checks of
both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the partition's flow through global
placement, `signoff run --early` on both levels, the floorplan checks and their planted faults, the strict antenna
check's drawn faults, the unit tests of the top repair stage's antenna-gate procs, the planted faults of the
hand-off read-back, ECO count and manifest, the tie check's planted fault, the partition's three directed
interface runs, the `hold_room`
assertion's bench, the top bench from 24 random starts and two partition assertions forced after reset, and ends
with a line `N passed, N failed`. It passed 19 of 19 at 698befb, release 1.1's commit, in a clean clone with an
empty HOME, in 584 s (run ci-13), and 19 of 19 at b8c6282, with this file as 1.1's record (run ci-14); 18 of
18 at 71a5845, release 1.0's (run ci-10).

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
  that decided something, the history of the sign-off runs and of this file's earlier states (runs/history.rst),
  and report excerpts of each release's build (runs/excerpts/make-signoff-10 for 1.1, runs/excerpts/fta_port and
  fta_top for 1.0).

## Open

- Release 1.1 misses its power target at every configuration and three of its eight slack targets (section
  Release 1.1, Targets of release 1.1). Power had three attempts; the slack targets had one each.
- The project's transition check has been seen to fail on release 1.0's build only (run transitions-fault-1); CI
  cannot run it, since it needs a routed build.
- The hand-off views lump the partition's clock net into its `clk` pin, which now lags flat timing by 18.4 to
  21.9 ps at slow (8.2 to 12.0 ps in release 1.0). In release 1.1's frozen partition the `clk` port net runs from
  the pin to three `sg13g2_buf_16`, the farthest (`sram_clock_buffer`) 765 um away by Manhattan distance, and
  the view gives the pin 0.1506 pF (0.1657 pF in the ECO build), all of it lumped there. Release 1.0 rebuilt at
  71a5845 has the same partition clock net (0.1515 pF) and the same top partition clock nets, and lags by 7.9 to
  8.9 ps (run views-8): the change is in release 1.1's top build, where flat timing reaches the partitions' first
  clock pin 0.048 ns earlier. Which of the top's routed clock wires makes that was not read. Setup at slow is optimistic by up
  to 24.9 ps (frozen) and 26.5 ps (ECO) into the partitions, outside the 24 ps guard band that release 1.0's
  integration notes gave, and by 27.6 ps on the ECO top's `scan_in` inputs, outside its 26 ps band (runs views-6
  and views-7). The notes now give bands of 27 and 28 ps (*Integration notes*, section Views). `make
  view-boundary` exits 2 on these paths. Hold is within the 12.5 ps tolerance. Typical views were not compared.
- `make view-boundary-faults` does not check that the netlists it reads belong to the views it is given: named
  with the ECO views alone, it read the frozen netlists and reported 20 false hold misses (run views-7).
- The frozen scan-enable tree is sized with the updated kit's wire load and holds 512 `sg13g2_buf_8`: the repair
  class takes 44,638 um2 of the partition's cells against 27,138 um2 in 1.0 (runs/make-signoff-10-cells). Smaller
  sizing was not tried.
- The partition's hold repair on global routes stops short of its 0.12 ns margin (RSZ-0064 on `sram_wdata` SCD
  pins); the routed stage's 0.10 ns margin recovers it (+0.093551 ns at sign-off).
- One VSS feed point of the top's [power] table no longer lands where scripts/top_feed_points.tcl puts it (run
  integration-figures-1); it is still on VSS metal.
- Every `make signoff` pass reruns all four sign-offs, 15 to 25 minutes each in run make-signoff-10, even with
  unchanged inputs.
- OpenROAD's antenna repair names diodes from the first free `ANTENNA_n` and counts on without looking; the ECO keeps every diode so that no gap appears (doc/eco.rst).
- The directed interface runs are RTL runs only.

The history of the runs and of this file's earlier states is runs/history.rst.

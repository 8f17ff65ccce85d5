# Cuckfield-FTA

Cuckfield-FTA is the four-port eCPRI fronthaul time aligner of a DAS head-end chip. Each port takes one MAC's
eCPRI stream (AXI4-Stream, 64 bits), checks each packet's sequence and timing window, packs its 9-bit
block-floating-point PRBs into records in four 512x64 SRAM banks, and releases each antenna-carrier's 1,272
resource elements to the OFDM modulator at every symbol strobe of an absolute time grid, with a 16-bit gain.
It is built for IHP SG13G2 at 117.5 MHz as one top, `fta_top`, with four hardened port partitions, `fta_port`,
and 18 SRAMs. A late kit update (five banned cells, 12% more wire capacitance) is absorbed by an ECO of each level.

## Release 1.1 (in progress)

Release 1.1 is not made yet. Its job (issue 24) recovers area and holds every transition to 1.0 ns at both levels,
with RTL, outlines, pins and benches as in 1.0. Run make-signoff-9 (runs/make-signoff-9.rst) builds it. Its third
pass, at commit 67b8523, signed off three of the four configurations; the top's ECO missed setup. Its fourth
pass, at commit 48e4b0d, with a third ECO round at the top, signed off all four: `SIGNOFF PASS fta_top-eco: 31
passed`, setup +0.17396 ns, hold +0.045216 ns, and the other three with pass 3's figures below. Its last step,
`handoff`, had not ended when the session did, so the pass is not complete and `make release` has not run.
runs/signoff.csv holds the fourth pass's record (commit ec6277e). Release 1.0 stays the signed-off release and
stays buildable from its commit, 71a5845.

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

Run make-signoff-9, pass 3 (commit 67b8523), against release 1.0 (run release-1; cells of make-signoff-8):

| figure | 1.1, make-signoff-9 pass 3 | 1.0 |
|---|---|---|
| `fta_port` sign-off | `SIGNOFF PASS fta_port: 29 passed` | `30 passed` |
| `fta_port` setup / hold | +0.25975 / +0.093551 ns | +0.023 / +0.060379 ns |
| `fta_port` cell area / power | 471,964 um2 / 27.314 mW | 474,625 um2 / 27.232 mW |
| `fta_top` sign-off | `SIGNOFF PASS fta_top: 30 passed` | `31 passed` |
| `fta_top` setup / hold | +0.17254 / +0.051524 ns | +0.13825 / +0.057151 ns |
| `fta_top` cell area / power | 409,811 um2 / 131.02 mW | 412,555 um2 / 130.73 mW |
| `fta_port-eco` sign-off | `SIGNOFF PASS fta_port-eco: 31 passed` | `32 passed` |
| `fta_port-eco` setup / hold | +0.088312 / +0.08389 ns | +0.11784 / +0.081707 ns |
| `fta_top-eco` sign-off | pass 3: `SIGNOFF FAIL fta_top-eco`, setup -0.04207 ns; pass 4: `SIGNOFF PASS fta_top-eco: 31 passed`, +0.17396 / +0.045216 ns | `32 passed`, +0.062031 / +0.048949 ns |
| placed cells, partition / top / all | 19,683 / 19,220 / 97,952 | 22,428 / 19,528 / 109,240 |
| tie cells, partition / top / all | 540 / 54 / 2,214 | 3,967 / 294 / 16,162 |
| worst data transition at slow, partition / flat top | 0.974 / 0.974 ns | 2.458 / 2.458 ns |
| worst data transition at slow, ECO partition / ECO flat top | 0.966 / 0.966 ns | 2.505 / 2.505 ns |
| pins over 1.0 ns at slow, four builds | 0 | 1,201 / 4,804 / 1,586 / 6,349 |
| flat timing, setup at slow / hold at fast | +0.173 / +0.052 ns | +0.023 / +0.048 ns |
| static IR drop, VDD / VSS | 0.243% / 0.365% | 0.271% / 0.385% |
| hold buffers, partition / top | 3.24% / 0.36% of cell area | 2.48% / 0.62% |

Release 1.0's counts are those of `make release`, where `record` is compared; a `--record` run lists `record`
as not applicable, and make-signoff-8's first pass read 29 for the partition too. Release 1.0's transitions are
from run transitions-fault-1.

Targets of issue 24 that pass 3 does not meet:

- `fta_port` power is 27.314 mW against 27.232 mW: in sign-off's instance power the buffers and inverters take
  2.506 mW against 2.137 mW (the larger drives of the 1.0 ns repairs), while flops and logic take 0.30 mW less
  (run power-compare-1).
  `fta_top`'s power, 131.02 against 130.73 mW, carries the four partitions. One attempt; listed open.
- `fta_top` hold is +0.051524 ns against +0.057151 ns, on a shift path inside the top
  (`u_cfg_agent.offer_data[11]` to `u_cfg_agent.u_serve.pair_first[28]/SCD`, fast corner), which the top's
  repair holds to its 0.03 ns margin.
- `fta_port-eco` setup is +0.088312 ns against +0.11784 ns: the ECO's own measure reads `scan_en`'s paths
  worst (+0.085 ns; +0.150 ns without them).
- `fta_top-eco` hold is +0.045216 ns against +0.048949 ns (pass 4), and its power 133.751 mW against 133.467 mW.

## Release 1.0

**Release 1.0 is commit 71a5845.** Run make-signoff-8 built and signed off every step of `make signoff` at commit
8f83fba (pass 6, 0 of 18 steps failed, runs/make-signoff-8.rst); 71a5845 adds the runs/signoff.csv that pass
wrote. Run release-1 (`make release` at 71a5845, runs/release-1.rst) gives, with the lock and the record compared:

- `SIGNOFF PASS fta_port: 30 passed`: setup +0.023 ns, hold +0.060379 ns.
- `SIGNOFF PASS fta_top: 31 passed`: setup +0.13825 ns, hold +0.057151 ns.
- `SIGNOFF PASS fta_port-eco: 32 passed`: setup +0.11784 ns, hold +0.081707 ns.
- `SIGNOFF PASS fta_top-eco: 32 passed`: setup +0.062031 ns, hold +0.048949 ns.

Later commits add records and this file only. CI passed 18 of 18 at 71a5845 (run ci-10).

![Routed top fta_top, merged GDS of the frozen build, run make-signoff-8](doc/pictures/fta_top_gds.png)

The merged GDS of the routed frozen top from run make-signoff-8, drawn by `make docs-picture` without the top's
TopMetal2 straps; north up, `u_port3` and `u_port2` above the shared band, `u_port1` and `u_port0` below it. The
routed partition of the same run is runs/pictures/fta_port_routed.make-signoff-8.png.

## Targets and results

Every figure is from run make-signoff-8, pass 6 (commit 8f83fba), or release-1 at 71a5845, unless the row says
otherwise.

| requirement | target | measured | run |
|---|---|---|---|
| sign-off, frozen design | SIGNOFF PASS at both levels | `fta_port: 30 passed`, `fta_top: 31 passed` | release-1 |
| sign-off, ECO builds | SIGNOFF PASS under the same limits | `fta_port-eco: 32 passed`, `fta_top-eco: 32 passed` | release-1 |
| latency | first element at most 11 cycles after the strobe, same every symbol | 10 cycles, spread 0 | release-1 |
| throughput | last of 1,272 elements within 1,300 cycles | 1,281 cycles | release-1 |
| ingress | one beat per cycle | 0 stall cycles | release-1 |
| setup at slow, 8.51 ns | slack at least 0 | partition +0.023 ns, top +0.13825 ns, flat +0.023 ns; ECO +0.11784 and +0.062031 ns | release-1, make-signoff-8 (flat) |
| hold at every corner | slack at least 0 | partition +0.060379 ns, top +0.057151 ns, flat +0.048 ns (fast); ECO +0.081707 and +0.048949 ns | release-1, make-signoff-8 (flat) |
| port budgets | slack at least 0 with the budgets in the SDC | `slack` 36 of 36 items in all four | release-1 |
| partition starting utilization | 56% | 55.97% | make-signoff-8 (pass 1 floorplan) |
| channels between partitions | at most 40 um | 37.80 um | make-signoff-8 |
| hold buffers | under 8% of cell area per level | partition 2.48%, top 0.62% | make-signoff-8 |
| static IR drop | under 3% per rail | VDD 0.271%, VSS 0.385% (partition + top) | make-signoff-8 |
| DRC, LVS, antennas | clean, no waiver | pass in all four; strict antenna check worst 201.8 (partition) and 200.3 (top), none over 220 | release-1, make-signoff-8 |
| size | about 17,000 cells a partition, 9,000 in the top, 77,000 in all | placed 22,428, 19,528 and 109,240 (`LANES` = 1; doc/generated/cells.rst) | make-signoff-8 |
| SRAMs | 18 | 16 in the partitions, 2 in the top | make-signoff-8 |
| ECO banned instances | 0 at each level | partition 919 to 0, top 1,055 to 0 | make-signoff-8 |
| ECO instances changed | reported for each level | partition 2,988 added (601 `scan_en` tree buffers, 45 diodes), 1,654 removed, 18 resized, 5 moved; top 2,131 added, 1,055 removed, 13 resized, 1 moved (runs/eco-changes.make-signoff-8.txt) | make-signoff-8 |
| SRAM clock lead (the project's own) | at least 0.9 ns at slow | 1.520 ns or more | make-signoff-8 |
| views against flat timing | within 12.5 ps, or inside the guard band | hold within; setup at slow up to 20.5 ps (frozen) and 22.2 ps (ECO), inside the 24 and 26 ps guard bands | views-4, views-5 |

Placed cells count every standard cell of the final databases but fill; the netlists alone hold 65,896. Nothing
was added or cut to meet an estimate.

## Rebuild

The project needs the machine's installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3.11 with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed off.

1. Clone the repository into the folder where `signoff lock` looks for the signed-off limits (`signoff help
   project`, section lock). In a clone elsewhere every sign-off reports `lock` as not applicable.
2. Let build/ be a folder or a link to one with 9 GB (8.5 GB in run make-signoff-8) free.
3. Set `PDK_ROOT` (the kit's parent folder), `FLOW_HOME` (OpenROAD-flow-scripts' flow folder) and `PYTHON_EXE` (a
   Python with the klayout module), as `.ci/run` sets them, and `TMPDIR`.
4. `make signoff SIGNOFF_RECORD=1` builds both levels from the RTL to GDS, both ECO builds, runs `signoff` on each
   with `--record`, and the project's own checks, and collects the hand-off views (`make handoff`). Each step's
   verdict and seconds go to build/signoff_steps.txt and its output to build/signoff_logs. In run make-signoff-8 pass 6 took 3 h 19 min with both frozen levels kept; from an empty build its steps add up to about 4 h 05 min at the pinned thread counts (partition 8, top 4 to 8, ECO 4) on 15 cores.
5. Commit runs/signoff.csv, which the four sign-off runs wrote, alone. `make release` then runs `signoff run
   --release` on the four configurations side by side at that commit (build/release/verdicts.txt).
6. `make excerpts`, `make docs-tables DOCS_RUN=name`, `make docs-picture` and `make pictures-route-port` write the
   report excerpts, the integration notes' tables and the pictures from that build.

A stage reruns when the content of its inputs changes, not their dates. `make help` lists every target.

## Test

The test command is `make ci`; CI runs it through `.ci/run`, which installs pytest and tclsh if they are
missing and names the Python that has the klayout module. It runs the model's unit tests, the function checks of
both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the partition's flow through global
placement, `signoff run --early` on both levels, the floorplan checks and their planted faults, the strict antenna
check's drawn faults, the unit tests of the top repair stage's antenna-gate procs, the planted faults of the
hand-off read-back, ECO count and manifest, the partition's three directed interface runs, the `hold_room`
assertion's bench, the top bench from 24 random starts and two partition assertions forced after reset, and ends
with a line `N passed, N failed`. It passed 18 of 18 at 71a5845 in a clean clone with an empty HOME, in 13 minutes (run ci-10).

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
  and report excerpts of the release build (runs/excerpts).

## Open

- CI passed 19 of 19 at e0c0d1c (run ci-12), with release 1.1's flow; the Test section's figures are release 1.0's.

- Release 1.1 waits for make-signoff-9 to pass every step at one commit, then `make release`, the views' comparison
  with flat timing, the hand-off, the records from the release build and CI at the release commit (issue 24).
- The project's transition check has been seen to fail on release 1.0's build only (run transitions-fault-1); CI
  cannot run it, since it needs a routed build.

- The partition's route stage would leave a net open on a pin swap, as the top's repair did before bd893f3; make-signoff-8 swapped none there. The fix (branch h/port-swaps) reruns every partition stage and waits.
- The views lump the partition's clock net into its `clk` pin: setup at slow is up to 22.2 ps optimistic, over the 12.5 ps tolerance, inside the guard bands (*Integration notes*, section Views). `make view-boundary` fails on these paths. Typical views were not compared.
- The integration notes' prose gives make-signoff-5's figures; only their generated tables are make-signoff-8's.
- The ECO metric `instances_added_scan_tree` counts every `scan_tree_*` cell of a round's result, so round 2 reports 601 although it added none.
- Every `make signoff` pass reruns all four sign-offs, about 40 minutes each, even with unchanged inputs.
- OpenROAD's antenna repair names diodes from the first free `ANTENNA_n` and counts on without looking; the ECO keeps every diode so that no gap appears (doc/eco.rst).
- The directed interface runs are RTL runs only.

The history of the runs and of this file's earlier states is runs/history.rst.

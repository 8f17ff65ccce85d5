# Cuckfield-FTA

Cuckfield-FTA is the four-port eCPRI fronthaul time aligner of a DAS head-end chip. Each port takes one MAC's
eCPRI stream (AXI4-Stream, 64 bits), checks each packet's sequence and timing window, packs its 9-bit
block-floating-point PRBs into records in four 512x64 SRAM banks, and releases each antenna-carrier's 1,272
resource elements to the OFDM modulator at every symbol strobe of an absolute time grid, with a 16-bit gain.
It is built for IHP SG13G2 at 117.5 MHz as one top, `fta_top`, with four hardened port partitions, `fta_port`,
and 18 SRAMs. A late kit update (five banned cells, 12% more wire capacitance) is absorbed by an ECO of each level.

![Routed partition fta_port of release 1.2's build, run gated-build-1 pass 2](runs/pictures/fta_port_routed.gated-build-1.png)

The routed partition `fta_port` of release 1.2's build (run gated-build-1, pass 2, commit cbaf941), supplies
hidden, north up, drawn by scripts/layout_picture.tcl as `make pictures-route-port` draws it. Release 1.2 keeps
release 1.1's outline (2,154.72 x 861.84 um), pins and floorplan. The routed top of release 1.1 is
doc/pictures/fta_top_gds.make-signoff-10.png; release 1.2's comes with its proof run.

## Releases

- **Release 1.2** (power: clock gating where registers idle, a leaner clock tree) is not yet released. Its RTL,
  flow and checks are on main. Its build, run gated-build-1 (runs/gated-build-1.rst, three passes), signs off the
  partition (`SIGNOFF PASS fta_port: 29 passed`) and its ECO build (`SIGNOFF PASS fta_port-eco: 31 passed`). The
  top does not sign off yet: pass 2 failed on a scan input without its port buffer, and pass 3 (commit dd3387e),
  with that fixed, misses setup by 0.119 ns on one path, and its ECO stops on two long nets that no allowed cell
  can drive. Release 1.2 is named when `make signoff SIGNOFF_RECORD=1` from an empty build at one commit (run
  make-signoff-11) and `make release` there (run release-3) give four SIGNOFF PASS.
- **Release 1.1 is commit 698befb**: four SIGNOFF PASS in run release-2 (runs/release-2.rst, which also compares
  it with release 1.0), built by run make-signoff-10.
- **Release 1.0 is commit 71a5845**: four SIGNOFF PASS in run release-1 (runs/release-1.rst), built by run
  make-signoff-8.

Each release is rebuilt by `make signoff` in a clone at its commit; its records stay as they were, and a later
release's are new files. Release 1.2 keeps 1.1's outlines, pins, limits, benches, shared ties and 1.0 ns
transition limit, and changes the RTL only for the clock gates (doc/spec.rst, section Clocks and modes).

## Targets and results

Release 1.2's build is run gated-build-1: the partition's figures are its sign-off of passes 2 and 3 (the same
database, commit cbaf941); the top's are pass 2's (cbaf941) unless a row names pass 3 (dd3387e); neither top pass
signs off (Open). Release 1.1's figures are run release-2's.

| requirement | target | release 1.2 (gated-build-1) | release 1.1 (release-2) |
|---|---|---|---|
| sign-off, frozen design | SIGNOFF PASS at both levels | `fta_port`: PASS, 29 passed (pass 2); `fta_top`: FAIL, 29 passed: pass 2 on `scan_in[17]`'s port buffer, pass 3 on setup (-0.11908 ns) | PASS, PASS |
| sign-off, ECO builds | SIGNOFF PASS under the same limits | `fta_port-eco`: PASS, 31 passed (pass 3); `fta_top-eco`: not built (pass 3's ECO stopped on two long nets) | PASS, PASS |
| latency | first element at most 11 cycles after the strobe, same every symbol | 10 cycles, spread 0 | 10, 0 |
| throughput | last of 1,272 elements within 1,300 cycles | 1,281 cycles | 1,281 |
| ingress | one beat per cycle | 0 stall cycles | 0 |
| setup at slow, 8.51 ns | slack at least 0 | partition +0.13202 ns, ECO +0.18837 ns; top +0.103312 ns (pass 2), -0.11908 ns (pass 3) | +0.25975, +0.17254 ns |
| hold at every corner | slack at least 0 | partition +0.019966 ns, top +0.050328 ns | +0.093551, +0.051524 ns |
| partition starting utilization | 56% | 55.32% (the outline held at 1.1's) | 55.97% |
| hold buffers | under 8% of cell area per level | partition 3.91% (1,071 cells; ECO 3.78%), top 0.93% (pass 3) | 3.24%, 0.36% |
| channels between partitions | at most 40 um | 37.80 um (pass 3) | 37.80 um |
| static IR drop | under 3% per rail | VDD 0.213%, VSS 0.167% (pass 3) | 0.243%, 0.365% |
| size | about 17,000 cells a partition, 9,000 in the top | placed 18,841 a partition, 18,820 in the top | 19,683, 19,220 |
| SRAMs | 18 | 16 in the partitions, 2 in the top | 18 |

Release 1.2's own targets (doc/spec.rst, Budgets; `make release-targets`, scripts/check_release_targets.py):

| target | release 1.2 (gated-build-1, pass 2) | release 1.1 | met |
|---|---|---|---|
| `fta_port` power at most 24.03 mW | 16.408 mW | 27.314 mW | yes |
| `fta_port-eco` power at most 24.56 mW | 16.879 mW | 27.913 mW | yes |
| `fta_top` power at most 117.91 mW | 74.350 mW | 131.021 mW | yes |
| `fta_top-eco` power at most 120.37 mW | not yet run | 133.751 mW | open |
| `fta_port` cell area at most 1.1's | 448,230 um2 | 471,964 um2 | yes |
| `fta_top` cell area at most 1.1's | 418,034 um2 (best of three attempts) | 409,811 um2 | no |
| tie cells in the whole design at most 2,500 | 538 a partition, 56 in the top: 2,208 | 2,214 | yes |
| no pin over 1.0 ns at slow, all four builds | partition 0 over (frozen and ECO, worst 0.9868 ns); frozen top 2 over (pass 3); ECO top not built | 0 | no |
| hold buffers under 8% per level | partition 3.91%, top 0.90% | 3.24%, 0.36% | yes |
| clock tree power | 4.514 mW in the partition (run clock-tree-1.2) | 9.392 mW (clock-tree-1.1) | |
| scan-enable tree area | 6,334 um2 in the partition (clock-tree-1.2) | 16,063 um2 | |

Power is sign-off's `power_mw` at the typical corner on the workload (runs power-by-class-1 and -2). Release 1.1's
full table of requirements is in runs/release-2.rst.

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
   build/signoff_steps.txt and its output to build/signoff_logs. From an empty build it took 2 h 16 min of wall
   time for release 1.1 (run make-signoff-10) on 15 cores at the pinned thread counts.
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
their strobe) and the write queue's random run with its planted faults, the clock-gating assertions on their
forced faults, the assertions through a scan shift at both levels, the cycle-for-cycle comparison of the
partition's outputs and SRAM control pins with release 1.1's RTL, the unit benches of the counters, the RMA agent
(nibbles, payload size and padding), the time grid, its reloads and the window sweep around a strobe, the top
bench from 24 random starts, and the planted faults of the project's own checks, and ends with a line
`N passed, N failed`. It passed 31 of 31 at 0c8e9ba in a clean clone with an empty HOME, in 949 s (run ci-17);
release 1.1 passed 19 of 19 at 698befb (run ci-13).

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

- **Release 1.2 is not yet released.** The top of run gated-build-1's pass 3 misses setup by 0.119 ns at slow on
  `u_evcnt.u_bank1.read_ack` to `u_cfg_agent.u_serve.data[27]` (sign-off and flat timing agree), and has 2 pins
  over 1.0 ns at slow; its ECO stops in its first round because two long-wire buffers are already
  `sg13g2_buf_16` (`ECO LIMITS FAIL: no allowed cell stronger than sg13g2_buf_16`). Then run make-signoff-11
  from an empty build at one commit, `make release` (run release-3), `make handoff` and `make view-boundary` on
  1.2's views, and the ECO top's power remain.
- **`fta_top` cell area** misses release 1.2's target: sign-off reads 418,034 um2 against release 1.1's 409,811 um2
  (+2.0%). Three attempts: pass 1, chains stitched in rows (718 hold cells, 418,920 um2 at the finish stage); pass
  2, each gate's flops together in the chain (228 hold cells, 411,606 um2 at the finish stage, 418,034 um2 at
  sign-off); the lean clock tree of the partition (run top-clock-tree-trial-1: 398,404 um2 after repair, but setup
  -0.019 ns and 9 slew or capacitance misses left, not taken). What limits it: the 51 gates' branches add 296
  clock tree cells to release 1.1's 1,084, and the tree builder uses the root `sg13g2_buf_16` inside them.
- **Hold slack below release 1.1's**: the partition's +0.019966 ns (1.1: +0.093551 ns); the worst path
  runs from the record queue's `u_queue.entry_row[1]` to a bank's `sram_addr[3]`, which is behind the bank's
  request gate since 1.2. The partition repairs hold to its flow margins; sign-off's 0.05 ns uncertainty is met.
- The views' clock-pin lag (up to 21.9 ps at slow in release 1.1) comes from the views lumping the partition's
  `clk` net at its pin, which slows the top's partition clock buffers (run views-9); the proposed fix, a clock
  input buffer at the partition's `clk` pin, is not built. Release 1.2's views are not yet compared.
- The top's clock gates' test enables are held by case analysis in both sign-off modes and so are not timed.
  Every gate's enable timing (scripts/report_gate_enables.tcl, a step of `make signoff`) has run on release 1.2's
  partition only: frozen and ECO pass, worst setup +0.134 ns from `rst_n` (run gate-enables-1.2-port).
- The partition's ECO build still sizes its own scan-enable tree with release 1.1's rule.
- The partition's hold repair on global routes stops short of its margin (RSZ-0064); every `make signoff` pass
  reruns all four sign-offs; the transition check cannot run in CI; OpenROAD's antenna repair names diodes from
  the first free `ANTENNA_n`; the directed interface runs are RTL runs only; one VSS feed point of the top lies
  off its strap.

The history of the runs and of this file's earlier states is runs/history.rst.

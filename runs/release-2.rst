Run release-2: make release at commit 698befb (release 1.1)
===========================================================

Run release-2 is ``make release`` at commit 698befb, the commit at which run make-signoff-10 built and signed off
every step from an empty build (runs/make-signoff-10.rst). make-signoff-10's four sign-offs ran with
``--record`` and wrote runs/signoff.csv byte for byte as commit ec6277e had committed it from make-signoff-9's
fourth pass (md5 bcd905cd both; ``git status`` clean afterwards), so 698befb already carries the record and no
commit came between the two runs. It ran in the same clone as make-signoff-10, placed beside the signed-off
limits, on its build, with ``RELEASE_THREADS=4``. The four ``signoff run --release`` ran side by side, each into
its own folder under build/release, on 4 threads each, on 2026-12-24 from 00:45:28 to 01:00:57 UTC, beside
make-signoff-10's last steps (``transitions`` and ``handoff``, 4 threads).

``build/release/verdicts.txt``::

  # make release from 698befb, started 2026-12-24T00:45:28Z
  fta_port 591 s: SIGNOFF PASS fta_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_latency_cycles=10 bench_latency_spread_cycles=0 bench_drain_cycles=1281 bench_rx_stall_cycles=0 bench_cycles=21206 synth_cells=13155 die_area_um2=1.857e+06 core_area_um2=1.7912e+06 cell_area_um2=4.7196e+05 wire_length_um=1.854e+06 power_mw=27.314 period_ns=8.51 setup_slack_ns=0.25975 hold_slack_ns=0.093551 timed_endpoints=22852 exceptions=3 excepted_endpoints=0
  fta_port.eco 747 s: SIGNOFF PASS fta_port-eco: 32 passed; not applicable: rebuilt, levels
    figures: bench_latency_cycles=10 bench_latency_spread_cycles=0 bench_drain_cycles=1281 bench_rx_stall_cycles=0 bench_cycles=21206 synth_cells=13155 die_area_um2=1.857e+06 core_area_um2=1.7912e+06 cell_area_um2=4.7974e+05 wire_length_um=1.8667e+06 power_mw=27.913 period_ns=8.51 setup_slack_ns=0.088312 hold_slack_ns=0.08389 timed_endpoints=22852 exceptions=3 excepted_endpoints=0
  fta_top 881 s: SIGNOFF PASS fta_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_rx_stall_cycles=0 synth_cells=14041 die_area_um2=8.8156e+06 core_area_um2=8.7836e+06 cell_area_um2=4.0981e+05 wire_length_um=1.9019e+06 power_mw=131.02 period_ns=8.51 setup_slack_ns=0.17254 hold_slack_ns=0.051524 timed_endpoints=21205 exceptions=21 excepted_endpoints=250 max_delays_ns=8.5
  fta_top.eco 929 s: SIGNOFF PASS fta_top-eco: 32 passed; not applicable: rebuilt, faults
    figures: bench_rx_stall_cycles=0 synth_cells=14041 die_area_um2=8.8156e+06 core_area_um2=8.7836e+06 cell_area_um2=4.1228e+05 wire_length_um=1.9103e+06 power_mw=133.75 period_ns=8.51 setup_slack_ns=0.17396 hold_slack_ns=0.045216 timed_endpoints=21205 exceptions=21 excepted_endpoints=250 max_delays_ns=8.5
  # ended 2026-12-24T01:00:57Z

- All four configurations end in SIGNOFF PASS: both frozen levels and both ECO builds.
- ``record`` passes on each (19, 16, 19 and 16 figures compared with runs/signoff.csv), and ``lock`` passes on each
  (3 items at the frozen levels, 2 at the ECO builds): the limits are the signed-off ones.
- ``frozen`` passes on both ECO builds (5 of 5 items each), ``levels`` on both tops, and the partition ECO's
  listed fault on ``faults`` (1 of 1).
- Not applicable: ``frozen`` at the frozen levels (their configurations freeze nothing), ``rebuilt`` everywhere
  (no rebuilt view is listed), ``levels`` at the partition (it holds no hardened block) and ``faults`` where no
  fault is listed.
- Wall time 15 min 29 s, against 24 min 21 s for run release-1 on another machine of the same kind.

Setup and hold slack and power, from the figures lines, against run release-1 (release 1.0, commit 71a5845):

==============  ============  ===========  ===========  ============  ===========  ===========
configuration   setup (ns)    hold (ns)    power (mW)   1.0 setup     1.0 hold     1.0 power
==============  ============  ===========  ===========  ============  ===========  ===========
fta_port        +0.25975      +0.093551    27.314       +0.023        +0.060379    27.232
fta_top         +0.17254      +0.051524    131.02       +0.13825      +0.057151    130.73
fta_port-eco    +0.088312     +0.08389     27.913       +0.11784      +0.081707    27.83
fta_top-eco     +0.17396      +0.045216    133.75       +0.062031     +0.048949    133.47
==============  ============  ===========  ===========  ============  ===========  ===========

Three slacks end below 1.0's (``fta_top`` hold, ``fta_port-eco`` setup, ``fta_top-eco`` hold) and the power of
all four is above 1.0's; the README lists each with its path and cause.


Release 1.1 against release 1.0
-------------------------------

Until release 1.2 the README carried release 1.1's comparison with release 1.0 and its targets; they stand here
as the README gave them at commit 0b05e57, with their figures and runs unchanged. The tables keep the README's
Markdown form.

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

The merged GDS of the routed frozen top of release 1.1 (run make-signoff-10), drawn by `make docs-picture` without
the top's TopMetal2 straps; north up, `u_port3` and `u_port2` above the shared band, `u_port1` and `u_port0` below
it. The routed partition of the same run is runs/pictures/fta_port_routed.make-signoff-10.png.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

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

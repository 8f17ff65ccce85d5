Run release-1: make release at commit 71a5845
=============================================

Run release-1 is ``make release`` at commit 71a5845, the commit that carries runs/signoff.csv as pass 6 of run
make-signoff-8 wrote it (its four sign-offs with ``--record``). It ran in a fresh clone of that commit placed
beside the signed-off limits, with build/ a link to the build of make-signoff-8, which pass 6 (commit 8f83fba)
had left. The commits between 8f83fba and 71a5845 change records, the ECO document and runs/signoff.csv only, no
input of a stage. The four ``signoff run --release`` ran side by side, each into its own folder under
build/release, on 4 threads each, on 2026-12-23 from 09:49:20 to 10:13:41 UTC, beside ``make handoff`` of the same
build.

``build/release/verdicts.txt``::

  # make release from 71a5845, started 2026-12-23T09:49:20Z
  fta_port 851 s: SIGNOFF PASS fta_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_latency_cycles=10 bench_latency_spread_cycles=0 bench_drain_cycles=1281 bench_rx_stall_cycles=0 bench_cycles=21206 synth_cells=13155 die_area_um2=1.857e+06 core_area_um2=1.7912e+06 cell_area_um2=4.7463e+05 wire_length_um=1.8123e+06 power_mw=27.232 period_ns=8.51 setup_slack_ns=0.023 hold_slack_ns=0.060379 timed_endpoints=22852 exceptions=3 excepted_endpoints=0
  fta_port.eco 1122 s: SIGNOFF PASS fta_port-eco: 32 passed; not applicable: rebuilt, levels
    figures: bench_latency_cycles=10 bench_latency_spread_cycles=0 bench_drain_cycles=1281 bench_rx_stall_cycles=0 bench_cycles=21206 synth_cells=13155 die_area_um2=1.857e+06 core_area_um2=1.7912e+06 cell_area_um2=4.9304e+05 wire_length_um=1.8411e+06 power_mw=27.83 period_ns=8.51 setup_slack_ns=0.11784 hold_slack_ns=0.081707 timed_endpoints=22852 exceptions=3 excepted_endpoints=0
  fta_top.eco 1418 s: SIGNOFF PASS fta_top-eco: 32 passed; not applicable: rebuilt, faults
    figures: bench_rx_stall_cycles=0 synth_cells=14041 die_area_um2=8.8156e+06 core_area_um2=8.7836e+06 cell_area_um2=4.1467e+05 wire_length_um=1.9179e+06 power_mw=133.47 period_ns=8.51 setup_slack_ns=0.062031 hold_slack_ns=0.048949 timed_endpoints=21205 exceptions=21 excepted_endpoints=250 max_delays_ns=8.5
  fta_top 1461 s: SIGNOFF PASS fta_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_rx_stall_cycles=0 synth_cells=14041 die_area_um2=8.8156e+06 core_area_um2=8.7836e+06 cell_area_um2=4.1255e+05 wire_length_um=1.9092e+06 power_mw=130.73 period_ns=8.51 setup_slack_ns=0.13825 hold_slack_ns=0.057151 timed_endpoints=21205 exceptions=21 excepted_endpoints=250 max_delays_ns=8.5
  # ended 2026-12-23T10:13:41Z

- All four configurations end in SIGNOFF PASS: both frozen levels and both ECO builds.
- ``record`` passes on each (19, 16, 19 and 16 figures compared with runs/signoff.csv), and ``lock`` passes on each
  (2 items at the frozen levels, 1 at the ECO builds): the limits are the signed-off ones.
- Not applicable: ``frozen`` at the frozen levels (their configurations freeze nothing), ``rebuilt`` everywhere
  (no rebuilt view is listed), ``levels`` at the partition (it holds no hardened block) and ``faults`` where no
  fault is listed.

Setup and hold slack, from the figures lines:

==============  ============  ===========
configuration   setup (ns)    hold (ns)
==============  ============  ===========
fta_port        +0.023        +0.060379
fta_top         +0.13825      +0.057151
fta_port-eco    +0.11784      +0.081707
fta_top-eco     +0.062031     +0.048949
==============  ============  ===========

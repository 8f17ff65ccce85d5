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

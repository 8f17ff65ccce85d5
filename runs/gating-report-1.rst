Run gating-report-1: flops behind clock gates and on the root clock in release 1.1
==================================================================================

Release 1.2 gates the clocks of idle payload registers. Run gating-report-1 gives the starting point: for each
unit of release 1.1 (commit 698befb), the flops behind a clock gate and the flops clocked at every edge, and each
existing gate's mean enable duty on the workload run. Its output is runs/gating-1.1.txt.

``make gating-report GATING_RELEASE=1.1 GATING_COMMIT=698befb GATING_RUN=gating-report-1`` ran on 2026-12-24 at
03:27 UTC in 38 s, at commit 698befb's RTL exported by ``git archive`` into the build folder. The cell and SRAM
models were those of a ``signoff run --only lock,design,bench`` of each level (3 of 3 checks passed at each).

How the report is made:

- ``scripts/gating_netlist.tcl`` reads the RTL as the synthesis script does and runs Yosys's generic steps up to
  the flop names, without mapping. The partition gives 4,169 flops and the top 3,880, the same names, one for
  one, as sign-off's instance power of make-signoff-10 lists. Each flop is given to the register that drives it
  at word level (4,167 and 3,868 by a wire that aliases its bit, the rest by its always block's source line or
  its own name), and its clock pin is traced to a clock port or to a ``sg13g2_slgcp_1`` output.
- ``scripts/gating_duty.sh`` builds the locked bench with Verilator as sign-off does, with
  ``scripts/gating_probe.sv`` bound into every ``clock_gate``. The probe counts the rising edges at which the
  enable is high. The run is the design file's workload entry, ``+test=workload +period_ns=8.51``, and it ended
  in ``BENCH PASS`` at both levels (21,207 edges of ``clk`` in the partition's bench, 25,087 in the top's).
- ``scripts/gating_report.py`` writes the tables. A unit is the module instance that holds a register.

Results::

  fta_port: 4,169 flops; 1,619 behind 10 clock gates, 2,550 on the root clock clk
  fta_top: 3,880 flops; 1,515 behind 16 clock gates, 2,303 on the root clock clk, 62 on the root clock samp_clk

- In the partition the record queue's five places (249 flops each, duty 0.00% to 2.86%), the four read-data
  capture registers (64 flops each, 7.0%) and the configuration bank (118 flops, 0.13%) are gated. The 2,550
  flops on ``clk`` include 681 of ``realign``, 537 of ``rx_parse`` and 546 of the release, whose multipliers
  are counted as units of their own.
- At the top, ``cfg_agent``'s 15 gates hold 1,472 flops at duties of 0.56% and less, and ``tgrid``'s epoch
  capture 43. The event counters (1,187 flops) and ``tgrid``'s ``clk``-side fields run on ``clk``.

Fault run (``make gating-report-faults GATING_RELEASE=1.1``, same day). On the partition's inputs of this run,
the untouched workload log passes, and each of four faulty ones stops the report with its own line::

  fault no_enable: GATING FAIL: no enable measured for gate u_regs.u_config_gate in build/gating/faults/no_enable.log
  fault test_enable: GATING FAIL: gate u_regs.u_config_gate: test enable high on 1 edges of the workload
  fault bench_fail: GATING FAIL: build/gating/faults/bench_fail.log: the workload run did not end in BENCH PASS
  fault missing: GATING FAIL: no workload run: [Errno 2] No such file or directory: 'build/gating/faults/missing.log'
  GATING FAULTS PASS: 4 faulty inputs failed with their own message, the untouched inputs passed

Not checked: the report counts the generic netlist's flops, which matched make-signoff-10's instance names here;
a later synthesis that merges or duplicates flops would make the two counts differ. The report is not run in CI.

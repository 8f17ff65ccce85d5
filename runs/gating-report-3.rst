Run gating-report-3: the clock gates of release 1.2's merged RTL
================================================================

Run gating-report-2 reported the gated RTL before its merge. Since then main holds both levels' gating, and commit
7ad5128 opened ``evcnt``'s ten pre-counter gates, ``cfg_parse``'s emit gate and ``cfg_tx``'s beat gate during
reset. Run gating-report-3 reports the RTL as main has it, at commit 6af9e86. Its output is runs/gating-1.2.txt,
which the specification's gate tables quote.

``make gating-report GATING_RUN=gating-report-3`` ran on 2026-12-24 at 04:43 UTC in 38 s, with
``GATING_MODELS_PORT`` and ``GATING_MODELS_TOP`` pointing at the cell and SRAM models of a ``signoff run --only
lock,design,bench -j 4`` of each level in a folder of its own (3 of 3 checks passed at each; the partition's bench
figures: latency 10, spread 0, drain 1,281, no ingress stall). The workload run ended in ``BENCH PASS`` at both
levels, with 38 probes in the partition and 203 at the top.

Results::

  fta_port: 4,169 flops; 3,603 behind 38 clock gates, 566 on the root clock clk
  all gates, weighted by flops        3603       12.23%
  fta_top: 3,880 flops; 3,277 behind 51 clock gates, 541 on the root clock clk, 62 on the root clock samp_clk
  all gates, weighted by flops                   3277        3.45%

Against run gating-report-2:

.. list-table::
   :header-rows: 1

   * - gate
     - enable at 6af9e86
     - duty, gating-report-2
     - duty, gating-report-3
   * - ``u_evcnt.u_bank0.g_group[g].u_gate``, g = 0 to 4
     - ``group_event[g] | group_turn[g] | !rst_n``
     - 7.77% to 10.85% (both banks)
     - 9.78% to 10.93%
   * - ``u_evcnt.u_bank1.g_group[g].u_gate``, g = 0 to 4
     - the same
     - (see above)
     - 7.85% to 10.53%
   * - ``u_cfg_agent.u_parse.u_emit_gate``
     - ``emit | !rst_n``
     - 0.27%
     - 0.35%
   * - ``u_cfg_agent.u_tx.u_beat_gate``
     - ``load | !rst_n``
     - 0.32%
     - 0.39%

- The partition's 38 gates have the same flops and duties as in run gating-report-2, to the last digit.
- At the top the same 51 gates hold the same 3,277 flops. Only the three kinds of gate that now take ``!rst_n``
  gained duty, by the bench's reset cycles (about 20 of 25,087), and the weighted duty went from 3.43% to 3.45%.

For run budget-3 the release 1.1 report was made again in the build folder (``make gating-report
GATING_RELEASE=1.1 GATING_COMMIT=698befb GATING_RUN=gating-report-1``, same models, 39 s). It wrote
runs/gating-1.1.txt byte for byte as committed.

Not checked: the report counts the generic netlist's flops, not those of a synthesised netlist. The fault run of
``make gating-report-faults`` was not repeated; the report's script is unchanged since run gating-report-1.

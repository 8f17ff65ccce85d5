Run gating-report-2: the clock gates of the release 1.2 RTL before its merge
============================================================================

The specification's *Clock gating* section lists each gate of release 1.2 with its registers, enable, flops and
enable duty. Run gating-report-2 gave those figures from the RTL as it stood before the partition's and the top's
gating were merged: the partition RTL of commit 85bd8cd and the top RTL (``rtl/top``) of commit 4ddd2a2, combined
in one tree exported into the build folder. Every other file, the locked bench included, is release 1.1's.

``scripts/gating_report.sh`` ran on 2026-12-24 with the cell and SRAM models of a ``signoff run --only
lock,design,bench`` of each level. The workload run ended in ``BENCH PASS`` at both levels. Its output stays in the
build folder; runs/gating-1.2.txt is written by ``make gating-report`` from the merged release.

Results::

  fta_port: 4,169 flops; 3,603 behind 38 clock gates, 566 on the root clock clk
  all gates, weighted by flops        3603       12.23%
  fta_top: 3,880 flops; 3,277 behind 51 clock gates, 541 on the root clock clk, 62 on the root clock samp_clk
  all gates, weighted by flops        3277        3.43%

Against release 1.1 (run gating-report-1) the partition moves 1,984 flops behind 28 new gates, and the top 1,762
behind 35. Every gate drives at least 16 flops. The largest duties are the release's drain gate (251 flops, 84.62%),
``tgrid``'s sample-rate gates (24.70% and 26.12%), and the ingress beat and RMA forward gates (21.65%).

The partition's 566 flops left on ``clk`` are ``seq_win`` (262), the ingress edge registers, the pulses, strobes and
valids, and the SRAM control flops. Of the top's 541, 234 are its edge registers to and from the partitions (the
``tg_*`` fields, request fields and event pulses), 74 the RMA input register from port 0, 132 ``evcnt``'s SRAM pins,
scheduler and first pipeline stage, and 36 the synchronisers.

Not checked: the RTL may change again before its merge; the tables of runs/gating-1.2.txt then replace these figures.

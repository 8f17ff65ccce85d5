Run rst-budget-1: where release 1.1's top brings rst_n to the partitions
========================================================================

``scripts/report_rst_arrival.tcl`` in OpenSTA (``sta -threads 4``) on make-signoff-10's build (release 1.1, commit
698befb): both levels' sign-off netlists and slow SPEFs linked flat by ``scripts/flat_load.tcl``, the top's func
SDC, clocks propagated; 2026-12-24 at 04:40 UTC, at commit 60daf47's scripts. For each partition it reports the
worst path through the partition's ``rst_n`` pin (the top's reset synchroniser flop ``u_rst_sync.clk_release`` to
a register's RESET_B). Read off those reports at slow: the arrival at the partition's first reset buffer
(``fanout6030/A``), at its first clock buffer in the capture path (``delaybuf_11_clk/A``, less one period), and
the reset's arrival counted from the partition's registers' mean clock arrival, taken as that clock buffer's
arrival plus the partition's own mean insertion at slow, 2.453 ns (sign-off's ``clock_arrival_clk_func_slow``
of make-signoff-10's partition).

==========  ===============  ===============  ==========================================
partition   rst_n at first   clk at first     rst_n after the registers' mean arrival
            buffer (ns)      buffer (ns)      (ns)
==========  ===============  ===============  ==========================================
u_port0     5.753            0.946            2.354
u_port1     6.772            0.873            3.446
u_port2     6.966            0.807            3.706
u_port3     5.068            0.868            1.747
==========  ===============  ===============  ==========================================

- The top spends 1.75 to 3.71 ns of the north edge's 5.0 ns on ``rst_n``, along chains of ``sg13g2_buf_1``
  that its repair left, having slack to spare.
- From release 1.2 the partition's clock gates take ``rst_n`` into their enables (``| !rst_n``, so that a reset
  held from time zero still resets their registers in simulation), and their clock pins lie about 1.1 ns ahead
  of their registers' mean (run clock-tree-trial-2), where every setup miss was such an enable. The partition's
  ``rst_n`` budget is therefore 4.0 ns to the top and 4.25 ns for the partition (doc/constraints.rst, Port
  budgets in func), with 0.29 ns between the worst pin here and the top's share.
- The top's side is held by the top's sign-off through the partition's views (the views' recovery and setup arcs
  at ``rst_n`` come from the partition's own paths) and by flat timing; neither reads the budget.

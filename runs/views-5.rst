Run views-5: the ECO builds' hand-off Liberty views against flat timing
======================================================================

``make view-boundary`` with ``VIEW_BOUNDARY_VIEWS=build/views/eco``, the ECO builds' finals of make-signoff-8's
pass 6 (commit 8f83fba; views written by that pass's ``make handoff``) and ``VIEW_BOUNDARY_OUT=build/view_boundary_eco``,
run at commit 71a5845 on 4 threads, 2026-12-23, ending at 10:39 UTC; then ``make view-boundary-faults`` on the same
results. Setup at slow, hold at fast; typical was not compared.

::

  BOUNDARY slow setup top fta_top_slow.lib: worst optimism 0.0222 ns against a tolerance of 0.0125 ns, 5 paths over or unmatched
  BOUNDARY slow setup partition fta_port_slow.lib: worst optimism 0.0185 ns against a tolerance of 0.0125 ns, 8 paths over or unmatched
  BOUNDARY fast hold top fta_top_fast.lib: worst optimism 0.0096 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  BOUNDARY fast hold partition fta_port_fast.lib: worst optimism 0.0047 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  BOUNDARY CLOCK slow u_port0..u_port3: view later by +0.0093 to +0.0120 ns at the clock pin
  VIEW_BOUNDARY_FAULT: failed as it must: ... into u_port1/rx_tdata[61] ... view optimistic by 0.0363 ns, OVER

- Every hold path is within the 12.5 ps tolerance (worst 9.6 ps at the top, 4.7 ps at the partition).
- Setup at slow is over the tolerance on 5 ``scan_in`` paths of the top (worst 22.2 ps) and 8 paths into the
  partitions (``rst_n``, ``reg_wdata``, ``reg_addr``, ``tg_next_tag``; worst 18.5 ps). Both are inside the guard
  bands of *Integration notes*, section Views: 26 ps and 24 ps. The cause is the lumped clock pin, 9.3 to 12.0 ps
  late against flat timing, as in run views-4 on the frozen builds.
- ``make view-boundary`` exits 2, since it judges against the tolerance, not the guard bands.
- The planted 40 ps hold fault fails the comparison, by 36.3 ps.

Run views-7: release 1.1's ECO hand-off views against flat timing
=================================================================

``make view-boundary`` with ``VIEW_BOUNDARY_VIEWS=build/views/eco``, ``VIEW_BOUNDARY_TOP=build/eco/fta_top/6_final``,
``VIEW_BOUNDARY_PORT=build/eco/fta_port/8_final`` and ``VIEW_BOUNDARY_OUT=build/view_boundary_eco``: the ECO
builds of run make-signoff-10 (commit 698befb, release 1.1), whose views its ``handoff`` step wrote (2026-12-24
00:54 to 00:59 UTC). It ran at commit ce8e2f5 on 4 threads, 2026-12-24 from 01:17 to about 01:24 UTC, beside run
views-6; then ``make view-boundary-faults`` with the same four settings. Setup at slow, hold at fast; typical was
not compared.

::

  BOUNDARY slow setup top fta_top_slow.lib: worst optimism 0.0276 ns against a tolerance of 0.0125 ns, 8 paths over or unmatched
  BOUNDARY CLOCK slow u_port0: at the pin late 1.0187 early 0.9217 slew 0.2865 ns; flat at u_port0/antenna_port_in_0/A late 0.9971 early 0.9022 slew 0.2902 ns; view later by +0.0216 / +0.0195 ns
  BOUNDARY CLOCK slow u_port1: at the pin late 0.9281 early 0.8397 slew 0.2092 ns; flat at u_port1/antenna_port_in_0/A late 0.9062 early 0.8199 slew 0.2043 ns; view later by +0.0219 / +0.0198 ns
  BOUNDARY CLOCK slow u_port2: at the pin late 0.8514 early 0.7703 slew 0.2124 ns; flat at u_port2/antenna_port_in_0/A late 0.8301 early 0.7510 slew 0.2059 ns; view later by +0.0213 / +0.0193 ns
  BOUNDARY CLOCK slow u_port3: at the pin late 0.9254 early 0.8373 slew 0.2807 ns; flat at u_port3/antenna_port_in_0/A late 0.9044 early 0.8183 slew 0.2833 ns; view later by +0.0210 / +0.0190 ns
  BOUNDARY slow setup partition fta_port_slow.lib: worst optimism 0.0265 ns against a tolerance of 0.0125 ns, 10 paths over or unmatched
  BOUNDARY fast hold top fta_top_fast.lib: worst optimism 0.0120 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  BOUNDARY CLOCK fast u_port0: at the pin late 0.5678 early 0.5137 slew 0.1691 ns; flat at u_port0/antenna_port_in_0/A late 0.5582 early 0.5050 slew 0.1727 ns; view later by +0.0096 / +0.0087 ns
  BOUNDARY CLOCK fast u_port1: at the pin late 0.4974 early 0.4501 slew 0.0703 ns; flat at u_port1/antenna_port_in_0/A late 0.4879 early 0.4414 slew 0.0630 ns; view later by +0.0095 / +0.0087 ns
  BOUNDARY CLOCK fast u_port2: at the pin late 0.4460 early 0.4035 slew 0.0796 ns; flat at u_port2/antenna_port_in_0/A late 0.4377 early 0.3960 slew 0.0735 ns; view later by +0.0083 / +0.0075 ns
  BOUNDARY CLOCK fast u_port3: at the pin late 0.5039 early 0.4559 slew 0.1659 ns; flat at u_port3/antenna_port_in_0/A late 0.4953 early 0.4481 slew 0.1685 ns; view later by +0.0086 / +0.0078 ns
  BOUNDARY fast hold partition fta_port_fast.lib: worst optimism 0.0067 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  VIEW_BOUNDARY_FAULT: failed as it must:
  BOUNDARY fast hold partition fta_port_fast.lib into u_port0/rx_tdata[23]: ranked -1.1146 ns; rise flat -1.1095 view -1.0761; fall flat -1.1146 view -1.0813; view optimistic by 0.0334 ns, OVER

- Every hold path is within the 12.5 ps tolerance (worst 12.0 ps at the top, 6.7 ps at the partition).
- Setup at slow is over the tolerance on 8 ``scan_in`` paths of the top (worst 27.6 ps) and 10 paths into the
  partitions (``rst_n``, ``reg_addr``, ``tg_remain``, ``tg_next_tag``; worst 26.5 ps). Both are outside the guard
  bands of *Integration notes*, section Views (26 ps and 24 ps), by 1.6 and 2.5 ps. These residuals are listed
  open in the README.
- The cause is the lumped clock pin: at slow the views put the clock at the partitions' pins 21.0 to 21.9 ps later
  than flat timing (late side), against 9.3 to 12.0 ps in run views-5 on release 1.0's ECO build.
- ``make view-boundary`` exits 2, since it judges against the tolerance, not the guard bands.
- The planted 40 ps hold fault fails the comparison, by 33.4 ps.
- A first ``make view-boundary-faults`` here named only ``VIEW_BOUNDARY_VIEWS`` and ``VIEW_BOUNDARY_OUT``: its
  timing sessions then read the frozen netlists and SPEFs (the defaults) against the ECO views, and 20 hold paths
  read over, up to 64.2 ps. The target does not check that the netlists match the views; run with all four
  settings, as above, it reads the ECO build. This weakness is listed open in the README.

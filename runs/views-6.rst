Run views-6: release 1.1's frozen hand-off views against flat timing
====================================================================

``make view-boundary`` on the frozen builds of run make-signoff-10 (commit 698befb, release 1.1): the views that
its ``handoff`` step wrote into build/views/frozen (flow/handoff/write_liberty.tcl, one session a corner,
2026-12-24 00:47 to 00:53 UTC), the partition's ``8_final`` (md5 19db4386) and the top's ``6_final`` (md5
b93141cc) with their SPEFs. It ran at commit ce8e2f5 on 4 threads, 2026-12-24 from 01:17 to about 01:24 UTC,
beside run views-7; then ``make view-boundary-faults`` on its results. scripts/view_boundary.tcl and
mk/views.mk's comparison are the same at 698befb and ce8e2f5. Setup at slow, hold at fast; typical was not
compared.

::

  BOUNDARY slow setup top fta_top_slow.lib: worst optimism 0.0246 ns against a tolerance of 0.0125 ns, 8 paths over or unmatched
  BOUNDARY CLOCK slow u_port0: at the pin late 0.9516 early 0.8609 slew 0.2670 ns; flat at u_port0/antenna_port_in_0/A late 0.9326 early 0.8438 slew 0.2703 ns; view later by +0.0190 / +0.0171 ns
  BOUNDARY CLOCK slow u_port1: at the pin late 0.8677 early 0.7850 slew 0.1961 ns; flat at u_port1/antenna_port_in_0/A late 0.8486 early 0.7678 slew 0.1917 ns; view later by +0.0191 / +0.0172 ns
  BOUNDARY CLOCK slow u_port2: at the pin late 0.7961 early 0.7203 slew 0.1988 ns; flat at u_port2/antenna_port_in_0/A late 0.7775 early 0.7035 slew 0.1929 ns; view later by +0.0186 / +0.0168 ns
  BOUNDARY CLOCK slow u_port3: at the pin late 0.8646 early 0.7822 slew 0.2613 ns; flat at u_port3/antenna_port_in_0/A late 0.8462 early 0.7656 slew 0.2635 ns; view later by +0.0184 / +0.0166 ns
  BOUNDARY slow setup partition fta_port_slow.lib: worst optimism 0.0249 ns against a tolerance of 0.0125 ns, 9 paths over or unmatched
  BOUNDARY fast hold top fta_top_fast.lib: worst optimism 0.0103 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  BOUNDARY CLOCK fast u_port0: at the pin late 0.5292 early 0.4788 slew 0.1581 ns; flat at u_port0/antenna_port_in_0/A late 0.5205 early 0.4709 slew 0.1613 ns; view later by +0.0087 / +0.0079 ns
  BOUNDARY CLOCK fast u_port1: at the pin late 0.4636 early 0.4195 slew 0.0665 ns; flat at u_port1/antenna_port_in_0/A late 0.4549 early 0.4116 slew 0.0598 ns; view later by +0.0087 / +0.0079 ns
  BOUNDARY CLOCK fast u_port2: at the pin late 0.4187 early 0.3788 slew 0.0750 ns; flat at u_port2/antenna_port_in_0/A late 0.4112 early 0.3721 slew 0.0694 ns; view later by +0.0075 / +0.0067 ns
  BOUNDARY CLOCK fast u_port3: at the pin late 0.4726 early 0.4276 slew 0.1549 ns; flat at u_port3/antenna_port_in_0/A late 0.4649 early 0.4206 slew 0.1572 ns; view later by +0.0077 / +0.0070 ns
  BOUNDARY fast hold partition fta_port_fast.lib: worst optimism 0.0060 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  VIEW_BOUNDARY_FAULT: failed as it must:
  BOUNDARY fast hold partition fta_port_fast.lib into u_port1/rx_tdata[61]: ranked -1.0728 ns; rise flat -1.0394 view -1.006; fall flat -1.0728 view -1.0393; view optimistic by 0.0335 ns, OVER
  BOUNDARY fast hold partition fta_port_fast.lib into u_port2/rx_tdata[61]: ranked -1.0330 ns; rise flat -0.9997 view -0.9653; fall flat -1.033 view -0.9985; view optimistic by 0.0345 ns, OVER

- Every hold path is within the 12.5 ps tolerance (worst 10.3 ps at the top, 6.0 ps at the partition).
- Setup at slow is over the tolerance on 8 ``scan_in`` paths of the top (worst 24.6 ps, ``scan_in[10]``) and 9
  paths into the partitions (``rst_n``, ``reg_addr``, ``reg_wdata``, ``tg_remain``, ``tg_next_tag``; worst 24.9
  ps, ``u_port1/rst_n``). The top's 24.6 ps is inside its 26 ps guard band (*Integration notes*, section Views);
  the partition's 24.9 ps is 0.9 ps outside its 24 ps band. This residual is listed open in the README.
- The cause is the lumped clock pin, as in runs views-2, views-4 and views-5: at slow the views put the top's
  clock at the partitions' ``clk`` pins 18.4 to 19.1 ps later than flat timing (late side; 16.6 to 17.2 ps on the
  early side), against 8.2 to 10.6 ps in run views-4 on release 1.0's build.
- ``scripts/report_port_net.tcl`` on the frozen partition's ``8_final.odb`` (committed in 92ffd3c; run on
  2026-12-24 at about 01:30 UTC) reads the ``clk`` port net: pin at 1255.58, 861.12 um; loads
  ``antenna_port_in_0/A`` at 1255.68, 846.72 um, ``delaybuf_11_clk/A`` (``sg13g2_buf_16``) at 1213.92, 771.12 um,
  ``clkbuf_0_clk/A`` at 1161.12, 567.00 um and ``sram_clock_buffer/A`` at 1071.84, 279.72 um, 765 um from the pin
  by Manhattan distance. The view gives ``clk`` 0.1506 pF at slow (0.1657 pF in the ECO build's view), which the
  top's driver sees at the pin. Release 1.0's build is gone, so its net was not read, and why the lag doubled is
  not known.
- ``make view-boundary`` exits 2, since it judges against the tolerance, not the guard bands.
- The planted 40 ps hold fault fails the comparison, by 33.5 and 34.5 ps.

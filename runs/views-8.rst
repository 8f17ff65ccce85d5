Run views-8: release 1.0 rebuilt, its views against flat timing, to place the clock pins' lag
=============================================================================================

Runs views-6 and views-7 found the hand-off views' clock at the partitions' ``clk`` pins 18.4 to 21.9 ps later
than flat timing at slow, against 8.2 to 12.0 ps in runs views-4 and views-5 (release 1.0). This run asks
whether the partition, the top or the scripts carry that change.

In a clone of commit 71a5845 (release 1.0) with a build folder of its own, on 2026-12-24: ``make finish-port``
(01:26 to about 01:50 UTC, 8 threads), ``make finish-top`` (01:51 to 02:18 UTC, 4 to 8 threads), then ``make
view-boundary`` (02:18 to about 02:35 UTC, 4 threads), which wrote the frozen views at slow and fast first.
scripts/report_port_net.tcl (the partition's ``clk`` net) and scripts/report_net_loads.tcl (the top's partition
clock nets) read both builds. Between 71a5845 and 698befb the view writer, scripts/view_boundary.tcl and mk/views.mk are
the same; flow/lib/view.tcl and flow/lib/stage.tcl differ only in ``set_max_transition``, which changes no delay.

- The rebuilt partition's ``8_final.odb`` has md5 bc56b630, release 1.0's (runs/release-1-cells). The rebuilt
  top's ``6_final.odb`` has md5 2ec597c7, not release 1.0's 0cf300e9: release 1.0's top was routed at 1f1a9c6
  and repaired at 26539c5 (run views-4), not built at one commit. Its sign-off was not run.
- The partition's ``clk`` port net is the same in both releases: the pin at 1255.58, 861.12 um, an antenna diode
  beside it, and three ``sg13g2_buf_16`` (``sram_clock_buffer`` at 1071.84, 279.72 um in both); the view gives the
  pin 0.1515 pF (1.0) and 0.1506 pF (1.1) at slow.
- The top's partition clock nets are the same in both: ``partition_clk_lower_buffer`` and
  ``partition_clk_upper_buffer`` (``sg13g2_buf_16`` at 1293.1, 1776.6 and 1293.1, 2173.5 um) each drive two
  partition pins and one antenna diode.

Boundary comparison of the rebuilt release 1.0::

  BOUNDARY slow setup top fta_top_slow.lib: worst optimism 0.0174 ns against a tolerance of 0.0125 ns, 5 paths over or unmatched
  BOUNDARY CLOCK slow u_port0: at the pin late 0.9892 early 0.8950 slew 0.3180 ns; flat at u_port0/antenna_port_in_0/A late 0.9804 early 0.8870 slew 0.3269 ns; view later by +0.0088 / +0.0080 ns
  BOUNDARY CLOCK slow u_port1: at the pin late 0.8697 early 0.7869 slew 0.1926 ns; flat at u_port1/antenna_port_in_0/A late 0.8608 early 0.7788 slew 0.1909 ns; view later by +0.0089 / +0.0081 ns
  BOUNDARY CLOCK slow u_port2: at the pin late 0.7919 early 0.7165 slew 0.2045 ns; flat at u_port2/antenna_port_in_0/A late 0.7836 early 0.7090 slew 0.2040 ns; view later by +0.0083 / +0.0075 ns
  BOUNDARY CLOCK slow u_port3: at the pin late 0.9102 early 0.8235 slew 0.3410 ns; flat at u_port3/antenna_port_in_0/A late 0.9023 early 0.8164 slew 0.3497 ns; view later by +0.0079 / +0.0071 ns
  BOUNDARY slow setup partition fta_port_slow.lib: worst optimism 0.0141 ns against a tolerance of 0.0125 ns, 2 paths over or unmatched
  BOUNDARY fast hold top fta_top_fast.lib: worst optimism 0.0096 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched
  BOUNDARY CLOCK fast u_port0: at the pin late 0.5610 early 0.5075 slew 0.2056 ns; flat at u_port0/antenna_port_in_0/A late 0.5584 early 0.5052 slew 0.2142 ns; view later by +0.0026 / +0.0023 ns
  BOUNDARY CLOCK fast u_port1: at the pin late 0.4681 early 0.4235 slew 0.0636 ns; flat at u_port1/antenna_port_in_0/A late 0.4659 early 0.4215 slew 0.0625 ns; view later by +0.0022 / +0.0020 ns
  BOUNDARY CLOCK fast u_port2: at the pin late 0.4186 early 0.3787 slew 0.0727 ns; flat at u_port2/antenna_port_in_0/A late 0.4167 early 0.3770 slew 0.0753 ns; view later by +0.0019 / +0.0017 ns
  BOUNDARY CLOCK fast u_port3: at the pin late 0.5096 early 0.4611 slew 0.2233 ns; flat at u_port3/antenna_port_in_0/A late 0.5081 early 0.4597 slew 0.2315 ns; view later by +0.0015 / +0.0014 ns
  BOUNDARY fast hold partition fta_port_fast.lib: worst optimism 0.0045 ns against a tolerance of 0.0125 ns, 0 paths over or unmatched

- On release 1.0 rebuilt here the lag is 7.9 to 8.9 ps at slow and 1.5 to 2.6 ps at fast; on release 1.1
  (views-6) it is 18.4 to 19.1 ps and 7.5 to 8.7 ps. The scripts and the partition's clock net are the same, so
  the top's build of release 1.1 carries the change. The view's arrival at the pin is within 0.04 ns in both
  (0.9892 against 0.9516 ns at ``u_port0``); flat timing reaches the partition's first pin 0.048 ns earlier in
  1.1 (0.9326 against 0.9804 ns). Which part of the top's routed clock wires makes that difference was not read.
- The rebuilt 1.0 measures 17.4 ps on the top's inputs and 14.1 ps into the partitions at slow, and at most
  9.6 ps on hold, against 20.5, 17.8 and 8.8 ps in views-4 on release 1.0's own top.
- ``make view-boundary`` exits 2 here too, on paths over the 12.5 ps tolerance.

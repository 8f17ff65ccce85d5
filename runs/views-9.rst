Run views-9: the views' clock-pin lag traced to the partition clock buffers' load
=================================================================================

Release 1.1's hand-off views put the top's clock at the partitions' ``clk`` pins 18.4 to 19.1 ps (frozen, run
views-6) and 21.0 to 21.9 ps (ECO, run views-7) later than flat timing at slow. Release 1.0 rebuilt at its commit
lags by 7.9 to 8.9 ps (run views-8). Run views-8 found the same buffers on the top's partition clock nets and the
same loads on the partition's ``clk`` net, and flat timing reaching the first partition pin 0.048 ns earlier in
1.1. This run follows the clock from the top's ``clk`` port to each partition pin in both releases.

Inputs: release 1.1's frozen build of run make-signoff-10 (commit 698befb) and release 1.0 rebuilt at 71a5845 in
run views-8, both read-only; the ECO build of make-signoff-10 for the routes and SPEFs only. On 2026-12-24 from
03:20 to 03:45 UTC, with the scripts of commit f568c16 (run from the working tree just before that commit,
with the same content):

* scripts/report_clock_path.tcl (OpenROAD, 1 thread) on each top's ``6_final.odb``: the path back from each
  partition's ``clk`` pin, with drivers, places and routed length by layer;
* scripts/spef_net_rc.py on each level's slow SPEF: each net's capacitance and the resistance and Elmore delay
  from its driver to each pin;
* ``make view-boundary`` with ``REPORT_CLOCK_PINS`` naming the buffers' pins and the four partition pins, steps
  flat and hier (and rank for 1.0) at slow and at fast, 4 threads, two sessions at once. The flat and hier steps
  are those of runs views-6 and views-8, and gave their ``BOUNDARY CLOCK`` lines again to the 0.1 ps.

The clock path
--------------

Both releases have the same three stages: ``clk`` (12.3 um of Metal3) to ``clk_port_buffer`` (``sg13g2_buf_16``
at 1.9, 2162.2 um); ``clk_buffered`` (2,547 um in 1.0, 2,546 um in 1.1, Metal2 and Metal3) to
``partition_clk_lower_buffer`` and ``partition_clk_upper_buffer`` (``sg13g2_buf_16`` at 1293.1, 1776.6 and 1293.1,
2173.5 um) and two other buffers; and one net from each of those to two partition pins and an antenna diode.
Only the last nets differ:

.. list-table:: The top's partition clock nets, report_clock_path.tcl and spef_net_rc.py at slow, run views-9
   :header-rows: 1

   * - net
     - release
     - routed length by layer (um)
     - TopMetal1 crossing at x (um)
     - capacitance (pF)
     - to the near pin
     - to the far pin
   * - ``partition_clk_lower``
     - 1.0
     - 1,785: Metal5 870, TopMetal1 867, other 48
     - 1,730
     - 0.1943
     - ``u_port1`` 24.3 ohm
     - ``u_port0`` 561.1 ohm
   * - ``partition_clk_lower``
     - 1.1
     - 1,437: Metal5 523, TopMetal1 867, other 48
     - 1,556
     - 0.1719
     - ``u_port1`` 24.3 ohm
     - ``u_port0`` 408.2 ohm
   * - ``partition_clk_upper``
     - 1.0
     - 1,781: Metal3 517, Metal5 347, TopMetal1 871, other 46
     - 1,724
     - 0.2181
     - ``u_port2`` 65.7 ohm
     - ``u_port3`` 555.2 ohm
   * - ``partition_clk_upper``
     - 1.1
     - 1,400: Metal3 257, Metal5 229, TopMetal1 868, other 47
     - 1,537
     - 0.1631
     - ``u_port2`` 65.7 ohm
     - ``u_port3`` 389.2 ohm

Each net leaves its buffer east, crosses the inner partition on a TopMetal1 track, and comes back west to the
outer partition's pin at x 1293 um. In 1.1 the router took a track 174 and 187 um nearer, so the two jogs shrank
from 434 to 261 um each on the lower net. The near pins' wire is the same in both releases. The ECO build has
the frozen build's routes, with 0.1793 and 0.1702 pF.

The partition's ``clk`` net has the same four loads in both releases, but not the same wire: 0.1017 pF and 643.5
ohm in 1.0, 0.1008 pF and 749.0 ohm in 1.1 (``sram_clock_buffer`` 562.2 and 685.8 ohm from the pin). The antenna
diode at the pin, where flat timing reads the pin, hangs on a branch 32.0 ohm down the wire in 1.0 and 6.2 ohm in
1.1. The views give ``clk`` 0.1515 and 0.1506 pF at slow, the whole net at the pin.

Where the lag is made
---------------------

The arrival and slew at the partition clock buffers' inputs are the same with the views and flat: 0.4387 ns and
0.6307 ns slew (lower, 1.1), 0.4438 and 0.6376 ns (lower, 1.0). The difference starts at the buffers' outputs:

.. list-table:: Late rising arrival at slow (ns), flat against the views (hier), run views-9
   :header-rows: 1

   * - pin
     - 1.0 flat
     - 1.0 views
     - 1.0 lag (ps)
     - 1.1 flat
     - 1.1 views
     - 1.1 lag (ps)
   * - ``partition_clk_lower_buffer/X``
     - 0.8434
     - 0.8574
     - +14.0
     - 0.8359
     - 0.8559
     - +20.0
   * - ``u_port0/clk``
     - 0.9804
     - 0.9892
     - +8.8
     - 0.9326
     - 0.9516
     - +19.0
   * - ``u_port1/clk``
     - 0.8608
     - 0.8697
     - +8.9
     - 0.8486
     - 0.8677
     - +19.1
   * - ``partition_clk_upper_buffer/X``
     - 0.7522
     - 0.7654
     - +13.2
     - 0.7525
     - 0.7721
     - +19.6
   * - ``u_port2/clk``
     - 0.7836
     - 0.7919
     - +8.3
     - 0.7775
     - 0.7961
     - +18.6
   * - ``u_port3/clk``
     - 0.9023
     - 0.9102
     - +7.9
     - 0.8462
     - 0.8646
     - +18.4

Flat, a partition pin is read at the antenna diode. The top's wire from buffer to pin takes 1 ps off the lag in
1.1 and 5 ps in 1.0, at every pin, the near ones included. At fast the lag at the buffers is +6.6 and +5.4 ps in
1.0 and +9.5 and +8.1 ps in 1.1, and the wire takes 3.5 to 4.4 ps and 0.4 to 0.8 ps off it.

OpenSTA's delay calculation of the buffers (``report_dcalc``, rising, slow) shows why. The total load is the
same in both readings (0.474 pF lower, 1.1), but the views lump each partition's net at its pin:

.. list-table:: The partition clock buffers' load at slow, run views-9
   :header-rows: 1

   * - buffer
     - release
     - flat: C1, Rpi, C2 (pF, kohm, pF)
     - flat Ceff (pF)
     - views: C1, Rpi, C2
     - views Ceff (pF)
     - delay, views less flat (ps)
   * - lower
     - 1.0
     - 0.387, 0.344, 0.112
     - 0.283
     - 0.349, 0.340, 0.149
     - 0.320
     - +13.3
   * - lower
     - 1.1
     - 0.388, 0.279, 0.087
     - 0.281
     - 0.343, 0.245, 0.131
     - 0.335
     - +19.1
   * - upper
     - 1.0
     - 0.423, 0.338, 0.099
     - 0.273
     - 0.395, 0.323, 0.127
     - 0.309
     - +12.5
   * - upper
     - 1.1
     - 0.393, 0.271, 0.072
     - 0.265
     - 0.369, 0.213, 0.096
     - 0.319
     - +18.7

Cause
-----

1. The lag is made by the model step that lumps the partition's ``clk`` net into its pin. The view gives the pin
   0.15 pF, two thirds of it wire that lies behind up to 686 ohm of the partition's routing. The top's
   ``sg13g2_buf_16`` sees that wire through its resistance in flat timing, and as one capacitance at the pin with
   the views: its effective capacitance is 0.335 against 0.281 pF (lower, 1.1), and its delay 19.1 ps longer at
   slow. The pins' arrival carries that delay, less about 1 ps on the top's wire.
2. The lag grew in 1.1 through the top's routed wire, by about 6 ps at the buffers. The shorter jogs cut the
   resistance to the far pins from 561 to 408 ohm and from 555 to 389 ohm (Rpi 0.340 to 0.245 and 0.323 to 0.213
   kohm). Less resistance shields the far pin's lumped 0.15 pF less, so the views' effective capacitance rose
   (0.320 to 0.335, 0.309 to 0.319 pF) while flat's, with the partition's own wire still behind the pin, stayed
   or fell (0.283 to 0.281, 0.273 to 0.265 pF). The same shorter wire gives flat timing the 0.048 ns that it
   gains at ``u_port0`` (run views-8): 40 ps of it lies between the buffer and the pin. The ECO build's 12%
   more wire capacitance raises the pin to 0.1657 pF and the lag to 21.0 to 21.9 ps (views-7), on the same
   routes.
3. The other 4 ps of the change at the pins lies where flat timing reads the pin. The antenna diode's branch
   leaves the partition's wire 32.0 ohm from the pin in 1.0 and 6.2 ohm from it in 1.1 (Elmore 3.2 against
   0.6 ps from the pin). Flat's reading in 1.0 thus came later after the pin and hid part of the lag: the top's
   wire from buffer to pin takes 5 ps off the lag in 1.0 and 1 ps in 1.1, at the near pins too, whose top wire
   is the same in both. This is the partition's own routing, which run views-8 compared by loads and places only,
   and the registers' timing does not move with it.
4. The slew at the pins does not explain it: the views' slew is within 9 ps of flat's in both releases, and
   faster at two of the four pins.

Why the router took a nearer TopMetal1 track in 1.1 was not read. The boundary paths' optimism grew by more than
the lag at the buffers (into the partitions 14.1 to 24.9 ps, views-8 and views-6); the rest, inside the partitions'
views on a different partition build, was not split here.

Fix
---

The lumped pin is exact only when the pin's net holds no wire worth shielding. The fix goes in the partition's
clock stage (flow/fta_port/clock.tcl): a clock input buffer at the ``clk`` pin, in the north pin channel, that
drives the tree's root buffer, the delay buffer and ``sram_clock_buffer``. The port net is then the buffer's input
(about 0.016 pF for a ``sg13g2_buf_16``) and a few microns of wire. The view's pin capacitance is then what the
top's buffer really drives, and the partition's 0.1 pF of wire lies behind a cell, where write_timing_model times
it with its resistance into the view's clock tree paths and check tables. The buffer is common to the SRAM
branch and the register tree, so the SRAMs' lead stays. The partition's insertion grows by one buffer delay,
which the top's balance stage takes up. The views are still written one corner a session. This was not built,
and its effect must be measured by ``make view-boundary`` on the views of the build that carries it.

Not proposed:

* A pin capacitance matched to the top's buffer. Run views-2 tried the value that a ``sg13g2_buf_16`` at the pin
  sees (0.1108 pF at slow): the pins came 6 to 20 ps early. The right value depends on the top's wire in front of
  the pin, which the partition's view cannot know, and this run shows it moving by 6 ps with one routing change.
* Routing the partition clocks on thicker metal, or a buffer for each partition pin in the top. Less resistance in
  front of the pin raises the error, as 1.1 shows, and a buffer at the pin still sees the lumped net.
* A wider guard band.

Noticed and left: the partition clock buffers' inputs see 0.54 to 0.63 ns of slew at slow, from ``clk_buffered``
(0.53 pF and 1,030 ohm to the lower buffer, one ``sg13g2_buf_16``), under the 1.0 ns limit.

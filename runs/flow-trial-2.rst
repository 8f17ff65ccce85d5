Run flow-trial-2: the gated RTL through the partition flow
==========================================================

The partition's RTL of the clock-gating branch at commit 76d15e1 (38 clock gates through the ``clock_gate``
wrapper; 566 of the 4,169 registers left on no gate) was taken by ``git archive`` into the build folder, not
merged, and built with this branch's flow through ``make ... PORT_RTL=<those files>``, in build folders of its own,
on 2026-12-24 between 03:27 and 04:40 UTC. Every OpenROAD stage ran on 4 threads (``PORT_OPENROAD`` overridden on
make's command line for this trial only; the committed value stays at 8). Synthesis gave 12,318 cells and 390,441
um2 against release 1.1's 13,155 and 402,169 um2.

- ``rtl12``: flow of commit e7e2554, in the outline that the floorplan then drew from the smaller netlist
  (2,145.12 x 858.06 um), to ``6_cts``.
- ``rtl12fp``: the same netlist in release 1.1's outline (commit 66354d8), 55.32% starting utilization, then the
  clock stage of each later commit on that one placement: e7e2554, 6f191c9 (``sg13g2_buf_8`` root), 5d6e4bb
  (gates' branches balanced), 23124ca (scan_en's branch to the gates sized again) and f8b1a82
  (``sg13g2_buf_4`` leaves), the last two through global route and the last through routing.

Figures as in run flow-trial-1 (placement estimates at ``6_cts``).

======================================  =========  =========  =========  =========  =========  =========
figure at 6_cts                         rtl12      rtl12fp    rtl12fp    rtl12fp    rtl12fp    rtl12fp
                                        e7e2554    e7e2554    6f191c9    5d6e4bb    23124ca    f8b1a82
======================================  =========  =========  =========  =========  =========  =========
leaf buffer                             buf_2      buf_2      buf_2      buf_2      buf_2      buf_4
clock tree cells (38 gates included)    1,322      1,317      1,315      1,337      1,337      1,331
clock tree area (um2)                   35,471.5   35,672.9   25,936.8   26,136.4   26,136.4   28,092.4
tree power at typical, estimate (mW)    10.492     10.146     7.810      7.873      7.873      8.159
skew at slow (ns)                       0.490      0.744      0.749      0.561      0.561      0.570
mean insertion at slow (ns)             2.657      3.055      2.955      3.016      3.016      2.960
least SRAM lead at slow (ns)            1.583      1.971      1.886      2.176      2.176      2.084
scan_en setup, gates (ns)               not run    not run    not run    +0.068     +0.373     +0.436
scan_en setup, flops (ns)               not run    not run    not run    +0.359     +0.359     +0.336
setup WNS, slow (ns)                    -0.073     -0.273     -0.127     -0.106     -0.106     -0.067
hold WNS, fast (ns)                     +0.027     +0.038     +0.049     +0.048     +0.048     +0.048
hold buffers                            186        560        545        343        343        417
cell area (um2)                         438,194    444,410    434,522    431,326    431,388    434,583
======================================  =========  =========  =========  =========  =========  =========

The scan-enable tree at ``6_cts`` (23124ca): 606 buffers, 6,341.3 um2 (511 ``sg13g2_buf_2``, 68 ``buf_4``, 18
``buf_8``, 6 ``buf_16``, 3 ``buf_1``), 4 levels to the flops and 2 to the 38 gates.

At global route (``7_1_global_route``): with commit 23124ca setup -0.003 ns on one path, from the north-edge input
``tg_next_tag[5]`` to the enable of ``u_tag_gate``, hold +0.104 ns at fast, cell area 442,432 um2; with commit
f8b1a82 setup -0.296 ns (TNS -0.606 ns) on three paths from ``rst_n`` to the enables of the request gates of
banks 2 and 0 and of ``u_align``'s section gate, hold +0.062 ns, cell area 444,045 um2. Release 1.1 had 469,233 um2
at that stage. With commit 6f191c9 the same stage had met setup by +0.028 ns. No overflow in any.

Through routing with commit f8b1a82:

============================================  ==============  ==============
figure                                        release 1.1     gated RTL
============================================  ==============  ==============
setup WNS at 7_2_detail_route, slow (ns)      +0.244          -0.086
hold WNS at 7_2_detail_route, fast (ns)       +0.019          +0.020
clock buffers over 0.15 ns at slow            11              15
clock pins over 0.15 ns at slow, after        0               7
setup WNS at 7_route, slow (ns)               +0.233          +0.042
hold WNS at 7_route, fast (ns)                +0.093          +0.081
clock tree at 7_route (cells, um2)            not run         1,340, 28,585.9
cell area at 7_route (um2)                    470,759         446,484
============================================  ==============  ==============

After detailed routing the misses are again the banks' request gates' enables from ``rst_n`` (-0.086 ns at bank 0);
the route stage's repair ends at +0.042 ns. Seven register clock pins stay over the route stage's 0.15 ns at slow;
whether they pass sign-off's 150 ps at typical was not measured.


What the trial shows
--------------------

- The clock tree builder moves every gate to the root of its own subtree, near its registers' centroid: in release
  1.1's placement the record queue's gates stood 763 to 842 um from their registers' centroid and the tree builder
  put them within 50 to 98 um of it. No placement step is needed for that. It also hangs the gates on a tree of
  their own above and balances their latency against the ungated registers, coarsely.
- Every setup miss of the gated RTL after the clock tree is a gate's enable that a north-edge input drives through
  logic with no register between: ``rst_n`` into ``u_parse``'s header and fields gates, ``u_release``'s drain
  gate and the banks' request gates, and ``tg_next_tag[5]`` into ``u_tag_gate``. A gate's clock pin is about 1.1
  to 1.2 ns ahead of the registers' mean arrival, against which the north edge's 5.0 ns input budget counts, and
  the gate needs 0.3 to 0.46 ns of setup. The plan asks for enables from flops; these take the port
  combinationally. Repair at global route met them by +0.028 ns in one run, missed by 0.003 ns and by 0.296 ns in
  the next two; after routing the route stage met them by +0.042 ns. They move with every change of the tree.
- Release 1.1's outline matters to the clock tree: the same netlist in the smaller outline gave 0.49 ns of skew
  and 186 hold buffers, in 1.1's 0.74 ns and 560, before the gates' branches were balanced.

Not run here: the limit stage, the final views, sign-off and power; the top's gated RTL.

Run clock-tree-trial-2: the clock tree stage on the gated RTL, and the root buffer
==================================================================================

The partition's clock tree stage was run on the gated RTL of the partition's clock-gating branch (commit 76d15e1:
38 clock gates, 566 registers left on no gate), and once more on release 1.1's RTL, on 2026-12-24 between 03:35
and 03:50 UTC, 4 threads each. Each trial runs the whole stage (tree, fanout split, SRAM clock buffer, setup and
hold repair) on one placed database; only the tree builder's options differ. The placed databases come from run
flow-trial-1: the gated RTL placed in release 1.1's outline (``PORT_VARIANT=rtl12fp``) and in the smaller outline
that the floorplan drew before commit 66354d8 (``rtl12``), and release 1.1's own placement (``base11``). Figures as
in run clock-tree-trial-1, all on placement estimates.

Gated RTL
---------

=====================================  =============  =============  =============  =============
figure                                 rtl12, 1.1     rtl12,         1.1 outline,   1.1 outline,
                                       options [1]    e7e2554        e7e2554 [2]    buf_8 root
=====================================  =============  =============  =============  =============
root buffer                            buf_16         buf_16         buf_16         buf_8
leaf buffer, dummy loads               buf_8, yes     buf_2, no      buf_2, no      buf_2, no
tree cells (gates included)            1,562          1,322          1,317          1,315
``sg13g2_buf_16`` in the tree          435            437            447            2
tree area (um2)                        43,139.2       35,471.5       35,672.9       25,936.8
tree power at typical, estimate (mW)   11.902         10.492         10.146         7.810
mean insertion at slow (ns)            2.513          2.657          3.055          2.955
skew at slow (ns)                      0.514          0.490          0.744          0.749
least SRAM lead at slow (ns)           1.387          1.583          1.971          1.886
setup WNS, slow (ns)                   -0.056         -0.073         -0.273         -0.127
hold WNS, fast (ns)                    +0.038         +0.027         +0.038         +0.049
hold buffers                           204            186            560            545
cell area at 6_cts (um2)               446,214        438,194        444,410        434,522
=====================================  =============  =============  =============  =============

[1] Release 1.1's tree options on the gated RTL: the tree builder's own leaf buffer and dummy loads.
[2] ``-tree_buf sg13g2_buf_8`` gave the same database figures, to the last digit: that option changes nothing here.

- The tree builder clusters sinks only on nets of 224 sinks and more in this RTL. On the 31 smaller gated nets
  (16 to 131 sinks) it builds the upper levels from the root buffer, and it takes the root buffer for its 66 to
  68 latency-balancing delay buffers too. With ``sg13g2_buf_16`` that is 447 cells and 20,276 um2, a third more
  tree area than release 1.1's whole tree. With ``sg13g2_buf_8`` (commit 6f191c9) the tree gives back 9,736 um2
  and about 2.3 mW, and its insertion falls by 0.1 ns.
- The leaf and dummy-load options of commit e7e2554 give back 7,668 um2 and about 1.4 mW on the gated RTL
  (first two columns, the same placement).
- The skew of the gated RTL lies between the gates' subtrees, not inside them: in the last column each gate's
  registers spread by at most 0.36 ns (a record queue place, whose registers span the partition), while the gates' mean arrivals run from 2.79 to 3.44 ns and the 566
  ungated registers' mean is 3.18 ns. The tree builder's latency balancing leaves 0.65 ns between groups. In
  release 1.1's outline hold repair took 545 to 560 buffers, against 186 to 204 in the smaller outline, where
  the skew was 0.49 to 0.51 ns. Sign-off's port skew allows registers on port paths 0.5 ns from the mean at slow.
- Every setup miss in these trials is a clock gate's enable driven from the ``rst_n`` port through a NAND, in
  ``u_parse`` (``u_header_gate``, ``u_fields_gate``), ``u_release.u_drain_gate`` and the banks' request gates. The
  gate's clock pin is about 1.1 ns ahead of the registers' mean, against which the north edge's 5.0 ns input
  budget counts; ``rst_n`` reaches the port at 0.69 ns of slew over a 0.217 pF net. The plan asks for enables from
  flops: these gates take the reset combinationally.

Gate branches balanced
----------------------

The last column's tree was then balanced by the step that commit 5d6e4bb adds to the stage: each gate whose
registers' mean arrival at slow is more than 0.1 ns early on the mean of the registers on no gate gets a
``sg13g2_buf_2`` in front of its clock pin, one a round. Against the last column above:

=====================================  ==================  ==================
figure                                 ``sg13g2_buf_8``    and gates balanced
                                       root
=====================================  ==================  ==================
balance buffers                        0                   22 (13 gates)
tree area (um2)                        25,936.8            26,136.4
tree power at typical, estimate (mW)   7.810               7.873
mean insertion at slow (ns)            2.955               3.016
skew at slow (ns)                      0.749               0.561
least SRAM lead at slow (ns)           1.886               2.176
setup WNS, slow (ns)                   -0.127              -0.106
hold WNS, fast (ns)                    +0.049              +0.048
hold buffers                           545                 343
cell area at 6_cts (um2)               434,522             431,326
=====================================  ==================  ==================

- Each buffer moved its gate's registers by about 0.1 ns at slow. The skew left, 0.561 ns, is mostly the spread of
  the registers on no gate (2.91 to 3.39 ns) and of the gates that were late already.
- Hold repair takes 202 buffers less, and the cell area falls by 3,196 um2 for 200 um2 of balance buffers.
- The drain gate's enable, from ``rst_n``, still misses (-0.106 ns) with its clock 0.2 ns later. Of that path,
  ``rst_n``'s buffers take 0.87 ns; the enable's last cell, a ``sg13g2_nand3_1``, drives 0.069 pF to the gate that
  the tree builder moved to its registers, 0.80 ns at 0.95 ns of slew, and the gate's setup is then 0.46 ns. The
  repair after the tree leaves it; the repair at global route mended such paths (run flow-trial-2).
- On release 1.1's RTL the step adds 2 buffers (record queue places 0 and 2, 0.10 ns early): skew 0.416 ns
  against 0.466, 173 hold buffers against 215, setup +0.006 ns against +0.017.

Release 1.1's RTL
-----------------

With the ``sg13g2_buf_8`` root on release 1.1's placement (against trial leaf2nd of clock-tree-trial-1): tree
16,173.6 um2 (18,897.0), 6.94 mW (7.55 mW) estimated, mean insertion at slow 2.347 ns (2.437), skew 0.466 ns
(0.476), setup +0.017 ns (+0.042), hold +0.050 ns (+0.033), 215 hold buffers (203), least SRAM lead at slow 1.429 ns
(1.472): the SRAM clock buffer's input net is lighter, and the SRAMs' clock comes 0.05 ns earlier.

Not run here: routing and sign-off. The gated RTL's setup misses on ``rst_n`` are open (see run flow-trial-2).

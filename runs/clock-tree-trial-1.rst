Run clock-tree-trial-1: leaf buffers, dummy loads and the buffer list of the partition's clock tree
===================================================================================================

The partition's clock tree stage (``flow/fta_port/clock.tcl``) was run five times on one placed database, with
only the tree builder's options changed, on 2026-12-24 between 03:20 and 03:45 UTC, 4 threads each. The placed
database is release 1.1's ``5_place.odb``, rebuilt by ``make cts-port`` at commit 0b05e57 in a build folder of its
own (``PORT_VARIANT=base11``); that rebuild's ``6_cts.odb`` has the md5 of make-signoff-10's (6ac97de4), so its
figures are release 1.1's. Each trial's stage ran in full: the tree, the fanout split, the SRAM clock buffer,
setup and hold repair and detailed placement.

Figures per trial, all on placement estimates:

- tree cells and area: ``scripts/report_clock_tree.tcl`` on the trial's ``6_cts.odb``;
- tree power: ``sta::instance_power`` at typical of the same cells (the clock's own activity, placement
  parasitics), an estimate for comparing the trials; sign-off's figure needs the routed build;
- skew, mean insertion and SRAM lead at slow: ``scripts/measure_clock.tcl`` (the least lead of the four banks);
- clock slew: the largest and the mean transition at typical over the 4,169 register clock pins;
- setup, hold and hold buffers: the stage's own report after its repair.

======================================  ==========  ==========  ==========  ==========  ============
figure                                  1.1         leaf4       leaf2       leaf2nd     leaf2nd_b24
======================================  ==========  ==========  ==========  ==========  ============
leaf buffer                             buf_8 [1]   buf_4       buf_2       buf_2       buf_2
dummy loads                             yes         yes         yes         no          no
buffer list                             2, 4, 8     2, 4, 8     2, 4, 8     2, 4, 8     2, 4
tree cells (gates included)             1,209       1,211       1,211       1,015       1,021
tree area (um2)                         29,079.4    24,040.8    20,976.3    18,897.0    16,084.7
tree power at typical, estimate (mW)    10.487      8.621       7.818       7.551       6.743
skew at slow (ns)                       0.426       0.455       0.478       0.476       0.613
mean insertion at slow (ns)             2.404       2.430       2.441       2.437       3.007
least SRAM lead at slow (ns)            1.486       1.474       1.472       1.472       2.056
clock slew at typical, worst (ns)       0.155       0.135       0.131       0.130       0.189
clock slew at typical, mean (ns)        0.035       0.055       0.090       0.087       0.088
setup WNS, slow (ns)                    +0.074      +0.014      +0.036      +0.042      +0.056
hold WNS, fast (ns)                     +0.026      +0.048      +0.034      +0.033      +0.032
hold buffers                            198         231         200         203         273
cell area at 6_cts (um2)                456,153     451,651     448,082     446,052     444,401
======================================  ==========  ==========  ==========  ==========  ============

[1] Left to choose (``CTS-0051 Sink buffer is sg13g2_buf_8``): the tree builder sizes the leaf for a wire across
the whole core, 2,135 um, where a leaf drives at most 8 clock pins within 60 um.

- A ``sg13g2_buf_2`` leaf (leaf2) takes 8,103 um2 and about 2.7 mW off the tree, against 0.052 ns more skew at
  slow. Its clock slew at typical stays under sign-off's 150 ps: the mean rises from 35 to 90 ps and the worst
  pin, on a trunk net, falls from 155 to 131 ps.
- Without dummy loads (leaf2nd) the tree loses 196 cells, 2,079 um2 and 0.27 mW, and the skew moves by 2 ps.
- Without ``sg13g2_buf_8`` in the buffer list (leaf2nd_b24) the trunks take 0.57 ns more insertion, the skew rises to
  0.613 ns and hold repair adds 70 buffers, for 0.8 mW less. Not taken: sign-off's port skew allows 0.5 ns from the
  mean at slow.
- Commit e7e2554 took leaf2nd. After routing, the route stage's own clock limit (0.15 ns at slow on the extracted
  wires) caught 199 of its 540 ``sg13g2_buf_2`` leaves and swapped them for ``sg13g2_buf_16`` (run flow-trial-1,
  pass 2), so commit f8b1a82 builds the leaves of leaf4 without dummy loads.

The worst clock slews above are on trunk nets of the register tree that drive a few registers over 775 to 840 um
(``clknet_6_14_0_clk_regs`` in 1.1). Placement estimates overstate them: the same pin read 155 ps here and 92 ps in
make-signoff-10's sign-off on extracted wires. They are not the leaves' doing.

Not run here: routing, extraction and sign-off; the gated RTL of release 1.2 (run flow-trial-1 takes both
changes through global route on release 1.1's RTL, and on the gated RTL to the clock tree).

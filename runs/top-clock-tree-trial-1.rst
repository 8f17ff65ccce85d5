Run top-clock-tree-trial-1: the top's clock tree built lean, as the partition's
==============================================================================

The top's own cell area stayed over release 1.1's in run gated-build-1 (sign-off's ``cell_area_um2`` 418,034 um2
in pass 2, against 409,811 um2). Its clock tree held 454 ``sg13g2_buf_16`` and 198 dummy loads in pass 1's final
netlist, as the partition's had before commit 6f191c9: the tree builder takes the root buffer for the upper
levels of the gates' small subtrees and for its delay buffers. This trial built the top's tree with the
partition's options: ``-root_buf sg13g2_buf_8``, ``-sink_clustering_buffer sg13g2_buf_4`` and
``-dont_use_dummy_load`` (branch h/toptrial, commit fcc2fcf, not merged), from gated-build-1 pass 2's placed top
(``3_place.odb`` of commit cbaf941, copied into a build folder of its own) through ``make repair-top`` at the
pinned thread counts, on 2026-12-24 between 06:42 and 07:25 UTC, stopped for 17 minutes while the pass's own
route ran.

==================================  =====================  =====================
figure                              pass 2 (buf_16 root)   trial
==================================  =====================  =====================
cell area at 4_cts (um2)            408,336                394,668
hold cells at 4_cts                 174                    189
setup WNS at 4_cts, slow (ns)       +0.065                 +0.111
cell area at 5_repair (um2)         411,606                398,404
hold cells at 5_repair              228                    267
setup WNS at 5_repair, slow (ns)    +0.103                 -0.019
slew and capacitance misses left    0                      9
==================================  =====================  =====================

- The lean tree gives back 13,668 um2 at the tree stage and 13,202 um2 after repair.
- The repair stage, two rounds on the extracted wires, ends at -0.019 ns of setup on the top's own paths with 9
  slew or capacitance misses left, where pass 2 ended at +0.103 ns with none. A top that leaves the repair stage
  failing does not go to sign-off, so the trial was not taken into the build.
- What the repair could not mend was not read: neither the failing path nor the 9 pins.

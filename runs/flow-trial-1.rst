Run flow-trial-1: release 1.1's RTL through the partition flow with the sized trees
====================================================================================

The partition was built from synthesis in this branch's build folder, on release 1.1's RTL, on 2026-12-24 between
03:15 and 04:40 UTC. Every OpenROAD stage ran on 4 threads: ``PORT_OPENROAD`` was overridden on make's command
line for this trial only (``-threads 4``); the committed value stays at 8.

- Control: ``make cts-port PORT_VARIANT=base11`` at commit 0b05e57 (release 1.1's flow). Its ``6_cts.odb`` has
  the md5 of make-signoff-10's (6ac97de4), so 4 threads change nothing up to the clock tree, and make-signoff-10's
  stage figures below are release 1.1's.
- Pass 1: the flow of commit e7e2554 (scan-enable tree and clock leaves sized to their load, no dummy loads), to
  ``7_1_global_route``.
- Pass 2: the flow of commit 5d6e4bb (also the outline held at 1.1's, the ``sg13g2_buf_8`` root and the gates'
  branches balanced), from ``6_cts`` on pass 1's placement, through ``7_route``.
- Pass 3: the flow of commit f8b1a82 (also scan_en's branch to the gates sized after the tree, and
  ``sg13g2_buf_4`` leaves), from global placement, which gave pass 1's placement again, through ``7_route``. The outline change leaves the
  floorplan and grid databases bit for bit as they were (``2_floorplan.odb`` md5 2712f189, ``3_pdn.odb`` 3dd19139).

Figures are the stages' own metrics; clock figures are ``scripts/measure_clock.tcl``'s, the tree's
``scripts/report_clock_tree.tcl``'s and the scan-enable tree's ``scripts/report_scan_tree.tcl``'s, all on
placement estimates at ``6_cts``.

=======================================  ==============  ==============  ==============
figure                                   release 1.1     pass 1          pass 2
=======================================  ==============  ==============  ==============
scan-enable tree at 5_place (um2)        16,037.5        6,156.3         6,156.3
cell area at 5_place (um2)               424,125         414,244         414,244
setup WNS at 5_place, slow (ns)          +0.032          +0.029          +0.029
clock tree cells at 6_cts                1,209           1,015           1,016
clock tree area at 6_cts (um2)           29,079.4        18,897.0        16,191.7
skew at slow (ns)                        0.426           0.546           0.488
mean insertion at slow (ns)              2.404           2.436           2.358
least SRAM lead at slow (ns)             1.486           1.465           1.422
scan_en setup at slow, flops (ns)        +0.602          +0.453          +0.481
scan_en setup at slow, gates (ns)        +0.617          +0.518          +0.574
setup WNS at 6_cts, slow (ns)            +0.074          +0.034          +0.001
hold WNS at 6_cts, fast (ns)             +0.026          +0.032          +0.050
hold buffers at 6_cts                    198             192             164
cell area at 6_cts (um2)                 456,153         435,989         432,820
setup WNS at 7_1, slow (ns)              +0.020          -0.023          -0.023
hold WNS at 7_1, fast (ns)               +0.004          +0.028          -0.085
cell area at 7_1 (um2)                   469,233         447,627         445,047
global route overflow                    0               0               0
=======================================  ==============  ==============  ==============

- The scan-enable tree gives back 9,881 um2 at placement. After the clock tree the cell area is 20,164 um2 lower
  in pass 1 and 23,333 um2 lower in pass 2; at global route 21,606 and 24,186 um2 (4.6% and 5.2%).
- Both passes miss setup at global route by 0.023 ns on four paths from the release's gain stage to the egress
  registers ``iq_i[*]``; release 1.1 met them by 0.020 ns at this stage. The route stage repairs setup on the
  extracted wires (see below).
- Pass 2's global route leaves hold at -0.085 ns on a scan hop in bank 3's write-data registers
  (``sram_wdata[53]`` to ``sram_wdata[60]``, 0.40 ns of clock skew between them at fast). The stage's hold
  repair inserted 4 buffers and stopped there; release 1.1's inserted 8 from -0.137 ns. The route stage repairs
  hold again with its 0.12 ns margin.

Pass 2 through routing
----------------------

================================================  ==============  ==============
figure                                            release 1.1     pass 2
================================================  ==============  ==============
setup WNS at 7_2_detail_route, slow (ns)          +0.244          +0.079
hold WNS at 7_2_detail_route, fast (ns)           +0.019          +0.015
router violations                                 0               0
clock buffers over 0.15 ns at slow, extracted     11              210
clock pins over 0.15 ns at slow, before repair    2               1,561
clock buffers sized up to sg13g2_buf_16           11              209
clock pins over 0.15 ns at slow, after repair     0               111
cells added, resized or moved by the repair       342             856
setup WNS at 7_route, slow (ns)                   +0.233          +0.128
hold WNS at 7_route, fast (ns)                    +0.093          +0.097
cell area at 7_route (um2)                        470,759         454,471
================================================  ==============  ==============

- The ``sg13g2_buf_2`` leaves fail the route stage's own clock limit: after detailed routing 210 clock buffers
  drive an edge slower than 0.15 ns at slow, and the stage swaps 209 of them, 199 leaves among them, for
  ``sg13g2_buf_16``, its largest. 111 register clock pins stay over 0.15 ns at slow (release 1.1: 0). On placement
  estimates at ``6_cts`` 148 of the 540 leaves were over 0.15 ns and 440 over 0.12 ns. The stage's limit is stricter
  than sign-off's 150 ps at typical (a pin at typical reads about 0.84 times its slow slew); sign-off was not run.
  Commit f8b1a82 makes the leaves ``sg13g2_buf_4``, as in trial leaf4 of run clock-tree-trial-1.
- The worst setup path after detailed routing is ``rst_n``'s recovery at ``g_bank[0].u_bank.sweep_row[1]``, whose
  clock arrives 0.33 ns before the registers' mean; the route stage's repair brings setup to +0.128 ns.

Pass 3 through routing
----------------------

===================================================  =================  =================  =================
figure                                               release 1.1        pass 2             pass 3
===================================================  =================  =================  =================
clock tree cells at 6_cts                            1,209              1,016              1,016
clock tree area at 6_cts (um2)                       29,079.4           16,191.7           19,131.0
tree power at typical, estimate (mW)                 10.487             not run            7.714
leaves over 0.12 ns at slow, estimates               not run            440 of 540         0 of 540
skew at slow (ns)                                    0.426              0.488              0.479
least SRAM lead at slow (ns)                         1.486              1.422              1.424
scan_en setup at slow, flops / gates (ns)            +0.602 / +0.617    +0.481 / +0.574    +0.483 / +0.641
setup WNS at 6_cts, slow (ns)                        +0.074             +0.001             -0.014
setup WNS at 7_1, slow (ns)                          +0.020             -0.023             -0.009
hold WNS at 7_1, fast (ns)                           +0.004             -0.085             -0.041
setup WNS at 7_2_detail_route, slow (ns)             +0.244             +0.079             +0.057
hold WNS at 7_2_detail_route, fast (ns)              +0.019             +0.015             +0.030
clock buffers over 0.15 ns at slow, extracted        11                 210                10
clock pins over 0.15 ns at slow, after repair        0                  111                0
cells added, resized or moved by the repair          342                856                242
setup WNS at 7_route, slow (ns)                      +0.233             +0.128             +0.099
hold WNS at 7_route, fast (ns)                       +0.093             +0.097             +0.075
clock tree area at 7_route (um2)                     not run            about 23,340       19,377.8
cell area at 7_route (um2)                           470,759            454,471            449,577
===================================================  =================  =================  =================

- With ``sg13g2_buf_4`` leaves the route stage sizes 10 clock buffers, as in release 1.1, and leaves no clock pin
  over its limit. The clock tree ends 9,700 um2 smaller than release 1.1's at ``6_cts`` (the routed 1.1 tree,
  run clock-tree-1.1, is 29,333.4 um2), and the partition's cell area at ``7_route`` 21,182 um2 (4.5%) smaller.
- Setup after routing is +0.099 ns against release 1.1's +0.233 ns. The setup misses at ``6_cts`` and at global
  route (``rst_n``'s recovery at a top-level register, and the release-to-``iq_i`` paths) are repaired by the
  later stages, as at release 1.1.
- Pass 2's tree area at ``7_route`` is counted from its leaf masters (199 ``sg13g2_buf_16``, 341 ``buf_2``) before
  pass 3 rewrote that database.


Not run here: the limit stage, the final views and sign-off.

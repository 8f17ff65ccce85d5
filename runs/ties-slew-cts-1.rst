Run ties-slew-cts-1: shared ties and the 1.0 ns transition limit, partition through the clock tree
===================================================================================================

The partition was built from synthesis to ``6_cts`` at commit 61a2b79 in a build folder of its own
(``make cts-port PORT_VARIANT=v11``, 8 threads), on 2026-12-23 between 15:16 and 15:26 UTC, with:

- ties shared (flow/lib/ties.tcl): after global placement each tie drives up to 8 loads, the kit's Liberty
  fanout limit, at their centroid, in groups that enter no macro and span at most 150 um;
- the flow's transition limit of 1.0 ns, as the top's, with slew repaired to a 20% margin at placement;
- the route stage's pin-swap fix (not exercised before routing).

It is compared with the same stages of make-signoff-8 pass 6 (commit 8f83fba, release 1.0's build). Stage figures
are the stages' own metrics; cells by class come from ``scripts/dump_cells.tcl`` and transitions from
``scripts/measure_stage_transitions.tcl``, both run on the saved databases (slow corner, placement estimates).

Cells by class
--------------

=================  =================  =================  =================  =================
class              5_place 1.0        5_place 1.1        6_cts 1.0          6_cts 1.1
=================  =================  =================  =================  =================
netlist            13,134             13,134             13,135             13,135
clock tree         0                  0                  1,191              1,182
port buffers       330                330                330                330
repair buffers     2,692              3,351              2,705              3,368
hold cells         0                  0                  120                213
tie cells          3,967              540                3,967              540
all cells          20,123             17,355             21,448             18,768
cell area (um2)    429,770            413,674            461,030            446,350
=================  =================  =================  =================  =================

- The ties give back 24,872 um2 (28,790.9 to 3,919.1 um2). At ``6_cts`` the cell area is 14,680 um2 (3.2%) lower.
- The transition limit costs 7,121 um2 of repair buffers at ``6_cts`` (663 more), hold cells 1,519 um2 more (93
  more), port buffers 700 um2 and netlist cells 1,110 um2 by sizing: about 10,450 um2 in all, less than the ties
  give back.
- Global placement shared 3,971 ties down to 544 (largest fanout 8, no tie created); ``dump_cells.tcl`` counts 540
  at ``5_place``. Where the other 4 went was not traced.

Timing and transitions
----------------------

=================================  ============  ============  ============  ============
figure                             5_place 1.0   5_place 1.1   6_cts 1.0     6_cts 1.1
=================================  ============  ============  ============  ============
setup WNS, slow (ns)               -0.221        -0.010        +0.036        +0.008
setup TNS, slow (ns)               -4.830        -0.143        0.000         0.000
hold WNS, fast (ns)                -0.273        -0.286        +0.014        +0.033
worst data transition, slow (ns)   4.190         4.190         3.870         3.245
pins over 1.0 ns                   4,884         4,193         782           27
=================================  ============  ============  ============  ============

- At ``5_place`` the clocks are ideal and unbuffered: the worst "data" pin is a clock gate's ``GCLK`` output,
  which the tool classes as data before propagation, and most pins over 1.0 ns lie on clock nets. The placement
  stage is no judge of transitions.
- At ``6_cts`` 27 pins stay over 1.0 ns, the worst ``u_queue.g_place[1].u_gate.u_cell/GATE`` at 3.245 ns on a
  7-load net of a ``sg13g2_nor3_1``: the clock-tree stage's ``repair_timing`` rebuilt that net after placement's
  slew repair. The route stage's ``repair_design`` (30% margin) follows; the final check is the judge.
- Setup at ``6_cts`` is 0.028 ns lower and hold 0.019 ns higher; both are met.

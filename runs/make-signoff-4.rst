make-signoff-4: make signoff from a clean clone, with diodes at the partition's inputs
=====================================================================================

``make signoff`` at commit f969347, in a fresh clone with an empty build folder,
started at 17:53:31Z. Commit f969347 adds an antenna diode in the row nearest each connected input pin of the
partition (170 diodes: 96 at north pins, 74 at west pins), for the 69 nets that the strict antenna check of the
top had found over a ratio of 220 in run make-signoff-3.

The clone has no lock beside it, so every sign-off of this run, and of the follow-up runs below, reports
``lock`` not applicable: nothing was compared. ``signoff lock`` in the main checkout at commit e3fe780 printed
``pass files: 0 of 2 locked files are missing or changed`` and ``LOCK PASS``. The report excerpts in runs/excerpts
were not regenerated from this run and remain those of run make-signoff-3.

The run ended at 22:03:45Z. Its list, as build/signoff_steps.txt holds it::

    # make signoff from f969347, started 2026-12-21T17:53:31Z
    PASS finish-port 2683 s
    PASS views-port 1 s
    FAIL signoff-port 2877 s
    PASS antenna-strict-port 614 s
    PASS measure-clock-port 82 s
    PASS finish-top 4765 s
    FAIL signoff-top 2921 s
    FAIL antenna-strict-top 1450 s
    PASS measure-channels 1 s
    PASS hold-buffers 4 s
    FAIL signoff-eco-port 5928 s
    PASS dft-checks 764 s
    PASS flat-timing 170 s
    PASS ir-sum 0 s
    FAIL signoff-eco-top 2189 s
    FAIL handoff 66 s
    # ended 2026-12-21T22:03:45Z, 6 of 16 steps failed

Partition
---------

- ``finish-port`` PASS (2,683 s): the 170 input diodes legalised; global route 27.94% usage, 0 overflow; setup
  +0.002 ns and hold +0.117 ns (fast) on global routes; detailed route 0 faults (821 s); the hold stage ends at
  setup +0.002 ns, hold +0.041 ns on the flow's extraction, 0 router faults, 0 antenna nets, 475,538 um2 of cells.
- ``signoff-port`` FAIL (2,877 s): ``SIGNOFF FAIL fta_port (not signed off): 28 passed; failed: electrical``.
  Electrical passed 17 of 19 items; the two failed items are one pin in both modes:
  ``g_bank[2].u_bank.dout_valid$_DFF_PN0_/Q 309.5 fF (at most 300)`` at slow. The hold stage had repaired slew and
  capacitance on the detailed route's extraction and routed the touched nets again, but nothing judged the
  limits on the wires that came out of that. Everything else passed: setup_slack_ns 0.084534, hold_slack_ns
  0.079129, DRC 3 of 3 items (2,870 s), LVS 10 of 10, record 19 of 19.
- ``antenna-strict-port`` PASS (614 s). ``measure-clock-port`` PASS (82 s).

Top
---

- ``finish-top`` PASS (4,765 s), on this run's partition views: placement setup +0.302 ns; global route 14.81%
  usage, 0 overflow, 522 diodes beside partition inputs, 490 beside gates that the partitions drive, 226 partition
  pins without a row within reach (the outer partitions' north pins, now covered inside the partition); the repair
  stage ends at setup +0.088 ns and hold +0.050 ns on the flow's extraction, 19,037 cells, 268 hold cells (1.05%
  of cell area), 2 router markers (TopMetal1 shorts named on ``g_edge[0]`` nets at the first supply strap of
  ``u_port1``, the kind left open in run top-route-6).
- ``signoff-top`` FAIL (2,921 s): ``SIGNOFF FAIL fta_top (not signed off): 29 passed; failed: levels``. The only
  failed item: ``fta_port: build/flow/fta_port/signoff/report.json says FAIL`` (the partition's electrical miss).
  Everything else passed: setup_slack_ns 0.32684, hold_slack_ns 0.071955, DRC 3 of 3 items (2,914 s), LVS 11 of
  11, IR, electrical, crossings, record 16 of 16 (within 2% of runs/signoff.csv).
- Strict antenna check of the same top GDS, run by hand beside ``signoff-top`` into build/antenna/fta_top_early
  (1,277 s): ``ANTENNA_STRICT FAIL: 1 nets over a ratio of 220``, worst 239.0, on Metal3 to TopMetal2; 0 markers on
  every other rule. In run make-signoff-3 it was 69 nets, worst 2,680.7: the partition's input diodes cleared
  all of those. The one net left has two gate shapes; the first lies inside the lower counter SRAM, 33 um in
  from its pin edge. It was first taken for ``sram_clk``, the SRAMs' shared clock net from ``sram_clk_buffer``
  (all on Metal2, about 100 um), whose pin lies 0.4 um away across x; commit e3fe780 put diodes on that net.
  Run top-limits-1 (below) showed that guess wrong.

Later steps
-----------

- ``antenna-strict-top`` FAIL (1,450 s): the same single net as the check run by hand above.
- ``measure-channels`` PASS: the plain channels are 37.80 um (at most 40 um).
- ``hold-buffers`` PASS: the partition 1,231 hold buffers, 4.23% of 475,538 um2; the top 268, 1.05% of
  416,731 um2 (each under 8%).
- ``signoff-eco-port`` FAIL (5,928 s): ``SIGNOFF FAIL fta_port-eco (not signed off): 30 passed; failed:
  electrical``; the same register output, carried over from the frozen partition (309.5 fF at slow, 309.9 fF at
  typ, 310.3 fF at fast, against 300 fF); none of the 5 banned cells among 89,434 instances; setup_slack_ns
  0.070073, hold_slack_ns 0.09656 under the updated kit.
- ``dft-checks`` PASS (764 s): the partition's 4 chains (1,042 to 1,043 flops) and the top's 18 flush with 0
  mismatches; four-state runs pass, 3 of the partition and 2 of the top.
- ``flat-timing`` PASS (170 s): 111,108 instances, the partitions linked from the partition's sign-off netlist;
  setup +0.088 ns and hold +0.153 ns at slow, hold +0.043 ns at fast; 0 failing endpoints inside, in the top
  and across; 907 drivers with no load left unannotated.
- ``ir-sum`` PASS: VDD 0.080% in the partition and 0.185% in the top, 0.265% in all; VSS 0.115% and 0.286%,
  0.401%; each under 3%.

Top ECO
-------

The top's ECO build was started by hand (``make eco-top``, the target that ``signoff-eco-top`` needs) at
20:21:57Z, once ``finish-top`` and the partition's ECO views were written. Its first round swapped all 1,055
banned instances (2,119 instances added), 0 router faults, 0 antenna nets; the flow's setup went from -0.156 ns
after the swap to +0.040 ns after repair, and read -0.361 ns on the round's extracted wires under the updated
kit. The second round stopped in ``repair_timing``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout1328/X' and net 'net1327' at grid
    (1947600, 2156400): found route to 1 pins, expected 4

``signoff-eco-top`` then ran ``make eco-top`` again from its first round and stopped at the same point (2,189 s).
``handoff`` FAIL (66 s): ``HANDOFF FAIL: 7 views missing``, all of the top's ECO build (GDS, netlist, LEF, three
Liberty views, SPEF); every other view of both levels and both builds was collected.

Three changes to the second round were tried on a copy of the first round's database, none committed: repair
without buffering (``-skip_buffering -skip_gate_cloning``), the global routes ended and started again after
``repair_design``, and a full ``global_route`` before the incremental mode. Each stopped on the same net at the
same point. ``net1327`` holds a wire and 12 guides, its driver ``fanout1328`` (``sg13g2_buf_2``) and 4 loads.

Run port-limits-1
-----------------

The partition's limit stage of commit b3661ab (``flow/fta_port/limits.tcl``, stage 7_3_limits) on a copy of this
run's 7_route, at 4 threads (437 s): it named the same pin that sign-off had failed, 1 pin over before; it took
the driver from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, 1 cell moved or resized, 6 nets routed again, 0
router faults, 0 antenna nets, 0 pins over after one round; flow setup +0.023 ns, hold +0.041 ns at fast. The
finish stage and its three views then ran in a clone at b3661ab, 4 threads,
and ``signoff run signoff/fta_port.toml --out build/flow/fta_port/signoff -j 4`` on it ended ``SIGNOFF PASS
fta_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``: electrical 19 of 19,
setup_slack_ns 0.084878, hold_slack_ns 0.079354, DRC 3 of 3 items (2,938 s), LVS 10 of 10, record 19 of 19.
The lock is not applicable for the reason given above.

Run top-limits-1
----------------

The top at commit e3fe780, with a diode beside each SRAM clock pin driven by logic, built in the clone of run
port-limits-1 on that run's partition views (``make views-port finish-top``, with the partition's stages held as
built by ``make -o``), from 20:33:58Z to 21:48:46Z. The partition's LEF is the same file as in make-signoff-4;
its three Liberty views differ. Flow figures: placement setup +0.302 ns; global route 14.81% usage, 0 overflow,
2 diodes at the SRAM clock pins; repair ends at setup +0.115 ns, hold +0.050 ns, 0 router markers, 19,070 cells,
417,261 um2, 301 hold cells (1.18% of cell area).

- ``signoff run signoff/fta_top.toml --out build/flow/fta_top/signoff -j 8`` (``make signoff-top``):
  ``SIGNOFF PASS fta_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``. setup_slack_ns 0.29776,
  hold_slack_ns 0.071509, electrical 19 of 19, DRC 3 of 3 items (2,995 s), LVS 11 of 11, levels 1 of 1 (the
  partition of run port-limits-1), record 16 of 16; power 129.57 mW, cell_area_um2 423,624.
- Strict antenna check (``make antenna-strict-top``, 1,412 s): ``ANTENNA_STRICT FAIL: 1 nets over a ratio of
  220``, worst 241.9, at the same gate as in make-signoff-4; one more net at 200.1 (allowed up to 220). The SRAM
  clock diodes did not clear it, so its net is not ``sram_clk``. The gate lies 33 um inside the lower counter SRAM;
  across x, the nearest pin centres are ``A_CLK`` (0.4 um), ``A_BIST_MEN`` (0.6 um), ``A_MEN`` (0.9 um) and
  ``A_BIST_CLK`` (1.1 um). ``A_BIST_MEN`` and ``A_BIST_CLK`` are held by tie cells on Metal2 alone, ``A_CLK`` now has
  its diodes, and ``A_MEN``'s net ``net3070`` runs from a repair buffer up to Metal5. The net was found this way, by elimination, not traced in the GDS. The strict deck counts
  no driver's diffusion, and an SRAM input's gate is 0.2 um2 (its LEF's ANTENNAGATEAREA).
- ``make measure-channels``: 37.80 um. ``make hold-buffers``: partition 4.23%, top 1.18% (301 cells, 4,915 of
  417,261 um2). ``make flat-timing``: setup +0.112 ns and hold +0.134 ns at slow, hold +0.043 ns at fast, 0 failing
  endpoints. ``make ir-sum``: VDD 0.265%, VSS 0.401%.

Commit db016f6 then puts a diode beside every SRAM input pin driven by logic (88), and run top-limits-2 rebuilds
this top from its clock tree with it (in a clone of its own, started 22:14Z), then runs the strict
antenna check. Its global route placed the 88 diodes with 0 overflow and setup -0.327 ns; the top was finished at 23:29:24Z
(repair: setup +0.129 ns, hold +0.049 ns on the flow's extraction, 2 router markers of the kind above, 287 hold
cells, 1.12% of cell area). Its strict antenna check (``make antenna-strict-top``, 1,459 s): ``ANTENNA_STRICT
PASS: no net over a ratio of 220 and no marker of another rule``; 1 net over 200 (200.2, allowed up to 220),
worst 200.2. Its sign-off (``make signoff-top``, 23:59Z to 00:50Z) ended ``SIGNOFF FAIL fta_top (not signed off): 29
passed; failed: antenna``: ``2 nets break an antenna rule: g_edge[0].u_edge.port_reg_rdata[4] on Metal3 at
wire4768/A (ratio 489.47, at most 200.00), port_rma_tdata[248] on Metal3 at wire4756/A (ratio 347.10, at most
200.00)``. Both gates are wire buffers of the top's repair stage. Everything else passed: setup_slack_ns 0.27665,
hold_slack_ns 0.071559, DRC 3 of 3 items, LVS 11 of 11, levels 1 of 1, record 16 of 16. Sign-off's antenna check
and the strict deck disagree on these two nets; the cause was not looked into.

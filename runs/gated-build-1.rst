Run gated-build-1: release 1.2's gated RTL built and signed off with make signoff
===================================================================================

Run gated-build-1 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone placed beside the signed-off limits, its
build folder a link to an empty folder in the machine's cache area, with ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set as ``.ci/run`` sets them. It is the first build of release 1.2's clock-gated RTL
(both levels) with the leaner partition clock tree, the scan-enable tree sized to its load, the partition's
``rst_n`` budget split 4.0 / 4.25 ns and the top's band held at release 1.1's 415.80 um. Each pass restarts
``make signoff`` in the same build: a stage reruns only where its inputs' content changed.

Pass 1: commit 6af9e86, from the empty build
--------------------------------------------

2026-12-24, 04:41 to 06:02 UTC, stopped by hand once two faults were known. ``build/signoff_steps.txt``::

  # make signoff from 6af9e86, started 2026-12-24T04:41:04Z
  PASS finish-port 1634 s
  PASS views-port 1 s
  PASS signoff-port 1140 s
  PASS antenna-strict-port 344 s
  PASS measure-clock-port 36 s
  PASS eco-port 1802 s
  PASS finish-top 2088 s
  FAIL signoff-eco-port-built 1257 s
  FAIL signoff-top 1155 s
  FAIL eco-top 1143 s

The last two lines are the steps that the stop cut short; ``signoff-top`` had already failed one item.

- ``SIGNOFF PASS fta_port: 29 passed``: power 16.326 mW (release 1.1: 27.314 mW), cell area 447,640 um2
  (471,964), setup +0.21696 ns, hold +0.035603 ns, 12,318 synthesised cells.
- ``SIGNOFF FAIL fta_port-eco: 30 passed; failed: clocks``: ``slew/func/typ_1p20V_25C: 160.44 ps (at most 150),
  g_bank[3].u_bank.sram_wdata[47]$_SDFF_PP0_/CLK; 5 of 4169 pins over``. The frozen build read 129.57 ps on the
  same pin. Its leaf net, ``clknet_4_14_0_g_bank[3].u_bank.request_clk`` (a ``sg13g2_buf_16`` to five flops),
  carries 0.156 pF at typical in the frozen SPEF and 0.203 pF in the ECO's (+31%, against the kit update's 12%).
  Power 16.799 mW, cell area 465,633 um2, setup +0.142096 ns, hold +0.082662 ns.
- ``fta_top``: ``electrical`` failed ``port_buffers: 1 ports meet logic with no buffer or pad between:
  scan_in[17]``. The RTL leaves the top's own chain inputs unread, so the placement's port buffering gave them no
  buffer, and the scan stitch joined chain 17's first flop, ``u_rst_sync.u_samp_sync.stage1``, straight to its
  port; in release 1.1 a repair buffer on the long wire had stood there by chance. Every other check that ran
  before the stop passed (26 of them, power among them).
- The top's own cells: 718 hold cells, 2.79% of its cell area (release 1.1: 89, 0.36%), cell area at the finish
  stage 418,920 um2, over release 1.1's 409,811 um2 and the release's area target. Of the 717 hold cells in the
  final netlist, 368 drive ``cfg_agent``'s SCD pins, and 486 in all drive scan inputs (SCD): the top's chain 16
  was stitched in rows alone, across the branches of the 51 clock gates.
- The top's own power at sign-off (instance power by class, the partitions excluded): 8.699 mW against 21.765 mW
  in release 1.1; flops and gates 3.715 mW (11.722), clock tree 3.514 mW (8.261).

Fixes, each in the commit that the next pass starts from:

1. Commit 1407fcd: the top's scan stitch gives an unread scan input a port buffer beside its pin; the partition's
   route stage buffers clock pins and sizes clock buffers from 0.125 ns at slow (was 0.15 ns), so that the frozen
   design keeps margin for the kit update's wire, as the specification asks.
2. Commit cbaf941: the top's chain 16 takes the flops behind each clock gate one after another, groups by their
   mean row; on the gated top's placement the chain changes group 53 times over 3,818 flops.

``make gate-enables GATES_LEVEL=fta_port GATES_EXPECTED=38`` on pass 1's frozen partition (scripts/
report_gate_enables.tcl): ``GATE ENABLES PASS``, 38 gates; worst setup at a gate at slow 0.220 ns from ``rst_n``
(``u_parse.u_fields_gate``), 0.320 ns from ``tg_next_tag[4]`` (``u_tag_gate``), 0.696 ns from ``scan_en`` at SCE,
3.379 ns from registers; worst hold at a gate at fast 0.130 ns; gate clock lead at slow 0.434 to 1.338 ns, mean
0.771 ns.

CI at commit 063a9c1 (this record's pass 1 and the fixes): run ci-15, ``.ci/run`` in a clean clone with an empty
HOME, 2026-12-24 from 06:14 to 06:26 UTC (751 s): ``23 passed, 0 failed``. It adds four steps to release 1.1's
19: the ``evcnt`` unit bench with its random starts from reset at time zero (unit-top-evcnt), the partition's
clock-gating assertions on their forced faults (assert-live-port), the cycle-for-cycle comparison of every
partition output and SRAM control pin with release 1.1's RTL and its planted held A_WEN (compare-outputs-port),
and the power scripts' planted faults (power-script-faults).

Pass 2: commit cbaf941, in the same build
-----------------------------------------

2026-12-24, 06:06 to 07:28 UTC, stopped by hand once the top's fault was known again. The partition reran from
global route (its route stage's clock limits changed); the top from placement (its scan stitch changed).
``build/signoff_steps.txt``::

  # make signoff from cbaf941, started 2026-12-24T06:06:05Z
  PASS finish-port 1356 s
  PASS views-port 0 s
  PASS signoff-port 1249 s
  PASS antenna-strict-port 309 s
  PASS measure-clock-port 31 s
  PASS finish-top 2073 s
  PASS eco-port 2270 s
  FAIL signoff-top 1412 s

- ``SIGNOFF PASS fta_port: 29 passed``: power 16.408 mW, cell area 448,230 um2, setup +0.13202 ns, hold +0.019966
  ns. The route stage buffered 10 clock pins' nets and sized 27 clock buffers up from 0.125 ns at slow, and left
  2 clock pins over that figure (``slow_clock_sinks_after``). Worst clock slew at typical 129.57 ps in pass 1.
- ``fta_port-eco``: the 28 checks that ended before the stop all passed, ``clocks`` among them (10 of 10): the
  clock slew at typical that failed in pass 1 is mended. Its instance power sums to 16.879 mW.
- ``SIGNOFF FAIL fta_top: 29 passed; failed: electrical``, again ``port_buffers: scan_in[17]``. Synthesis had
  left the unread port on a net of its own with no load, and the fix of 1407fcd tested for no net. Commit dd3387e
  tests for a buffer on the port's net instead; the placement stage run alone on pass 2's ``2_pdn.odb`` then adds
  ``scan_in_16_port_buffer`` and ``scan_in_17_port_buffer``. Every other check passed. Figures: power 74.350 mW
  (release 1.1: 131.021 mW), cell area 418,034 um2 (409,811 um2), setup +0.103312 ns, hold +0.050328 ns, 18,820
  placed cells; the top's own hold cells 228, 0.90% of its cell area at the finish stage (pass 1: 718, 2.79%).
- The ECO top was building on the frozen top with that fault when the pass stopped.

Pass 3: commit dd3387e, in the same build
-----------------------------------------

Started 2026-12-24 at 07:28:39 UTC. The partition and its ECO build are unchanged (their stages are skipped);
the top reruns from placement.

Partition sign-offs of pass 3 (the databases of pass 2, unchanged):

- ``SIGNOFF PASS fta_port: 29 passed`` (949 s), the same figures as pass 2: power 16.408 mW, setup +0.13202 ns,
  hold +0.019966 ns. The worst hold path at fast runs from ``u_queue.entry_row[1]`` to
  ``g_bank[3].u_bank.sram_addr[3]`` (+0.0200 ns), into the address register that release 1.2 put behind the
  bank's request gate; release 1.1's worst was +0.093551 ns.
- ``SIGNOFF PASS fta_port-eco: 31 passed`` (1,071 s): power 16.879 mW, cell area 466,320 um2, setup +0.18837 ns,
  hold +0.082105 ns. The clock slew at typical that failed in pass 1 passes.
- Run gate-enables-1.2-port, ``make gate-enables GATES_LEVEL=fta_port GATES_EXPECTED=38`` on both builds, 07:55
  UTC: frozen ``GATE ENABLES PASS``, worst setup +0.134 ns from ``rst_n`` (``u_parse.u_fields_gate``), +0.398 ns
  from ``tg_next_tag[4]``, +0.693 ns from ``scan_en``, worst hold +0.128 ns, gate lead 0.434 to 1.339 ns at slow;
  ECO ``GATE ENABLES PASS``, worst setup +0.236 ns from ``rst_n``, +0.264 ns from ``scan_en``, +0.283 ns from
  ``tg_next_tag[4]``, worst hold +0.117 ns.

The rest of pass 3, ended 2026-12-24 at about 08:35 UTC. ``build/signoff_steps.txt`` after the partition's
steps above::

  PASS finish-top 1647 s
  FAIL eco-top 86 s
  FAIL signoff-eco-top 88 s
  FAIL signoff-top 980 s
  PASS antenna-strict-top 571 s
  PASS measure-channels 0 s
  PASS hold-buffers 2 s
  PASS dft-checks 306 s
  PASS flat-timing 79 s
  PASS ir-sum 0 s
  FAIL transitions 54 s
  FAIL gate-enables-all 91 s
  FAIL release-targets 1 s

``handoff`` had not run when the session's records were written.

- ``SIGNOFF FAIL fta_top: 29 passed; failed: slack``: ``setup/func/slow_1p08V_125C: -0.11908 ns``, one endpoint,
  ``u_evcnt.u_bank1.read_ack`` to ``u_cfg_agent.u_serve.data[27]/D``. The port buffers now pass (``electrical``).
  The new port buffers moved the placement; pass 2's top met setup by +0.103312 ns. Power 74.382 mW, cell area
  417,980 um2, hold +0.050868 ns. Flat timing reads the same path: setup -0.119 ns at slow, hold +0.081 ns.
- ``eco-top`` stopped in its first round: ``ECO LIMITS FAIL: no allowed cell stronger than sg13g2_buf_16 in its
  family``, on the long-wire buffers ``wire2649`` and ``wire2603``, already ``sg13g2_buf_16`` after one sizing;
  so the ECO top, its sign-off and its gate and transition checks have no result.
- ``transitions``: the frozen top has 2 pins over 1.0 ns at slow (listing build/transitions/fta_top.frozen.rpt);
  both partition builds pass (worst 0.9868 ns).
- ``gate-enables-all``: frozen partition, frozen top and ECO partition pass; the top's worst enable is +0.088 ns
  at ``u_cfg_agent.u_serve.u_data_gate`` from ``step[0]``; the ECO top has no netlist.
- Channels: the plain ones 37.80 um; hold buffers 3.91% (partition) and 0.93% (top, 234 cells); IR drop VDD
  0.213%, VSS 0.167% (partition and top added); scan flush of every chain passes (``dft-checks``).

Next: the top's setup path and its two slow pins, and the ECO's limit repair on the long nets that a
``sg13g2_buf_16`` cannot drive (split them with a second buffer), then run make-signoff-11 from an empty build.

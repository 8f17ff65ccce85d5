Run make-signoff-12: diodes beside the hardened blocks, built and signed off at one commit
==========================================================================================

Run make-signoff-12 is ``make signoff SIGNOFF_RECORD=1`` in fresh clones placed beside the signed-off limits, each
build folder a link to a folder in the machine's cache area, with ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and
``TMPDIR`` set as ``.ci/run`` sets them, on 15 cores at the pinned thread counts. It builds main's RTL (as run
make-signoff-11 built it) with a diode beside every input of a hardened block and every gate that one drives, at
both levels and again after each repair (flow/lib/diodes.tcl), and with the partition's limits stage also sizing
for setup and for late registers on the final extraction. Four passes; the fourth, at commit c60b5f0, is the one
whose steps stand below.

Passes
------

- Pass 1, 2026-12-26 from 13:12:31 UTC at commit 5ad7917 (the diodes). Its build folder started with a copy of the
  partition's stages up to ``6_cts`` from a clone of 5209ff5, whose inputs to those stages are the same files.
  ``finish-port`` passed (1,518 s), but the partition's flow read setup -0.123 ns at slow after its routed repair
  and -0.101 ns after the limits stage, on ``rst_n``'s path into ``u_align.u_section_gate``'s enable (run
  make-signoff-11's flow: +0.065 ns). Stopped by hand at about 13:50 UTC to take commit fbdf8eb.
- Pass 2, from 13:50:51 UTC at commit fbdf8eb (setup repaired by sizing in the limits stage), in the same build
  with the top's and the ECOs' folders removed. The limits stage took setup to +0.059 ns in one round.
  ``SIGNOFF PASS fta_port: 29 passed`` (setup +0.064898 ns, hold +0.073543 ns) and ``SIGNOFF PASS fta_top: 30
  passed`` (setup +0.061045 ns, hold +0.003277 ns); the strict antenna check passed at both levels with no net over
  200. Two steps failed:

  - ``SIGNOFF FAIL fta_port-eco``, ``clocks``: ``port_skew/func/slow_1p08V_125C/clk: 0.50873 ns (at most 0.5),
    g_bank[3].u_bank.sram_wdata[44]$_SDFF_PP0_/CLK at 3.235, mean 2.726; 5 of 4222 port registers over``. The five
    registers hang on the routed repair's sink buffer ``clkbuf_sink_12`` and were 0.446 ns after the mean in the
    frozen partition; the kit update's wires added 0.063 ns, and sign-off holds the ECO's clock tree frozen.
  - ``eco-top``: ``ECO LIMITS FAIL: 2 pins over their slew or capacitance limit (after)``,
    ``u_evcnt.u_bank0.u_sram.u_macro/A_DOUT[17]`` and ``[23]``. Each diode pass after the first had added another
    diode beside the net's gate, since the legaliser had put the earlier one more than 10 um away: six on
    ``sram_dout[17]``.

  The strict antenna check of the partition ECO's GDS, run by hand on this build, passed with one net at 200.7.
  Stopped by hand at about 15:40 UTC.
- Pass 3, from 15:31:11 UTC at commit 4ff328c (the late-register sizing), in a second clone whose build folder
  started with a copy of pass 2's partition stages up to ``7_route``. ``finish-port`` failed (488 s): the limits
  stage's first round sized ``clkbuf_sink_12`` and its driver (the latest register 0.360 ns after the mean, from
  0.468 ns) and read setup +0.029 ns; a second round for setup changed no cell and routed no net, and its
  extraction read 50 pins over their limits and -0.227 ns. Stopped by hand at about 15:40 UTC.
- Pass 4, from 15:41:47 UTC at commit c60b5f0 (setup and late-register sizing in the first round only; diode
  passes after the first add none on a driven net that holds one), in the second clone with the top's, the ECOs'
  and the limits stage's results removed. The partition's stages up to ``7_route`` are pass 2's, whose inputs are
  the same files.

``build/signoff_steps.txt`` of pass 4::

  # make signoff from c60b5f0, started 2026-12-26T15:41:47Z
  PASS finish-port 764 s
  PASS views-port 0 s
  PASS signoff-port 1190 s
  PASS antenna-strict-port 374 s
  PASS measure-clock-port 43 s
  PASS finish-top 2273 s
  PASS eco-port 2357 s
  PASS signoff-top 1373 s
  PASS signoff-eco-port-built 1449 s
  PASS antenna-strict-eco-port 353 s
  PASS antenna-strict-top 791 s
  PASS measure-channels 1 s
  PASS hold-buffers 3 s
  PASS dft-checks 567 s
  PASS eco-top 2949 s
  PASS antenna-strict-eco-top 987 s
  FAIL signoff-eco-top 1856 s
  PASS flat-timing 119 s
  PASS ir-sum 1 s
  PASS transitions 139 s
  PASS gate-enables-all 267 s
  FAIL release-targets 1 s
  PASS handoff 1907 s
  # ended 2026-12-26T18:34:27Z, 2 of 23 steps failed

``make signoff`` ended with status 1 on the two failed steps, the top ECO's sign-off and the release targets
(below). Pass 4 took 2 h 52 min 40 s.

Sign-off
--------

Sign-off lines of the four ``--record`` runs (each lists ``record`` as not applicable, since it writes the
figures instead of comparing them)::

  SIGNOFF PASS fta_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS fta_port-eco: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF FAIL fta_top-eco (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, faults, record

``fta_top-eco`` fails ``clocks`` on clock pin slew at typical, in both modes: ``slew/func/typ_1p20V_25C: 181.58 ps
(at most 150), u_evcnt.u_bank1.candidate[324]$_DFF_PN0_/CLK; 5 of 3915 pins over``. The frozen top's worst is
97.875 ps (``rma_tdata[1]``). The five flops share the leaf net
``clknet_4_10__leaf_u_evcnt.u_bank1.g_group[2].u_gate.gated_clk``, driven by an ``sg13g2_buf_16``; in both
databases the flop stands at x 2,210.88 um, y 2,173.50 um on the same master. The cause was not traced.

Figures lines (5 significant digits where sign-off prints them so):

.. list-table::
   :header-rows: 1

   * - build
     - setup at slow
     - hold
     - power
     - cell area
   * - ``fta_port``
     - +0.035216 ns
     - +0.074271 ns
     - 16.706 mW
     - 458,530 um2
   * - ``fta_top``
     - +0.15979 ns
     - +0.047669 ns
     - 75.757 mW
     - 426,720 um2
   * - ``fta_port-eco``
     - +0.070615 ns
     - +0.084586 ns
     - 17.198 mW
     - 477,480 um2
   * - ``fta_top-eco``
     - +0.061927 ns
     - +0.044011 ns
     - 77.927 mW
     - 429,680 um2

- All four sign-offs read the bench at 10 cycles of latency, spread 0, drain 1,281 cycles and 0 ingress stall
  cycles.
- Sign-off's port skew of ``clk`` at slow: partition 0.35124 ns frozen and 0.40865 ns ECO (pass 2: 0.446 and
  0.50873 ns).
- In ``shift``, with ``scan_en`` free and timed at 40 ns, the worst path from ``scan_en`` in the frozen top's setup
  report at slow is +21.174 ns; the worst shift path of all is +7.446 ns.
- runs/signoff.csv as the four runs wrote it has md5 624b207c. Its commit carries it alone.

Project checks
--------------

- Flat timing of the frozen hierarchy (98,351 instances): setup +0.160 ns and hold +0.178 ns at slow, hold +0.048
  ns at fast, 0 failing endpoints.
- Static IR drop: VDD 0.047% in the partition + 0.107% in the top = 0.154%; VSS 0.072% + 0.156% = 0.228%; under
  3% each.
- Hold buffers: 3.99% of the partition's cell area (1,110 cells, 18,126 um2) and 1.36% of the top's (349 cells,
  5,699 um2), under 8% each.
- Channels: 3; the two plain ones 37.80 um wide; the band between ``u_port1`` and ``u_port2`` 415.80 um with 2
  SRAMs and 15,356 cells.
- Transitions at slow on sign-off's extracted wires: 0 pins over 1.0 ns in all four builds; worst data 0.9803 ns
  (frozen, ``g_bank[3].u_bank.sram_addr[7]``'s D) and 0.9863 ns (ECO top,
  ``u_evcnt.u_bank1.g_group[2].u_gate.u_cell/SCE``).
- Partition clock (``measure-clock-port``): every SRAM at least 0.9 ns ahead of its bank's registers at slow; on the
  final database 2.258 to 2.952 ns at slow, mean 2.609 ns.
- Strict antenna check (the project's deck; a ratio up to 220 may stand): partition frozen and ECO, 0 nets over
  200; top frozen and ECO, 1 net at 202.4 (gate at x 393.46 um, y 2,096.57 um), 0 over 220. ``PASS`` on all four.
- The scan and four-state checks (``dft-checks``): pass.
- Clock gates (``gate-enables-all``): every enable meets setup and hold at both levels of both builds.
- Release targets: 5 of 6 met. ``fta_top``'s cell area, 426,720 um2 against release 1.1's 409,811 um2, is missed.
- ``handoff``: 68 views, 501,799,461 bytes, every one read back, the plain SDCs checked (manifest
  runs/handoff-manifest.make-signoff-12.csv; ECO counts runs/eco-changes.make-signoff-12.txt). The ECO added 3,087
  instances in the partition (64 of them diodes), removed 1,561 and resized 81; in the top 2,119 (20 diodes),
  1,020 and 114. Both files name the commit as c60b5f0-dirty: runs/signoff.csv had been written by the four
  ``--record`` runs before them.

Diodes
------

- Partition, global-route stage: 170 diodes at its input pins (as before), 308 beside the SRAMs' untied inputs
  (77 a bank) and 256 beside the gates that the SRAMs drive (64 a bank); the repairs' later passes added 0.
- Top, global-route stage: 606 beside partition and SRAM inputs and 558 beside gates that the partitions and
  SRAMs drive; 222 partition pins have no free row within 40 um (the north pins that face a plain channel; each
  has the partition's own diode). After the global-route repair 35 and 15 more, after the repair round 40 and 1.
- The ECO rounds added none at either level.

Flow figures
------------

- Partition limits stage: 5 late registers (latest 0.468 ns after the mean, late arrival at slow), 2 clock buffers
  sized, 4 cells changed and their nets routed again; then 0 late registers (latest 0.360 ns) and setup +0.029 ns
  at slow. Final: 18,961 cells, 454,211 um2, setup +0.030 ns, hold +0.074 ns at fast.
- Sign-off's port skew of the partition: 0.351 ns frozen, 0.409 ns ECO (pass 2: 0.446 and 0.509 ns).

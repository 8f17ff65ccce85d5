Run gate-enables-faults-1: the clock gate enable report on bad inputs
=====================================================================

``make gate-enables-faults GATES_BUILD=<build>`` (``mk/gates.mk`` of commit 2704d90) ran on make-signoff-10's
partition (release 1.1, the inputs of run gate-enables-1.1) on 2026-12-24 at 05:04 UTC, in 63 s of wall time.
``<build>`` stands for that build folder. Each of four cases must end in ``GATE ENABLES FAIL`` with its own reason,
and the target fails if one passes or fails for another reason. The target ended with exit 0::

  period: GATE ENABLES FAIL: 11 slacks below 0 ns, the worst -1.906 ns, setup at u_queue.g_place[1].u_gate.u_cell/SCE from scan_en
  missing: GATE ENABLES FAIL: build/gates/faults/empty/flow/fta_port/signoff/layout/final.v can't be read
  ungated: GATE ENABLES FAIL: no sg13g2_slgcp_1 in the level; 0 gates where 10 are expected
  cut: GATE ENABLES FAIL: 9 other faults, the first: the fast session's table build/gates/faults/cut/fast.tsv ends before its end line

- ``period``: ``tests/cases/gate_enables_period_6ns.sdc``, read after this checkout's func SDC, sets the clock to
  6.0 ns. Every setup slack at a gate drops by exactly 2.51 ns against the same run at 8.51 ns (20 of 20 pins
  compared), so the clock's uncertainty, derates and input delays stand. All 10 ``SCE`` pins and the configuration
  gate's ``GATE`` go below zero, and the enables from registers stay above (0.765 ns).
- ``missing``: a build folder without the level's files. Both sessions stop at the first file they can't read.
- ``ungated``: the partition's netlist with its 10 ``sg13g2_slgcp_1`` instances deleted (perl, into the build
  folder), with the build's SPEFs, and ``GATES_EXPECTED=10``. The sessions find no gate and fail on the count.
- ``cut``: the ``period`` case's fast table cut to its first three lines, read by a slow session. It fails on the
  missing end line and on the 8 gates left without a hold figure.

Lines of the ``period`` case::

  GATE ENABLES clock clk period 6.000 ns
  GATE ENABLES fta_port slow: 10 sg13g2_slgcp_1 found by the timer, 10 in <build>/flow/fta_port/signoff/layout/final.v
  GATE ENABLES counted 10 gates of sg13g2_slgcp_1; 10 in the netlist
  GATE ENABLES worst setup at slow from rst_n: -1.249 ns at u_regs.u_config_gate.u_cell/GATE from rst_n
  GATE ENABLES worst setup at slow from scan_en: -1.906 ns at u_queue.g_place[1].u_gate.u_cell/SCE from scan_en
  GATE ENABLES worst setup at slow from other inputs: no path
  GATE ENABLES worst setup at slow from registers: 0.765 ns at u_queue.g_place[3].u_gate.u_cell/GATE from u_align.record_q$_DFF_PN0_/Q
  GATE ENABLES worst hold at fast from rst_n: 0.753 ns at u_regs.u_config_gate.u_cell/GATE from rst_n
  GATE ENABLES worst hold at fast from scan_en: no path
  GATE ENABLES worst hold at fast from other inputs: no path
  GATE ENABLES worst hold at fast from registers: 0.557 ns at g_bank[1].u_bank.u_capture_gate.u_cell/GATE from g_bank[1].u_bank.dout_valid$_DFF_PN0_/Q
  GATE ENABLES lead at slow: min 0.769 ns, mean 1.110 ns, max 1.380 ns over 10 gates
  GATE ENABLES FAIL: 11 slacks below 0 ns, the worst -1.906 ns, setup at u_queue.g_place[1].u_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.906 ns, setup at u_queue.g_place[1].u_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.877 ns, setup at u_queue.g_place[3].u_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.860 ns, setup at u_queue.g_place[0].u_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.852 ns, setup at u_queue.g_place[2].u_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.735 ns, setup at u_queue.g_place[4].u_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.502 ns, setup at g_bank[0].u_bank.u_capture_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.502 ns, setup at g_bank[2].u_bank.u_capture_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.316 ns, setup at g_bank[1].u_bank.u_capture_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.316 ns, setup at g_bank[3].u_bank.u_capture_gate.u_cell/SCE from scan_en
  GATE ENABLES below zero: -1.249 ns, setup at u_regs.u_config_gate.u_cell/GATE from rst_n
  GATE ENABLES below zero: -0.938 ns, setup at u_regs.u_config_gate.u_cell/SCE from scan_en
  GATE ENABLES sessions: fast 7 s, slow 9 s, logs in build/gates/faults/period

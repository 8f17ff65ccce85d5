Run gate-enables-1.1: clock gate enable timing of release 1.1
=============================================================

Release 1.2 adds clock gates whose enables and test enables can start at a partition input, while each gate's
``CLK`` pin lies ahead of its registers' clock pins in the tree. Run gate-enables-1.1 gives the same figures for
release 1.1's gates, 10 in the partition and 16 in the top, so that 1.2's run has a reference.

``make gate-enables`` (``scripts/report_gate_enables.tcl`` and ``mk/gates.mk`` of commit 2704d90) read
make-signoff-10's build of release 1.1 (commit 698befb) without writing to it, on 2026-12-24 between 05:01 and
05:04 UTC. Here ``<build>`` stands for that build folder::

  make gate-enables GATES_LEVEL=fta_port GATES_BUILD=<build> GATES_COMMIT=698befb GATES_EXPECTED=10
  make gate-enables GATES_LEVEL=fta_top GATES_BUILD=<build> GATES_COMMIT=698befb GATES_EXPECTED=16
  make gate-enables GATES_LEVEL=fta_port GATES_BUILD=<build> GATES_VARIANT=eco GATES_COMMIT=698befb GATES_EXPECTED=10
  make gate-enables GATES_LEVEL=fta_top GATES_BUILD=<build> GATES_VARIANT=eco GATES_COMMIT=698befb GATES_EXPECTED=16

Each level is timed in two OpenSTA sessions (``sta -threads 4``), fast and then slow. Each session reads the
level's sign-off netlist (``signoff/layout/final.v``) and sign-off's SPEF of its corner, with the kit's Liberty
for that corner as ``flow/lib/kit.tcl`` names it (the files that sign-off's timing reads). The top is linked
flat by ``scripts/flat_load.tcl``, with the partition's sign-off netlist and SPEF in each of the four instances.
The SDC is the level's func SDC of commit 698befb, the one that make-signoff-10's sign-off read, with
``::clock_tree_built`` set and every clock propagated. The frozen inputs' md5 sums: partition netlist d6857682,
slow SPEF 98539e54, fast SPEF f1874375; top netlist 7a5ba04d, slow SPEF 214e24f0, fast SPEF e41a9e4c.

Results
-------

Worst slack by start-point kind, and each gate's lead (its registers' mean clock arrival less its ``CLK``
arrival, both midway between early and late), in ns. At the top the func SDC holds ``scan_en`` at 0, so every
``SCE`` pin is constant there and has no path.

.. list-table::
   :header-rows: 1

   * - build
     - gates
     - setup from ``rst_n``
     - setup from ``scan_en``
     - setup from other inputs
     - setup from registers
     - hold at fast
     - lead at slow
     - lead at fast
   * - partition, frozen
     - 10
     - 0.261
     - 0.604 (``SCE``)
     - no path
     - 3.275
     - 0.557
     - 0.769 to 1.380 (mean 1.110)
     - 0.329 to 0.578
   * - top, frozen
     - 16
     - no path
     - held at 0
     - 0.690
     - 0.334
     - 0.490
     - 0.545 to 1.054 (mean 0.836)
     - 0.232 to 0.445
   * - partition, ECO
     - 10
     - 0.172
     - 0.090 (``SCE``)
     - no path
     - 3.468
     - 0.542
     - 0.777 to 1.420 (mean 1.139)
     - 0.331 to 0.592
   * - top, ECO
     - 16
     - no path
     - held at 0
     - 0.492
     - 0.378
     - 0.478
     - 0.551 to 1.074 (mean 0.853)
     - 0.235 to 0.451

All four end in ``GATE ENABLES PASS``. Each level's timer count of ``sg13g2_slgcp_1`` equals its netlist's count
and the count given.

- In the partition the tight enables are the ones that start at inputs. ``rst_n`` reaches the configuration gate's
  ``GATE`` (``config_write | !rst_n``) with 0.261 ns, and ``scan_en`` reaches every ``SCE`` with 0.604 ns at best
  (``u_queue.g_place[1]``). In the ECO build the ``scan_en`` path is 0.090 ns, the partition ECO's worst setup
  path in sign-off too. The gates' clock pins lead their registers by 0.77 to 1.38 ns at slow, and each input path
  loses that lead against a register's D pin. No gate enable of 1.1 starts at ``tg_next_tag`` or ``reg_req``.
- Enables from registers keep 3.275 ns or more in the partition. At the top they keep 0.334 ns, from the top's
  ``rma_tvalid`` register through ``cfg_parse``'s beat position and decode, and ``cfg_tx_tready`` (3.4 ns input
  budget) reaches the response data gate with 0.690 ns.
- Hold at ``GATE`` at fast is 0.478 ns or more at every gate of the four builds.
- With this checkout's partition SDC, whose ``rst_n`` budget is 4.0 ns in place of 5.0 ns, the same build gives
  1.261 ns from ``rst_n`` and every other figure unchanged (the same command without ``GATES_COMMIT``, 05:04 UTC).

Comparison with sign-off. make-signoff-10's partition setup reports list two of these paths. ``rst_n`` to the
configuration gate is 0.2597 ns there and 0.261 ns here, and ``scan_en`` to ``u_queue.g_place[1]``'s ``SCE`` is
0.6023 ns there (0.0883 ns in the ECO build) and 0.604 ns here (0.090 ns). The 1.7 ps lie in the input delays'
reference register. The SDC's ``at_mean_arrival`` takes the register nearest the mean clock arrival, and sign-off's
helper leaves the SRAM clock pins out of that mean only when OpenROAD's database lists the macros. An OpenSTA session
has no such database, so the mean here includes the SRAMs, and the reference is ``reg_wdata_q[4]`` at 2.5739 ns in
place of ``u_check.drain_count[19]`` at 2.5756 ns. Paths from registers don't use the reference. Sign-off times
the top with the partitions' Liberty views, and its reports list no gate, so the top's figures are not compared.

Run time. The partition takes 15 to 18 s of wall time (two sessions of 7 to 10 s), the top 80 to 81 s (two
sessions of 39 to 42 s), with 4 threads and a full ``make signoff`` of another build running on the machine.

Not covered: the shift mode and the typical corner; the lead is the rising edge's. The partition timed alone takes
its inputs from its SDC's budgets, not from the top's drivers. The top sessions print 916 warnings
``object 'NULL' not found`` from ``scripts/flat_load.tcl``'s loop over the unannotated drivers that drive no
net; they change no figure.

Lines of the frozen build
-------------------------

Partition::

  GATE ENABLES clock clk period 8.510 ns
  GATE ENABLES fta_port slow: 10 sg13g2_slgcp_1 found by the timer, 10 in <build>/flow/fta_port/signoff/layout/final.v
  GATE g_bank[0].u_bank.u_capture_gate.u_cell gate_setup_ns 5.992 from g_bank[0].u_bank.dout_valid$_DFF_PN0_/Q sce_setup_ns 1.008 from scan_en gate_hold_fast_ns 0.595 from g_bank[0].u_bank.dout_valid$_DFF_PN0_/Q clk_ns 1.536 registers 64 mean_ns 2.378 lead_ns 0.842 lead_fast_ns 0.360
  GATE g_bank[1].u_bank.u_capture_gate.u_cell gate_setup_ns 6.076 from g_bank[1].u_bank.dout_valid$_DFF_PN0_/Q sce_setup_ns 1.194 from scan_en gate_hold_fast_ns 0.557 from g_bank[1].u_bank.dout_valid$_DFF_PN0_/Q clk_ns 1.582 registers 64 mean_ns 2.508 lead_ns 0.926 lead_fast_ns 0.399
  GATE g_bank[2].u_bank.u_capture_gate.u_cell gate_setup_ns 5.741 from g_bank[2].u_bank.dout_valid$_DFF_PN0_/Q sce_setup_ns 1.008 from scan_en gate_hold_fast_ns 0.719 from g_bank[2].u_bank.dout_valid$_DFF_PN0_/Q clk_ns 1.536 registers 64 mean_ns 2.402 lead_ns 0.866 lead_fast_ns 0.369
  GATE g_bank[3].u_bank.u_capture_gate.u_cell gate_setup_ns 5.763 from g_bank[3].u_bank.dout_valid$_DFF_PN0_/Q sce_setup_ns 1.194 from scan_en gate_hold_fast_ns 0.626 from g_bank[3].u_bank.dout_valid$_DFF_PN0_/Q clk_ns 1.582 registers 64 mean_ns 2.508 lead_ns 0.926 lead_fast_ns 0.400
  GATE u_queue.g_place[0].u_gate.u_cell gate_setup_ns 3.964 from u_align.record_q$_DFF_PN0_/Q sce_setup_ns 0.650 from scan_en gate_hold_fast_ns 0.920 from u_queue.valid[0]$_DFFE_PN0P_/Q clk_ns 0.996 registers 249 mean_ns 2.346 lead_ns 1.350 lead_fast_ns 0.563
  GATE u_queue.g_place[1].u_gate.u_cell gate_setup_ns 3.732 from u_align.record_q$_DFF_PN0_/Q sce_setup_ns 0.604 from scan_en gate_hold_fast_ns 1.008 from u_queue.valid[0]$_DFFE_PN0P_/Q clk_ns 0.944 registers 249 mean_ns 2.320 lead_ns 1.376 lead_fast_ns 0.574
  GATE u_queue.g_place[2].u_gate.u_cell gate_setup_ns 3.918 from u_align.record_q$_DFF_PN0_/Q sce_setup_ns 0.658 from scan_en gate_hold_fast_ns 0.929 from u_queue.valid[2]$_DFFE_PN0P_/Q clk_ns 0.996 registers 249 mean_ns 2.343 lead_ns 1.347 lead_fast_ns 0.562
  GATE u_queue.g_place[3].u_gate.u_cell gate_setup_ns 3.275 from u_align.record_q$_DFF_PN0_/Q sce_setup_ns 0.633 from scan_en gate_hold_fast_ns 1.083 from u_queue.valid[3]$_DFFE_PN0P_/Q clk_ns 0.944 registers 249 mean_ns 2.324 lead_ns 1.380 lead_fast_ns 0.578
  GATE u_queue.g_place[4].u_gate.u_cell gate_setup_ns 3.553 from u_align.record_q$_DFF_PN0_/Q sce_setup_ns 0.775 from scan_en gate_hold_fast_ns 0.972 from u_queue.valid[2]$_DFFE_PN0P_/Q clk_ns 1.118 registers 249 mean_ns 2.435 lead_ns 1.318 lead_fast_ns 0.550
  GATE u_regs.u_config_gate.u_cell gate_setup_ns 0.261 from rst_n sce_setup_ns 1.572 from scan_en gate_hold_fast_ns 0.674 from reg_we_q$_DFF_PN0_/Q clk_ns 1.659 registers 118 mean_ns 2.428 lead_ns 0.769 lead_fast_ns 0.329
  GATE ENABLES counted 10 gates of sg13g2_slgcp_1; 10 in the netlist
  GATE ENABLES worst setup at slow from rst_n: 0.261 ns at u_regs.u_config_gate.u_cell/GATE from rst_n
  GATE ENABLES worst setup at slow from scan_en: 0.604 ns at u_queue.g_place[1].u_gate.u_cell/SCE from scan_en
  GATE ENABLES worst setup at slow from other inputs: no path
  GATE ENABLES worst setup at slow from registers: 3.275 ns at u_queue.g_place[3].u_gate.u_cell/GATE from u_align.record_q$_DFF_PN0_/Q
  GATE ENABLES worst hold at fast from rst_n: 0.753 ns at u_regs.u_config_gate.u_cell/GATE from rst_n
  GATE ENABLES worst hold at fast from scan_en: no path
  GATE ENABLES worst hold at fast from other inputs: no path
  GATE ENABLES worst hold at fast from registers: 0.557 ns at g_bank[1].u_bank.u_capture_gate.u_cell/GATE from g_bank[1].u_bank.dout_valid$_DFF_PN0_/Q
  GATE ENABLES lead at slow: min 0.769 ns, mean 1.110 ns, max 1.380 ns over 10 gates
  GATE ENABLES PASS
  GATE ENABLES sessions: fast 10 s, slow 8 s, logs in build/gates/frozen/fta_port

Top::

  GATE ENABLES clock clk period 8.510 ns
  GATE ENABLES clock samp_clk period 32.550 ns
  GATE ENABLES fta_top slow: 16 sg13g2_slgcp_1 found by the timer, 16 in <build>/flow/fta_top/signoff/layout/final.v
  GATE u_cfg_agent.u_parse.g_group[0].u_gate.u_cell gate_setup_ns 2.147 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.824 from u_cfg_agent.u_parse.place[0]$_DFF_PN1_/Q clk_ns 2.290 registers 64 mean_ns 3.115 lead_ns 0.824 lead_fast_ns 0.345
  GATE u_cfg_agent.u_parse.g_group[10].u_gate.u_cell gate_setup_ns 0.575 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.791 from u_cfg_agent.u_parse.s_index[1]$_DFFE_PN0P_/Q clk_ns 2.090 registers 64 mean_ns 3.048 lead_ns 0.958 lead_fast_ns 0.398
  GATE u_cfg_agent.u_parse.g_group[11].u_gate.u_cell gate_setup_ns 0.896 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.823 from u_cfg_agent.u_parse.s_index[3]$_DFFE_PN0P_/Q clk_ns 2.090 registers 64 mean_ns 3.037 lead_ns 0.946 lead_fast_ns 0.395
  GATE u_cfg_agent.u_parse.g_group[1].u_gate.u_cell gate_setup_ns 0.670 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.810 from u_cfg_agent.u_parse.s_index[2]$_DFFE_PN0P_/Q clk_ns 2.290 registers 49 mean_ns 3.064 lead_ns 0.773 lead_fast_ns 0.328
  GATE u_cfg_agent.u_parse.g_group[2].u_gate.u_cell gate_setup_ns 0.895 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.669 from u_cfg_agent.u_parse.s_index[1]$_DFFE_PN0P_/Q clk_ns 2.467 registers 48 mean_ns 3.182 lead_ns 0.715 lead_fast_ns 0.294
  GATE u_cfg_agent.u_parse.g_group[3].u_gate.u_cell gate_setup_ns 1.145 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.683 from u_cfg_agent.u_parse.s_index[2]$_DFFE_PN0P_/Q clk_ns 2.466 registers 48 mean_ns 3.150 lead_ns 0.683 lead_fast_ns 0.283
  GATE u_cfg_agent.u_parse.g_group[4].u_gate.u_cell gate_setup_ns 0.863 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.704 from u_cfg_agent.u_parse.s_index[0]$_DFFE_PN0P_/Q clk_ns 2.289 registers 64 mean_ns 3.112 lead_ns 0.823 lead_fast_ns 0.342
  GATE u_cfg_agent.u_parse.g_group[5].u_gate.u_cell gate_setup_ns 0.869 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.727 from u_cfg_agent.u_parse.s_index[1]$_DFFE_PN0P_/Q clk_ns 2.290 registers 64 mean_ns 3.188 lead_ns 0.898 lead_fast_ns 0.378
  GATE u_cfg_agent.u_parse.g_group[6].u_gate.u_cell gate_setup_ns 0.334 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.820 from u_cfg_agent.u_parse.s_index[1]$_DFFE_PN0P_/Q clk_ns 2.088 registers 64 mean_ns 2.979 lead_ns 0.891 lead_fast_ns 0.376
  GATE u_cfg_agent.u_parse.g_group[7].u_gate.u_cell gate_setup_ns 1.024 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.833 from u_cfg_agent.u_parse.s_index[3]$_DFFE_PN0P_/Q clk_ns 2.088 registers 64 mean_ns 2.991 lead_ns 0.903 lead_fast_ns 0.381
  GATE u_cfg_agent.u_parse.g_group[8].u_gate.u_cell gate_setup_ns 0.559 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.782 from u_cfg_agent.u_parse.s_index[0]$_DFFE_PN0P_/Q clk_ns 2.090 registers 64 mean_ns 2.998 lead_ns 0.908 lead_fast_ns 0.380
  GATE u_cfg_agent.u_parse.g_group[9].u_gate.u_cell gate_setup_ns 0.530 from rma_tvalid$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.811 from u_cfg_agent.u_parse.s_index[1]$_DFFE_PN0P_/Q clk_ns 2.090 registers 64 mean_ns 3.012 lead_ns 0.922 lead_fast_ns 0.386
  GATE u_cfg_agent.u_serve.u_data_gate.u_cell gate_setup_ns 0.690 from cfg_tx_tready sce_setup_ns constant_0 gate_hold_fast_ns 1.203 from cfg_tx_tready clk_ns 2.090 registers 512 mean_ns 3.144 lead_ns 1.054 lead_fast_ns 0.445
  GATE u_cfg_agent.u_serve.u_fields_gate.u_cell gate_setup_ns 2.338 from u_cfg_agent.u_parse.frame_bytes[2]$_DFFE_PN0P_/Q sce_setup_ns constant_0 gate_hold_fast_ns 1.291 from u_cfg_agent.u_serve.state[0]$_DFF_PN1_/Q clk_ns 2.286 registers 207 mean_ns 3.193 lead_ns 0.907 lead_fast_ns 0.382
  GATE u_cfg_agent.u_serve.u_scratch_gate.u_cell gate_setup_ns 4.383 from u_cfg_agent.u_serve.step[0]$_DFFE_PN0P_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.490 from u_cfg_agent.u_serve.state[2]$_DFF_PN0_/Q clk_ns 2.741 registers 32 mean_ns 3.286 lead_ns 0.545 lead_fast_ns 0.232
  GATE u_tgrid.u_capture.u_capture_gate.u_cell gate_setup_ns 5.780 from u_tgrid.u_capture.flag_sync$_DFF_PN0_/Q sce_setup_ns constant_0 gate_hold_fast_ns 0.673 from u_tgrid.u_capture.flag_seen$_DFF_PN0_/Q clk_ns 2.579 registers 43 mean_ns 3.204 lead_ns 0.625 lead_fast_ns 0.267
  GATE ENABLES counted 16 gates of sg13g2_slgcp_1; 16 in the netlist
  GATE ENABLES worst setup at slow from rst_n: no path
  GATE ENABLES worst setup at slow from scan_en: no path
  GATE ENABLES worst setup at slow from other inputs: 0.690 ns at u_cfg_agent.u_serve.u_data_gate.u_cell/GATE from cfg_tx_tready
  GATE ENABLES worst setup at slow from registers: 0.334 ns at u_cfg_agent.u_parse.g_group[6].u_gate.u_cell/GATE from rma_tvalid$_DFF_PN0_/Q
  GATE ENABLES worst hold at fast from rst_n: no path
  GATE ENABLES worst hold at fast from scan_en: no path
  GATE ENABLES worst hold at fast from other inputs: 1.203 ns at u_cfg_agent.u_serve.u_data_gate.u_cell/GATE from cfg_tx_tready
  GATE ENABLES worst hold at fast from registers: 0.490 ns at u_cfg_agent.u_serve.u_scratch_gate.u_cell/GATE from u_cfg_agent.u_serve.state[2]$_DFF_PN0_/Q
  GATE ENABLES SCE held constant by the SDC's case analysis at 16 of 16 gates
  GATE ENABLES lead at slow: min 0.545 ns, mean 0.836 ns, max 1.054 ns over 16 gates
  GATE ENABLES PASS
  GATE ENABLES sessions: fast 42 s, slow 39 s, logs in build/gates/frozen/fta_top

ECO build, summary lines::

  GATE ENABLES clock clk period 8.510 ns
  GATE ENABLES fta_port slow: 10 sg13g2_slgcp_1 found by the timer, 10 in <build>/eco/fta_port/signoff/layout/final.v
  GATE ENABLES counted 10 gates of sg13g2_slgcp_1; 10 in the netlist
  GATE ENABLES worst setup at slow from rst_n: 0.172 ns at u_regs.u_config_gate.u_cell/GATE from rst_n
  GATE ENABLES worst setup at slow from scan_en: 0.090 ns at u_queue.g_place[1].u_gate.u_cell/SCE from scan_en
  GATE ENABLES worst setup at slow from other inputs: no path
  GATE ENABLES worst setup at slow from registers: 3.468 ns at u_queue.g_place[3].u_gate.u_cell/GATE from u_align.record_q$_DFF_PN0_/Q
  GATE ENABLES worst hold at fast from rst_n: 0.784 ns at u_regs.u_config_gate.u_cell/GATE from rst_n
  GATE ENABLES worst hold at fast from scan_en: no path
  GATE ENABLES worst hold at fast from other inputs: no path
  GATE ENABLES worst hold at fast from registers: 0.542 ns at g_bank[1].u_bank.u_capture_gate.u_cell/GATE from g_bank[1].u_bank.dout_valid$_DFF_PN0_/Q
  GATE ENABLES lead at slow: min 0.777 ns, mean 1.139 ns, max 1.420 ns over 10 gates
  GATE ENABLES PASS
  GATE ENABLES sessions: fast 7 s, slow 8 s, logs in build/gates/eco/fta_port
  GATE ENABLES clock clk period 8.510 ns
  GATE ENABLES clock samp_clk period 32.550 ns
  GATE ENABLES fta_top slow: 16 sg13g2_slgcp_1 found by the timer, 16 in <build>/eco/fta_top/signoff/layout/final.v
  GATE ENABLES counted 16 gates of sg13g2_slgcp_1; 16 in the netlist
  GATE ENABLES worst setup at slow from rst_n: no path
  GATE ENABLES worst setup at slow from scan_en: no path
  GATE ENABLES worst setup at slow from other inputs: 0.492 ns at u_cfg_agent.u_serve.u_data_gate.u_cell/GATE from cfg_tx_tready
  GATE ENABLES worst setup at slow from registers: 0.378 ns at u_cfg_agent.u_parse.g_group[10].u_gate.u_cell/GATE from rma_tvalid$_DFF_PN0_/Q
  GATE ENABLES worst hold at fast from rst_n: no path
  GATE ENABLES worst hold at fast from scan_en: no path
  GATE ENABLES worst hold at fast from other inputs: 1.262 ns at u_cfg_agent.u_serve.u_data_gate.u_cell/GATE from cfg_tx_tready
  GATE ENABLES worst hold at fast from registers: 0.478 ns at u_cfg_agent.u_serve.u_scratch_gate.u_cell/GATE from u_cfg_agent.u_serve.state[2]$_DFF_PN0_/Q
  GATE ENABLES SCE held constant by the SDC's case analysis at 16 of 16 gates
  GATE ENABLES lead at slow: min 0.551 ns, mean 0.853 ns, max 1.074 ns over 16 gates
  GATE ENABLES PASS
  GATE ENABLES sessions: fast 40 s, slow 40 s, logs in build/gates/eco/fta_top

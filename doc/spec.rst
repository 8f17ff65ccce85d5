Cuckfield-FTA specification
===========================

Cuckfield-FTA is the fronthaul time aligner of a DAS head-end chip. It takes four eCPRI streams from their Ethernet
MACs, stores each antenna-carrier's compressed resource blocks in SRAM rings, and releases them to the OFDM modulator
at times set by an absolute time grid. It is built on IHP SG13G2 at 117.5 MHz as one top, ``fta_top``, holding four
copies of a hardened port partition, ``fta_port``, and the shared logic.

What is seen at the ports, the frame formats, the registers and the counters are given in the note
*Interface of Cuckfield-FTA*. This document gives the plan: the units and their pipeline, the ring, the sizes and
budgets, the clocking, scan, floorplan and power plan, and the verification plan.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``fta_port``
     - ``u_port0`` to ``u_port3``
     - ``rx_parse``, ``seq_win``, ``realign``, ``wq``, four ``bank`` units with one 512x64 SRAM each, ``release``,
       ``port_regs``
   * - ``fta_top``
     - one
     - ``tgrid``, ``cfg_agent``, ``evcnt`` with two 256x32 SRAMs, ``rst_sync``, the four partitions

``LANES`` in ``fta_pkg`` sets the egress lanes (1 or 2). It is never overridden at an instance.

Partition
---------

The units of ``fta_port`` in data-flow order:

* ``rx_parse`` registers the ingress beats, drives ``rx_tready``, and parses Ethernet II with at most one VLAN tag,
  the eCPRI common header and the O-RAN U-plane headers. It forwards RMA frames whole on ``rma_*`` when ``port_id``
  is 0. It presents each IQ packet's header to ``seq_win`` 3 cycles after the header's last byte was at the port.
* ``seq_win`` keeps each carrier's sequence reference and judges the packet against the time grid. Its verdict
  comes 2 cycles later, before any record of the packet is committed.
* ``realign`` is a byte funnel shifter over two beats. It packs each 28-byte PRB into a 256-bit record with its
  16-bit tag, and computes the record's slot, bank and word addresses.
* ``wq`` is the record queue. It holds records until their bank is free and writes each record's words in the order
  1, 2, 3, 0, so that word 0, which holds the tag, commits the record.
* ``bank`` wraps one RM_IHPSG13_1P_512x64_c2_bm_bist with its read-over-write arbiter, request register and
  read-data capture register. After reset it writes an empty tag into every record it holds.
* ``release`` reads a carrier's 106 records in PRB order at each strobe, zero-fills records of another symbol,
  empties every record after reading it, and computes each element with a radix-4 modified Booth multiply of the
  9-bit mantissa by the 16-bit gain, the exponent shift, and one rounding and saturation to 16 bits.
* ``port_regs`` holds the configuration registers behind the ``reg_*`` bus. They are clock-gated, since they are
  written only by configuration.

Every north-edge signal of the partition is registered on both sides of its edge, except ``clk``, ``rst_n``,
``port_id`` and the scan ports. These pass unregistered so that case analysis and scan reach every flop.

Ring and bank map
~~~~~~~~~~~~~~~~~

Each carrier has a two-symbol ring of 212 record slots, 2 x 106 PRBs. The half is the symbol's parity, on both the
write and the release side: slot = 106 x symbolId[0] + PRB. The parity is exact because a subframe holds 14 symbols,
a frame 140 and the frameId cycle 35,840, all even. The modulo-N circular addressing of
'Design and research of a digital signal processor based on parallel multiple processing units', section 5.3,
therefore reduces to a select and is not needed.

Slot *n* lives in bank n[1:0] xor n[3:2] xor n[5:4] xor n[7:6], as four consecutive 64-bit words at row n div 4.
Within a group of four slots the xor of the upper bits is fixed, so the four slots go to four different banks and the
row is unique in each bank. The fold spreads every constant stride of single-PRB sections, rb = 1 sections and
contiguous sections over the four banks, where a plain modulo map put a record every 4.25 cycles into one bank.
Word address = 212 x carrier + 4 x row + word. 424 of each bank's 512 words are used.

Bandwidth
~~~~~~~~~

Ingress brings at most 8 bytes a cycle, so at most one record every 3.5 cycles. Each record is 4 writes into one
bank, so the four banks can take one record a cycle. The release takes 5 accesses of one bank every 12/``LANES``
cycles. Only an uneven spread of records over the banks can back up the queue. The queue's depth is set by the cycle
model in *Record queue sizing*, which runs the supported traffic of the interface note at both ``LANES`` values.
Traffic beyond it drops a record and counts an overflow.

Release pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first element leaves 10 cycles after the strobe enters the partition, one under the limit of 11. The stages are:

.. list-table::
   :header-rows: 1

   * - cycle after the strobe at the port
     - stage
   * - 1
     - strobe register (the partition's edge register)
   * - 2
     - slot and bank address
   * - 3
     - SRAM request register
   * - 4
     - SRAM read
   * - 5
     - read-data capture, straight from DOUT
   * - 6
     - bank select
   * - 7
     - tag check and field select
   * - 8
     - multiply, stage 1 (Booth partial products)
   * - 9
     - multiply, stage 2 (sum)
   * - 10
     - exponent shift, rounding and saturation into the output register, which drives ``iq_*``

The latency is the same for every symbol, because release reads always beat queue writes. Word 0 of a record holds
the first two elements, so the pipeline has the same length at both ``LANES`` values. The last of 1,272 elements
leaves 10 + 1,272/``LANES`` - 1 cycles after the strobe: 1,281 cycles at ``LANES`` = 1 and 645 at ``LANES`` = 2,
against the limit of 1,300.

Gain arithmetic
~~~~~~~~~~~~~~~

The mantissa is multiplied by the gain before the exponent shift, and the result is rounded and saturated once.
Expanding first and multiplying after would wrap: mantissa 255 with exponent 8 is 65,280, which does not fit in
16 bits, while the intended result with a gain of 0.5 is 32,640. The multiplier is the radix-4 modified Booth
multiplier that 'DSP function design of a high-performance MCU', chapter 3, selects for a 16-bit multiply with
saturation: 5 partial products for a 9-bit operand, in two pipeline stages.

Ring protocol
~~~~~~~~~~~~~

The ring is shared by a writer (the record queue) and a reader (the release), which meet on single-port banks. Its
rules are:

1. A record is committed by its word 0, which is written after words 1 to 3.
2. The release reads a record's words in one burst on consecutive cycles, and reads beat writes at the bank.
3. The release empties every record of its half after reading it, whatever its tag.
4. A packet for the next strobe's symbol is accepted only before the close bound, and a packet for the symbol after
   it only once the drain of its ring half has ended.
5. A strobe ends the writes to its carrier's ring half. Every record of that half still in the realigner's output
   stage or the record queue is dead, and so is every later record of a frame that was open at the strobe. A dead
   record writes no further word, leaves the queue and is counted as a late record.
6. A dead record that has words 1 to 3 in its slot is cut. The record queue marks its bank and row in the cycle after
   the strobe, and the release reads that slot as zeros.

Rules 5 and 6 take effect in the strobe register's cycle, one cycle after the strobe is at the port. A queue write
granted in that cycle still reaches the SRAM before the release's first read, so a record whose word 0 is granted then
is released. The interface note gives the resulting bounds at the ports: with no other record waiting for its bank, a
record whose last byte comes 7 or more cycles before its strobe is released, and one that comes later is late.

Rule 5 judges a record by its ring half, not by its tag. Under rule 4 the records of a half that are still on their
way at its strobe belong to the strobe's own symbol or an older one, so the two agree, and the half needs one bit per
queue place where the tag needs sixteen. A dead head leaves the queue only in a cycle without a push, so that the
push's count of the older records of its bank, the queue's deepest path, sees only written records leave. The late
records of the realigner and of the queue meet in a count per carrier that leaves as ``ev_late_record`` pulses at
least two cycles apart. The cut mark is taken with word 0's read data, when the slot stage is in phase 3 of the same
PRB, so it adds no stage to the release.

The close bound of at least 352 samples (1,346 cycles) exceeds the longest supported frame (1,125 beats) plus the
queue's wait, so a frame without idle cycles has every record in its bank before its strobe and none is late.
AXI4-Stream allows idle cycles between the beats of a frame, and rules 5 and 6 keep the ring whole when a record is
still on its way at its strobe.

We checked these rules with two Murphi models (``make model``, with Rumur): a message model, in which a slot or the
release that gets a message it does not expect in its state is an error, and a cycle-by-cycle model of the
realigner's open frame and output stage, the queue, the bank port, the release burst with its cut marks, and the grid.
Both run at the smallest size where a write and a read meet on one record: one carrier, one PRB per half, records of
two words, symbol numbers modulo 4, a queue of two, and frames of up to two copies of the PRB whose records complete
at any time after the verdict. They leave out the other banks and carrier, the realigner's data path, sequence
numbers, the count of late records and the time between strobes, which is reduced to rule 4. Every write checks
ownership (no record writes a word of its slot once its symbol's strobe has come), besides the checks of data, word
order and single bursts. On the design's rules the message model explores 29,408 states and the cycle model 4,834,021,
with no error (run ring-late-1).

What the models showed:

* Without rule 5, a record still queued at its strobe writes its slot after the release has read it, so its PRB is
  released as zeros and never counted, or it writes words 1 to 3 before the burst and word 0 after it. Rule 2 does
  not prevent either, since the queue writes the slot before and after the burst.
* Without rule 6, a record killed between word 1 and word 0 leaves words of two writes in its slot, which the release
  takes as whole.
* With a frame's later records judged against the carrier's latest strobe tag alone, a frame that stays open across
  two strobes writes its records after its own symbol's strobe, into the half of the symbol two on.
* With rules 5 and 6 the order of a record's words no longer matters to the release: the cycle model with word 0
  written first finds no error (8,341,789 states). Word 0 is still written last, which keeps release 1.1's SRAM
  accesses.

The partition's own benches repeat these cases on the RTL at both ``LANES`` values (``make bench-port-late``, the
directed run late_spread of ``make bench-port-directed``, and ``make wq-late`` for the record queue alone).


Top
---

* ``tgrid`` counts samples in ``samp_clk`` in a free-running 16-bit Gray counter and captures the epoch. In ``clk``,
  each Gray bit passes a two-flop synchroniser and the epoch's toggle flag its own; the held epoch pair is then
  taken as a qualified crossing. The ``clk`` side keeps absolute time, the numerology and each carrier's next
  strobe, and drives the same ``tg_*`` bus to all four partitions. Carrier 1 is fixed at 1,096 samples after
  carrier 0, so the two drains of 1,281 cycles never overlap.
* ``cfg_agent`` serves RMA requests forwarded by port 0 and answers on ``cfg_tx_*``. It reaches the partitions'
  registers over their ``reg_*`` buses and the counters through ``evcnt``.
* ``evcnt`` keeps the 32-bit event counters in two RM_IHPSG13_1P_256x32_c2_bm_bist. Each event lands in a small
  pre-counter, and a scheduler writes pre-counters back by read, add and write with the read data registered before
  the add.
* ``rst_sync`` asserts the reset asynchronously and releases it through a synchroniser in each clock. The partitions
  take the ``clk`` synchroniser's output directly.

Epoch reloads
~~~~~~~~~~~~~

A reload while the grid runs can move time back or forward across a strobe. Without a rule, a step back of two
samples just after a strobe would repeat the strobe during its own drain, and a forward step could bring carrier 1's
strobe into carrier 0's drain. Stopping the strobes while the load waits would lose the symbols due in the wait. The
grid therefore runs on with its old time while the load waits and converts, and applies the new time at one sample,
chosen where every drain has ended and no strobe is due within the 32-sample load delay. It then goes on at the next
symbol not yet released, as the interface note's 'Time grid' section states. A load of the grid's own time changes
no strobe, and a step loses only the symbols whose strobe points it passes over.

Reset
-----

After each ``clk`` reset the banks write the empty tag into word 0 of all 106 records each (106 cycles), and
``evcnt`` clears both counter SRAMs (256 cycles). ``rx_tready`` stays low until the partition's sweep ends. The kit's
SRAM model starts as X and gate-level simulation starts at random, so nothing depends on SRAM contents before the
sweep.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - every register but the sample counter and the epoch capture
   * - ``samp_clk``
     - 32.55 ns (30.72 MHz), asynchronous to ``clk``
     - the Gray sample counter and the epoch capture, at the top only
   * - both, in scan shift
     - 40 ns (25 MHz)
     - every scan chain

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` = 1 by case analysis at both levels. The partition
also holds ``scan_en`` = 1; the top leaves it free, so that sign-off times its paths at the shift period. Timing is
signed off at slow_1p08V_125C for setup and at every corner for hold, with 5% OCV derates on cells and nets, a setup
uncertainty of 0.26 ns and a hold uncertainty of 0.05 ns.

The crossings are only at the top: the Gray bits and the epoch flag (synchronisers), the held epoch pair (qualified
by the synchronised flag) and ``rst_n`` (reset scheme). Each keeps a bound of at most 8.5 ns, set by
set_max_delay -ignore_clock_latency with set_false_path -hold.

Each SRAM clock pin is taken from the tree near its root so that it leads its bank's flops by at least 0.9 ns at the
slow corner. That wins the read path and most of the input hold: hold slack is about 0.95 x lead - 0.76 ns at slow.
The rest is about 300 hold cells per partition.

Clock gating
~~~~~~~~~~~~

Release 1.2 stops the clock of multi-bit payload registers while they hold their value. In release 1.1 most of the
partition's power is clock: of its 27.31 mW, the flops and clock gates take 13.21 mW and the clock tree 8.95 mW
(run power-by-class-1), and 2,550 of its 4,169 flops take every edge of ``clk`` (run gating-report-1). A flop
clocked at every edge spends about 4.4 uW on its clock pin alone at sign-off's power corner, whether its data moves
or not (run budget-1).

Every gate is the ``clock_gate`` wrapper around sg13g2_slgcp_1. The cell's latch holds the enable while ``clk`` is
high, so a register behind a gate loads at the rising edge that ends a cycle with its enable high, which is the
edge at which 1.1's enable multiplexer loaded it. A gated register has no enable multiplexer. Each gate drives at
least 16 flops.

The gated registers and their enables are below. Flop counts and enable duties are those of run gating-report-4, on
the RTL of commit 221b813, whose report is runs/gating-1.2.txt. Gates marked 1.1 were already in release 1.1. The
duty is the share of ``clk`` edges with the enable high in the workload run. A gate that is open in reset has its
enable high while ``rst_n`` is low (see Reset below), and two kinds stay open until their reset sweep ends.

.. list-table:: Clock gates of ``fta_port``
   :header-rows: 1
   :widths: 13 15 26 24 8 7 7

   * - instance
     - gate
     - registers
     - enable
     - flops
     - duty
     - open in reset
   * - ``u_parse``
     - ``u_beat_gate``
     - beat index, VLAN flag, frame state, ``remain``, ``sec_on``, ``sec_data``
     - ``beat_valid | !rst_n``
     - 90
     - 21.65%
     - yes
   * - ``u_parse``
     - ``u_fields_gate``
     - beat-2 fields (sequence, frameId, direction, size and carrier flags)
     - ``(beat_valid & (beat_index == 2)) | !rst_n``
     - 23
     - 0.18%
     - yes
   * - ``u_parse``
     - ``u_header_gate``
     - ``hdr_carrier``, ``hdr_seq``, ``hdr_tag``
     - ``hdr_check | !rst_n``
     - 25
     - 0.18%
     - yes
   * - ``u_parse``
     - ``g_hold[e].u_gate``, e = 0 to 2
     - RMA hold entry e (data, keep, last)
     - ``beat_valid & (write_index == e)``
     - 3 x 73
     - 7.20%
     - no
   * - ``u_parse``
     - ``u_forward_gate``
     - ``rma_tdata``, ``rma_tkeep``, ``rma_tlast``
     - ``pop | !rst_n``
     - 73
     - 21.65%
     - yes
   * - ``u_align``
     - ``u_frame_gate``
     - frame tag and carrier
     - ``(sec_valid & sec_first) | !rst_n``
     - 17
     - 0.18%
     - yes
   * - ``u_align``
     - ``u_section_gate``
     - data stage (``data_q``, rotations, byte bounds), unit and PRB counters, finish fields
     - ``sec_valid | decode_valid | !rst_n``
     - 131
     - 21.27%
     - yes
   * - ``u_align``
     - ``g_buffer[b].u_gate``, b = 0, 1
     - PRB buffer b
     - ``write_q[b]``
     - 2 x 224
     - 12.18%
     - no
   * - ``u_align``
     - ``u_header_gate``
     - section header bytes 1 to 4
     - ``header_write_q``
     - 28
     - 0.33%
     - no
   * - ``u_align``
     - ``g_strobe[c].u_gate``, c = 0, 1
     - strobe tag of carrier c
     - ``tg_strobe_q[c] | !rst_n``
     - 2 x 16
     - 0.08%
     - yes
   * - ``u_queue``
     - ``g_place[p].u_gate``, p = 0 to 4 (1.1)
     - queue place p (record, row, bank)
     - ``push & take[p]``
     - 5 x 250
     - 0.00% to 2.86%
     - no
   * - ``u_queue``
     - ``u_torn_gate``
     - each bank's cut record: its valid and row
     - ``strobe_after | !rst_n``
     - 32
     - 0.12%
     - yes
   * - ``g_bank[b].u_bank``
     - ``u_request_gate``
     - SRAM address and write data
     - ``rel_en | !sweep_done | queue_write | !rst_n``
     - 4 x 73
     - 15.27% to 15.32%
     - yes, to the sweep's end
   * - ``g_bank[b].u_bank``
     - ``u_capture_gate`` (1.1)
     - read-data capture
     - ``dout_valid``
     - 4 x 64
     - 6.98% to 7.02%
     - no
   * - ``u_release``
     - ``u_strobe_gate``
     - ``tag_q``, ``gain_q``
     - ``accept``
     - 32
     - 0.07%
     - no
   * - ``u_release``
     - ``g_word[w].u_gate``, w = 0 to 3
     - record word w (word 0 with the tag and exponent)
     - ``read_valid & (step_phase[2][1:0] == w)``
     - 61, 64, 64, 48
     - 7.00%
     - no
   * - ``u_release``
     - ``u_drain_gate``
     - field select, both multiplier stages, exponent pipe, egress ``iq_i`` and ``iq_q``, bank address
     - ``accept | busy | !rst_n``
     - 251
     - 84.62%
     - yes
   * - ``u_regs``
     - ``u_config_gate`` (1.1)
     - configuration bank
     - ``config_write | !rst_n``
     - 118
     - 0.13%
     - yes
   * - ``u_regs``
     - ``u_answer_gate``
     - read data
     - ``req | ack | !rst_n``
     - 16
     - 0.22%
     - yes
   * - ``fta_port``
     - ``u_tag_gate``
     - ``tg_next_tag_q``
     - ``(tg_next_tag != tg_next_tag_q) | !rst_n``
     - 32
     - 0.12%
     - yes
   * - ``fta_port``
     - ``u_request_gate``
     - ``reg_we_q``, ``reg_addr_q``, ``reg_wdata_q``
     - ``reg_req | !rst_n``
     - 23
     - 0.14%
     - yes
   * - ``fta_port``
     - ``u_answer_gate``
     - ``reg_rdata``
     - ``regs_ack | reg_ack | !rst_n``
     - 16
     - 0.22%
     - yes

.. list-table:: Clock gates of ``fta_top``'s own logic
   :header-rows: 1
   :widths: 13 15 26 24 8 7 7

   * - instance
     - gate
     - registers
     - enable
     - flops
     - duty
     - open in reset
   * - ``u_cfg_agent.u_parse``
     - ``u_beat_gate``
     - held beat (data, byte count, last)
     - ``rma_tvalid``
     - 69
     - 0.27%
     - no
   * - ``u_cfg_agent.u_parse``
     - ``u_emit_gate``
     - beat position, VLAN strip, frame length, last halfword
     - ``emit | !rst_n``
     - 29
     - 0.35%
     - yes
   * - ``u_cfg_agent.u_parse``
     - ``g_group[g].u_gate``, g = 0 to 11 (1.1)
     - request fields and data pairs of beat g
     - ``group_write[g]``
     - 48 to 64 each, 728
     - 0.00% to 0.05%
     - no
   * - ``u_cfg_agent.u_serve``
     - ``u_fields_gate``, ``u_data_gate``, ``u_scratch_gate`` (1.1)
     - request fields, data words, SCRATCH
     - ``take``, ``data_move``, ``scratch_write``
     - 207, 512, 32
     - 0.05%, 0.56%, 0.00%
     - no
   * - ``u_cfg_agent.u_serve``
     - ``u_position_gate``, ``u_request_gate``, ``u_pair_gate``
     - word address and step; register request fields; first word of a pair
     - ``position_load``, ``issue_partition``, ``pair_load``
     - 20, 39, 32
     - 1.22%, 0.14%, 0.38%
     - no
   * - ``u_cfg_agent.u_tx``
     - ``u_beat_gate``
     - response beat (data, keep, last), carry, beat index
     - ``load | !rst_n``
     - 109
     - 0.39%
     - yes
   * - ``u_evcnt.u_bank0``, ``u_bank1``
     - ``g_group[g].u_gate``, g = 0 to 4
     - pre-counters of 8 sources (one port and carrier) each, the rest in the last group
     - ``group_event[g] | group_turn[g] | !rst_n``
     - 54 to 81 each, 767
     - 7.85% to 10.93%
     - yes
   * - ``u_evcnt.u_bank0``, ``u_bank1``
     - ``u_stage1_gate``, ``u_stage2_gate``
     - pipeline address and flush count; stage 2 also the SRAM read data
     - ``stage_valid[0]``, ``stage_valid[1]``
     - 2 x 24, 2 x 56
     - 0.37% to 0.53%
     - no
   * - ``u_evcnt.u_bank0``, ``u_bank1``
     - ``u_din_gate``
     - SRAM write data
     - ``sweeping | write_back | !rst_n``
     - 2 x 32
     - 1.34% to 1.49%
     - yes, to the sweep's end
   * - ``u_evcnt.u_bank0``, ``u_bank1``
     - ``u_answer_gate``
     - read answer
     - ``answer``
     - 2 x 32
     - 0.13%
     - no
   * - ``g_edge[p].u_edge``, p = 0 to 3
     - ``u_answer_gate``
     - partition p's register read data
     - ``port_reg_ack``
     - 4 x 32
     - 0.04%
     - no
   * - ``u_tgrid``
     - ``u_time_gate``
     - ``grid_time``
     - ``apply_load | advance``
     - 27
     - 24.70%
     - no
   * - ``u_tgrid.g_carrier[c].u_carrier``
     - ``u_step_gate``, ``u_last_gate``
     - next tag and remain; last strobe's tag
     - ``load | advance | strobe``, ``fire``
     - 2 x 30, 2 x 16
     - 24.71%, 0.01%
     - no
   * - ``u_tgrid.u_convert``
     - ``u_datapath_gate``
     - conversion datapath
     - ``busy | start``
     - 161
     - 0.23%
     - no
   * - ``u_tgrid.u_capture``
     - ``u_count_gate``, ``u_capture_gate`` (1.1)
     - seen Gray count and count; epoch pair
     - ``tick``, ``load_seen``
     - 31, 43
     - 26.12%, 0.00%
     - no

The partition has 3,641 of its 4,222 flops behind 39 gates, 19 of them open in reset, and the top 3,314 of its own
3,915 behind 51 gates, 14 of them open in reset (run gating-report-4, RTL of commit 221b813). Against the RTL before its merge (run
gating-report-2) only the top's enables changed: ``evcnt``'s ten pre-counter gates, ``cfg_parse``'s emit gate and
``cfg_tx``'s beat gate now open in reset, which adds the bench's reset cycles to their duty.

What stays on the root clock:

* Every one-bit pulse, strobe and valid (finding DR-P5): the ``ev_*`` and ``tg_*`` edge registers, ``iq_valid``,
  ``iq_cc``, ``iq_first``, the stage valids of ``rx_parse``, ``realign`` and the release, ``rma_tvalid`` and
  ``rx_tready``. Each must fall in the cycle after its event, and a closed gate would hold it high.
* The SRAM control flops (findings DR-P1 and DR-P2): ``sram_men``, ``sram_wen`` and ``sram_ren`` of each bank and
  ``pin_men``, ``pin_wen`` and ``pin_addr`` of each counter bank. They return to their idle values in every idle
  cycle, so A_MEN, A_WEN and A_REN keep 1.1's waveforms cycle for cycle. Only address and write data are gated.
* The synchronisers of ``tgrid`` and ``rst_sync``, and the ``samp_clk`` counter and capture (62 flops).
* ``seq_win`` (262 flops), whose grid pipeline takes a new sample each tick, the ingress edge registers, and the
  control counters of each unit. In all, 566 flops of the partition and 541 of the top stay on ``clk`` (run
  gating-report-3).

Gates in the clock tree. Each gate is a node of the clock tree. The tree builder gives each gate a subtree of its
own below ``GCLK`` and moves the gate to that subtree's root, near its flops, so that the subtree's wires stay short
and the trunk carries one pin in place of the flops'. On release 1.1's placement it moved the record queue's gates
from 763 to 842 um away from their flops' centroid to within 50 to 98 um of it (run flow-trial-2). In the partition
the root and the upper levels are sg13g2_buf_8, the leaves sg13g2_buf_4 with at most 8 clock pins within 60 um, and
the tree has no dummy loads (runs clock-tree-trial-1, clock-tree-trial-2 and flow-trial-1). A gate whose flops'
mean arrival at slow is more than 0.1 ns early on that of the flops on no gate gets a sg13g2_buf_2 (``clkbuf_gate_*``)
in front of its ``CLK`` pin, one a round. On the gated RTL that took 22 buffers at 13 gates and brought the skew at
slow from 0.749 to 0.561 ns (run clock-tree-trial-2). The SRAM clock pins hang on a buffer of the port's net ahead
of the tree and keep their lead of at least 0.9 ns at slow over the bank's flops (finding DR-13): 2.084 ns at least
at ``6_cts`` on the gated RTL (run flow-trial-2). Built in release 1.1's outline on the gated RTL of commit 76d15e1
(the same 38 gates), the routed tree had 1,340 cells, the gates included, and 28,585.9 um2 (run flow-trial-2). A
gate's ``CLK`` pin is ahead of its flops' clock pins by its subtree's insertion delay: about 1.1 ns ahead of its
flops' mean arrival at slow (run clock-tree-trial-2), 1.1 to 1.2 ns in run flow-trial-2.

Scan. The test enable of every gate is ``scan_en``. In ``shift``, ``scan_en`` = 1 opens every gate at every edge, so
the gated flops shift like the others, on the same chains. In the power run ``scan_en`` and ``test_mode`` are
constant 0, so each gate follows its enable alone (run scan-tree-size-1). The partition's ``func`` constraints leave
``scan_en`` free at the north edge's 5.0 ns input delay, so that its paths to the flops and to the gates' test
enables are timed at 8.51 ns (see Enable timing). The top's ``func`` constraints hold it at 0. The partition's
scan-enable tree is sized to its load: on release 1.1's RTL it has 602 buffers and 6,156 um2 at placement, 512 of
them sg13g2_buf_2, where release 1.1's flow placed 603 buffers and 16,038 um2, 513 of them sg13g2_buf_8 (run
scan-tree-size-1).

Reset (findings DR-P4 and DR-P10). Every gated register keeps its asynchronous reset, which acts on RESET_B whatever
the gate does. A gate whose registers a reset sweep uses is open during reset and until the sweep ends: the banks'
request gates take ``!sweep_done`` and the counter banks' write-data gates take ``sweeping``, so the word-0 sweep
and the counter clear write exactly as in 1.1.

The rule at both levels is that every gate in front of a register whose reset value is read before that gate first
opens takes ``!rst_n`` in its enable. In simulation a reset held low from time zero gives the flops no reset edge,
and such a register would keep its start value. With its gate open while ``rst_n`` is low, it takes the reset value
from the clock edges instead. In silicon the flop's reset acts on its level, so the rule serves simulation, and its
cost is the enables' timing (see Enable timing). 19 of the partition's 39 gates and 14 of the top's 51 take
``!rst_n``, as the tables above show. At the top these include ``evcnt``'s ten pre-counter gates, whose counts are
read at their group's first turn, ``cfg_parse``'s emit gate and ``cfg_tx``'s beat gate. The other gates hold
payloads that their unit loads, with their valid, before it reads them, with one exception. No test shows another
gated register read at its start value: the top bench with ``rst_n`` 0 from time zero fails on SCRATCH alone (run
reset-rule-1).

SCRATCH is the exception, and it breaks the rule. Its gate comes from release 1.1 and opens on a SCRATCH write
alone, and the first RMA response reads SCRATCH before any write. So the top bench's random-start fault run
(``+reset_at_zero``, seed 42, ``rst_n`` 0 from time zero) still fails on SCRATCH, as it did in release 1.1. Its only
mismatches are response 0's bytes 38 to 41 (run reset-rule-1). The bench's own power-on reset comes after time zero,
so every asynchronous reset sees its edge, and the ``rma`` case passes from all 24 random starts (run reset-rule-1).

The rule's test is in tests/unit/top/run.sh. It runs ``evcnt``'s bench from two-state random starts with ``rst_n``
0 from time zero on seeds 2, 42 and 7, and each seed must read every counter exactly. It runs seed 2 once more with
one pre-counter gate held closed through reset, and that run must fail. At commit 6af9e86 the three seeds pass and
the held gate fails with counter 1 reading 93,120 (run reset-rule-1). Before the rule, all three seeds failed
(finding DR-P10).

Enable timing. The latch of sg13g2_slgcp_1 must hold a settled enable before ``clk`` rises at the gate, and that
edge comes earlier than at the flops. An enable therefore has less time than the same logic into a D pin, by the
gate's clock-pin lead and the cell's setup. In release 1.1 (run make-signoff-10, func mode, slow corner, 8.51 ns)
the gate enables had these setup slacks:

.. list-table::
   :header-rows: 1

   * - enable
     - gates
     - setup slack at slow
   * - a flop's output (``dout_valid``)
     - four read-data capture gates of the partition
     - 5.74 to 6.08 ns
   * - a few gates after flops (``push & take[p]``, from ``realign``'s record flop)
     - five record queue gates
     - 3.28 to 3.96 ns
   * - ``rma_tvalid`` through the beat hold, the beat position and its decode
     - twelve field gates of ``cfg_parse``
     - 0.33 to 2.15 ns
   * - ``cfg_tx_tready``, an input of the top, through ``data_move``
     - ``cfg_serve``'s data gate
     - 0.51 ns
   * - ``scan_en``, the partition's input, through the scan-enable tree to the test enables
     - the partition's ten gates
     - 0.60 to 1.57 ns
   * - ``config_write | !rst_n``, through the partition's ``rst_n`` input
     - the configuration gate
     - 0.26 ns, the partition's worst setup path

An enable one or two gates after flops therefore keeps about 3 ns at 8.51 ns. The enables that start at a partition
input have far less time (finding DR-P9). From the pin, each has the period less the setup uncertainty, the input
delay (the top's share of the budget, *Constraints of fta_port*, section Port budgets in func), the gate's setup and
the gate's clock-pin lead: 8.51 - 0.26 - input delay - setup - lead. The setup of sg13g2_slgcp_1 was 0.30 to
0.46 ns in run flow-trial-2, and the lead about 1.1 ns over the flops' mean arrival at slow (run
clock-tree-trial-2). Every enable that starts at a partition input is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 10 12 30

   * - input
     - gates and path
     - input delay
     - partition's share
     - time from the pin
     - seen so far
   * - ``rst_n``
     - the enables of the 18 gates that take ``!rst_n``, through the reset fanout and the enable's last gate
     - 4.0 ns
     - 4.25 ns
     - 2.69 to 2.85 ns
     - at the former 5.0 ns input delay, every setup miss of the gated RTL: -0.106 ns after the tree (run
       clock-tree-trial-2), -0.296 ns at global route and +0.042 ns after routing (run flow-trial-2)
   * - ``tg_next_tag[31:0]``
     - ``u_tag_gate``, through the 32-bit compare with ``tg_next_tag_q``
     - 5.0 ns
     - 3.25 ns
     - 1.69 to 1.85 ns
     - -0.003 ns at global route with commit 23124ca's flow, met after routing with commit f8b1a82's (run
       flow-trial-2)
   * - ``scan_en``
     - the test enable (SCE) of all 39 gates, through the scan-enable tree's branch to the gates
     - 5.0 ns
     - 3.25 ns
     - 1.69 to 1.85 ns
     - +0.436 ns after the tree on the gated RTL (run flow-trial-2), +0.641 ns on release 1.1's RTL (run
       flow-trial-1); 0.60 to 1.57 ns at sign-off in release 1.1 (run make-signoff-10)

``scan_en`` stays free in ``func``, as Scan above says, so that these paths are timed at this period. In ``shift``
it is held at 1 and not timed. At the top, ``cfg_tx_tready`` (3.4 ns input delay) reaches ``cfg_serve``'s data gate
and, from release 1.2, ``cfg_tx``'s beat gate through ``load``.

The test is a report of every clock gate's enable and test-enable setup slack, its start point and its clock-pin
lead over its flops' mean at sign-off, for both levels and both ECO builds (scripts/report_gate_enables.tcl).
Sign-off's setup check times the same paths and fails any miss. Hold on ``GATE`` has room: in 1.1 its worst slack
was 0.49 ns at the fast corner (1.35 ns at slow).

Power budget
~~~~~~~~~~~~

The budget below prices each planned group of gated registers with release 1.1's own sign-off power (findings DR-P3,
DR-P6 and DR-P8). For each flop of a group, sign-off's instance power gives its clock pin: its internal power less the
part that its data transitions take, at the energies fitted over all the level's flops. The group also carries the
share of its leaf clock buffers' power that its flops load. The enable duty is the load condition of the group's
registers, measured on 1.1's RTL in the workload run by the probe of the gating report. A group saves
(1 - duty) x (clock pins + leaf share), less sg13g2_slgcp_1's cost per gate, which is the mean of the gates already
in the same report. The top's figure adds four partitions' saving to its own. The clock tree's change has lines of
its own. The groups' registers are the plan's, so they differ from the RTL's gates in a few places: the RTL leaves the
ingress edge registers on ``clk``: 72 flops, 0.371 mW in the budget's row for ``beat_data`` and ``beat_keep`` (run
budget-1), and 0.44 mW at the real period, where their duty of 21.6% scales to 7.2%. The RTL also adds gates on
``evcnt``'s pipeline and write data, on ``tgrid``'s seen count and on the top's register read data from each
partition.

.. include:: generated/power_budget.rst

On this budget (run budget-1) the planned gates reach both targets with room: 10.1 mW (37.0%) below 1.1 in the
partition against the 12% asked, and 49.3 mW (37.6%) at the top against 10%. Priced the same way, the gates that the
RTL has (the tables above) save 9.950 mW in the partition and 50.893 mW at the top, of which 11.093 mW are its own
(run budget-3). That run leaves out 96 renamed flops of ``evcnt``, so the top's figure is low by their share. Each
build needs only part of that saving to meet its target (finding DR-P12). The ECO builds are given the same saving
in mW.

.. list-table:: Budget of the RTL's gates against the release's targets (run budget-3)
   :header-rows: 1

   * - build
     - 1.1 ``power_mw`` (run make-signoff-10)
     - target
     - expected
     - share of the saving needed
   * - ``fta_port``
     - 27.31 mW
     - 24.03 mW
     - 17.36 mW
     - 33.0% of 9.950 mW
   * - ``fta_port-eco``
     - 27.91 mW
     - 24.56 mW
     - 17.96 mW
     - 33.7% of 9.950 mW
   * - ``fta_top``
     - 131.02 mW
     - 117.91 mW
     - 80.13 mW
     - 25.8% of 50.893 mW
   * - ``fta_top-eco``
     - 133.75 mW
     - 120.37 mW
     - 82.86 mW
     - 26.3% of 50.893 mW

On these estimates no further group and no clock tree change is needed for the targets. The planned saving is
larger than the plan's first estimate of about 11% because that estimate took a clock pin at 2 uW, from the slow
Liberty, while sign-off's power runs at the typical corner on the workload's activity, where a flop clocked at every
edge takes 4.4 to 5.1 uW. The figures are estimates from 1.1's netlist and clock tree. Release 1.2's sign-off power
is the measure, and its power by class is to be compared with this table.

The workload is faster than the real grid: its strobes come every 1,400 cycles, where the time grid gives one every
4,195. Enables that follow the symbols (ingress, realign, release, banks, the strobe tags) scale by 1,400 / 4,195 at
the real period. Those that follow the samples or the register bus do not.

Scan
----

Every flop is a scan flop, the ``samp_clk`` counter included, on chains of its own clock. The partition has 4 chains;
the top adds one chain for each clock. No chain ends on a synchroniser's first stage. The scan ports stand in the RTL
with their outputs tied low, and the chains are stitched in the flow. Clock gates are sg13g2_slgcp_1 with the test
enable on ``scan_en``. In shift mode the synchronised resets are held inactive by ``test_mode``.

Floorplan
---------

The partition outline is a 2.5:1 rectangle sized at 56% starting utilization (cells and macros over the core).
Drawn unmirrored, north up:

.. code-block:: text

   north edge: clk, rst_n, tg_*, reg_*, ev_*, rma_*, scan, port_id
   +--------------------------------------------------------------+
   | port_regs        seq_win        release control, gain, round  |
   | rx_parse                                                      |
   |        +---------------------+    +---------------------+     |
   | west   | bank 2 (R0, pins v) |    | bank 3 (R0, pins v) | east|
   | rx_*  >|== channel: request and capture registers, buses ==|iq_*|
   |realign,| bank 0 (MX, pins ^) |    | bank 1 (MX, pins ^) |     |
   |queue   |                     |    |                     |     |
   +--------+---------------------+----+---------------------+-----+

The four banks form a 2 x 2 block on the south edge, pins facing a horizontal channel of about 150 um, so that data
flows from the west edge to the east. ``realign`` and the record queue sit at the channel's west mouth. The channel
holds only the per-bank request registers, write-word buses, read-data capture registers and hold cells, and carries
the read data east to ``release``. A vertical channel of about 60 um between the bank columns joins it to the north
logic.

The top is one column, from the top of the die: ``u_port3`` (MX), ``u_port2`` (MX), the middle band, ``u_port1`` and
``u_port0``, so that every north edge faces the band. Channels between partitions are plain and at most 40 um wide.

Release 1.2 keeps release 1.1's outlines, around which the top's floorplan and pins are built. The partition stays at
2,154.72 x 861.84 um, as release 1.1's first synthesis sized it, and the gated netlist fills its core to 55.32% at
the start (run flow-trial-2). The top's middle band stays 415.80 um (110 rows) high, and a netlist that needs more
stops the floorplan.

Partitions route signals on Metal2 to Metal5, with followpin rails on Metal1, straps on Metal5 over the SRAMs (joining
their Metal4 supply pins) and on TopMetal1, and supply pins on TopMetal1. The top routes signals up to TopMetal1, which
carries the outer partitions' north-edge signals over the inner partitions between their straps, and its supplies on
TopMetal2. The figures of the floorplan as built are in *Constraints of fta_port* and in the run records.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - held by
   * - clock
     - 8.51 ns, setup uncertainty 0.26 ns, hold 0.05 ns, OCV 5%
     - signoff, both levels
   * - placed timing
     - worst setup slack at slow no worse than -0.43 ns (5% of the period), scan and clock gates in
     - flow report
   * - SRAM read
     - 8.51 - 0.26 - 1.05 x 6.73 ns leaves about 1.0 ns for setup and wire, plus the early SRAM clock
     - partition timing
   * - size
     - partition about 17,000 cells and 4 SRAMs; top about 9,000 cells and 2 SRAMs
     - first synthesis, then ``LANES``
   * - utilization
     - 56% at the start, per partition
     - project script
   * - channels
     - at most 40 um between partitions
     - project script
   * - hold buffers
     - under 8% of cell area, per level
     - project script
   * - power and area, release 1.2
     - the release's own targets, on sign-off's ``power_mw`` at the typical corner on the workload: ``fta_port`` at
       most 24.03 mW frozen and 24.56 mW ECO, ``fta_top`` at most 117.91 mW and 120.37 mW (12% and 10% below
       release 1.1's, run make-signoff-10); ``cell_area_um2`` not above release 1.1's 471,963.5 um2 and
       409,811.3 um2
     - scripts/check_release_targets.py (``make release-targets``, a step of ``make signoff``); on release 1.1's
       build it misses the four power rows, as it must (run release-targets-1)
   * - IR drop
     - under 3% per rail, static: 1.5% inside the partition plus 1.5% in the top up to the partition's pins
     - signoff at each level; the sum by project script
   * - latency
     - first element at most 11 cycles after the strobe, the same for every symbol
     - bench figures
   * - drain
     - 1,272 elements within 1,300 cycles of the strobe
     - bench figure
   * - ingress
     - one beat per cycle, ``rx_tready`` never low once the reset sweep has ended
     - bench figure

Verification plan
-----------------

A bit-exact Python model of the partition and the top writes the stimulus and the expected outputs that the benches
read. The benches also check on their own with scoreboards, counters and latency measurements. The partition has its
own bench; the top's bench runs all four ports, the time grid, RMA traffic and counter read-back. Runs are kept short
enough for gate-level simulation and mutants. Each finding of the design review has its test or run in
*Design review*.

.. list-table::
   :header-rows: 1

   * - check
     - where
     - what it compares
   * - partition bench, 12 runs
     - tb/fta_port_tb.sv, cases from model/gen_port_cases.py
     - every element, event, register answer and RMA beat against the model, at its cycle
   * - partition directed runs, 3 runs at both ``LANES``
     - tb/fta_port_tb.sv, cases from model/gen_port_directed.py; ``make bench-port-directed``, in CI
     - as the partition bench, on a keep fault in the header beat, both carriers on one eAxC ID, and strobes in
       reset and the sweep; the bench must also fail the same runs written from four wrong model rules
   * - ``hold_room`` assertion of ``rx_parse``
     - tests/unit/ingress/hold_room.sh; ``make hold-room``, in CI
     - silent on an overrun forced before the first reset and on clean beats; stops the run on an overrun after it
   * - ``one_head`` of ``wq`` and ``decode_apart`` of ``realign``
     - tests/unit/top/assert_live.sh; ``make assert-live``, in CI
     - each stops the run when its failing condition is forced for one cycle after reset
   * - top bench from random starts
     - tests/unit/top/random_start.sh; ``make bench-top-random``, in CI
     - the ``rma`` run passes from 24 random starts; with ``rst_n`` 0 from time zero it must fail on seed 42, where
       SCRATCH keeps its start value
   * - ``evcnt`` from random starts with ``rst_n`` 0 from time zero
     - tests/unit/top/run.sh ``evcnt``, outside CI
     - every counter read exactly on seeds 2, 42 and 7; the run must fail with one pre-counter gate held closed
       through reset
   * - clock gate enables
     - scripts/report_gate_enables.tcl on each sign-off database, frozen and ECO
     - every gate's enable and test-enable setup slack, start point and clock-pin lead over its flops' mean
   * - release targets
     - scripts/check_release_targets.py; ``make release-targets``, a step of ``make signoff``
     - the four builds' ``power_mw`` and both levels' ``cell_area_um2`` against release 1.2's targets; its unit
       tests (tests/power) in CI
   * - top bench
     - tb/fta_top_tb.sv, cases from model/gen_top_cases.py
     - IQ data of four ports, symbol timing against the grid, RMA responses byte for byte, counters
   * - coverage and mutants
     - signoff, both levels
     - lines and branches reached; mutants caught by the benches
   * - model unit tests
     - tests/model (pytest)
     - the model's parser, window, ring, grid, release and RMA rules against worked cases
   * - ring protocol
     - model/murphi (``make model``)
     - ownership, data and order of records between queue and release
   * - record queue sizing
     - model/queue_model.py
     - queue occupancy under the supported traffic, both ``LANES``
   * - scan shift and four-state runs
     - ``make dft-checks``, described in *Verification*
     - every chain flushes; no control output unknown after reset

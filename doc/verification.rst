Verification
============

Scan shift and four-state checks
--------------------------------

Two short checks run on the gate netlists of both levels, beside the sign-off command, which neither shifts the
scan chains nor looks for unknown values at the ports. Both simulate in Icarus with the kit's cell models and
the functional model of each SRAM. A copy of the cell models under ``build/dft/models`` gives every flop a
clock-to-output of 100 ps, because with zero delay Icarus can let a flop behind a clock gate or a clock buffer
take the new value of a flop on the ungated clock in the same edge. Each check fails when a netlist, a tool or a
model is missing, and when a simulation ends without its verdict.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - output
   * - ``make scan-flush-port``
     - ``fta_port`` from its latest database at or after ``5_place``, by ``write_verilog``
     - ``build/dft/fta_port/scan``
   * - ``make scan-flush-top``
     - ``fta_top`` from its latest database at or after ``3_place``, with the partition's netlist as above
     - ``build/dft/fta_top/scan``
   * - ``make xcheck-port``
     - ``build/flow/fta_port/1_synth.v``
     - ``build/dft/fta_port/xcheck``
   * - ``make xcheck-top``
     - ``build/flow/fta_top/1_synth.v`` with the partition's ``1_synth.v``
     - ``build/dft/fta_top/xcheck``
   * - ``make dft-faults``
     - each of the four on its planted fault, passing only when all four fail
     - ``build/dft/*/scan_cut``, ``build/dft/*/xcheck_reset``

Where a level has no ``1_synth.v``, the four-state check runs the flow's own synthesis recipe into
``build/dft/LEVEL/synth`` (``PORT_BUILD`` and ``TOP_BUILD`` of the flow's make files pointed there).

Scan shift
~~~~~~~~~~

``scripts/scan_flush.py`` first traces each chain in the netlist from ``scan_in[k]`` to ``scan_out[k]``, one
scan flop at a time from its ``Q`` to the next ``SCD``, through buffers, delay cells and inverters. A net that
reaches no scan input, or more than one, breaks the chain. The trace also lists scan flops on no chain and flops
without scan. At the top, chains 0 to 15 pass through the partition instances, whose own chains are traced in the
partition's netlist.

The bench (``tests/scan``) holds ``scan_en``, ``test_mode`` and ``rst_n`` at 1 and every other input at 0, and
runs ``clk`` and ``samp_clk`` at 40 ns. On every chain at once it shifts zeros until the longest chain is full,
then a walking one over zeros, a walking zero over ones, and a burst of 128 bits (32 alternating bits, 32 in pairs,
64 from a 16-bit LFSR seeded per chain), then zeros until the burst has left. Chain *k* gets its one and its zero
*k* cycles after chain 0, so a ``scan_out`` fed by another chain shows a wrong length. A chain passes when the
walking one leaves it exactly its traced length after it entered, and every later sample of ``scan_out`` equals
the bit that ``scan_in`` carried that many cycles before, with no X or Z.

Four-state run
~~~~~~~~~~~~~~

The bench (``tests/xcheck``) starts with every flop and SRAM word unknown and ``rst_n`` at 0 from time zero,
releases reset after 16 cycles, and runs ``clk`` at 8.51 ns (``samp_clk`` at 32.55 ns at the top) with
``scan_en`` and ``test_mode`` at 0. From the cycle in which ``rst_n`` rises, each output is sampled mid-cycle and
every cycle with an X or Z bit is counted. Later resets of a traffic case stay in the count.

* Control outputs, judged: ``rx_tready``, ``iq_valid``, ``iq_cc``, ``iq_first``, ``reg_ack``, every ``ev_*``,
  ``rma_tvalid`` and ``rma_tlast`` of the partition, and ``rx*_tready``, ``iq*_valid``, ``iq*_cc``, ``iq*_first``,
  ``cfg_tx_tvalid`` and ``cfg_tx_tlast`` of the top.
* Data outputs, counted and printed but not judged: ``iq_i``, ``iq_q``, ``reg_rdata``, ``rma_tdata`` and
  ``rma_tkeep`` of the partition, ``iq*_i``, ``iq*_q``, ``cfg_tx_tdata`` and ``cfg_tx_tkeep`` of the top.
* ``scan_out`` is left out. In ``1_synth.v`` it is tied low, since the chains are stitched after placement.

Each level runs idle for 600 cycles after reset, and with traffic:

* Partition: the partition bench's ``mixed`` and ``reset`` cases at ``LANES`` = 1 (beats, strobes, register
  requests and resets from their case files), to their ends. Their values are not compared here.
* Top: an epoch load that starts one release of each carrier on every port, four RMA requests on port 0 (reads
  of the top's registers, partition 0's registers and the counters, and a write), an IQ frame on ports 1 to 3, and
  ``cfg_tx_tready`` low one cycle in four, for 5,800 cycles.

A traffic run fails when it takes no beat or gives no element or answer, since it would then have shown nothing.

Results of run dft-1
~~~~~~~~~~~~~~~~~~~~

Run dft-1 is ``make dft-checks`` on the databases and netlists named in its record, *dft-1: scan shift and
four-state checks of both levels*. Every chain passed and no control output was unknown after reset.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - length, flops
     - shift cycles
     - result
   * - ``fta_port``
     - 0, 1, 2, 3
     - 1,042, 1,042, 1,042, 1,043
     - 2,358
     - 4 of 4 pass
   * - ``fta_top``
     - 4p to 4p+3, through ``u_port``\ *p*
     - 1,042, 1,042, 1,042, 1,043
     - 7,964
     - 16 of 16 pass
   * - ``fta_top``
     - 16 (``clk``), 17 (``samp_clk``)
     - 3,818, 62
     - 7,964
     - 2 of 2 pass

The trace found every scan flop on a chain (4,169 in the partition, 3,880 in the top's own logic) and no flop
without scan.

.. list-table:: Four-state runs
   :header-rows: 1

   * - level
     - run
     - cycles after reset
     - activity
     - control outputs unknown
   * - ``fta_port``
     - idle
     - 600
     - none
     - 0 of 18
   * - ``fta_port``
     - ``mixed``
     - 23,999
     - 14,927 beats taken, 20,352 element cycles, 34 answers, 200 RMA beats, 421 event cycles
     - 0 of 18
   * - ``fta_port``
     - ``reset`` (a second reset at cycle 7,723)
     - 18,419
     - 1,032 beats taken, 14,502 element cycles, 180 answers, 28 event cycles
     - 0 of 18
   * - ``fta_top``
     - idle
     - 600
     - none
     - 0 of 18
   * - ``fta_top``
     - traffic
     - 5,800
     - 32 beats taken, 7,500 element cycles (2,412 of carrier 1), 22 response beats
     - 0 of 18

No data output had an unknown bit after reset in any of these runs either.

Failing cases
~~~~~~~~~~~~~

``make dft-faults`` plants one fault for each check and passes only when the check fails on it. In run dft-1-faults
all four failed:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - what the check printed
   * - scan shift, ``fta_port``
     - ``SCD`` of flop 500 of chain 1 (``u_queue.entry_data[12]``) tied low
     - The trace stops after 500 flops of chain 1. The bench sees no walking one and 133 mismatches on chain 1.
   * - scan shift, ``fta_top``
     - ``SCD`` of flop 1,000 of chain 16 (``u_cfg_agent.offer_data[498]``) tied low
     - The trace stops after 1,000 flops of chain 16. The bench sees 151 mismatches on chain 16 alone.
   * - four-state, ``fta_port``
     - the reset of ``u_release.run`` tied inactive
     - ``iq_valid`` unknown in 592 of 600 cycles, ``rx_tready`` in 588
   * - four-state, ``fta_top``
     - the reset of ``u_cfg_agent.send`` tied inactive
     - ``cfg_tx_tvalid`` unknown in 597 of 600 cycles, ``cfg_tx_tlast`` in 595

In the scan cases the bench keeps the intact netlist's chain lengths, as the flow stitched them, so the
simulation finds the cut on its own. The flops that the cuts hit follow placement and change with each run.

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Only shift is simulated. Capture with ``scan_en`` at 0 in test mode, and fault coverage, are not.
* The simulation has no timing. Shift-mode setup and hold belong to sign-off's timing in mode ``shift``. The
  100 ps clock-to-output would hide a real hold race on a chain.
* The partition's flush in dft-1 ran on its database after clock-tree synthesis. It also passed there with the
  kit's zero-delay models, so the added delay changed no result in dft-1.
* The top is simulated with the partition's latest placed netlist. The script prints which partition database
  the top's abstract came from, but does not require the two to match.
* The expected chain lengths come from the trace of the same netlist. The flow's own ``SCAN`` log lines are printed
  beside them, not compared.
* A lockup latch or any cell other than a buffer, delay cell or inverter between two scan flops stops the trace,
  and so fails the check. None is in the design.
* The four-state check runs on ``1_synth.v``, before scan insertion and placement. The placed netlists are held to
  it by sign-off's equivalence, not by this check.
* Inputs are known in every cycle. Unknown inputs during reset are not tried.
* At the top no carrier is enabled, so no record is written there. The record path is covered by the partition's
  cases. ``LANES`` = 2 is not run.
* Gate-level four-state simulation is pessimistic on reconvergent logic, and the kit's primitive tables are
  optimistic in a few rows (a multiplexer with equal inputs and an unknown select gives the input). An unknown
  could therefore be reported that hardware would not show, or, rarely, be missed.
* The scan flush of the top takes about 4 minutes, so neither check runs in CI.

Survivors of the top's mutant draw
----------------------------------

Sign-off run defects-build-1 pass 4 drew the top's mutants and the top bench caught 26 of 30 in the draw over all
modules and 19 of 20 in the control draw, above both bars. Five survived. Two change what the top counts and fail
one of the project's unit benches. Three are lost resets that change no output, and a proof shows it. The results
below are from run top-survivors-1 (its record, *top-survivors-1: tests and proofs for the survivors of the top's
mutant draw*).

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - answer
     - command
     - design, mutant
   * - 1
     - ``u_port3.ev_accepted`` never reset (``fta_port`` line 422)
     - equivalent, proved
     - ``make never-reset``
     - proof holds, and fails with ``rst_clk_n`` at 1
   * - 5
     - ``u_port3.u_queue.full`` stuck at 1 in ``arrival_late`` (``wq`` line 281)
     - caught
     - ``make wq-late`` (fault ``late_at_free_pool``)
     - 1 and 1 late records, against 2 and 2
   * - 8
     - ``g_edge[1].u_edge.ev_lost`` never reset (``port_edge`` line 84)
     - equivalent, proved
     - ``make never-reset``
     - proof holds, and fails with ``rst_clk_n`` at 1
   * - 9
     - ``u_cfg_agent.u_parse.ev_dropped`` never reset (``cfg_parse`` line 301)
     - equivalent, proved
     - ``make never-reset``
     - proof holds, and fails with ``rst_clk_n`` at 1
   * - 94 (control)
     - ``u_port1.u_align.dropped`` stuck at 1 in ``dropped_now`` (``realign`` line 169)
     - caught
     - ``make ingress-faults`` (fault ``section_drop_only_at_frame_start``)
     - 7 section drops, against 0

All five commands run in ``make ci``, the ingress bench's other twelve faults aside.

Record queue
~~~~~~~~~~~~

With ``full`` stuck at 1, a record that reaches ``wq`` in the strobe cycle of its own ring half is counted late
when it arrives, and again when its dead place leaves. The top shows it in counter 32p + 16c + 6. The late-record
bench now opens with three directed arrivals in a strobe cycle at an empty pool: one of each carrier in the
strobe's half, and one in the other half. It compares the late-record pulses with its cycle model and with the
exact count, 1 for each carrier, and the words written with 4. The mutant counts 2 for each carrier. The random
part of the bench fails on it too (3,431 late records of carrier 0, 3,231 due).

Section drops
~~~~~~~~~~~~~

With ``dropped`` stuck at 1, ``realign`` counts a section drop only in the cycle of a frame's first beat, so
almost none is counted (counter 128 + 16p + 1). The ingress bench's section-drop case (case 5 in its log) sends
frames with bad, cut and padded sections and compares the section drops with ``make_cases.py``'s count, 7. The
mutant counts 0. The partition bench's ``format``, ``range`` and ``mixed`` cases fail on it as well, but the top's
draw does not count them.

Lost resets
~~~~~~~~~~~

Each of the three registers takes a value that other reset registers force to 0 while ``rst_clk_n`` is 0:

* ``u_port3.ev_accepted`` loads ``u_port3.u_check.ev_accepted``, which is reset to 0 by the same reset.
* ``g_edge[1].u_edge.ev_lost`` loads ``u_port1.ev_lost``, a register of the partition reset to 0.
* ``u_cfg_agent.u_parse.ev_dropped`` loads ``s_first & ~place_free``, and ``s_first`` needs ``held_valid``,
  which is reset to 0.

``rst_n`` at 0 clears ``u_rst_sync.u_clk_sync`` at once, so ``rst_clk_n`` stays 0 until the second ``clk``
edge after ``rst_n`` rises. While ``test_mode`` is 0, every reset thus gives at least two edges at which the
mutant register loads 0, the design's reset value. From then on both load the same value at every edge. Between
``rst_n`` falling and the next edge the mutant register still holds its old value. Its readers are all reset
registers, or clock gate enables that ``!rst_n`` holds open, so no output sees it.

``tests/unit/top/never_reset.sh`` proves this with Yosys on the whole top, its macros and clock gate cells cut out.
``tests/unit/top/step_miter.py`` cuts every register of the design and of the mutant into its present and next
value, with an asynchronous load applied to both at once. The miter shares every input and present value but those
of the mutated register. Under the condition that ``rst_clk_n`` is 0 or the two copies of the register are equal,
``sat`` proves that 2,596 outputs are equal: the top's outputs, every register's next value, and every macro and
clock gate input. Registers on ``samp_clk`` and behind clock gates are compared by their next value too, so the
proof holds whichever clock edges come. Each mutant is proved twice, on the drawn instance with its reset taken off
in the netlist, as sign-off's mutant does, and on every instance of its module, moved by ``sed`` into a process
without reset. The same miter with ``rst_clk_n`` at 1 must find a difference, which shows that the register is
read. A control mutant, the synchroniser's first stage without reset, must fail, and does. The run takes 26 s on 4
processes.

The proof leaves out these cases:

* A start with no reset since power-up, and a reset held inactive by ``test_mode``. The design's own state is
  undefined there too.
* Differing starts. As in any equivalence check, both sides start with the same value in every other register and
  the same SRAM words. The proof shows that they then stay equal, SRAM pins included.

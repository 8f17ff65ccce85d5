Run ring-late-1: records that reach the ring around their strobe, before and after the kill at the strobe
=========================================================================================================

Frames with idle cycles between their beats, which AXI4-Stream allows, let a record of an accepted packet still be on
its way to its bank when its symbol's strobe comes. The late-record check was made once, when ``realign`` completed a
record, against the carrier's last strobe tag. A record that passed it could then wait in ``realign``'s output stage
and in ``wq`` behind the release's reads and land after the release had read its slot (its PRB came out as zeros,
uncounted), or land words 1 to 3 before the release's burst and word 0 after it (a torn PRB). A record of a frame still
open at the carrier's next strobe passed the check too and was written into the half of the symbol two on.

The mend (commit 833b716) kills at the strobe every record of the strobe's carrier and ring half that is still in
``realign`` or ``wq``, and every later record of a frame that was open at the strobe. A killed record writes no further
word and counts as a late record. One that already has words 1 to 3 in its slot is cut, and the release reads that
slot as zeros. The specification's section Ring protocol gives the rules, and the interface note's section Sequence
and window the bounds at the ports.

All runs were on 2026-12-24 with Verilator 5.046 (4 threads), the kit's SRAM model with ``FUNCTIONAL`` and Rumur
2025.02.02 (4 checker threads). "Before" is main's RTL at 7b5e560, copied to the build folder. "After" is this
branch's RTL from commit 833b716 on.

Late-record runs
----------------

``tests/unit/port/late_records.sh`` (``make bench-port-late``, 56 s) drives the partition with the defect's inputs.
Each slot must give one whole copy or zeros, each carrier's late count must equal the copies not released, and in the
held run a lone record must be released from k = 7 cycles before its strobe and be late from k = 6. Both ``LANES``
values gave the same figures:

.. list-table::
   :header-rows: 1

   * - run
     - records sent
     - before: released, late counted, lost or torn
     - after: released, late counted
     - before
     - after
   * - held (k = -4 to 14, PRB 0 to 3)
     - 76
     - 47, 24, 5 lost (PRB 0 at k = 2 to 6)
     - 32, 44
     - FAIL
     - PASS
   * - rewritten (240 sections, end at -24 to +8)
     - 7,920
     - 228 slots, 16 of 18, 2 torn PRBs
     - 219 slots, 33 (11 slots cut or all copies late)
     - FAIL
     - PASS
   * - spread (to 3,000 cycles past the next strobe)
     - 960
     - 192, 368, 400 uncounted
     - 192, 768
     - FAIL
     - PASS
   * - next_half (across the other half's strobe)
     - 720
     - 720, 0
     - 720, 0
     - PASS
     - PASS

The failing lines before the mend, at LANES 1::

  MISMATCH held LANES 1: carrier 0: 12 late records counted, 15 to 15 expected from the copies not released
  MISMATCH rewritten LANES 1: strobe 31651 carrier 0 PRB 0: elements that are no whole copy of the 26 sent (a torn record)
  MISMATCH spread LANES 1: carrier 0: 184 late records counted, 384 to 384 expected from the copies not released

Main's RTL also released the lone held records of PRB 1 to 3 at k = 2 to 6, which were still on their way at the
strobe but reached their slots before the release did. The repaired rule counts them as late, so the exact check of
the held run fails there too. A planted fault, a ``wq`` in which a strobe marks no record dead, fails held and
rewritten after the mend.

Partition bench
---------------

The directed run late_spread (``make bench-port-directed``) sends three 30-PRB packets whose records end 1,400 to 320
cycles before their strobe, 100 to 2,350 cycles after it, and 100 to 1,720 cycles after the carrier's next strobe.
After the mend the locked bench passes it at both ``LANES``: 30,528 elements of 24 releases and 87 of 87 events
matched. Before, 30 late records are missing::

  CHECK events: 87 expected (0 optional, cut by reset, not seen), 57 matched in order and window, 30 missing, 0 unexpected
  MISMATCH event late_record carrier 0 value 1 expected in cycles 7303 to 7367, not seen

``tests/unit/port/compare_outputs.sh 698befb`` gives every partition output and each bank's A_MEN, A_WEN and A_REN
equal to release 1.1's in every cycle of all 12 bench runs (COMPARE PASS). No bench run has a record on its way at its
strobe, so the mend changes nothing there.

Record queue alone
------------------

``tests/unit/port/wq_late.sh`` (``make wq-late``, 41 s) holds ``wq`` to a cycle model of its pool for 200,000 cycles
of random records, late records, strobes and bank stalls: 126,463 writes, 2,915 records killed, 1,504 cut marks and
3,230 and 3,359 late records, BENCH PASS. Six planted faults each fail it, among them the survivor of sign-off's
mutants run (``~rec_valid`` in ``dropped``): 3,437 late records counted against 3,230.

Models
------

``make model`` (2 min 30 s):

.. list-table::
   :header-rows: 1

   * - model and rules
     - result
     - states
   * - message model, the design's rules
     - no error
     - 29,408
   * - cycle model, the design's rules
     - no error
     - 4,834,021
   * - cycle model, word 0 written first
     - no error
     - 8,341,789
   * - both, without the kill
     - ownership: a record changes its slot after its symbol's strobe
     - under 1,000
   * - cycle model, kill, cut mark and frame rule all off (main's design)
     - ownership
     - 3,056
   * - both, without the cut mark
     - a partial record taken as whole (message model), words of two writes (cycle model)
     - under 3,000
   * - both, frames judged by the latest strobe tag alone
     - ownership
     - under 5,000

The state counts of the failing variants vary by a few hundred from run to run, since four threads search in
parallel. Main's models gave 704 and 76,931 states with no error on main's rules, which assume that no record is
still queued at its strobe.

Placement estimate
------------------

``make place-port`` (synthesis to detailed placement with the flow's setup repair, OpenROAD on 4 threads) on this
branch at commit 1d6cddf and on main at 7b5e560, each in its own build folder. Timing is at the slow corner with
ideal clocks and placement parasitics, so it is an estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - this branch
   * - cells after synthesis
     - 12,318
     - 12,602
   * - starting utilization
     - 55.32%
     - 55.65%
   * - cell area after placement
     - 400,739 um2
     - 406,315 um2
   * - scan flops
     - 4,169
     - 4,222
   * - worst setup slack, the release's output stage in both
     - +0.410 ns
     - +0.136 ns
   * - worst slack at the queue's ``ahead`` registers
     - +1.926 ns
     - +2.042 ns
   * - worst slack at the new registers (``dead``, the late count, ``frame_dead``, ``record_torn``)
     - none
     - +2.505 ns
   * - worst slack at the release's field select, which the cut mark enters
     - +4.627 ns
     - +4.183 ns

The worst path on this branch runs from the exponent register of lane 0's scaler through shift, rounding and
saturation to ``iq_i[2]``, logic that the mend does not touch. 1.3 ns of it is buffering of the exponent's net, which
placed differently on main. No path through the mend's logic comes within 2 ns of the period.

Not checked here: timing after routing and sign-off's other checks on a layout of the mended partition, and
gate-level simulation of it.

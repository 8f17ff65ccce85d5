Design review
=============

The plan was reviewed against the requirements before design work began. The reviews worked concrete cases through
the plan and kept only faults that a case shows. A second review of the plan added three cases (R2-1 to R2-3), and the design work found one more (R3-1).
Each row stays open until its test or run passes; the state column says where it stands at the commit that last
changed this table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - Tags repeat every 256 frames, so a PRB left idle for 2.56 s matched again and old data reached the modulator.
       The SRAM model starts as X, so the first symbols and the counters read X.
     - high
     - The release empties every record it reads. A reset sweep empties all ring tags and clears the counter SRAMs
       while ``rx_tready`` is low.
     - partition bench, stale-tag run; top bench, reload run (an epoch jump of 256 frames less five symbols);
       gate-level runs from random starts
     - passes (benches at 88fccc6; gatesim in run port-route-4)
   * - DR-2
     - The ring half was a free-running base. A first strobe for symbolId 3 read one half while the writer filled
       the other, and the carrier sent zeros until reset.
     - high
     - Half = symbolId[0] on both sides.
     - partition bench, parity run (odd and even first symbols, packets one symbol early)
     - passes (partition bench)
   * - DR-3
     - A one-record skid overflowed on legal traffic: 27 single-PRB sections at a stride of 4 loaded one bank to
       102% with the release's reads.
     - high
     - Folded bank map, record queue sized by a cycle model, overflow dropped and counted.
     - queue cycle model in *Record queue sizing*; partition bench, stride run at both ``LANES``
     - passes (queue model; stride run)
   * - DR-4
     - Loss was counted per gap, the first packet after reset counted as a loss, and a sender restart was taken as
       101 duplicates.
     - medium
     - Loss = (seq - expected) mod 256 for 1 to 127; the first packet sets the reference; only an exact repeat is a
       duplicate.
     - partition bench, sequence run; top bench, counters read back over RMA
     - passes (both benches)
   * - DR-5
     - A late packet's word 0 could be written before the release read words 1 to 3 of the old record.
     - high
     - Word 0 is written last. The close bound is clamped (now to 352 samples, R2-1).
     - partition bench, window run at the close bound and past it
     - passes (window run)
   * - DR-6
     - Registered scan and reset pins at the partition edge broke shift mode and case analysis.
     - high
     - ``clk``, ``rst_n``, ``port_id`` and the scan ports pass the edge unregistered.
     - chain flush of every chain on the gate netlist; signoff in mode ``shift``
     - chain flush passes at both levels (run dft-1); shift-mode sign-off passes for the partition (run
       port-route-4); at the top, recovery in shift fails (run top-route-4)
   * - DR-7
     - PRB ranges were not checked: startPrbu 100 with numPrbu 10 wrote into the other half, and numPrbu 0 wrote
       nothing.
     - high
     - numPrbu 0 means 106; a section whose last PRB is over 105 is dropped and counted.
     - partition bench, range run
     - passes (range run)
   * - DR-8
     - Expanding before the gain wrapped: mantissa 255 with exponent 8 gave -256 instead of 32,640 at gain 0.5.
     - high
     - Multiply first, then shift, round and saturate once.
     - partition bench, arithmetic run against the model
     - passes (arithmetic run)
   * - DR-9
     - At ``LANES`` = 2 the first pair needed word 1, so the latency was 11.
     - medium
     - 16-bit tag; word 0 holds the first two elements.
     - bench figure latency_cycles at ``LANES`` 1 and 2
     - passes at LANES 1 in signoff; LANES 2 run on a local copy only
   * - DR-10
     - A configurable carrier-1 offset under 1,281 cycles made the two drains overlap.
     - medium
     - Fixed at half a symbol, 1,096 samples.
     - top bench, grid run (both carriers' symbols and drains on every port)
     - passes (top bench)
   * - DR-11
     - Unbounded RMA request lengths against a one-deep queue and no ready on ``rma_*``.
     - medium
     - Lengths 4 to 64 bytes in multiples of 4; others get a Failure and are counted.
     - top bench, RMA run with lengths 0, 4, 64, 68 and 1,400
     - passes (top bench, RMA run)
   * - DR-12
     - Each level had the whole 3% IR budget, so the drops could add to 5.8%.
     - medium
     - 1.5% in the partition, 1.5% in the top; a project script adds them.
     - signoff ir at both levels and the sum
     - passes: the partition reads 0.110%, the top 0.323%; the sums are 0.236% on VDD and 0.434% on VSS
       (``make ir-sum``, runs port-route-4 and top-route-4)
   * - DR-13
     - An SRAM clock lead of 0.5 to 0.8 ns does not cover DIN hold of 1.05 ns at slow.
     - medium
     - Lead of at least 0.9 ns at slow, taken near the root; about 300 hold cells budgeted.
     - clock-tree report of the lead at every corner; hold-buffer area per level
     - passes for the partition: lead 1.638 to 1.667 ns at slow, hold buffers 4.17% (run port-route-4)
   * - DR-14
     - A 110 um pin channel was filled to about 68% under 1,392 SRAM pins and a 256-bit bus.
     - medium
     - Channel of about 150 um; the record queue moves to the west mouth.
     - global-route congestion map and channel density at placement
     - passes for the partition: no global-route overflow (run port-route-4)
   * - DR-15
     - A scan chain could end on a synchroniser's first stage, which fails the crossing check after layout.
     - medium
     - No chain ends there.
     - signoff crossings in both modes at the top
     - passes: crossings at the top (run top-route-4)
   * - R2-1
     - With a 32-cycle close bound, a frame carrying PRBs 26 to 51 and then 0 to 25, judged 33 cycles before the
       strobe, was accepted, but PRB 0 completed about 63 cycles after the strobe and PRBs 0 to 6 were zero-filled
       with no event counted.
     - high
     - The close bound is clamped to at least 352 samples (1,346 cycles), which covers a 9,000-byte frame and the
       queue. A record completed after its symbol's strobe is dropped and counted as a late record.
     - partition bench, window run with the reordered frame at 33 cycles and just outside 352 samples
     - passes (window run)
   * - R2-2
     - The range check ignored rb = 1: startPrbu 90, numPrbu 16, rb 1 reached PRB 120 and overwrote the other half
       or the other carrier. numPrbu 0 with a nonzero start also overran.
     - high
     - The last PRB addressed, startPrbu + (count - 1) x (1 + rb), must be at most 105, with count 106 for
       numPrbu 0; otherwise the section is dropped and counted.
     - partition bench, range run
     - passes (range run)
   * - R2-3
     - An epoch reload could repeat a strobe during its own drain, skip a symbol, or bring carrier 1's strobe into
       carrier 0's drain.
     - high
     - On a reload the grid runs on with its old time until every drain has ended and no strobe is due within the
       load delay, applies the new time at one sample and goes on at the next symbol not yet released.
     - top bench, reload run with steps back and forward during a drain and loads a few samples before a strobe;
       grid unit benches, loads of the grid's own time 0 to 40 samples before a strobe
     - passes (top bench, reload run; tgrid and tgrid_reload benches)
   * - R3-1
     - The folded bank map does not spread every constant stride. Single-PRB sections at a stride of 5 put 16 of a
       half's 22 records into bank 0, and strides 3 and 6 lean on one or two banks.
     - medium
     - None to the map. A packet carries one symbol, so such a run is at most 106 / stride records, and the record
       queue absorbs it: the queue model peaks at 3 records at ``LANES`` = 1 and 4 at ``LANES`` = 2 against a depth
       of 5.
     - queue cycle model in *Record queue sizing*; partition bench, stride run
     - passes (queue model; stride run)

Release 1.2: power
------------------

Release 1.2 gates the clocks of idle payload registers and rebuilds the clock tree to lower power with the same
function at every cycle. Its plan was reviewed against the requirements by reading, before any design work, and
each finding below was checked against the plan and the kit's Liberty figures that it quotes. The plan was then
changed as the fix column says. The state column says where each stands at the commit that last changed this
table; "to run in release 1.2's build" means that the test or run exists but has not yet been run on 1.2's merged
RTL and databases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-P1
     - With the bank request register gated, a bank that goes idle right after a word-0 write keeps A_MEN and
       A_WEN high, so the SRAM rewrites the same word in every idle cycle (83% of the workload's cycles), about
       26 mW that no bench sees.
     - high
     - The SRAM control flops (``sram_men``, ``sram_wen``, ``sram_ren``) stay on ``clk`` and return to their idle
       values in every idle cycle. Only the address and write data are gated.
     - assertion ``men_granted`` in ``bank`` (A_MEN low after every cycle without a granted access), made to fire
       by tests/unit/port/assert_live.sh; the gating report; sign-off's SRAM power by class against 1.1's
       (``make power-by-class``)
     - control flops on ``clk`` (run gating-report-3); ``men_granted`` silent on the locked bench and firing on
       its forced fault (CI step assert-live-port, run ci-15); every partition output and A_MEN, A_WEN and A_REN
       equal to release 1.1's in every cycle of the twelve bench runs (CI step compare-outputs-port); sign-off's
       SRAM power 0.995 mW against 1.025 mW (run power-by-class-2)
   * - DR-P2
     - Sign-off's SRAM power follows the duty of the enable pins, not the accesses: 424 reads and 530 writes per
       1,400 cycles take about 4.9 mW at the Liberty energies, sign-off reports 1.0 mW, and holding A_WEN at its
       last value would add about 4.4 mW to the figure while the energy barely moves.
     - medium
     - A_MEN, A_WEN and A_REN keep 1.1's waveforms cycle for cycle. The integration notes give the access-based
       estimate beside sign-off's figure.
     - per-bank reads and writes of the workload at the Liberty energies beside sign-off's SRAM power (``make
       sram-access-energy``); SRAM power by class (``make power-by-class``), for both releases
     - 1.1: 391.9 reads and 461.8 writes per 1,400 cycles, 5.368 mW against sign-off's 1.025 mW (run
       sram-access-energy-1); 1.2: SRAM power by class 0.995 mW (run power-by-class-2), the access-based
       figure not yet run on 1.2's build
   * - DR-P3
     - The gates named in the plan did not reach a 15% target: at about 2 uW of clock pin a flop, 1,085 idle
       flop-equivalents save about 3.4 mW less 0.24 mW for the gates, 11% of 27.31 mW.
     - medium
     - A per-unit budget in the specification before the RTL, with the clock tree's change on lines of its own;
       targets of 12% (partition) and 10% (top).
     - the budget table of *Clock gating*; 1.2's sign-off power by class against it
     - budget done (run budget-1): from 1.1's own instance power a clock pin takes 4.4 to 5.1 uW, and the planned
       gates save 10.12 mW in the partition (17.20 mW against 24.03) and 49.26 mW at the top (81.76 mW against
       117.91); release 1.2's build (run power-by-class-2, gated-build-1 pass 2): 16.408 mW in the partition
       against the budget's 17.36 mW (run budget-3), 74.350 mW at the top against 80.13 mW
   * - DR-P4
     - Opening the gates only during reset misses the reset sweeps. After reset every functional enable is low, so
       the word-0 sweep and ``evcnt``'s clear never write; the counters read X and stale tags decide the first
       symbol.
     - high
     - Gates used by a sweep stay open during reset and until the sweep ends (the bank request gate takes
       ``!sweep_done``, ``evcnt``'s write-data gate ``sweeping``).
     - assertion ``sweep_complete`` in ``bank``; ``evcnt``'s unit bench reads a counter in the first cycle after
       the sweep and must fail with the write-data gate held closed (tests/unit/top/run.sh); the first symbol after
       reset at gate level from random starts (signoff gatesim, ``make bench-top-random``)
     - ``sweep_complete`` fires on its forced fault (assert-live-port, run ci-15); the ``evcnt`` first-read test
       passes and its closed-gate fault fails (tests/unit/top/run.sh, run reset-rule-1); sign-off's gatesim
       passed on both levels' synthesized and final netlists from random starts in run gated-build-1 (partition
       pass 2; top pass 1, 16 of 16)
   * - DR-P5
     - A one-bit pulse behind a closed gate holds. A late packet sets ``ev_late``, the gate closes, the bit stays
       high and the counter gains one in every cycle. The same holds for the ``tg_*`` strobes, ``iq_valid`` and
       ``rma_tvalid``.
     - high
     - Pulses, strobes and valids stay on ``clk``; only multi-bit payloads are gated, with the valid as enable.
     - assertions that each pulse and strobe lasts one cycle and that ``ev_frame_drop`` follows its cause
       (``fta_port``), that ``iq_valid`` falls after a release's last element and the egress is 0 outside a
       release (``release``), and the top's pulse, event and RMA valid assertions, each made to fire by
       tests/unit/port/assert_live.sh and tests/unit/top/assert_live.sh; the locked benches' counters and element
       checks
     - pulses, strobes and valids on ``clk`` (run gating-report-3); the partition's assertions fire on their
       forced faults (assert-live-port) and the top's (assert-live), run ci-15; the locked benches pass in the
       function checks of both levels (ci-15) and in gated-build-1's sign-offs
   * - DR-P6
     - The plan's power split left out the hold cells: 13.2 + 9.0 + 2.5 + 1.4 + 1.0 = 27.1 of 27.31 mW.
     - low
     - The hold cells' 0.17 mW added.
     - power by class, each table's sum held to sign-off's ``power_mw`` (``make power-by-class``)
     - passes for 1.1: hold cells 0.173 mW, the classes sum to 27.314 mW (run power-by-class-1); for 1.2's
       build: hold cells 0.235 mW in the partition and 0.030 mW in the top's own cells, each table summing to
       sign-off's power (run power-by-class-2)
   * - DR-P7
     - Sizing the scan-enable tree cannot change functional power, since ``scan_en`` is constant in the workload.
     - low
     - Listed as an area change; ``scan_en`` and ``test_mode`` are constant in the power run.
     - sign-off's activity of the power run; the cells table's repair-class area
     - ``scan_en`` and ``test_mode`` are constant 0 in make-signoff-10's power run at both levels; the frozen
       partition's scan-enable tree is 606 buffers and 6,334 um2 against 16,063 um2 in 1.1, drawing 0.0002 mW
       (run clock-tree-1.2)
   * - DR-P8
     - The release gates save little on the workload: the release is busy 1,281 of 1,400 cycles, about 0.13 mW.
     - low
     - Kept. The specification gives the saving at the real period from the budget.
     - the budget table
     - passes (run budget-1): the release data saves 1.71 mW on the workload, where its drain runs 84% of the
       cycles, and 2.54 mW at the real period

Review of the changed specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One review read the requirements and the changed specification (the clock-gating plan and its budget, at the
specification of commit 4b58e3f and the RTL of commits 85bd8cd and 4ddd2a2), with no part in the change, and
hunted for gated values needed while their gate is closed, pulses behind gates, changed SRAM control waveforms,
resets without a clock, scan through a closed gate, late enables, budgets that do not add up and statements
that the requirements contradict. It found no functional fault in the gating logic where it traced it, and the
four faults below. The failing cases of DR-P9 are estimates from make-signoff-10's timing paths; DR-P10's was
shown by a two-state simulation of ``evcnt_bank`` from a random start.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-P9
     - Enables that start at partition inputs do not have the time the plan gave them. 18 partition gates take
       ``!rst_n``, ``u_tag_gate`` compares the ``tg_next_tag`` inputs and all 38 test enables take ``scan_en``;
       each input arrives 5.0 ns into the 8.51 ns cycle, and a gate's clock pin lies about 1.1 ns ahead of its
       registers' mean. In make-signoff-10 ``rst_n`` reached the configuration gate's enable at 9.314 ns; with
       the drain gate's lead of 0.897 ns it would need 8.894 ns: -0.42 ns. A late enable opens ``u_beat_gate``
       at the first edge after reset and parses the first frame a beat out of step. The clock-tree trials showed
       it: every setup miss of the gated RTL was such an enable (-0.106 ns after the tree, -0.296 ns at global
       route, run flow-trial-2).
     - high
     - The partition's ``rst_n`` budget is split 4.0 ns to the top and 4.25 ns to the partition (release 1.1's
       top brings it 1.75 to 3.71 ns after the registers' mean, run rst-budget-1; doc/constraints.rst, Port
       budgets in func). The specification lists every enable that starts at a partition input with the time it
       has. ``scan_en`` stays free in func, so that its paths are timed at this period; its branch to the gates
       is sized again after the tree (scan_en setup +0.436 ns to the gates after the tree on the gated RTL, run
       flow-trial-2).
     - every clock gate's enable and test-enable slack, start point and clock-pin lead at sign-off
       (scripts/report_gate_enables.tcl), frozen and ECO; sign-off's slack
     - partition of gated-build-1 (run gate-enables-1.2-port): frozen GATE ENABLES PASS, 38 gates, worst setup
       +0.134 ns from ``rst_n``, +0.398 ns from ``tg_next_tag[4]``, +0.693 ns from ``scan_en``; ECO GATE ENABLES
       PASS, +0.236, +0.283 and +0.264 ns; the top: to run on its passing build
   * - DR-P10
     - At the top a reset held low from time zero left gated registers at their start values: ``evcnt``'s
       pre-counter gates never opened during reset, so from a two-state random start every counter read a
       random value (457, 220, 209 on seed 2), where release 1.1's free-running pre-counters read 0.
       ``cfg_parse``'s ``s_index`` and ``strip`` and ``cfg_tx``'s beat index have the same fault by reading.
     - medium
     - Every gate in front of a register whose reset value is read before that gate first opens takes
       ``!rst_n``, at both levels: at the top ``evcnt``'s ten pre-counter gates, ``cfg_parse``'s emit gate and
       ``cfg_tx``'s beat gate (commit 7ad5128). The top's random-start fault run with ``+reset_at_zero`` still
       fails, on release 1.1's ``SCRATCH`` register, as in 1.1.
     - tests/unit/top/run.sh: ``evcnt``'s bench from two-state random starts with ``rst_n`` 0 from time zero
       (seeds 2, 42 and 7) reads every counter exactly, and fails with one pre-counter gate held closed through
       reset
     - passes at commit 7ad5128: seeds 2, 42 and 7 pass; the held gate fails (counter 1 read 93,120); without
       the fix all three seeds fail (counter 54 read 421 where at most 358 was possible); the top bench from 24
       random starts passes, and its ``+reset_at_zero`` run fails on ``SCRATCH`` alone (run reset-rule-1). CI
       runs the ``evcnt`` part (step unit-top-evcnt)
   * - DR-P11
     - The power target could not be tested as written: the requirements set no power figure, the Budgets table
       had no power row and no check failed on a miss. A partition signed off at 24.3 mW would miss 24.03 mW
       with nothing failing.
     - medium
     - A Budgets row gives the release's own targets (``fta_port`` at most 24.03 mW frozen and 24.56 mW ECO,
       ``fta_top`` at most 117.91 and 120.37 mW, cell area not above release 1.1's), on sign-off's ``power_mw``
       at the typical corner on the workload, held by scripts/check_release_targets.py, a step of ``make
       signoff``.
     - ``make release-targets``; tests/power/test_release_targets.py
     - the check misses 4 of 6 rows on make-signoff-10's build, as it must (commit 8d9ed1e); its unit tests
       fail it on a missed figure, a missing report, a missing figure and a bad row; 1.2: to run in release
       1.2's build
   * - DR-P12
     - Three statements of the budget did not add up: "the targets hold with a third of the saving" fails for
       the ECO partition (a third of 9.95 mW is 3.32 mW, the build needs 27.91 - 24.56 = 3.35 mW); the text gave
       the ingress edge registers 0.40 mW where the budget row gives 0.371 mW; and the enable-timing table gave
       ``cfg_parse``'s field gates 0.33 to 1.14 ns where ``g_group[0]`` has 2.15 ns.
     - low
     - The figures corrected from the budget's own rows, and the share of the estimated saving that each build
       needs stated for frozen and ECO builds.
     - ``make budget-rtl`` on the final RTL
     - corrected from run budget-3: the partition needs 33.0% (frozen) and 33.7% (ECO) of its estimated 9.950 mW,
       the top 25.8% and 26.3% of 50.893 mW; the ingress edge registers 0.371 mW; ``cfg_parse``'s field gates
       0.33 to 2.15 ns

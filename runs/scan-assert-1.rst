Run scan-assert-1: the design's assertions across a scan shift and the reset that follows it
===========================================================================================

With ``scan_en`` 1 every clock gate is open. In RTL simulation the gated registers then load their inputs in every
cycle, and in a netlist the chains shift arbitrary data through every flop. ``wq``'s place registers took the record
stage's bank in every cycle, two held records of different banks became two heads of one bank, and ``one_head``
stopped the simulation in the shift. The integration notes leave the aligner after a shift with ``scan_en`` 0,
``test_mode`` 0 and a reset, and the state before that reset is free. Each unit's ``reset_seen``, which already kept
its checks off from a random start until the unit's first reset, now also clears in every cycle with ``scan_en`` 1
(commit ff2e33b). It is simulation code inside ``ifndef SYNTHESIS``.

All runs were on 2026-12-24 with Verilator 5.046 (4 threads) and the kit's SRAM and cell models. "Before" is the RTL
of main at 7b5e560; "after" is this branch from commit ff2e33b on.

Partition
---------

``tests/unit/port/scan_assert.sh`` (15 s) forces ``scan_en`` to 1 in the partition bench's workload run, then holds
``rst_n`` low for 20 cycles from 8 cycles after the shift, and lets the run go on to the bench's end. Then it forces
three assertions' failing conditions 300 cycles after that reset:

.. list-table::
   :header-rows: 1

   * - shift
     - records held at its start
     - before
     - after
   * - 300 cycles from cycle 3,096
     - 2, of different banks
     - ``one_head`` fires (bank 3 has two heads)
     - no assertion
   * - 700 cycles from cycle 3,101
     - 1, a second arriving
     - ``one_head`` fires (bank 0)
     - no assertion
   * - 1,000 cycles from cycle 7,300
     - 1, a second arriving
     - ``one_head`` fires (bank 0)
     - no assertion
   * - 700 cycles from cycle 5,000
     - none
     - no assertion
     - no assertion

After the mend ``one_head``, ``pulse_once`` and ``egress_idle`` each fire when forced after the reset, so the checks
come back with it.

Top
---

``tests/unit/top/scan_assert.sh`` (26 s, models of this branch's top function run, build/fn_top: lock, design and
bench PASS) runs the top bench's workload from a random start (seed 43) with the defect's sequence at 60 us:
``test_mode`` 1, 2 cycles later ``scan_en`` 1 for 300 or 1,000 cycles, 5 cycles after ``scan_en`` falls ``test_mode``
0, and 3 cycles later ``rst_n`` 0 for 20 cycles. Before: ``one_head`` of partition 1 fires 47 ns into the shift.
After: no assertion fires in either shift, and the run reaches its end. The bench's own checks fail after the shift,
as they must, and are not judged.

Netlists
--------

The project's synthesis (flow/synth/synth.tcl) gives byte-identical netlists before and after the change: the
partition (``make synth-port`` with ``PORT_VARIANT`` assert_before and assert_after, 12,602 cells) and the whole top
with its four partitions (151,196 cells).

Open
----

``tgrid``'s ``strobe_single`` and the configuration agent's ``served_single``, ``failed_single``, ``dropped_single``
and ``tx_hold`` still judge the state from a shift to the next reset. They did not fire in these RTL runs, but a
netlist shift puts arbitrary data in their registers. Their units (rtl/top/tgrid.sv, cfg_agent.sv, cfg_tx.sv) take
the same two lines.

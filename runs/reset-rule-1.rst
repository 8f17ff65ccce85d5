Run reset-rule-1: gated registers and a reset held from time zero, on release 1.2's merged RTL
==============================================================================================

The specification's clock-gating section states a rule for reset: every gate in front of a register whose reset
value is read before that gate first opens takes ``!rst_n`` in its enable. Run reset-rule-1 ran the two tests of
that rule on main's RTL at commit 6af9e86, on 2026-12-24, with Verilator 5.046 (4 threads) and the kit's SRAM
models with ``FUNCTIONAL``.

``tests/unit/top/run.sh evcnt`` (36 s). The ``evcnt`` bench is built with ``--x-initial unique`` and run from
two-state random starts (``+verilator+rand+reset+2``) with ``rst_n`` 0 from time zero, so that no flop sees a
reset edge. A planted fault holds one pre-counter gate closed through reset::

  evcnt_random: seed 2 passes from a random start with reset held from time zero
  evcnt_random: seed 42 passes from a random start with reset held from time zero
  evcnt_random: seed 7 passes from a random start with reset held from time zero
  evcnt_random_fault: pre_gate_closed_in_reset fails, as it must: ERROR cycle 643: counter 1 read 93120, expected between 0 (1,000 cycles before) and 81280
  evcnt_icarus: BENCH PASS
  evcnt_fault: din_gate_closed fails the first read after the sweep, as it must
  evcnt_bounds: PASS

``tests/unit/top/random_start.sh`` (25 s, ``MODELS`` from the sign-off bench run of run gating-report-3). The top
bench's ``rma`` case from 24 random starts with the bench's power-on reset after time zero, then seed 42 with
``rst_n`` 0 from time zero (``+reset_at_zero``)::

  RANDOM_START PASS: 24 of 24 seeds passed, the fault run failed
  fault: +reset_at_zero on seed 42 fails, as it must: MISMATCH cfg_tx frame bytes: response 0 byte 38: dd, expected 00

- The fault run's only mismatches in its 100 us are response 0's bytes 38 to 41, which carry SCRATCH. SCRATCH is
  release 1.1's register behind release 1.1's gate, whose enable is ``scratch_write`` alone, and the first
  response reads it before any write. So SCRATCH does not follow the rule, and the fault run fails on it exactly
  as it did in release 1.1 (run bench-reset-1). No register that release 1.2 gated shows up in that run.
- With the bench's power-on reset after time zero, every asynchronous reset sees its edge, and all 24 seeds pass.

Not run here: gate-level runs from a random start (sign-off's gatesim) and a partition-level run with ``rst_n`` 0
from time zero. The partition's gates are covered only through the top bench, whose ``+reset_at_zero`` run found
nothing in them.

top-survivors-1: tests and proofs for the survivors of the top's mutant draw
============================================================================

Sign-off run defects-build-1 pass 4 drew 30 mutants of ``fta_top`` over all modules and 20 in control logic. The
top bench caught 26 and 19, above both bars, and five survived. We first ran each survivor on our own benches, then
added a directed case or a planted fault where a bench could tell it apart, and a proof where none can. All runs
were on 2026-12-25 with Verilator 5.046 (4 threads) and Yosys 0.69 with its SystemVerilog reader, on a shared
host. "Before" is the RTL and benches at 7f0c4e7, "after" the branch at ebe48e7. The RTL is the same in
both.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - can the ports tell it apart
   * - 1
     - ``rtl/port/fta_port.sv:422``: ``u_port3.ev_accepted`` is never reset
     - no
   * - 5
     - ``rtl/port/wq.sv:281``: ``u_port3.u_queue.full`` stuck at 1 in ``rec_valid & full``, in ``arrival_late``
     - yes, counter 32p + 16c + 6 (late records)
   * - 8
     - ``rtl/top/port_edge.sv:84``: ``g_edge[1].u_edge.ev_lost`` is never reset
     - no
   * - 9
     - ``rtl/top/cfg_parse.sv:301``: ``u_cfg_agent.u_parse.ev_dropped`` is never reset
     - no
   * - 94
     - ``rtl/port/realign.sv:169``: ``u_port1.u_align.dropped`` stuck at 1 in ``dropped & ~frame_start``
     - yes, counter 128 + 16p + 1 (section drops)

Before
------

Each mutant was planted by ``sed`` in a scratch copy of ``rtl/`` under the build folder.

* Draw 5 on ``tests/unit/port/wq_late.sh``'s bench: it already failed, on its end totals alone, and had no
  planted fault for it::

    ERROR cycle 200300: carrier 0: 3428 late records counted, 3230 expected
    ERROR cycle 200300: carrier 1: 3549 late records counted, 3359 expected

* Draw 94 on ``tests/unit/ingress/run.sh``: it already failed, but no make target and no CI step ran that bench::

    LANES 1: ERROR case 5 events: frame drops 0 section drops 0 RMA drops 0, expected 0 7 0

  The partition's directed runs (``tests/unit/port/directed.sh``) passed it. The partition bench failed it in
  ``format`` (116 failed checks), ``range`` (16) and ``mixed`` (44), with lines such as
  ``MISMATCH event section_drop carrier 0 value 1 expected in cycles 10026 to 10078, not seen``. The top's draw
  runs only the top bench.

* Draws 1, 8 and 9: each register loads a value that other reset registers force to 0 while ``rst_clk_n`` is 0, as
  the verification notes' section *Survivors of the top's mutant draw* sets out. No bench can tell them apart, and
  sign-off's report lists them as survived, not as equivalent.

What was added
--------------

* ``wq_late_tb`` opens with three directed arrivals in a strobe cycle at an empty pool, checked against the model
  and against the exact count, and ``wq_late.sh`` plants draw 5 as fault ``late_at_free_pool``.
* ``tests/unit/ingress/inject.sh`` plants draw 94 as fault ``section_drop_only_at_frame_start``, and runs named
  faults alone.
* ``tests/unit/top/never_reset.sh`` and ``tests/unit/top/step_miter.py`` prove draws 1, 8 and 9 on the whole top.
* ``make ci`` runs the ingress bench, its fault ``section_drop_only_at_frame_start`` and the proof. ``make
  bench-ingress``, ``make ingress-faults`` (all 13 faults) and ``make never-reset`` run them alone.

After
-----

The four CI steps, run through the CI recipe's own step macro from a scratch make file::

  pass wq-late 48 s
  pass ingress 7 s
  pass ingress-faults 7 s
  pass never-reset-top 26 s

.. list-table::
   :header-rows: 1

   * - draw
     - command
     - design
     - mutant
   * - 5
     - ``make wq-late``
     - ``CHECK directed arrivals in a strobe cycle: late records 1 1 (1 1 expected), 4 words written``
     - ``ERROR cycle 0: directed: carrier 0 counted 2 late records for one record dead on arrival at a free
       pool, the model 1, 1 expected``, the same for carrier 1, and 3,431 of 3,231 late records at the end
   * - 94
     - ``make ingress-faults``
     - ``case 5: ... events 0 7 0 0 0 0 0`` at LANES 1 and 2, ``INGRESS BENCH PASS``
     - ``ERROR case 5 events: frame drops 0 section drops 0 RMA drops 0, expected 0 7 0``
   * - 1, 8, 9
     - ``make never-reset``
     - \-
     - equivalent with ``rst_clk_n`` at 0, on the drawn instance and on every instance, and a difference found
       with ``rst_clk_n`` at 1

The proof's lines::

  ev_accepted.drawn: equivalent with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 1)
  ev_accepted.module: equivalent with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 4)
  edge_ev_lost.drawn: equivalent with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 1)
  edge_ev_lost.module: equivalent with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 4)
  parse_ev_dropped.drawn: equivalent with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 1)
  parse_ev_dropped.module: equivalent with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 1)
  control_sync_stage1.drawn: differs with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 1)
  control_sync_stage1.module: differs with rst_clk_n at 0 and differs with it at 1, as expected (1932 inputs, 2596 outputs compared, mutated registers 2)
  NEVER RESET PASS

What was not run
----------------

* The whole of ``make ci`` did not run on this branch. Only the four steps above ran, and the other steps are
  unchanged. The four took 88 s together. ``wq-late`` took 45 s before, with one fault fewer, so CI grows by
  about 43 s.
* Sign-off's mutant check was not rerun. Its draw and the top bench are unchanged, so the same five stay survivors
  in its report. They are answered here, not removed.
* The ingress bench's other twelve planted faults stay out of CI (about 2 minutes). ``make ingress-faults`` runs
  them.

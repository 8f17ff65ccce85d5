Run budget-3: release 1.2's merged RTL priced with budget-1's model
===================================================================

Run budget-2 priced the gated RTL before its merge. Run budget-3 prices the RTL that main holds at commit 6af9e86
(run gating-report-3), with the same model and release 1.1's sign-off power, so that the specification's budget
figures are those of the final RTL.

On 2026-12-24 after run gating-report-3, in the same build folder:

- ``make budget BUDGET_BUILD=<make-signoff-10's build folder>`` exported release 1.1's RTL and records, which
  ``make budget-rtl`` reads, and wrote doc/generated/power_budget.rst byte for byte as committed (run budget-1's
  tables);
- ``make budget-rtl BUDGET_BUILD=<make-signoff-10's build folder>`` read the reports of runs gating-report-1 (made
  again, see run gating-report-3) and gating-report-3, each level's sign-off folder of run make-signoff-10 and
  runs/signoff.csv at 698befb. It ran in 4 s.

Output::

  BUDGET fta_port: 28 new gates, 1,984 flops priced, 0 flops not in 1.1's netlist, own saving 9.950 mW
  BUDGET fta_top: 35 new gates, 1,666 flops priced, 96 flops not in 1.1's netlist, own saving 11.093 mW
  BUDGET expected frozen power: fta_port 17.36 mW (1.1 27.31), fta_top 80.13 mW (1.1 131.02)

Against the release's targets, with the ECO builds given the same saving in mW, as in run budget-1. The share is
the part of the estimated saving that each build needs to meet its target.

.. list-table::
   :header-rows: 1

   * - build
     - 1.1 ``power_mw``
     - saving, budget-3
     - expected
     - target
     - needed
     - share of the saving needed
   * - ``fta_port``
     - 27.31 mW
     - 9.950 mW
     - 17.36 mW
     - 24.03 mW
     - 3.284 mW
     - 33.0%
   * - ``fta_port-eco``
     - 27.91 mW
     - 9.950 mW
     - 17.96 mW
     - 24.56 mW
     - 3.353 mW
     - 33.7%
   * - ``fta_top``
     - 131.02 mW
     - 50.893 mW (11.093 own, 4 x 9.950)
     - 80.13 mW
     - 117.91 mW
     - 13.111 mW
     - 25.8%
   * - ``fta_top-eco``
     - 133.75 mW
     - 50.893 mW
     - 82.86 mW
     - 120.37 mW
     - 13.381 mW
     - 26.3%

- The partition's saving is budget-2's to the last digit: its gates, flops and duties did not change.
- The top's own saving fell from 11.098 to 11.093 mW, because ``evcnt``'s ten pre-counter gates, ``cfg_parse``'s
  emit gate and ``cfg_tx``'s beat gate now also open while ``rst_n`` is low (commit 7ad5128), which raised their
  duties by about 0.08 points.
- The 96 top flops not priced are still ``evcnt``'s renamed pipeline stages 1 and 2. Their saving is left out, so
  the top's figure is low by their share.

Not checked: the same as budget-1's. The model prices 1.1's netlist and clock tree, while release 1.2 builds its
own tree (``sg13g2_buf_8`` root, ``sg13g2_buf_4`` leaves, no dummy loads). Release 1.2's sign-off power is the
measure; this run is an estimate.

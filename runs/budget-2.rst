Run budget-2: the release 1.2 RTL's own clock gates priced with budget-1's model
================================================================================

Run budget-1 priced the plan's groups of registers. The RTL's gates differ from those groups in a few places, so run
budget-2 prices the gates as the RTL has them, with the same model and the same 1.1 sign-off power.

``make budget-rtl BUDGET_BUILD=<make-signoff-10's build folder>`` ran on 2026-12-24 after ``make budget`` (run
budget-1). It read the gating report of release 1.1 (run gating-report-1) and that of the release 1.2 RTL before its
merge (run gating-report-2: partition RTL of commit 85bd8cd, top RTL of commit 4ddd2a2). ``scripts/power_budget_rtl.py``
finds each flop behind a gate that 1.1 did not have by its name in 1.1's netlist, without the cell type that
synthesis appends, and prices it at (1 - its gate's enable duty) x (clock pin + leaf share), the terms of budget-1.
Each new gate costs the mean of 1.1's gates. Output::

  BUDGET fta_port: 28 new gates, 1,984 flops priced, 0 flops not in 1.1's netlist, own saving 9.950 mW
  BUDGET fta_top: 35 new gates, 1,666 flops priced, 96 flops not in 1.1's netlist, own saving 11.098 mW
  BUDGET expected frozen power: fta_port 17.36 mW (1.1 27.31), fta_top 80.12 mW (1.1 131.02)

- The RTL's gates save about what the plan's groups do: 9.95 mW in the partition against budget-1's 10.12 mW, and
  50.90 mW at the top (its own 11.10 mW and four partitions) against 49.26 mW. Both are well inside the targets of
  24.03 mW and 117.91 mW.
- The 96 top flops not priced are ``evcnt``'s pipeline stages 1 and 2, which the RTL renamed; their saving is left
  out, so the top's figure is low by their share.

Fault run: the two reports given the other way round (1.2's as 1.1's) stop the script::

  BUDGET FAIL: flop hdr_carrier$_DFF_PN0_ of 1.1's RTL is not in .../fta_port/signoff/power/instances.tsv

Not checked: the same as budget-1's. The figures are to be run again on the merged release 1.2.

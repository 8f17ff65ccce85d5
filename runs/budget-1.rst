Run budget-1: power budget of the planned clock gates, from release 1.1's sign-off power
=========================================================================================

Release 1.2 asks for ``power_mw`` at least 12% below 1.1's in the partition (at most 24.03 mW frozen, 24.56 mW
ECO) and 10% below at the top (117.91 mW and 120.37 mW), mainly by clock gating. Run budget-1 prices the planned
groups of gated registers before the RTL lands, as finding DR-P3 asks. Its output is the generated table that the
specification includes in *Clock gating*, section *Power budget* (doc/generated/power_budget.rst).

``make budget BUDGET_BUILD=<make-signoff-10's build folder>`` ran on 2026-12-24 at 03:33 UTC in 51 s. It read:

- the RTL of commit 698befb (release 1.1), exported into the build folder, with the cell and SRAM models of a
  ``signoff run --only lock,design,bench`` of each level;
- each level's sign-off folder of run make-signoff-10: ``power/instances.tsv`` (typical corner, the workload's
  activity), ``activity/activity.tcl`` (the transition rate of every pin) and ``layout/final.v``;
- runs/signoff.csv at 698befb for 1.1's four ``power_mw`` figures;
- scripts/gating_groups.tsv, the plan's candidate groups: for each, its registers and the load condition that
  gates them, written in 1.1's signal names.

``scripts/gating_report.sh`` measured each group's enable with the gating report's probe, bound into the group's
unit, in the workload run of the locked bench (``BENCH PASS`` at both levels). ``scripts/power_budget.py`` then
priced each flop of a group from the instance power:

- Clock pin: the flop's internal power less its data part. The data part comes from a least-squares fit of every
  flop's internal power on its CLK, Q and D transition rates (partition: 4.42 uW at every edge, 3.7 fJ per Q and
  42.9 fJ per D transition; top: 4.94 uW, with the Q term left out since it fitted below 0, and 26.1 fJ per D
  transition). The 311 partition flops clocked at every edge whose D and Q never move take 5.11 uW each, the
  cross-check. A candidate's clock pin is 4.33 uW on average in the partition and 4.98 uW at the top.
- Leaf share: the power of the clock tree cell that drives the flop's clock pin, divided by that cell's loads.
  The tree is traced from the clock ports through buffers, inverters and gates in the final netlist: 1,015 cells in
  the partition, 653 of them leaves that drive flops.
- Gate cost: the mean power of the report's own sg13g2_slgcp_1 cells, 2.02 uW (10 gates) in the partition and 1.74 uW
  (16) at the top, for each planned gate.

Results (sum table)::

  line                                              fta_port        fta_top
  1.1 sign-off power_mw, frozen / ECO               27.31 / 27.91   131.02 / 133.75 (21.76 own)
  flops' clock pins behind the gates, saved         6.914           6.104
  clock tree: leaves below the gates, saved         3.269           2.721
  gates' own cost                                   -0.067          -0.031
  four partitions' saving                                           40.465
  planned gates, saving                             10.116 (37.0%)  49.258 (37.6%)
  expected, frozen                                  17.20 (24.03)   81.76 (117.91)
  expected, ECO (the same saving)                   17.80 (24.56)   84.49 (120.37)

- The planned gates reach both targets on this budget, with room: the partition needs 3.28 mW and the budget gives
  10.12 mW; the top needs 13.11 mW and gets 49.26 mW, of which 40.47 mW are the four partitions'.
- DR-P3's estimate of about 11% took a clock pin at 2 uW from the slow Liberty. Sign-off's power is taken at the
  typical corner on the workload's activity, where the flops' own figures give 4.4 to 5.1 uW.
- Two lines are left out of the sums. Removing the enable multiplexers exposes each gated flop's D pin to the raw
  data; at the fitted D energy that costs more than the multiplexers save (-0.778 mW in the partition for 1,000
  multiplexers found), an upper bound since D and Q move together in 1.1's data. Sizing every leaf buffer above
  sg13g2_buf_4 down to it would save about 0.65 mW a level, at the buffers' own internal energy per transition.
- Per group the release data saves least (1.71 mW for 474 flops) because its drain runs 84% of the workload's
  cycles (finding DR-P8); at the real period it saves 2.54 mW.
- The workload run's duty cycles: the ingress takes a beat in 21.6% of the run's 21,207 cycles and in 23.4% of its
  14 strobe spacings, below the plan's 27%; the release is busy in 84.0% of the run and 90.9% of the spacings.

Not checked: the leaf share assumes that the gated flops get a subtree of their own with the same leaf power per
flop; 1.2's clock tree is built anew. The ECO line assumes the same saving in mW. The groups are the plan's, and
1.2's RTL differs from them in a few places (the specification lists them). 1.2's sign-off power by class is the
measure of this budget.

Fault runs, the same day on the same inputs: a groups table whose ``rx_parse`` edge row names registers that do not
exist, and the partition's netlist read against the top's sign-off folder. Both stop the budget::

  BUDGET FAIL: rx_parse/edge: no flop of beat_dat beat_keep_x under u_parse
  BUDGET FAIL: flop align_late_record[0]$_DFF_PN0_ of the RTL is not in .../fta_top/signoff/power/instances.tsv

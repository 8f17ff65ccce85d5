Run power-slew-margin-1: the partition's placement repair with no slew margin
==============================================================================

Run power-slew-margin-1 is the third attempt at a power target of release 1.1: the partition's
``power_mw`` not above release 1.0's 27.232 mW (release 1.1's flow: 27.314 mW, run make-signoff-9). Run
power-recover-1 showed that downsizing cannot take back the power of the 1.0 ns repairs while the limit stands.
This attempt asks how much of it the placement stage's 20% slew margin costs, that is, the repairs to 0.8 ns
in place of 1.0 ns.

``scripts/trial_slew_margin.tcl`` ran at commit 769b400 on 2026-12-23 at about 23:40 UTC, twice side by side on
2 threads each, on copies of run make-signoff-10's ``4_global_place.odb`` (commit 698befb). Each builds the
scan-enable tree and repairs slew, capacitance and fanout as flow/fta_port/place.tcl does, with a margin of 20%
(the flow's) and of 0%, and measures on placement estimates. Power is OpenSTA's at typ with its default
activity, not sign-off's; cells and area count every instance but fillers, the four SRAMs included. No timing
repair, clock tree or routing followed, and nothing was written back.

Output (``TRIAL`` lines)::

  TRIAL tree margin_pct 20 power_typ_mw 79.1100 setup_slow_ns -1.0343 slew_over_1ns 318 worst_over_ns 3.800 cells 17038 cell_area_um2 1019659
  TRIAL repaired margin_pct 20 power_typ_mw 79.7671 setup_slow_ns -0.6163 slew_over_1ns 0 worst_over_ns 0.000 cells 17223 cell_area_um2 1024518
  TRIAL tree margin_pct 0 power_typ_mw 79.1100 setup_slow_ns -1.0343 slew_over_1ns 318 worst_over_ns 3.800 cells 17038 cell_area_um2 1019659
  TRIAL repaired margin_pct 0 power_typ_mw 79.3115 setup_slow_ns -0.6163 slew_over_1ns 0 worst_over_ns 0.000 cells 17077 cell_area_um2 1021122

- With the flow's 20% margin the repair finds 164 slew violations, resizes 145 cells and adds 185 buffers: 4,859
  um2 and 0.657 mW at typ. With no margin it finds 141, resizes 137 and adds 39 buffers: 1,463 um2 and 0.2015 mW.
  The margin costs 0.456 mW at typ here, and setup at slow is the same (-0.6163 ns before timing repair).
- Scaled by the ratio of sign-off's figure to OpenSTA's on the same final partition (27.314 mW against
  91.2034 mW, run power-recover-1), 0.456 mW would be about 0.14 mW of sign-off power, more than the 0.082 mW by
  which the partition misses the target. That scaling is an estimate, not a measure; the routing stages, which
  keep their own 30% margin, were not run.
- The attempt is not taken into release 1.1. Release 1.1's targets ask for the partition's repair under the same
  slew margin policy as the top, which repairs with 20% to spare; a margin of 0% at the partition alone
  departs from that, and it leaves estimate-to-extraction drift no room under the 1.0 ns limit. The partition's
  power target stays open with 27.314 mW as its best signed-off figure.

Run power-recover-1: power recovery in the partition against the 1.0 ns transition limit
=========================================================================================

Run power-recover-1 is the second attempt at a power target of release 1.1: the partition's
``power_mw`` not above release 1.0's 27.232 mW. The first attempt is release 1.1's flow itself, which ends at
27.314 mW (run power-compare-1 reads the rise as the larger drives of the 1.0 ns repairs). This attempt asks
whether ``repair_timing -recover_power`` can take that back without breaking the 1.0 ns limit.

``scripts/trial_recover_power.tcl`` ran at commit 698befb on 2026-12-23 from 23:19 to 23:25 UTC, on 4 threads,
on copies of run make-signoff-10's frozen partition (commit 698befb): its placed ``6_cts.odb`` on placement
estimates, and its routed ``8_final.odb`` (md5 19db4386, the same as make-signoff-9's) on its three extracted
SPEFs. The recovery used a setup margin of 0.05 ns. Power is OpenSTA's at typ with its default activity, not
sign-off's, so only the differences count. Nothing was written back; the flow does not use the recovery.

Output (``TRIAL`` lines)::

  6_cts, placement estimates:
  TRIAL before power_typ_mw 90.3526 setup_slow_ns 0.0630 hold_fast_ns 0.0288 slew_over_1ns 28 worst_over_ns 3.220
  TRIAL cells_resized 1069
  TRIAL recovered power_typ_mw 89.8041 setup_slow_ns 0.0324 hold_fast_ns 0.0288 slew_over_1ns 467 worst_over_ns 3.220
  TRIAL repaired power_typ_mw 90.3467 setup_slow_ns 0.0450 hold_fast_ns 0.0288 slew_over_1ns 0 worst_over_ns 0.000
  8_final, extracted SPEFs:
  TRIAL before power_typ_mw 91.2034 setup_slow_ns 0.2960 hold_fast_ns 0.0717 slew_over_1ns 0 worst_over_ns 0.000
  TRIAL cells_resized 1124
  TRIAL recovered power_typ_mw 90.6184 setup_slow_ns 0.1523 hold_fast_ns 0.0717 slew_over_1ns 606 worst_over_ns 2.710
  TRIAL slew repair not run on a routed database

- The recovery downsizes about 1,100 cells and saves 0.55 mW (0.6%) at ``6_cts`` and 0.59 mW (0.6%) on the
  routed partition, but it does so by downsizing drivers past the limit: 467 and 606 pins end over 1.0 ns, up to
  2.71 ns on the routed partition.
- The placement stage's own slew repair (``repair_design -slew_margin 20``) then takes the pins back under the
  limit (297 slew violations found, 263 cells resized, 120 buffers added), and with them the saving: 90.3467 mW
  against 90.3526 mW before, 0.006 mW (0.007%).
- So the power that the 1.0 ns limit costs is not held by cells with slack to spare: downsizing cannot recover it
  while the limit stands. The partition's power target stays missed; this attempt is not taken into the flow.
- On the routed database the slew repair could not run: ``repair_design`` stopped on a net whose guides miss a
  pin (RSZ-0074). Before the script set up the global router, the recovery crashed in the router's
  ``addDirtyNet`` (a segmentation fault); both are recorded in the script's comments.
- The ``before`` line of ``6_cts`` shows 28 pins over 1.0 ns on placement estimates (worst 3.22 ns); the flow's
  routing stages repair them, and the transition check of the final build finds none (run make-signoff-10).

Run power-compare-1: the partition's power by class, release 1.0 against make-signoff-9
=======================================================================================

``scripts/compare_instance_power.py`` summed sign-off's instance power (``power/instances.tsv``, slow corner
activity as sign-off sets it) of the frozen partition's sign-off in make-signoff-8 pass 6 (release 1.0's build)
and in make-signoff-9 pass 3 (commit 67b8523), on 2026-12-23 at 20:25 UTC. Output::

  class                      old n   new n    old mW    new mW
  buffers_and_inverters       3470    3390     2.137     2.506
  clock_tree                  1193    1185     8.995     8.951
  flops_and_gates             4179    4179    13.405    13.210
  hold                         719     934     0.112     0.173
  other_logic                74490   71859     1.557     1.449
  scan_tree                      0     601     0.000     0.001
  sram                           4       4     1.026     1.025
  tie                         3967     540     0.000     0.000
  total                                       27.232    27.314

- The total rises 0.082 mW (0.3%). Buffers and inverters take 0.369 mW more with 80 fewer cells: the repairs to
  the 1.0 ns limit use larger drives. Hold cells take 0.061 mW more (215 more cells).
- Flops and clock gates take 0.195 mW less and other logic 0.108 mW less, on faster input transitions.
- The scan-enable tree's 601 buffers take 0.001 mW, since ``scan_en`` is held in the functional mode.
- Shared ties change nothing here (ties draw no power in this report).

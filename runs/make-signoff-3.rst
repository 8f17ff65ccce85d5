make-signoff-3: make signoff with the top on the partition's final views
=======================================================================

``make signoff`` at commit c94ce6c in the main checkout, started at 13:04:35Z, after run make-signoff-2 was
stopped. The build folder had been empty at 10:09Z; the partition's stages were those built then (their content
stamps unchanged), and the top was built again from its floorplan on the partition's final views (the floorplan
stamp names build/flow/fta_top/partition). The partition's chain and the top's chain ran side by side.

The run ended at 16:43:58Z. Its list, as build/signoff_steps.txt holds it::

    # make signoff from c94ce6c, started 2026-12-21T13:04:35Z
    PASS finish-port 1 s
    PASS views-port 0 s
    PASS signoff-port 3041 s
    PASS antenna-strict-port 635 s
    PASS measure-clock-port 83 s
    PASS finish-top 4647 s
    PASS signoff-eco-port 3804 s
    FAIL signoff-top 3302 s
    FAIL antenna-strict-top 1316 s
    PASS measure-channels 2 s
    PASS hold-buffers 4 s
    PASS dft-checks 710 s
    PASS flat-timing 178 s
    PASS ir-sum 0 s
    FAIL signoff-eco-top 2932 s
    PASS handoff 71 s
    # ended 2026-12-21T16:43:58Z, 3 of 16 steps failed

- ``signoff-port``: ``SIGNOFF PASS fta_port: 30 passed``, setup +0.053769 ns, hold +0.085954 ns.
- ``antenna-strict-port``: pass. ``measure-clock-port``: each SRAM leads its bank's registers by 1.540 ns or more
  at slow, 0.613 ns or more at fast (parasitics estimated from placement, on the clock-tree database).
- ``finish-top``: run top-route-6, second build (see its record).
- ``signoff-eco-port``: ``SIGNOFF PASS fta_port-eco: 32 passed``; none of the 5 banned cells among 89,295
  instances.
- ``signoff-top``: ``SIGNOFF FAIL fta_top (not signed off): 29 passed; failed: slack; open: record``. The slack
  check's timing items all passed (setup_slack_ns 0.33211, hold_slack_ns 0.069554); it failed on ``pending/*:
  nothing fails under the pending row fta_top:slack: remove the row``. The row was dropped at commit 0a31cef,
  seconds after this sign-off had read the list. ``record`` was open on ``runs/signoff.csv has no row for
  fta_top``. DRC passed 3 of 3 items (3,290 s), LVS 11 of 11, and every other check that applies.

Commits that landed while it ran, and what its steps read of them: 0a31cef (the pending list, read by no step
after ``signoff-top`` had started), scripts and records that no step reads. The top's ECO build was started by
hand (``make eco-top``, the same target that ``signoff-eco-top`` needs) at 14:33Z, once ``finish-top`` had
written the frozen top, so that its last steps would not wait for it.

After ``signoff-top``, the pending row ``fta_top:record`` was dropped (commit 4b50b32) and ``signoff run
signoff/fta_top.toml --record --out build/flow/fta_top/signoff_record -j 8`` started at 15:27Z on the same top.

The top's ECO build (``make eco-top``, started by hand at 14:33Z, ended rc 0): 1,055 banned instances in the
frozen top (419 ``sg13g2_xor2_1``, 636 ``sg13g2_xnor2_1``) swapped, 2,124 cells new, moved or resized in round 1,
0 router faults and 0 antenna nets after one antenna round; ``BANNED pass: none of 5 banned cells among 79038
instances``. The ECO flow's own figures under the updated kit: setup -0.293 ns before, -0.035 ns after (TNS
-0.035 ns, the ``scan_en`` paths aside), which the ECO's sign-off in this run judges.

Later steps of the top's chain:

- ``antenna-strict-top`` FAIL (1,316 s): ``ANTENNA_STRICT FAIL: 69 nets over a ratio of 220``. Rules Ant.a,
  Ant.c and the Metal1 and Metal2 ratios have 0 markers; Ant.b on Metal3 has 128 markers (worst ratio 1,103.4),
  on Metal4 to TopMetal2 up to 144 (worst 2,680.7). Every listed gate lies inside ``u_port0`` (y 839 to 856 um)
  or ``u_port3`` (y 3,096 to 3,112 um), just within their north edges at x 1,729 to 1,815 um: the outer
  partitions' north inputs, which have no antenna diode at the pin.
- ``measure-channels`` PASS: the plain channels are 37.80 um (at most 40 um).
- ``hold-buffers`` PASS: the partition 1,215 hold buffers, 4.17% of 475,327 um2; the top 265, 1.04% of
  416,564 um2 (each under 8%).
- ``dft-checks`` PASS (710 s): the partition's 4 chains and the top's 18 flush with 0 mismatches; four-state
  runs pass, 3 of the partition and 2 of the top.
- ``flat-timing`` PASS (178 s): 110,295 instances with the partitions linked from the partition's sign-off
  netlist; setup +0.160 ns and hold +0.139 ns at slow, hold +0.050 ns at fast; 0 failing endpoints inside,
  in the top and across; 907 drivers with no load left unannotated.
- ``ir-sum`` PASS: VDD 0.081% in the partition and 0.186% in the top, 0.267% in all; VSS 0.110% and 0.286%,
  0.396%; each under 3%.

Run top-record-1
----------------

After ``signoff-top`` the pending list was left empty (commit 4b50b32) and ``signoff run signoff/fta_top.toml
--record --out build/flow/fta_top/signoff_record -j 8`` ran on the same top from 15:27Z to about 16:15Z, beside
this run's later steps: ``SIGNOFF PASS fta_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. Its
figures: setup_slack_ns 0.33211, hold_slack_ns 0.069554, power_mw 129.567, cell_area_um2 422,808,
wire_length_um 1,926,230, timed_endpoints 21,204, synth_cells 14,041; DRC 3 of 3 items (2,763 s), LVS 11 of 11,
slack 36 of 36. It wrote them into runs/signoff.csv (commit 44a894a), against which the next run's record check
compares.

Last steps
----------

- ``signoff-eco-top`` FAIL: ``SIGNOFF FAIL fta_top-eco (not signed off): 30 passed; failed: crossings, record``.
  Slack passed 36 of 36 (setup_slack_ns 0.50044, hold_slack_ns 0.055038 under the updated kit), DRC 3 of 3 items,
  LVS 11 of 11, frozen 5 of 5. ``crossings`` failed on the ECO configuration's shift-mode entry for ``rst_n``,
  which the frozen configuration had dropped and the ECO's had kept (dropped at commit f02f434); ``record`` had no
  rows for fta_top-eco.
- ``handoff`` PASS: every view of both levels from the frozen and the ECO builds, 0 files missing.

After the run, ``signoff run signoff/fta_top.eco.toml --record --out build/eco/fta_top/signoff_record -j 8``
started at 16:31Z on the same ECO build, with the configuration of commit f02f434.

Run top-eco-record-1
--------------------

``signoff run signoff/fta_top.eco.toml --record --out build/eco/fta_top/signoff_record -j 8`` from 16:31Z to
about 17:20Z, configuration of commit f02f434, on the ECO build of this run: ``SIGNOFF PASS fta_top-eco: 31
passed; not applicable: rebuilt, faults, record``. Crossings 6 of 6, slack 36 of 36 (setup_slack_ns 0.50044,
hold_slack_ns 0.055038), LVS 11 of 11, DRC 3 of 3 items (2,570 s); power_mw 132.292, cell_area_um2 424,909. Its
figures went into runs/signoff.csv (commit 3fac29b).

Run transitions-fault-1: the transition check on release 1.0's build
=====================================================================

``make transitions`` (``scripts/check_transitions.tcl`` and ``mk/transitions.mk`` of commit 61a2b79) was run on
make-signoff-8 pass 6's build, the build of release 1.0 (commit 8f83fba), with its four sign-off folders named on
the command line, on 2026-12-23 between 15:29 and 15:33 UTC. Each session reads the final netlist and sign-off's
own slow-corner SPEF (``parasitics/slow_1p08V_125C.spef``; the partition's netlist md5 fe79f98d, its SPEF md5
8f632c77), the level's func SDC without its case analysis, and measures every pin and port.

=====================  ==========  =============================  ===================  ========================
build                  pins        over 1.0 ns                    worst data (ns)      worst clock (ns)
=====================  ==========  =============================  ===================  ========================
partition, frozen      84,571      1,201                          2.4580               0.3952 (``clk`` port)
top flat, frozen       411,376     4,804 (0 in the top)           2.4580               0.2788
partition, ECO         88,761      1,586                          2.5048               0.4275 (``clk`` port)
top flat, ECO          432,392     6,349 (3 in the top)           2.5048               0.3141
=====================  ==========  =============================  ===================  ========================

- Each of the four fails with ``TRANSITIONS FAIL``, and the target exits 2. The check is seen to fail on a bad
  input: release 1.0's partition, whose worst pin is ``g_bank[0].u_bank.sram_wdata[24]$_SDFF_PP0_/D`` at
  2.458 ns behind ``_13903_/Y`` (``sg13g2_a21oi_1``), the path that runs/excerpts/fta_port/worst_setup_slow.txt
  shows.
- In the flat top each partition instance has the partition's own count, and the top adds none (frozen) or 3
  (ECO); in the ECO build ``u_port0`` counts 2 pins more than the partition alone, at its edge.
- The top's func SDC holds ``scan_en``, ``test_mode`` and the upper banks' read data by case analysis; the three
  lines are left out, so that the nets held constant get a transition too.
- The partition's clock pins all lie at or under 0.43 ns; every pin over the limit is a data pin.

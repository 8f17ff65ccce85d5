make-signoff-2: make signoff on an empty build, stopped when its top was found built on the abstract
======================================================================================================

``make signoff`` at commit dc91423 in the main checkout, build/ a link to an empty folder on the scratch disk (the
machine had been replaced). The partition's stages had been built just before by ``make signoff-port`` at
97f1ad9 (the same partition flow), stopped as its sign-off began. The run started at 10:50:04Z and was stopped at
13:04Z, while the top's sign-off ran its DRC. Its list, as build/signoff_steps.txt held it then::

    # make signoff from dc91423, started 2026-12-21T10:50:04Z
    PASS finish-port 1 s
    PASS views-port 1 s
    PASS signoff-port 3176 s
    PASS antenna-strict-port 639 s
    PASS measure-clock-port 71 s
    PASS finish-top 5350 s

Commits landed while it ran; the one that its steps read is d49f0bd (the top's shift SDC holding ``rst_n`` at
1, and the matching crossing reason), which came before its ``signoff-top`` began. ``signoff-eco-port`` had built the partition's ECO (``BANNED pass: none of 5 banned cells among 89295
instances``) and was in its sign-off; ``signoff-top`` was in its DRC.

Why it was stopped
------------------

The top's sign-off read one hold miss at fast, -0.012 ns from ``u_port2/reg_rdata[14]`` to
``g_edge[2].u_edge.reg_rdata[14]``, where the flow's last stage had read every hold path at +0.050 ns or more.
The partition's clock-to-output arc on that path was 1.3088 ns in the flow and 1.0935 ns in sign-off. The
flow's arc came from the partition's abstract (build/flow/fta_top/abstract, written from its clock-tree
database): ``make signoff`` had exported its choice of views, the abstract, when it started, before
``views-port`` had taken the copy of the final views, and each sub-make inherited it. The floorplan's stamp
named build/flow/fta_top/abstract, and every top stage of this run read the abstract. Timed with the final
views, the flow's own extraction of the same top reads that path at -0.035 ns. The top was rebuilt on the
final views in run make-signoff-3, after the make files chose the views afresh in each make (commit c94ce6c).

What it showed
--------------

- The partition rebuilt from an empty folder ends ``SIGNOFF PASS fta_port: 30 passed``, setup +0.053769 ns and
  hold +0.085954 ns, the figures of run port-route-4; its strict antenna check and clock figures pass.
- The top, on the abstract, with the SRAM pin channel open (run top-route-6): detailed route in 1,849 s to 0
  faults; on extracted wires setup +0.292 ns at slow before the repair stage and +0.301 ns after it.
- Its sign-off, stopped in the DRC, had passed lock, design, size, structure, grid, placement, bench, antenna,
  parasitics, corners, equiv, coverage, macros, clocks, gatesim, exceptions, constrained, sdc, routing, power,
  ir, rtl, lvs (11 of 11) and mutants. It failed three: ``electrical``, only because its pending row was left
  with nothing failing under it (the row was dropped); ``crossings``, on the shift-mode crossing entry for
  ``rst_n``, which the shift SDC now holds at 1 (the entry was dropped); and ``slack``, on the hold miss above.
  Setup passed in both modes.
- The repair stage's detailed route left 2 markers, TopMetal1 shorts to the partition's supply straps at x
  85.52 and 95.52 um, y 1,217.18 um, named on ``g_edge[0].u_edge.port_reg_rdata[14]``. The saved database has
  no wire of that net there (its TopMetal1 wire runs at x 874.12 um), and LVS passed with 11 of 11 items.

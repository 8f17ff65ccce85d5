Run integration-figures-4: the integration notes' figures from run make-signoff-13
==================================================================================

Run integration-figures-4 brought every figure in *Integration notes* to run make-signoff-13 (``make signoff
SIGNOFF_RECORD=1`` at commit d3a2011 from an empty build, 2026-12-26 19:24:48 to 23:02:33 UTC), the build that chip
integration receives. The project's scripts ran in the run's own clone at commit d3a2011 on its build folder, with
``-threads 4``, one session at a time: the first five from 22:17 to 22:19 UTC, while the run's last steps went on
(they read only the frozen final databases and sign-off reports, which no later step changes), and ``make docs-tables``,
``make excerpts`` and both ``make view-boundary`` runs after the run had ended, from 23:03 UTC.

The final databases read: partition ``8_final.odb`` md5 33015110, top ``6_final.odb`` md5 4f6d718e, ECO builds' md5
ca614f64 and d9a6bb2b, the top's ``2_pdn.odb`` md5 a43ab808.

What was read
-------------

* The step logs of ``make signoff`` (``eco-port``, ``eco-top``, ``eco-clock-nets``, ``measure-clock-port``,
  ``dft-checks``, ``ir-sum``, ``transitions`` and ``handoff``) and the ECO steps' own logs.
* The four sign-off reports: ``setup_slack_ns``, ``hold_slack_ns``, ``power_mw``, ``cell_area_um2``,
  ``placed_cells``, ``synth_cells``, ``cells_added``, ``clock_arrival_clk_func_slow_1p08V_125C_ns`` and the
  ``clocks`` items.
* The partition flow's view log at slow (``8_final_view_slow.log``) and its clock measure on ``8_final.odb``; the
  top's hand-off view log at slow.
* The hand-off: the manifest line (``MANIFEST 68 views, 502014071 bytes``), the ECO change count, the 16 plain SDC
  check lines (largest difference 0.06 ps), the 72 ``HANDOFF READ insertion`` lines (every difference prints as
  0.00000 ns), and md5sum of the four hand-off LEFs (f86f09ec for the top and 434123f9 for the partition in both
  builds).

What was run
------------

.. list-table::
   :header-rows: 1

   * - script
     - on
     - sessions
   * - scripts/measure_partition_clock_slew.tcl
     - the top's ``6_final.odb``, its three SPEFs, the partition views that the top's flow read
     - 1
   * - scripts/top_feed_points.tcl
     - the top's ``2_pdn.odb`` and ``6_final.odb``
     - 2
   * - scripts/measure_clock_slew_delay.tcl
     - the partition's ``8_final.odb`` and slow SPEF, with ``CLOCK_SLEW`` 0.1844 and 0.1995 ns (the least and
       greatest rising slew of the first script)
     - 2
   * - ``make sram-access-energy``
     - the locked benches' workload runs at d3a2011; sign-off power of the build
     - 1 (71 s)
   * - ``make docs-tables DOCS_RUN=make-signoff-13``
     - the build's databases, reports and hand-off views
     - 1 (51 s)
   * - ``make view-boundary``, frozen and ECO views
     - the hand-off views, netlists and SPEFs of each build
     - 2 (501 s, 508 s; run make-signoff-13's record)

Each ended with status 0 but ``make view-boundary``, which ended with status 2 on the setup paths over its
tolerance, as the run's record gives. Their lines::

  CLOCK_SLEW u_port0/clk slow late: rise 0.1960 ns, fall 0.1797 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port1/clk slow late: rise 0.1844 ns, fall 0.1669 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port2/clk slow late: rise 0.1875 ns, fall 0.1698 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port3/clk slow late: rise 0.1995 ns, fall 0.1831 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  FEED VDD 105 points
  FEED VSS 104 points
  SLEW_DELAY slow late arrival at 4222 flip-flops, clk slew 0.1844 ns against a step: +0.0856 to +0.0952 ns, mean +0.0869 ns
  SLEW_DELAY slow late arrival at 4222 flip-flops, clk slew 0.1995 ns against a step: +0.0914 to +0.1010 ns, mean +0.0927 ns
  sum       fta_port own (4 macros)      391.9   461.8     5.368    0.825       0.996
  sum       fta_top own (2 macros)        12.5    37.5     0.226    0.214       0.223
  sum       fta_top u_port0 (4 macros)   142.0   792.7     6.144    1.045           -

The feed points of both databases match the sign-off configuration's ``[power]`` table but for one ``VSS`` point:
the script puts the bump at x 1914.80 um on the strap piece at y 1786.00 um, and the configuration holds y 1761.48
um. The SRAM columns are reads and writes per 1,400 cycles, access-based mW, duty-weighted mW and sign-off's mW. The
workload counts equal run integration-figures-3's; the share of edges by enable state in sign-off's weighting was
not computed again.

Figures changed in the notes
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-11 (before)
     - make-signoff-13
   * - hand-off folder
     - 68 files, 498,615,077 bytes
     - 68 files, 502,014,071 bytes
   * - plain SDC checks, largest difference
     - 0.05 ps
     - 0.06 ps
   * - static IR drop VDD, VSS (sum of both levels)
     - 0.149%, 0.221%
     - 0.154%, 0.228%
   * - sign-off's mean ``clk`` arrival at slow, top
     - 3.252 ns
     - 3.284 ns
   * - partition clock measure; partition view
     - 2.264 to 2.912 ns; 1.842 / 2.490 ns
     - 2.258 to 2.952 ns; 1.841 / 2.535 ns
   * - partition clock pins' rising slew at slow; its delay
     - 0.1866 to 0.3022 ns; 0.088 to 0.142 ns
     - 0.1844 to 0.1995 ns; 0.086 to 0.101 ns
   * - write_timing_model's min (SRAM clock pins)
     - 0.227 ns (0.227 to 0.233 ns)
     - 0.236 ns (0.236 to 0.247 ns)
   * - top hand-off view at slow, ``clk``; ``samp_clk``
     - 2.531 / 3.705 ns; 0.789 / 0.809 ns
     - 2.579 / 3.742 ns; 0.794 / 0.812 ns
   * - latest partition flip-flop after the mean
     - 0.316 ns
     - 0.343 ns
   * - sign-off table, ECO change table
     - make-signoff-11's
     - make-signoff-13's (runs/eco-changes.make-signoff-13.txt)
   * - view guard bands (``make view-boundary``)
     - partition within the tolerance; top inputs 22 ps
     - partition inputs 28 ps; top inputs 31 ps
   * - partition SRAM sign-off power
     - 0.995 mW
     - 0.996 mW

Unchanged and read again: the banned counts (950 and 1,020), the abstracts' md5s, the chain lengths, the synthesized
cell counts, 105 and 104 feed points, and the SRAMs' access counts and energies.

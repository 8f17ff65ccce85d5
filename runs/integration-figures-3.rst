Run integration-figures-3: the integration notes' figures from run make-signoff-11
==================================================================================

Run integration-figures-3 brought every figure in the prose of *Integration notes* to run make-signoff-11 (``make
signoff SIGNOFF_RECORD=1`` at commit 2b248f9 from an empty build, last pass 2026-12-25 04:33:11 to 06:33:47 UTC),
the build that chip integration receives. It ran on 2026-12-25 from 08:26 to 08:29 UTC. Most figures were read
from that build's files. Three of the project's scripts ran again at commit 2b248f9 on copies of the run's
databases and SPEFs, with ``-threads 4``, one session at a time, and ``make sram-access-energy`` ran at the same
commit beside that build's sign-off power. The generated tables of the notes had already been renewed from the same
run and were not changed here.

The copies read: the partition's ``8_final.odb`` (md5 53c9ba18) and slow SPEF, the top's ``6_final.odb`` (md5
7a0072b9), its three SPEFs and its ``2_pdn.odb`` (md5 a43ab808). The md5s of the two final databases are those
that run make-signoff-11 records.

What was read
-------------

* The step logs of ``make signoff`` (``eco-port``, ``eco-top``, ``measure-clock-port``, ``dft-checks``,
  ``ir-sum`` and ``handoff``) and the ECO steps' own logs (``eco_before.log``, ``eco_round1.log``, ``banned.log``
  of each level).
* The four sign-off reports (``report.json`` of ``fta_port``, ``fta_top``, ``fta_port-eco`` and ``fta_top-eco``):
  figures ``setup_slack_ns``, ``hold_slack_ns``, ``power_mw``, ``cell_area_um2``, ``placed_cells``,
  ``synth_cells``, ``cells_added`` and ``clock_arrival_clk_func_slow_1p08V_125C_ns``.
* The partition flow's view log at slow (``8_final_view_slow.log``) and its clock measure on ``8_final.odb``.
* The hand-off: the manifest line (``MANIFEST 68 views, 498615077 bytes``), the ECO change count, the 16 plain SDC
  check lines, the 72 ``HANDOFF READ insertion`` lines (every difference prints as 0.00000 ns) and the top's
  hand-off view logs (``build/views/frozen/fta_top_slow.log``, ``_fast``).
* md5sum of the four hand-off LEFs: ``frozen`` and ``eco`` give f86f09ec for the top and 434123f9 for the partition.
* runs/excerpts/make-signoff-11/view_boundary.txt and view_boundary_eco.txt, for the guard bands.

What was run
------------

.. list-table::
   :header-rows: 1

   * - script
     - on the copy of
     - sessions
   * - scripts/measure_partition_clock_slew.tcl
     - the top's ``6_final.odb``, its three SPEFs, the partition views that the top's flow read
     - 1
   * - scripts/top_feed_points.tcl
     - the top's ``2_pdn.odb`` and ``6_final.odb``
     - 2
   * - scripts/measure_clock_slew_delay.tcl
     - the partition's ``8_final.odb`` and slow SPEF, with ``CLOCK_SLEW`` 0.1866, 0.3022, 0.1877 and 0.2937 ns
     - 4
   * - ``make sram-access-energy`` (scripts/sram_access_run.sh, scripts/sram_access_energy.py)
     - the locked benches' workload runs at 2b248f9; sign-off power of the build
     - 1 (52 s)

Each ended with status 0. Their lines::

  CLOCK_SLEW u_port0/clk slow late: rise 0.2937 ns, fall 0.2745 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port1/clk slow late: rise 0.1866 ns, fall 0.1574 ns, driven by partition_clk_lower_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port2/clk slow late: rise 0.1877 ns, fall 0.1600 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  CLOCK_SLEW u_port3/clk slow late: rise 0.3022 ns, fall 0.2839 ns, driven by partition_clk_upper_buffer/X (sg13g2_buf_16)
  FEED VDD 105 points
  FEED VSS 104 points
  SLEW_DELAY slow late arrival at 4222 flip-flops, clk slew 0.1866 ns against a step: +0.0876 to +0.0977 ns, mean +0.0890 ns
  SLEW_DELAY slow early arrival at 4222 flip-flops, clk slew 0.1866 ns against a step: +0.0792 to +0.0884 ns, mean +0.0805 ns
  SLEW_DELAY slow late arrival at 4222 flip-flops, clk slew 0.3022 ns against a step: +0.1280 to +0.1422 ns, mean +0.1300 ns
  SLEW_DELAY slow early arrival at 4222 flip-flops, clk slew 0.3022 ns against a step: +0.1158 to +0.1287 ns, mean +0.1176 ns
  sum       fta_port own (4 macros)      391.9   461.8     5.368    0.825       0.995
  sum       fta_top own (2 macros)        12.5    37.5     0.226    0.214       0.223
  sum       fta_top u_port0 (4 macros)   142.0   792.7     6.144    1.045           -

The two ``SLEW_DELAY`` sessions at 0.1877 and 0.2937 ns fall inside those ranges. The feed points of both databases
match the sign-off configuration's ``[power]`` table but for one ``VSS`` point: the script puts the bump at x
1914.80 um on the strap piece at y 1786.00 um, and the configuration holds y 1761.48 um. The SRAM columns are reads
and writes per 1,400 cycles, access-based mW, duty-weighted mW and sign-off's mW; the other three partitions of the
top read as ``u_port0``. Each bank's sign-off figure is 0.249 mW. From the same workload counts, sign-off's
weighting of independent enable duties puts 1.17% of a bank's edges in the write state and 0.97 to 0.98% in the
read state, where the workload has 8.24 to 8.25% and 6.98 to 7.02% (the script's own functions on its workload log).

Figures changed in the notes
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-10 (before)
     - make-signoff-11
   * - hand-off folder
     - 68 files, 498,392,559 bytes
     - 68 files, 498,615,077 bytes
   * - banned cells in the frozen build, partition / top
     - 919 / 1,055
     - 950 / 1,020
   * - static IR drop VDD, VSS (sum of both levels)
     - 0.243%, 0.365%
     - 0.149%, 0.221%
   * - sign-off's mean ``clk`` arrival at slow, top
     - 3.174 ns
     - 3.252 ns
   * - driving cell's share; partition clock measure; partition view
     - 0.47 to 0.48 ns; 2.150 to 2.723 ns; 1.680 / 2.245 ns
     - 0.42 ns; 2.264 to 2.912 ns; 1.842 / 2.490 ns
   * - partition clock pins' rising slew at slow; its delay
     - 0.1961 to 0.2670 ns; 0.090 to 0.123 ns
     - 0.1866 to 0.3022 ns; 0.088 to 0.142 ns
   * - write_timing_model's min (SRAM clock pins)
     - 0.245 ns
     - 0.227 ns
   * - top hand-off view, ``clk`` at slow; flip-flops
     - 2.438 / 3.288 ns; 3,818
     - 2.531 / 3.705 ns; 3,853
   * - latest partition flip-flop after the mean
     - 0.270 ns
     - 0.316 ns
   * - scan chains
     - 3,818; 1,042 or 1,043; 62
     - 3,853; 1,055 or 1,056; 62
   * - sign-off's ``synth_cells``, partition / top own / all
     - 13,155 / 14,041 / 66,661
     - 12,602 / 13,347 / 63,755
   * - sign-off table, ECO change table
     - make-signoff-10's
     - make-signoff-11's (runs/eco-changes.make-signoff-11.txt)
   * - view guard bands (``make view-boundary``)
     - partition inputs 27 ps, top inputs 28 ps (runs views-6 and views-7)
     - partition within the 12.5 ps tolerance; top inputs 22 ps (16.4 ps frozen, 21.4 ps ECO)
   * - SRAM sign-off power, bank / partition / counter SRAMs
     - 0.256 to 0.257 / 1.025 / 0.222 mW
     - 0.249 / 0.995 / 0.223 mW

Unchanged and read again: the 16 plain SDC checks within 0.05 ps; the abstracts' md5s; every hand-off clock tree
path within 0.00001 ns of its build's insertion; 105 and 104 feed points; the SRAMs' access counts and energies.
The notes' history of releases 1.0 and 1.1 views (runs views-2 to views-9) was taken out; those records stand.

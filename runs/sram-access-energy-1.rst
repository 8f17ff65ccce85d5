Run sram-access-energy-1: the SRAMs' access-based power on the workload, release 1.1
=====================================================================================

Run sram-access-energy-1 counts each SRAM macro's clock edges by the state of ``A_MEN``, ``A_WEN`` and ``A_REN`` in
the locked benches' workload runs, prices them at the kit's Liberty energies of ``A_CLK``, and sets the result
beside sign-off's instance power of the same macros from run make-signoff-10. It is the 1.1 half of release 1.2's
SRAM record. The RTL, benches and design files are release 1.1's: ``rtl/``, ``tb/`` and ``designs/`` are the same
at this commit as at 698befb.

It ran at commit d156adc on 2026-12-24 at 03:22 UTC, with make-signoff-10's build folder read and not written::

  make sram-access-energy POWER_BUILD=BUILD

For each level the target runs ``scripts/sram_access_run.sh``:

* ``signoff run signoff/fta_LEVEL.toml --only lock,design,bench -j 4`` for sign-off's bench models
  (``bench/models.sv``, the kit's SRAM and clock-gate models). Both ended ``SIGNOFF PARTIAL`` with ``lock``,
  ``design`` and ``bench`` passed (15 of 15 and 12 of 12 bench items).
* A Verilator 5.046 build of the level's bench and design files with those models and
  ``scripts/sram_access_probe.sv``, which is bound into every ``RM_IHPSG13_1P_*`` macro and counts its rising
  ``A_CLK`` edges by enable state. No file under ``tb/`` or ``rtl/`` is changed.
* The workload run as sign-off runs it (``+test=workload +period_ns=8.51``, seed 1). Both ended ``BENCH PASS``;
  the partition's gave latency 10, spread 0, drain 1,281 and 21,206 cycles.

``scripts/sram_access_energy.py`` then read the kit's SRAM Liberty at the corner that sign-off's power script names
(``sg13g2_stdcell_typ_1p20V_25C``, so ``typ_1p20V_25C``), checked that the ``A_CLK`` energies equal those of the
Liberty copies that sign-off's power read (``macro0.lib``, ``macro1.lib``), and matched each counted macro to its
row of sign-off's ``power/instances.tsv``. Energy per rising ``A_CLK`` edge:

.. list-table:: ``A_CLK`` energy at typ_1p20V_25C
   :header-rows: 1

   * - macro
     - read (``A_MEN & !A_WEN & A_REN``)
     - write (``A_MEN & A_WEN & !A_REN``)
     - ``!A_MEN & A_WEN & !A_REN``
     - ``!A_MEN & !A_WEN & A_REN``
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 68.8967 pJ
     - 80.0160 pJ
     - 0.5537 pJ
     - 0.3537 pJ
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 26.0060 pJ
     - 33.4496 pJ
     - 0.5036 pJ
     - 0.3024 pJ

The report (``other`` counts edges with ``A_WEN`` or ``A_REN`` high and ``A_MEN`` low; ``duty mW`` weighs the same
Liberty states by the three pins' duties taken one by one, as sign-off does; the top's partitions' rows are left
out here, all 16 alike within 8 reads and 10 writes)::

  level     macro                                     edges  reads writes  other rd/1400 wr/1400 access mW  duty mW sign-off mW
  fta_port  g_bank[0].u_bank.u_sram.u_macro           21207   1488   1750      0    98.2   115.5     1.344    0.207       0.257
  fta_port  g_bank[1].u_bank.u_sram.u_macro           21207   1488   1750      0    98.2   115.5     1.344    0.207       0.256
  fta_port  g_bank[2].u_bank.u_sram.u_macro           21207   1480   1748      0    97.7   115.4     1.340    0.206       0.256
  fta_port  g_bank[3].u_bank.u_sram.u_macro           21207   1480   1748      0    97.7   115.4     1.340    0.206       0.256
  sum       fta_port own (4 macros)                                                391.9   461.8     5.368    0.825       1.025
  fta_top   u_evcnt.u_bank0.u_sram.u_macro            25087    132    356  24599     7.4    19.9     0.118    0.112       0.115
  fta_top   u_evcnt.u_bank1.u_sram.u_macro            25087     92    316  24679     5.1    17.6     0.107    0.103       0.106
  sum       fta_top own (2 macros)                                                  12.5    37.5     0.226    0.214       0.222
  sum       fta_top u_port0 (4 macros)                                             142.0   792.7     6.144    1.045           -
  sum       fta_top u_port1 (4 macros)                                             142.0   792.7     6.144    1.045           -
  sum       fta_top u_port2 (4 macros)                                             142.0   792.7     6.144    1.045           -
  sum       fta_top u_port3 (4 macros)                                             142.0   792.7     6.144    1.045           -

Power is the energy of the counted edges divided by their number, times 117.5 MHz. The counts cover the whole run,
reset and the reset sweep included, which is the window of sign-off's activity. The run's duties are sign-off's:
bank 0's ``A_MEN``, ``A_WEN`` and ``A_REN`` are high on 0.152685, 0.082520 and 0.070166 of its edges, and sign-off's
activity annotation gives 0.152685, 0.0825199 and 0.0701655.

Results
-------

.. list-table:: SRAM power on the workload at 117.5 MHz, typ_1p20V_25C
   :header-rows: 1

   * - macros
     - access-based
     - sign-off, make-signoff-10
   * - one partition bank
     - 1.340 to 1.344 mW
     - 0.256 to 0.257 mW
   * - one partition, four banks
     - 5.368 mW
     - 1.025 mW
   * - the top's two counter SRAMs
     - 0.226 mW
     - 0.222 mW

Why they differ
---------------

Sign-off's power weighs each ``when`` group of ``A_CLK`` by the product of its pins' duties, as if the pins were
independent. A bank's ``A_WEN`` and ``A_REN`` rise only with ``A_MEN``, one of them at a time. For bank 0 the write
state gets 0.152685 x 0.082520 x (1 - 0.070166) = 0.0117 of the edges against 0.0825 in the run, and the read state
0.152685 x 0.070166 x (1 - 0.082520) = 0.0098 against 0.0702, while 0.0009 goes to a read-and-write state that never
occurs. That gives 0.207 mW of ``A_CLK`` energy where the accesses take 1.344 mW.

The rest of sign-off's 0.257 mW was worked out by hand from bank 0's pins in sign-off's activity annotation and the
Liberty's pin energies: ``A_DIN`` toggles 2.88e8 times a second, ``A_ADDR`` 5.14e7 and ``A_MEN`` 6.7e6, about
0.048 mW of internal power. With the 0.207 mW this is 0.255 mW against sign-off's 0.2554 mW of internal power. The
instance table adds 0.0012 mW of switching and 0.0004 mW of leakage. The access-based figure leaves these pin,
switching and leakage terms out.

In the counter SRAMs ``A_WEN`` and ``A_REN`` alternate every cycle while ``A_MEN`` is low (24,599 of 25,087 edges of
bank 0), at 0.50 and 0.30 pJ an edge, 0.046 mW of bank 0's 0.118 mW. The duty weighting gives the writes 0.0195 mW
where the run's take 0.0558 mW, and adds 0.054 mW in two states with both enables high that do not occur. The two
errors offset, so sign-off's 0.115 mW lies near the access-based 0.118 mW.

Against release 1.2's plan
--------------------------

Release 1.2's power plan gives about 424 reads and 530 writes per 1,400 cycles and about 4.9 mW for a partition. This run counts
391.9 reads and 461.8 writes per 1,400 cycles over the whole run. The plan's 4.9 mW is what 424 reads and 530
writes make at the slow Liberty (55.8793 and 66.2757 pJ: 4.94 mW, worked by hand). Sign-off's power reads the
typical Liberty, so this run uses it; at slow this run's counts would give 4.41 mW (by hand, not by the script).

What was not done
-----------------

* Typical corner only, like sign-off's power. Address, data and mask pin energies and leakage are not in the
  access-based figure.
* The ECO builds' SRAM figures were not set beside it. Their instance power gives the same 1.025 and 0.222 mW
  (run power-by-class-1), and their RTL and benches are the frozen ones.
* The partitions inside the top's workload run (142.0 reads and 792.7 writes per 1,400 cycles, 6.144 mW each) have
  no sign-off figure to compare with. The top's ``power_mw`` adds the partitions' own sign-off figures, which come
  from the partition's workload.
* Release 1.2's counts come from the same target on 1.2's build.

Fault case
----------

The script fails when the run counted no SRAM. Given sign-off's own workload log of the partition (the function
run's ``bench/run.test=workload.log``, built without the probe) in place of this run's, it stops with exit 1::

  SRAM ACCESS FAIL: build/power/sram/fta_port/function/bench/run.test=workload.log: no SRAM instance found (no SRAM_ACCESS line)

``make power-faults`` (tests/power, also a CI step) runs that case on a log with no probe line, a counted macro
that sign-off's table has no row for, and one priced case whose figures are worked by hand in the test (2.690 mW
access-based, 0.780 mW duty-weighted). It also runs the two faults of scripts/compare_instance_power.py. 5 passed
at 3ad3e82, which adds a message check to the uncounted-macro case.

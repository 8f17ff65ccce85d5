Run power-by-class-1: release 1.1's sign-off power by class, four builds
========================================================================

Run power-by-class-1 sums sign-off's instance power (``power/instances.tsv``) of release 1.1 by class, for the four
sign-offs of run make-signoff-10 (commit 698befb): frozen partition, frozen top, ECO partition and ECO top. It is the
1.1 half of release 1.2's power record. The 1.2 columns are added by giving the same command a second build folder.

It ran at commit e55a68a on 2026-12-24 at 03:20 UTC, reading make-signoff-10's build folder, which the session read
and did not write::

  make power-by-class POWER_BUILDS=1.1=BUILD
  # that is: python3 scripts/compare_instance_power.py 1.1=BUILD

Files read, with the first 8 digits of their md5 (the same files as in release-2's folders):

- ``flow/fta_port/signoff/power/instances.tsv`` (8b65af6d) and ``flow/fta_port/signoff/report.json``
- ``flow/fta_top/signoff/power/instances.tsv`` (ea23b0f5) and its ``report.json``
- ``eco/fta_port/signoff/power/instances.tsv`` (3e7f5dc3) and its ``report.json``
- ``eco/fta_top/signoff/power/instances.tsv`` (11f4a186) and its ``report.json``

Sign-off's power reads the typical Liberty (``sg13g2_stdcell_typ_1p20V_25C`` and the SRAMs' ``typ_1p20V_25C``) with
the activity of the locked bench's workload run. The script holds the sum of each table to sign-off's ``power_mw``
(within 0.001 mW), and all four held. In the top's instance table each partition has 0 W; the ``partitions`` row is
sign-off's ``macro_power_mw`` less the top's two SRAMs, which is 4 x the partition's ``power_mw``.

Output (n is the instance count, fillers and diodes included)::

  frozen partition (flow/fta_port/signoff/power/instances.tsv)
  class                         1.1 n      1.1 mW
  buffers_and_inverters          3390       2.506
  clock_tree                     1185       8.951
  fill_and_diodes               63226       0.000
  flops_and_gates                4179      13.210
  hold                            934       0.173
  other_logic                    8633       1.449
  scan_tree                       601       0.001
  sram                              4       1.025
  tie                             540       0.000
  total                         82692      27.314
  sign-off power_mw                        27.314

  frozen top (flow/fta_top/signoff/power/instances.tsv)
  class                         1.1 n      1.1 mW
  buffers_and_inverters          4818       1.448
  clock_tree                     1084       8.261
  fill_and_diodes               59432       0.000
  flops_and_gates                3896      11.722
  hold                             89       0.003
  other_logic                    8126       0.108
  partitions                        4     109.256
  sram                              2       0.222
  tie                              54       0.000
  total                         77505     131.021
  sign-off power_mw                       131.021

  ECO partition (eco/fta_port/signoff/power/instances.tsv)
  class                         1.1 n      1.1 mW
  buffers_and_inverters          3587       2.697
  clock_tree                     1185       9.213
  fill_and_diodes               62800       0.000
  flops_and_gates                4179      13.243
  hold                            935       0.175
  other_logic                    9823       1.560
  scan_tree                       601       0.001
  sram                              4       1.025
  tie                             540       0.000
  total                         83654      27.913
  sign-off power_mw                        27.913

  ECO top (eco/fta_top/signoff/power/instances.tsv)
  class                         1.1 n      1.1 mW
  buffers_and_inverters          4841       1.539
  clock_tree                     1084       8.500
  fill_and_diodes               59350       0.000
  flops_and_gates                3896      11.723
  hold                             89       0.003
  other_logic                    9181       0.112
  partitions                        4     111.652
  sram                              2       0.222
  tie                              54       0.000
  total                         78501     133.751
  sign-off power_mw                       133.751

What the tables show:

- In the frozen partition, flops and clock gates (13.210 mW) and the clock tree (8.951 mW) take 81% of 27.314 mW.
  The figures equal run power-compare-1's make-signoff-9 column, class by class.
- The top's own cells take 21.765 mW of its 131.021 mW (frozen) and 22.099 mW of 133.751 mW (ECO). Flops and gates
  (11.722 mW) and the clock tree (8.261 mW) are 92% of that.
- The ECO partition takes 0.599 mW more than the frozen one: clock tree +0.262 mW with the same 1,185 cells,
  buffers and inverters +0.191 mW, other logic +0.111 mW with 1,190 more cells (the banned XOR2, XNOR2 and MUX4 cells
  replaced by NAND2, NOR2, AOI, OAI and MUX2 cells), flops and gates +0.033 mW. Of the clock tree's +0.262 mW,
  switching takes +0.257 mW (4.176 to 4.433 mW, summed from the same tables' ``switching_w``) and internal power
  +0.005 mW: the ECO's sign-off extracts with the updated kit's 12% higher wire capacitance.
- The SRAMs take 1.025 mW a partition and 0.222 mW at the top in both builds. This is sign-off's figure from the
  enable pins' duties; run sram-access-energy-1 sets the workload's accesses beside it.

Before this run the script read two ``instances.tsv`` files and put the top's partitions, fillers and diodes in
``other_logic``. It now takes one ``LABEL=FOLDER`` per release (or ``LABEL=instances.tsv``), and with two releases
it adds a change column, last against first. The 1.2 table is ``make power-by-class POWER_BUILDS="1.1=BUILD_1.1
1.2=BUILD_1.2"``. Its planted faults (an unparsed row, a sum off sign-off's ``power_mw``) are in ``make
power-faults``.

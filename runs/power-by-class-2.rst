Run power-by-class-2: sign-off power by class, release 1.1 against release 1.2's build
=================================================================================

``scripts/compare_instance_power.py`` summed sign-off's instance power (``power/instances.tsv``: typical corner,
activity from the workload's netlist simulation) of release 1.1's build (run make-signoff-10) and of release 1.2's
build in run gated-build-1, pass 2 (commit cbaf941), on 2026-12-24 at about 07:35 UTC. The top's and the ECO
partition's files are those of pass 2's sign-offs, which that pass stopped before the ECO top's; the ECO top has
no 1.2 figure yet. Output, each table's total held by the script to sign-off's ``power_mw``::

  frozen partition
  instances
  class                         1.1 n      1.1 mW      1.2 n      1.2 mW  change mW
  buffers_and_inverters          3390       2.506       3191       2.656     +0.150
  clock_tree                     1185       8.951       1198       3.731     -5.220
  fill_and_diodes               63226       0.000      63961       0.000     -0.000
  flops_and_gates                4179      13.210       4207       7.431     -5.780
  hold                            934       0.173       1071       0.235     +0.062
  other_logic                    8633       1.449       7783       1.360     -0.089
  scan_tree                       601       0.001        605       0.000     -0.000
  sram                              4       1.025          4       0.995     -0.030
  tie                             540       0.000        538       0.000     -0.000
  total                         82692      27.314      82558      16.408    -10.906
  

  ECO partition
  instances
  class                         1.1 n      1.1 mW      1.2 n      1.2 mW  change mW
  buffers_and_inverters          3587       2.697       3399       2.840     +0.144
  clock_tree                     1185       9.213       1198       3.861     -5.352
  fill_and_diodes               62800       0.000      62800       0.000     -0.000
  flops_and_gates                4179      13.243       4207       7.470     -5.773
  hold                            935       0.175       1076       0.238     +0.063
  other_logic                    9823       1.560       8986       1.473     -0.086
  scan_tree                       601       0.001        605       0.001     +0.000
  sram                              4       1.025          4       0.995     -0.030
  tie                             540       0.000        538       0.000     -0.000
  total                         83654      27.913      82813      16.879    -11.034
  

  frozen top
  instances
  class                         1.1 n      1.1 mW      1.2 n      1.2 mW  change mW
  buffers_and_inverters          4818       1.448       4552       1.114     -0.334
  clock_tree                     1084       8.261       1380       3.536     -4.724
  fill_and_diodes               59432       0.000      58406       0.000     +0.000
  flops_and_gates                3896      11.722       3931       3.725     -7.997
  hold                             89       0.003        228       0.030     +0.027
  other_logic                    8126       0.108       7492       0.090     -0.019
  partitions                        4     109.256          4      65.631    -43.626
  sram                              2       0.222          2       0.223     +0.002
  tie                              54       0.000         56       0.000     +0.000
  total                         77505     131.021      76051      74.350    -56.671
  sign-off power_mw                       131.021                 74.350
  

- The partition falls from 27.314 to 16.408 mW (-39.9%), the ECO partition from 27.913 to 16.879 mW (-39.5%), the
  top from 131.021 to 74.350 mW (-43.3%), of which its own cells from 21.765 to 8.719 mW and its four partitions
  from 109.256 to 65.631 mW. The release's targets are 24.03, 24.56 and 117.91 mW.
- Flops and clock gates (-5.78 mW in the partition, -8.00 mW in the top) and the clock tree (-5.22 and -4.72 mW)
  carry the saving: their clock pins and the leaf nets below closed gates no longer toggle on most cycles.
- Buffers and inverters rise 0.14 mW in the partition and hold cells 0.06 mW (1,071 against 934 cells).
- The SRAMs' figure moves by 0.03 mW: their control pins keep release 1.1's waveforms (tests/unit/port/
  compare_outputs.sh), and only the address and write data now hold between accesses.

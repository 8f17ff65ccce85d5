Run sram-access-energy-2: the SRAMs' access-based energy on release 1.2's build
================================================================================

``make sram-access-energy POWER_BUILD=<folder>`` on 2026-12-24 at 07:52 UTC, at commit 855f289's scripts and RTL
(release 1.2's gated RTL), beside sign-off's SRAM power of release 1.2's build: the partition's from run
gated-build-1 pass 3's sign-off (same database as pass 2), the top's from pass 2's sign-off (copied into one folder
before pass 3 emptied it). The probe counts each SRAM's clock edges by A_MEN, A_WEN and A_REN state on the locked
benches' workload runs; ``scripts/sram_access_energy.py`` prices them at the kit's A_CLK energies of the corner that
sign-off's power reads (typical). Output (generated; the sum lines)::

  level     macro                                     edges  reads writes  other rd/1400 wr/1400 access mW  duty mW sign-off mW
  sum       fta_port own (4 macros)                                                391.9   461.8     5.368    0.825       0.995
  sum       fta_top own (2 macros)                                                  12.5    37.5     0.226    0.214       0.223
  sum       fta_top u_port0 (4 macros)                                             142.0   792.7     6.144    1.045           -
  sum       fta_top u_port1 (4 macros)                                             142.0   792.7     6.144    1.045           -
  sum       fta_top u_port2 (4 macros)                                             142.0   792.7     6.144    1.045           -
  sum       fta_top u_port3 (4 macros)                                             142.0   792.7     6.144    1.045           -

- Reads and writes per 1,400 cycles are release 1.1's to the digit (run sram-access-energy-1): 391.9 and 461.8 in
  the partition's bench, 142.0 and 792.7 in each partition of the top's bench, 12.5 and 37.5 for the top's
  counter SRAMs. The gated RTL keeps the SRAM control waveforms, as tests/unit/port/compare_outputs.sh also shows
  cycle for cycle.
- From the accesses a partition's four banks take 5.368 mW on the partition's workload; sign-off reports 0.995 mW
  (release 1.1: 1.025 mW). Sign-off weighs the clock pin's energy states by independent enable-pin duties (0.825
  mW by that rule here), so its figure follows the pins' duty, not the accesses (DR-P2).
- Sign-off's SRAM figure falls 0.030 mW in the partition: the address and write-data pins now hold between
  accesses behind the banks' request gates.

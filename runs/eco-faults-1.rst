Run eco-faults-1: the ECO's planted faults, with the route read's fault
======================================================================

Run eco-faults-1 is ``make eco-faults ECO_THREADS=2`` at commit 99256f6, on 2026-12-22, on a copy of run
make-signoff-6's partition build (``8_final.odb`` and its folder, commit 99256f6) and an updated kit derived
afresh by ``eco/kit_update.py``. It took 2 min 41 s.

Each planted fault must stop its step, and each did:

* kit without Metal4's capacitance line: ``KIT FAIL: setRC.tcl: expected one capacitance line each for
  Metal4``;
* a banned cell left out of the swap's list: ``ECO BANNED FAIL: 271 banned instances left`` (271
  ``sg13g2_mux4_1``);
* a net whose guides are removed before the route read (``ECO_FAULT=guides_missing``, new in commit 3b09da4):
  ``ECO FAIL: the global router read no routes; 1 nets without guides: _00000_``;
* a wrong function in the ECO netlist: the equivalence check leaves 719 of 41,847 cells unproven and fails.

The route read's fault had not been run before this run.

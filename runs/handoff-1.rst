handoff-1: hand-off views of make-signoff-5 read back, listed and counted
=========================================================================

We ran ``make handoff HANDOFF_RUN=make-signoff-5 HANDOFF_COMMIT=ce3e548`` at commit 941af9c on copies of run
make-signoff-5's frozen and ECO builds (build/flow/fta_port, build/flow/fta_top, build/eco). ``make -n handoff``
listed no flow stage, and none ran. The target took 208 s. It collected 44 views, 493,916,961 bytes, and every
one of them has the md5 of the same view in make-signoff-5's own build/handoff. So the manifest and the counts
describe that run's release, and their copies are runs/handoff-manifest.make-signoff-5.csv and
runs/eco-changes.make-signoff-5.txt. At release 1.0 those copies gave way to make-signoff-8's
(runs/handoff-manifest.make-signoff-8.csv and runs/eco-changes.make-signoff-8.txt); the old ones stand in the
repository's history up to commit a6b6043.

First try
---------

The first try read every frozen view back and failed on both ECO netlists::

  eco/fta_port: HANDOFF READ FAIL: link of fta_port: 2 messages, the first: [WARNING ORD-2056] The following
  15 liberty cell(s) do not have LEF masters and will be marked as dont-use:

The 15 cells are the five banned cells at three corners. The ECO build is linked against the updated kit's cell
LEF, which leaves the banned cells out while the kit's Liberty files keep them. The read-back now accepts
ORD-2056 only when every cell that it names is one of the banned cells of build/eco/kit/kit.json; any other
cell still fails. An ECO netlist that kept a banned instance fails its link on ``ORD-2013 ... LEF master ... not
found``, which is the fault that tests/handoff plants with a made-up cell.

Result
------

.. list-table:: Read-back of run make-signoff-5's views (handoff-1)
   :header-rows: 1

   * - build and level
     - abstract
     - Liberty, slow, typ and fast
     - netlist linked
     - nets with a driver and a load, annotated at each corner
     - GDS
   * - frozen fta_port
     - BLOCK 2,154.72 x 861.84 um, 365 signal pins
     - 367 pins each, the abstract's
     - 22,729 instances, 47 masters
     - 22,679 of 22,679
     - one top cell, 63 cells placed, SRAM present
   * - ECO fta_port
     - same
     - same
     - 24,198 instances, 45 masters
     - 24,075 of 24,075
     - one top cell, 61 cells placed, SRAM present
   * - frozen fta_top
     - BLOCK 2,229.60 x 3,953.88 um, 584 signal pins
     - 586 pins each, the abstract's
     - 20,328 instances, 50 masters
     - 19,835 of 19,835
     - one top cell, 79 cells placed, both SRAMs and fta_port present
   * - ECO fta_top
     - same
     - same
     - 21,399 instances, 48 masters
     - 20,897 of 20,897
     - one top cell, 77 cells placed, both SRAMs and fta_port present

The SDC of each mode read on each netlist without a warning (func and shift, one clock at the partition, two at
the top). Each netlist's ports are the abstract's signal pins.

Drivers without parasitics have no wire to extract. Each is listed in build/handoff/readback:

* partition, both builds: 191 CTS dummy loads (``clkload*``) whose outputs are on no net; 17 input ports,
  ``reg_wdata[31:16]`` and ``test_mode``, whose nets have no load inside the partition; and ``fanout5414/X``, a
  buffer output whose net has no load.
* top, both builds: 138 ``clkload*`` outputs on no net; 222 outputs of ``u_port1`` to ``u_port3`` on the RMA
  response stream (``rma_tdata``, ``rma_tkeep``, ``rma_tvalid``, ``rma_tlast``), which only port 0 answers on;
  and ``clkbuf_leaf_31_clk/X``, a clock-tree leaf buffer whose net has no sink.

ECO changes
-----------

``scripts/count_eco_changes.py`` gives, fill left out:

.. list-table:: ECO against frozen, run make-signoff-5 (counted in handoff-1)
   :header-rows: 1

   * - level
     - added (diodes among them)
     - removed
     - resized
     - moved (all of them resized)
     - banned before
     - banned after
   * - fta_port
     - 2,388 (73)
     - 919
     - 33
     - 8
     - 919 (254 xor2_1, 394 xnor2_1, 271 mux4_1)
     - 0
   * - fta_top
     - 2,126 (9)
     - 1,055
     - 9
     - 1
     - 1,055 (419 xor2_1, 636 xnor2_1)
     - 0

These are the ECO logs' own figures of the same run (``METRIC eco_measure_after instances_added 2388``,
``instances_removed 919``, ``instances_resized 33`` for the partition; 2126, 1055 and 9 for the top). The
figures 2,394, 919 and 25 in the ECO document come from run port-eco-4, an earlier ECO build on another frozen
database. Sign-off's ``frozen`` check of make-signoff-5's partition ECO build gives 2,315 added, 919 removed, 33
resized and 8 moved: its added figure is 73 lower, the number of antenna diodes that the ECO added.

Not checked here
----------------

* GDS against the netlist (LVS) and DRC: sign-off's checks of each build.
* The timing in the Liberty views, and timing on the SPEFs: only their loading and annotation were checked.
* The shift SDC was read on the netlist without the SPEFs; the func SDC after them.

Run handoff-2 repeated ``make handoff`` with its defaults at commit fcb8225 on the same copies. It passed in
209 s, with the same 44 md5s and the same counts; its manifest names the run "not named" and commit fcb8225,
since that build holds no list of a make signoff.

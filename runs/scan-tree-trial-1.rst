Run scan-tree-trial-1: the partition ECO's scan-enable tree rebuilt by repair_design
=====================================================================================

Commit 2fa5b12's partition ECO result (make-signoff-8, pass 4, ``build/eco/fta_port/7_route.odb`` of that run) was
read on placement estimates at the RC corners by ``scripts/trial_scan_en_tree.tcl`` (4 threads, no database
written), to see whether the tree behind ``scan_en`` can simply be built again. The ECO's own measure of the same
database, on extracted wires, reads -0.036 ns, all of it on ``scan_en`` paths (+0.121 ns without them).

::

  TRIAL before scan_en_worst -0.262 all_worst -0.262
  TRIAL tree buffers 757 sinks 4196
  TRIAL keeping input8793, removing 756
  [INFO RSZ-0026] Removed 756 buffers.
  TRIAL removed scan_en_worst -22.440 all_worst -22.440
  [INFO RSZ-0038] Inserted 740 buffers in 3 nets.
  TRIAL rebuilt scan_en_worst -3.033 all_worst -3.033

- The tree behind the port's input buffer holds 757 buffers for 4,196 sink pins.
- repair_design, which buffers for slew, capacitance and fanout, builds a tree 2.771 ns slower than the one it
  replaces (on estimates). A plain rebuild is no fix; the tree needs building for its arrival, as a clock tree is.
- Two tries stopped before the figures: ``DPL-0036`` (fill left in the rows) and ``EST-0104`` (fill removed after
  the first estimate). The script removes fill right after reading the database.

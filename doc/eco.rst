Late kit update by ECO
======================

After RTL freeze the foundry changed the IHP SG13G2 kit in two ways:

* five cells are banned: ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux4_1``, ``sg13g2_dlygate4sd1_1`` (the
  shortest delay gate) and ``sg13g2_sdfbbp_1`` (the flop with both asynchronous set and reset);
* the wire capacitance of Metal2 to Metal5 is 12% higher.

The frozen design keeps its RTL and scripts, so make still rebuilds its databases as they were. The update is
applied by an ECO script on each level's frozen final database, and the ECO builds have their own sign-off
configurations with the same limits. Outline, pins and RTL stay frozen.

Updated kit
-----------

``make eco-kit`` runs ``eco/kit_update.py``, which derives the updated kit from the installed one into
build/eco/kit. Nothing of the kit is copied into the repository.

.. list-table::
   :header-rows: 1

   * - view
     - change
     - used by
   * - ``platforms/ihp-sg13g2/setRC.tcl``
     - ``-capacitance`` times 1.12 on the ``set_layer_rc`` lines of Metal2 to Metal5, and on the average signal and
       clock wires of ``set_wire_rc``, since every partition signal and nearly every top signal runs on these layers
     - the flow's ``kit_set_rc``, through ``FLOW_HOME``
   * - ``platforms/ihp-sg13g2/rcx_patterns.rules``
     - coupling and fringe capacitance times 1.12 in every row of the OVER, UNDER, DIAGUNDER and OVERUNDER tables
       of Metal2 to Metal5: 865 rows in 16 tables. RESOVER tables hold resistance only and stay.
     - the ECO's extraction, the finish scripts, and sign-off through ``rcx`` of its typical ``[[corner]]``
   * - ``rcx_patterns_max.rules``, ``rcx_patterns_min.rules``
     - the updated rules with every coupling and fringe capacitance of every layer times 1.12 and 0.88: 1,242 rows each
     - sign-off through ``rcx`` of its slow and fast ``[[corner]]``
   * - ``dont_use.txt``, ``platforms/ihp-sg13g2/config.mk``
     - the platform's four dont-use cells and the five banned ones
     - ``set_dont_use`` before every repair of the ECO
   * - ``sg13g2_stdcell.lef``
     - the kit's cell LEF without the five banned cells
     - sign-off's ``[platform]``, so that a database that still holds a banned cell is not the platform's

Sign-off times the frozen levels with the kit's rules at maximum RC at slow and minimum RC at fast: its SPEFs
carry every capacitance times 1.12 and 0.88 (``*C_UNIT 1.12 PF`` and ``0.88 PF``). Rules that a ``[[corner]]``
names are taken as they are, and ``rc = "max"`` beside them changes nothing (``*C_UNIT 1 PF``, run
eco-corr-port-1). Each RC corner therefore gets its own copy of the updated rules, so that the ECO builds are
timed at the same RC corners as the frozen ones, and as the ECO's own extraction times them.

Every other platform file is a link to the installed one. The script stops with ``KIT FAIL`` when one of the four
``set_layer_rc`` lines, either ``set_wire_rc`` line, any of the 16 tables, the dont-use list, or a banned cell in the
Liberty files or the cell LEF is not found. ``build/eco/kit/kit.json`` records the counts.

Swap
----

Every banned instance is replaced on its own nets by allowed cells of the same function:

.. list-table::
   :header-rows: 1

   * - banned cell
     - replacement
     - function
   * - ``sg13g2_xor2_1`` (A, B to X)
     - ``sg13g2_nor2_1`` (A, B) into ``sg13g2_a21oi_1`` (A1 = A, A2 = B, B1)
     - !(A B + !(A + B)) = A xor B
   * - ``sg13g2_xnor2_1`` (A, B to Y)
     - ``sg13g2_nand2_1`` (A, B) into ``sg13g2_o21ai_1`` (A1 = A, A2 = B, B1)
     - !((A + B) !(A B)) = A xnor B
   * - ``sg13g2_mux4_1``
     - two ``sg13g2_mux2_1`` on S0 (A0, A1 and A2, A3), then one on S1
     - the Liberty function of ``mux4``
   * - ``sg13g2_dlygate4sd1_1``
     - ``sg13g2_dlygate4sd2_1`` on the same pins
     - a resize
   * - ``sg13g2_sdfbbp_1``
     - none in the kit; the ECO stops if it finds one
     - none is used at either level

XOR2 and XNOR2 have no other drive strength in this kit, so each becomes two cells. The new cells start on the old
cell's origin and the repair sizes them as it needs.

ECO steps
---------

``make eco-port`` and ``make eco-top`` run the same steps, from ``flow/lib/eco.tcl`` with the level's own
``eco.tcl``, each in an OpenROAD session of its own at 4 threads:

1. The frozen final database is copied to build/eco/LEVEL/frozen.odb, which every later session reads, so that a
   rebuild of the frozen level meanwhile changes nothing.
2. ``before``: the frozen database is extracted with the updated rules, with the slow corner's capacitance times
   1.12 and the fast corner's times 0.88 as the level's route stage scales them and as sign-off reads its
   corner copies of the rules, and timed.
3. Round 1: the frozen database with those SPEFs, the new dont-use list and the new layer RC. The global router
   starts its incremental mode, so that it follows every change from here on, and reads the database's routes
   back from its guides, which the repair needs (below). Fill is removed, the banned
   instances are swapped. At the partition, ``scan_en``'s buffer tree is then built again for arrival (section
   Scan-enable tree). Only the new cells are legalised; every other cell is locked. Every Liberty cell with a
   clock pin (the flops, latches and clock gates, and the partition's SRAM) is dont-use in the ECO's sessions, so
   that no repair puts a register or clock gate on another master: a resized cell's nets lose their wires, its
   clock net among them, and the global router then routes that clock net round whatever the ECO has crowded.
   ``repair_design``
   mends fanout, slew and capacitance (each input of a swapped XOR2 or XNOR2 now drives two pins), then setup and
   hold are repaired at every corner. The driver of each pin still over its slew or capacitance limit takes the
   next stronger cell of its family (section Limits), or, where the driver is a register, a buffer for its farther
   loads. A diode then goes beside each SRAM or partition input that
   has none within the route stage's reach, and beside each gate that one of them drives on a net that holds none
   (flow/lib/diodes.tcl), and the changed cells are legalised again. The nets of every
   new, resized or moved cell lose their wires, and of a cell that only changed the nets on some pins, those pins'
   nets before and after. The round stops with ``ECO FAIL`` if one of them is a clock net. They are routed again
   (``global_route -end_incremental``, ``detailed_route``), with
   antenna diodes and up to three more routes while a rerouted net breaks the antenna rule. Fill goes back and the
   supplies are connected (``global_connect``). Every other net keeps its frozen wires.
4. ``round1``: round 1's result is extracted and timed as in step 2.
5. Round 2: the same repair and incremental route on round 1's own extracted wires, since the repair of round 1
   saw no wire on the new nets. At the top, since release 1.1, round 2's result is measured (``round2``) and a
   round 3 repairs once more on its extracted wires: round 2 lost 0.154 ns on the nets that it resized, whose
   repair saw only estimates (run make-signoff-9, third pass; run eco-top-round3-trial-1).
6. ``after``: the result is extracted and timed as in step 2, and its cells are counted against the frozen
   database. It fails on any pin over its slew or capacitance limit, before the views and sign-off.
7. The partition's own finish script (``flow/fta_port/finish.tcl``, unchanged) writes the final database, DEF,
   netlist, SPEF, GDS and abstract LEF from the ECO's folder, and one Liberty view a corner, each corner in its own
   session. The top's ECO writes the same files itself, and make merges the partitions' ECO GDS into the top's.
8. The banned count (``eco/count_banned.tcl``) runs on the final database and fails on any banned instance.

``make eco-clock-nets`` then compares each level's clock nets in the ECO build with the frozen build's, from the two
final DEFs (scripts/eco_clock_nets.py): every clock net must keep its pins, and none may grow by more than 50 um of
routed wire. The detailed router still moves clock wires beside the ECO's cells, since it repairs around them.

An extraction is never made in a session that then writes a database, because extraction drops the router's
patches. The partition's route stage does the same.

Scan-enable tree
----------------

The partition's functional SDC times ``scan_en`` from the north-edge budget (5.0 ns after the reference register's
clock) at the functional clock, and the clock gates' ``SCE`` pins capture on their own early branch of the clock
tree, about 1.6 ns before the registers. The frozen build grew ``scan_en``'s tree by repair for slew, capacitance
and fanout: 735 buffers behind the port's input buffer ``input8793``, ending in ``sg13g2_buf_1`` chains. Under
the updated kit its setup misses at slow (-0.036 ns in the ECO's own measure of make-signoff-8's fourth pass,
-0.031119 ns in sign-off), after the repair had strung nine ``sg13g2_buf_16`` in series on it. A rebuild by
``repair_design`` reads 2.771 ns slower (run scan-tree-trial-1).

``eco/scan_enable_tree.tcl`` replaces the tree in round 1, after the swap:

* the tree is found from the port: the one input buffer on the port's net, every buffer behind it, the pins
  that they drive, and the antenna diodes on their nets. The old buffers and nets go; the input buffer stays
  where it stands. The five diodes stay too, each on the new net of its nearest load. The router's antenna
  repair names its diodes ``ANTENNA_n`` from the first free name and then counts up without looking, so
  destroying ``ANTENNA_48`` to ``ANTENNA_52`` made its sixth diode take the existing ``ANTENNA_53``;
  ``dbInst::create`` returned nothing and ``repair_antennas`` stopped on signal 11 (make-signoff-8, fifth pass);
* the 10 clock gates' ``SCE`` pins get a branch of their own, whose tops hang straight on the input buffer's net;
* the 4,169 register pins (``SCE`` of the scan flops) are cut by recursive bisection of their positions into
  groups of at most eight, the kit's fanout limit, with one buffer a group at the group's centroid; the buffers
  are grouped the same way level by level until the input buffer can drive the tops of both branches;
* each buffer is sized by its load, its pins' capacitance plus a half-perimeter wire at the slow corner's
  capacitance, at about 10 fF per unit of drive, from ``sg13g2_buf_1`` to ``sg13g2_buf_16``.

The new cells are named ``scan_tree_eco_*``; the legaliser, the repair, the router and the change report treat
them as any other change. Since release 1.1 the frozen partition's placement builds its tree with the same
procedure (cells ``scan_tree_*``), since ``repair_design`` under the flow's new 1.0 ns transition limit grew
chains of ``sg13g2_buf_1`` that left ``scan_en``'s paths 0.068 ns short at slow (run make-signoff-9, first
pass). The ECO still rebuilds it, with the updated kit's positions and loads, and counts the old buffers as
removed and its own as added: ``instances_added_scan_tree`` counts the ``scan_tree_*`` cells that a round added,
not every such cell of its result. On make-signoff-8's frozen partition under the updated kit, on placement estimates at slow,
``scan_en``'s worst setup reads -0.433 ns with the frozen tree and +0.391 ns with the new one of 601 buffers,
four levels to the registers and one to the clock gates (run scan-tree-build-1).

Limits
------

The frozen partition's limits stage left its worst net at 297.8 fF against the 300 fF limit at slow. The updated
kit's slow corner reads wires at 1.12 times the capacitance, and sign-off of make-signoff-8's partition ECO found
three pins over (329.9, 322.0 and 311.3 fF) that ``repair_design`` had counted and left in both rounds
(``RSZ-0036``). After each round's repair, ``eco/limit_repair.tcl`` gives the driver of every pin over its slew or
capacitance limit the next stronger allowed cell of its family, at most twice. The ``after`` measure fails on any
pin still over. Since release 1.1 the limits include the levels' flow limit of 1.0 ns on every transition, and
``repair_design`` works to it with 20% to spare (``repair_slew_margin_pct``). On make-signoff-8's fourth-pass ECO result it fails with the same three pins that sign-off named
(run eco-limits-fault-1).

Routes for the repair
---------------------

On a routed database ``repair_timing`` takes the parasitics source as detailed routing and builds each net's
buffer tree from the global router's routes. Each round reads its database in a fresh session, and
``global_route -start_incremental`` sets up the grid and the nets but reads no route. Up to commit a1cd728 the
router therefore held no route during the repair, and every tree came out with only the loads in the driver's own
grid cell. The resizer then skipped the net with ``RSZ-0075``, or stopped the round with ``RSZ-0074`` when such
a load was there. The top's second round stopped so on net ``net1327`` in run make-signoff-4 and on net
``_06504_`` in run make-signoff-5 (``found route to 1 pins, expected 4`` both times).

Each round now reads the routes back from the guides (``grt::have_routes``) right after the incremental start.
Every net with two or more pins carries guides at both levels (checked on the frozen and first-round databases
of make-signoff-5), and the call reads nothing if one net lacks them, so the round stops then with ``ECO FAIL``
and the count of such nets. The retry without buffering of commit a1cd728 is removed. The metric
``buffer_trees_failed`` counts the ``RSZ-0075`` lines of each repair. With the routes read, the top's second round
prints neither message (run eco-top-round2-routes). ``RSZ-0075`` still names the same drivers as before in the
first round of both levels and in the partition's second round: 2 drivers at the top, and 8 drivers in 29 lines in
each partition round (high-fanout buffers, the scan enable buffer and one input buffer among them). Reading the
routes changes none of them, and their cause was not found. Runs eco-top-round2-routes, eco-port-routes and
eco-top-routes hold the diagnosis and the figures.

Causes of the partition's setup miss
------------------------------------

Run make-signoff-6's partition ECO failed sign-off on setup (-0.077939 ns at slow). Run eco-base-1 repeated its
rounds to the picosecond on a rebuild of the same frozen partition and read two causes:

1. The repair's worst endpoints were the paths from ``scan_en`` to the record queue's clock gates, which
   sign-off times at the functional clock as the flow does (the partition's ``func`` SDC leaves ``scan_en``
   free). Round 1's ``repair_design`` (``Found 136 fanout violations``, ``Inserted 183 buffers in 145 nets``)
   put new buffers on the scan-enable trunk, and those paths stayed the repair's worst endpoint in both rounds
   (``u_queue.g_place\[2\].u_gate.u_cell/SCE``, -0.247 ns to -0.105 ns in round 2). Every
   ``RSZ-0075 makeBufferedNet failed`` line of both rounds (19 and 37) names a driver on that path: the
   ``scan_en`` port buffer ``input8705``, ``scan_en_gates_buffer`` and six ``fanoutNNNN`` buffers, all
   ``sg13g2_buf_16``. The resizer could only resize there.
2. Nets that the repair made had no parasitics. Each round read the extracted SPEFs and estimated nothing, so
   the 145 nets cut by round 1's buffers and the swap's inner nets were timed as bare pins. In round 1's repaired
   state every functional path read +0.012 ns or better; routed and extracted, the bank write-data paths read
   -0.104 ns (``g_bank[1].u_bank.q_addr[0]`` to ``g_bank[0].u_bank.sram_wdata[35]``, where round 1's
   ``fanout10627`` added 0.244 ns and the last gate, an ``sg13g2_a21oi_1``, still drives 0.1973 pF).

The fixes, in order:

* Commit da26ae3 estimates every net from placement under the updated layer RC after the swap, and then reads
  the SPEFs, so that only the nets the ECO makes or cuts carry the estimate (cause 2), and repairs setup to a
  margin of 0.12 ns at the partition (``eco_setup_margin_ns``). The margin is a design decision: round 1's route
  cost the bank paths 0.116 ns or more in run eco-base-1. The top's ECO kept 0 until commit ba15ef5, which gives
  it 0.12 ns as well: with 0, round 2's route lost 0.118 ns on a counter path and the build missed setup at the
  RC corners by 0.091 ns (run eco-top-rc-1); with 0.12 ns it ends at +0.092 ns (run eco-top-rc-2).
* Commit 06a2de8 also left the setup of ``scan_en`` paths out of the partition's ECO, on the reading that
  sign-off times them in ``shift`` alone. That reading was wrong: on the ECO build of run eco-fix-1 sign-off read
  ``-1.31 ns ... scan_en to u_queue.g_place[0].u_gate.u_cell/SCE; 910 of 12830 endpoints miss``, where round 1's
  ``repair_design`` had left a new ``sg13g2_buf_1`` (``fanout10677``) driving 0.214 pF on the trunk and nothing
  sized it. The proof run make-signoff-7 was started at da26ae3 with that exclusion in it.
* The next commit times ``scan_en`` in the ECO as sign-off does. With the estimate, round 1's repair now sees the
  trunk at -1.179 ns and repairs it (49 resized, 8 buffers, ``buffer_trees_failed 0``, run eco-fix-2); the
  ``RSZ-0075`` failures of eco-base-1 did not recur. After round 2 the ECO reads +0.097 ns, and sign-off's
  ``slack`` group passes on that build with setup +0.22429 ns and hold +0.077768 ns (run eco-fix-2; the other
  groups were not run there).

The figures after the fixes come from runs eco-fix-1 and eco-fix-2 and the proof run (runs/make-signoff-7.rst).

Two later readings correct this account (runs eco-corr-port-1 and eco-corr-top-1):

* The estimate of da26ae3 did not reach the timer. ``read_spef`` for a corner drops every estimated parasitic of
  that corner, so the nets that the SPEFs lack stayed bare pins; round 1's swapped figure was -0.107 ns with the
  estimate (eco-fix-2) and without it (eco-base-1). Commit 33e3f44 appends the estimate of those nets to each
  corner's extracted SPEF (1,190 swap nets in round 1) and estimates each corner at its own RC.
* Sign-off's 0.127 ns over the ECO's own +0.097 ns is its extraction at nominal RC, where the ECO times the slow
  corner at 1.12 times the capacitance (+0.129 ns), less 2 ps of reference register. With the corner rules of
  commit a0b9f59 sign-off reads that build at +0.097984 ns.

The ECO's timing against sign-off's
-----------------------------------

Sign-off times the ECO builds at the same RC corners as the frozen levels: the slow corner with every
capacitance of the updated rules times 1.12, the fast one times 0.88 (``rcx_patterns_max.rules`` and
``rcx_patterns_min.rules``). The ECO's measures extract once and scale the same way, and its repairs estimate
new nets at each corner's RC. On make-signoff-7's top ECO build the two agree within 2.29 ps on every setup
endpoint, and at the partition within 0.9 ps (runs eco-corr-top-1 and eco-corr-port-1).

Function check
--------------

``eco/cut_registers.py`` cuts the netlists before and after the ECO at every register, SRAM, partition and clock
gate: each output pin of such a cell becomes an input port and each input pin an output port, named after the
instance and pin. The ECO keeps every register's name, so the two cut netlists have the same ports.
``eco/check_function.tcl`` then builds the cells from their Liberty functions in Yosys, matches the two netlists by
port and net name (``equiv_make``), and proves every match by SAT (``equiv_simple``). It fails on one unproven
point. The wires that flattening names after a cell's pins are not matched, since a pin swap of the repair exchanges
them.

This is a combinational proof with the registers matched by name, in the typical Liberty's functions. Sign-off's own
``equiv`` check of the ECO build proves the final netlist against the frozen synthesized netlist.

Results
-------

All timing figures are the flow's: wires extracted in a session of their own, the slow corner's capacitance times
1.12 and the fast corner's times 0.88, the SDC read after the SPEFs. The frozen figure with the kit's rules is the
partition's route stage's own report.

.. list-table:: Partition ``fta_port``, run port-eco-4, frozen database of 19:09 (md5 d6b6026f)
   :header-rows: 1

   * - figure
     - frozen, kit's rules
     - frozen, updated rules
     - ECO, updated rules
   * - banned instances
     - 919 (254 xor2_1, 394 xnor2_1, 271 mux4_1, no dlygate4sd1_1 or sdfbbp_1)
     - 919
     - 0
   * - setup WNS / TNS at slow
     - -0.066 / -0.119 ns
     - -0.244 / -6.031 ns
     - -0.051 / -0.380 ns
   * - hold WNS at fast / typical
     - +0.040 / +0.125 ns
     - +0.036 / +0.133 ns
     - +0.081 / +0.153 ns
   * - cell area, utilization
     - 474,558 um2, 60.01%
     - 474,558 um2, 60.01%
     - 482,598 um2, 60.46%

Against the frozen database the partition's ECO added 2,394 instances, removed 919 and resized 25. The added ones
are the swap's 2,109 (254 nor2 and a21oi pairs, 394 nand2 and o21ai pairs, 271 triples of mux2), 187 buffers (182
for fanout in round 1, 5 in round 2), 61 hold delay cells and 37 antenna diodes. The two rounds routed 4,086 and
28 nets again, and the frozen wires of every other net stayed. The function check proved all 42,415 points.

``make signoff-eco-port`` gave 29 passing checks in 1,609 s (build/eco/fta_port/signoff). Among them: ``equiv``
(the ECO's netlist against the frozen synthesized one), ``slack`` (setup +0.209 ns at slow and hold +0.097 ns at
fast, on sign-off's own extraction with the updated rules), ``electrical``, ``routing`` with the updated
platform LEF, ``drc`` (0 markers), ``lvs``, ``ir`` (0.08%), ``gatesim``, ``rtl`` and ``mutants``. ``frozen`` is open
on its pending ``logic`` item, and its ports, pins, pin order, outline and clock tree pass. Sign-off counts 2,357
cells added, 919 removed, 25 resized and 6 moved, and 4,674 nets routed again. ``record`` stopped because
runs/signoff.csv had no row for the ECO build, so that verdict was SIGNOFF FAIL. Its rows were then written by a
``--record`` run of the checks that give them, and the whole run made again from 20:49 to 21:24 ended
``SIGNOFF OPEN fta_port-eco (not signed off): 31 passed; open: frozen``, with ``record`` (19 items) and ``faults``
passing as well.

The ECO configurations then stopped keeping ``logic`` in ``[frozen]``. The requirements freeze the outline, the pins
and the RTL, and the swap must change the netlist's structure, so ``logic`` could never pass; ``equiv`` and ``rtl``
carry the proof of function instead. With ports, pins, pin order, outline and clock tree kept, ``frozen`` passes
on the partition's ECO build (``signoff run signoff/fta_port.eco.toml --only frozen``, 21:05, 5 of 5 items before
its stale pending row was removed).

The planted fault ``banned_cells_left`` of the configuration puts the frozen database in the ECO's place in a
copy of the project; ``signoff run signoff/fta_port.eco.toml --only faults`` passed in 510 s, so ``routing``
fails on it (``platform: ... not platform.lef's ... sg13g2_mux4_1, sg13g2_xnor2_1, sg13g2_xor2_1``).

The top has 1,055 banned instances (419 xor2_1, 636 xnor2_1) in its clock-tree database of 19:09, and none of the
other three. Its routed frozen database did not exist by 20:45, when its global route stage had run for
73 minutes, so ``make eco-top`` and ``make signoff-eco-top`` were not run.

Checks on planted faults
------------------------

``make eco-faults`` runs each check on a fault that it must catch, and passes only when every one fails. The two
swaps stop before routing, on the partition's frozen final database. Its run at 20:49 (build/eco/faults) printed:

.. list-table::
   :header-rows: 1

   * - planted fault
     - check
     - what it printed
   * - the platform's setRC.tcl without its Metal4 line
     - ``eco/kit_update.py``
     - ``KIT FAIL: setRC.tcl: expected one capacitance line each for Metal4``
   * - ``sg13g2_mux4_1`` left off the swap and the dont-use list (``ECO_FAULT=banned_entry_missing``)
     - the banned count at the end of the swap
     - ``ECO BANNED FAIL: 271 banned instances left``
   * - every XOR2 built as an XNOR2 and the reverse (``ECO_FAULT=wrong_function``)
     - the function check
     - ``Of those cells 41692 are proven and 723 are unproven``
   * - one register on a clock net taken to ``sg13g2_sdfrbpq_2`` after the swap (``ECO_FAULT=clock_sink_resized``)
     - the clock-net check before the release of the nets
     - ``ECO FAIL: 1 clock nets would be routed again: clknet_leaf_45_clk_regs`` (run eco-clock-trial-1)
   * - one net's guides removed before the routes are read (``ECO_FAULT=guides_missing``, top round 2, run
       eco-top-round2-routes; not yet in ``make eco-faults``)
     - the route read of each round
     - ``ECO FAIL: the global router read no routes; 1 nets without guides: _00000_``

What was run and what was not
-----------------------------

* Run on the partition's routed frozen database of 19:09: the kit derivation, both ECO rounds, the measures
  before and after, the finish views, the function check, the banned count and the sign-off (port-eco-4). The
  earlier tries are port-eco-1 to port-eco-3.
* Run on the top's clock-tree database of 19:09 only: the swap and the function check, before any repair or
  routing (eco-function-dev). The top's routed frozen database did not exist while this work was done, so
  ``make eco-top`` and ``make signoff-eco-top`` were not run, and the top's ECO steps after the swap have not run
  on any top database.
* ``make handoff`` at 20:45 collected the partition's 12 views from each build (GDS, netlist, abstract, three
  Liberty views, three SPEFs, two SDCs) and stopped on the top's 14 missing views, which it named; it has not
  collected a complete set.
* Not run: a third repair round, a flat timing of both ECO levels together, and sign-off's ``--release`` bars.
* The function check compares the typical Liberty's functions and matches registers by name. A swap that also
  renamed a register, or a change of a cell's pins beyond its function, is left to sign-off's ``equiv``.
* The whole sign-off run of 20:49 to 21:24 read the configuration that still kept ``logic``, so its verdict is
  OPEN on that item. No whole run has been made with the present configuration, which keeps ports, pins, pin
  order, outline and clock tree only; its ``--only frozen`` run of 21:05 passed.

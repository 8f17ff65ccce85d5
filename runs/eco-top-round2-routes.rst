eco-top-round2-routes: the top ECO's second round with the global routes read from the guides
=============================================================================================

The top ECO's second round stopped on ``RSZ-0074`` in runs make-signoff-4 and make-signoff-5, and commit a1cd728
retried it with sizing and pin swaps alone. This record holds the diagnosis, the fix of commit 42a766e, and the
second round run again with the fix on a copy of make-signoff-5's top ECO build (its first-round database
``eco_round1.odb``, md5 3775aff7, the updated kit and the partition's ECO views), at 4 threads.

What the resizer stopped on
---------------------------

make-signoff-5's second round printed::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _13035_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver _13029_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_10279_/Y' and net '_06504_' at grid
    (1666800, 1825200): found route to 1 pins, expected 4

The net was not the point. ``_06504_`` has a wire, 20 guides, no dont-touch, and its driver (``_10279_``,
``sg13g2_nor2_2``) and four loads are placed standard cells, none on a partition or macro pin. One load,
``rebuffer4236/A``, lies in the driver's own 7.2 um grid cell. In make-signoff-4 the net was ``net1327``, whose
driver ``fanout1328/X`` also shares its grid cell with a load (``_13046_/A1``), by pin centre, in make-signoff-5's
first-round database. Every one of the 20,897 nets with two or more pins carries guides in that database, and in both frozen
databases (19,835 at the top, 22,679 in the partition).

``scripts/eco_top_round2_probe.tcl`` runs the round up to its setup repair on that database, with the resizer's
own debug output (``PROBE_DEBUG=1``). It reproduced the error in about a minute, and it printed the pin grid
points of each tree but no route segment at all::

    [DEBUG RSZ-repair_net] pin _10289_/A grid (2026800 1810800) layer 1
    [DEBUG RSZ-repair_net] pin _10297_/A grid (1839600 1796400) layer 1
    [DEBUG RSZ-repair_net] pin _10286_/A grid (2026800 1810800) layer 1
    [DEBUG RSZ-repair_net] pin rebuffer4236/A grid (1666800 1825200) layer 1
    [DEBUG RSZ-repair_net] pin _10279_/Y drvr grid (1666800 1825200) layer 1
    [DEBUG RSZ-groute_bnet] load rebuffer4236/A (1666.80, 1825.20) cap 0.003 slack 0.000 load sl 2.507
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_10279_/Y' and net '_06504_' ...

``write_global_route_segments`` wrote an empty file just before ``repair_timing``: the global router held no
route. The installed OpenROAD names itself 26Q2 and carries no source, so we read a recent public version of it
(the resizer's ``makeBufferedNetGroute``, the ``repair_timing`` command, the global router's ``startIncremental``,
``haveRoutes`` and ``loadGuidesFromDB``):

- ``repair_timing`` sets the parasitics source to detailed routing when the design is routed, and the resizer
  then builds each buffer tree by walking the global router's route of the net from the driver's grid point.
- ``global_route -start_incremental`` on a database with wires sets up the grid and the nets but reads no route;
  only ``haveRoutes`` reads the routes back from the guides.
- With no route the walk finds only the loads at the driver's own grid point. With none there the tree is
  empty and the resizer skips the net (``RSZ-0075``); with one there the count of loads differs and it stops
  (``RSZ-0074``).

So the error comes from the state of the session, not of the net. The trials of make-signoff-5 (dont-touch on
the net and its driver, placement estimates, a retry that kept buffer removal) left that state as it was.
make-signoff-5's logs show ``RSZ-0075`` in every round: 29 times in each partition round, twice in each top round.
Only the top's second round lost its warnings to the fix below (runs eco-port-routes and eco-top-routes hold the
others).

Fix
---

The probe read the guides with ``grt::have_routes`` at two points:

.. list-table::
   :header-rows: 1

   * - routes read
     - routes held before ``repair_timing``
     - ``repair_timing``
   * - never (the round as it was)
     - none (empty segment file)
     - ``RSZ-0074`` on ``_06504_`` after 2 ``RSZ-0075``
   * - before ``global_route -start_incremental``
     - 20,897 nets
     - completed: 2 buffers, 3 resized, 2 pin swaps; 1 ``RSZ-0075`` (``_13035_/Y``)
   * - after ``global_route -start_incremental``
     - 20,897 nets
     - completed: 2 buffers, 4 resized, 3 pin swaps; no ``RSZ-0075``

The route read after the incremental start left no warning, so commit 42a766e reads it there in every round of
both levels (``eco_load_routes`` in flow/lib/eco.tcl). Why the earlier read left one warning was not looked into.
With the routes read, the walk of ``_06504_`` runs from the driver on Metal3 to x 1839.6 um, then down to
``_10297_`` and east to ``_10289_`` and ``_10286_``, and reaches all four loads. Its guides hold the branch east
of x 1839.6 um twice and a Metal1-Metal2 stub in the next grid cell east of the driver; the walk is not upset by
either, and where they came from was not looked into.

The round stops when the router reads no route. ``ECO_FAULT=guides_missing`` removes one net's guides before
the read; on the same database it stopped as it must::

    ECO_FAULT guides_missing: net _00000_ has no guides
    METRIC eco_round2 nets_without_guides 1
    Error: eco.tcl, 79 ECO FAIL: the global router read no routes; 1 nets without guides: _00000_

The retry of commit a1cd728 is removed: an ``RSZ-0074`` now stops the ECO. The metric ``buffer_trees_failed``
counts the ``RSZ-0075`` lines of each repair.

Second round with the fix
-------------------------

``ECO_ROUND=2`` and then ``ECO_MEASURE=after`` of ``flow/fta_top/eco.tcl`` at commit 42a766e, on the copied
first-round database, as ``make eco-top`` runs them (683 s for the round).

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5 (retry of a1cd728)
     - eco-top-round2-routes (42a766e)
   * - ``RSZ-0074`` / ``RSZ-0075``
     - 1 / 2, then the retry
     - 0 / 0
   * - repair moves
     - 2 resized, 9 pin swaps (retry only)
     - 2 buffers, 4 resized, 3 pin swaps
   * - setup WNS at slow, the repair's own estimate
     - -0.001 ns
     - +0.018 ns
   * - nets routed again, antenna nets, router violations
     - 9, 0, 0
     - 13, 0, 0
   * - setup WNS / TNS at slow, extracted, updated rules (``eco_after``)
     - -0.129 / -0.247 ns
     - -0.111 / -0.132 ns
   * - hold WNS at fast / typical, extracted
     - +0.042 / +0.075 ns
     - +0.042 / +0.075 ns
   * - instances added, removed, resized against the frozen database
     - 2,126, 1,055, 9
     - 2,128, 1,055, 9
   * - cell area
     - 419,409 um2
     - 419,424 um2

Not run on this result: the finish views, the function check, the banned count and sign-off. The fix also
changes the first round of both levels, so those were run on whole ECO builds instead (below).

Runs eco-port-routes and eco-top-routes: both ECO builds with the fix
----------------------------------------------------------------------

Both levels' rounds run the route read, so both ECO builds were made again at commit 42a766e from make-signoff-5's
frozen databases and kit. Run eco-port-routes was ``make signoff-eco-port`` in a clone of the branch whose build
folder held copies of make-signoff-5's partition builds. It lay away from the lock, so ``lock`` reads N/A. Run
eco-top-routes was ``make -o build/eco/fta_port/8_final.odb signoff-eco-top`` in the worktree. It held
make-signoff-5's partition ECO views, which were built without the fix.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, make-signoff-5
     - partition, eco-port-routes
     - top, make-signoff-5
     - top, eco-top-routes
   * - ``RSZ-0075`` lines, round 1 / round 2
     - 29 / 29
     - 29 / 29 (same drivers)
     - 2 / 2, then ``RSZ-0074``
     - 2 / 0 (same round-1 drivers)
   * - flow setup WNS / TNS at slow after round 2, extracted
     - -0.087 / -0.337 ns
     - -0.080 / -0.373 ns
     - -0.129 / -0.247 ns
     - -0.081 / -0.081 ns
   * - the same without the scan enable paths
     - +0.010 ns
     - -0.038 ns
     - -0.129 ns
     - -0.081 ns
   * - flow hold WNS at fast
     - +0.080 ns
     - +0.081 ns
     - +0.042 ns
     - +0.045 ns
   * - instances added, removed, resized
     - 2,388, 919, 33
     - 2,396, 919, 34
     - 2,126, 1,055, 9
     - 2,124, 1,055, 9
   * - function check, proven points
     - all proven
     - 42,385 of 42,385
     - 38,023 of 38,023
     - 38,023 of 38,023
   * - sign-off
     - ``SIGNOFF PASS fta_port-eco: 32 passed``
     - ``SIGNOFF PASS fta_port-eco: 31 passed; not applicable: lock, rebuilt, levels``
     - ``SIGNOFF PASS fta_top-eco: 32 passed``
     - ``SIGNOFF PASS fta_top-eco: 32 passed; not applicable: rebuilt, faults``
   * - sign-off setup / hold slack
     - 0.06964 / 0.096358 ns
     - 0.081292 / 0.10266 ns
     - 0.44155 / 0.055004 ns
     - 0.46434 / 0.058411 ns

The fix changes the partition's ECO result. Its route read changes the repair of both rounds, although the same 29
``RSZ-0075`` lines remain. The flow's own setup figure without the scan enable paths went from +0.010 to -0.038 ns,
and sign-off's setup slack went from 0.06964 to 0.081292 ns. The top's ECO in eco-top-routes read the partition's
ECO views of make-signoff-5, not those of eco-port-routes, so no single build yet holds both levels with the fix.

make-signoff-1: make signoff from a clean clone
===============================================

``make signoff`` in a fresh ``git clone`` of commit ff7df75 on the build machine's scratch disk (build/ a plain
folder there, empty at the start), with ``PYTHON_EXE`` naming the Python that has the klayout module, at nice 5
beside run top-route-5. It started at 07:13:25Z and ended at 09:08:51Z. Each step is one ``make`` target; a failed step is listed and the chain goes on.
The list, as the target wrote it to build/signoff_steps.txt::

    # make signoff from ff7df75, started 2026-12-21T07:13:25Z
    FAIL signoff-port 1446 s
    PASS antenna-strict-port 410 s
    PASS views-port 0 s
    FAIL finish-top 872 s
    FAIL signoff-top 334 s
    FAIL antenna-strict-top 0 s
    FAIL flat-timing 1 s
    PASS measure-clock-port 43 s
    PASS measure-channels 1 s
    PASS hold-buffers 3 s
    FAIL ir-sum 0 s
    PASS dft-checks 651 s
    PASS signoff-eco-port 3163 s
    FAIL signoff-eco-top 1 s
    FAIL handoff 1 s
    # ended 2026-12-21T09:08:51Z, 8 of 15 steps failed

What each failure was:

- ``signoff-port``: ``SIGNOFF ERROR: build/flow/fta_port/signoff holds files that signoff did not write``. An
  earlier clone at the same path had been stopped and deleted, and its sign-off process wrote its last report
  into the new clone's folder before it ended. That folder was emptied and ``make signoff-port`` run again
  alone in the same clone: ``SIGNOFF PASS fta_port: 29 passed``, with the figures of run port-route-4 (setup
  +0.053769 ns, hold +0.085954 ns, 13,155 synthesised cells, 475,840 um2). The partition's rebuild from a clean
  checkout is bit for bit the one of run port-route-4: its DEF and its four views have the same md5 sums.
- ``finish-top``: the top's global route overflowed by 27 and the stage stopped, as it must. Run top-route-5
  routed the same commit's inputs (the same synthesised netlist, floorplan and grid, md5 for md5) with 0
  overflow. The two placements differ: 17,464 cells and +0.300 ns here, 17,462 cells and +0.297 ns there. The
  top's placement stage does not repeat exactly at 4 threads, and the global route's margin is thin enough for
  that to decide it.
- ``signoff-top``, ``antenna-strict-top``, ``flat-timing``, ``ir-sum``, ``signoff-eco-top``, ``handoff``: each
  needs the top's final database or its sign-off, which the stopped global route left out.

What passed:

- The strict antenna check of the partition's GDS (0 nets over 200), the partition's clock figures, the
  channel widths, the hold-buffer shares, the scan flush and four-state checks of both levels' netlists.
- ``signoff-eco-port``: the partition's ECO build under the updated kit from the clean rebuild, then its whole
  sign-off: ``SIGNOFF PASS fta_port-eco: 31 passed``.

The clone was moved forward twice during its later steps (to 06ac23f at about 08:45 and to 3116dbd at about
09:05), after its top had stopped at the global route (07:58). The only files that changed were
flow/fta_top/repair.tcl and the record of run top-route-5; no step that ran after the moves read either.

Correction from run top-route-6
-------------------------------

The cause given above for ``finish-top``, that the top's placement does not repeat at 4 threads, is not
borne out. In run top-route-6 the placement stage ran three times on one floorplan, twice at 4 threads and
once at 1 thread, and wrote the same database three times, md5 for md5, with every cell at the same place.
On the partition's abstract, the old floorplan placed 17,464 cells at +0.300 ns there, the figures of this
clone, not those of run top-route-5 (17,462 cells, +0.297 ns, on the partition's final views). The cause was
found in run make-signoff-2: ``make signoff`` exported its own choice of the partition's views, the abstract,
before ``views-port`` had taken the copy of the final views, and every sub-make inherited it. This clone's top
was built on the abstract, and so its global route differed from run top-route-5's.

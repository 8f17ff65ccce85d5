port-split-1: the clock fanout split in the partition's clock-tree stage
========================================================================

The partition's clock tree and global route of commit b23c5a1 on a copy of run make-signoff-5's partition build
(its ``5_place.odb``), on 4 threads where make-signoff-5 used 8::

    make PORT_OPENROAD="FLOW_BUILD_DIR=build/flow/fta_port openroad -no_init -threads 4 -exit" \
      cts-port global-route-port

Cause and change
----------------

The tree builder can leave a clock net over the kit's fanout of 8. The tree of run port-cts-1 gave two nets of
``u_regs.gated_clk`` 16 loads each, and the global route stage split them (4 buffers, run port-route-2). The split
then came after the clock-tree stage had measured the tree and repaired setup and hold, so those figures did not
count the new buffers. Commit b23c5a1 moves the split, unchanged, into the clock-tree stage, between
``clock_tree_synthesis`` and the stage's timing repair; the global route stage no longer splits.

The change is kept to the move. The tree of run make-signoff-5 has no clock net over 8 loads (its largest
fanout at ``6_cts`` is 8, and its global route stage printed ``clock_buffers_added 0``), so on that placement
the split adds nothing, and the databases were expected to come out the same.

Results
-------

The stage printed::

    METRIC 6_cts clock_buffers_added 0
    METRIC 6_cts setup_wns_ns -0.012
    METRIC 6_cts hold_wns_fast_ns 0.050
    METRIC 7_1_global_route setup_wns_ns 0.002
    METRIC 7_1_global_route hold_wns_fast_ns 0.117

``6_cts.odb`` and ``7_1_global_route.odb`` are byte-identical to make-signoff-5's (``cmp``), and every metric
of both stages is the same apart from the runtime and the new ``clock_buffers_added`` line, which moved from
one stage to the other.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-5
     - port-split-1
   * - clock buffers added by the split
     - 0 (at global route)
     - 0 (in the clock-tree stage)
   * - insertion at slow, mean (``scripts/measure_clock.tcl`` on ``6_cts``)
     - 2.150 to 2.521 ns, 2.349 ns
     - 2.150 to 2.521 ns, 2.349 ns
   * - skew over the 4,169 registers at slow, typical, fast
     - 0.371, 0.265, 0.219 ns
     - 0.371, 0.265, 0.219 ns
   * - least SRAM lead over its bank at slow
     - 1.424 ns (bank 1)
     - 1.424 ns (bank 1)
   * - hold buffers, clock-tree stage and global route stage
     - 450 and 720
     - 450 and 720
   * - setup at the clock-tree stage (WNS, TNS)
     - -0.012 ns, -0.224 ns
     - -0.012 ns, -0.224 ns
   * - setup and hold at global route
     - +0.002 ns, +0.117 ns at fast
     - +0.002 ns, +0.117 ns at fast
   * - global route overflow, usage
     - 0, 27.94%
     - 0, 27.94%
   * - runtime, clock tree and global route
     - 114 s and 280 s (8 threads)
     - 130 s and 274 s (4 threads)

Not run
-------

The run stops at global route. Detailed routing, the limit stage, the final views and sign-off of this commit
were not run; their inputs are the same databases as make-signoff-5's, but make reruns them because
``route.tcl`` and ``route_procs.tcl`` changed. No tree with a net over 8 loads was built here, so the split
itself did not act in this run; its code is the one that split the two nets of run port-route-2.

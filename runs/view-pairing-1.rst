Run view-pairing-1: the boundary comparison pairs each view with the netlist it reads
=====================================================================================

In run views-7 a first ``make view-boundary-faults`` was given the ECO build's views and its results folder, but
not the netlists. It read the frozen netlists and SPEFs, the defaults, against the ECO views and reported 20 false
hold misses, up to 64.2 ps. Nothing in the target checked that the netlists belonged to the views.

The check
---------

``make view-boundary`` now pairs each level's view with the netlist and SPEF named before any timing
(scripts/view_pairing.tcl, one OpenSTA session a level and a corner). write_timing_model gives every input pin
of a view the load of its net in the session that wrote it: pin capacitances and extracted wire. The pairing
links the netlist named alone (the top with the partition's view in its four instances, as the top's view was
written), reads the SPEF, and computes the same load for every input pin. Every pin must agree within 0.06 fF
(the view's 4-decimal rounding in pF is 0.05 fF), and the view's pins and the netlist's ports must match, less
the supply pins that the database has and the netlist has not. A SPEF that prints a warning when read fails the
pairing. The session writes a record with the md5 of the view, netlist and SPEF, the netlist's instance count
and a hash of its instance names and masters, and the verdict.

Every step of scripts/view_boundary.tcl (rank, flat, view, hier) then requires both levels' records of its
corner in its results folder. Each view, netlist and SPEF that its settings name must be, by md5, the file that a
passing record names, or the step prints ``BOUNDARY FAIL`` and times nothing. ``make view-boundary-faults``
pairs its own files too (the planted view's loads are the original's), requires that the flat results it copies
were made from the same netlists and SPEFs, and plants a second fault: the other build's views
(``VIEW_BOUNDARY_OTHER_VIEWS``, the ECO's for frozen netlists and the reverse) with the netlists named. Their
pairing must fail at both levels and the hier step must refuse them.

Inputs and sessions
-------------------

Release 1.1's build of run make-signoff-10 (commit 698befb), read-only: its frozen and ECO hand-off views (written
by its ``handoff`` step), final netlists and SPEFs. Release 1.0 rebuilt at 71a5845 in run views-8, read-only: its
frozen views, netlists and SPEFs at slow and fast. The make variables ``VIEW_BOUNDARY_VIEWS``,
``VIEW_BOUNDARY_TOP`` and ``VIEW_BOUNDARY_PORT`` named those folders, and every output went to this worktree's
build folder. The runs took place on 2026-12-24 from 03:10 to 03:48 UTC, on 4 threads, at most two sessions at
once, with the scripts of commit fc95454 (the frozen build's runs used the working tree just before that commit,
with the same content). Typical views were not paired.

Pairings that hold
------------------

.. list-table:: Pairing of each build's views with its own netlists, run view-pairing-1
   :header-rows: 1

   * - build
     - level
     - instances
     - input pins compared
     - over 0.06 fF
   * - 1.1 frozen
     - ``fta_port``
     - 19,687
     - 187 at slow, 187 at fast
     - 0, 0
   * - 1.1 frozen
     - ``fta_top``
     - 19,226
     - 348, 348
     - 0, 0
   * - 1.1 ECO
     - ``fta_port``
     - 21,108
     - 187, 187
     - 0, 0
   * - 1.1 ECO
     - ``fta_top``
     - 20,311
     - 348, 348
     - 0, 0
   * - 1.0 rebuilt
     - ``fta_port``
     - 22,432
     - 187, 187
     - 0, 0
   * - 1.0 rebuilt
     - ``fta_top``
     - 19,576
     - 348, 348
     - 0, 0

The worst difference of a paired pin was 0.05 fF, the rounding. With the pairings passing, ``make view-boundary``
gave the figures of runs views-6 (frozen: 24.6 ps on the top's inputs, 24.9 ps into the partitions at slow,
hold within 10.3 ps) and views-7 (ECO: 27.6, 26.5 and 12.0 ps) again, to the 0.1 ps, and exits 2 on the same
paths over the tolerance.

The pairing of run views-7
--------------------------

``make view-boundary-faults`` with the ECO views and their results folder, and the frozen netlists and SPEFs
(what views-7's first fault run read) fails before it times anything (the build folder's path is left out)::

  PAIRING fast fta_port clk: view 0.1480 pF, netlist and SPEF 0.136140 pF
  PAIRING FAIL: fast fta_port build/view_boundary_fault/fta_port_fast.lib on flow/fta_port/8_final.v: 168 of 187 input pins' loads differ from the view by more than 0.06 fF and 0 pins are unmatched, so the view was not written from this netlist and SPEF (record build/view_boundary_fault/pairing_fta_port_fast.txt)
  PAIRING FAIL: fast fta_top views/eco/fta_top_fast.lib on flow/fta_top/6_final.v: 340 of 348 input pins' loads differ from the view by more than 0.06 fF and 0 pins are unmatched, so the view was not written from this netlist and SPEF (record build/view_boundary_fault/pairing_fta_top_fast.txt)
  VIEW_BOUNDARY_FAULT: the views in views/eco were not written from flow/fta_top/6_final and flow/fta_port/8_final, so nothing is compared

It exits 2. ``make view-boundary`` on the same pairing stops the same way at slow (168 of 187 and 343 of 348
pins), and a step run alone on a record of other files refuses::

  BOUNDARY FAIL: PARTITION_LIB views/eco/fta_port_fast.lib is not the view that build/view_boundary/pairing_fta_port_fast.txt paired

Planted faults
--------------

``make view-boundary-faults`` on each build with its own netlists, both faults caught:

.. list-table:: Planted faults, run view-pairing-1
   :header-rows: 1

   * - build
     - hold checks 40 ps lower (optimism found)
     - other build's views: input pins over 0.06 fF
     - hier step on them
   * - 1.1 frozen
     - ``u_port1/rx_tdata[61]`` 33.5 ps, ``u_port2/rx_tdata[61]`` 34.5 ps, OVER
     - ``fta_port`` 168 of 187, ``fta_top`` 340 of 348 (ECO views)
     - refused
   * - 1.1 ECO
     - ``u_port0/rx_tdata[23]`` 33.4 ps, OVER
     - ``fta_port`` 168 of 187, ``fta_top`` 343 of 348 (frozen views)
     - refused

The refusal reads ``BOUNDARY FAIL: fta_port's view and netlist at fast are not a pair
(build/view_boundary_fault/other/pairing_fta_port_fast.txt), so nothing is compared``.

Limits
------

* The check rests on write_timing_model's rule that an input pin's capacitance is its net's load. A writer that
  gave a pin another capacitance would fail its own pairing on that pin.
* Two builds whose input nets carry the same loads to 0.06 fF would pair with each other's views. The frozen
  and ECO builds differ on 168 of 187 partition pins and 340 to 343 of 348 top pins, since the ECO raises
  Metal2 to Metal5 capacitance by 12%. The instance count and hash are recorded but not compared, since the view
  holds no netlist fingerprint of its own.
* The check needs a routed build, so CI does not run it.

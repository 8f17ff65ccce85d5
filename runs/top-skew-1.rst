Run top-skew-1: the top's cross-band setup miss, traced and repaired by useful skew and a net split
===================================================================================================

Run top-skew-1 rebuilds run gated-build-1's third pass to find why its top missed setup, then runs the top's
repair stage again with two additions. It ran 2026-12-24 from 21:26 to 23:45 UTC in one build folder, on 15
cores at the pinned thread counts.

Rebuild of the third pass
-------------------------

``make signoff`` at commit 7b5e560 from an empty build. The flow's inputs are those of commit dd3387e, so the
run repeats gated-build-1's third pass: ``fta_port`` signs off with the same figures (cell area 448,230 um2,
power 16.408 mW; its ``record`` check fails, since this run did not record), and the top's repair stage ends as
that pass did, with setup -0.119 ns at slow and 2 pins over 1.0 ns.

The path, read on the routed database ``5_route.odb`` with the repair stage's first extraction at slow:

- ``u_evcnt.u_bank1.read_ack`` to ``u_cfg_agent.u_serve.data[27]``: slack -0.511 ns before the repair.
- The launch register stands at the band's east end beside the counter SRAMs (x 1,725 um); the capture register
  at its west end (x 85 um). The path runs east to west across the band and back: ``_10648_`` at x 2,207 um,
  six ``sg13g2_buf_2`` repeaters to ``_10649_`` at x 967 um, then four more to the capture's multiplexer. Its
  wire and repeaters take about 3.1 ns of the 7.9 ns data path.
- The launch clock arrives 3.584 ns after the clock edge (late, at the end of a nine-buffer branch of the free
  tree at the band's east end); the capture clock 2.899 ns (early, with the 5% derate). The skew costs the path
  0.685 ns less the 0.141 ns of common path.
- Clock arrival at slow (late) over the top's 3,880 registers: 0.760 ns on ``samp_clk``; 2.746 to 3.799 ns on
  ``clk``, mean 3.194 ns. The request's data registers lie at 3.185 to 3.230 ns.

The repair stage sizes cells and swaps pins only. Round 1 took the path to -0.048 ns on its estimates and its
route gave it back; after round 2 the stage's own extraction read -0.119 ns, sign-off's figure. After sizing,
the resized nets are estimated from placement, and on this 2.1 mm path the estimates read the path as met.

The 2 pins over 1.0 ns, both on one net: ``ev_duplicate[6]$_DFF_PN0_/D`` and ``antenna_gate_392/A``, 1.11 ns
at slow. ``u_port0``'s output pin drives that net across ``u_port1`` on TopMetal1, where no cell can stand, and a
partition's pin cannot be resized, so ``repair_design`` left it.

The repairs (commits ed284e3 and 135bf84)
-----------------------------------------

1. Useful skew (flow/fta_top/useful_skew.tcl), in each repair round before the sizing, on the extracted wires:
   a register that captures a path short of the 0.10 ns margin gets one ``sg13g2_buf_2`` in front of its clock
   pin at a time, up to four, while its own outgoing setup slack and its incoming hold slack at every corner keep
   their margins (0.10 ns and 0.05 ns) after the buffer. A buffer that costs more than the estimate is taken out
   again.
2. Limit repair (eco/limit_repair.tcl, shared with the ECO): after ``repair_design``, each driver still over the
   flow's limits takes the next stronger cell of its family; a net whose driver is a partition's pin, or already
   its family's strongest cell, is split by a buffer placed outside the macros on the way from the driver to its
   far loads, searched from the middle toward the driver first. This is also the ECO's answer to run
   gated-build-1's ``ECO LIMITS FAIL: no allowed cell stronger than sg13g2_buf_16``.

The repair stage of commit 135bf84 on the same routed database (``make finish-top``, ``5_repair`` metrics):

- Round 1: 34 skew buffers, on 17 registers (``u_cfg_agent.u_serve.data[27]`` and ``[28]`` two each, stopped
  by their hold at fast; ``cfg_tx_tdata`` and ``u_evcnt.u_bank1.candidate`` registers the rest), each 0.099 to
  0.114 ns later at slow; setup -0.048 ns after the round's route and extraction, 15 pins over the flow's limits.
- Round 2: 2 skew buffers; the limit repair sized ``wire2606`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` and split
  its net ``net2603`` with a new ``sg13g2_buf_16``; setup +0.102 ns, hold +0.051 ns, 0 pins over the flow's
  limits.
- The stage ends with 242 hold cells, 0.96% of the top's cell area.

The useful skew reads clock arrival per register, so the clock tree's own spread over the band (1.05 ns at
slow) stays as it was; the skew buffers add to it where they stand.

Sign-off of that top
--------------------

``make signoff-top`` on that database (``signoff run signoff/fta_top.toml``, commit 135bf84, with the shift
constraints of commit 499ef31, which leave ``scan_en`` free in ``shift``): ``SIGNOFF FAIL fta_top: 27 passed;
failed: routing, lvs, levels, record``.

- ``slack`` passes: setup +0.10237 ns and hold +0.050766 ns (func and shift, all corners); the cross-band path
  that missed by 0.119 ns in gated-build-1's third pass is met.
- In ``shift`` the paths from ``scan_en`` are now timed: the worst at slow runs from ``scan_en`` to the test
  enable of ``u_evcnt.u_bank0.u_answer_gate`` with +20.808 ns of slack against its 12.0 ns budget at 40 ns
  (arrival 21.062 ns, required 41.870 ns). The shift mode's worst setup slack is +7.577 ns at slow and its worst
  hold +0.050766 ns at fast.
- ``routing`` and ``lvs`` fail on 6 TopMetal1 shorts over ``u_port2``: ``partition_clk_upper`` with ``u_port2``'s
  VDD and VSS straps at x 1,287.52 and 1,297.52 um, and the nets of ``u_port3``'s ``reg_wdata[5]`` to ``[7]`` with
  each other at x 1,061.08 um. The repair's round 2 had rerouted 497 nets and ended with 16 router markers.
  The split of ``net2603`` (``u_port3``'s ``tg_remain[6]``, driven from the band across ``u_port2``) had put its
  buffer at the loads' end of that wire, and the legaliser had moved it 500 um along the channel between
  ``u_port2`` and ``u_port3``. Commit 221b813 splits a net only on its driver's half and gives the repair a
  third round while the router's markers remain.
- ``levels`` and ``record`` fail as this run neither signed off the partition again nor recorded.

The top ECO on that database (``make eco-top``) stopped in its third round on ``RSZ-0074`` (``found route to 3
pins, expected 4`` on ``net1407``), in repair_timing's walk of the global routes. The centre of the load
``fanout1407/A`` lies at y 2,081.10 um, 0.30 um above the grid cell of its Metal1 pin guide. A retry with that
net dont-touch stopped the same way five times. With commit 0c8e9ba each such pin gets guides in its own cell
before the routes are read (flow/fta_top/pin_guides.tcl): on the same second-round database that added guides for
1,089 pins (43 pins had no pin guide in a next cell and were left), and the third round's repair ran through,
setup +0.133 ns and hold +0.049 ns at fast on its estimates.

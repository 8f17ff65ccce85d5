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

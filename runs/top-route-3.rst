top-route-3: the top's detailed route with Metal2 and Metal4 closed over the counter SRAMs
===========================================================================================

``make finish-top`` on the global route of commit e6338ec (overflow 0; runs/top-route-2.rst, Fix), 8 threads.

The router's faults by iteration: 10,917, 3,120, 2,497, 321, then 192 from the 6th to the 10th and 175 at the
12th, at 1 to 5 minutes an iteration. It was stopped after 33 minutes and 12 iterations, as it was not
converging; no routed database of the top exists.

A separate detailed route of the same database, stopped after iteration 4 so that it wrote its report
(a scratch script outside the repository, not part of the flow), left 203 faults; 189 of them lie over the upper counter
SRAM (x = 1,900 to 2,100 um, y = 2,000 to 2,130 um):

.. list-table::
   :header-rows: 1

   * - fault
     - over the upper SRAM
     - elsewhere
   * - TopMetal1 short / spacing
     - 86 / 26
     - 0
   * - Metal4 short (54 of them with the new obstruction)
     - 59
     - 0
   * - Metal5 short / spacing
     - 16 / 1
     - 2 / 0
   * - Metal2 and Metal3
     - 0
     - 12

The nets are the SRAM's own (``u_evcnt.u_bank1.sram_dout``) and the nets of the buffers around it: they leave
the SRAM's pin edge, which faces the channel between the two SRAMs, and climb over the SRAM to registers placed
between it and ``u_port2``. Over the SRAM only Metal5 and TopMetal1 are open to them, and both carry the top's
grid for the SRAM (Metal5 straps every 20.16 um, TopMetal1 straps every 25.2 um, 2.2 um wide), so the router
shorts into the straps and into the Metal4 obstruction at the via stacks.

What the next pass needs, from these runs:

1. The counter logic that reads an SRAM placed on its pin side, in the channel between the SRAMs, so that no
   SRAM net climbs over an SRAM; or the SRAM's grid reduced to the straps that cross its supply pins.
2. The partition's north pins kept out of the SRAMs' shadow (x from 1,738 um of the partition's edge), which
   would leave no crossing net over an SRAM at all. This moves the partition's pins again and needs its back end
   and sign-off once more.

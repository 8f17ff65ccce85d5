Integration notes
=================

Cuckfield-FTA is delivered as the hardened, routed top ``fta_top`` with its four port partitions (``u_port0`` to
``u_port3``, each an ``fta_port``) and two counter SRAMs inside. These notes give what chip integration needs beyond
the ports and registers of *Interface of Cuckfield-FTA*. Every figure is from run make-signoff-13 (``make signoff``
at commit d3a2011 from an empty build) unless it names another run. Its final databases are the partition's
``8_final.odb`` (md5 33015110) and the top's ``6_final.odb`` (md5 4f6d718e), and their ECO builds' (md5 ca614f64 and
d9a6bb2b). Figures that the project's scripts measured on those databases name run integration-figures-4. The
tables marked as generated are written by ``make docs-tables`` from that run's databases and reports, and name it.

Views
-----

``make handoff`` collects the views of both levels from both builds into build/handoff:

.. list-table::
   :header-rows: 1

   * - folder
     - views of each level (``fta_top``, ``fta_port``)
   * - ``eco/``
     - the ECO build under the updated kit: GDS, Verilog netlist, LEF abstract, Liberty views at
       slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, one SPEF a corner, the ``func`` and ``shift`` SDC,
       the same SDC as plain SDC at each corner, and the md5 of the database they came from
   * - ``frozen/``
     - the same views of the frozen build, on the kit as installed

Its manifest lists each file with its size, its md5 and the md5 of the database that it came from. In run
make-signoff-13 it holds 68 files of 502,014,071 bytes.

The ECO build's views are the ones for the chip. The updated kit bans five cells, and the frozen build holds 950 of
them in each partition and 1,020 in the top's own logic (counted by each ECO step on the frozen database before it
changes anything). The ECO build holds none, and its SPEFs carry the 12% higher
capacitance of Metal2 to Metal5. The frozen views stay for comparison: they are the design that the RTL
freeze rebuilds, and the ECO build's sign-off judges its changes against them.

* ``fta_top.gds`` is complete: the partitions' GDS, the SRAMs' and the standard cells' layouts are merged into it.
  The chip needs no other layout of the block.
* ``fta_top.v`` instantiates ``fta_port`` four times. Chip timing reads either the top's Liberty view alone, or the
  top's netlist and SPEF with the partition's netlist and SPEF (or its Liberty view) below it.
* The Liberty views are written for the hand-off by flow/handoff/write_liberty.tcl (``make views-handoff``),
  one session a corner, from the level's final database and SPEF. Every setup and hold check is a table over
  the clock pin's slew (0 to 0.5 ns) and the data pin's slew (0 to 1.0 ns), with the SDC's 5% derates inside,
  since the chip derates no check. Every clock-to-output arc and its output slew is a table over the clock
  pin's slew and the load outside the pin, without derates, since the chip derates an arc as it derates any
  cell. Those outputs have zero pin capacitance, as the level's own wire is inside the arc. The chip reads the
  views with propagated clocks and its own derates, and its tree's slew at the clock pins selects the row. The
  partition's views that the top's own build read (build/flow/fta_port) are the flow's, timed from a step at
  ``clk`` with the late derate inside the arcs, and are not handed over.
* ``fta_top.lef`` blocks Metal1 to TopMetal2 over the whole die, so the chip routes nothing across the block. Its
  signal pins are on Metal3 and its supply pins are the TopMetal2 straps below. The frozen and ECO builds' abstracts
  are the same file (md5 f86f09ec for the top and 434123f9 for the partition).
* ``fta_port.func.sdc`` and ``fta_port.shift.sdc`` (and the top's) are the project's constraints. They take the
  port budgets' reference from sign-off's SDC library (``at_mean_arrival``, see Clocks), which picks the register
  nearest the mean clock arrival, and give its clock pin as ``-reference_pin``. The chip reads the plain files
  instead, one for each mode and corner (``fta_port.func.slow.sdc`` and so on), which need no library. In each,
  the reference pin's clock arrival at that corner is written into every port delay. It is added to an input
  delay and taken from an output delay, the late arrival for ``-max`` and the early one for ``-min``, since
  OpenSTA times a reference pin that way. The files end by propagating the clocks, and each file's head names its
  generator (scripts/handoff_sdc_write.tcl), the build, run, commit and database.
* The arrival is read on the level's hand-off netlist and that corner's SPEF, with the cells' Liberty that the flow
  and sign-off read (the platform's copy). Sign-off extracts its own SPEF, so its reference arrival can differ
  from the plain file's by the difference between the two extractions. A chip that times the block on other
  parasitics should write the files again from those.
* ``make handoff`` reads each plain file back on the same netlist and SPEF and compares it with the project's SDC,
  for setup at slow and hold at fast in both modes. The ten worst paths, the ten worst from inputs, the ten worst to
  outputs and the worst slack through each port must agree within 1 ps, or the target fails (tables in
  build/handoff/sdc_check). All 16 checks, of both levels in both builds, agreed within 0.06 ps. A reference moved
  by 5 ps, and the ``iq_*`` output delay alone moved by 5 ps, both failed in run handoff-sdc-1 (``make
  handoff-sdc-faults``, on the frozen partition).

The hand-off Liberty views are held to flat timing on each class's ten worst boundary paths, setup at slow and hold
at fast, within 12.5 ps of optimism (``make view-boundary``; the tolerance is derived in *Timing correlation
between the flow, sign-off and flat timing*, section Tolerance). ``make view-boundary`` ran on both builds' views of
run make-signoff-13 (501 s and 508 s, runs/excerpts/make-signoff-13/view_boundary.txt and view_boundary_eco.txt).
Every hold path at fast and every output path at slow is within the tolerance. Setup at slow on inputs whose paths
end in a partition is not: 9 of the top view's 10 worst input paths (``scan_in[*]``) and 7 of the partition view's
10 worst (``tg_next_tag[*]`` and ``rst_n``) are over it in each build, so ``make view-boundary`` fails on them. A
chip that times the block from these views adds the guard bands below to the setup checks named, and the 12.5 ps
tolerance to every other check. Typical was not compared; the slow figures serve for it.

.. list-table:: Guard bands of the Liberty views, make view-boundary on run make-signoff-13's views
   :header-rows: 1

   * - view
     - corner, check
     - port group
     - worst optimism, frozen / ECO
     - guard band
   * - ``fta_port``
     - slow, setup
     - inputs (``tg_next_tag[*]`` the worst)
     - 20.7 ps / 27.5 ps
     - 28 ps
   * - ``fta_port``
     - slow, setup
     - outputs
     - pessimistic by 9.0 ps / 18.1 ps or more
     - none
   * - ``fta_port``
     - fast, hold
     - inputs and outputs
     - 7.4 ps / 8.7 ps
     - none beyond the tolerance
   * - ``fta_top``
     - slow, setup
     - inputs whose paths end in a partition (``scan_in[*]``, ``rx{p}_*``)
     - 22.0 ps on ``scan_in[8]`` / 30.1 ps on ``scan_in[9]``
     - 31 ps
   * - ``fta_top``
     - slow, setup
     - outputs
     - pessimistic by 13.3 ps / 23.2 ps or more
     - none
   * - ``fta_top``
     - fast, hold
     - inputs and outputs
     - 9.7 ps / 10.5 ps
     - none beyond the tolerance

The guard band is the worst optimism of either build, rounded up to the next ps. The ten worst top inputs at slow
are ``rst_n`` (within the tolerance) and nine ``scan_in`` bits in both builds. No ``rx{p}_*`` path is among them: the
band is given to them as paths of the same kind, not from a measurement of their own. The partition's ``rst_n`` paths
are over the tolerance in one partition of each build (15.7 ps and 23.0 ps) and are covered by the partition's band.
The views lump the partition's clock net into its ``clk`` pin. At slow they put the top's clock at the partitions'
``clk`` pins 14.7 to 15.3 ps later than flat timing in the frozen build and 17.8 to 18.9 ps later in the ECO build
(flat timing read at the first load inside each partition), which makes setup into the partitions optimistic by as
much. The rest of the optimism was not traced. A clock input buffer at the partition's ``clk`` pin would leave the
pin only that buffer's input to lump; the partition does not have one.

Pins
----

Every signal pin is on Metal3, on the die's west and east edges. The north and south edges have none. ``rx{p}``
pins lie beside partition *p*'s ingress and ``iq{p}`` pins beside its egress. Clocks, reset, the epoch inputs,
``cfg_tx_*`` and scan lie on the west edge beside the shared band.

.. include:: generated/fta_top_pins.rst

Supplies
--------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps across the whole die. The top joins the partitions' TopMetal1
supply pins up to them, and the counter SRAMs through TopMetal1 straps over each SRAM.

.. include:: generated/fta_top_supplies.rst

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add. Each partition has
1.5% from its TopMetal1 pins down, and the top has the other 1.5%, from the feed points down to those pins.

.. list-table:: Static IR drop, run make-signoff-13
   :header-rows: 1

   * - rail
     - partition
     - top
     - sum
     - limit
   * - ``VDD``
     - 0.047%
     - 0.107%
     - 0.154%
     - 3%
   * - ``VSS``
     - 0.072%
     - 0.156%
     - 0.228%
     - 3%

Each level's figure is its sign-off ``ir`` check, and the sum is scripts/sum_ir_drop.py (``make ir-sum``) on the
two sign-off reports.

The top's analysis feeds the straps from a flip-chip bump array of 200 um pitch, ``VDD`` and ``VSS`` alternating in
a checkerboard, each bump on the nearest TopMetal2 strap of its net at the bump's x. That gives 105 ``VDD`` and 104
``VSS`` feed points, held as ideal sources (the sign-off configuration's ``[power]`` table, printed by
scripts/top_feed_points.tcl from the top's grid). On the grid and the final database of run make-signoff-13 the
script gives the same count, but one ``VSS`` bump, at x 1914.80 um, lands on a strap piece at y 1786.00 um in place
of the configuration's strap at 1761.48 um (run integration-figures-4). The drop in the chip's own supply network up
to those points is in neither figure, and is the chip's to budget. A chip that feeds the straps another way, for
example from the die edges only, must run the top's IR analysis again with its own feed points.

Clocks
------

``clk`` runs at 117.5 MHz (8.51 ns) from the system PLL. ``samp_clk`` runs at 30.72 MHz (32.55 ns) and is
asynchronous to it. It clocks only the time grid's sample counter and epoch capture. In scan shift both run at
25 MHz (40 ns). The block keeps its own clock trees, and the partitions' trees hang below the top's.

.. include:: generated/clocks.rst

Every port budget counts from the mean clock arrival at the block's registers (``at_mean_arrival``), not from the
clock pin. Sign-off's mean arrival of ``clk`` in ``func`` at slow is 3.284 ns after the pin (the top's sign-off
figure ``clock_arrival_clk_func_slow_1p08V_125C_ns``, in the first table above). An input budget of 3.4 ns therefore
means that the data, launched by a chip register clocked at that mean arrival, reaches the block's pin within 3.4 ns
of that edge. An output budget of 4.6 ns means that the chip's register, clocked at that mean arrival, needs the
data 4.6 ns before its edge. Minimum delays are 0.0 ns against the same reference. The chip meets the budgets when
its clock reaches the MAC's and the modulator's registers at the block's mean arrival. A chip tree that clocks them
*d* ns later takes *d* ns from every input budget and gives it to every output budget, and the reverse for earlier,
with the hold margins moving the other way.

Each Liberty view gives every clock port a min and max clock tree path: the earliest and latest arrival at the clock
pins of the flip-flops that the port clocks, measured in the session that writes the view, on the build's extracted
wires with propagated clocks. Each arrival is taken midway between early and late, which with the SDC's even derates
is the arrival without derates. The path starts from a step at the clock pin, as the views' arcs do, so a chip
driver with a slow edge adds its own delay. The SDC's ``sg13g2_buf_2`` driving cell adds 0.42 ns at slow: the
partition's clock measure (scripts/measure_clock.tcl), which keeps that driving cell, gives 2.258 to 2.952 ns, and
the partition's view from the flow's finish stage 1.841 to 2.535 ns. In the final top the partition clock pins see a
rising slew of 0.1844 to 0.1995 ns at slow (scripts/measure_partition_clock_slew.tcl), which makes the flip-flops'
clock 0.086 to 0.101 ns later than the clock tree paths give (scripts/measure_clock_slew_delay.tcl on the
partition's final database and slow SPEF, late arrivals). Both scripts ran in run integration-figures-4. The views'
checks and arcs take that slew from their tables, but the clock tree paths do not: in the top's view the partitions'
flip-flops count that much early. The SRAMs' clock pins sit on an early branch of their own and are left out. In the
top's view the partitions' flip-flops count through the partition view's clock tree paths. ``make handoff`` times
each hand-off netlist, SPEF and ``func`` SDC again and fails when a view's clock tree path differs from that build's
insertion by more than 10 ps. The views must be read with propagated clocks. With an ideal clock, OpenSTA puts the
view's registers at zero and so its clock pin one clock tree path early: on the placed top's view of run top-view-1
that moved the checks by about 3.0 ns and the clock-to-output arcs by about 4.2 ns.

The partition's view, written by the flow's finish stage from its final database, gives ``clk`` the clock tree
paths in the second table above (rising edge), over its 4,222 flip-flops: 1.841 / 2.535 ns at slow.
write_timing_model's own min was 0.236 ns at slow, the arrival at the SRAMs' clock pins (0.236 to 0.247 ns).
The top's hand-off view of the frozen build gives the paths in the first table (rising edge): ``clk`` 2.579 /
3.742 ns at slow, over 3,853 flip-flops and the four partitions, and ``samp_clk`` 0.794 / 0.812 ns over 62
flip-flops. ``make handoff`` found the clock tree paths of every hand-off view within 0.00001 ns of its build's
insertion. The top's own clock measure (scripts/measure_clock_top.tcl) adds the partition view's max clock tree
path to the arrival at the partition's pin. The balance that it reports is therefore taken against the
partition's latest flip-flop, 0.343 ns after their mean at slow (scripts/measure_clock.tcl: 2.952 ns against a
mean of 2.609 ns).

.. list-table:: Port budgets in ``func``, from the mean clock arrival
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
     - note
   * - ``rx{p}_tdata``, ``rx{p}_tkeep``, ``rx{p}_tvalid``, ``rx{p}_tlast``; ``rx{p}_tready``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - the MAC sits beside the west edge
   * - ``iq{p}_*``
     - ``clk``
     - \-
     - 4.6 ns
     - the modulator is across the die
   * - ``cfg_tx_tready``; ``cfg_tx_tdata``, ``cfg_tx_tkeep``, ``cfg_tx_tvalid``, ``cfg_tx_tlast``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - MAC 0's transmit side
   * - ``epoch_load``, ``epoch_sample``
     - ``samp_clk``
     - 14.6 ns
     - \-
     -
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``; ``scan_out``
     - ``clk``, ``samp_clk`` for chain 17
     - 3.4 ns
     - 3.4 ns
     - static in ``func``; 12.0 ns each way in ``shift``

Drivers are taken as ``sg13g2_buf_2`` and loads as 10 fF, or 20 fF on ``iq*`` (*Constraints of fta_port*,
section Constraints of ``fta_top``).

Reset and test mode
-------------------

``rst_n`` is active low and asserted asynchronously. It is released inside the block by a two-flop synchroniser in
each clock, so it needs no synchronisation outside. After the release each partition empties its ring and the
counter block clears its SRAMs; ``rx{p}_tready`` stays 0 until the partition's sweep ends, as *Interface of
Cuckfield-FTA*, section Reset, specifies. The chip must not count on a transfer before ``rx{p}_tready`` rises.

``test_mode`` and ``scan_en`` are 0 in functional operation, and the constraints hold them there by case analysis.
While ``test_mode`` is 1 both synchronised resets are held inactive, so ``rst_n`` does not reach the flops during
scan. Scan shift needs ``scan_en`` = 1 and ``test_mode`` = 1. Every clock gate's test enable is
``scan_en``.

Scan
----

The top has 18 chains. Chains 0 to 15 pass through the partitions: ``scan_in[4p+k]`` to ``scan_out[4p+k]`` is
partition *p*'s chain *k*. Chain 16 holds the top's ``clk`` flops and chain 17 its ``samp_clk`` flops. Each chain
below was flushed end to end by the scan shift bench, on netlists written from the final databases.

.. include:: generated/scan_fta_top.rst

.. include:: generated/scan_fta_port.rst

Chain 16 holds 3,853 flops against 1,055 or 1,056 in each partition chain and 62 in chain 17, so it sets the shift
time of one load. The scan flush (``make dft-checks``) traced and measured those lengths and passed on all 18 chains
of the top and the 4 of the partition, with 0 mismatches and 0 unknown bits.

Size
----

.. include:: generated/cells.rst

The synthesized netlists' cells come to 63,755 (sign-off's ``synth_cells``: 12,602 in each partition and 13,347 in
the top's own logic, SRAMs and partitions left out). That is under the total estimate of
77,000, though the top's own cells are over its estimate of 9,000. Sign-off counts the synthesized netlist as
written, and the table counts the cells of that netlist that remain in the final database, after the floorplan
stage has removed the synthesized buffers. The placed totals are over every estimate because of the cells that the
back end adds: tie cells, repair and clock buffers, hold cells and antenna diodes. Nothing was added or cut to meet
an estimate.

ECO build
---------

The ECO build applies the late kit update to each level's frozen final database (*Late kit update by ECO*). The
outline, the pins, the abstracts and the RTL are the frozen build's. What differs:

* Every banned instance is replaced by allowed cells of the same function: 950 in each partition (242
  ``sg13g2_xor2_1``, 415 ``sg13g2_xnor2_1``, 293 ``sg13g2_mux4_1``) and 1,020 in the top (454 ``sg13g2_xor2_1``, 566
  ``sg13g2_xnor2_1``). Each level's ECO step finds 0 left in its final database (``BANNED pass``). Timing is
  repaired under the updated kit and the changed nets are routed again.
* The SPEFs and Liberty views are extracted and written with the 12% higher capacitance of Metal2 to Metal5.
* The SDC files are the same.
* The clock trees are the frozen build's. The worst clock pin slew at typ is 104.5 ps in the partition and 104.89 ps
  in the top (96.039 ps and 97.875 ps frozen), against sign-off's 150 ps.

Both ECO builds sign off under the same limits as the frozen builds. Each sign-off ran with ``--record``, which
lists ``record`` as not applicable, so no count below includes it. The setup slack is the worst of both modes at
slow, and the hold slack the worst at fast.

.. list-table:: Sign-off of the frozen and ECO builds, run make-signoff-13
   :header-rows: 1

   * - figure
     - ``fta_port``
     - ``fta_port``, ECO
     - ``fta_top``
     - ``fta_top``, ECO
   * - verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - setup slack
     - +0.035216 ns
     - +0.141253 ns
     - +0.15979 ns
     - +0.112859 ns
   * - hold slack
     - +0.074271 ns
     - +0.088529 ns
     - +0.047669 ns
     - +0.043506 ns
   * - power in the sign-off workload, typ
     - 16.71 mW
     - 17.20 mW
     - 75.76 mW
     - 77.92 mW
   * - cell area
     - 458,528 um2
     - 477,982 um2
     - 426,720 um2
     - 430,630 um2
   * - placed cells (sign-off's ``placed_cells``)
     - 19,754
     - 21,296
     - 19,313
     - 20,463

The top's power includes its four partitions.

``make handoff`` counts the instances that each ECO build changed against its frozen final database, matched by
name, with fill left out (scripts/count_eco_changes.py, committed as runs/eco-changes.make-signoff-13.txt). The
instance counts include the SRAMs and, in the top, the four partitions.

.. list-table:: Instances changed by the ECO, run make-signoff-13
   :header-rows: 1

   * - level
     - frozen
     - ECO
     - added (antenna diodes)
     - removed
     - resized
     - moved
   * - ``fta_port``
     - 19,758
     - 21,300
     - 3,103 (54)
     - 1,561
     - 61
     - 21
   * - ``fta_top``
     - 19,319
     - 20,469
     - 2,170 (30)
     - 1,020
     - 64
     - 15

Every moved instance was also resized. Sign-off's own ``cells_added`` leaves the antenna diodes out, so it reads
3,049 for the partition and 2,140 for the top. The partition's removed instances are the 950 banned cells and the
611 buffers of the frozen ``scan_en`` tree, which the ECO builds again with 611 of its own. The top's are the 1,020
banned cells. No register, latch or clock gate is resized or moved: the ECO keeps every clock net's pins and wires
from its own router, and ``make eco-clock-nets`` found every clock net's pins unchanged and no clock net's routed
wire grown by more than 7.7 um in the partition and 9.1 um in the top (the detailed router's repairs beside new
cells).

SRAM power
----------

Sign-off's power reads the typical Liberty and weighs each state-dependent energy of an SRAM's ``A_CLK`` pin by the
duties of ``A_MEN``, ``A_WEN`` and ``A_REN`` taken one by one. A bank's enables rise together for one access, so
that weighting gives far fewer read and write edges than the workload makes. ``make sram-access-energy`` counts each
macro's clock edges by enable state in the locked benches' workload runs of the build's RTL, and prices them at the
same Liberty's ``A_CLK`` energies (typ_1p20V_25C: 68.90 pJ a read and 80.02 pJ a write in the 512x64 banks, 26.01
and 33.45 pJ in the 256x32 counter SRAMs) at 117.5 MHz. It ran at commit d3a2011 beside run make-signoff-13's
sign-off power, in run integration-figures-4. These are estimates at the typical corner. Address, data and leakage
energy are left out of the access figure and are in sign-off's.

.. list-table:: SRAM power on the workload, access-based and sign-off's, run integration-figures-4
   :header-rows: 1

   * - macros
     - reads per 1,400 cycles
     - writes per 1,400 cycles
     - access-based
     - sign-off (make-signoff-13)
   * - ``fta_port``, one bank
     - 97.7 to 98.2
     - 115.4 to 115.5
     - 1.340 to 1.344 mW
     - 0.249 mW
   * - ``fta_port``, four banks
     - 391.9
     - 461.8
     - 5.368 mW
     - 0.996 mW
   * - ``fta_top``, two counter SRAMs
     - 12.5
     - 37.5
     - 0.226 mW
     - 0.223 mW

In a bank, sign-off's weighting puts 1.2% of the edges in the write state and 1.0% in the read state, where the
workload has 8.3% and 7.0% (run integration-figures-3, on the same workload counts as run integration-figures-4).
Its ``A_CLK`` term is then 0.207 mW against the accesses' 1.344 mW, and the address, data and enable pins and leakage
bring it to 0.249 mW. A partition's SRAM accesses alone take 5.368 mW, 4.372 mW above the whole SRAM figure inside
sign-off's 16.71 mW. The counter SRAMs agree only because two errors offset:
their ``A_WEN`` and ``A_REN`` alternate every cycle while ``A_MEN`` is low, and the weighting's missing writes are
made up by read-and-write states that do not occur.

Sign-off's SRAM figure follows the enables' duties, not the energy. A change to the logic around the banks must
therefore keep the enables' waveforms, or sign-off's SRAM power moves while the real energy does not. In the top's
workload each partition's banks make 142.0 reads and 792.7 writes per 1,400 cycles (6.144 mW a partition), which
no sign-off figure covers, since the top's power adds the partitions' own sign-off figures.

Open
----

* The Liberty views are optimistic for setup at slow on inputs whose paths end in a partition, beyond their 12.5 ps
  tolerance: the top's ``scan_in`` inputs by 22.0 ps in the frozen build and 30.1 ps in the ECO build, the
  partition's ``tg_next_tag`` and ``rst_n`` inputs by 20.7 ps and 27.5 ps. The guard bands of 31 ps and 28 ps are in
  Views. The views lump the partition's clock net into its ``clk`` pin, which accounts for 14.7 to 18.9 ps at the
  pins; the rest was not traced. The partition's clock stage does not buffer the ``clk`` pin.
* The top's clock measure balances against the partition's latest flip-flop, not its mean (see Clocks).

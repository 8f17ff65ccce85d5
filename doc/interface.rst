Interface of Cuckfield-FTA
==========================

Cuckfield-FTA takes four eCPRI fronthaul streams from their Ethernet MACs and releases each antenna-carrier's
resource elements to the OFDM modulator at fixed times set by an absolute time grid.
This note gives what is seen at the ports of the top ``fta_top`` and of the port partition ``fta_port``,
the frame formats, the registers and counters, and the rules where two requests meet on one resource.
It is written to verify from. The widths below are for ``LANES`` = 1 unless a formula is given.

Conventions
-----------

* ``clk`` is the 117.5 MHz core clock. ``samp_clk`` is the 30.72 MHz sample clock, asynchronous to ``clk``.
* A cycle is a ``clk`` cycle unless it is called a sample.
* All streams are AXI4-Stream. Byte lane *k* is ``tdata[8k+7:8k]`` and is the *k*-th byte of the beat on the wire.
  A transfer happens in a cycle where ``tvalid`` and ``tready`` are both 1.
* Multi-byte fields in frames are big-endian (network order).
* Time in a port's partition is counted from the cycle in which a signal is at the partition's port.
  A latency of *n* cycles means that the output is at its port *n* cycles after the input was at its port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 8.51 ns
   * - ``samp_clk``
     - in
     - 1
     - sample clock, 32.55 ns; clocks only the time-grid counter and epoch capture
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a synchroniser in each clock domain
   * - ``rx{p}_tdata``, ``rx{p}_tkeep``, ``rx{p}_tvalid``, ``rx{p}_tlast``
     - in
     - 64, 8, 1, 1
     - ingress stream of port *p* (0 to 3) from its MAC
   * - ``rx{p}_tready``
     - out
     - 1
     - ingress ready of port *p*
   * - ``iq{p}_valid``
     - out
     - 1
     - an element leaves on every lane this cycle
   * - ``iq{p}_cc``
     - out
     - 1
     - carrier of the element (0 or 1)
   * - ``iq{p}_first``
     - out
     - 1
     - the element is the first of its symbol
   * - ``iq{p}_i``, ``iq{p}_q``
     - out
     - 16 x ``LANES`` each
     - in-phase and quadrature parts, signed; lane *l* is bits ``16l+15:16l``
   * - ``cfg_tx_tdata``, ``cfg_tx_tkeep``, ``cfg_tx_tvalid``, ``cfg_tx_tlast``
     - out
     - 64, 8, 1, 1
     - RMA response stream to the transmit side of MAC 0
   * - ``cfg_tx_tready``
     - in
     - 1
     - ready of MAC 0's transmit side
   * - ``epoch_load``
     - in
     - 1
     - on ``samp_clk``: load the time grid
   * - ``epoch_sample``
     - in
     - 27
     - on ``samp_clk``: sample index, within the 256-frame cycle, of the sample in which ``epoch_load`` is 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - scan chains: bits 4p to 4p+3 are partition *p*'s, bit 16 the top's ``clk`` chain, bit 17 its ``samp_clk`` chain

Partition ports
---------------

``fta_port`` has the ingress ports ``rx_*`` and the egress ports ``iq_*`` of one port, named as at the top without
the port number, and these on its north edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; the top's synchronised reset, active low, timed as a synchronous input
   * - ``port_id``
     - in
     - 2
     - strap, the instance number; RMA frames are forwarded only when it is 0
   * - ``tg_valid``
     - in
     - 1
     - the time grid is running
   * - ``tg_strobe``
     - in
     - 2
     - bit *c* pulses for one cycle to start the release of carrier *c*'s next symbol
   * - ``tg_next_tag``
     - in
     - 32
     - bits 16c+15:16c: tag of carrier *c*'s next strobe, as the 'Time grid' section defines it (frameId 8,
       subframeId 4, symbolId 4)
   * - ``tg_remain``
     - in
     - 28
     - bits 14c+13:14c: samples from the current sample to the sample of carrier *c*'s next strobe
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - register request: a one-cycle pulse with its write flag, word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register answer: a one-cycle pulse, with the read data (0 for a write)
   * - ``ev_accepted``, ``ev_duplicate``, ``ev_early``, ``ev_late``, ``ev_overflow``, ``ev_late_record``, ``ev_released``
     - out
     - 2 each
     - one-cycle event pulses, bit *c* for carrier *c*
   * - ``ev_lost``
     - out
     - 14
     - bits 7c+6:7c: packets lost on carrier *c*, given in the cycle of the verdict, else 0
   * - ``ev_frame_drop``, ``ev_section_drop``, ``ev_rma_drop``
     - out
     - 1 each
     - one-cycle event pulses of the port
   * - ``rma_tdata``, ``rma_tkeep``, ``rma_tvalid``, ``rma_tlast``
     - out
     - 64, 8, 1, 1
     - RMA frames forwarded whole, beat for beat, with no backpressure
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; pass the edge unregistered

Every north-edge signal but ``clk``, ``rst_n``, ``port_id`` and the scan ports is registered on both sides of the edge.
The top drives the same ``tg_*`` bus to all four partitions, and a separate ``reg_*`` bus to each. The four ports'
ingress paths have equal latency, so frames whose beat holding byte h+11 is at ``rx0`` to ``rx3`` in the same cycle
are judged against the same time grid.

Ingress frames
--------------

Each port accepts one beat per cycle. ``rx_tready`` is 0 while ``rst_n`` is 0 and during the reset sweep
(106 cycles after ``rst_n`` rises), and 1 at all other times. A frame is one packet; ``tkeep`` is all ones on every
beat but the last, where it is contiguous from lane 0. A frame whose keep breaks this rule is dropped and counted as a
frame drop. The MAC delivers only frames with a good FCS, without the FCS.

The frame is parsed from byte 0. With *h* = 14, or 18 when bytes 12 and 13 are 0x8100 (one VLAN tag):

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - rule
   * - 12 to 13 (16 to 17 with VLAN)
     - EtherType
     - 0xAEFE, else frame drop
   * - h
     - revision (bits 7:4), C (bit 0)
     - revision 1 and C = 0, else frame drop
   * - h+1
     - eCPRI message type
     - 0 is IQ data; 4 is Remote Memory Access, forwarded when ``port_id`` is 0, else counted as RMA drop; others frame drop
   * - h+2 to h+3
     - payload size
     - bytes after the common header; bytes of the frame past it are padding and are ignored
   * - h+4 to h+5
     - ecpriPcid (eAxC ID)
     - must equal EAXC0 or EAXC1 of an enabled carrier, else frame drop; carrier 0 when both match
   * - h+6
     - ecpriSeqid, sequence number
     - judged per carrier, below
   * - h+7
     - E bit, subsequence
     - ignored
   * - h+8
     - dataDirection (bit 7), payloadVersion (bits 6:4), filterIndex (bits 3:0)
     - dataDirection 1 and payloadVersion 1, else frame drop
   * - h+9
     - frameId
     - any
   * - h+10 to h+11
     - subframeId (bits 15:12), slotId (bits 11:6), symbolId (bits 5:0)
     - subframeId at most 9, slotId 0, symbolId at most 13, else frame drop

A frame must hold at least one byte after byte h+11, within its payload size (a payload size of at least 9);
otherwise it is a frame drop. Each frame drop counts once. A keep of 0x00 on the last beat breaks the keep rule.
What stands of a frame whose keep rule breaks depends on the beat in which it breaks:

1. In or before the beat that holds byte h+11 (beat 3, with or without a VLAN tag), an IQ frame gets no verdict.
   One frame drop is counted. Its sequence number is not judged, so the carrier's reference stays, and nothing of
   the frame is written.
2. After that beat, the packet's verdict stands. The records completed before the faulty beat stay written, the
   rest of the frame is dropped, one frame drop is counted, and the cut itself counts no section drop.
3. An RMA frame whose keep breaks after its message type is known is still forwarded whole, and a frame drop is
   counted. On ports 1 to 3 such a frame counts one RMA drop and one frame drop. A keep break in or before the beat
   of the message type makes any frame a frame drop. What the agent answers to a forwarded frame with a keep break
   is free.

Sections follow from byte h+12 until the end of the payload. Each has a 6-byte header:
sectionId (12 bits), rb (1), symInc (1), startPrbu (10), numPrbu (8), udIqWidth (4), udCompMeth (4) and a reserved byte.
The count of PRBs is numPrbu, or 106 when numPrbu is 0. The PRBs of the section are startPrbu + k x (1 + rb) for
k = 0 to count - 1. A section is dropped, with the rest of the frame, when udIqWidth is not 9, udCompMeth is not 1
(block floating point), symInc is 1, or its last PRB, startPrbu + (count - 1) x (1 + rb), is over 105.
A section cut short by the end of the frame or payload loses its incomplete PRB and counts as a section drop. A
frame that ends before its payload size does counts a section drop, even when it ends on a section boundary.
Each frame counts at most one section drop, whatever its packet's verdict: early, late and duplicate packets count
theirs.

A PRB is 28 bytes: udCompParam, whose bits 3:0 are the exponent *e*, then 24 signed 9-bit mantissas, first bit first,
in the order I0, Q0, I1, Q1 to I11, Q11.

Sequence and window
-------------------

A frame whose headers pass is a packet of carrier *c* with tag *S* = (frameId, subframeId, symbolId).
Its verdict is taken once, against the time grid as it stands at the ports in the cycle that the beat holding byte
h+11 is at the ports. The sequence rule comes first.

1. The carrier keeps the last sequence number *L* and a flag that *L* is set. Reset and a write of the carrier's
   EAXC register clear the flag. With the flag clear, the packet sets *L* and is not counted as lost.
2. Otherwise *d* = (seq - L - 1) mod 256. For *d* = 0 the packet is in order. For *d* = 1 to 127, *d* packets are
   lost and counted. For *d* = 255 (seq = L) the packet is a duplicate: it is dropped and counted, and *L* stays.
   For *d* = 128 to 254 the packet is out of order and not counted. Every packet but a duplicate sets *L* to seq.
3. The window rule then applies to every packet but a duplicate. With *N* the carrier's next tag, *R* its remain,
   ``OPEN`` and ``CLOSE`` the carrier's bounds in samples, and *C* = max(``CLOSE``, 352):

   * ``tg_valid`` = 0: early.
   * *S* = *N*: the strobe is *t* = *R* samples away. Late if *t* < *C*; otherwise early if *t* > ``OPEN``;
     otherwise accepted.
   * *S* is the symbol after *N*: *t* = *R* + len(*N*), where len is 2,208 samples for symbolId 0 and 7 and 2,192
     otherwise. Early if *t* > ``OPEN`` or if fewer than 1,300 cycles have passed since the carrier's last strobe
     (its ring half is still being drained); else accepted. A strobe in the cycle of the verdict is 0 cycles
     before it. A carrier with no strobe since reset has no drain.
   * Otherwise *S* is compared with *N* by frameId first, (S.frameId - N.frameId) mod 256 in 1 to 127 being ahead,
     128 to 255 behind, and by (subframeId, symbolId) when the frameIds are equal. Ahead is early, behind is late.

In the cycle of carrier *c*'s strobe for symbol *M*, *N* is *M* with *R* = 0, so a packet for *M* is late and one for
the symbol after *M* is early. From the next cycle *N* is the symbol after *M*.

An early or late packet is dropped and counted. An accepted packet is counted, and each PRB of its sections is
written to the ring as a record, unless the record is late or finds the record queue full. A dropped packet writes
nothing.

A record is in flight from the beat that holds its last byte until its four words are in its bank. A strobe of
carrier *c* releases the ring half of its tag (symbolId mod 2), and from the cycle after the strobe is at the port no
record of carrier *c* for that half changes its slot. These records are dropped and counted as late records:

* every record of carrier *c* for the strobe's half that is still on its way to its bank when the strobe reaches the
  partition;
* every later record of a packet of carrier *c* for that half that was accepted before the strobe;
* a record of a packet whose tag its carrier's most recent strobe carried.

With the window rule these are records of the strobe's own symbol or an older one. A record whose last byte is at the
port in cycle *s* - 7 or earlier, where *s* is the cycle of its own symbol's strobe, and that waits behind no other
record of its bank, is in its bank by then and is released. From cycle *s* - 6 on it is late. Each record that waits
ahead of it in its bank holds it back by at least 4 cycles, so between these bounds either outcome can occur, but a
record is always released whole or counted as late. The least close bound of 352 samples (1,346 cycles) covers the
longest supported frame without idle cycles between its beats, 9,000 bytes or 1,125 beats, and the record queue, so
no record of such a frame is late. Each late record gives one ``ev_late_record`` pulse, at most 64 cycles after its
last byte is at the port or after the strobe that drops it, and the pulses of one carrier are at least 2 cycles apart.
A record that finds the record queue full is dropped and counted as an overflow.

Supported traffic
-----------------

The record queue is sized so that no record overflows under this traffic on every port at once, at both ``LANES``:
back-to-back frames of up to 9,000 bytes, each with sections of one PRB at any constant stride of 1 to 8, sections of
rb = 1, or contiguous sections, on both carriers, with both carriers' releases running. The sizing run is listed in the
specification.

Ring and banks
--------------

Each carrier has 212 record slots. PRB *p* of a symbol with symbolId *s* lives in slot 106 x (s mod 2) + p.
Slot *n* is held in bank n[1:0] xor n[3:2] xor n[5:4] xor n[7:6], row n div 4, as four 64-bit words at word address
212 x c + 4 x row + w. Word 0 is written last.

.. list-table:: Record words
   :header-rows: 1

   * - word
     - bits 63:48
     - bits 47:40
     - bits 39:0
   * - 0
     - tag: frameId, subframeId, symbolId
     - udCompParam
     - mantissa bytes 0 to 4
   * - 1 to 3
     - mantissa bytes 5 + 8(w-1) to 12 + 8(w-1), the first in bits 63:56
     -
     -

In every word the first byte is the highest: mantissa byte 0 is in bits 39:32 of word 0, byte 5 in bits 63:56 of
word 1. Bytes 27 and 28 of the mantissa range (the last 16 bits of word 3) are 0. An empty record has symbolId 15.

Records for one slot are written in arrival order, and the later replaces the earlier. Reads beat writes at each bank,
and writes that wait are held in the record queue. A release reads each record of its half in one burst of its bank
and then empties it. A late record (see Sequence and window) that already has words 1 to 3 in its slot when its strobe
drops it is cut: that strobe's release gives zeros for the slot and empties it. So a release gives every record whole
or as zeros.

Release
-------

On a strobe of carrier *c*, the partition takes *T* = ``tg_next_tag`` of *c* in the strobe's cycle, and its gain.
It reads the 106 records of the half s mod 2 of *T* in PRB order and sends their 1,272 elements, *LANES* per cycle,
in PRB order and I, Q pairs in subcarrier order. The first element leaves exactly 10 cycles after the strobe is at the
port, with ``iq_first`` = 1, and the rest on every following cycle; ``iq_valid`` is 1 with each. A record whose tag is
not *T*, or that is cut (see Ring and banks), gives zeros. Every record of the half is emptied once read, whatever its
tag. ``iq_cc``, ``iq_first``, ``iq_i`` and ``iq_q`` are 0 in every cycle where ``iq_valid`` is 0.

A release runs from the cycle its strobe is taken until the cycle its last element is at ``iq_*``. A strobe that
comes while a release runs is ignored and counts no released symbol; the time grid never sends one. If both strobe
bits are 1 in one cycle, carrier 0 is taken.

Strobes around a reset are taken as follows, with *R* the first cycle in which ``rst_n`` is 1 at the port:

1. A strobe at the port while ``rst_n`` is 0 is ignored and has no effect.
2. A strobe at the port in cycles *R* to *R* + 104, during the reset sweep, is ignored and counts no released
   symbol. It still counts as its carrier's last strobe, as every strobe from cycle *R* on does: for the 1,300
   cycles of the window rule and for the late-record rule.
3. From cycle *R* + 105, the cycle before ``rx_tready`` rises, a strobe is taken. Its release finds only empty
   records and sends zeros.

Each element is computed from its 9-bit mantissa *m*, the record's exponent *e* and the carrier's gain *g* (signed
Q2.14) as

    y = sat16(floor((m x g x 2^e + 2^13) / 2^14))

where sat16 limits to -32,768 to 32,767. The gain is taken at the strobe and holds for the symbol.
With ``LANES`` = 2, lane 0 carries the even element and lane 1 the odd one, and the last element leaves
10 + 636 - 1 cycles after the strobe.

Registers of a partition
------------------------

A request is one cycle of ``reg_req``. ``reg_ack`` answers every request exactly 3 cycles after it, with the read
data. A new request may follow the acknowledge. Requests while ``rst_n`` is 0 are not answered. Writes take effect
before the acknowledge. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - bits
     - reset
     - function
   * - 0
     - STATUS
     - RO
     - \-
     - bit 0: reset sweep done; bits 3:2: ``port_id``; bits 7:4: ``LANES``
   * - 1
     - CTRL
     - 1:0
     - 0
     - bit *c*: carrier *c* enabled
   * - 2, 3
     - EAXC0, EAXC1
     - 15:0
     - 0, 1
     - eAxC ID of carrier 0, 1; a write clears that carrier's sequence flag
   * - 4, 5
     - GAIN0, GAIN1
     - 15:0
     - 0x4000
     - gain of carrier 0, 1, signed Q2.14
   * - 6, 8
     - OPEN0, OPEN1
     - 12:0
     - 4,416
     - open bound of carrier 0, 1, samples before the strobe
   * - 7, 9
     - CLOSE0, CLOSE1
     - 12:0
     - 352
     - close bound of carrier 0, 1, samples before the strobe; values under 352 act as 352

A disabled carrier matches no packet. Its strobes still release its half. Records written before the carrier was
disabled are still released. Once read, its releases are zeros.

Both carriers may hold the same eAxC ID:

1. While both are enabled, every packet with that ID is carrier 0's. It is judged, counted and written as carrier
   0's, and carrier 1's sequence reference and ring are untouched.
2. While only one of them is enabled, that carrier takes every packet with the ID.

Time grid
---------

The ``samp_clk`` side counts samples in a free-running 16-bit Gray counter. A sample is a ``samp_clk`` cycle from
one rising edge to the next. ``epoch_sample`` names the sample that ends at the edge that captures ``epoch_load`` = 1,
and the grid holds it with the count of that sample. The ``clk`` side follows the synchronised count, so its absolute
time is ``epoch_sample`` plus the samples counted since, modulo 78,643,200 (256 frames of 307,200 samples). A subframe
is 30,720 samples, and each half subframe has seven symbols of 2,208, 2,192, 2,192, 2,192, 2,192, 2,192 and 2,192
samples. Carrier 0's symbol *S* starts at its boundary T(S); carrier 1's starts 1,096 samples later. A boundary's time
is the rising edge that starts its sample, and an element leaves at the ``clk`` edge that launches it. Each carrier's
strobe for *S* is sent when the grid's time reaches its boundary less 3 samples, the strobe point, so the first
element leaves at least 0 and less than 1 sample after the boundary.

``tg_valid`` rises where the first load after reset takes effect, at most 600 cycles after the load, and stays 1
until reset. The first strobe comes strictly after it rises. ``tg_next_tag`` and ``tg_remain`` give each carrier's
next strobe at the grid's time. In a strobe's own cycle they give that strobe, with ``tg_remain`` 0. From the next
cycle they give the carrier's following strobe, and ``tg_remain`` counts the samples from the current sample to its
sample, one less each sample. Every strobe comes at least 1,300 cycles after the one before it since reset, of
either carrier.

A load while the grid runs follows these steps. Until step 3 the grid's time, its strobes and the bus go on as
before, and ``tg_valid`` stays 1.

1. The load waits until 1,300 cycles have passed since the last strobe, so every drain has ended, and until each
   carrier's next strobe is more than 32 samples away. A strobe due meanwhile is sent.
2. The new time is converted for the sample 32 samples after the wait ends.
3. At that sample the grid's time, ``tg_next_tag`` and ``tg_remain`` change to the new time in one cycle. Each
   carrier's next strobe is the first strobe point after the new time. If that symbol is the carrier's last strobed
   symbol or up to 3 symbols before it, the next strobe is the one after the last strobed symbol.

So a load of the grid's own time changes no strobe. A step forward loses only the symbols whose strobe points lie
after the old time and at or before the new one, in the sample where it takes effect. A step back releases no
symbol twice when the first strobe point after the new time is within those 3 symbols, and otherwise releases
again the symbols from that point on. A load takes effect at most 1,560 cycles after the edge that takes it, and
until then the TIME register reads the old time. A load that comes before an earlier one takes effect replaces it,
so the latest load wins.

Configuration agent
-------------------

Port 0 forwards every RMA frame to the agent. A request is served when bytes h+4 onward hold:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - rule
   * - h+4
     - Remote Memory Access ID
     - copied to the response
   * - h+5
     - Read/Write (bits 7:4), Req/Resp (bits 3:0)
     - Read/Write 0 read, 1 write, 2 write without response, other values get a Failure; Req/Resp must be 0 (request), else the frame is ignored and counted as failed
   * - h+6 to h+7
     - Element ID
     - copied
   * - h+8 to h+13
     - address, 48 bits
     - byte address; must be a multiple of 4, else Failure
   * - h+14 to h+15
     - length *L*
     - 4 to 64 and a multiple of 4, else Failure
   * - h+16 on
     - data
     - *L* bytes for a write

A write writes *L*/4 words at rising addresses. A read returns them, big-endian, the register's bit 31 first.
The response frame has the request's source address as destination and its destination as source, the same VLAN tag if
the request had one, EtherType 0xAEFE, the common header (revision 1, C = 0, type 4, payload size 12, plus *L* for a
read), then the ID, the request's Read/Write with Req/Resp 1 (2 for a Failure), the Element ID, the address and *L*,
and for a read the data. A Failure carries no data. A write without response sends nothing unless it fails.
The response is held beat by beat while ``cfg_tx_tready`` is 0. It is not padded to the Ethernet minimum, which
the MAC adds. A request's message ends with its payload size or with the frame, whichever comes first, and bytes past
the payload size are padding. A write whose data ends before *L* bytes gets a Failure and writes nothing. A request
whose message ends before byte h+16, as with a payload size under 12, is counted as failed and gets no response. The
length of a frame's last beat is taken from its highest kept lane.

The agent has two places: one request is served at a time and one more may wait. A request is served until its
response's last beat is first offered on ``cfg_tx_*`` (that beat then waits in the output register while
``cfg_tx_tready`` is 0), or, for a write without response that succeeds, until its words are written. So the next
request may be served while the last beat of a response still waits. A request whose first beat comes while both
places are taken is dropped and counted.

.. list-table:: RMA address map
   :header-rows: 1

   * - byte address
     - contents
   * - 0x0000
     - ID, read only: 0x46544101
   * - 0x0004
     - CONFIG, read only: bits 3:0 ``LANES``
   * - 0x0008
     - SCRATCH, read and write, reset 0
   * - 0x000C
     - TIME, read only: bit 31 ``tg_valid``, bits 26:0 the grid's absolute time of carrier 0
   * - 0x1000 + 0x100 x p + 4 x w
     - register *w* of partition *p*
   * - 0x2000 + 4 x i
     - event counter *i*, read only
   * - other
     - reads 0, writes are ignored; bits 47:16 must be 0

Event counters
--------------

Each counter is 32 bits and wraps. The reset sweep clears all of them in 256 cycles; events that happen during the
sweep are kept and counted. A read returns every event that reached the counters at least 1,000 cycles before it.

.. list-table::
   :header-rows: 1

   * - counter *i*
     - event
   * - 32p + 16c + 0
     - accepted packets of port *p*, carrier *c*
   * - 32p + 16c + 1
     - lost packets
   * - 32p + 16c + 2
     - duplicate packets
   * - 32p + 16c + 3
     - early packets
   * - 32p + 16c + 4
     - late packets
   * - 32p + 16c + 5
     - records dropped at a full record queue
   * - 32p + 16c + 6
     - late records
   * - 32p + 16c + 7
     - symbols released
   * - 128 + 16p + 0
     - frames dropped by the parser of port *p*
   * - 128 + 16p + 1
     - sections dropped
   * - 128 + 16p + 2
     - RMA frames dropped (port not 0)
   * - 192
     - RMA requests carried out
   * - 193
     - RMA Failure responses, and requests ignored or too short
   * - 194
     - RMA requests dropped because both places were taken

Reset
-----

``rst_n`` resets both clock domains. It is asserted asynchronously and released by two-flop synchronisers, one for
each clock. In each domain every register returns to its reset value. After ``clk``'s reset ends, each partition
empties every ring slot (106 cycles) and the counter block clears both counter SRAMs (256 cycles); ``rx_tready`` is 0
until the partition's sweep ends, and RMA requests wait until the counters are clear. After ``samp_clk``'s reset ends,
the Gray counter restarts from 0 and the grid needs a new load: ``tg_valid`` stays 0 until then.
While ``test_mode`` is 1, both synchronised resets are held inactive, so ``rst_n`` resets nothing; with
``scan_en`` = 0 the logic runs as in functional operation. ``rst_n`` must have been 1 for at least 3 cycles of each
clock when ``test_mode`` falls.

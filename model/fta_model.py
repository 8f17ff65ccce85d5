"""Bit-exact reference model of the port partition fta_port.

It predicts what the interface note fixes: the beat transfers (rx_tready), each packet's verdict against the grid at
the ports in the cycle of its header beat, the ring contents, every released element and its cycle, the register
answers and their cycle, and the forwarded RMA beats. Where the note leaves an output's cycle free (event pulses,
RMA beats), the model gives the order and a window of cycles.
"""

import heapq
from dataclasses import dataclass, field

from fta_frame import first_broken_beat, split_beats
from fta_parse import AmbiguousCase, parse_frame
from fta_release import prb_elements, signed16
from fta_ring import Ring, slot_of
from fta_window import SequenceState, judge_window, next_symbol

RELEASE_LATENCY = 10
ELEMENTS = 1272
SWEEP_CYCLES = 106
ACK_DELAY = 3
EVENT_WINDOW = 40                 # cycles allowed from a packet's deciding beat to its event pulse
RECORD_WINDOW = 64                # cycles allowed from a record's last beat to a late-record pulse
RELEASED_WINDOW = 1300
RECORD_MARGIN_BEFORE = 64         # a record must land this far from a strobe of its half, or after it
RECORD_MARGIN_AFTER = 16
WRITE_MARGIN = 8                  # register writes stay this far from strobes and frames they affect

EVENT_CODES = {"accepted": 0, "lost": 1, "duplicate": 2, "early": 3, "late": 4, "overflow": 5,
               "late_record": 6, "released": 7, "frame_drop": 8, "section_drop": 9, "rma_drop": 10}

# A strobe at the port is taken from the cycle before rx_tready rises: its edge register holds it in the
# first cycle after the sweep's last write. Earlier strobes of a reset, from its first cycle on, are ignored.
STROBE_TAKEN_AFTER = SWEEP_CYCLES - 1


def strobe_ignored(cycle, reset):
    start, release = reset
    return start <= cycle < release + STROBE_TAKEN_AFTER


# REGISTERS

STATUS, CTRL, EAXC0, EAXC1, GAIN0, GAIN1, OPEN0, CLOSE0, OPEN1, CLOSE1 = range(10)


class Registers:
    def __init__(self):
        self.ctrl = 0
        self.eaxc = [0, 1]
        self.gain = [0x4000, 0x4000]
        self.open = [4416, 4416]
        self.close = [352, 352]

    def enabled(self):
        return [bool(self.ctrl & 1), bool(self.ctrl & 2)]

    def read(self, address, sweep_done, port_id, lanes):
        values = {STATUS: int(sweep_done) | (port_id << 2) | (lanes << 4), CTRL: self.ctrl,
                  EAXC0: self.eaxc[0], EAXC1: self.eaxc[1], GAIN0: self.gain[0], GAIN1: self.gain[1],
                  OPEN0: self.open[0], CLOSE0: self.close[0], OPEN1: self.open[1], CLOSE1: self.close[1]}
        return values.get(address, 0)

    def write(self, address, value):
        """Returns the carrier whose eAxC register was written, else None."""
        if address == CTRL:
            self.ctrl = value & 3
        elif address in (EAXC0, EAXC1):
            self.eaxc[address - EAXC0] = value & 0xFFFF
            return address - EAXC0
        elif address in (GAIN0, GAIN1):
            self.gain[address - GAIN0] = value & 0xFFFF
        elif address in (OPEN0, OPEN1):
            self.open[(address - OPEN0) // 2] = value & 0x1FFF
        elif address in (CLOSE0, CLOSE1):
            self.close[(address - CLOSE0) // 2] = value & 0x1FFF
        return None


# STIMULUS AND EXPECTATION

@dataclass
class Stimulus:
    name: str
    port_id: int
    end_cycle: int
    grid: object
    resets: list = field(default_factory=list)      # (assert cycle, release cycle); rst_n is 0 in between
    frames: list = field(default_factory=list)      # (earliest cycle of the first beat, Frame) in stream order
    requests: list = field(default_factory=list)    # (cycle, write, address, data)


@dataclass
class Release:
    strobe: int
    carrier: int
    first: int
    last: int
    count: int                    # elements expected; fewer than 1,272 when a reset cuts the release
    prbs: list                    # 106 lists of 12 (I, Q), or None for a zero-filled PRB


@dataclass
class Expected:
    beats: list = field(default_factory=list)       # (earliest, data, keep, last) as the bench offers them
    transfers: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    events: list = field(default_factory=list)      # (code, carrier, value, first cycle, last cycle, optional)
    acks: list = field(default_factory=list)        # (cycle, read data)
    rma: list = field(default_factory=list)         # (data, keep, last)
    log: list = field(default_factory=list)         # one line per frame and strobe, for the case's notes


class PortModel:
    def __init__(self, lanes, seed_rng):
        self.lanes = lanes
        self.rng = seed_rng

    # READY AND TRANSFERS

    def ready(self, cycle, resets):
        for start, release in resets:
            if start <= cycle < release + SWEEP_CYCLES:
                return False
        return cycle >= resets[0][1] + SWEEP_CYCLES

    def schedule_beats(self, stimulus, expected):
        """Transfer cycle of every beat; frames cut by a reset keep the beats that passed before it."""
        frames = []
        previous = -1
        for earliest, frame in stimulus.frames:
            beats = split_beats(frame, self.rng)
            cycles = []
            for index, beat in enumerate(beats):
                offer = max(earliest if index == 0 else 0, previous + 1 + frame.gaps.get(index, 0))
                cycle = offer
                while not self.ready(cycle, stimulus.resets):
                    cycle += 1
                if index and any(cycles[-1] < start <= cycle for start, _ in stimulus.resets):
                    break
                cycles.append(cycle)
                expected.beats.append((offer, beat[0], beat[1], beat[2]))
                expected.transfers.append(cycle)
                previous = cycle
            frames.append((frame, beats, cycles))
        return frames

    # RUN

    def run(self, stimulus):
        expected = Expected()
        resets = sorted(stimulus.resets)
        frames = self.schedule_beats(stimulus, expected)
        queue = []
        order = 0

        def push(cycle, priority, kind, payload):
            nonlocal order
            heapq.heappush(queue, (cycle, priority, order, kind, payload))
            order += 1

        for start, release in resets:
            push(start, 0, "reset", (start, release))
        for request in stimulus.requests:
            push(request[0], 1, "request", request)
        for cycle, carrier, tag in stimulus.grid.all_strobes():
            if cycle < stimulus.end_cycle:
                push(cycle, 2, "strobe", (carrier, tag))
        for frame, beats, cycles in frames:
            push(self.deciding_cycle(frame, beats, cycles), 3, "frame", (frame, beats, cycles))

        self.registers = Registers()
        self.sequence = [SequenceState(), SequenceState()]
        self.ring = Ring()
        self.reset_at = resets[0]
        self.release_busy_until = -1
        while queue:
            cycle, _, _, kind, payload = heapq.heappop(queue)
            if kind == "reset":
                self.apply_reset(payload, expected)
            elif kind == "request":
                self.apply_request(payload, stimulus, expected)
            elif kind == "strobe":
                self.apply_strobe(cycle, payload, stimulus, expected)
            elif kind == "frame":
                self.apply_frame(cycle, payload, stimulus, expected, push)
            elif kind == "record":
                self.apply_record(cycle, payload, stimulus, expected)
        expected.events.sort(key=lambda event: (event[3], event[0], event[1]))
        return expected

    def header_offset(self, frame):
        """h: 18 with a VLAN tag, else 14."""
        return 18 if frame.data[12:14] == b"\x81\x00" else 14

    def header_beat(self, frame, beats):
        """Index of the beat holding byte h + 11, or of the last beat for a shorter frame."""
        return min((self.header_offset(frame) + 11) // 8, len(beats) - 1)

    def deciding_cycle(self, frame, beats, cycles):
        index = self.header_beat(frame, beats)
        return cycles[min(index, len(cycles) - 1)]

    def in_reset(self, cycle):
        start, release = self.reset_at
        return start <= cycle < release

    def cut_by_reset(self, first, last, stimulus):
        return any(first < start <= last for start, _ in stimulus.resets)

    def add_event(self, expected, name, carrier, value, first, last, stimulus):
        optional = self.cut_by_reset(first, last, stimulus)
        expected.events.append((EVENT_CODES[name], carrier, value, first, last, optional))

    # RESET

    def apply_reset(self, payload, expected):
        self.reset_at = payload
        self.registers = Registers()
        self.sequence = [SequenceState(), SequenceState()]
        self.ring.clear()
        self.release_busy_until = -1
        expected.log.append("cycle %d: reset until cycle %d" % payload)

    # REGISTERS

    def apply_request(self, request, stimulus, expected):
        cycle, write, address, data = request
        start, release = self.reset_at
        if start <= cycle < release:
            return
        if self.cut_by_reset(cycle, cycle + ACK_DELAY, stimulus):
            raise AmbiguousCase("register request %d cut by a reset" % cycle)
        if write:
            carrier = self.registers.write(address, data)
            if carrier is not None:
                self.sequence[carrier] = SequenceState()
            expected.acks.append((cycle + ACK_DELAY, 0))
        else:
            done_at = release + SWEEP_CYCLES
            if address == 0 and done_at - 8 <= cycle <= done_at + 4:
                raise AmbiguousCase("STATUS read at the end of the sweep")
            value = self.registers.read(address, cycle >= done_at, stimulus.port_id, self.lanes)
            expected.acks.append((cycle + ACK_DELAY, value))

    # RELEASE

    def apply_strobe(self, cycle, payload, stimulus, expected):
        carrier, tag = payload
        start, release = self.reset_at
        if strobe_ignored(cycle, self.reset_at):
            # no release and no released symbol; from the first cycle out of reset it still restarts the
            # carrier's drain time (the grid view) and names the symbol of its late records
            if cycle >= release:
                self.ring.strobe(carrier, cycle, tag)
            expected.log.append("cycle %d: strobe carrier %d tag %s ignored, %s"
                                % (cycle, carrier, tag, "in reset" if cycle < release else "in the sweep"))
            return
        if cycle <= self.release_busy_until:
            raise AmbiguousCase("strobe %d while a release runs" % cycle)
        for other in stimulus.requests:
            if other[1] and other[2] in (4, 5) and abs(other[0] - cycle) < WRITE_MARGIN:
                raise AmbiguousCase("gain write %d next to strobe %d" % (other[0], cycle))
        gain = signed16(self.registers.gain[carrier])
        records = self.ring.release(carrier, tag)
        self.ring.strobe(carrier, cycle, tag)
        first = cycle + RELEASE_LATENCY
        last = first + ELEMENTS // self.lanes - 1
        self.release_busy_until = last
        count = ELEMENTS
        for reset_start, _ in sorted(stimulus.resets):
            if cycle < reset_start <= last:
                count = max(0, reset_start - first) * self.lanes
                break
        prbs = [None if record is None else prb_elements(record, gain) for record in records]
        expected.releases.append(Release(cycle, carrier, first, last, count, prbs))
        self.add_event(expected, "released", carrier, 1, cycle, cycle + RELEASED_WINDOW, stimulus)
        filled = sum(record is not None for record in records)
        expected.log.append("cycle %d: strobe carrier %d tag %s gain 0x%04x, %d PRBs hold data"
                            % (cycle, carrier, tag, gain & 0xFFFF, filled))

    # INGRESS

    def apply_frame(self, cycle, payload, stimulus, expected, push):
        frame, beats, cycles = payload
        first, last = cycles[0], cycles[-1]
        complete = len(cycles) == len(beats)
        broken = first_broken_beat(beats)
        header_beat = self.header_beat(frame, beats)
        type_beat = (self.header_offset(frame) + 1) // 8
        if not complete and broken is not None:
            raise AmbiguousCase("a cut frame with a bad keep")
        if not complete and header_beat >= len(cycles):
            raise AmbiguousCase("a frame cut by reset before its header beat")
        registers = self.registers
        result = parse_frame(bytes(frame.data), True, stimulus.port_id, registers.enabled(), registers.eaxc)
        if result.kind == "packet" or result.reason == "eaxc":
            for other in stimulus.requests:
                if other[1] and other[2] not in (GAIN0, GAIN1) and first - WRITE_MARGIN <= other[0] <= last + WRITE_MARGIN:
                    raise AmbiguousCase("register write %d during a frame" % other[0])
        note = "cycle %d-%d: %s %s" % (first, last, frame.note, result.kind)

        if broken is not None:
            # the keep rule breaks in this beat: what came before stands, the rest is dropped, one frame drop
            self.add_event(expected, "frame_drop", 0, 1, cycles[broken], last + EVENT_WINDOW, stimulus)
            note += ", keep broken in beat %d" % broken
            if result.kind == "rma":
                if broken <= type_beat:
                    raise AmbiguousCase("RMA frame with a keep broken before its message type")
                expected.rma.extend(beats)
                expected.log.append(note + ", forwarded whole")
                return
            if result.kind == "rma_drop":
                raise AmbiguousCase("RMA frame on another port with a bad keep")
            if result.kind == "frame_drop" or broken < header_beat:
                expected.log.append(note + ", no verdict")
                return
            if broken == header_beat:
                # the header is never presented: no verdict, the sequence number is not judged
                expected.log.append(note + ", in the header beat, no verdict")
                return
            if result.section_drop and result.section_drop_byte // 8 < broken:
                raise AmbiguousCase("section drop before a keep break")
            result.section_drop = False
            result.records = [record for record in result.records if record.last_byte // 8 < broken]
            self.judge_packet(cycle, result, frame, cycles, complete, stimulus, expected, push, note)
            return

        if result.kind == "frame_drop":
            if not complete:
                raise AmbiguousCase("a frame drop cut by reset")
            self.add_event(expected, "frame_drop", 0, 1, first, last + EVENT_WINDOW, stimulus)
            expected.log.append(note + " (%s)" % result.reason)
            return
        if result.kind == "rma_drop":
            self.add_event(expected, "rma_drop", 0, 1, first, last + EVENT_WINDOW, stimulus)
            expected.log.append(note)
            return
        if result.kind == "rma":
            if not complete:
                raise AmbiguousCase("an RMA frame cut by reset")
            expected.rma.extend(beats)
            expected.log.append(note)
            return
        self.judge_packet(cycle, result, frame, cycles, complete, stimulus, expected, push, note)

    def judge_packet(self, cycle, result, frame, cycles, complete, stimulus, expected, push, note):
        carrier = result.carrier
        decided = cycle + EVENT_WINDOW
        duplicate, lost = self.sequence[carrier].judge(result.seq)
        if lost:
            self.add_event(expected, "lost", carrier, lost, cycle, decided, stimulus)
        if duplicate:
            self.add_event(expected, "duplicate", carrier, 1, cycle, decided, stimulus)
            expected.log.append(note + " seq %d duplicate" % result.seq)
            if result.section_drop:
                raise AmbiguousCase("section drop in a duplicate packet")
            return
        view = stimulus.grid.view(carrier, cycle, self.reset_at[1])
        since = view.cycles_since_strobe
        if view.remain == 0 or (since is not None and since < 8):
            raise AmbiguousCase("verdict %d next to a strobe" % cycle)
        if result.tag == next_symbol(view.next_tag):
            if since is not None and 1300 - 8 <= since <= 1300 + 8:
                raise AmbiguousCase("verdict %d at the end of a drain" % cycle)
            if since is None and cycle < self.reset_at[1] + 1500:
                raise AmbiguousCase("verdict %d on the next symbol soon after reset" % cycle)
        registers = self.registers
        verdict = judge_window(result.tag, view, registers.open[carrier], registers.close[carrier])
        self.add_event(expected, verdict, carrier, 1, cycle, decided, stimulus)
        expected.log.append(note + " carrier %d seq %d tag %s remain %d lost %d: %s, %d records%s"
                            % (carrier, result.seq, result.tag, view.remain, lost, verdict,
                               len(result.records), ", section drop" if result.section_drop else ""))
        if verdict != "accepted":
            if result.section_drop:
                raise AmbiguousCase("section drop in a dropped packet")
            return
        if result.section_drop:
            if not complete:
                raise AmbiguousCase("section drop in a frame cut by reset")
            self.add_event(expected, "section_drop", 0, 1, cycle, cycles[-1] + EVENT_WINDOW, stimulus)
        for record in result.records:
            beat = record.last_byte // 8
            if beat >= len(cycles):
                continue
            push(cycles[beat], 4, "record", (carrier, result.tag, record, self.reset_at, cycle))

    def apply_record(self, cycle, payload, stimulus, expected):
        carrier, tag, record, reset_at, verdict = payload
        if reset_at != self.reset_at:
            return
        half = slot_of(record.prb, tag[2]) >= 106
        for strobe, strobe_tag in stimulus.grid.strobes[carrier]:
            if (strobe_tag[2] % 2 == 1) != half or any(strobe_ignored(strobe, reset) for reset in stimulus.resets):
                continue
            after = RECORD_MARGIN_AFTER if strobe_tag == tag else RELEASED_WINDOW
            if strobe - RECORD_MARGIN_BEFORE < cycle < strobe + after:
                raise AmbiguousCase("record of PRB %d at cycle %d next to strobe %d" % (record.prb, cycle, strobe))
        if not self.ring.store(carrier, tag, record.prb, record.data, verdict, cycle):
            self.add_event(expected, "late_record", carrier, 1, cycle, cycle + RECORD_WINDOW, stimulus)

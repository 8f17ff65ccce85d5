import argparse
import os
import random
import sys

from fta_frame import Section, build_prb, random_prb, uplane_frame
from fta_parse import AmbiguousCase
from fta_window import judge_window
from top_model import (CLOCK_PS, DRAIN_CYCLES, DRAIN_SAMPLES, ELEMENTS, SAMPLE_PS, SAMPLES_PER_CYCLE, STROBE_LEAD,
                       Frame, RmaRequest, TopModel, boundary, rma_outcome, tag_of)

COMMAND = "python3 model/gen_top_cases.py"
# the first element leaves at least 0 and less than one sample after its symbol boundary
FIRST_WINDOW_PS = (0, SAMPLE_PS)
SPREAD_TOLERANCE_PS = 2 * CLOCK_PS      # clk quantisation of the samp_clk edge plus the synchroniser's extra cycle
# rx_tready rises 106 sweep cycles after the partition's reset ends, which the top's two-flop synchroniser releases
# two clk edges after rst_n rises; the bench counts clk edges from the first one after rst_n rises
TREADY_LOW = (108, 108)
# the other runs hold rx_tready low through the sweep and see it rise; the reset run checks the exact cycle, so that
# a miss there does not hide the other runs' checks behind a pending row
TREADY_LOW_OTHER = (106, 10 ** 6)
REQUEST_GAP = 60                        # edges between chained RMA requests
COUNTER_GAP = 52                        # edges between chained counter reads
EAXC = [[0x0010, 0x0011], [0x0120, 0x0121], [0x0230, 0x0231], [0x0340, 0x0341]]


class Case:
    def __init__(self, name, phase_ps, end_edge, seed):
        # the first samp_clk edge falls within one sample, off the 10 ps grid on which clk and samp_clk could meet
        assert 1000 <= phase_ps < SAMPLE_PS and phase_ps % 10 == 3
        self.name = name
        self.model = TopModel(phase_ps, end_edge, random.Random(seed))
        self.rng = random.Random(seed + 1)
        self.ready = self.model.ready_modes
        self.responses = 0
        self.sequence = {}
        self.notes = []
        self.holds = []

    # STIMULUS
    def reset(self, assert_edge, release_edge):
        self.model.grid.reset(assert_edge, release_edge)

    def hold_reset(self, mode_rise, reset_fall, reset_rise, mode_fall):
        """A pulse of rst_n while test_mode is 1, which resets nothing."""
        assert mode_rise < reset_fall < reset_rise < mode_fall
        self.holds.append((mode_rise, reset_fall, reset_rise, mode_fall))
        self.notes.append("edges %d to %d: rst_n pulse under test_mode, no reset" % (reset_fall, reset_rise))

    def load(self, edge, value):
        self.model.grid.load(edge, value)

    def load_for_strobe(self, edge, index, strobe_edge):
        """Load at edge so that carrier 0's strobe for symbol index starts at strobe_edge."""
        value = boundary(index) - STROBE_LEAD - (strobe_edge - edge + 1)
        self.load(edge, value)
        return value

    def set_ready(self, edge, mode):
        self.ready[edge] = mode

    def finish(self, wanted):
        """End the run at the first edge from wanted that lies outside every drain and strobe."""
        grid = self.model.grid
        grid.end_edge = wanted + 20_000
        strobes = grid.build()
        end = wanted
        while any(s.edge - 4 <= end <= s.boundary_edge + DRAIN_SAMPLES + 4 for s in strobes):
            end += 1
        self.model.end_edge = end
        grid.end_edge = end

    def strobes(self):
        grid = self.model.grid
        grid.end_edge = max(grid.end_edge, 20_000)
        return grid.build()

    def rma(self, notbefore, request, chained=True, queue_drop=False, bubble=0):
        frame = Frame(0, request.encode(), notbefore, self.responses if chained else 0, bubble=bubble,
                      request=request, queue_drop=queue_drop, note="RMA " + request.note)
        self.model.add_frame(frame)
        outcome = rma_outcome(request)
        if not queue_drop and (outcome == "failure" or (outcome == "serve" and request.rw != 2)):
            self.responses += 1
        return frame

    def packet(self, port, notbefore, carrier, index, prbs, shape="contiguous", seq=None, eaxc=None, sections=None,
               **options):
        """U-plane frame of one carrier's symbol; prbs maps PRB number to its 28 bytes."""
        key = (port, carrier)
        if seq is None:
            seq = self.sequence.get(key, self.rng.randrange(256))
            self.sequence[key] = (seq + 1) % 256
        eaxc = EAXC[port][carrier] if eaxc is None else eaxc
        sections = make_sections(prbs, shape) if sections is None else sections
        bad_keep = options.pop("bad_keep", None)
        bubble = options.pop("bubble", 0)
        frame = uplane_frame(eaxc, seq, tag_of(index), sections, **options)
        note = "carrier %d symbol %s seq %d %s" % (carrier, tag_of(index), seq, shape)
        record = Frame(port, frame.data, notbefore, bubble=bubble, note=note)
        if bad_keep is not None:
            record.bad_keep_beat, record.bad_keep_value = bad_keep
        return self.model.add_frame(record)

    # EXPECTATION AND FILE
    def write(self, folder):
        expected = self.model.run()
        path = os.path.join(folder, self.name + ".txt")
        lines = ["# generated by %s; do not edit" % COMMAND, "run %s" % self.name,
                 "clock %d %d" % (self.model.phase_ps, self.model.end_edge),
                 "tolerance %d %d %d %d %d" % (FIRST_WINDOW_PS + (SPREAD_TOLERANCE_PS,) +
                                                 (TREADY_LOW if self.name == "reset" else TREADY_LOW_OTHER))]
        for note in expected.log + self.notes:
            lines.append("# " + note)
        releases = sorted(self.model.grid.resets)
        if not releases or releases[0][0] >= 0:
            raise AmbiguousCase("a case starts in reset")
        for assert_edge, release in releases:
            lines.append("reset %d %d" % (assert_edge, release))
        for hold in self.holds:
            lines.append("hold %d %d %d %d" % hold)
        for edge, value in sorted(self.model.grid.loads):
            lines.append("load %d %d" % (edge, value))
        for edge, mode in sorted(self.ready.items()):
            lines.append("ready %d %d" % (edge, mode))
        # a frame that waits for a response must come after the request that makes it
        made = 0
        for frame in sorted((f for f in self.model.frames if f.port == 0), key=lambda f: (f.notbefore, f.ident)):
            if frame.need_resp > made:
                raise AmbiguousCase("frame %d waits for %d responses, %d come before it" % (frame.ident,
                                    frame.need_resp, made))
            if frame.request is not None and not frame.queue_drop:
                outcome = rma_outcome(frame.request)
                made += outcome == "failure" or (outcome == "serve" and frame.request.rw != 2)
        for frame in sorted(self.model.frames, key=lambda f: (f.port, f.notbefore, f.ident)):
            lines.append("frame %d %d %d %d %d %d" % (frame.port, frame.ident, frame.notbefore, frame.need_resp,
                                                      frame.bubble, len(frame.beats)))
            lines.extend("%019x" % ((int(last) << 72) | (keep << 64) | word) for word, keep, last in frame.beats)
        for count, (ident, data, specials, cut) in enumerate(expected.responses):
            lines.append("resp %d %d %d %d %d" % (count, ident, len(data), len(specials), int(cut)))
            for start in range(0, len(data), 16):
                lines.append(" ".join("%02x" % byte for byte in data[start:start + 16]))
            for offset, kind, low, high in specials:
                lines.append("%d %d %d %d" % (offset, kind, low, high))
        for port in range(4):
            for count, (strobe, elements, cut) in enumerate(expected.symbols[port]):
                if strobe.edge >= self.model.end_edge:
                    continue
                if strobe.boundary_edge + DRAIN_SAMPLES + 4 > self.model.end_edge and not cut:
                    raise AmbiguousCase("run ends inside the drain of edge %d" % strobe.edge)
                kind = (1 if elements else 0) | (2 if cut else 0)
                lines.append("sym %d %d %d %d %d" % (port, count, strobe.carrier, strobe.boundary_edge, kind))
                if elements:
                    assert len(elements) == ELEMENTS
                    for start in range(0, ELEMENTS, 8):
                        lines.append(" ".join("%04x%04x" % (i & 0xFFFF, q & 0xFFFF)
                                              for i, q in elements[start:start + 8]))
        lines.append("end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return expected


# SECTIONS AND PRBS

def make_sections(prbs, shape):
    """Sections that carry exactly the PRBs given, in one of the supported shapes."""
    numbers = sorted(prbs)
    if shape == "contiguous":
        runs = []
        for prb in numbers:
            if runs and runs[-1][-1] == prb - 1:
                runs[-1].append(prb)
            else:
                runs.append([prb])
        return [Section(run[0], len(run) % 256 if len(run) < 106 else 0, [prbs[p] for p in run], section_id=k + 1)
                for k, run in enumerate(runs)]
    if shape == "rb1":
        runs = []
        for parity in (0, 1):
            for prb in (p for p in numbers if p % 2 == parity):
                if runs and runs[-1][-1] == prb - 2:
                    runs[-1].append(prb)
                else:
                    runs.append([prb])
        return [Section(run[0], len(run), [prbs[p] for p in run], rb=1, section_id=k + 1)
                for k, run in enumerate(runs)]
    if shape == "single":
        return [Section(prb, 1, [prbs[prb]], section_id=k + 1) for k, prb in enumerate(numbers)]
    if shape.startswith("stride"):
        # one PRB a section, in passes of a constant stride over the PRBs given
        stride = int(shape[6:])
        order = [prb for first in range(stride) for prb in numbers if prb % stride == first]
        return [Section(prb, 1, [prbs[prb]], section_id=k + 1) for k, prb in enumerate(order)]
    raise ValueError(shape)


def full_symbol(rng, extreme=False):
    prbs = {}
    for prb in range(106):
        if extreme and prb % 3 == 0:
            mantissas = [rng.choice((-256, 255, -255, 1, -1, 0)) for _ in range(24)]
            prbs[prb] = build_prb(prb % 16, mantissas)
        else:
            prbs[prb] = random_prb(rng)
    return prbs


def strobe_edge(first_edge, first_index, index, carrier):
    """Edge of carrier's strobe for symbol index, when carrier 0's strobe for first_index is at first_edge."""
    distance = (boundary(index) - boundary(first_index)) % 78_643_200
    return first_edge + distance + 1096 * carrier


# CONFIGURATION
# CTRL, EAXC0, EAXC1, GAIN0, GAIN1, OPEN0, CLOSE0, OPEN1, CLOSE1 of each port, from word 1.

def configure(case, edge, gains=None, ctrl=None, bounds=None):
    for port in range(4):
        gain = gains[port] if gains else (0x4000, 0x4000)
        words = [3 if ctrl is None else ctrl[port], EAXC[port][0], EAXC[port][1], gain[0], gain[1]]
        words += bounds[port] if bounds else [4416, 352, 4416, 352]
        data = b"".join(word.to_bytes(4, "big") for word in words)
        request = RmaRequest(1, 0x1004 + 0x100 * port, len(data), data, rma_id=port, note="configure port %d" % port)
        case.rma(edge + REQUEST_GAP * port, request)
    return edge + REQUEST_GAP * 4


def split_options(options):
    sending = {key: options.pop(key) for key in ("chained", "queue_drop", "bubble") if key in options}
    return sending, options


def read(case, edge, address, length, **options):
    sending, fields = split_options(options)
    return case.rma(edge, RmaRequest(0, address, length, note="read 0x%x" % address, **fields), **sending)


def write(case, edge, address, words, rw=1, **options):
    sending, fields = split_options(options)
    data = b"".join(word.to_bytes(4, "big") for word in words)
    return case.rma(edge, RmaRequest(rw, address, len(data), data, note="write 0x%x" % address, **fields), **sending)


def read_counters(case, edge, ports=range(4), carriers=True, port_events=True, top=True):
    for port in ports:
        if carriers:
            for carrier in (0, 1):
                read(case, edge, 0x2000 + 4 * (32 * port + 16 * carrier), 32)
                edge += REQUEST_GAP
        if port_events:
            read(case, edge, 0x2000 + 4 * (128 + 16 * port), 12)
            edge += REQUEST_GAP
    if top:
        read(case, edge, 0x2000 + 4 * 192, 12)
        edge += REQUEST_GAP
    return edge


# RUNS

def case_rma():
    """Top, partition and counter registers over RMA: lengths, alignment, failures, the queue, backpressure."""
    case = Case("rma", 11_113, 0, 11)
    case.reset(-1, 3)
    case.load_for_strobe(20, 40_000, 520)
    requests = [
        lambda e: read(case, e, 0x0000, 12),
        lambda e: write(case, e, 0x0008, [0xDEADBEEF]),
        lambda e: read(case, e, 0x0008, 4),
        lambda e: write(case, e, 0x0008, [0x12345678], rw=2),
        lambda e: read(case, e, 0x0000, 16, vlan=0x0123),
        lambda e: write(case, e, 0x1000, [0xFFFFFFFF - k for k in range(16)]),
        lambda e: read(case, e, 0x1000, 64),
        lambda e: write(case, e, 0x1324, [0x4000 + k for k in range(6)], vlan=0x0ABC),
        lambda e: read(case, e, 0x12F0, 64),
        lambda e: read(case, e, 0x0FF0, 64, pad=30),
        lambda e: read(case, e, 0x1100, 40),
        lambda e: read(case, e, 0x1200, 40),
        lambda e: write(case, e, 0x0000, [0x11111111, 0x22222222]),
        lambda e: write(case, e, 0x2000, [0x33333333]),
        lambda e: read(case, e, 0x0000, 12),
        lambda e: case.rma(e, RmaRequest(0, 0x0008, 0, note="length 0")),
        lambda e: case.rma(e, RmaRequest(1, 0x0008, 68, bytes(range(68)), note="length 68")),
        lambda e: case.rma(e, RmaRequest(0, 0x0000, 68, note="read length 68")),
        lambda e: case.rma(e, RmaRequest(2, 0x0008, 68, bytes(68), note="length 68 without response")),
        lambda e: case.rma(e, RmaRequest(1, 0x0008, 1400, bytes([0xA5]) * 1400, note="length 1400")),
        lambda e: case.rma(e, RmaRequest(0, 0x0008, 6, note="length 6")),
        lambda e: case.rma(e, RmaRequest(0, 0x0002, 4, note="address 0x2")),
        lambda e: case.rma(e, RmaRequest(1, 0x100A, 4, bytes(4), note="address 0x100a")),
        lambda e: case.rma(e, RmaRequest(3, 0x0008, 4, note="read/write 3")),
        lambda e: case.rma(e, RmaRequest(1, 0x0008, 8, bytes(4), note="write data short of its length")),
        lambda e: case.rma(e, RmaRequest(0, 0x0008, 4, req_resp=1, note="a response, ignored")),
        lambda e: case.rma(e, RmaRequest(0, 0x0008, 4, cut=28, note="cut to 28 bytes, ignored")),
        lambda e: read(case, e, 0x0008, 4),
        # the payload size ends the message: what follows is padding, never data
        lambda e: case.rma(e, RmaRequest(1, 0x1010, 8, bytes.fromhex("00003000"), pad=8,
                                         note="write data short of its length, 8 bytes of padding")),
        lambda e: case.rma(e, RmaRequest(1, 0x1010, 8, bytes.fromhex("00003000"), pad=31, vlan=0x0042,
                                         note="write data short of its length, 31 bytes of padding")),
        lambda e: case.rma(e, RmaRequest(1, 0x1010, 8, bytes.fromhex("0000300000002000"), payload=19, pad=5,
                                         note="write whose payload size ends 1 byte short of its data")),
        lambda e: read(case, e, 0x1010, 8),
        lambda e: case.rma(e, RmaRequest(1, 0x1010, 8, bytes.fromhex("0000300000002000"), payload=21,
                                         note="write whose payload size runs 1 byte past the frame's end")),
        lambda e: case.rma(e, RmaRequest(1, 0x1010, 8, bytes.fromhex("0000100000001100"), payload=20, cut=34,
                                         note="write whose frame ends inside its data")),
        lambda e: read(case, e, 0x1010, 8),
        lambda e: write(case, e, 0x0008, [0x600DF00D], pad=20),
        lambda e: read(case, e, 0x0000, 12, payload=12, pad=20),
        lambda e: case.rma(e, RmaRequest(0, 0x0000, 12, payload=11, pad=20, note="payload size 11, ignored")),
        lambda e: case.rma(e, RmaRequest(0, 0x0000, 12, payload=0, pad=20, note="payload size 0, ignored")),
    ]
    edge = 40
    for request in requests:
        frame = request(edge)
        edge += REQUEST_GAP + len(frame.data) // 8 * CLOCK_PS // SAMPLE_PS

    # one-deep queue: the first response waits for tready, the second request waits, two more are dropped
    case.set_ready(edge, 0)
    read(case, edge + 5, 0x0008, 4, rma_id=0xA1)
    read(case, edge + 25, 0x0000, 4, rma_id=0xA2, chained=False)
    read(case, edge + 45, 0x2000 + 4 * 192, 12, rma_id=0xA3, chained=False, queue_drop=True)
    write(case, edge + 65, 0x0008, [0xBAD0BAD0], rw=2, chained=False, queue_drop=True)
    case.set_ready(edge + 90, 3)
    edge += 160
    case.set_ready(edge, 2)
    read(case, edge, 0x0008, 4)

    # counters once their events are 1,000 cycles old, and late enough that carrier 0's release after its strobe at
    # edge 2712 is counted before the reads, not during them
    edge += REQUEST_GAP + 280 + 400
    read(case, edge, 0x2000 + 4 * 192, 12)
    read(case, edge + REQUEST_GAP, 0x2000, 64, bubble=1)
    read(case, edge + 2 * REQUEST_GAP, 0x2000 + 4 * 128, 64)
    read(case, edge + 3 * REQUEST_GAP, 0x0000, 16)

    # bits 47:16 set: no register answers, so reads give 0 and writes change nothing
    edge += 4 * REQUEST_GAP
    write(case, edge, 0x0001_0000_0008, [0x0BADF00D])
    write(case, edge + REQUEST_GAP, 0x8000_0000_1004, [0x5A5A5A5A, 0x00000777])
    read(case, edge + 2 * REQUEST_GAP, 0xFFFF_0000_0000, 16)
    read(case, edge + 3 * REQUEST_GAP, 0x0100_0000_1000, 16)
    read(case, edge + 4 * REQUEST_GAP, 0x0008, 4)
    read(case, edge + 5 * REQUEST_GAP, 0x1000, 16)
    case.finish(edge + 6 * REQUEST_GAP + 60)
    return case


def grid_case(name, phase, seed, first_symbol, shapes, extreme, gains):
    """Epoch near a boundary, both carriers of every port released, with data for the symbols after it."""
    case = Case(name, phase, 0, seed)
    case.reset(-1, 3)
    configure(case, 40, gains=gains, ctrl=[3, 3, 3, 1])
    k0 = first_symbol
    first = 730
    case.load_for_strobe(330, k0, first)
    read(case, 520, 0x000C, 4)
    rng = case.rng
    for port in range(4):
        edge = first + 400 + 3 * port
        # carrier 0: the next symbol, and the one after it sent one symbol early
        for index in (k0 + 1, k0 + 2):
            prbs = full_symbol(rng, extreme)
            if port == 2 and index == k0 + 1:
                prbs = {p: prbs[p] for p in prbs if not 50 <= p < 56}
            case.packet(port, edge, 0, index, prbs, shapes[port % len(shapes)],
                        vlan=0x0100 + port if port == 1 else None)
            edge += 130
        # carrier 1, after its first strobe
        edge = strobe_edge(first, k0, k0, 1) + 400 + 3 * port
        case.packet(port, edge, 1, k0 + 1, full_symbol(rng, extreme), shapes[(port + 1) % len(shapes)])
    read(case, strobe_edge(first, k0, k0 + 1, 0) + 650, 0x000C, 4)
    edge = strobe_edge(first, k0, k0 + 1, 1) + 620
    for port in range(4):
        for carrier in (0, 1):
            read(case, edge, 0x2000 + 4 * (32 * port + 16 * carrier), 32)
            edge += COUNTER_GAP
    case.finish(strobe_edge(first, k0, k0 + 2, 0) + 350)
    return case


def case_grid_even():
    # symbol 6 first, so that long symbol 7 is released and followed
    # gain 0x1FFF with mantissa 1 and exponent 0 lands one below the rounding half
    gains = [(0x1FFF, 0x4000), (0x7FFF, 0x8000), (0x2000, 0xC000), (0x0001, 0xFFFF)]
    return grid_case("grid_even", 24_563, 21, 3 * 140 + 2 * 14 + 6, ["contiguous", "rb1"], True, gains)


def case_grid_odd():
    # symbol 13 of the cycle's last frame first: the grid wraps to frame 0, whose symbol 0 is long
    gains = [(0x4000, 0x4000), (0x6001, 0xA001), (0x2000, 0xC000), (0x0001, 0xFFFF)]
    return grid_case("grid_odd", 2_003, 22, 140 * 255 + 9 * 14 + 13, ["single", "contiguous", "rb1"], False, gains)


def case_counters():
    """Sequence gaps, repeats, reorder and a sender restart; early, late and dropped frames; counters read back."""
    case = Case("counters", 7_773, 0, 31)
    case.reset(-1, 3)
    bounds = [[4416, 352, 4416, 352]] * 2 + [[1000, 352, 4416, 352], [4416, 352, 4416, 352]]
    configure(case, 40, bounds=bounds)
    # the load converts inside symbol 13 of frame 4, so the first strobe crosses a frame boundary
    k0 = 5 * 140
    first = 730
    case.load_for_strobe(330, k0, first)
    rng = case.rng
    n1 = k0 + 1
    strobe_c0 = strobe_edge(first, k0, n1, 0)
    edge = first + 400

    # port 1, carrier 0: gaps, a repeat, reorder and a sender restart (lost 9 + 2 + 77 = 88, one duplicate)
    for number, seq in enumerate([10, 20, 20, 21, 19, 22, 100, 101, 0, 1]):
        case.packet(1, edge + 2 * number, 0, n1, {number: random_prb(rng)}, seq=seq)

    # port 1, carrier 1: an EAXC1 write clears the reference, so 200 after 51 loses nothing
    c1 = strobe_edge(first, k0, k0, 1) + 400
    case.packet(1, c1, 1, n1, {0: random_prb(rng)}, seq=50)
    case.packet(1, c1 + 2, 1, n1, {1: random_prb(rng)}, seq=51)
    write(case, c1 + 30, 0x1100 + 4 * 3, [EAXC[1][1]])
    case.packet(1, c1 + 120, 1, n1, {2: random_prb(rng)}, seq=200)
    case.packet(1, c1 + 122, 1, n1, {3: random_prb(rng)}, seq=201)

    # port 2 (OPEN0 = 1000): early and late by tag, early past OPEN0, accepted, late by remain
    case.packet(2, edge, 0, k0 + 3, {0: random_prb(rng)})
    case.packet(2, edge + 3, 0, k0 - 1, {1: random_prb(rng)})
    case.packet(2, edge + 6, 0, n1, {2: random_prb(rng)})
    case.packet(2, edge + 9, 1, k0, {4: random_prb(rng)})
    case.packet(2, edge + 12, 1, k0 + 2, {5: random_prb(rng)})
    case.model.add_frame(Frame(2, RmaRequest(0, 0x0000, 4).encode(), edge + 15, note="RMA on port 2"))
    case.packet(2, strobe_c0 - 700, 0, n1, {3: random_prb(rng)})
    case.packet(2, strobe_c0 - 200, 0, n1, {6: random_prb(rng)})

    # port 3: frame drops and a section drop
    prbs = full_symbol(rng)
    case.packet(3, edge, 0, n1, {p: prbs[p] for p in range(20)})
    case.packet(3, edge + 10, 0, n1, {30: prbs[30]}, ethertype=0x0800)
    case.packet(3, edge + 12, 0, n1, {31: prbs[31]}, bad_keep=(2, 0x0F))
    case.packet(3, edge + 14, 0, n1, {32: prbs[32]}, eaxc=0x0777)
    case.packet(3, edge + 16, 0, n1, {33: prbs[33]}, revision=2)
    case.packet(3, edge + 18, 0, n1, {34: prbs[34]}, cut=20)
    sections = make_sections({40: prbs[40], 41: prbs[41]}, "single")
    sections[1].iq_width = 8
    case.packet(3, edge + 20, 0, n1, {}, sections=sections)

    # port 0: frame drops and a section drop, then a whole symbol on carrier 0
    case.packet(0, edge, 0, n1, {50: prbs[50]}, ethertype=0x0800)
    case.packet(0, edge + 2, 0, n1, {51: prbs[51]}, bad_keep=(2, 0x3F))
    case.packet(0, edge + 4, 0, n1, {52: prbs[52]}, cut=26)
    case.packet(0, edge + 6, 0, n1, {53: prbs[53]}, c_bit=1)
    case.packet(0, edge + 8, 0, n1, {54: prbs[54]}, message_type=2)
    case.packet(0, edge + 10, 0, n1, {55: prbs[55]}, data_direction=0)
    case.packet(0, edge + 12, 0, n1, {56: prbs[56], 57: prbs[57]}, cut=14 + 4 + 8 + 6 + 28 + 10)
    case.packet(0, edge + 250, 0, n1, full_symbol(rng), "rb1", vlan=0x0042)

    # counters once every event has settled, away from strobes
    edge = strobe_c0 + 610
    for port in range(4):
        for carrier in (0, 1):
            read(case, edge, 0x2000 + 4 * (32 * port + 16 * carrier), 32)
            edge += COUNTER_GAP
    edge = read_counters(case, strobe_edge(first, k0, n1, 1) + 610, carriers=False, port_events=True, top=True)
    case.finish(edge + 60)
    return case


def case_workload():
    """Every port takes back-to-back whole-symbol frames at one beat per cycle while both carriers release."""
    case = Case("workload", 30_013, 0, 41)
    case.reset(-1, 3)
    configure(case, 40)
    # symbols 12 and 13 of frame 7 first, so that packets one symbol early cross into frame 8
    k0 = 7 * 140 + 9 * 14 + 12
    first = 730
    case.load_for_strobe(330, k0, first)
    case.set_ready(0, 1)
    grid = case.model.grid
    case.strobes()
    rng = case.rng
    # strides 3, 5 and 6 load one bank the most (record queue cycle model)
    shapes = ["stride3", "contiguous", "stride5", "rb1", "stride6", "stride4", "stride7", "stride2", "stride8"]
    start = first + 380
    stop = strobe_edge(first, k0, k0 + 2, 0) - 352 - 160
    model = case.model
    for port in range(4):
        end_ps = model.edge_ps(start + port)
        count = 0
        turn = 0
        while model.edge_position(end_ps) < stop:
            begin = model.edge_position(model.clock_edge_after(end_ps - 1))
            chosen = None
            for attempt in range(4):
                carrier = (turn + attempt) % 2
                for index in range(k0, k0 + 4):
                    if accepted_through(grid, carrier, index, begin - 4, begin + 10):
                        chosen = (carrier, index)
                        break
                if chosen:
                    break
            turn += 1
            if chosen is None:
                end_ps += 10 * SAMPLE_PS
                continue
            prbs = full_symbol(rng, extreme=count % 4 == 0)
            shape = shapes[(count + port) % len(shapes)]
            notbefore = int(model.edge_position(end_ps)) - 1
            frame = case.packet(port, notbefore, chosen[0], chosen[1], prbs, shape)
            count += 1
            end_ps = max(model.clock_edge_after(model.edge_ps(notbefore)), end_ps) + (len(frame.data) + 7) // 8 * CLOCK_PS
    # no overflow, late record or drop under the supported traffic
    edge = strobe_edge(first, k0, k0 + 2, 0) + 620
    for port in range(4):
        for carrier in (0, 1):
            read(case, edge, 0x2000 + 4 * (32 * port + 16 * carrier), 32)
            edge += COUNTER_GAP
    case.finish(edge + 60)
    return case


def accepted_through(grid, carrier, index, first, last):
    """The window accepts a packet of this carrier and symbol at every edge from first to last."""
    for position in range(int(first), int(last) + 1, 2):
        view = grid.view(carrier, position)
        if view is None or not view.valid:
            return False
        if view.next_tag != tag_of(index) and view.cycles_since_strobe is None:
            return False
        if judge_window(tag_of(index), view, 4416 - 40, 352 + 120) != "accepted":
            return False
        if view.cycles_since_strobe is not None and view.cycles_since_strobe < DRAIN_CYCLES + 200:
            return False
    return True


def case_reload():
    """Loads while the grid runs, each during a drain: a step back of 2 samples, a forward step followed by a second
    load while the grid waits, an epoch jump of 256 frames less five symbols, which starts again from the new time,
    a step back of three symbols, which goes on after the last strobed symbol, and a step back of two symbols across
    a subframe boundary. Carrier 1's first symbol carries data and is released again after the jumps, as zeros,
    since every record is emptied once read. Then loads taken 5 to 20 samples before a strobe point: two of the
    grid's own time, which change no strobe and whose symbols carry data, a step forward of 600 samples and a step
    back of 400."""
    case = Case("reload", 15_553, 0, 51)
    case.reset(-1, 3)
    configure(case, 40)
    k0 = 9 * 140 + 5 * 14 + 1
    first = 730
    value = case.load_for_strobe(330, k0, first)
    rng = case.rng
    # a load at edge L with value E makes the sample that starts at edge n equal to E + 1 + n - L
    back = first + 5
    value2 = value + (back - 330) - 2
    case.load(back, value2)
    # carrier 1's symbol k0 once the step back has converted
    for port in range(4):
        case.packet(port, first + 510 + port, 1, k0, full_symbol(rng), "contiguous")
    forward = first + 2 + 1096 + 6
    value3 = value2 + 1 + (forward - back) + 3000 - 1
    case.load(forward, value3)
    # a second load while the grid still waits for the drain: the latest load wins
    again = forward + 40
    value3 = value3 + (again - forward) + 500
    case.load(again, value3)
    forward = again
    later = [s for s in case.strobes() if s.carrier == 0 and s.edge > forward + 600]
    # data for the symbol in whose drain the jump comes
    for port in range(4):
        case.packet(port, later[0].edge - 1400 + port, 0, later[0].index, full_symbol(rng), "rb1")
    third = later[0].edge + 8
    value4 = value3 + (third - forward) + SAMPLES_PER_CYCLE - 5 * 2192
    case.load(third, value4)
    read(case, third - 200, 0x000C, 4)
    # back by three symbols during carrier 1's drain: both carriers go on after their last strobed symbol
    later = [s for s in case.strobes() if s.carrier == 1 and s.edge > third + 600]
    fourth = later[0].edge + 4
    value5 = value4 + (fourth - third) - 3 * 2192
    case.load(fourth, value5)
    # back by two short symbols in carrier 0's drain of the first symbol of a subframe: carrier 0 converts to
    # the last symbol of the subframe before, so the grid steps across the subframe boundary to find its last
    # strobed symbol and goes on after it
    later = [s for s in case.strobes() if s.carrier == 0 and s.edge > fourth + 600 and s.index % 14 == 0]
    fifth = later[0].edge + 4
    case.load(fifth, value5 + (fifth - fourth) - 2 * 2192)
    # run on past carrier 1's next strobe, the one after its last strobed symbol, to its second release of k0
    after = [s for s in case.strobes() if s.carrier == 1 and s.edge > fifth + 600]
    assert after[1].index == k0
    # loads taken a few samples before a strobe point, each of which waits for that strobe and its drain: the grid's
    # own time before carrier 0's and carrier 1's strobes, whose symbols carry data, a step forward of 600 samples,
    # which passes over no strobe point, and a step back of 400 samples, after which carrier 0 goes on after the
    # symbol it strobed while the load waited rather than strobe it again 400 samples later
    edge = after[1].edge + 400
    for carrier, ahead, step in ((0, 5, 0), (1, 20, 0), (0, 12, 600), (0, 20, -400)):
        case.model.grid.end_edge = edge + 10_000
        target = [s for s in case.strobes() if s.carrier == carrier and s.edge > edge + 1500][0]
        if step == 0:
            for port in range(4):
                case.packet(port, target.edge - 1400 + port, carrier, target.index, full_symbol(rng), "contiguous")
        load_edge = target.edge - ahead
        case.load(load_edge, case.model.grid.segments[-1].time(load_edge) - 1 + step)
        edge = target.edge
    # run on past carrier 0's next strobe after the step back
    case.model.grid.end_edge = edge + 10_000
    last = [s for s in case.strobes() if s.edge > edge + 400 and s.carrier == 0]
    case.finish(last[0].edge + 350)
    return case


def case_window():
    """Packets at the open bound, sent in the same cycles on every port. Ports 1 and 3 judge each carrier's next
    symbol N against OPEN = X; ports 0 and 2 judge the symbol after N against OPEN = X + len(N), which is the same
    bound in time. A sweep of three packets 3 samples apart straddles the bound; three sweeps per carrier and symbol
    length, 1 sample apart, take every sample from X - 4 to X + 4. Each packet may be early or accepted, but every
    port must count the same."""
    case = Case("window", 26_653, 0, 71)
    case.reset(-1, 3)
    bound = 1000
    length = lambda index: 2208 if index % 7 == 0 else 2192
    k0 = 100 * 140 + 3 * 14 + 5
    first = 730
    after = [[bound + length(k0 + 1)] * 4 if port % 2 == 0 else [bound] * 4 for port in range(4)]
    configure(case, 40, bounds=[[row[0], 352, row[1], 352] for row in after])
    case.load_for_strobe(330, k0, first)
    rng = case.rng
    opened = [bound + length(k0 + 1)] * 2

    def set_open(edge, carrier, index):
        if opened[carrier] != bound + length(index):
            opened[carrier] = bound + length(index)
            for port in (0, 2):
                write(case, edge + 60 * port // 2, 0x1000 + 0x100 * port + 4 * (6 + 2 * carrier), [opened[carrier]])

    def sweep(carrier, index, strobe, offset):
        for k in range(3):
            notbefore = strobe - bound - 4 + offset + 3 * k
            for port in range(4):
                tag = index + 1 if port % 2 == 0 else index
                frame = case.packet(port, notbefore, carrier, tag, {3 * offset + k: random_prb(rng)})
                frame.either = True
        for port in range(4):
            tag = index + 1 if port % 2 == 0 else index
            case.packet(port, strobe - bound + 150, carrier, tag, full_symbol(rng), "contiguous")

    # short symbols 6, 8 and 9 and long symbol 7 in turn, both carriers
    offsets = {k0 + 1: (0, 1), k0 + 2: (0, 2), k0 + 3: (1, 2), k0 + 4: (2, 0)}
    for index in range(k0 + 1, k0 + 5):
        for carrier in (0, 1):
            strobe = strobe_edge(first, k0, index, carrier)
            set_open(strobe - bound - 500, carrier, index)
            sweep(carrier, index, strobe, offsets[index][carrier])

    # forward jumps to long symbols 14 and 21, each loaded after carrier 1's sweep
    jumps = {k0 + 9: (1, 0), k0 + 16: (2, 1)}
    load_edge = strobe_edge(first, k0, k0 + 4, 1) - 400
    for index, (offset0, offset1) in jumps.items():
        start = load_edge + 1300
        case.load_for_strobe(load_edge, index, start)
        set_open(load_edge + 60, 0, index)
        set_open(load_edge + 560, 1, index)
        sweep(0, index, start, offset0)
        sweep(1, index, start + 1096, offset1)
        load_edge = start + 1096 - 400

    # every port counts what port 0 counts
    edge = start + 610
    reference = {}
    for port in range(4):
        for carrier in (0, 1):
            address = 0x2000 + 4 * (32 * port + 16 * carrier)
            equal = {word: (reference[carrier], word) for word in (0, 3)} if port else None
            frame = read(case, edge, address, 32, equal_to=equal)
            reference.setdefault(carrier, frame.request)
            edge += COUNTER_GAP
    case.finish(start + 1096 + 350)
    return case


def case_reset():
    """Reset in mid traffic: a drain, frames on every port and an RMA response; then an access in the first cycle
    after the reset ends on every interface."""
    case = Case("reset", 19_093, 0, 61)
    case.reset(-1, 3)
    configure(case, 40)
    k0 = 2 * 140 + 7 * 14 + 9
    first = 730
    case.load_for_strobe(330, k0, first)
    rng = case.rng
    strobe1 = strobe_edge(first, k0, k0 + 1, 0)
    reset_at = strobe1 + 20
    release = reset_at + 20
    for port in range(4):
        case.packet(port, first + 400 + port, 0, k0 + 1, full_symbol(rng), "contiguous")
    # an RMA response held by tready, then a frame in flight on every port when the reset comes
    case.set_ready(reset_at - 170, 0)
    read(case, reset_at - 160, 0x1000, 64)
    for port in range(4):
        case.packet(port, reset_at - 30 - 15 * port, 1, k0 + 2, full_symbol(rng))
    case.reset(reset_at, release)
    case.responses -= 1                 # the held response never arrives
    case.set_ready(release + 1, 2)
    # first cycle after the reset: a beat on every port, an RMA request on port 0, an epoch load
    read(case, reset_at + 1, 0x0000, 12, chained=False, rma_id=0x77)
    for port in (1, 2, 3):
        case.packet(port, reset_at + 1, 0, k0 + 3, {0: random_prb(rng)})
    k1 = k0 + 40
    first2 = release + 3 + 420
    case.load_for_strobe(release + 3, k1, first2)
    edge = configure(case, release + 120)
    read(case, edge, 0x1000, 16)
    read(case, edge + REQUEST_GAP, 0x0008, 4)
    for port in range(4):
        case.packet(port, first2 + 400 + port, 0, k1 + 1, full_symbol(rng), "rb1")
    edge = read_counters(case, strobe_edge(first2, k1, k1 + 1, 0) + 620, ports=(0, 1), carriers=True,
                         port_events=True, top=True)

    # a pulse of rst_n under test_mode in mid traffic: frames in flight on every port, carrier 0 draining and an RMA
    # request served; nothing is reset, so registers, ring, counters and the grid go on as if it had not come
    hold = strobe_edge(first2, k1, k1 + 2, 0)
    write(case, max(edge, hold - 900), 0x0008, [0x5CA77E57])
    for port in range(4):
        case.packet(port, hold - 800 + port, 0, k1 + 2, full_symbol(rng), "stride3")
        case.packet(port, strobe_edge(first2, k1, k1 + 1, 1) + 400 + port, 1, k1 + 2, full_symbol(rng), "single")
        case.packet(port, hold + (28 if port == 0 else 10 + port), 0, k1 + 3, full_symbol(rng), "contiguous")
    case.hold_reset(hold + 20, hold + 40, hold + 60, hold + 90)
    case.set_ready(hold + 20, 0)
    read(case, hold + 24, 0x1000, 64)
    case.set_ready(hold + 75, 2)
    read(case, hold + 150, 0x0008, 4)
    read(case, hold + 210, 0x1300, 40)
    read(case, hold + 270, 0x000C, 4)
    edge = hold + 620
    for port in range(4):
        for carrier in (0, 1):
            read(case, edge, 0x2000 + 4 * (32 * port + 16 * carrier), 32)
            edge += COUNTER_GAP
    case.finish(strobe_edge(first2, k1, k1 + 3, 0) + 350)
    return case


CASES = [case_rma, case_grid_even, case_grid_odd, case_counters, case_workload, case_reload, case_reset,
         case_window]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/top")
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for build in CASES:
        name = build.__name__[5:]
        if options.only and name not in options.only:
            continue
        case = build()
        expected = case.write(options.out)
        symbols = sum(len(port) for port in expected.symbols)
        marks = [(number, special) for number, response in enumerate(expected.responses) for special in response[2]]
        words = [(number, offset, low, high) for number, (offset, kind, low, high) in marks if kind == 0]
        paired = {(number, offset) for number, (offset, kind, _, _) in marks if kind == 2}
        paired |= {(low, high) for _, (_, kind, low, high) in marks if kind == 2}
        exact = sum(low == high for _, _, low, high in words)
        equal = sum(low != high and (number, offset) in paired for number, offset, low, high in words)
        print("%s: %d frames, %d responses, %d symbols, %d of %d counter words exact, %d held equal across ports, "
              "end edge %d" % (case.name, len(case.model.frames), len(expected.responses), symbols, exact, len(words),
                               equal, case.model.end_edge))


if __name__ == "__main__":
    sys.exit(main())

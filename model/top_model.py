import heapq
from dataclasses import dataclass, field

from fta_frame import DESTINATION, ETHERTYPE_ECPRI, ETHERTYPE_VLAN, MESSAGE_RMA, SOURCE, common_header, split_beats
from fta_frame import Frame as BuiltFrame
from fta_model import Registers
from fta_parse import AmbiguousCase, parse_frame
from fta_release import prb_elements, signed16
from fta_ring import Ring
from fta_window import GridView, SequenceState, judge_window

# CLOCKS, IN PICOSECONDS
CLOCK_PS = 8510
CLOCK_FIRST_EDGE_PS = 4255        # the bench starts clk low and toggles it every half period
SAMPLE_PS = 32550
DRAIN_CYCLES = 1300
LOAD_DELAY = 32                   # samples from the start of a load's conversion to the sample it takes effect at
COUNTER_DELAY_CYCLES = 1000
SWEEP_CYCLES = 106
LANES = 1

# NUMEROLOGY, IN SAMPLES
SAMPLES_PER_CYCLE = 78_643_200    # 256 frames
SAMPLES_PER_FRAME = 307_200
SAMPLES_PER_SUBFRAME = 30_720
SAMPLES_PER_HALF = 15_360
SYMBOLS_PER_CYCLE = 35_840
LONG_SYMBOL = 2208
SHORT_SYMBOL = 2192
CARRIER1_OFFSET = 1096
STROBE_LEAD = 3
ELEMENTS = 1272

# MARGINS, IN SAMPLES
LAG = 3                           # the grid at a partition trails the samp_clk edge by under 3 samples
READ_SLACK = 40                   # an RMA request is served within this many samples of its arrival
RESPONSE_SLACK = 50               # and its response has left by then, with tready toggling
DRAIN_SAMPLES = DRAIN_CYCLES * CLOCK_PS // SAMPLE_PS + 1
COUNTER_DELAY_SAMPLES = COUNTER_DELAY_CYCLES * CLOCK_PS // SAMPLE_PS + 1

UNSURE = object()                 # ring data of a packet that may have been dropped

# TOP REGISTERS AND COUNTERS
ID_VALUE = 0x46544101
ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_SCRATCH, ADDRESS_TIME = 0x0, 0x4, 0x8, 0xC
PORT_BASE = 0x1000
COUNTER_BASE = 0x2000
COUNTERS = 256
EVENTS = {"accepted": 0, "lost": 1, "duplicate": 2, "early": 3, "late": 4, "overflow": 5, "late_record": 6,
          "released": 7}
PORT_EVENTS = {"frame_drop": 0, "section_drop": 1, "rma_drop": 2}
TOP_EVENTS = {"served": 192, "failed": 193, "queue_drop": 194}


# NUMEROLOGY

def tag_of(index):
    index %= SYMBOLS_PER_CYCLE
    return (index // 140, index // 14 % 10, index % 14)


def index_of(tag):
    return (tag[0] * 10 + tag[1]) * 14 + tag[2]


def symbol_length(index):
    return LONG_SYMBOL if index % 7 == 0 else SHORT_SYMBOL


def boundary(index, carrier=0):
    """Sample at which the symbol of this index starts for the carrier."""
    index %= SYMBOLS_PER_CYCLE
    within = index % 7
    start = (index // 140) * SAMPLES_PER_FRAME + (index // 14 % 10) * SAMPLES_PER_SUBFRAME
    start += (index // 7 % 2) * SAMPLES_PER_HALF + (0 if within == 0 else LONG_SYMBOL + (within - 1) * SHORT_SYMBOL)
    return (start + CARRIER1_OFFSET * carrier) % SAMPLES_PER_CYCLE


def symbol_at(time):
    """Index of carrier 0's symbol that holds this sample."""
    time %= SAMPLES_PER_CYCLE
    frame, rest = divmod(time, SAMPLES_PER_FRAME)
    subframe, rest = divmod(rest, SAMPLES_PER_SUBFRAME)
    half, rest = divmod(rest, SAMPLES_PER_HALF)
    within = 0 if rest < LONG_SYMBOL else 1 + (rest - LONG_SYMBOL) // SHORT_SYMBOL
    return frame * 140 + subframe * 14 + half * 7 + within


def first_strobe_from(time, carrier):
    """First symbol of the carrier whose strobe sample, boundary less 3, is at or after time."""
    point = (time + STROBE_LEAD - CARRIER1_OFFSET * carrier) % SAMPLES_PER_CYCLE
    index = symbol_at(point)
    if boundary(index) != point:
        index = (index + 1) % SYMBOLS_PER_CYCLE
    return index


# TIME GRID, IN samp_clk EDGES
# Edge n is the n-th rising edge of samp_clk in the bench. A load taken at edge L with value E makes the sample
# that starts at edge L - 1 sample E, since that is the cycle in which epoch_load is 1.

@dataclass
class Strobe:
    edge: int                     # edge at which the strobe sample starts
    carrier: int
    index: int

    @property
    def boundary_edge(self):
        return self.edge + STROBE_LEAD

    @property
    def tag(self):
        return tag_of(self.index)


@dataclass
class Segment:
    """One timeline of the grid, from the sample at which its load takes effect."""
    load_edge: int
    value: int
    switch_lo: int                # the load takes effect at an edge from switch_lo to switch_hi
    switch_hi: int
    end: int = None               # edge from which a later load or a reset replaces it
    first: list = None            # first symbol index strobed after the load took effect, per carrier

    def time(self, edge):
        return (self.value + 1 + edge - self.load_edge) % SAMPLES_PER_CYCLE

    def edge_of(self, time):
        return self.load_edge - 1 + (time - self.value) % SAMPLES_PER_CYCLE


class TimeGrid:
    """The grid runs on through a load. The load waits until every drain has ended and no strobe is due within the
    load delay, is converted, and takes effect LOAD_DELAY samples after the conversion starts; a later load before
    then replaces it. The first load after reset raises tg_valid where it takes effect."""

    def __init__(self, end_edge):
        self.end_edge = end_edge
        self.loads = []
        self.resets = []
        self.strobes = []
        self.segments = []
        self.dark = []            # (first, last) edges in which the grid's state is not settled
        self.pending = []         # (first, last) edges from a load until it takes effect or is replaced

    def load(self, edge, value):
        self.loads.append((edge, value % SAMPLES_PER_CYCLE))

    def reset(self, assert_edge, release_edge):
        self.resets.append((assert_edge, release_edge))

    def build(self):
        self.strobes = []
        self.segments = []
        self.dark = []
        self.pending = []
        events = sorted([(edge, 1, value) for edge, value in self.loads] +
                        [(edge, 0, release) for edge, release in self.resets])
        events.append((self.end_edge + 4000, 2, None))
        self._segment = None
        self._next = [None, None]
        self._last = [None, None]
        self._last_edge = None
        waiting = None
        position = 0
        while position < len(events):
            edge, kind, value = events[position]
            if waiting is not None:
                switch_lo, switch_hi = self._quiet_span(waiting[0], edge)
                if switch_hi + 2 < edge:
                    self._run_until(switch_lo)
                    self._take_effect(waiting, switch_lo, switch_hi)
                    waiting = None
                    continue
                if switch_lo - 2 <= edge:
                    raise AmbiguousCase("load at edge %d takes effect next to the event at edge %d" % (waiting[0], edge))
                self.pending.append((waiting[0] - 2, edge + 2))
                waiting = None
            self._run_until(edge, exact=kind == 0)
            position += 1
            if kind == 2:
                break
            if kind == 0:
                self.dark.append((edge - 2, value + 4))
                if self._segment is not None:
                    self._segment.end = edge
                self._segment = None
                self._next = [None, None]
                self._last = [None, None]
                self._last_edge = None
                continue
            for assert_edge, release in self.resets:
                if assert_edge - 2 <= edge < release + 3:
                    raise AmbiguousCase("load at edge %d inside reset" % edge)
            waiting = (edge, value)
        self.strobes.sort(key=lambda strobe: (strobe.edge, strobe.carrier))
        return self.strobes

    def _upcoming(self, carrier):
        """The running timeline's next strobe of the carrier."""
        index = self._next[carrier]
        return Strobe(self._segment.edge_of(boundary(index, carrier) - STROBE_LEAD), carrier,
                      index % SYMBOLS_PER_CYCLE)

    def _run_until(self, limit, exact=False):
        """Strobes of the running timeline before limit; with exact, none may lie within 2 edges of it."""
        if self._segment is None:
            return
        while True:
            strobe = min((self._upcoming(carrier) for carrier in (0, 1)), key=lambda s: (s.edge, s.carrier))
            if exact and limit - 2 <= strobe.edge < limit + 2:
                raise AmbiguousCase("strobe at edge %d next to a reset at %d" % (strobe.edge, limit))
            if strobe.edge >= limit:
                return
            self.strobes.append(strobe)
            self._last[strobe.carrier] = strobe.index
            self._last_edge = strobe.edge
            self._next[strobe.carrier] = strobe.index + 1

    def _quiet_span(self, load_edge, limit):
        """Edges between which a load taken at load_edge takes effect. While the grid runs, the conversion starts
        once the last drain has ended and no strobe is due within the load delay; strobes up to then are sent, those
        before limit here."""
        drain = DRAIN_CYCLES * CLOCK_PS / SAMPLE_PS
        while True:
            # the count that the conversion starts from: the load's own edge or the one before, or the end of the
            # last drain
            low, high = load_edge - 1, load_edge
            if self._segment is None:
                return low + LOAD_DELAY, high + LOAD_DELAY
            if self._last_edge is not None and self._last_edge + drain + 2 > low:
                low = max(low, int(self._last_edge + drain) - 1)
                high = max(high, int(self._last_edge + drain) + 2)
            # the conversion starts only with more than LOAD_DELAY samples to every carrier's next strobe
            strobe = min((self._upcoming(carrier) for carrier in (0, 1)), key=lambda s: (s.edge, s.carrier))
            if strobe.edge > high + LOAD_DELAY:
                return low + LOAD_DELAY, high + LOAD_DELAY
            if strobe.edge > low + LOAD_DELAY:
                raise AmbiguousCase("strobe at edge %d at the end of load %d's quiet span" % (strobe.edge, load_edge))
            if strobe.edge >= limit - 2:
                return limit + 10 ** 6, limit + 10 ** 6
            self._run_until(strobe.edge + 1)

    def _take_effect(self, load, switch_lo, switch_hi):
        load_edge, value = load
        segment = Segment(load_edge, value, switch_lo, switch_hi, None, [None, None])
        if self._segment is None:
            self.dark.append((load_edge - 2, switch_hi + 2))
        else:
            self._segment.end = switch_lo
            self.dark.append((switch_lo - 2, switch_hi + 2))
        self.pending.append((load_edge - 2, switch_hi + 2))
        for carrier in (0, 1):
            # the first strobe after the sample at which the load takes effect
            index = first_strobe_from(segment.time(switch_lo), carrier)
            if segment.edge_of(boundary(index, carrier) - STROBE_LEAD) <= switch_hi:
                raise AmbiguousCase("carrier %d strobe where the load at edge %d takes effect" % (carrier, load_edge))
            # the last strobed symbol or up to 3 before it: go on after the last strobed one
            last = self._last[carrier]
            if last is not None and (last - index) % SYMBOLS_PER_CYCLE <= 3:
                index = (last + 1) % SYMBOLS_PER_CYCLE
            segment.first[carrier] = index
        self.segments.append(segment)
        self._segment = segment
        self._next = list(segment.first)

    # VIEW OF ONE CARRIER AT A PARTITION
    def in_dark(self, first, last):
        return any(first <= high and low <= last for low, high in self.dark)

    def in_pending(self, first, last):
        return any(first <= high and low <= last for low, high in self.pending)

    def view(self, carrier, position):
        """GridView at a fractional edge position, or None where the state is not settled."""
        if self.in_dark(position - 1, position + 1):
            return None
        segment = None
        for candidate in self.segments:
            if candidate.switch_hi <= position and (candidate.end is None or position < candidate.end):
                segment = candidate
        reset_edge = max([release for _, release in self.resets if release <= position], default=None)
        if segment is None or (reset_edge is not None and segment.load_edge < reset_edge):
            return GridView(valid=False, next_tag=(0, 0, 0), remain=0, cycles_since_strobe=None)
        # the next strobe as the grid plans it, even where a later load replaces it
        edge = -(-position // 1)
        index = first_strobe_from(segment.time(int(edge)), carrier)
        start = segment.first[carrier]
        if (index - start) % SYMBOLS_PER_CYCLE >= SYMBOLS_PER_CYCLE // 2:
            index = start
        strobe = Strobe(segment.edge_of(boundary(index, carrier) - STROBE_LEAD), carrier, index)
        after = reset_edge if reset_edge is not None else -10 ** 9
        past = [s for s in self.strobes if s.carrier == carrier and after <= s.edge <= position]
        since = None if not past else (position - past[-1].edge) * SAMPLE_PS / CLOCK_PS
        return GridView(valid=True, next_tag=strobe.tag, remain=strobe.edge - position, cycles_since_strobe=since)

    def valid_at(self, position):
        view = self.view(0, position)
        return None if view is None else view.valid


# EVENT COUNTERS

def carrier_counter(port, carrier, event):
    return 32 * port + 16 * carrier + EVENTS[event]


def port_counter(port, event):
    return 128 + 16 * port + PORT_EVENTS[event]


class Counters:
    def __init__(self):
        self.events = []          # (index, amount, first edge, last edge, certain)
        self.cleared = -10 ** 9

    def add(self, index, amount, first, last, certain=True):
        if amount:
            self.events.append((index, amount, first, last, certain))

    def clear(self, edge):
        self.cleared = edge
        self.events = [event for event in self.events if event[2] >= edge]

    def read(self, index, first, last):
        """Smallest and largest value that a read between these edges may return."""
        low = sum(amount for i, amount, _, latest, certain in self.events
                  if i == index and certain and latest <= first - COUNTER_DELAY_SAMPLES)
        high = sum(amount for i, amount, earliest, _, _ in self.events if i == index and earliest <= last)
        return low, high


# RMA FRAMES

@dataclass
class RmaRequest:
    rw: int                       # 0 read, 1 write, 2 write without response
    address: int
    length: int
    data: bytes = b""
    rma_id: int = 0x5A
    element_id: int = 0x0102
    req_resp: int = 0
    vlan: int = None
    pad: int = 0                  # bytes after the message, ignored when the payload size ends before them
    payload: int = None           # payload size field, when not the message's own length
    cut: int = None               # keep only this many bytes of the frame
    note: str = ""
    equal_to: dict = None         # word -> (earlier read request, its word) whose value this word must equal

    def header_bytes(self):
        return 18 if self.vlan is not None else 14

    def encode(self):
        # byte h+5: Read/Write in bits 7:4, Req/Resp in bits 3:0
        body = bytes([self.rma_id, (self.rw << 4) | self.req_resp]) + self.element_id.to_bytes(2, "big")
        body += self.address.to_bytes(6, "big") + self.length.to_bytes(2, "big") + self.data
        head = DESTINATION + SOURCE
        if self.vlan is not None:
            head += ETHERTYPE_VLAN.to_bytes(2, "big") + self.vlan.to_bytes(2, "big")
        head += ETHERTYPE_ECPRI.to_bytes(2, "big")
        size = len(body) if self.payload is None else self.payload
        padding = bytes((0xA0 + k) % 256 for k in range(self.pad))
        frame = head + common_header(MESSAGE_RMA, size) + body + padding
        return frame if self.cut is None else frame[:self.cut]

    def message(self):
        """The RMA message as the agent takes it: from byte h+4 to the end of the payload size or of the frame."""
        frame = self.encode()
        start = self.header_bytes() + 4
        if len(frame) < start:
            return b""
        return frame[start:start + int.from_bytes(frame[start - 2:start], "big")]


def rma_outcome(request):
    """'ignored' (no response, failed), 'failure' (Failure response) or 'serve'."""
    message = request.message()
    if len(message) < 12:
        return "ignored"
    if request.req_resp != 0:
        return "ignored"
    if request.rw not in (0, 1, 2):
        return "failure"
    if request.address % 4 or request.length % 4 or not 4 <= request.length <= 64:
        return "failure"
    if request.rw != 0 and len(message) < 12 + request.length:
        return "failure"
    return "serve"


def rma_response(request, words):
    """Response bytes; words is a list of (value, specials) for a read, where specials mark a non-exact word."""
    failure = rma_outcome(request) == "failure"
    payload = 12 if failure or request.rw != 0 else 12 + request.length
    head = SOURCE + DESTINATION
    if request.vlan is not None:
        head += ETHERTYPE_VLAN.to_bytes(2, "big") + request.vlan.to_bytes(2, "big")
    head += ETHERTYPE_ECPRI.to_bytes(2, "big")
    body = bytes([request.rma_id, (request.rw << 4) | (2 if failure else 1)]) + request.element_id.to_bytes(2, "big")
    body += request.address.to_bytes(6, "big") + request.length.to_bytes(2, "big")
    frame = bytearray(head + common_header(MESSAGE_RMA, payload) + body)
    specials = []
    if not failure and request.rw == 0:
        for value, marks in words:
            for mark in marks:
                specials.append((len(frame),) + mark)
            frame += (value & 0xFFFFFFFF).to_bytes(4, "big")
    return bytes(frame), specials


# THE TOP

@dataclass
class Frame:
    """A frame on one port's stream, with the bench's scheduling fields."""
    port: int
    data: bytes
    notbefore: int                # samp_clk edge
    need_resp: int = 0
    bubble: int = 0
    bad_keep_beat: int = -1
    bad_keep_value: int = 0
    request: RmaRequest = None
    queue_drop: bool = False      # an RMA request that finds both places of the agent taken
    either: bool = False          # a packet at the open bound: early or accepted, the same at every port
    note: str = ""
    ident: int = 0
    beats: list = field(default_factory=list)
    start_time: float = None
    header_time: tuple = None     # edges between which the header beat is at the ports
    end_time: tuple = None


@dataclass
class Expected:
    responses: list = field(default_factory=list)   # (frame id, bytes, specials, cut by a reset)
    symbols: list = field(default_factory=lambda: [[], [], [], []])   # per port: (strobe, elements or None, cut)
    log: list = field(default_factory=list)


class PortState:
    def __init__(self):
        self.registers = Registers()
        self.sequence = [SequenceState(), SequenceState()]
        self.ring = Ring()


class TopModel:
    """Serves a run's frames, loads and resets in time order and predicts responses, symbols and counters."""

    def __init__(self, phase_ps, end_edge, rng, response_slack=80):
        self.phase_ps = phase_ps
        self.end_edge = end_edge
        self.rng = rng
        self.grid = TimeGrid(end_edge)
        self.frames = []
        self.ready_modes = {0: 2}     # cfg_tx_tready mode from each edge: 0 held low
        self.response_slack = response_slack
        self.ident = 0

    # STIMULUS
    def add_frame(self, frame):
        self.ident += 1
        frame.ident = self.ident
        self.frames.append(frame)
        return frame

    def edge_position(self, time_ps):
        return (time_ps - self.phase_ps) / SAMPLE_PS

    def edge_ps(self, edge):
        return self.phase_ps + edge * SAMPLE_PS

    def clock_edge_after(self, time_ps):
        k = (time_ps - CLOCK_FIRST_EDGE_PS) // CLOCK_PS + 1
        return CLOCK_FIRST_EDGE_PS + max(k, 0) * CLOCK_PS

    def schedule(self):
        """Times of each frame's header beat and last beat, assuming rx_tready stays 1 after the sweep."""
        for port in range(4):
            stream = sorted((f for f in self.frames if f.port == port), key=lambda f: (f.notbefore, f.ident))
            low = high = 0
            request_end = -10 ** 12
            for frame in stream:
                built = BuiltFrame(frame.data, bad_keep_beat=frame.bad_keep_beat, bad_keep_value=frame.bad_keep_value)
                frame.beats = split_beats(built, self.rng)
                earliest = self.clock_edge_after(self.edge_ps(frame.notbefore))
                for assert_edge, release in self.grid.resets:
                    ready_ps = self.edge_ps(release) + SWEEP_CYCLES * CLOCK_PS + 20 * CLOCK_PS
                    if self.edge_ps(assert_edge) <= earliest <= ready_ps:
                        earliest = max(earliest, ready_ps)
                start_low = max(earliest, low)
                start_high = max(earliest, high)
                if frame.need_resp and start_high < request_end + RESPONSE_SLACK * SAMPLE_PS:
                    start_high = request_end + RESPONSE_SLACK * SAMPLE_PS
                header = 18 if frame.data[12:14] == b"\x81\x00" else 14
                index = min((header + 11) // 8, len(frame.beats) - 1)
                step = (1 + frame.bubble) * CLOCK_PS
                frame.start_time = self.edge_position(start_low)
                frame.header_time = (self.edge_position(start_low + index * step),
                                     self.edge_position(start_high + index * step + CLOCK_PS))
                low = start_low + (len(frame.beats) - 1) * step + CLOCK_PS
                high = start_high + (len(frame.beats) - 1) * step + CLOCK_PS
                frame.end_time = (self.edge_position(low), self.edge_position(high))
                if frame.request is not None:
                    request_end = high

    # RUN
    def run(self):
        self.grid.build()
        self.schedule()
        expected = Expected()
        self.expected = expected
        self.counters = Counters()
        self.ports = [PortState() for _ in range(4)]
        self.scratch = 0
        self.read_places = {}     # read request -> (response number, byte offset of its first word)
        queue = []
        order = 0

        def push(position, kind, payload):
            nonlocal order
            heapq.heappush(queue, (position, order, kind, payload))
            order += 1

        for assert_edge, release in self.grid.resets:
            push(assert_edge + 0.37, "reset", (assert_edge, release))
        for strobe in self.grid.strobes:
            if strobe.edge < self.end_edge:
                push(strobe.edge, "strobe", strobe)
        for frame in self.frames:
            # an RMA request acts once it has arrived whole
            push(frame.end_time[0] if frame.request else frame.header_time[0], "frame", frame)
        while queue:
            position, _, kind, payload = heapq.heappop(queue)
            if kind == "reset":
                self.apply_reset(payload)
            elif kind == "strobe":
                self.apply_strobe(payload)
            else:
                self.apply_frame(payload)
        return expected

    def held_until_reset(self, first):
        """cfg_tx_tready is held low from this edge until a reset asserts."""
        for assert_edge, _ in self.grid.resets:
            if assert_edge >= first:
                modes = sorted(self.ready_modes.items())
                current = [mode for edge, mode in modes if edge <= first][-1]
                changes = [mode for edge, mode in modes if first < edge <= assert_edge]
                return current == 0 and all(mode == 0 for mode in changes)
        return False

    def cut_by_reset(self, first, last):
        return any(first <= assert_edge + 0.37 <= last for assert_edge, _ in self.grid.resets)

    def apply_reset(self, payload):
        assert_edge, release = payload
        self.ports = [PortState() for _ in range(4)]
        self.scratch = 0
        self.counters.clear(assert_edge)
        self.expected.log.append("edge %d: reset until edge %d" % payload)

    # RELEASE AT EVERY PORT
    def apply_strobe(self, strobe):
        last_element = strobe.boundary_edge + (RELEASE_TAIL_SAMPLES + 2)
        cut = self.cut_by_reset(strobe.edge - 2, last_element)
        for port, state in enumerate(self.ports):
            gain = signed16(state.registers.gain[strobe.carrier])
            records = state.ring.release(strobe.carrier, strobe.tag)
            if any(record is UNSURE for record in records):
                raise AmbiguousCase("port %d carrier %d releases a record that may not have been written"
                                    % (port, strobe.carrier))
            filled = sum(record is not None for record in records)
            elements = None
            if filled:
                elements = [pair for record in records for pair in prb_elements(record, gain)]
            self.expected.symbols[port].append((strobe, elements, cut))
            self.counters.add(carrier_counter(port, strobe.carrier, "released"), 1, strobe.edge,
                              strobe.edge + DRAIN_SAMPLES + LAG)
            if port == 0 or filled:
                self.expected.log.append("edge %d: port %d strobe carrier %d tag %s gain 0x%04x, %d PRBs hold data"
                                         % (strobe.edge, port, strobe.carrier, strobe.tag, gain & 0xFFFF, filled))

    # INGRESS
    def apply_frame(self, frame):
        low, high = frame.header_time
        if self.cut_by_reset(frame.start_time - 1, frame.end_time[1] + 1):
            self.expected.log.append("port %d frame %d cut by reset: %s" % (frame.port, frame.ident, frame.note))
            return
        state = self.ports[frame.port]
        legal = frame.bad_keep_beat < 0
        header = 18 if frame.data[12:14] == b"\x81\x00" else 14
        if frame.request is not None and frame.port == 0 and header + 12 <= len(frame.data) < header + 16:
            # forwarded whole, then too short for the agent's header
            self.serve_rma(frame, "edge %.1f: port 0 frame %d %s: rma" % (low, frame.ident, frame.note))
            return
        result = parse_frame(frame.data, legal, frame.port, state.registers.enabled(), state.registers.eaxc)
        note = "edge %.1f-%.1f: port %d frame %d %s: %s" % (low, high, frame.port, frame.ident, frame.note, result.kind)
        if result.kind == "frame_drop":
            self.counters.add(port_counter(frame.port, "frame_drop"), 1, low, frame.end_time[1] + LAG)
            self.expected.log.append(note + " (%s)" % result.reason)
            return
        if result.kind == "rma_drop":
            self.counters.add(port_counter(frame.port, "rma_drop"), 1, low, frame.end_time[1] + LAG)
            self.expected.log.append(note)
            return
        if result.kind == "rma":
            self.serve_rma(frame, note)
            return
        self.judge_packet(frame, result, state, note)

    def judge_packet(self, frame, result, state, note):
        low, high = frame.header_time
        carrier = result.carrier
        decided = high + LAG
        duplicate, lost = state.sequence[carrier].judge(result.seq)
        self.counters.add(carrier_counter(frame.port, carrier, "lost"), lost, low, decided)
        if duplicate:
            self.counters.add(carrier_counter(frame.port, carrier, "duplicate"), 1, low, decided)
            self.expected.log.append(note + " carrier %d seq %d duplicate" % (carrier, result.seq))
            return
        verdicts = set()
        views = []
        for position in (low - LAG, low, high, high + 1):
            view = self.grid.view(carrier, position)
            if view is None:
                raise AmbiguousCase("frame %d: header at edge %.1f while the grid is unsettled" % (frame.ident, low))
            registers = state.registers
            verdicts.add(judge_window(result.tag, view, registers.open[carrier], registers.close[carrier]))
            views.append(view)
            since = view.cycles_since_strobe
            if since is not None and abs(since - DRAIN_CYCLES) < 40 and result.tag != view.next_tag:
                raise AmbiguousCase("frame %d: header at the end of a drain" % frame.ident)
        if len(verdicts) != 1 and not (frame.either and verdicts == {"early", "accepted"}):
            raise AmbiguousCase("frame %d: verdict %s changes within the header's time" % (frame.ident, verdicts))
        if len(verdicts) == 2:
            # counted as one or the other; the bench holds every port to the same count
            for verdict in verdicts:
                self.counters.add(carrier_counter(frame.port, carrier, verdict), 1, low, decided, certain=False)
            self.expected.log.append(note + " carrier %d seq %d tag %s remain %.0f to %.0f: early or accepted"
                                     % (carrier, result.seq, result.tag, views[0].remain, views[3].remain))
            for record in result.records:
                state.ring.write(carrier, result.tag, record.prb, UNSURE)
            return
        verdict = verdicts.pop()
        self.counters.add(carrier_counter(frame.port, carrier, verdict), 1, low, decided)
        self.expected.log.append(note + " carrier %d seq %d tag %s remain %.0f lost %d: %s, %d records%s"
                                 % (carrier, result.seq, result.tag, views[1].remain, lost, verdict,
                                    len(result.records), ", section drop" if result.section_drop else ""))
        if verdict != "accepted":
            if result.section_drop:
                raise AmbiguousCase("frame %d: section drop in a dropped packet" % frame.ident)
            return
        if result.section_drop:
            self.counters.add(port_counter(frame.port, "section_drop"), 1, low, frame.end_time[1] + LAG)
        for record in result.records:
            state.ring.write(carrier, result.tag, record.prb, record.data)

    # CONFIGURATION AGENT
    def serve_rma(self, frame, note):
        request = frame.request
        first = frame.end_time[0]
        last = frame.end_time[1] + READ_SLACK
        outcome = "queue_drop" if frame.queue_drop else rma_outcome(request)
        self.expected.log.append(note + " %s rw %d address 0x%x length %d: %s"
                                 % (request.note, request.rw, request.address, request.length, outcome))
        if outcome == "queue_drop":
            self.counters.add(TOP_EVENTS["queue_drop"], 1, first, last)
            return
        if outcome == "ignored":
            self.counters.add(TOP_EVENTS["failed"], 1, first, last)
            return
        cut = self.cut_by_reset(first, frame.end_time[1] + self.response_slack) or self.held_until_reset(first)
        if outcome == "failure":
            self.counters.add(TOP_EVENTS["failed"], 1, first, last)
            self.expected.responses.append((frame.ident,) + rma_response(request, []) + (cut,))
            return
        self.counters.add(TOP_EVENTS["served"], 1, first, last)
        words = []
        data = request.message()[12:]
        for k in range(request.length // 4):
            address = request.address + 4 * k
            if request.rw == 0:
                words.append(self.read_word(address, first, last))
            else:
                self.write_word(address, int.from_bytes(data[4 * k:4 * k + 4], "big"))
        for word, (other, other_word) in (request.equal_to or {}).items():
            number, start = self.read_places[id(other)]
            words[word][1].append((2, number, start + 4 * other_word))
        if request.rw != 2:
            data, specials = rma_response(request, words)
            self.read_places[id(request)] = (len(self.expected.responses), len(data) - 4 * len(words))
            self.expected.responses.append((frame.ident, data, specials, cut))

    def read_word(self, address, first, last):
        if address == ADDRESS_ID:
            return ID_VALUE, []
        if address == ADDRESS_CONFIG:
            return LANES, []
        if address == ADDRESS_SCRATCH:
            return self.scratch, []
        if address == ADDRESS_TIME:
            valid = [self.grid.valid_at(position) for position in (first - 1, last + 1)]
            if None in valid or valid[0] != valid[1]:
                raise AmbiguousCase("TIME read while tg_valid may change")
            # the bench's time follows a load at once, the grid's only where the load takes effect
            if self.grid.in_pending(first - 1, last + 1):
                raise AmbiguousCase("TIME read while a load waits to take effect")
            return 0, [(1, int(valid[0]), 0)]
        if PORT_BASE <= address < PORT_BASE + 0x400:
            port, word = divmod(address - PORT_BASE, 0x100)
            return self.ports[port].registers.read(word // 4, True, port, LANES), []
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * COUNTERS:
            # the model serves a read when its request arrives, so it knows no strobe that comes while it is served
            if any(first - 1 <= strobe.edge <= last + 1 for strobe in self.grid.strobes):
                raise AmbiguousCase("counter read between edges %.1f and %.1f meets a strobe" % (first, last))
            low, high = self.counters.read((address - COUNTER_BASE) // 4, first, last)
            return low, [(0, low, high)]
        return 0, []

    def write_word(self, address, value):
        if address == ADDRESS_SCRATCH:
            self.scratch = value
        elif PORT_BASE <= address < PORT_BASE + 0x400:
            port, word = divmod(address - PORT_BASE, 0x100)
            carrier = self.ports[port].registers.write(word // 4, value)
            if carrier is not None:
                self.ports[port].sequence[carrier] = SequenceState()


# The release's last element leaves 10 + 1,271 cycles after the strobe enters the partition.
RELEASE_TAIL_SAMPLES = (10 + ELEMENTS // LANES) * CLOCK_PS // SAMPLE_PS + 1

"""The time grid as the partition sees it on the tg_* bus, in compressed time.

Samples tick at the true ratio of 30.72 MHz to 117.5 MHz. Strobes are placed by the caller; tg_remain counts the
samples to the carrier's next strobe, so it is consistent with the strobes whatever their spacing. In a strobe's own
cycle the bus names that strobe with tg_remain 0, and from the next cycle the carrier's following one.
"""

from fta_window import GridView

SAMPLE_RATE = 3072                # 30.72 MHz in units of 10 kHz
CLOCK_RATE = 11750                # 117.5 MHz in units of 10 kHz
REMAIN_LIMIT = 1 << 14


def ticks(cycle):
    """Samples counted up to and including a cycle."""
    return cycle * SAMPLE_RATE // CLOCK_RATE


def first_tick_at_or_after(cycle):
    """The first cycle of a sample, at or after cycle."""
    while ticks(cycle) == ticks(cycle - 1):
        cycle += 1
    return cycle


def remain_range(strobe_cycle, remain):
    """First and last cycle before a strobe at which tg_remain equals remain."""
    target = ticks(strobe_cycle) - remain
    first = target * CLOCK_RATE // SAMPLE_RATE
    while ticks(first) < target:
        first += 1
    while ticks(first - 1) >= target:
        first -= 1
    last = first
    while ticks(last + 1) == target:
        last += 1
    return first, last


class Grid:
    def __init__(self):
        self.strobes = ([], [])   # per carrier, (cycle, tag) in cycle order
        self.valid_changes = []   # (cycle, value) in cycle order

    def add_strobe(self, carrier, cycle, tag):
        assert ticks(cycle) != ticks(cycle - 1), "a strobe starts a sample"
        if self.strobes[carrier]:
            assert cycle > self.strobes[carrier][-1][0]
        self.strobes[carrier].append((cycle, tag))

    def set_valid(self, cycle, value):
        self.valid_changes.append((cycle, value))
        self.valid_changes.sort()

    def valid(self, cycle):
        value = 0
        for change, level in self.valid_changes:
            if change <= cycle:
                value = level
        return bool(value)

    def next_strobe(self, carrier, cycle):
        for strobe, tag in self.strobes[carrier]:
            if strobe >= cycle:
                return strobe, tag
        raise ValueError("no strobe after cycle %d: add one beyond the run's end" % cycle)

    def last_strobe(self, carrier, cycle, since):
        """Latest strobe of the carrier at or before cycle and at or after since, else None; a strobe in cycle itself
        is 0 cycles ago, so its drain has begun."""
        found = None
        for strobe, tag in self.strobes[carrier]:
            if since <= strobe <= cycle:
                found = strobe
        return found

    def remain(self, carrier, cycle):
        strobe, _ = self.next_strobe(carrier, cycle)
        value = ticks(strobe) - ticks(cycle)
        assert value < REMAIN_LIMIT, "tg_remain past 14 bits"
        return value

    def view(self, carrier, cycle, reset_cycle):
        strobe, tag = self.next_strobe(carrier, cycle)
        last = self.last_strobe(carrier, cycle, reset_cycle)
        return GridView(valid=self.valid(cycle), next_tag=tag, remain=self.remain(carrier, cycle),
                        cycles_since_strobe=None if last is None else cycle - last)

    def all_strobes(self):
        return sorted((cycle, carrier, tag) for carrier in (0, 1) for cycle, tag in self.strobes[carrier])

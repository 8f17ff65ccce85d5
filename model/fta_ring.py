"""The two-symbol record ring of each carrier: tags, the late-record rule, and invalidation after release."""

PRBS = 106
SLOTS = 2 * PRBS


def slot_of(prb, symbol_id):
    return PRBS * (symbol_id % 2) + prb


def bank_of(slot):
    """Folded bank map: slot bits 1:0, 3:2, 5:4 and 7:6 xor-ed."""
    return (slot ^ (slot >> 2) ^ (slot >> 4) ^ (slot >> 6)) & 3


def record_is_late(strobes, tag, half, verdict, cycle):
    """A record is late when its carrier's latest strobe carried its tag, or when a strobe of its ring half came
    after its packet's verdict and by the record's last beat: its frame was still open when that half was released.
    With the window rule that strobe is the one of the record's own symbol."""
    if strobes and strobes[-1][1] == tag:
        return True
    return any(verdict < strobe <= cycle and strobe_tag[2] % 2 == half for strobe, strobe_tag in strobes)


class Ring:
    def __init__(self):
        self.clear()

    def clear(self):
        """The reset sweep: every slot of both carriers empty, and no strobe seen."""
        self.slots = [[None] * SLOTS for _ in range(2)]
        self.strobes = ([], [])

    def strobe(self, carrier, cycle, tag):
        """A strobe at the port since the reset, whether the release takes it or the sweep ignores it."""
        self.strobes[carrier].append((cycle, tag))

    def write(self, carrier, tag, prb, data):
        """Records of one slot are written in arrival order; the later replaces the earlier."""
        self.slots[carrier][slot_of(prb, tag[2])] = (tag, data)

    def store(self, carrier, tag, prb, data, verdict, cycle):
        """A record of a packet judged in cycle verdict whose last beat is in cycle: written, or False if late."""
        if record_is_late(self.strobes[carrier], tag, tag[2] % 2, verdict, cycle):
            return False
        self.write(carrier, tag, prb, data)
        return True

    def release(self, carrier, tag):
        """Records of the half of tag in PRB order (None where the tag differs); the half is emptied."""
        records = []
        for prb in range(PRBS):
            slot = slot_of(prb, tag[2])
            entry = self.slots[carrier][slot]
            records.append(entry[1] if entry is not None and entry[0] == tag else None)
            self.slots[carrier][slot] = None
        return records

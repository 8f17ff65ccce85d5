"""Writes the partition bench's directed runs of the interface's edge cases under tests/cases/port/lanesN/RUN/.

The runs are keep_header (a keep fault in the beat that holds byte h+11), shared_eaxc (both carriers on one
eAxC ID), sweep_strobe (strobes during reset and the reset sweep), late_spread (packets whose records complete
after their own strobe and after the next one) and disabled_carrier (records written before their carrier is
disabled). `make bench-port-directed` runs them.

Usage: python3 model/gen_port_directed.py [output folder]
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fta_case_files import write_run
from fta_frame import Frame, Section, random_prb, uplane_frame
from fta_grid import first_tick_at_or_after
from fta_model import SWEEP_CYCLES, PortModel
from fta_run_builder import RunBuilder
from fta_window import next_symbol
from gen_port_cases import OUTPUT, end_after, small_packet

GENERATOR = "model/gen_port_directed.py"
SHARED_EAXC = 0x0A10


# KEEP FAULT IN THE HEADER BEAT

def header_fault(builder, carrier, tag, prbs, keep, vlan=None, cut=None, seq=None, note=""):
    """A packet of fresh PRBs whose keep breaks in beat 3, the beat of byte h+11 with or without VLAN."""
    frame = small_packet(builder, carrier, tag, prbs, seq=seq, fresh=True, vlan=vlan)
    if cut is not None:
        frame = Frame(frame.data[:cut])
    frame.bad_keep_beat, frame.bad_keep_value = 3, keep
    frame.note = "keep 0x%02x in the header beat, %s" % (keep, note)
    return frame


def keep_header_frames(builder, carrier, tag):
    """Good packets around header-beat keep faults; each faulty frame carries PRB 11, which a good packet wrote
    first, and a PRB that no good packet writes, so a record it left would show in the release."""
    sequence = builder.sequence[carrier]
    frames = [small_packet(builder, carrier, tag, [10, 11, 12, 13], note="good before the faults")]
    # back to back with the good frame, so its last records complete as the faulty header arrives
    frames.append(header_fault(builder, carrier, tag, [11, 20], 0x7F, note="not last"))
    frames.append(header_fault(builder, carrier, tag, [11, 21], 0x00, vlan=0x0123, note="VLAN, not last"))
    frames.append(small_packet(builder, carrier, tag, [14], note="good after two faults: 2 lost"))
    frames.append(header_fault(builder, carrier, tag, [11, 22], 0xFE, note="lane 0 missing"))
    frames.append(header_fault(builder, carrier, tag, [11, 23], 0x0F, vlan=0x0456, note="VLAN, contiguous, not last"))
    # the faulty frame ends in beat 3: 30 bytes without VLAN, 32 with, so its section header is cut
    frames.append(header_fault(builder, carrier, tag, [24], 0x0B, cut=30, note="last beat, a gap"))
    frames.append(header_fault(builder, carrier, tag, [25], 0x00, vlan=0x0789, cut=32, note="VLAN, last beat, 0x00"))
    frames.append(header_fault(builder, carrier, tag, [26], 0x80, cut=30, note="last beat, lane 7 alone"))
    # a fault carrying the last good number would be a duplicate if it were judged, one carrying a released
    # symbol would be late
    frames.append(small_packet(builder, carrier, tag, [15], note="good, sets the reference"))
    repeat = builder.sequence[carrier] - 1
    frames.append(header_fault(builder, carrier, tag, [11, 27], 0x3F, seq=repeat % 256, note="repeats the number"))
    frames.append(header_fault(builder, carrier, next_symbol(next_symbol(tag)), [28], 0x01,
                               note="two symbols ahead"))
    frames.append(small_packet(builder, carrier, tag, [16], note="good after the last faults: 1 lost"))
    assert builder.sequence[carrier] == (sequence + 12) % 256
    return frames


def run_keep_header(lanes):
    """Keep faults in the header beat on both carriers: one frame drop each, no verdict, nothing written."""
    builder = RunBuilder("keep_header", 1, 1313)
    builder.request(False, 0)
    builder.configure(gains=(0x4000, 0x5000))
    builder.grid.set_valid(0, 1)
    strobes, cycle, tag = builder.alternating_grid(1600, (60, 3, 4), 4)
    for carrier, strobe_cycle, strobe_tag in strobes[:-2]:
        target = next_symbol(strobe_tag)
        start = max(builder.cursor, strobe_cycle + 20)
        for number, frame in enumerate(keep_header_frames(builder, carrier, target)):
            builder.send(frame, start if number == 0 else None)
    return builder.stimulus(end_after(strobes))


# BOTH CARRIERS ON ONE eAxC ID

def shared_packet(builder, carrier, tag, prbs, seq, fresh=False, note=""):
    """A packet on the shared ID; carrier names whose PRB content it carries, not where it goes."""
    sections = []
    for number, prb in enumerate(prbs):
        data = random_prb(builder.rng) if fresh else builder.prb(carrier, tag, prb)
        sections.append(Section(prb, 1, [data], section_id=number + 1))
    return uplane_frame(SHARED_EAXC, seq, tag, sections, note=note)


def run_shared_eaxc(lanes):
    """Both carriers on one eAxC ID: carrier 0 takes every packet; with carrier 0 disabled, carrier 1 does."""
    builder = RunBuilder("shared_eaxc", 1, 1414)
    builder.request(False, 0)
    builder.configure(gains=(0x4000, 0x6000), eaxc=(SHARED_EAXC, SHARED_EAXC))
    builder.request(False, 2)
    builder.request(False, 3)
    builder.grid.set_valid(0, 1)
    # carrier 1 strobes 2,000 cycles after carrier 0, so a packet for the symbol carrier 0 has just released
    # is inside carrier 1's window
    spacing = 2000
    strobes, cycle, tag = builder.alternating_grid(1600, (90, 8, 10), 6, spacing=spacing)
    seq = 40
    for index, (carrier, strobe_cycle, strobe_tag) in enumerate(strobes[:-2]):
        target = next_symbol(strobe_tag)
        start = max(builder.cursor, strobe_cycle + 20)
        if index == 6:
            # only carrier 1 enabled: it takes the shared ID, and its reference starts with this packet
            builder.request(True, 1, 2, at=max(builder.request_cursor, strobe_cycle + 20))
            start = max(start, builder.request_cursor + 16)
        if index == 8:
            # both enabled again: carrier 0 takes the ID, and counts the numbers carrier 1 took as lost
            builder.request(True, 1, 3, at=max(builder.request_cursor, strobe_cycle + 20))
            start = max(start, builder.request_cursor + 16)
        frames = []
        if carrier == 0 and index < 6:
            # the symbol carrier 0 has just released: late on carrier 0, though carrier 1's window holds it
            frames.append(shared_packet(builder, 1, strobe_tag, [30 + index], seq, fresh=True,
                                        note="carrier 1's next symbol"))
            seq += 1
        frames.append(shared_packet(builder, carrier, target, [index, 50 + index], seq, note="next symbol"))
        seq += 1
        frames.append(shared_packet(builder, carrier, target, [60 + index], seq - 1, fresh=True, note="repeat"))
        seq += 3
        frames.append(shared_packet(builder, carrier, target, [70 + index, 71 + index], seq, note="after 3 missing numbers"))
        seq += 1
        for number, frame in enumerate(frames):
            builder.send(frame, start if number == 0 else None)
    return builder.stimulus(end_after(strobes))


# STROBES DURING RESET AND THE SWEEP

def reset_with(builder, start, low):
    builder.resets.append((start, start + low))
    builder.cursor = max(builder.cursor, start + low)
    builder.request_cursor = max(builder.request_cursor, start + low)
    return start + low


def run_sweep_strobe(lanes):
    """Strobes while rst_n is 0 and in the sweep are ignored; from the cycle before rx_tready rises they are
    taken. An ignored strobe still starts its carrier's drain time."""
    builder = RunBuilder("sweep_strobe", 1, 1515)
    builder.grid.set_valid(0, 1)
    release = builder.resets[0][1]
    tags = [(200, 6, 2), (200, 6, 2)]

    def strobe(carrier, cycle, exact=True):
        placed = builder.strobe(carrier, cycle, tags[carrier])
        assert not exact or placed == cycle, "cycle %d does not start a sample" % cycle
        tags[carrier] = next_symbol(tags[carrier])
        return placed

    # first reset, cycles 0 to 9: carrier 0 in reset, carrier 1 in the sweep's third cycle, carrier 0 in the
    # sweep, carrier 1 one cycle before rx_tready rises (taken: a release of zeros)
    strobe(0, 4)
    strobe(1, release + 2)
    strobe(0, release + 60, exact=False)
    taken = strobe(1, release + SWEEP_CYCLES - 1)
    builder.request(False, 0, at=release)
    builder.configure(at=release + 4, gains=(0x4000, 0x3000))

    # traffic after the sweep, both carriers released with data
    cycle = taken + 1400
    for carrier in (0, 1, 0, 1):
        placed = strobe(carrier, cycle, exact=False)
        if cycle < taken + 4 * 1400:
            builder.send(small_packet(builder, carrier, tags[carrier], [0, 5, 50, 105]),
                         max(builder.cursor, placed + 20))
        cycle = placed + 1400

    # second reset, 600 cycles into carrier 1's release, which stops; carrier 1 early in the sweep, carrier 0
    # in its last cycle before the first taken one (ignored)
    second = first_tick_at_or_after(placed + 600 + 5 + SWEEP_CYCLES - 2) - (SWEEP_CYCLES - 2)
    reset_with(builder, second - 5, 5)
    strobe(1, second, exact=False)
    ignored = strobe(0, second + SWEEP_CYCLES - 2)
    builder.configure(at=second + 8, gains=(0x5000, 0x4000))
    # carrier 0's symbol after its next: early within 1,300 cycles of the ignored strobe, accepted after
    after_next = next_symbol(tags[0])
    builder.send(small_packet(builder, 0, after_next, [1], fresh=True, note="drain time of the ignored strobe"),
                 ignored + 400)
    builder.send(small_packet(builder, 0, after_next, [2], note="drain over"), ignored + 1300 + 100)
    # carrier 0's next symbol, then the one after
    next_strobe = strobe(0, ignored + 1900, exact=False)
    builder.send(small_packet(builder, 0, tags[0], [3, 4]), max(builder.cursor, next_strobe + 20))
    strobe(1, next_strobe + 1400, exact=False)
    placed = [strobe(0, next_strobe + 2800, exact=False)]

    # third reset: carrier 0 while rst_n is 0 and in the first cycle after it (both ignored)
    third = reset_with(builder, first_tick_at_or_after(placed[-1] + 1508) - 8, 8)
    strobe(0, third - 6, exact=False)
    strobe(0, first_tick_at_or_after(third))
    builder.configure(at=third + 2)
    placed.append(strobe(1, third + 400, exact=False))
    placed.append(strobe(0, third + 1800, exact=False))
    return builder.stimulus(placed[-1] + 1400)


# RECORDS AFTER THEIR STROBE

def place_ends(builder, frame, verdict, ends):
    """Beat 3 at the port in cycle verdict; each beat of ends (beat index: cycle) waits until its cycle, and the
    other beats follow back to back."""
    frame.gaps = {}
    cycle = verdict
    for beat in range(4, (len(frame.data) + 7) // 8):
        cycle += 1
        if beat in ends:
            frame.gaps[beat] = ends[beat] - cycle
            cycle = ends[beat]
    builder.send_judged_at(frame, verdict)


def run_late_spread(lanes):
    """Packets whose beats are spread over their own strobe and the carrier's next one: the records completed
    before the strobe are released, every later one is a late record, also after the next strobe has moved the
    carrier's latest tag on."""
    builder = RunBuilder("late_spread", 1, 1616)
    builder.request(False, 0)
    builder.configure(gains=(0x4000, 0x3000))
    builder.grid.set_valid(0, 1)
    strobes, cycle, tag = builder.alternating_grid(1600, (33, 1, 3), 12)
    for carrier, strobe, target in strobes[2:17:5]:
        following = next(s for c, s, t in strobes if c == carrier and s > strobe)
        frame = small_packet(builder, carrier, target, list(range(10, 40)), note="spread over two strobes")
        # the last byte of the PRB k of this frame is byte 26 + 34 (k + 1) - 1
        beat = [(26 + 34 * (k + 1) - 1) // 8 for k in range(30)]
        ends = {}
        for k in range(10):
            ends[beat[k]] = strobe - 1400 + 120 * k
            ends[beat[k + 10]] = strobe + 100 + 250 * k
            ends[beat[k + 20]] = following + 100 + 180 * k
        place_ends(builder, frame, strobe - 1500, ends)
    return builder.stimulus(end_after(strobes))


# DISABLED CARRIER

def run_disabled_carrier(lanes):
    """Records written before their carrier is disabled are still released; once read, its releases are zeros, and
    its packets are frame drops until it is enabled again."""
    builder = RunBuilder("disabled_carrier", 1, 1717)
    builder.request(False, 0)
    builder.configure(gains=(0x4000, 0x5000))
    builder.grid.set_valid(0, 1)
    strobes, cycle, tag = builder.alternating_grid(1600, (70, 2, 2), 6)
    for index, (carrier, strobe, target) in enumerate(strobes[:-2]):
        if carrier != 0:
            continue
        if index == 2:
            # both halves of carrier 0 hold records, then carrier 0 is disabled before their strobes
            builder.send(small_packet(builder, 0, target, [0, 1, 2, 50, 105], note="written while enabled"),
                         max(builder.cursor, strobe - 1400))
            builder.send(small_packet(builder, 0, next_symbol(target), [3, 60], note="the half after, while enabled"))
            builder.request(True, 1, 2, at=max(builder.request_cursor, builder.cursor + 200))
            builder.send(small_packet(builder, 0, target, [4], fresh=True, note="carrier 0 disabled: frame drop"),
                         builder.request_cursor + 40)
        if index == 8:
            builder.request(True, 1, 3, at=max(builder.request_cursor, strobe + 40))
            builder.send(small_packet(builder, 0, next_symbol(target), [7, 8], note="enabled again"),
                         builder.request_cursor + 40)
    return builder.stimulus(end_after(strobes))


RUNS = [run_keep_header, run_shared_eaxc, run_sweep_strobe, run_late_spread, run_disabled_carrier]


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    for lanes in (1, 2):
        for make in RUNS:
            stimulus = make(lanes)
            model = PortModel(lanes, random.Random(4242))
            expected = model.run(stimulus)
            folder = os.path.join(output, "lanes%d" % lanes, stimulus.name)
            write_run(folder, stimulus, expected, GENERATOR)
            print("lanes %d %-12s %6d cycles %5d beats %3d releases %4d events %3d acks"
                  % (lanes, stimulus.name, stimulus.end_cycle, len(expected.beats), len(expected.releases),
                     len(expected.events), len(expected.acks)))


if __name__ == "__main__":
    main()

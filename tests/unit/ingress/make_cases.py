#!/usr/bin/env python3
"""Frames and expected results for the ingress unit bench (rx_parse, realign, wq).

Writes one 128-bit hex word per line for $readmemh. The expected results follow
the interface's rules for ingress frames, sections, records and the ring, as
read by this script independently of the RTL.

Line layout, bits 127:120 are the operation:
  01 beat     : 119 header beat, 118:111 idle cycles before, 72 last, 71:64 keep, 63:0 data
  02 header   : 26 accept, 24 carrier, 23:16 sequence, 15:0 tag
  03 strobe   : 16 carrier, 15:0 tag
  04 config   : 51:48 stalled banks, 44 contention, 41:40 port id, 37:36 carrier enables,
                31:16 EAXC1, 15:0 EAXC0
  05 case end : expected counts of frame drops 15:0, section drops 31:16, RMA drops 47:32,
                overflows 63:48 and 79:64, late records 95:80 and 111:96
  06 RMA beat : 72 last, 71:64 keep, 63:0 data
  07 memory   : 74:73 bank, 72:64 address, 63:0 data
  08 release  : stalled banks released
  09 reset    : 7:0 cycles with rst_n low, between two beats; the sweep follows
  FF end of file
"""

import argparse
import random

PRBS = 106
ETHERTYPE = 0xAEFE
QUEUE_PLACES = 5              # records the record queue holds, those being written included


# FRAME BUILDING

def ecpri_frame(message_type, payload, pcid=0, seq=0, vlan=False, ethertype=ETHERTYPE,
                revision=1, concatenation=0, payload_size=None):
    frame = bytearray(b"\x02\x00\x00\x00\x00\x01" + b"\x02\x00\x00\x00\x00\x02")
    if vlan:
        frame += bytes([0x81, 0x00, 0x00, 0x05])
    frame += ethertype.to_bytes(2, "big")
    body = bytearray(pcid.to_bytes(2, "big") + bytes([seq, 0x80])) + payload
    size = len(body) if payload_size is None else payload_size
    frame += bytes([(revision << 4) | concatenation, message_type]) + size.to_bytes(2, "big")
    frame += body
    return frame


def iq_payload(frame_id, subframe, symbol, sections, slot_id=0, direction=0x90):
    """Application header and sections; sections are (header fields, list of PRB bytes)."""
    time_field = (subframe << 12) | (slot_id << 6) | symbol
    payload = bytearray([direction, frame_id]) + time_field.to_bytes(2, "big")
    for fields, prbs in sections:
        payload += section_header(**fields)
        for prb in prbs:
            payload += prb
    return payload


def section_header(start, count, rb=0, sym_inc=0, width=9, method=1, section_id=1):
    word = (section_id << 12) | (rb << 11) | (sym_inc << 10) | start
    return word.to_bytes(3, "big") + bytes([count & 0xFF, (width << 4) | method, 0])


def prb_bytes(rng):
    return bytes([rng.randrange(16)] + [rng.randrange(256) for _ in range(27)])


def section_prbs(start, count, rb):
    number = PRBS if count == 0 else count
    return [start + index * (1 + rb) for index in range(number)]


# EXPECTED RESULTS

class Case:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.memory = {}
        self.events = {"frame": 0, "section": 0, "rma": 0, "overflow": [0, 0], "late": [0, 0]}
        self.rma_beats = []
        self.port_id = 0
        self.carrier_en = 3
        self.eaxc = [0x0100, 0x0203]
        self.stalled = 0
        self.strobe_tag = [None, None]


def bank_of(slot):
    return (slot & 3) ^ ((slot >> 2) & 3) ^ ((slot >> 4) & 3) ^ ((slot >> 6) & 3)


def record_words(tag, prb):
    data = bytes(prb) + b"\x00\x00"
    word0 = (tag << 48) | (data[0] << 40) | int.from_bytes(data[1:6], "big")
    return [word0] + [int.from_bytes(data[6 + 8 * index:14 + 8 * index], "big") for index in range(3)]


def judge(case, frame, keep_break_beat=None):
    """Expected outcome of one frame: header fields, events and records as (beat, carrier, slot, words)."""
    result = {"header": None, "records": [], "frame_drop": False, "section_drop": False,
              "rma": False, "rma_drop": False}
    length = len(frame)
    beats = (length + 7) // 8
    broken = keep_break_beat is not None and keep_break_beat < beats

    def drop():
        result["frame_drop"] = True
        return result

    if length < 14:
        return drop()
    vlan = frame[12:14] == b"\x81\x00"
    h = 18 if vlan else 14
    if vlan and length < 18:
        return drop()
    if broken and keep_break_beat <= (h + 1) // 8:
        return drop()
    if length < h + 2 or int.from_bytes(frame[h - 2:h], "big") != ETHERTYPE:
        return drop()
    if (frame[h] >> 4) != 1 or frame[h] & 1:
        return drop()
    message_type = frame[h + 1]
    if message_type == 4:
        result["rma"] = True
        if broken:
            result["frame_drop"] = True
        if case.port_id != 0:
            result["rma_drop"] = True
        return result
    if message_type != 0:
        return drop()
    if length < h + 13 or (broken and keep_break_beat <= 3):
        return drop()
    payload_size = int.from_bytes(frame[h + 2:h + 4], "big")
    pcid = int.from_bytes(frame[h + 4:h + 6], "big")
    matches = [carrier for carrier in (0, 1)
               if (case.carrier_en >> carrier) & 1 and case.eaxc[carrier] == pcid]
    direction = frame[h + 8]
    time_field = int.from_bytes(frame[h + 10:h + 12], "big")
    subframe, slot_id, symbol = time_field >> 12, (time_field >> 6) & 63, time_field & 63
    if (payload_size < 9 or not matches or direction >> 4 != 0x9
            or subframe > 9 or slot_id != 0 or symbol > 13):
        return drop()
    carrier = matches[0]
    tag = (frame[h + 9] << 8) | (subframe << 4) | (symbol & 15)
    result["header"] = (carrier, frame[h + 6], tag)

    # sections, up to the payload end or the frame end, and before a broken keep
    end = min(h + 4 + payload_size, length)
    cut = h + 4 + payload_size > length
    limit = end
    if broken:
        result["frame_drop"] = True
        limit = min(limit, keep_break_beat * 8)
    position = h + 12
    clean = False
    while position < end:
        if position + 6 > end:
            break
        fields = frame[position:position + 6]
        start = ((fields[1] & 3) << 8) | fields[2]
        rb = (fields[1] >> 3) & 1
        count = PRBS if fields[3] == 0 else fields[3]
        bad = (fields[4] != 0x91 or (fields[1] >> 2) & 1 or start + (count - 1) * (1 + rb) > PRBS - 1)
        if bad and position + 6 <= limit:
            result["section_drop"] = True
            return result
        position += 6
        complete = True
        for index in range(count):
            if position + 28 > end:
                complete = False
                break
            if position + 28 > limit:
                return result
            prb = start + index * (1 + rb)
            slot = PRBS * (symbol & 1) + prb
            result["records"].append(((position + 27) // 8, carrier, slot, record_words(tag, frame[position:position + 28])))
            position += 28
        if not complete:
            break
        if position == end:
            clean = not cut
    if broken and keep_break_beat * 8 < end:
        return result
    if not clean:
        result["section_drop"] = True
    return result


# LINE PACKING

def line(operation, value):
    return "%032x" % ((operation << 120) | value)


def add_frame(case, frame, verdict=True, idle=0, gaps=None, keep_break_beat=None, rng=None):
    outcome = judge(case, frame, keep_break_beat)
    beats = (len(frame) + 7) // 8
    for beat in range(beats):
        chunk = frame[8 * beat:8 * beat + 8]
        data = int.from_bytes(bytes(reversed(chunk)).rjust(8, b"\x00"), "big")
        keep = (1 << len(chunk)) - 1
        if keep_break_beat == beat:
            keep = 0x7F if beat < beats - 1 else 0x05
        last = 1 if beat == beats - 1 else 0
        before = idle if beat == 0 else (gaps(beat) if gaps else 0)
        header_beat = 1 if (beat == 3 and outcome["header"]) else 0
        case.lines.append(line(1, (header_beat << 119) | (before << 111) | (last << 72) | (keep << 64) | data))
        if outcome["rma"] and case.port_id == 0:
            case.rma_beats.append(line(6, (last << 72) | (keep << 64) | data))
    if outcome["header"]:
        carrier, seq, tag = outcome["header"]
        case.lines.append(line(2, (int(verdict) << 26) | (carrier << 24) | (seq << 16) | tag))
        if verdict:
            for _, record_carrier, slot, words in outcome["records"]:
                if case.strobe_tag[record_carrier] == words[0] >> 48:
                    case.events["late"][record_carrier] += 1
                    continue
                store(case, record_carrier, slot, words)
    case.events["frame"] += outcome["frame_drop"]
    case.events["section"] += outcome["section_drop"]
    case.events["rma"] += outcome["rma_drop"]
    return outcome


def store(case, carrier, slot, words):
    bank = bank_of(slot)
    row = slot >> 2
    for word in range(4):
        case.memory[(bank, 212 * carrier + 4 * row + word)] = words[word]


def config_line(case, contention):
    value = ((case.port_id << 40) | (case.carrier_en << 36) | (case.eaxc[1] << 16) | case.eaxc[0]
             | (contention << 44) | (case.stalled << 48))
    return line(4, value)


def finish(case, lines, overflow=(0, 0)):
    events = case.events
    value = (events["frame"] << 0) | (events["section"] << 16) | (events["rma"] << 32)
    value |= (overflow[0] << 48) | (overflow[1] << 64) | (events["late"][0] << 80) | (events["late"][1] << 96)
    lines.extend(case.lines)
    lines.extend(case.rma_beats)
    for (bank, address), data in sorted(case.memory.items()):
        lines.append(line(7, (bank << 73) | (address << 64) | data))
    lines.append(line(5, value))


# CASES

def make_cases(seed):
    rng = random.Random(seed)
    lines = []
    frame_id = 0

    def iq(case, carrier, symbol, sections, vlan=False, seq=None, subframe=1, **options):
        nonlocal frame_id
        frame_id = (frame_id + 1) % 256
        payload = iq_payload(frame_id, subframe, symbol, sections,
                             **{key: options.pop(key) for key in ("slot_id", "direction") if key in options})
        frame = ecpri_frame(0, payload, pcid=case.eaxc[carrier], seq=frame_id if seq is None else seq,
                            vlan=vlan, **{key: options.pop(key) for key in
                                          ("ethertype", "revision", "concatenation", "payload_size") if key in options})
        return frame, options

    def sections_of(groups):
        return [({"start": start, "count": count, "rb": rb}, [prb_bytes(rng) for _ in section_prbs(start, count, rb)])
                for start, count, rb in groups]

    def begin(name, contention=1):
        case = Case(name)
        case.lines.append(config_line(case, contention))
        return case

    # 1: whole symbols, contiguous, both carriers, with and without VLAN
    case = begin("contiguous")
    for carrier, symbol, vlan in ((0, 2, False), (1, 3, False), (0, 5, True), (1, 4, True)):
        frame, _ = iq(case, carrier, symbol, sections_of([(0, 0, 0)]), vlan=vlan)
        add_frame(case, frame)
    finish(case, lines)

    # 2: single-PRB sections at strides 1 to 8, back to back
    case = begin("strides")
    for stride in range(1, 9):
        first = rng.randrange(stride)
        groups = [(prb, 1, 0) for prb in range(first, PRBS, stride)]
        frame, _ = iq(case, stride % 2, stride % 14, sections_of(groups), vlan=stride > 4)
        add_frame(case, frame)
    finish(case, lines)

    # 3: rb = 1 and mixed section sizes at every byte offset
    case = begin("mixed")
    frame, _ = iq(case, 0, 6, sections_of([(0, 53, 1), (1, 53, 1)]))
    add_frame(case, frame)
    for trial in range(12):
        groups = []
        prb = rng.randrange(4)
        while prb < PRBS - 1:
            count = rng.randrange(1, 6)
            rb = rng.randrange(2)
            if prb + (count - 1) * (1 + rb) > PRBS - 1:
                break
            groups.append((prb, count, rb))
            prb += count * (1 + rb) + rng.randrange(3)
        frame, _ = iq(case, trial % 2, trial % 14, sections_of(groups), vlan=bool(trial & 2))
        add_frame(case, frame, gaps=(lambda beat: rng.choice([0, 0, 0, 1, 3])) if trial & 1 else None)
    finish(case, lines)

    # 4: verdicts that reject
    case = begin("reject")
    for index in range(6):
        frame, _ = iq(case, index % 2, 7 + index, sections_of([(10 * index, 5, 0)]))
        add_frame(case, frame, verdict=index % 2 == 0)
    finish(case, lines)

    # 5: frame drops
    case = begin("frame drops")
    good = sections_of([(20, 2, 0)])
    variants = [dict(ethertype=0x0800), dict(revision=2), dict(concatenation=1), dict(direction=0x10),
                dict(direction=0xA0), dict(subframe=10), dict(slot_id=1), dict(payload_size=8)]
    for options in variants:
        subframe = options.pop("subframe", 1)
        frame, _ = iq(case, 0, 9 if "slot_id" not in options else 3, good, subframe=subframe, **options)
        add_frame(case, frame)
    frame, _ = iq(case, 0, 14, good)
    add_frame(case, frame)
    frame = ecpri_frame(2, bytes(40), pcid=case.eaxc[0])
    add_frame(case, frame)
    frame = ecpri_frame(0, iq_payload(1, 1, 1, good), pcid=0x0777)
    add_frame(case, frame)
    frame, _ = iq(case, 1, 1, good)
    add_frame(case, frame[:14 + 12])
    add_frame(case, frame[:14 + 13])
    add_frame(case, frame[:9])
    frame, _ = iq(case, 0, 2, sections_of([(30, 6, 0)]), vlan=True)
    add_frame(case, frame, keep_break_beat=2)
    frame, _ = iq(case, 0, 2, sections_of([(40, 6, 0)]))
    add_frame(case, frame, keep_break_beat=12)
    frame, _ = iq(case, 1, 2, sections_of([(50, 6, 0)]))
    add_frame(case, frame, keep_break_beat=(len(frame) - 1) // 8)
    finish(case, lines)

    # 6: section drops
    case = begin("section drops")
    for fields in (dict(width=8), dict(method=0), dict(sym_inc=1)):
        sections = [({"start": 0, "count": 2}, [prb_bytes(rng) for _ in range(2)]),
                    (dict({"start": 60, "count": 2}, **fields), [prb_bytes(rng) for _ in range(2)]),
                    ({"start": 80, "count": 1}, [prb_bytes(rng)])]
        frame, _ = iq(case, 0, 11, sections)
        add_frame(case, frame)
    frame, _ = iq(case, 1, 11, [({"start": 100, "count": 3}, [prb_bytes(rng) for _ in range(3)])])
    add_frame(case, frame)
    frame, _ = iq(case, 1, 12, [({"start": 50, "count": 2, "rb": 1}, [prb_bytes(rng) for _ in range(2)]),
                               ({"start": 100, "count": 4, "rb": 1}, [prb_bytes(rng) for _ in range(4)])])
    add_frame(case, frame)
    frame, _ = iq(case, 0, 12, sections_of([(5, 4, 0)]))
    add_frame(case, frame[:-13])
    frame, _ = iq(case, 0, 13, sections_of([(5, 4, 0)]))
    add_frame(case, frame + bytes(17))
    frame, _ = iq(case, 1, 13, sections_of([(70, 3, 0)]), payload_size=None)
    short_payload = ecpri_frame(0, frame[14 + 8:], pcid=case.eaxc[1], seq=frame[14 + 6],
                                payload_size=len(frame) - 14 - 4 - 40)
    add_frame(case, short_payload)
    frame, _ = iq(case, 0, 10, sections_of([(0, 1, 0)]))
    long_payload = ecpri_frame(0, frame[14 + 8:], pcid=case.eaxc[0], seq=frame[14 + 6],
                               payload_size=len(frame) - 14 - 4 + 6)
    add_frame(case, long_payload)
    finish(case, lines)

    # 7: RMA frames on port 0 between IQ frames, then on port 2
    for port in (0, 2):
        case = begin("rma port %d" % port)
        case.port_id = port
        case.lines[0] = config_line(case, 1)
        for index, size in enumerate((16, 40, 1, 64, 7)):
            frame = ecpri_frame(4, bytes(rng.randrange(256) for _ in range(size)), vlan=bool(index & 1))
            add_frame(case, frame, gaps=(lambda beat: rng.choice([0, 2])) if index == 3 else None)
            iq_frame, _ = iq(case, index % 2, index, sections_of([(index * 7, 2, 0)]))
            add_frame(case, iq_frame)
        for size in range(0, 3):
            add_frame(case, ecpri_frame(4, b"")[:16 + size])
        add_frame(case, ecpri_frame(4, bytes(8), vlan=True)[:19])
        add_frame(case, ecpri_frame(4, bytes(8), vlan=True)[:20])
        finish(case, lines)

    # 8: carrier enables
    case = begin("carriers")
    case.carrier_en = 2
    case.lines[0] = config_line(case, 1)
    for carrier in (0, 1):
        frame, _ = iq(case, carrier, 4, sections_of([(33, 3, 0)]))
        add_frame(case, frame)
    finish(case, lines)

    # 9: late records against the carrier's latest strobe; subframe 5 sets tag bits 4 and 6
    case = begin("late records")
    case.strobe_tag[1] = ((frame_id + 1) % 256 << 8) | (5 << 4) | 8
    case.lines.append(line(3, (1 << 16) | case.strobe_tag[1]))
    frame, _ = iq(case, 1, 8, sections_of([(0, 5, 0)]), subframe=5)
    add_frame(case, frame)
    frame, _ = iq(case, 0, 8, sections_of([(0, 5, 0)]))
    add_frame(case, frame)
    case.lines.append(line(3, (1 << 16) | 0x00FF))
    case.strobe_tag[1] = 0x00FF
    finish(case, lines)

    # 10, 11: full queue with bank 0 stalled, on each carrier; the queue keeps the oldest records
    for carrier in (0, 1):
        case = begin("overflow carrier %d" % carrier, contention=0)
        case.stalled = 1
        case.lines[0] = config_line(case, 0)
        stalled_sections = [({"start": 0, "count": 1}, [prb_bytes(rng)]) for _ in range(10)]
        frame, _ = iq(case, carrier, 0, stalled_sections)
        outcome = judge(case, frame)
        case.lines.extend(add_frame_lines_only(case, frame))
        kept = outcome["records"][:QUEUE_PLACES]
        for _, record_carrier, slot, words in kept:
            store(case, record_carrier, slot, words)
        case.lines.append(line(8, 0))
        overflow = [0, 0]
        overflow[carrier] = len(outcome["records"]) - QUEUE_PLACES
        finish(case, lines, overflow=overflow)

    # 12: reset in mid-traffic. Records of bank 0 wait in the queue and a frame is cut at beat 12 when the
    # reset comes. After the sweep the MAC sends the rest of the cut frame, which parses as a bad frame,
    # and then a good one. Only the last frame's records may reach the banks.
    case = begin("reset in traffic")
    case.stalled = 1
    case.lines[0] = config_line(case, 1)
    frame, _ = iq(case, 0, 2, sections_of([(0, 8, 0)]))
    add_frame_lines_only(case, frame, keep=True)
    frame, _ = iq(case, 1, 2, sections_of([(20, 10, 0)]))
    add_partial_frame(case, frame, 12)
    case.lines.append(line(9, 8))
    case.stalled = 0
    case.lines.append(config_line(case, 1))
    add_frame(case, frame[12 * 8:])
    frame, _ = iq(case, 1, 3, sections_of([(40, 10, 0)]))
    add_frame(case, frame)
    finish(case, lines)

    # 13: records of tag 0 on both carriers after a reset and before any strobe. The reset leaves the strobe
    # tags at 0, but no strobe has been seen since, so no record is late.
    case = begin("tag 0 after reset")
    case.lines.append(line(9, 8))
    case.lines.append(config_line(case, 1))
    for carrier in (0, 1):
        frame_id = 255
        frame, _ = iq(case, carrier, 0, sections_of([(60, 4, 0)]), subframe=0)
        add_frame(case, frame)
    finish(case, lines)

    lines.append(line(0xFF, 0))
    return lines


def add_frame_lines_only(case, frame, keep=False):
    """Beats and header line of a frame whose records the case stores itself, or that a reset forgets.

    With keep, the lines stay in the case; else they are returned and taken out.
    """
    saved = case.memory
    case.memory = {}
    before = len(case.lines)
    add_frame(case, frame)
    added = case.lines[before:]
    if not keep:
        del case.lines[before:]
    case.memory = saved
    return added


def add_partial_frame(case, frame, beats):
    """The first beats of a frame whose header passes and is accepted, then nothing: a reset follows."""
    outcome = judge(case, frame)
    assert outcome["header"] and beats > 3 and beats < (len(frame) + 7) // 8
    for beat in range(beats):
        data = int.from_bytes(bytes(reversed(frame[8 * beat:8 * beat + 8])), "big")
        header_beat = 1 if beat == 3 else 0
        case.lines.append(line(1, (header_beat << 119) | (0xFF << 64) | data))
    carrier, seq, tag = outcome["header"]
    case.lines.append(line(2, (1 << 26) | (carrier << 24) | (seq << 16) | tag))


def main():
    parser = argparse.ArgumentParser(description="frames for the ingress unit bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = make_cases(args.seed)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d lines" % len(lines))


if __name__ == "__main__":
    main()

"""The port's frame parser, as the interface note's 'Ingress frames' section states it."""

from dataclasses import dataclass, field

from fta_frame import ETHERTYPE_ECPRI, ETHERTYPE_VLAN, MESSAGE_IQ, MESSAGE_RMA, PRB_BYTES

PRBS = 106
SECTION_HEADER_BYTES = 6


class AmbiguousCase(Exception):
    """A frame whose outcome the interface note does not settle; the generator must not make one."""


@dataclass
class Record:
    prb: int
    data: bytes                   # udCompParam and 27 mantissa bytes
    last_byte: int                # offset in the frame of its last byte


@dataclass
class ParseResult:
    kind: str                     # 'packet', 'frame_drop', 'rma' or 'rma_drop'
    reason: str = ""
    carrier: int = 0
    seq: int = 0
    tag: tuple = (0, 0, 0)
    header_byte: int = 0          # h + 11, the byte whose beat takes the verdict
    records: list = field(default_factory=list)
    section_drop: bool = False
    section_drop_byte: int = 0    # offset at which the section drop is known


def parse_frame(data, keep_legal, port_id, enabled, eaxc):
    """Classify one frame; data holds only the bytes that keep marks."""
    length = len(data)
    if not keep_legal:
        return ParseResult("frame_drop", "keep")
    if length < 14:
        return ParseResult("frame_drop", "short")
    header = 18 if int.from_bytes(data[12:14], "big") == ETHERTYPE_VLAN else 14
    if length < header + 2:
        return ParseResult("frame_drop", "short")
    if int.from_bytes(data[header - 2:header], "big") != ETHERTYPE_ECPRI:
        return ParseResult("frame_drop", "ethertype")
    if data[header] >> 4 != 1 or data[header] & 1:
        return ParseResult("frame_drop", "revision")
    message_type = data[header + 1]
    if message_type == MESSAGE_RMA:
        if length < header + 16:
            raise AmbiguousCase("RMA frame shorter than its request header")
        return ParseResult("rma" if port_id == 0 else "rma_drop")
    if message_type != MESSAGE_IQ:
        return ParseResult("frame_drop", "message type")
    # at least one byte after byte h + 11, within the payload size
    if length < header + 13:
        return ParseResult("frame_drop", "short")
    payload_size = int.from_bytes(data[header + 2:header + 4], "big")
    if payload_size < 9:
        return ParseResult("frame_drop", "payload size")

    pcid = int.from_bytes(data[header + 4:header + 6], "big")
    # both enabled carriers on one eAxC ID: the packet is carrier 0's
    matches = [c for c in (0, 1) if enabled[c] and eaxc[c] == pcid]
    if not matches:
        return ParseResult("frame_drop", "eaxc")
    direction = data[header + 8]
    if direction >> 7 != 1 or (direction >> 4) & 7 != 1:
        return ParseResult("frame_drop", "direction")
    symbol_word = int.from_bytes(data[header + 10:header + 12], "big")
    subframe_id = symbol_word >> 12
    slot_id = (symbol_word >> 6) & 0x3F
    symbol_id = symbol_word & 0x3F
    if subframe_id > 9 or slot_id != 0 or symbol_id > 13:
        return ParseResult("frame_drop", "symbol")

    result = ParseResult("packet", carrier=matches[0], seq=data[header + 6],
                         tag=(data[header + 9], subframe_id, symbol_id), header_byte=header + 11)
    payload_end = header + 4 + payload_size
    parse_sections(data, header + 12, min(length, payload_end), result)
    if length < payload_end and not result.section_drop:
        # a frame that ends before its payload size counts a section drop, even on a section boundary
        result.section_drop = True
        result.section_drop_byte = length - 1
    return result


def parse_sections(data, position, end, result):
    while position < end:
        if end - position < SECTION_HEADER_BYTES:
            result.section_drop = True
            result.section_drop_byte = end - 1
            return
        word = int.from_bytes(data[position:position + 3], "big")
        rb = (word >> 11) & 1
        sym_inc = (word >> 10) & 1
        start = word & 0x3FF
        count = data[position + 3] or PRBS
        iq_width = data[position + 4] >> 4
        comp_meth = data[position + 4] & 0xF
        position += SECTION_HEADER_BYTES
        last_prb = start + (count - 1) * (1 + rb)
        if iq_width != 9 or comp_meth != 1 or sym_inc or last_prb > PRBS - 1:
            result.section_drop = True
            result.section_drop_byte = position - 1
            return
        for k in range(count):
            if position + PRB_BYTES > end:
                result.section_drop = True
                result.section_drop_byte = end - 1
                return
            result.records.append(Record(start + k * (1 + rb), bytes(data[position:position + PRB_BYTES]),
                                         position + PRB_BYTES - 1))
            position += PRB_BYTES

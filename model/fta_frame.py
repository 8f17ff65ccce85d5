"""eCPRI U-plane and RMA frames for one port, and their split into 64-bit AXI4-Stream beats."""

from dataclasses import dataclass, field

ETHERTYPE_ECPRI = 0xAEFE
ETHERTYPE_VLAN = 0x8100
MESSAGE_IQ = 0
MESSAGE_RMA = 4
PRB_BYTES = 28
MANTISSAS_PER_PRB = 24
BEAT_BYTES = 8

DESTINATION = bytes.fromhex("020000000001")
SOURCE = bytes.fromhex("020000000002")


# PRB PAYLOAD

def pack_mantissas(mantissas):
    """24 signed 9-bit values, first bit first, into 27 bytes."""
    assert len(mantissas) == MANTISSAS_PER_PRB
    stream = 0
    for value in mantissas:
        assert -256 <= value <= 255
        stream = (stream << 9) | (value & 0x1FF)
    return stream.to_bytes(27, "big")


def build_prb(exponent, mantissas, param_high=0):
    """udCompParam (exponent in bits 3:0) followed by the packed mantissas."""
    assert 0 <= exponent <= 15 and 0 <= param_high <= 15
    return bytes([(param_high << 4) | exponent]) + pack_mantissas(mantissas)


def random_prb(rng):
    exponent = rng.randrange(16)
    mantissas = [rng.randrange(-256, 256) for _ in range(MANTISSAS_PER_PRB)]
    return build_prb(exponent, mantissas)


# HEADERS

@dataclass
class Section:
    start_prbu: int
    num_prbu: int
    prbs: list                    # 28-byte PRBs actually carried (may be fewer than the count, to cut a frame)
    rb: int = 0
    sym_inc: int = 0
    section_id: int = 1
    iq_width: int = 9
    comp_meth: int = 1

    def header(self):
        word = (self.section_id << 12) | (self.rb << 11) | (self.sym_inc << 10) | self.start_prbu
        return word.to_bytes(3, "big") + bytes([self.num_prbu & 0xFF,
                                                 (self.iq_width << 4) | self.comp_meth, 0])

    def encode(self):
        return self.header() + b"".join(self.prbs)


def section_prbs(start_prbu, num_prbu, rb):
    """PRB numbers addressed by a section header."""
    count = num_prbu if num_prbu else 106
    return [start_prbu + k * (1 + rb) for k in range(count)]


@dataclass
class Frame:
    """A frame as built, and the switches that make it malformed."""
    data: bytes
    bad_keep_beat: int = -1       # beat whose keep breaks the contiguity rule
    bad_keep_value: int = 0
    note: str = ""
    gaps: dict = field(default_factory=dict)   # beat index -> idle cycles before that beat
    fill: int = None              # byte in the lanes past the end of the last beat, else random


def ethernet_header(vlan=None, ethertype=ETHERTYPE_ECPRI, inner_ethertype=None):
    header = DESTINATION + SOURCE
    if vlan is not None:
        header += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    if inner_ethertype is not None:
        header += inner_ethertype.to_bytes(2, "big")
        return header
    return header + ethertype.to_bytes(2, "big")


def common_header(message_type, payload_size, revision=1, c_bit=0):
    return bytes([(revision << 4) | c_bit, message_type]) + payload_size.to_bytes(2, "big")


def uplane_frame(eaxc, seq, tag, sections, vlan=None, ethertype=ETHERTYPE_ECPRI, revision=1, c_bit=0,
                 message_type=MESSAGE_IQ, payload_size=None, payload_adjust=0, data_direction=1,
                 payload_version=1, filter_index=0, slot_id=0, pad=0, cut=None, double_vlan=False, note=""):
    """IQ data frame: Ethernet II, optional VLAN, eCPRI common header, O-RAN U-plane headers, sections."""
    frame_id, subframe_id, symbol_id = tag
    application = bytes([(data_direction << 7) | (payload_version << 4) | filter_index, frame_id])
    application += ((subframe_id << 12) | (slot_id << 6) | symbol_id).to_bytes(2, "big")
    body = eaxc.to_bytes(2, "big") + bytes([seq & 0xFF, 0x80]) + application
    body += b"".join(section.encode() for section in sections)
    if payload_size is None:
        payload_size = len(body) + payload_adjust
    if double_vlan:
        head = ethernet_header(vlan=vlan, inner_ethertype=ETHERTYPE_VLAN)
    else:
        head = ethernet_header(vlan=vlan, ethertype=ethertype)
    data = head + common_header(message_type, payload_size, revision, c_bit) + body + bytes(pad)
    if cut is not None:
        data = data[:cut]
    return Frame(data=data, note=note)


def rma_frame(rng, length, vlan=None, note=""):
    """Remote Memory Access request frame with a write of length bytes."""
    body = bytes([rng.randrange(256), 0x10, 0x00, 0x00]) + (0x1000).to_bytes(6, "big")
    body += length.to_bytes(2, "big") + bytes(rng.randrange(256) for _ in range(length))
    data = ethernet_header(vlan=vlan) + common_header(MESSAGE_RMA, len(body)) + body
    return Frame(data=data, note=note)


# BEATS

def split_beats(frame, rng):
    """Beats (data, keep, last) of a frame; lanes outside keep carry random bytes."""
    data = frame.data
    beats = []
    count = max(1, (len(data) + BEAT_BYTES - 1) // BEAT_BYTES)
    for index in range(count):
        chunk = data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        fill = getattr(frame, "fill", None)
        lanes = list(chunk) + [rng.randrange(256) if fill is None else fill for _ in range(BEAT_BYTES - len(chunk))]
        word = int.from_bytes(bytes(reversed(lanes)), "big")
        keep = (1 << len(chunk)) - 1
        if index == frame.bad_keep_beat:
            keep = frame.bad_keep_value
        beats.append((word, keep, index == count - 1))
    return beats


def first_broken_beat(beats):
    """Index of the first beat that breaks the keep rule, else None.

    Every beat but the last has all ones; the last is contiguous from lane 0 and not 0x00.
    """
    for index, (word, keep, last) in enumerate(beats):
        if not last and keep != 0xFF:
            return index
        if last and (keep == 0 or keep & (keep + 1)):
            return index
    return None


def keep_is_legal(beats):
    return first_broken_beat(beats) is None

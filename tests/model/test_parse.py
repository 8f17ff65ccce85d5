import random

from fta_frame import Section, keep_is_legal, random_prb, split_beats, uplane_frame
from fta_parse import parse_frame

ENABLED = [True, True]
EAXC = [0x10, 0x11]


def parse(frame, port_id=1):
    return parse_frame(frame.data, True, port_id, ENABLED, EAXC)


def prbs(count):
    rng = random.Random(1)
    return [random_prb(rng) for _ in range(count)]


def test_vlan_moves_the_header():
    for vlan in (None, 5):
        result = parse(uplane_frame(0x11, 7, (3, 4, 5), [Section(10, 2, prbs(2))], vlan=vlan))
        assert result.kind == "packet" and result.carrier == 1 and result.tag == (3, 4, 5)
        assert [record.prb for record in result.records] == [10, 11]
        assert result.header_byte == (29 if vlan else 25)


def test_range_of_rb_sections():
    # startPrbu 90, numPrbu 16, rb 1 ends at PRB 120; numPrbu 0 with a start of 1 ends at 106
    assert parse(uplane_frame(0x10, 0, (0, 0, 0), [Section(90, 16, prbs(16), rb=1)])).section_drop
    assert parse(uplane_frame(0x10, 0, (0, 0, 0), [Section(1, 0, prbs(106))])).section_drop
    good = parse(uplane_frame(0x10, 0, (0, 0, 0), [Section(1, 53, prbs(53), rb=1)]))
    assert not good.section_drop and good.records[-1].prb == 105


def test_cut_section_keeps_complete_prbs():
    frame = uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 4, prbs(4))])
    frame.data = frame.data[:-30]
    result = parse(frame)
    assert result.section_drop and len(result.records) == 2


def test_frame_drops():
    assert parse(uplane_frame(0x12, 0, (0, 0, 0), [Section(0, 1, prbs(1))])).kind == "frame_drop"
    assert parse(uplane_frame(0x10, 0, (0, 10, 0), [Section(0, 1, prbs(1))])).kind == "frame_drop"
    assert parse(uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 1, prbs(1))], c_bit=1)).kind == "frame_drop"
    assert parse(uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 1, prbs(1))], message_type=4)).kind == "rma_drop"
    assert parse(uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 1, prbs(1))], message_type=4), 0).kind == "rma"


def test_a_packet_needs_a_byte_after_its_header():
    assert parse(uplane_frame(0x10, 0, (0, 0, 0), [])).kind == "frame_drop"
    assert parse(uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 1, prbs(1))], payload_size=8)).kind == "frame_drop"


def test_frame_ending_before_its_payload_counts_a_section_drop():
    frame = uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 2, prbs(2))], payload_adjust=34)
    result = parse(frame)
    assert result.section_drop and len(result.records) == 2


def test_both_carriers_on_one_id_go_to_carrier_0():
    frame = uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 1, prbs(1))])
    assert parse_frame(frame.data, True, 1, ENABLED, [0x10, 0x10]).carrier == 0
    assert parse_frame(frame.data, True, 1, [False, True], [0x10, 0x10]).carrier == 1
    assert parse_frame(frame.data, True, 1, [False, False], [0x10, 0x10]).kind == "frame_drop"


def test_beats_and_keep():
    frame = uplane_frame(0x10, 0, (0, 0, 0), [Section(0, 1, prbs(1))], pad=1)
    beats = split_beats(frame, random.Random(2))
    assert len(beats) == 8 and beats[-1][1] == 0x1F and keep_is_legal(beats)
    frame.bad_keep_beat, frame.bad_keep_value = 7, 0x17
    assert not keep_is_legal(split_beats(frame, random.Random(2)))

import random

import pytest

from fta_parse import AmbiguousCase
from top_model import (COUNTER_DELAY_SAMPLES, STROBE_LEAD, Counters, Frame, RmaRequest, TopModel, boundary, rma_outcome,
                       rma_response)


def test_read_response_swaps_addresses_and_carries_the_data():
    request = RmaRequest(0, 0x1000, 8, rma_id=0x33, element_id=0xBEEF)
    frame = request.encode()
    data, specials = rma_response(request, [(0x01020304, []), (0xA0B0C0D0, [])])
    assert data[0:6] == frame[6:12] and data[6:12] == frame[0:6]
    assert data[12:14] == b"\xae\xfe"
    assert data[14:18] == bytes([0x10, 0x04, 0x00, 12 + 8])
    assert data[18:20] == bytes([0x33, 0x01])
    assert data[20:22] == b"\xbe\xef"
    assert data[22:28] == (0x1000).to_bytes(6, "big") and data[28:30] == b"\x00\x08"
    assert data[30:] == bytes.fromhex("01020304a0b0c0d0")
    assert specials == []


def test_read_write_is_the_high_nibble_and_req_resp_the_low():
    # eCPRI Specification V2.0, section 3.2.4.5: byte h+5 is Read/Write (bits 7:4), then Req/Resp (bits 3:0)
    write = RmaRequest(1, 0x8, 4, bytes.fromhex("c0ffee0e"), rma_id=0x5C, element_id=0x0077)
    assert write.encode()[14 + 4:14 + 6] == bytes([0x5C, 0x10])
    assert rma_outcome(write) == "serve"
    assert rma_response(write, [])[0][18:20] == bytes([0x5C, 0x11])
    read = RmaRequest(0, 0x8, 4, rma_id=0x5C)
    assert read.encode()[19] == 0x00
    assert rma_response(read, [(0xC0FFEE0E, [])])[0][19] == 0x01
    quiet = RmaRequest(2, 0x8, 4, bytes(4), vlan=0x0123)
    assert quiet.encode()[18 + 5] == 0x20
    assert rma_outcome(RmaRequest(0, 0x8, 4, req_resp=1)) == "ignored"
    assert RmaRequest(0, 0x8, 4, req_resp=1).encode()[19] == 0x01


def test_lengths_and_alignment_that_fail():
    assert rma_outcome(RmaRequest(0, 0x8, 4)) == "serve"
    assert rma_outcome(RmaRequest(0, 0x8, 64)) == "serve"
    for length in (0, 6, 68, 1400):
        assert rma_outcome(RmaRequest(1, 0x8, length, bytes(length))) == "failure"
    assert rma_outcome(RmaRequest(0, 0x2, 4)) == "failure"
    assert rma_outcome(RmaRequest(3, 0x8, 4)) == "failure"
    assert rma_outcome(RmaRequest(0, 0x8, 4, req_resp=1)) == "ignored"
    assert rma_outcome(RmaRequest(0, 0x8, 4, cut=28)) == "ignored"


def test_failure_carries_no_data_and_keeps_the_vlan_tag():
    request = RmaRequest(1, 0x8, 68, bytes(68), vlan=0x0ABC)
    data, _ = rma_response(request, [])
    assert data[12:16] == bytes.fromhex("81000abc")
    assert data[23] == 0x12
    assert len(data) == 34


def test_counter_read_follows_the_1000_cycle_rule():
    counters = Counters()
    counters.add(5, 1, 100, 101)
    counters.add(5, 3, 500, 501)
    assert counters.read(5, 101 + COUNTER_DELAY_SAMPLES, 510) == (1, 4)
    assert counters.read(5, 600 + COUNTER_DELAY_SAMPLES, 620 + COUNTER_DELAY_SAMPLES) == (4, 4)
    counters.clear(300)
    assert counters.read(5, 2000, 2000) == (3, 3)


def test_agent_reads_what_it_wrote_and_ignores_read_only_words():
    model = TopModel(11_113, 1200, random.Random(1))
    model.grid.reset(-1, 3)
    requests = [RmaRequest(1, 0x0, 12, (7).to_bytes(4, "big") * 3), RmaRequest(1, 0x1004, 8, bytes.fromhex("ffffffff0000abcd")),
                RmaRequest(0, 0x0, 12), RmaRequest(0, 0x1000, 12)]
    for number, request in enumerate(requests):
        model.add_frame(Frame(0, request.encode(), 100 + 80 * number, number, request=request))
    expected = model.run()
    top = expected.responses[2][1][30:]
    assert top == bytes.fromhex("46544101" "00000001" "00000007")
    port = expected.responses[3][1][30:]
    assert port == bytes.fromhex("00000011" "00000003" "0000abcd")


def test_a_response_held_by_tready_until_a_reset_is_cut():
    model = TopModel(11_113, 1200, random.Random(1))
    model.grid.reset(-1, 3)
    model.grid.reset(700, 720)
    model.ready_modes[300] = 0
    request = RmaRequest(0, 0x0, 4)
    model.add_frame(Frame(0, request.encode(), 400, 0, request=request))
    expected = model.run()
    assert expected.responses[0][3] is True
    model.ready_modes[500] = 1
    expected = model.run()
    assert expected.responses[0][3] is False


def test_address_bits_47_to_16_map_nothing():
    model = TopModel(11_113, 1200, random.Random(1))
    model.grid.reset(-1, 3)
    requests = [RmaRequest(1, 0x8, 4, (5).to_bytes(4, "big")), RmaRequest(1, 0x1_0000_0008, 4, (9).to_bytes(4, "big")),
                RmaRequest(0, 0x8000_0000_0000, 12), RmaRequest(0, 0x8, 4)]
    for number, request in enumerate(requests):
        model.add_frame(Frame(0, request.encode(), 100 + 80 * number, number, request=request))
    expected = model.run()
    assert expected.responses[2][1][30:] == bytes(12)
    assert expected.responses[3][1][30:] == (5).to_bytes(4, "big")


def test_counter_read_that_meets_a_strobe_is_refused():
    model = TopModel(11_113, 1200, random.Random(1))
    model.grid.reset(-1, 3)
    model.grid.load(20, boundary(40_000) - STROBE_LEAD - (520 - 20 + 1))
    request = RmaRequest(0, 0x2000, 32)
    model.add_frame(Frame(0, request.encode(), 505, 0, request=request))
    with pytest.raises(AmbiguousCase):
        model.run()
    model.frames[0].notbefore = 600
    model.run()


def test_padding_past_the_payload_size_is_never_data():
    # 4 data bytes within the payload size, then 8 to 31 bytes of padding: a Failure, and GAIN0 and GAIN1 unchanged
    for pad in (8, 12, 20, 31):
        short = RmaRequest(1, 0x1010, 8, bytes.fromhex("00003000"), pad=pad)
        assert len(short.encode()) == 14 + 4 + 16 + pad
        assert rma_outcome(short) == "failure"
        model = TopModel(11_113, 1200, random.Random(1))
        model.grid.reset(-1, 3)
        read = RmaRequest(0, 0x1010, 8)
        model.add_frame(Frame(0, short.encode(), 100, 0, request=short))
        model.add_frame(Frame(0, read.encode(), 180, 1, request=read))
        expected = model.run()
        assert expected.responses[0][1][19] == 0x12
        assert expected.responses[1][1][30:] == bytes.fromhex("00004000" "00004000")


def test_payload_size_bounds_every_field():
    data = bytes.fromhex("0000300000002000")
    assert rma_outcome(RmaRequest(1, 0x1010, 8, data, payload=20, pad=4)) == "serve"
    assert rma_outcome(RmaRequest(1, 0x1010, 8, data, payload=19, pad=5)) == "failure"
    assert rma_outcome(RmaRequest(1, 0x1010, 8, data, payload=21)) == "serve"
    assert rma_outcome(RmaRequest(1, 0x1010, 8, data, payload=20, cut=34)) == "failure"
    assert rma_outcome(RmaRequest(0, 0x0, 12, payload=12, pad=20)) == "serve"
    assert rma_outcome(RmaRequest(0, 0x0, 12, payload=11, pad=20)) == "ignored"
    assert rma_outcome(RmaRequest(0, 0x0, 12, payload=0, pad=20)) == "ignored"
    # a write takes its words from the message, never from the padding after it
    model = TopModel(11_113, 1200, random.Random(1))
    model.grid.reset(-1, 3)
    write = RmaRequest(1, 0x8, 4, bytes.fromhex("600df00d"), pad=20)
    read = RmaRequest(0, 0x8, 4)
    model.add_frame(Frame(0, write.encode(), 100, 0, request=write))
    model.add_frame(Frame(0, read.encode(), 180, 1, request=read))
    assert model.run().responses[1][1][30:] == bytes.fromhex("600df00d")

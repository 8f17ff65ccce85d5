from fta_grid import Grid, first_tick_at_or_after, remain_range, ticks
from fta_ring import Ring, bank_of, slot_of


def test_slot_and_folded_bank():
    assert slot_of(5, 3) == 111 and slot_of(5, 4) == 5
    # a stride of 4 spreads over all four banks
    assert {bank_of(slot) for slot in range(0, 64, 4)} == {0, 1, 2, 3}


def test_release_zero_fills_and_empties():
    ring = Ring()
    ring.write(0, (1, 0, 2), 7, b"x" * 28)
    ring.write(0, (1, 0, 0), 8, b"y" * 28)
    records = ring.release(0, (1, 0, 2))
    assert records[7] == b"x" * 28 and records[8] is None
    assert ring.release(0, (1, 0, 2))[7] is None


def test_later_record_of_a_slot_replaces_the_earlier():
    ring = Ring()
    ring.store(0, (1, 0, 2), 7, b"a" * 28, verdict=100, cycle=200)
    ring.store(0, (1, 0, 2), 7, b"b" * 28, verdict=100, cycle=230)
    assert ring.release(0, (1, 0, 2))[7] == b"b" * 28


def test_record_after_its_own_strobe_is_late():
    ring = Ring()
    ring.strobe(1, 1000, (1, 0, 2))
    assert not ring.store(1, (1, 0, 2), 3, b"x" * 28, verdict=100, cycle=1100)
    assert ring.release(1, (1, 0, 2))[3] is None


def test_record_after_the_next_strobe_is_still_late():
    # the frame was open at its own strobe; the next strobe moves the latest tag on to (1, 0, 3)
    ring = Ring()
    ring.strobe(0, 1000, (1, 0, 2))
    ring.strobe(0, 9000, (1, 0, 3))
    assert not ring.store(0, (1, 0, 2), 4, b"x" * 28, verdict=100, cycle=9500)
    assert all(record is None for record in ring.release(0, (1, 0, 4)))


def test_strobe_of_the_other_half_cuts_nothing():
    # a packet for the symbol after the next one is open across the next strobe, of the other half
    ring = Ring()
    ring.strobe(0, 1000, (1, 0, 2))
    assert ring.store(0, (1, 0, 3), 5, b"y" * 28, verdict=900, cycle=1500)
    assert ring.release(0, (1, 0, 3))[5] == b"y" * 28


def test_strobe_before_the_verdict_cuts_nothing():
    # a strobe of the same half before the packet was judged: the symbol two on, accepted after the drain
    ring = Ring()
    ring.strobe(0, 1000, (1, 0, 2))
    assert ring.store(0, (1, 0, 4), 6, b"z" * 28, verdict=2500, cycle=3000)
    assert ring.release(0, (1, 0, 4))[6] == b"z" * 28


def test_remain_counts_samples_to_the_strobe():
    grid = Grid()
    strobe = first_tick_at_or_after(5000)
    grid.add_strobe(0, strobe, (0, 0, 0))
    assert grid.remain(0, strobe) == 0
    first, last = remain_range(strobe, 352)
    assert grid.remain(0, first) == 352 and grid.remain(0, last) == 352
    assert grid.remain(0, first - 1) == 353 and grid.remain(0, last + 1) == 351
    assert ticks(strobe) - ticks(strobe - 1) == 1


def test_the_symbol_after_a_strobe_is_next_from_the_following_cycle():
    from fta_window import judge_window, next_symbol
    grid = Grid()
    grid.set_valid(0, 1)
    tag = (3, 4, 5)
    before = first_tick_at_or_after(1000)
    strobe = first_tick_at_or_after(before + 8300)
    after = first_tick_at_or_after(strobe + 8300)
    grid.add_strobe(0, before, (3, 4, 4))
    grid.add_strobe(0, strobe, tag)
    grid.add_strobe(0, after, next_symbol(tag))
    following = next_symbol(tag)
    # the strobe's own cycle names the strobe, and its drain has begun
    own = grid.view(0, strobe, 0)
    assert (own.next_tag, own.remain, own.cycles_since_strobe) == (tag, 0, 0)
    assert judge_window(following, own, 4416, 352) == "early"
    # every other cycle around it accepts a packet for the following symbol
    for cycle in list(range(strobe - 10, strobe)) + list(range(strobe + 1, strobe + 13)):
        view = grid.view(0, cycle, 0)
        assert judge_window(following, view, 4416, 352) == "accepted", cycle
    view = grid.view(0, strobe + 1, 0)
    assert view.next_tag == following and view.remain == ticks(after) - ticks(strobe + 1)
    assert judge_window(next_symbol(following), view, 4416, 352) == "early"

import pytest

from fta_parse import AmbiguousCase
from top_model import (CARRIER1_OFFSET, DRAIN_SAMPLES, SAMPLES_PER_CYCLE, STROBE_LEAD, SYMBOLS_PER_CYCLE, TimeGrid,
                       boundary, first_strobe_from, symbol_at, symbol_length, tag_of)


# NUMEROLOGY

def test_half_subframe_holds_one_long_and_six_short_symbols():
    assert [boundary(k) for k in range(8)] == [0, 2208, 4400, 6592, 8784, 10976, 13168, 15360]
    assert boundary(14) == 30720
    assert boundary(140) == 307200
    assert sum(symbol_length(k) for k in range(SYMBOLS_PER_CYCLE)) == SAMPLES_PER_CYCLE


def test_long_symbols_are_0_and_7():
    assert [k for k in range(14) if symbol_length(k) == 2208] == [0, 7]


def test_symbol_at_inverts_boundary():
    for index in (0, 1, 6, 7, 13, 14, 139, 140, SYMBOLS_PER_CYCLE - 1):
        assert symbol_at(boundary(index)) == index
        assert symbol_at(boundary(index) + symbol_length(index) - 1) == index


def test_carrier_1_is_half_a_symbol_later():
    assert boundary(5, 1) - boundary(5, 0) == CARRIER1_OFFSET == 1096
    assert boundary(SYMBOLS_PER_CYCLE - 1, 1) == (boundary(SYMBOLS_PER_CYCLE - 1) + 1096) % SAMPLES_PER_CYCLE


def test_first_strobe_leads_the_boundary_by_3_samples():
    assert first_strobe_from(boundary(9) - STROBE_LEAD, 0) == 9
    assert first_strobe_from(boundary(9) - STROBE_LEAD + 1, 0) == 10
    assert first_strobe_from(SAMPLES_PER_CYCLE - 2, 0) == 1     # symbol 0's strobe was at the cycle's end
    assert tag_of(SYMBOLS_PER_CYCLE - 1) == (255, 9, 13)


# GRID

def grid_with_load(index=300, strobe_edge=700, load_edge=300):
    grid = TimeGrid(12_000)
    grid.reset(-1, 3)
    value = boundary(index) - STROBE_LEAD - (strobe_edge - load_edge + 1)
    grid.load(load_edge, value)
    return grid, value


def test_first_strobes_after_a_load():
    grid, _ = grid_with_load()
    strobes = grid.build()
    carrier0 = [s for s in strobes if s.carrier == 0]
    carrier1 = [s for s in strobes if s.carrier == 1]
    assert (carrier0[0].edge, carrier0[0].index) == (700, 300)
    assert carrier1[0].edge - carrier0[0].edge == 1096
    assert carrier0[1].edge - carrier0[0].edge == symbol_length(300)


def test_step_back_of_2_samples_during_a_drain_releases_no_symbol_twice():
    grid, value = grid_with_load()
    back = 705
    grid.load(back, value + (back - 300) - 2)
    strobes = grid.build()
    keys = [(s.carrier, s.index) for s in strobes]
    assert len(keys) == len(set(keys))
    carrier1 = [s for s in strobes if s.carrier == 1]
    assert carrier1[0].edge == 700 + 1096 + 2


def test_step_back_of_three_symbols_goes_on_after_the_last_strobed():
    grid, value = grid_with_load()
    back = 705
    grid.load(back, value + (back - 300) - 3 * 2192)
    strobes = grid.build()
    keys = [(s.carrier, s.index) for s in strobes]
    assert len(keys) == len(set(keys))
    assert [s.index for s in strobes if s.carrier == 0][:2] == [300, 301]


def test_forward_step_skips_and_waits_for_the_drain():
    grid, value = grid_with_load()
    forward = 705
    grid.load(forward, value + (forward - 300) + 3000)
    strobes = grid.build()
    carrier0 = [s.index for s in strobes if s.carrier == 0]
    assert carrier0[0] == 300 and carrier0[1] > 301
    after = [s for s in strobes if s.edge > forward]
    assert after[0].edge >= 700 + DRAIN_SAMPLES


def test_step_back_of_five_symbols_starts_again():
    grid, value = grid_with_load()
    back = 705
    grid.load(back, value + (back - 300) - 5 * 2192)
    strobes = grid.build()
    carrier0 = [s.index for s in strobes if s.carrier == 0]
    assert carrier0[:2] == [300, 300 - 4]


def test_a_strobe_where_the_first_load_takes_effect_is_refused():
    grid = TimeGrid(12_000)
    grid.reset(-1, 3)
    grid.load(300, boundary(300) - STROBE_LEAD - 33)
    with pytest.raises(AmbiguousCase):
        grid.build()


def test_view_gives_next_tag_and_remain():
    grid, _ = grid_with_load()
    grid.build()
    view = grid.view(0, 650)
    assert view.valid and view.next_tag == tag_of(300) and view.remain == 50
    assert grid.view(0, 100).valid is False
    assert grid.view(0, 320) is None                     # the first load takes effect about 32 samples after it
    assert grid.view(0, 400).valid


def test_the_bus_names_the_following_strobe_right_after_a_strobe():
    grid, _ = grid_with_load()
    grid.build()
    at = grid.view(0, 700)
    assert (at.next_tag, at.remain, at.cycles_since_strobe) == (tag_of(300), 0, 0)
    after = grid.view(0, 700.25)
    assert after.next_tag == tag_of(301) and after.remain == symbol_length(300) - 0.25


# LOADS OF A RUNNING GRID

def strobe_keys(grid):
    return [(s.edge, s.carrier, s.index) for s in grid.build()]


def test_a_load_of_the_grids_own_time_changes_no_strobe():
    plain, value = grid_with_load()
    expected = strobe_keys(plain)
    strobe = [s for s in plain.strobes if s.carrier == 0][2]
    refused = 0
    for k in range(41):
        for carrier_strobe in (strobe, [s for s in plain.strobes if s.carrier == 1][2]):
            grid, _ = grid_with_load()
            edge = carrier_strobe.edge - k
            grid.load(edge, value + (edge - 300))
            try:
                assert strobe_keys(grid) == expected, (k, carrier_strobe.carrier)
            except AmbiguousCase:
                # a strobe due exactly at the end of the load delay may or may not let the conversion start
                assert 30 <= k <= 34, k
                refused += 1
    assert refused <= 6


def test_a_load_waits_for_a_strobe_due_within_the_load_delay_and_its_drain():
    plain, value = grid_with_load()
    plain.build()
    strobe = [s for s in plain.strobes if s.carrier == 0][2]
    grid, _ = grid_with_load()
    edge = strobe.edge - 10
    grid.load(edge, value + (edge - 300) + 500)
    grid.build()
    segment = grid.segments[-1]
    assert segment.switch_lo >= strobe.edge + DRAIN_SAMPLES + 30
    sent = [(s.carrier, s.index) for s in grid.strobes]
    assert (0, strobe.index) in sent and len(sent) == len(set(sent))
    # nothing is passed over: every symbol of both carriers is strobed once, those after the step 500 edges early
    for carrier in (0, 1):
        indexes = [s.index for s in grid.strobes if s.carrier == carrier]
        assert indexes == list(range(indexes[0], indexes[0] + len(indexes)))
    later = [s for s in grid.strobes if s.edge > segment.switch_hi]
    planned = {(s.carrier, s.index): s.edge for s in plain.strobes}
    assert all(planned[(s.carrier, s.index)] - s.edge == 500 for s in later if (s.carrier, s.index) in planned)


def test_a_forward_step_loses_only_the_symbols_it_passes_over():
    plain, value = grid_with_load()
    plain.build()
    grid, _ = grid_with_load()
    edge = 1500
    step = 3000
    grid.load(edge, value + (edge - 300) + step)
    grid.build()
    segment = grid.segments[-1]
    sent = {(s.carrier, s.index) for s in grid.strobes}
    old = grid.segments[0]
    for s in plain.strobes:
        if (s.carrier, s.index) in sent or s.edge < edge:
            continue
        point = old.time(s.edge)
        # a lost symbol's strobe point lies in the samples that the step passes over where it takes effect
        passed_from = old.time(segment.switch_lo - 1)
        assert 0 < (point - passed_from) % SAMPLES_PER_CYCLE <= step + 2, (s.carrier, s.index)


def test_a_load_is_pending_until_it_takes_effect():
    plain, value = grid_with_load()
    plain.build()
    strobe = [s for s in plain.strobes if s.carrier == 0][2]
    grid, _ = grid_with_load()
    edge = strobe.edge - 10
    grid.load(edge, value + (edge - 300) + 500)
    grid.build()
    segment = grid.segments[-1]
    # the bus keeps the old time until the load takes effect, so a TIME read between is refused
    assert grid.in_pending(edge, edge) and grid.in_pending(segment.switch_lo, segment.switch_lo)
    assert not grid.in_pending(segment.switch_hi + 5, segment.switch_hi + 5)
    assert grid.view(0, edge + 100).valid and grid.view(0, segment.switch_lo) is None

import random

from fta_frame import Section, random_prb
from fta_model import EVENT_CODES, PortModel, strobe_ignored
from fta_run_builder import RunBuilder


def test_strobe_taken_from_the_cycle_before_ready_rises():
    # rst_n is 0 in cycles 0 to 9; rx_tready rises in cycle 116
    assert strobe_ignored(0, (0, 10)) and strobe_ignored(9, (0, 10))
    assert strobe_ignored(10, (0, 10)) and strobe_ignored(114, (0, 10))
    assert not strobe_ignored(115, (0, 10)) and not strobe_ignored(-1, (0, 10))


def sweep_run():
    builder = RunBuilder("edges", 1, 7)
    builder.grid.set_valid(0, 1)
    builder.strobe(0, 12, (1, 0, 0))
    builder.strobe(1, 115, (1, 0, 0))
    return builder


def test_ignored_strobe_releases_nothing_but_starts_the_drain_time():
    builder = sweep_run()
    stimulus = builder.stimulus(3000)
    expected = PortModel(1, random.Random(1)).run(stimulus)
    assert [(release.strobe, release.carrier, release.first) for release in expected.releases] == [(115, 1, 125)]
    assert [event[:2] for event in expected.events] == [(EVENT_CODES["released"], 1)]
    view = stimulus.grid.view(0, 600, 10)
    assert view.cycles_since_strobe == 600 - 12


def header_fault_events(keep):
    builder = sweep_run()
    builder.strobe(0, 2500, (1, 0, 1))
    builder.configure()
    frame = builder.packet(0, (1, 0, 1), [Section(3, 1, [random_prb(builder.rng)])])
    if keep is not None:
        frame.bad_keep_beat, frame.bad_keep_value = 3, keep
    builder.send(frame, 400)
    expected = PortModel(1, random.Random(1)).run(builder.stimulus(3000))
    return [event[0] for event in expected.events]


def test_keep_fault_in_the_header_beat_is_one_frame_drop():
    codes = header_fault_events(0x7F)
    assert codes.count(EVENT_CODES["frame_drop"]) == 1
    assert EVENT_CODES["accepted"] not in codes and EVENT_CODES["lost"] not in codes
    # the same frame with a good keep is accepted, so the fault alone makes the drop
    assert EVENT_CODES["accepted"] in header_fault_events(None)

"""Writes the partition bench's directed runs from deliberately wrong rules of the model; the bench must fail
each one against the RTL.

Usage: python3 tests/unit/port/directed_faults.py OUTPUT
Writes OUTPUT/FAULT/tests/cases/port/lanes1/RUN, so that the bench finds the run from OUTPUT/FAULT.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fta_model
import fta_ring
import gen_port_directed
from fta_case_files import write_run
from fta_frame import first_broken_beat
from fta_parse import parse_frame


def header_keep_unchecked():
    """The header beat's keep is not checked: a break there acts as one in the next beat."""
    def broken_later(beats):
        index = first_broken_beat(beats)
        if index == 3:
            return 4 if len(beats) > 4 else None
        return index
    fta_model.first_broken_beat = broken_later


def shared_id_to_carrier1():
    def parse(data, keep_legal, port_id, enabled, eaxc):
        if all(enabled) and eaxc[0] == eaxc[1]:
            enabled = [False, True]
        return parse_frame(data, keep_legal, port_id, enabled, eaxc)
    fta_model.parse_frame = parse


def strobe_taken_one_early():
    fta_model.STROBE_TAKEN_AFTER = fta_model.SWEEP_CYCLES - 2


def strobe_taken_one_late():
    fta_model.STROBE_TAKEN_AFTER = fta_model.SWEEP_CYCLES


def late_by_latest_strobe():
    """Only the carrier's latest strobe decides: records completed after the next strobe are written."""
    fta_ring.record_is_late = lambda strobes, tag, half, verdict, cycle: bool(strobes) and strobes[-1][1] == tag


def disabled_releases_zeros():
    """A disabled carrier's strobes release zeros at once, dropping the records written before it was disabled."""
    original = fta_model.PortModel.apply_strobe

    def apply_strobe(self, cycle, payload, stimulus, expected):
        carrier, tag = payload
        if not self.registers.enabled()[carrier]:
            self.ring.release(carrier, tag)
        return original(self, cycle, payload, stimulus, expected)
    fta_model.PortModel.apply_strobe = apply_strobe


FAULTS = [
    ("header_keep_unchecked", header_keep_unchecked, gen_port_directed.run_keep_header),
    ("shared_id_to_carrier1", shared_id_to_carrier1, gen_port_directed.run_shared_eaxc),
    ("strobe_taken_one_early", strobe_taken_one_early, gen_port_directed.run_sweep_strobe),
    ("strobe_taken_one_late", strobe_taken_one_late, gen_port_directed.run_sweep_strobe),
    ("late_by_latest_strobe", late_by_latest_strobe, gen_port_directed.run_late_spread),
    ("disabled_releases_zeros", disabled_releases_zeros, gen_port_directed.run_disabled_carrier),
]


def main():
    output = sys.argv[1]
    saved = (fta_model.first_broken_beat, fta_model.parse_frame, fta_model.STROBE_TAKEN_AFTER,
             fta_ring.record_is_late, fta_model.PortModel.apply_strobe)
    for name, apply, make in FAULTS:
        apply()
        stimulus = make(1)
        expected = fta_model.PortModel(1, random.Random(4242)).run(stimulus)
        folder = os.path.join(output, name, "tests", "cases", "port", "lanes1", stimulus.name)
        write_run(folder, stimulus, expected, "tests/unit/port/directed_faults.py")
        print("%s %s" % (name, stimulus.name))
        (fta_model.first_broken_beat, fta_model.parse_frame, fta_model.STROBE_TAKEN_AFTER,
         fta_ring.record_is_late, fta_model.PortModel.apply_strobe) = saved


if __name__ == "__main__":
    main()

"""Tests of scripts/eco_clock_nets.py on small DEFs written here.

Each case writes a frozen and an ECO DEF with two clock nets and one signal net, runs the script, and compares
its exit code and its verdict line with what the case must give. One clean pair passes; each fault fails.
"""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "eco_clock_nets.py"

# A leaf of 60 um (Metal3 and Metal2, with a TAPER item and a patch) and a trunk of 40 um; the signal net's
# length never counts
LEAF = ("    - clk_leaf ( f1 CLK ) ( f2 CLK ) ( buf1 X ) + USE CLOCK\n"
        "      + ROUTED Metal3 ( 0 0 ) ( 50000 * )\n"
        "      NEW Metal2 TAPER ( 50000 0 ) ( * 10000 )\n"
        "      NEW Metal2 ( 50000 0 ) Via2_YX\n"
        "      NEW Metal2 ( 0 0 ) RECT ( -100 -570 100 0 ) ;\n")
TRUNK = ("    - clk_trunk ( buf1 A ) ( buf0 X ) + USE CLOCK\n"
         "      + ROUTED Metal4 ( 0 0 ) ( 0 40000 ) ;\n")
SIGNAL = ("    - data ( f1 Q ) ( g1 A ) + USE SIGNAL\n"
          "      + ROUTED Metal2 ( 0 0 ) ( 0 900000 ) ;\n")


def write_def(path, nets):
    path.write_text("VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n")


def run(tmp_path, frozen_nets, eco_nets):
    frozen = tmp_path / "frozen.def"
    eco = tmp_path / "eco.def"
    write_def(frozen, frozen_nets)
    write_def(eco, eco_nets)
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "t", "--frozen", str(frozen),
                             "--eco", str(eco)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_nets_pass(tmp_path):
    code, out = run(tmp_path, [LEAF, TRUNK, SIGNAL], [LEAF, TRUNK, SIGNAL])
    assert code == 0, out
    assert "ECO CLOCK NETS PASS t: 2 clock nets" in out
    assert "clock_wire_total_frozen_um 100.0" in out


def test_small_growth_passes(tmp_path):
    grown = LEAF.replace("( 50000 * )", "( 80000 * )")
    code, out = run(tmp_path, [LEAF, TRUNK], [grown, TRUNK])
    assert code == 0, out
    assert "clock_wire_growth_max_um 30.0" in out


def test_detour_fails(tmp_path):
    detour = LEAF.replace("( 50000 * )", "( 150000 * )")
    code, out = run(tmp_path, [LEAF, TRUNK], [detour, TRUNK])
    assert code == 1, out
    assert "ECO CLOCK NETS FAIL clk_leaf: routed length 60.0 to 160.0 um, 100.0 um more" in out


def test_sink_moved_fails(tmp_path):
    moved = LEAF.replace("( f2 CLK ) ", "")
    code, out = run(tmp_path, [LEAF, TRUNK], [moved, TRUNK])
    assert code == 1, out
    assert "ECO CLOCK NETS FAIL clk_leaf: pins differ (3 frozen, 2 ECO)" in out


def test_missing_clock_net_fails(tmp_path):
    code, out = run(tmp_path, [LEAF, TRUNK], [LEAF])
    assert code == 1, out
    assert "clk_trunk: a frozen clock net missing from the ECO build" in out


def test_unparsed_item_fails(tmp_path):
    odd = TRUNK.replace("( 0 0 ) ( 0 40000 )", "( 0 0 ) SHAPE STRIPE ( 0 40000 )")
    code, out = run(tmp_path, [LEAF, odd], [LEAF, odd])
    assert code == 1, out
    assert "ECO CLOCK NETS ERROR clk_trunk: unparsed routing item" in out


@pytest.mark.parametrize("nets", [[SIGNAL]])
def test_no_clock_net_fails(tmp_path, nets):
    code, out = run(tmp_path, nets, nets)
    assert code == 1, out
    assert "no clock net" in out

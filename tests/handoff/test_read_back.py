"""The hand-off read-back scripts on a small made-up design: the intact views must pass, and each broken view
must fail with its own HANDOFF READ FAIL line.

Every input is written here from the text below: a two-layer technology, one inverter, a block of two inverters
with its abstract, Liberty view, netlist, SPEF, SDC and GDS. No file of the kit is read. A missing openroad or
Python with the klayout module fails the test; nothing is skipped.
"""
import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
PYTHON_EXE = os.environ.get("PYTHON_EXE", "python3")

TECH_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.005 ;
SITE core
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.48 BY 3.78 ;
END core
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.48 ;
  WIDTH 0.16 ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
END Metal2
END LIBRARY
"""

CELL_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO inv
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.96 BY 3.78 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.1 1.0 0.3 1.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.6 1.0 0.8 1.2 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.6 0.96 3.78 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0 0 0.96 0.18 ;
    END
  END VSS
END inv
END LIBRARY
"""


def pin_lef(name, direction, use, rect):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n      LAYER Metal2 ;\n"
            f"        RECT {rect} ;\n    END\n  END {name}\n")


BLOCK_LEF = ('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nMACRO blk\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n'
             "  SIZE 20 BY 10 ;\n"
             + pin_lef("din", "INPUT", "SIGNAL", "0 4 0.2 4.2")
             + pin_lef("dout", "OUTPUT", "SIGNAL", "19.8 4 20 4.2")
             + pin_lef("VDD", "INOUT", "POWER", "9 9 11 10")
             + pin_lef("VSS", "INOUT", "GROUND", "9 0 11 1")
             + "END blk\nEND LIBRARY\n")


def liberty(library, cell, pins):
    text = [f"library ({library}) {{", "  delay_model : table_lookup ;", '  time_unit : "1ns" ;',
            '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', "  capacitive_load_unit (1, pf) ;",
            '  pulling_resistance_unit : "1kohm" ;', "  nom_voltage : 1.2 ;", "  nom_temperature : 25 ;",
            "  nom_process : 1 ;", f"  cell ({cell}) {{", "    area : 1 ;"]
    for name, direction, related in pins:
        text += [f"    pin ({name}) {{", f"      direction : {direction} ;", "      capacitance : 0.002 ;"]
        if related:
            text += ["      function : \"!A\" ;" if cell == "inv" else "",
                     "      timing () {", f"        related_pin : \"{related}\" ;",
                     "        cell_rise (scalar) { values (\"0.05\") ; }", "        cell_fall (scalar) { values (\"0.05\") ; }",
                     "        rise_transition (scalar) { values (\"0.02\") ; }",
                     "        fall_transition (scalar) { values (\"0.02\") ; }", "      }"]
        text.append("    }")
    text += ["  }", "}"]
    return "\n".join(line for line in text if line) + "\n"


CELL_LIB = liberty("cells", "inv", [("A", "input", None), ("Y", "output", "A")])
BLOCK_LIB = liberty("blk_typ", "blk", [("din", "input", None), ("dout", "output", "din"),
                                       ("VDD", "input", None), ("VSS", "input", None)])

NETLIST = """module blk (din, dout);
  input din;
  output dout;
  wire mid;
  inv u1 (.A(din), .Y(mid));
  inv u2 (.A(mid), .Y(dout));
endmodule
"""


def spef(design, nets):
    header = [f'*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "none"',
              '*VERSION "0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
              "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    body = []
    for net, driver, load in nets:
        body += [f"*D_NET {net} 0.003", "*CONN", driver, load, "*CAP", f"1 {net}:1 0.003", "*RES",
                 f"1 {driver.split()[1]} {load.split()[1]} 10", "*END", ""]
    return "\n".join(header + body)


BLOCK_NETS = [("din", "*P din I", "*I u1:A I"), ("mid", "*I u1:Y O", "*I u2:A I"), ("dout", "*I u2:Y O", "*P dout O")]
OTHER_NETS = [("clk_in", "*P clk_in I", "*I r1:CK I"), ("q_out", "*I r1:Q O", "*P q_out O")]


def gds_script(path, top, width, height):
    return f"""
import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.001
inv = layout.create_cell("inv")
inv.shapes(layout.layer(8, 0)).insert(kdb.DBox(0, 0, 0.96, 3.78))
top = layout.create_cell("{top}")
top.shapes(layout.layer(189, 4)).insert(kdb.DBox(0, 0, {width}, {height}))
top.insert(kdb.DCellInstArray(inv.cell_index(), kdb.DTrans(kdb.DVector(2, 2))))
top.insert(kdb.DCellInstArray(inv.cell_index(), kdb.DTrans(kdb.DVector(5, 2))))
layout.write("{path}")
"""


@pytest.fixture
def views(tmp_path):
    files = {"tech.lef": TECH_LEF, "cells.lef": CELL_LEF, "blk.lef": BLOCK_LEF, "cells.lib": CELL_LIB,
             "blk_typ.lib": BLOCK_LIB, "blk.v": NETLIST, "blk.typ.spef": spef("blk", BLOCK_NETS),
             "blk.sdc": "set_load 0.01 [get_ports dout]\nset_input_transition 0.05 [get_ports din]\n"}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    subprocess.run([PYTHON_EXE, "-c", gds_script(tmp_path / "blk.gds", "blk", 20, 10)], check=True)
    return tmp_path


def run(command, env):
    result = subprocess.run(command, cwd=ROOT, env={**os.environ, **env}, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def read_views(folder, lef="blk.lef", lib="blk_typ.lib"):
    return run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/handoff_read_views.tcl"],
               {"HANDOFF_DESIGN": "blk", "HANDOFF_OUTLINE": "20 10", "HANDOFF_TECH_LEF": str(folder / "tech.lef"),
                "HANDOFF_VIEW_LEF": str(folder / lef), "HANDOFF_VIEW_LIBS": f"typ {folder / lib}",
                "HANDOFF_PINS_OUT": str(folder / "pins.txt")})


def read_netlist(folder, netlist="blk.v", spef_file="blk.typ.spef", libs=("cells.lib",), without_lef=""):
    (folder / "pins.txt").write_text("din\ndout\n")
    return run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/handoff_read_netlist.tcl"],
               {"HANDOFF_DESIGN": "blk", "HANDOFF_LEFS": f"{folder / 'tech.lef'} {folder / 'cells.lef'}",
                "HANDOFF_LIBS": " ".join(f"typ {folder / lib}" for lib in libs),
                "HANDOFF_CELLS_WITHOUT_LEF": without_lef, "HANDOFF_NETLIST": str(folder / netlist),
                "HANDOFF_PINS": str(folder / "pins.txt"), "HANDOFF_SPEFS": f"typ {folder / spef_file}",
                "HANDOFF_SDC": str(folder / "blk.sdc")})


def read_gds(folder, gds="blk.gds"):
    return run([PYTHON_EXE, "scripts/handoff_read_gds.py", "--gds", str(folder / gds), "--top", "blk",
                "--outline", "20", "10", "--cell", "inv"], {})


# INTACT VIEWS
def test_intact_views_pass(views):
    status, printed = read_views(views)
    assert status == 0, printed
    assert "HANDOFF READ Liberty typ blk: 4 pins, the abstract's" in printed, printed
    assert (views / "pins.txt").read_text().split() == ["din", "dout"]


def test_intact_netlist_pass(views):
    status, printed = read_netlist(views)
    assert status == 0, printed
    assert "HANDOFF READ netlist blk: 2 instances of 1 masters, linked" in printed, printed
    assert "HANDOFF READ SPEF typ blk: 3 nets with a driver and a load, all annotated" in printed, printed


def test_intact_gds_pass(views):
    status, printed = read_gds(views)
    assert status == 0, printed
    assert "HANDOFF READ pass: GDS of blk" in printed, printed


# BROKEN VIEWS
def test_truncated_abstract_fails(views):
    text = BLOCK_LEF
    (views / "cut.lef").write_text(text[:text.index("  PIN dout")])
    status, printed = read_views(views, lef="cut.lef")
    print(printed)
    assert status == 1, printed
    assert "HANDOFF READ FAIL: abstract" in printed, printed


def test_liberty_pins_other_than_abstract_fail(views):
    (views / "other.lib").write_text(BLOCK_LIB.replace("dout", "dout_b"))
    status, printed = read_views(views, lib="other.lib")
    assert status == 1, printed
    # OpenROAD's own warning (ORD-2002) or the script's comparison
    assert "HANDOFF READ FAIL: Liberty typ" in printed, printed
    assert "dout" in printed, printed


def test_netlist_naming_missing_cell_fails(views):
    (views / "missing.v").write_text(NETLIST.replace("inv u2", "nand9 u2"))
    status, printed = read_netlist(views, netlist="missing.v")
    print(printed)
    assert status == 1, printed
    assert "HANDOFF READ FAIL: link of blk" in printed, printed


def test_liberty_cell_without_lef_passes_only_when_listed(views):
    (views / "banned.lib").write_text(liberty("banned", "xor9", [("A", "input", None), ("Y", "output", "A")]))
    status, printed = read_netlist(views, libs=("cells.lib", "banned.lib"), without_lef="xor9")
    assert status == 0, printed
    assert "Liberty cells without a LEF master, all left out on purpose: xor9" in printed, printed
    status, printed = read_netlist(views, libs=("cells.lib", "banned.lib"), without_lef="mux9")
    assert status == 1, printed
    assert "HANDOFF READ FAIL: link of blk" in printed and "ORD-2056" in printed, printed


def test_spef_of_another_design_fails(views):
    (views / "other.spef").write_text(spef("other", OTHER_NETS))
    status, printed = read_netlist(views, spef_file="other.spef")
    print(printed)
    assert status == 1, printed
    assert "HANDOFF READ FAIL: SPEF typ" in printed, printed


def test_spef_missing_a_loaded_net_fails(views):
    (views / "short.spef").write_text(spef("blk", BLOCK_NETS[:2]))
    status, printed = read_netlist(views, spef_file="short.spef")
    assert status == 1, printed
    assert "HANDOFF READ FAIL: SPEF typ: 1 drivers with loads and no parasitics" in printed, printed


def test_gds_of_another_outline_fails(views):
    subprocess.run([PYTHON_EXE, "-c", gds_script(views / "wide.gds", "blk", 30, 10)], check=True)
    status, printed = read_gds(views, gds="wide.gds")
    assert status == 1, printed
    assert "not the outline 0 0 20.0 10.0 um" in printed, printed

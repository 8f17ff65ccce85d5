"""The ECO change count and the hand-off manifest on small made-up inputs: each figure of a known case, and a
failure on a banned instance left, an unparsed instance line, and a view that the manifest has no source for.
"""
import hashlib
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

FROZEN = """u1\tsg13g2_xor2_1\tCORE\t1.000\t2.000\tR0
u2\tsg13g2_inv_1\tCORE\t3.000\t2.000\tR0
u3\tsg13g2_buf_1\tCORE\t5.000\t2.000\tR0
u4\tsg13g2_nand2_1\tCORE\t7.000\t2.000\tR0
fill1\tsg13g2_fill_2\tCORE_SPACER\t9.000\t2.000\tR0
"""

# u1 swapped for two cells, u2 resized in place, u3 resized and moved, u4 moved, one diode, fill renamed
ECO = """u1_nor\tsg13g2_nor2_1\tCORE\t1.000\t2.000\tR0
u1_aoi\tsg13g2_a21oi_1\tCORE\t1.480\t2.000\tR0
u2\tsg13g2_inv_2\tCORE\t3.000\t2.000\tR0
u3\tsg13g2_buf_2\tCORE\t5.480\t2.000\tR0
u4\tsg13g2_nand2_1\tCORE\t7.000\t2.000\tMX
diode1\tsg13g2_antennanp\tCORE_ANTENNACELL\t8.000\t2.000\tR0
fill9\tsg13g2_fill_1\tCORE_SPACER\t9.000\t2.000\tR0
fill10\tsg13g2_fill_1\tCORE_SPACER\t9.480\t2.000\tR0
"""


def count(tmp_path, frozen, eco):
    (tmp_path / "kit.json").write_text(json.dumps({"banned": ["sg13g2_xor2_1", "sg13g2_mux4_1"]}))
    (tmp_path / "frozen.tsv").write_text(frozen)
    (tmp_path / "eco.tsv").write_text(eco)
    return subprocess.run([sys.executable, "scripts/count_eco_changes.py", "--kit", str(tmp_path / "kit.json"),
                           "--source", "made-up case", "--out", str(tmp_path / "changes.txt"),
                           "--level", "blk", str(tmp_path / "frozen.tsv"), str(tmp_path / "eco.tsv")],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_count_of_a_known_case(tmp_path):
    result = count(tmp_path, FROZEN, ECO)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split() for line in (tmp_path / "changes.txt").read_text().splitlines() if line.startswith("blk ")]
    header = [line.split() for line in (tmp_path / "changes.txt").read_text().splitlines()
              if line.startswith("level")][0]
    figures = dict(zip(header[1:], map(int, rows[0][1:])))
    # frozen 4 kept cells; ECO 6; added u1_nor, u1_aoi, diode1; removed u1; resized u2, u3; moved u3, u4
    assert figures == {"instances_frozen": 4, "instances_eco": 6, "added": 3, "added_diodes": 1, "removed": 1,
                       "resized": 2, "moved": 2, "moved_and_resized": 1, "fill_frozen": 1, "fill_eco": 2}
    text = (tmp_path / "changes.txt").read_text()
    assert "blk banned frozen: 1 (sg13g2_xor2_1 1, sg13g2_mux4_1 0)" in text
    assert "blk banned eco: 0 (sg13g2_xor2_1 0, sg13g2_mux4_1 0)" in text


def test_banned_instance_left_fails(tmp_path):
    result = count(tmp_path, FROZEN, ECO + "u9\tsg13g2_mux4_1\tCORE\t11.000\t2.000\tR0\n")
    assert result.returncode == 1, result.stdout
    assert "COUNT FAIL: 1 banned instances in the ECO databases" in result.stderr


def test_unparsed_instance_line_fails(tmp_path):
    result = count(tmp_path, FROZEN, ECO + "u9 sg13g2_inv_1 CORE 11.0 2.0 R0\n")
    assert result.returncode == 1, result.stdout
    assert "expected 6 fields, found 1" in result.stderr


def manifest(tmp_path, sources):
    handoff = tmp_path / "handoff"
    (handoff / "frozen" / "blk").mkdir(parents=True)
    (handoff / "frozen" / "blk" / "blk.v").write_text("module blk; endmodule\n")
    (handoff / "frozen" / "blk" / "blk.lef").write_text("END LIBRARY\n")
    (handoff / "sources.txt").write_text(sources)
    return subprocess.run([sys.executable, "scripts/handoff_manifest.py", "--handoff", str(handoff), "--builds",
                           "frozen", "--run", "made-up", "--commit", "0000000", "--out", str(tmp_path / "m.csv")],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_manifest_lists_size_and_md5(tmp_path):
    result = manifest(tmp_path, "view frozen/blk/blk.v out/blk.v\nview frozen/blk/blk.lef out/blk.lef\n"
                                "database frozen/blk 0123\n")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split(",") for line in (tmp_path / "m.csv").read_text().splitlines() if line.startswith("frozen/")]
    text = "module blk; endmodule\n".encode()
    assert ["frozen/blk/blk.v", str(len(text)), hashlib.md5(text).hexdigest(), "frozen/blk", "0123", "out/blk.v",
            "0000000"] in rows


def test_manifest_view_without_source_fails(tmp_path):
    result = manifest(tmp_path, "view frozen/blk/blk.v out/blk.v\ndatabase frozen/blk 0123\n")
    assert result.returncode == 1, result.stdout
    assert "MANIFEST FAIL: frozen/blk/blk.lef: no source line" in result.stdout

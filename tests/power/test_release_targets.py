"""The release-target check fails on a missed figure, a missing report, a missing figure and a bad row."""
import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_release_targets.py"


def run(build, targets):
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(build), "--targets", str(targets)],
                          capture_output=True, text=True)


def write_report(build, figures):
    path = build / "flow" / "fta_port" / "signoff" / "report.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps({"figures": figures}))


def write_targets(tmp_path, text):
    path = tmp_path / "targets.tsv"
    path.write_text(text)
    return path


ROW = "fta_port\tflow/fta_port/signoff/report.json\tpower_mw\t24.03\n"


def test_met_passes(tmp_path):
    write_report(tmp_path, {"power_mw": 23.9})
    result = run(tmp_path, write_targets(tmp_path, ROW))
    assert result.returncode == 0, result.stdout
    assert "met fta_port power_mw 23.9" in result.stdout


def test_missed_fails(tmp_path):
    write_report(tmp_path, {"power_mw": 27.314})
    result = run(tmp_path, write_targets(tmp_path, ROW))
    assert result.returncode == 1
    assert "MISSED fta_port power_mw 27.314" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run(tmp_path, write_targets(tmp_path, ROW))
    assert result.returncode == 1
    assert "no report" in result.stdout


def test_missing_figure_fails(tmp_path):
    write_report(tmp_path, {"cell_area_um2": 1.0})
    result = run(tmp_path, write_targets(tmp_path, ROW))
    assert result.returncode == 1
    assert "unreadable" in result.stdout


def test_bad_row_fails(tmp_path):
    write_report(tmp_path, {"power_mw": 1.0})
    result = run(tmp_path, write_targets(tmp_path, "fta_port power_mw 24.03\n"))
    assert result.returncode == 1
    assert "expected 4 tab-separated fields" in result.stdout

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
ENERGY = ROOT / "scripts" / "sram_access_energy.py"
CLASSES = ROOT / "scripts" / "compare_instance_power.py"
LIBERTY_DIR = pathlib.Path(os.environ.get("PDK_ROOT", "PDK_ROOT-unset")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACRO = "g_bank[0].u_bank.u_sram.u_macro"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def signoff_folder(tmp_path):
    power = tmp_path / "signoff" / "power"
    power.mkdir(parents=True)
    (power / "power.tcl").write_text('set ::so::libs [list "lib/sg13g2_stdcell_typ_1p20V_25C.lib"]\n')
    (power / "instances.tsv").write_text(HEADER + f"{MACRO}\t{CELL}\t0.00025\t1e-06\t4e-07\t0.000257\n")
    return tmp_path / "signoff"


def energy(tmp_path, log_lines):
    log = tmp_path / "workload.log"
    log.write_text("\n".join(log_lines) + "\n")
    return subprocess.run([sys.executable, str(ENERGY), "--liberty-dir", str(LIBERTY_DIR), "--mhz", "117.5",
                           "--level", f"fta_port={log}:{signoff_folder(tmp_path)}"],
                          capture_output=True, text=True)


def probe_line(macro, counts):
    return f"SRAM_ACCESS fta_port_tb.dut.{macro}.u_access_probe {CELL} " + " ".join(str(c) for c in counts)


def test_run_without_sram_fails(tmp_path):
    result = energy(tmp_path, ["FIGURE cycles 100", "BENCH PASS"])
    assert result.returncode != 0, "a run that counted no SRAM passed"
    assert "no SRAM instance found" in result.stderr


def test_uncounted_signoff_macro_fails(tmp_path):
    result = energy(tmp_path, [probe_line("g_bank[1].u_bank.u_sram.u_macro", [70, 0, 0, 0, 0, 10, 20, 0]),
                               "BENCH PASS"])
    assert result.returncode != 0, "a macro that sign-off lists and the run did not count passed"
    assert "has no row in sign-off's instance power" in result.stderr, result.stderr


def test_counts_priced_at_liberty_energies(tmp_path):
    # 100 edges: 10 reads at 68.8967 pJ and 20 writes at 80.0160 pJ (typ_1p20V_25C) make 22.8929 pJ an edge,
    # 2.690 mW at 117.5 MHz. Weighted by the duties one by one (A_MEN 0.3, A_WEN 0.2, A_REN 0.1) the same states
    # make 6.6423 pJ an edge, 0.780 mW.
    result = energy(tmp_path, [probe_line(MACRO, [70, 0, 0, 0, 0, 10, 20, 0]), "BENCH PASS"])
    assert result.returncode == 0, result.stderr
    row = next(line for line in result.stdout.splitlines() if line.startswith("fta_port ")).split()
    assert row[2:5] == ["100", "10", "20"], f"edges, reads, writes read as {row[2:5]}"
    assert row[8:11] == ["2.690", "0.780", "0.257"], f"access, duty-weighted and sign-off mW read as {row[8:11]}"


def test_unparsed_power_row_fails(tmp_path):
    table = tmp_path / "instances.tsv"
    table.write_text(HEADER + f"{MACRO}\t{CELL}\t0.00025\t1e-06\t4e-07\tnan-ish\n")
    result = subprocess.run([sys.executable, str(CLASSES), f"a={table}", f"b={table}"], capture_output=True, text=True)
    assert result.returncode != 0, "a row whose power does not parse passed"
    assert "unparsed row" in result.stderr


def test_classes_off_signoff_total_fail(tmp_path):
    power = signoff_folder(tmp_path) / "power"
    (power.parent / "report.json").write_text(json.dumps({"figures": {"power_mw": 1.0}}))
    result = subprocess.run([sys.executable, str(CLASSES), f"a={power / 'instances.tsv'}"],
                            capture_output=True, text=True)
    assert result.returncode != 0, "classes summing to 0.257 mW passed against sign-off's 1.0 mW"
    assert "sign-off's power_mw" in result.stderr

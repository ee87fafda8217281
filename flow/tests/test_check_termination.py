# Termination check tests

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LPF = ROOT / "constraints" / "prach.lpf"
SCRIPT = ROOT / "flow" / "check_termination.py"

# tiles of the five fronthaul pairs, one row below their PIOs
TILES = [("MIB_R48C0:PICL1", "A"), ("MIB_R54C0:PICL1_DQS3", "C"), ("MIB_R54C0:PICL1_DQS3", "A"),
         ("MIB_R57C0:PICL1", "C"), ("MIB_R84C0:PICL1", "A")]


def config_text(skip=None, pio_swap=False):
    text = ".device LFE5U-85F\n\n"
    for index, (tile, pio) in enumerate(TILES):
        if pio_swap and index == 0:
            pio = "C"
        text += f".tile {tile}\nenum: PIO{pio}.BASE_TYPE INPUT_LVDS\n"
        if index != skip:
            text += f"enum: PIO{pio}.DIFFRESISTOR 100\n"
        text += "\n"
    return text


def run(tmp_path, config, lpf_text=None):
    path = tmp_path / "design.config"
    path.write_text(config)
    lpf = tmp_path / "pins.lpf"
    lpf.write_text(LPF.read_text() if lpf_text is None else lpf_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--lpf", str(lpf), "--config", str(path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_all_pairs_pass(tmp_path):
    code, out = run(tmp_path, config_text())
    assert code == 0, out
    assert "all 5 fronthaul pairs" in out


def test_missing_pair_fails(tmp_path):
    code, out = run(tmp_path, config_text(skip=3))
    assert code == 1 and "fh_data_p[2]: PIOC.DIFFRESISTOR is None" in out


def test_wrong_pio_fails(tmp_path):
    code, out = run(tmp_path, config_text(pio_swap=True))
    assert code == 1 and "fh_clk_p: PIOA.DIFFRESISTOR is None" in out


def test_constraint_without_termination_fails(tmp_path):
    text = LPF.read_text().replace('"fh_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100', '"fh_data_p[1]" IO_TYPE=LVDS')
    assert text != LPF.read_text()
    code, out = run(tmp_path, config_text(), text)
    assert code == 1 and "fh_data_p[1]: not LVDS with DIFFRESISTOR" in out


def test_empty_config_fails(tmp_path):
    code, out = run(tmp_path, "")
    assert code == 1 and "no tile found" in out


def test_missing_config_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--lpf", str(LPF), "--config", str(tmp_path / "none")],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "not found" in result.stdout

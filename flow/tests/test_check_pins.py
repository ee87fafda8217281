# Pin check tests

import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LPF = ROOT / "constraints" / "prach.lpf"
CHECKER = ROOT / "flow" / "check_pins.py"


def netlist_from_lpf(lpf_text, extra=()):
    widths = {}
    for port in re.findall(r'LOCATE COMP "([^"]+)"', lpf_text):
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        name, index = (match.group(1), int(match.group(2))) if match else (port, 0)
        widths[name] = max(widths.get(name, 0), index + 1)
    for name in extra:
        widths[name] = 1
    ports = {}
    bit = 2
    for name, width in widths.items():
        ports[name] = {"direction": "input", "bits": list(range(bit, bit + width))}
        bit += width
    return {"modules": {"prach_top": {"ports": ports}}}


def run(tmp_path, lpf_text, extra=()):
    lpf = tmp_path / "pins.lpf"
    lpf.write_text(lpf_text)
    netlist = tmp_path / "top.json"
    netlist.write_text(json.dumps(netlist_from_lpf(LPF.read_text(), extra)))
    result = subprocess.run(
        [sys.executable, str(CHECKER), "--lpf", str(lpf), "--netlist", str(netlist)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_committed_plan_passes(tmp_path):
    code, out = run(tmp_path, LPF.read_text())
    assert code == 0, out


def test_missing_pin_fails(tmp_path):
    code, out = run(tmp_path, LPF.read_text(), extra=["spare_port"])
    assert code == 1 and "spare_port: no pin" in out


def test_duplicate_site_fails(tmp_path):
    text = LPF.read_text().replace('SITE "A5"', 'SITE "B5"', 1)
    code, out = run(tmp_path, text)
    assert code == 1 and "already holds" in out


def test_lvds_in_3v3_bank_fails(tmp_path):
    text = LPF.read_text().replace('"rpt_p[0]" SITE "N19"', '"rpt_p[0]" SITE "C13"')
    code, out = run(tmp_path, text)
    assert code == 1 and "LVDS in bank 1" in out


def test_lvds_output_on_c_pin_fails(tmp_path):
    text = LPF.read_text().replace('"rpt_p[0]" SITE "N19"', '"rpt_p[0]" SITE "P19"')
    code, out = run(tmp_path, text)
    assert code == 1 and "true LVDS output needs an A pin" in out


def test_clock_off_pclk_fails(tmp_path):
    text = LPF.read_text().replace('"usb_clk" SITE "B12"', '"usb_clk" SITE "A12"')
    text = text.replace('"usb_data[5]" SITE "A12"', '"usb_data[5]" SITE "B12"')
    code, out = run(tmp_path, text)
    assert code == 1 and "usb_clk" in out and "PCLKT" in out


def test_unparsed_line_fails(tmp_path):
    code, out = run(tmp_path, LPF.read_text() + "BLOCK ASYNCPATHS\n")
    assert code == 1 and "not understood" in out


def test_eased_clock_fails(tmp_path):
    text = LPF.read_text().replace('"clk_sdram" 143 MHZ', '"clk_sdram" 114.4 MHZ')
    code, out = run(tmp_path, text)
    assert code == 1 and "clk_sdram: constrained at 114.4 MHz" in out


def test_missing_clock_fails(tmp_path):
    text = LPF.read_text().replace('FREQUENCY NET "clk_core" 50 MHZ;', '')
    code, out = run(tmp_path, text)
    assert code == 1 and "clk_core: no FREQUENCY constraint" in out

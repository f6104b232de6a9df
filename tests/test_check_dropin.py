import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "check_dropin.py")

PINS = {
    "clk": ("INPUT", "SIGNAL", "M4", "0 90.288 0.084 90.312"),
    "xin_valid": ("INPUT", "SIGNAL", "M5", "124.56 0 124.584 0.084"),
    "VDD": ("INOUT", "POWER", "M9", "254.28 1.071 255.88 170.649"),
}


def abstract(pins=PINS, size="256.5 BY 171.72", obstruction="0 0 256.5 171.72"):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO ifs", "  FOREIGN ifs 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {size} ;"]
    for name, (direction, use, layer, rect) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {rect} ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     RECT  {obstruction} ;", "  END", "END ifs", "END LIBRARY", ""]
    return "\n".join(lines)


def run(tmp_path, reference, candidate):
    paths = []
    for name, text in (("reference.lef", reference), ("candidate.lef", candidate)):
        path = tmp_path / name
        path.write_text(text)
        paths.append(str(path))
    return subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True)


def changed(name, **fields):
    direction, use, layer, rect = PINS[name]
    pins = dict(PINS)
    pins[name] = (fields.get("direction", direction), fields.get("use", use), fields.get("layer", layer),
                  fields.get("rect", rect))
    return pins


# AGREEMENT

def test_identical_abstracts_pass(tmp_path):
    result = run(tmp_path, abstract(), abstract())
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "dropin: PASS, 3 pins and the outline agree"


def test_blockages_are_not_compared(tmp_path):
    result = run(tmp_path, abstract(), abstract(obstruction="0 0 100 100"))
    assert result.returncode == 0
    assert "OBS" in result.stdout


# DIFFERENCES

def test_moved_pin_fails(tmp_path):
    result = run(tmp_path, abstract(), abstract(changed("xin_valid", rect="124.608 0 124.632 0.084")))
    assert result.returncode == 1
    assert "pin xin_valid M5" in result.stdout
    assert result.stdout.splitlines()[-1] == "dropin: FAIL, 1 differences"


def test_renamed_pin_fails(tmp_path):
    pins = {("xin_ready" if name == "xin_valid" else name): pin for name, pin in PINS.items()}
    result = run(tmp_path, abstract(), abstract(pins))
    assert result.returncode == 1
    assert "pin xin_valid only in the reference" in result.stdout
    assert "pin xin_ready only in the candidate" in result.stdout
    assert result.stdout.splitlines()[-1] == "dropin: FAIL, 2 differences"


def test_changed_layer_fails(tmp_path):
    result = run(tmp_path, abstract(), abstract(changed("clk", layer="M6")))
    assert result.returncode == 1
    assert "pin clk on M4 in the reference, on M6 in the candidate" in result.stdout


def test_changed_supply_use_fails(tmp_path):
    result = run(tmp_path, abstract(), abstract(changed("VDD", use="GROUND")))
    assert result.returncode == 1
    assert "pin VDD use POWER in the reference, GROUND in the candidate" in result.stdout


def test_changed_size_fails(tmp_path):
    result = run(tmp_path, abstract(), abstract(size="256.5 BY 172.8"))
    assert result.returncode == 1
    assert "macro size 256.5 171.72 in the reference, 256.5 172.8 in the candidate" in result.stdout


def test_renamed_macro_fails(tmp_path):
    text = abstract().replace("MACRO ifs", "MACRO ifs_1056").replace("END ifs\n", "END ifs_1056\n")
    result = run(tmp_path, abstract(), text)
    assert result.returncode == 1
    assert "macro name ifs in the reference, ifs_1056 in the candidate" in result.stdout


def test_long_lists_are_cut(tmp_path):
    pins = {f"xout_data[{bit}]": ("OUTPUT", "SIGNAL", "M5", f"{bit} 0 {bit}.024 0.084") for bit in range(30)}
    moved = {name: (direction, use, layer, "200 0 200.024 0.084") for name, (direction, use, layer, rect) in pins.items()}
    result = run(tmp_path, abstract(pins), abstract(moved))
    assert result.returncode == 1
    assert "and 10 more" in result.stdout
    assert result.stdout.splitlines()[-1] == "dropin: FAIL, 30 differences"


# UNUSABLE INPUT

BROKEN = {
    "empty": ("", "missing or empty"),
    "no macro": ("VERSION 5.8 ;\nEND LIBRARY\n", "0 macros"),
    "two macros": (abstract() + abstract(), "2 macros"),
    "unknown statement": (abstract().replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  DENSITY 0.5 ;"), "line 10: unknown"),
    "no port": (abstract().replace("    PORT\n      LAYER M4 ;\n        RECT  0 90.288 0.084 90.312 ;\n    END\n", ""),
                "PIN clk has no PORT"),
    "no layer": (abstract().replace("      LAYER M4 ;\n", ""), "before any LAYER"),
    "empty port": (abstract().replace("      LAYER M4 ;\n        RECT  0 90.288 0.084 90.312 ;\n", ""),
                   "PORT of PIN clk has no LAYER"),
    "no pins": (abstract({}), "has no pins"),
    "truncated": (abstract().split("  OBS")[0], "MACRO ifs has no END ifs"),
    "bad number": (abstract().replace("SIZE 256.5", "SIZE 256,5"), "not a number"),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_unusable_candidate_fails(tmp_path, case):
    text, message = BROKEN[case]
    result = run(tmp_path, abstract(), text)
    assert result.returncode == 2
    assert "cannot check the candidate" in result.stderr and message in result.stderr
    assert "PASS" not in result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.lef"), str(tmp_path / "absent.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 2
    assert "missing or empty" in result.stderr


def test_reference_of_another_macro_fails(tmp_path):
    text = abstract().replace("MACRO ifs", "MACRO ifs_1056").replace("END ifs\n", "END ifs_1056\n")
    result = run(tmp_path, text, text)
    assert result.returncode == 2
    assert "not ifs" in result.stderr

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
GENERATOR = os.path.join(ROOT, "tests", "gen_cases.py")

LOCKED = ("axi_regs", "banks", "coverage2", "drops", "factor", "links", "masks", "overrun", "partial",
          "resets", "rewrites_numbers", "workload")
REVISION_TWO = ("axi_regs_rev2", "resets_rev2")
OTHERS = ("abandon", "collect_abandons", "latency_draws", "latency_elements", "latency_gaps", "latency_lanes",
          "latency_mixed_tiles", "latency_own_tiles", "latency_pairs", "latency_rings", "tiny_values")


def generate(revision, folder):
    subprocess.run([sys.executable, GENERATOR, "--revision", str(revision), "--out", str(folder)],
                   check=True, capture_output=True, timeout=120)
    return sorted(name[:-4] for name in os.listdir(folder) if name.endswith(".txt"))


def differing(names, generated, reference):
    """Names whose two files are not equal byte for byte."""
    found = []
    for name in names:
        with open(os.path.join(generated, name + ".txt"), "rb") as handle:
            new = handle.read()
        with open(os.path.join(reference, name + ".txt"), "rb") as handle:
            old = handle.read()
        if new != old:
            found.append(name)
    return found


def test_locked_cases_regenerate(tmp_path):
    names = generate(1, tmp_path)
    assert set(LOCKED) <= set(names)
    assert differing(LOCKED, tmp_path, CASE_DIR) == []


def test_other_cases_regenerate(tmp_path):
    names = generate(1, tmp_path)
    others = sorted(set(names) - set(LOCKED))
    assert others == sorted(OTHERS)
    assert differing(others, tmp_path, CASE_DIR) == []


def test_revision_two_cases_regenerate(tmp_path):
    assert generate(2, tmp_path) == sorted(REVISION_TWO)
    assert differing(REVISION_TWO, tmp_path, CASE_DIR) == []


def test_changed_byte_is_found(tmp_path):
    for name in LOCKED:
        shutil.copy(os.path.join(CASE_DIR, name + ".txt"), tmp_path)
    path = tmp_path / "factor.txt"
    text = bytearray(path.read_bytes())
    text[len(text) // 2] ^= 0x01
    path.write_bytes(bytes(text))
    assert differing(LOCKED, tmp_path, CASE_DIR) == ["factor"]

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "check_spares.py")

# Masters with their inputs and outputs, and a width in um; every cell is one row high.
MASTERS = {
    "NAND2x1_ASAP7_75t_R": (["A", "B"], ["Y"], 0.324),
    "NOR2x1_ASAP7_75t_R": (["A", "B"], ["Y"], 0.324),
    "AOI21x1_ASAP7_75t_R": (["A1", "A2", "B"], ["Y"], 0.432),
    "OAI21x1_ASAP7_75t_R": (["A1", "A2", "B"], ["Y"], 0.432),
    "XOR2x2_ASAP7_75t_R": (["A", "B"], ["Y"], 0.594),
    "INVx2_ASAP7_75t_L": (["A"], ["Y"], 0.216),
    "BUFx4_ASAP7_75t_L": (["A"], ["Y"], 0.378),
    "DFFHQNx1_ASAP7_75t_R": (["CLK", "D"], ["QN"], 1.08),
    "SDFHx1_ASAP7_75t_R": (["CLK", "D", "SE", "SI"], ["QN"], 1.296),
    "TIELOx1_ASAP7_75t_R": ([], ["L"], 0.162),
    "TIEHIx1_ASAP7_75t_R": ([], ["H"], 0.162),
}
CLUSTER = [("nand2_0", "NAND2x1_ASAP7_75t_R", "low"), ("nand2_1", "NAND2x1_ASAP7_75t_R", "low"),
           ("nor2_0", "NOR2x1_ASAP7_75t_R", "high"),
           ("aoi21_0", "AOI21x1_ASAP7_75t_R", "low"), ("oai21_0", "OAI21x1_ASAP7_75t_R", "high"),
           ("xor2_0", "XOR2x2_ASAP7_75t_R", "low"), ("inv_0", "INVx2_ASAP7_75t_L", "high"),
           ("buf_0", "BUFx4_ASAP7_75t_L", "high")]


def library():
    lines = ["VERSION 5.8 ;"]
    for master, (inputs, outputs, width) in MASTERS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines += [f"END {master}"]
    return "\n".join(lines + ["END LIBRARY", ""])


def design():
    """Four clusters at the corners of a 30 um square, each with an aclk flop, a clk and an aclk
    register in the middle behind a clock buffer each, and the revision's eight tie pairs."""
    cells = {}
    cells["clk_buffer"] = ("BUFx4_ASAP7_75t_L", {"A": "clk", "Y": "clk_leaf"}, (14.0, 15.0))
    cells["aclk_buffer"] = ("BUFx4_ASAP7_75t_L", {"A": "aclk", "Y": "aclk_leaf"}, (16.0, 15.0))
    cells["core_reg"] = ("SDFHx1_ASAP7_75t_R", {"CLK": "clk_leaf", "D": "data", "QN": "data"}, (14.0, 14.0))
    cells["axi_reg"] = ("SDFHx1_ASAP7_75t_R", {"CLK": "aclk_leaf", "D": "read_0", "QN": "read_out"}, (16.0, 14.0))
    for row, column in ((0, 0), (0, 1), (1, 0), (1, 1)):
        prefix = f"spare_r{row}_c{column}"
        x, y = 30.0 * column, 30.0 * row
        ties = {"low": f"{prefix}_low", "high": f"{prefix}_high"}
        cells[f"{prefix}_tielo"] = ("TIELOx1_ASAP7_75t_R", {"L": ties["low"]}, (x, y))
        cells[f"{prefix}_tiehi"] = ("TIEHIx1_ASAP7_75t_R", {"H": ties["high"]}, (x, y + 0.27))
        for index, (kind, master, tie) in enumerate(CLUSTER):
            pins = {pin: ties[tie] for pin in MASTERS[master][0]}
            cells[f"{prefix}_{kind}"] = (master, pins, (x + 0.6 * index, y + 0.54))
        for index, clock in enumerate(("clk", "aclk")):
            cells[f"{prefix}_dff_{clock}"] = ("DFFHQNx1_ASAP7_75t_R", {"CLK": f"{clock}_leaf", "D": ties["low"]},
                                              (x + 1.2 * index, y + 0.81))
    for bit in range(8):
        pair = f"u_regs.g_revision[{bit}].u_tie"
        read, idle = f"u_regs.revision[{bit}]", f"{pair}._1_"
        high, low = (read, idle) if bit == 0 else (idle, read)
        cells[f"{pair}.u_high"] = ("TIEHIx1_ASAP7_75t_R", {"H": high}, (18.0 + bit, 18.0))
        cells[f"{pair}.u_low"] = ("TIELOx1_ASAP7_75t_R", {"L": low}, (18.162 + bit, 18.0))
        cells[f"u_regs.read_{bit}"] = ("BUFx4_ASAP7_75t_L", {"A": read, "Y": f"read_{bit}"}, (18.0 + bit, 19.0))
    return cells


def escaped(name):
    return f"\\{name} " if any(char in name for char in ".[]$") else name


def netlist(cells):
    nets = sorted({net for master, pins, place in cells.values() for net in pins.values()} - {"clk", "aclk"})
    lines = ["module ifs (clk,", "    aclk);", " input clk;", " input aclk;"]
    lines += [f" wire {escaped(net)};" for net in nets]
    for name, (master, pins, place) in cells.items():
        connections = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
        lines.append(f" {master} {escaped(name)} ({connections});")
    return "\n".join(lines + ["endmodule", ""])


def layout(cells):
    lines = ["VERSION 5.8 ;", "DESIGN ifs ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    for name, (master, pins, (x, y)) in cells.items():
        plain = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {plain} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN", ""])


def run(tmp_path, cells, def_text=None, netlist_text=None, revision="0x01", options=()):
    paths = {"lef": library(), "def": def_text or layout(cells), "v": netlist_text or netlist(cells)}
    for suffix, text in paths.items():
        (tmp_path / f"design.{suffix}").write_text(text)
    command = [sys.executable, SCRIPT, str(tmp_path / "design.def"), str(tmp_path / "design.v"),
               "--report", str(tmp_path / "spares.txt"), "--lef", str(tmp_path / "design.lef")]
    if revision:
        command += ["--revision", revision]
    command += list(options)
    return subprocess.run(command, capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


# GOOD FABRIC

def test_good_fabric_passes(tmp_path):
    result = run(tmp_path, design())
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1].endswith(", 0 failed")
    report = (tmp_path / "spares.txt").read_text().splitlines()
    assert len(report) == 1 + 4 * (len(CLUSTER) + 4)
    assert any("spare_r1_c1_dff_aclk" in line and " aclk " in line and "D=spare_r1_c1_tielo" in line
               for line in report)


# FAULTS

def untied(cells):
    cells["spare_r0_c1_nand2_0"][1]["B"] = "data"


def floating(cells):
    del cells["spare_r1_c0_aoi21_0"][1]["A2"]


def off_tree(cells):
    cells["spare_r1_c1_dff_clk"][1]["CLK"] = "aclk_leaf"


def on_port(cells):
    cells["spare_r0_c0_dff_clk"][1]["CLK"] = "clk"


def missing_kind(cells):
    del cells["spare_r0_c0_xor2_0"]


def too_few_aclk_flops(cells):
    for prefix in ("spare_r0_c0", "spare_r0_c1"):
        del cells[f"{prefix}_dff_aclk"]


def far_register(cells):
    master, pins, place = cells["core_reg"]
    cells["core_reg"] = (master, pins, (150.0, 150.0))


def revision_from_elsewhere(cells):
    cells["u_regs.g_revision[3].u_tie.u_low"][1]["L"] = "u_regs.g_revision[3].u_tie._2_"
    cells["u_regs.stray_tie"] = ("TIELOx1_ASAP7_75t_R", {"L": "u_regs.revision[3]"}, (26.0, 18.0))


def revision_pair_broken(cells):
    del cells["u_regs.g_revision[5].u_tie.u_high"]


def spare_in_use(cells):
    cells["spare_r1_c1_buf_0"][1]["Y"] = "data"
    del cells["core_reg"][1]["QN"]


@pytest.mark.parametrize("fault, says", [
    (untied, "not tied in their cluster"),
    (floating, "spare inputs floating"),
    (off_tree, "spare flops off their tree"),
    (on_port, "spare_r0_c0_dff_clk clocked from clk by the port"),
    (missing_kind, "spare_r0_c0 holds every kind"),
    (too_few_aclk_flops, "2 aclk flops, at least 4"),
    (far_register, "um from a spare nand2 (core_reg)"),
    (revision_from_elsewhere, "bit 3 read from u_regs.stray_tie"),
    (revision_pair_broken, "bit 5 has both cells"),
    (spare_in_use, "spare outputs drive a load"),
])
def test_fault_fails(tmp_path, fault, says):
    cells = design()
    fault(cells)
    result = run(tmp_path, cells)
    assert result.returncode == 1
    assert any(says in line for line in failures(result)), result.stdout


def test_flops_on_the_port_pass_before_the_tree(tmp_path):
    cells = design()
    on_port(cells)
    result = run(tmp_path, cells, options=["--before-tree"])
    assert result.returncode == 0, result.stdout


# A FIX'S SPARES

def fixed(cells):
    """A fix that takes a spare NAND2 of cluster r1_c1 into the register's D path."""
    cells["spare_r1_c1_nand2_0"][1].update({"A": "data_q", "Y": "data"})
    cells["core_reg"][1]["QN"] = "data_q"


def test_listed_spare_passes(tmp_path):
    cells = design()
    fixed(cells)
    (tmp_path / "changes.txt").write_text("spares spare_r1_c1_nand2_0\nnets data data_q\n")
    result = run(tmp_path, cells, options=["--used", str(tmp_path / "changes.txt")])
    assert result.returncode == 0, result.stdout
    report = (tmp_path / "spares.txt").read_text()
    assert any(line.startswith("spare_r1_c1_nand2_0") and " used " in line for line in report.splitlines())


@pytest.mark.parametrize("listed, says", [
    ("", "spare outputs drive a load"),
    ("spare_r0_c0_nand2_0", "outputs of spares that the fix took drive nothing"),
    ("spare_r1_c1_nand2_0 spare_r9_c9_nand2_0", "every spare that the fix lists is a placed spare cell"),
])
def test_wrong_list_fails(tmp_path, listed, says):
    cells = design()
    fixed(cells)
    (tmp_path / "changes.txt").write_text(f"spares {listed}\n")
    result = run(tmp_path, cells, options=["--used", str(tmp_path / "changes.txt")])
    assert result.returncode == 1
    assert any(says in line for line in failures(result)), result.stdout


def test_wrong_revision_byte_fails(tmp_path):
    result = run(tmp_path, design(), revision="0x02")
    assert result.returncode == 1
    assert any("ties give 0x01, expected 0x02" in line for line in failures(result))


# INPUTS

@pytest.mark.parametrize("part", ["def", "netlist"])
def test_unparsed_input_fails(tmp_path, part):
    cells = design()
    if part == "def":
        result = run(tmp_path, cells, def_text=layout(cells).replace("+ PLACED", "+ MOVED"))
    else:
        result = run(tmp_path, cells, netlist_text=netlist(cells).replace(" wire data;", " reg data;"))
    assert result.returncode == 1
    assert failures(result) and "input" in failures(result)[0]


def test_missing_netlist_fails(tmp_path):
    (tmp_path / "design.lef").write_text(library())
    (tmp_path / "design.def").write_text(layout(design()))
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "design.def"), str(tmp_path / "absent.v"),
                             "--report", str(tmp_path / "spares.txt"), "--lef", str(tmp_path / "design.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1

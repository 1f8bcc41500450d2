import csv
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_breakdown.py"

LIBERTY = """
library (small) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    pin (CLK) { clock : true; direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    pin (IQ) { direction : internal; }
    pin (GCLK) { direction : output; }
    pin (CLK) { clock : true; direction : input; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
  }
}
"""

# u_beta.s takes n1 straight from _1_, u_alpha.r three cells on, so _1_ is u_beta's and _2_ and hold5 are u_alpha's
TILE_NETLIST = r"""
module pia_tile (clk, ab, se, si, y);
 input clk;
 input [1:0] ab;
 input se;
 input si;
 output y;

 wire c0, c1, c2, g, n1, n2, n3, q1, q2, q3;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(c0));
 BUFx2_ASAP7_75t_R _7_ (.A(c0), .Y(c1));
 BUFx2_ASAP7_75t_R _8_ (.A(c1), .Y(c2));
 ICGx1_ASAP7_75t_R \u_alpha.u_gate.u_icg  (.CLK(c1), .ENA(q2), .SE(se), .GCLK(g));
 SDFHx1_ASAP7_75t_R \u_alpha.r$_DFF_P_  (.CLK(g), .D(n3), .SE(se), .SI(si), .QN(q1));
 SDFHx1_ASAP7_75t_R \u_beta.s$_DFF_P_  (.CLK(c1), .D(n1), .SE(se), .SI(q1), .QN(q2));
 SDFHx1_ASAP7_75t_R \u_beta.t$_DFF_P_  (.CLK(c2), .D(q2), .SE(se), .SI(q2), .QN(q3));
 AND2x2_ASAP7_75t_R _1_ (.A(ab[0]), .B(ab[1]), .Y(n1));
 INVx1_ASAP7_75t_R _2_ (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R hold5 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R _4_ (.A(q3), .Y(y));
endmodule
"""

TILE_ROWS = [
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", 1.0e-6, 2.0e-6, 1e-8),
    ("_7_", "BUFx2_ASAP7_75t_R", 1.0e-6, 1.0e-6, 1e-8),
    ("_8_", "BUFx2_ASAP7_75t_R", 5.0e-7, 5.0e-7, 1e-8),
    ("u_alpha.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 2.0e-7, 1.0e-7, 1e-8),
    ("u_alpha.r$_DFF_P_", "SDFHx1_ASAP7_75t_R", 3.0e-6, 1.0e-6, 1e-8),
    ("u_beta.s$_DFF_P_", "SDFHx1_ASAP7_75t_R", 3.0e-6, 1.0e-6, 1e-8),
    ("u_beta.t$_DFF_P_", "SDFHx1_ASAP7_75t_R", 2.0e-6, 1.0e-6, 1e-8),
    ("_1_", "AND2x2_ASAP7_75t_R", 1.0e-7, 4.0e-7, 1e-8),
    ("_2_", "INVx1_ASAP7_75t_R", 1.0e-7, 1.0e-7, 1e-8),
    ("hold5", "BUFx2_ASAP7_75t_R", 5.0e-8, 5.0e-8, 1e-8),
    ("_4_", "INVx1_ASAP7_75t_R", 2.0e-7, 2.0e-7, 1e-8),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ("TAP_TAPCELL_ROW_0_0", "TAPCELL_ASAP7_75t_R", 0.0, 0.0, 0.0),
]

TOP_NETLIST = r"""
module pia_top (clk, x, se, z);
 input clk;
 input [1:0] x;
 input se;
 output z;

 wire t, m0, m1, w;

 BUFx2_ASAP7_75t_R tile_clock_r0 (.A(clk), .Y(t));
 pia_tile u_tile_r0_c0 (.clk(t), .ab(x), .se(se), .si(w), .y(m0));
 pia_tile u_tile_r0_c1 (.clk(t), .ab({m0, x[1]}), .se(1'b0), .si(1'b0), .y(m1));
 INVx1_ASAP7_75t_R _5_ (.A(m1), .Y(w));
 BUFx2_ASAP7_75t_R output1 (.A(m1), .Y(z));
endmodule
"""

TOP_ROWS = [
    ("tile_clock_r0", "BUFx2_ASAP7_75t_R", 4.0e-7, 6.0e-7, 1e-8),
    ("u_tile_r0_c0", "pia_tile", 0.0, 0.0, 0.0),
    ("u_tile_r0_c1", "pia_tile", 0.0, 0.0, 0.0),
    ("_5_", "INVx1_ASAP7_75t_R", 1.0e-7, 1.0e-7, 1e-8),
    ("output1", "BUFx2_ASAP7_75t_R", 3.0e-7, 2.0e-7, 1e-8),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]


def total_mw(rows):
    return 1e3 * sum(internal + switching + leakage for _, _, internal, switching, leakage in rows)


def write_level(folder, netlist, rows, figures):
    (folder / "layout").mkdir(parents=True)
    (folder / "power").mkdir()
    (folder / "layout" / "final.v").write_text(netlist)
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}"
              for name, cell, internal, switching, leakage in rows]
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    (folder / "report.json").write_text(json.dumps({"figures": figures}))


@pytest.fixture
def levels(tmp_path):
    (tmp_path / "small.lib").write_text(LIBERTY)
    write_level(tmp_path / "pia_tile", TILE_NETLIST, TILE_ROWS, {"power_mw": total_mw(TILE_ROWS)})
    return tmp_path


def add_top(folder, power_mw=None):
    tiles = 2 * total_mw(TILE_ROWS)
    own = total_mw(TOP_ROWS)
    write_level(folder / "pia_top", TOP_NETLIST, TOP_ROWS,
                {"power_mw": own + tiles if power_mw is None else power_mw, "macro_power_mw": tiles})


def run(folder, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--tile", str(folder / "pia_tile"), "--top",
                           str(folder / "pia_top"), "--tiles", "2", "--liberty", str(folder / "small.lib"),
                           "--out-dir", str(folder / "out"), *extra], capture_output=True, text=True)


def read_csv(folder):
    with open(folder / "out" / "breakdown.csv") as handle:
        return {(row["level"], row["view"], row["group"]): row for row in csv.DictReader(handle)}


def mw_of(names, rows=TILE_ROWS, leakage=False):
    return 1e3 * sum(internal + switching + (leakage_w if leakage else 0.0)
                     for name, _, internal, switching, leakage_w in rows if name in names)


# CLASS SUMS
def test_class_sums(levels):
    result = run(levels)
    assert result.returncode == 0, result.stderr
    assert "the tile alone" in result.stdout
    rows = read_csv(levels)
    expected = {
        "clock tree": (3, mw_of({"clkbuf_0_clk", "_7_", "_8_"})),
        "clock gates": (1, mw_of({"u_alpha.u_gate.u_icg"})),
        "flops": (3, mw_of({"u_alpha.r$_DFF_P_", "u_beta.s$_DFF_P_", "u_beta.t$_DFF_P_"})),
        "hold cells": (1, mw_of({"hold5"})),
        "combinational": (3, mw_of({"_1_", "_2_", "_4_"})),
        "leakage": (11, 11 * 1e-8 * 1e3),
        "physical": (2, 0.0),
    }
    for group, (count, value) in expected.items():
        row = rows[("pia_tile", "class", group)]
        assert int(row["count"]) == count, group
        assert float(row["total_mw"]) == pytest.approx(value, abs=1e-6), group
    classes = sum(float(rows[("pia_tile", "class", group)]["total_mw"]) for group in expected)
    assert classes == pytest.approx(total_mw(TILE_ROWS), abs=1e-6)


# NEAREST REGISTER
# The cells run in the other order too, so that neither seed order nor a depth-first walk can pass.
@pytest.mark.parametrize("backwards", [False, True])
def test_flat_cells_go_to_the_nearest_register(levels, backwards):
    if backwards:
        netlist = levels / "pia_tile" / "layout" / "final.v"
        lines = netlist.read_text().splitlines()
        places = [index for index, line in enumerate(lines) if line.startswith(" ") and line.endswith(");")]
        for place, line in zip(places, reversed([lines[index] for index in places])):
            lines[place] = line
        netlist.write_text("\n".join(lines) + "\n")
    result = run(levels)
    assert result.returncode == 0, result.stderr
    rows = read_csv(levels)
    combinational = {group: float(row["total_mw"]) for (level, view, group), row in rows.items()
                     if level == "pia_tile" and view == "unit combinational"}
    assert combinational["u_beta"] == pytest.approx(mw_of({"_1_"}, leakage=True), abs=1e-6)
    assert combinational["u_alpha"] == pytest.approx(mw_of({"_2_", "hold5"}, leakage=True), abs=1e-6)
    assert combinational["outputs"] == pytest.approx(mw_of({"_4_"}, leakage=True), abs=1e-6)
    clock = {group: float(row["total_mw"]) for (level, view, group), row in rows.items()
             if level == "pia_tile" and view == "unit clock"}
    assert clock["clock root"] == pytest.approx(mw_of({"clkbuf_0_clk", "_7_"}, leakage=True), abs=1e-6)
    assert clock["u_beta"] == pytest.approx(mw_of({"_8_"}, leakage=True), abs=1e-6)
    assert clock["u_alpha"] == pytest.approx(mw_of({"u_alpha.u_gate.u_icg"}, leakage=True), abs=1e-6)


# ARRAY
def test_array_adds_the_tiles_to_the_top(levels):
    add_top(levels)
    result = run(levels)
    assert result.returncode == 0, result.stderr
    rows = read_csv(levels)
    assert int(rows[("pia_top", "class", "clock tree")]["count"]) == 1
    assert rows[("pia_top", "unit clock", "tile inputs")]
    array = float(rows[("array", "level", "total")]["total_mw"])
    assert array == pytest.approx(2 * total_mw(TILE_ROWS) + total_mw(TOP_ROWS), abs=1e-6)


def test_array_off_the_report_fails(levels):
    add_top(levels, power_mw=1.02 * (2 * total_mw(TILE_ROWS) + total_mw(TOP_ROWS)))
    result = run(levels)
    assert result.returncode != 0
    assert "off by more than" in result.stderr


# BAD INPUT
@pytest.mark.parametrize("change, message", [
    (lambda text: text.replace("\t2e-07\t2e-07\t", "\t2e-07\tnone\t"), "no number"),
    (lambda text: text.replace("hold5\tBUFx2_ASAP7_75t_R\t", "hold5\tBUFx2_ASAP7_75t_R\t\t"), "fields"),
    (lambda text: text.replace("switching_w", "dynamic_w"), "no column switching_w"),
    (lambda text: "\n".join(line for line in text.splitlines() if not line.startswith("_4_")) + "\n",
     "no row in the power table"),
])
def test_malformed_table_fails(levels, change, message):
    table = levels / "pia_tile" / "power" / "instances.tsv"
    changed = change(table.read_text())
    assert changed != table.read_text()
    table.write_text(changed)
    result = run(levels)
    assert result.returncode != 0
    assert message in result.stderr
    assert not (levels / "out" / "breakdown.csv").exists()


def test_unknown_pin_fails(levels):
    netlist = levels / "pia_tile" / "layout" / "final.v"
    netlist.write_text(netlist.read_text().replace(".Y(y)", ".ZN(y)"))
    result = run(levels)
    assert result.returncode != 0
    assert "pin ZN" in result.stderr

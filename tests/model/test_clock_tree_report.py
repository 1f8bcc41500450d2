import csv
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "clock_tree_report.py"

LEF = """
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M3
LAYER V3
  TYPE CUT ;
END V3
LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M4
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA23
VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA34
SITE core
  SIZE 0.054 BY 0.27 ;
END core
MACRO BUF
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.12 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.8 0.05 0.82 0.2 ;
    END
  END Y
  OBS
    LAYER M1 ;
      RECT 0.3 0.05 0.5 0.2 ;
  END
END BUF
MACRO pia_tile
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 0.084 2.024 ;
    END
  END clk
END pia_tile
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 core 500 500 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 core 500 39230 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - clock_root BUF + FIXED ( 1000 10000 ) N ;
    - tile_clock_root BUF + FIXED ( 10000 10000 ) N ;
    - tile_clock_west BUF + FIXED ( 30000 10000 ) N ;
    - tile_clock_west_north BUF + FIXED ( 30000 20000 ) N ;
    - tile_clock_r0_c0 BUF + FIXED ( 20000 30000 ) N ;
    - tile_clock_r0_c1 BUF + FIXED ( 40000 30000 ) N ;
    - u_tile_r0_c0 pia_tile + FIXED ( 25000 28000 ) N ;
    - u_tile_r0_c1 pia_tile + FIXED ( 45000 28000 ) N ;
    - strip_clock_west_0 BUF + FIXED ( 5000 5000 ) N ;
    - strip_clock_west_1 BUF + FIXED ( 5000 15000 ) N ;
    - u_west.reg_0 BUF
      + PLACED ( 2000 20000 ) FS ;
    - filler_0 BUF + PLACED ( 3000 3000 ) N ;
    - unplaced_0 BUF ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 500 500 ) ( 59000 500 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M4 ( 42 10100 ) ( 1110 * ) VIA34 VIA23 VIA12 ;
    - clock_root_out ( clock_root Y ) ( tile_clock_root A ) + USE CLOCK
      + ROUTED M1 ( 1810 10100 ) VIA12 ( 10110 * ) VIA12 ;
    - tile_clock_root_out ( tile_clock_root Y ) ( tile_clock_west A ) + USE CLOCK
      + ROUTED M2 ( 10810 10100 ) ( 12000 * ) VIA23 ( * 15000 ) VIA34 ( 28000 * ) VIA34 ( * 10100 ) VIA23 ( 30110 * )
      NEW M1 ( 10810 10100 ) VIA12
      NEW M1 ( 30110 10100 ) VIA12 ;
    - tile_clock_west_out ( tile_clock_west_north A ) ( tile_clock_west Y ) + USE CLOCK
      + ROUTED M2 ( 30810 10100 0 ) ( 31000 * ) VIA23 ( * 20100 ) VIA23 ( 30110 * )
      NEW M1 ( 30810 10100 ) VIA12
      NEW M1 ( 30110 20100 ) VIA12 ;
    - tile_clock_west_north_out ( tile_clock_west_north Y ) ( tile_clock_r0_c0 A ) ( tile_clock_r0_c1 A )
      + USE CLOCK
      + ROUTED M1 ( 30810 20100 ) VIA12 ( 31000 * ) VIA23 ( * 25000 )
      NEW M3 ( 20110 25000 ) ( 40110 * )
      NEW M3 ( 20110 25000 ) ( * 30100 )
      NEW M3 ( 40110 25000 ) ( * 30100 )
      NEW M2 ( 20110 30100 ) VIA23
      NEW M1 ( 20110 30100 ) VIA12
      NEW M2 ( 40110 30100 ) VIA23
      NEW M1 ( 40110 30100 ) VIA12 ;
    - tile_clock_r0_c0_pin ( tile_clock_r0_c0 Y ) ( u_tile_r0_c0 clk ) + USE CLOCK
      + ROUTED M1 ( 20810 30100 ) VIA12 ( 20900 * ) VIA23 ( * 30012 ) VIA34 ( 25042 * ) ;
    - tile_clock_r0_c1_pin ( tile_clock_r0_c1 Y ) ( u_tile_r0_c1 clk ) + USE CLOCK
      + ROUTED M1 ( 40810 30100 ) VIA12 ( 40900 * ) VIA23 ( * 30012 ) VIA34 ( 43000 * )
      NEW M4 ( 43100 30012 ) ( 45042 * ) ;
    - strip_clock_west_0_out ( strip_clock_west_0 Y ) ( strip_clock_west_1 A ) + USE CLOCK
      + ROUTED M1 ( 5810 5100 ) VIA12 ( 7000 * ) VIA23 ( * 8000 )
      NEW M3 ( 6000 7000 ) ( * 12000 )
      NEW M3 ( 4000 7500 ) ( 8000 * )
      NEW M3 ( 6000 12000 ) ( 5110 * )
      NEW M3 ( 5110 12000 ) RECT ( -20 -20 20 60 )
      NEW M3 ( 5110 12050 ) ( * 14000 )
      NEW M3 ( 5110 14000 ) VIRTUAL ( 5110 14500 ) ( * 15100 )
      NEW M2 ( 5110 15100 ) VIA23
      NEW M1 ( 5110 15100 ) VIA12 ;
    - n1 ( filler_0 Y ) ( u_west.reg_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3810 3100 ) ( 2110 * ) ;
END NETS
END DESIGN
"""

EXPECTED_PATHS = {
    ("clock_root_out", "tile_clock_root/A"): 8.3,
    ("tile_clock_root_out", "tile_clock_west/A"): 29.1,
    ("tile_clock_west_out", "tile_clock_west_north/A"): 11.08,
    ("tile_clock_west_north_out", "tile_clock_r0_c0/A"): 21.08,
    ("tile_clock_west_north_out", "tile_clock_r0_c1/A"): 19.3,
    ("tile_clock_r0_c0_pin", "u_tile_r0_c0/clk"): 4.32,
    ("tile_clock_r0_c1_pin", "u_tile_r0_c1/clk"): 4.32,
    ("strip_clock_west_0_out", "strip_clock_west_1/A"): 12.58,
}


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                          timeout=60)


@pytest.fixture(scope="module")
def layout(tmp_path_factory):
    folder = tmp_path_factory.mktemp("clock_tree")
    (folder / "cells.lef").write_text(LEF)
    (folder / "tiny_top.def").write_text(DEF)
    return folder


@pytest.fixture(scope="module")
def lengths(layout):
    out = layout / "lengths.csv"
    result = run("lengths", "--def", layout / "tiny_top.def", "--lef", layout / "cells.lef", "--out", out)
    assert result.returncode == 0, result.stdout + result.stderr
    return out, result.stdout


def rows_of(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_rows(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


# LENGTHS

def test_only_the_clock_structure_nets_are_measured(lengths):
    nets = {row["net"] for row in rows_of(lengths[0])}
    assert nets == {key[0] for key in EXPECTED_PATHS}


def test_path_lengths_follow_the_routed_wires(lengths):
    paths = {(row["net"], row["pin"]): float(row["path_um"]) for row in rows_of(lengths[0]) if row["row"] == "load"}
    assert paths.keys() == EXPECTED_PATHS.keys()
    for key, value in EXPECTED_PATHS.items():
        assert paths[key] == pytest.approx(value, abs=1e-6), key


def test_net_totals_per_layer(lengths):
    nets = {row["net"]: row for row in rows_of(lengths[0]) if row["row"] == "net"}
    root = nets["tile_clock_root_out"]
    assert float(root["total_um"]) == pytest.approx(29.1)
    assert (float(root["M2"]), float(root["M3"]), float(root["M4"])) == pytest.approx((3.3, 9.8, 16.0))
    assert root["pin"] == "tile_clock_root/Y"
    assert nets["tile_clock_west_out"]["pin"] == "tile_clock_west/Y"

    strip = nets["strip_clock_west_0_out"]
    assert float(strip["M2"]) == pytest.approx(1.19)
    assert float(strip["M3"]) == pytest.approx(15.34)
    assert float(strip["total_um"]) == pytest.approx(16.53)


def test_small_gap_is_bridged_and_noted(lengths):
    nets = {row["net"]: row for row in rows_of(lengths[0]) if row["row"] == "net"}
    assert "1 gap bridged" in nets["tile_clock_r0_c1_pin"]["note"]
    assert float(nets["tile_clock_r0_c1_pin"]["total_um"]) == pytest.approx(4.22)
    assert "tile_clock_r0_c1_pin: 1 gap bridged" in lengths[1]


def test_htree_sums_each_level_per_tile(lengths):
    output = lengths[1]
    assert "r0_c0" in output and "65.580" in output
    assert "r0_c1" in output and "63.800" in output
    assert "spread 1.780 um" in output


# COMPARE

def test_compare_passes_on_equal_files(lengths, tmp_path):
    copy = tmp_path / "copy.csv"
    copy.write_text(lengths[0].read_text())
    result = run("compare", "--old", lengths[0], "--new", copy)
    assert result.returncode == 0, result.stdout
    assert "agree" in result.stdout


def test_compare_passes_within_tolerance(lengths, tmp_path):
    rows = rows_of(lengths[0])
    for row in rows:
        if row["pin"] == "u_tile_r0_c0/clk":
            row["path_um"] = f"{float(row['path_um']) + 0.005:.3f}"
    changed = tmp_path / "changed.csv"
    write_rows(changed, rows)
    assert run("compare", "--old", lengths[0], "--new", changed).returncode == 0


def test_compare_fails_on_a_changed_length(lengths, tmp_path):
    rows = rows_of(lengths[0])
    for row in rows:
        if row["pin"] == "u_tile_r0_c0/clk":
            row["path_um"] = f"{float(row['path_um']) + 0.05:.3f}"
    changed = tmp_path / "changed.csv"
    write_rows(changed, rows)
    result = run("compare", "--old", lengths[0], "--new", changed)
    assert result.returncode == 1
    assert "tile_clock_r0_c0_pin -> u_tile_r0_c0/clk: 4.320 -> 4.370" in result.stdout


def test_compare_fails_on_a_missing_net(lengths, tmp_path):
    rows = [row for row in rows_of(lengths[0]) if row["net"] != "strip_clock_west_0_out"]
    shorter = tmp_path / "shorter.csv"
    write_rows(shorter, rows)
    result = run("compare", "--old", lengths[0], "--new", shorter)
    assert result.returncode == 1
    assert "only in old: net strip_clock_west_0_out" in result.stdout
    assert "only in old: load strip_clock_west_0_out -> strip_clock_west_1/A" in result.stdout


def test_compare_fails_on_an_empty_or_missing_file(lengths, tmp_path):
    empty = tmp_path / "empty.csv"
    empty.write_text("")
    result = run("compare", "--old", lengths[0], "--new", empty)
    assert result.returncode == 1
    assert "empty" in result.stdout

    result = run("compare", "--old", tmp_path / "absent.csv", "--new", lengths[0])
    assert result.returncode == 1
    assert "unreadable" in result.stdout


# PICTURE

def test_picture_writes_a_png(layout):
    out = layout / "clock.png"
    result = run("picture", "--def", layout / "tiny_top.def", "--lef", layout / "cells.lef", "--out", out)
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"

import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.gen_cases import (  # noqa: E402
    BEAT_TIMED, EXP_BATCH_END, KNOB_PACE, OP_KNOB)
from model.pia_model import PiaModel, batch_end_record, resident_record  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def test_case_files_match_the_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"),
                    "--out", str(tmp_path)], check=True, capture_output=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in CASES.iterdir()
                             if path.suffix in (".stim", ".exp"))
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_case_files_stay_small():
    assert sum(path.stat().st_size for path in CASES.iterdir()) < 2 << 20


def test_unload_of_an_empty_array():
    model = PiaModel()
    model.push(batch_end_record(5))
    model.push(batch_end_record(6))
    first, second, _ = model.segments[0]
    assert first.unload == [] and first.batch_end == batch_end_record(5)
    assert second.unload == [] and second.batch_end == batch_end_record(6)


def test_back_to_back_unloads_clear_the_accumulators():
    model = PiaModel()
    model.push(resident_record(row=3, col=3, slot=4, tag=9, type=1))
    model.push(batch_end_record(5))
    model.push(batch_end_record(6))
    first, second, _ = model.segments[0]
    assert first.unload == second.unload
    assert first.unload[0] & ((1 << 96) - 1) == 0


def entries(name, suffix):
    lines = (CASES / f"{name}{suffix}").read_text().splitlines()[1:]
    return [(int(line[:2], 16), int(line[2:8], 16)) for line in lines]


def test_batchend_holds_full_unloads_to_the_edge():
    paced = [arg for op, arg in entries("batchend", ".stim")
             if op == OP_KNOB and arg >> 16 == KNOB_PACE]
    timed = [arg for control, arg in entries("batchend", ".exp")
             if control == EXP_BATCH_END and arg & BEAT_TIMED]
    assert len(paced) >= 3
    assert len(timed) >= 2 and all(arg & 0xFF == 49 for arg in timed)

# Hand-off timing bounds

import importlib.util
from pathlib import Path

import pytest

spec = importlib.util.spec_from_file_location("handoff_check", Path(__file__).resolve().parents[1] / "flow/handoff/check.py")
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)


def row(flat, model, side="setup"):
    return {"mode": "func", "ports": "key_in", "check": side, "corner": "SS" if side == "setup" else "FF",
            "flat_ps": flat, "model_ps": model, "model_start": "", "model_end": ""}


@pytest.mark.parametrize("flat, model, side, result", [
    ("118.65", "123.65", "setup", "ok"),
    ("118.65", "123.66", "setup", "outside"),
    ("118.65", "88.65", "setup", "ok"),
    ("118.65", "88.64", "setup", "outside"),
    ("35.97", "20.97", "hold", "ok"),
    ("35.97", "20.96", "hold", "outside"),
    ("35.97", "", "hold", "outside"),
    ("", "42.39", "hold", "outside"),
    ("", "", "hold", "no path"),
])
def test_bounds(flat, model, side, result):
    rows = [row(flat, model, side)]
    outside = check.judge(rows)
    assert rows[0]["result"] == result
    assert len(outside) == (result == "outside")


def write_record(path, slacks):
    lines = [f"ports\tunit\t{group}\t4" for group in sorted({group for group, _ in slacks})]
    for (group, side), slack in slacks.items():
        lines.append(f"slack\tunit\t{group}\t{side}\t{slack}\ta\tb" if slack is not None else f"nopath\tunit\t{group}\t{side}")
    path.write_text("\n".join(lines + ["end"]) + "\n")


def test_unit_table_fails_on_one_row(tmp_path):
    flat = {("key_in", "setup"): "27.24", ("key_in", "hold"): "25.89", ("reset_in", "setup"): "660.54",
            ("reset_in", "hold"): None}
    for mode in check.MODES:
        for corner in ("SS", "FF"):
            write_record(tmp_path / f"flat_unit_{mode}_{corner}.rec", flat)
            model = dict(flat)
            if (mode, corner) == ("shift", "FF"):
                model[("key_in", "hold")] = "41.96"
            write_record(tmp_path / f"model_{mode}_{corner}.rec", model)
    args = type("Args", (), {"flat": tmp_path, "model": tmp_path, "csv": tmp_path / "table.csv", "text": tmp_path / "table.txt"})
    with pytest.raises(check.Failed, match="1 of 8 rows outside the bounds, first shift key_in hold FF: \\+16.07 ps, kinder"):
        check.check_unit_timing(args)
    text = (tmp_path / "table.txt").read_text()
    assert "not judged: func reset_in hold FF" in text
    assert text.count("outside: shift key_in hold FF") == 1
    assert "FAIL" not in text

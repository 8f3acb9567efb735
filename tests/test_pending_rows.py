import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))

from pending_rows import RowError, figures, over  # noqa: E402

CORNERS = ("slow", "typical", "fast")
WINDOW = (("pin", 0), ("ps", 1))


# HELPERS

def pending(tmp_path, *rows):
    path = tmp_path / "pending"
    path.write_text("# open items\nrbu:timing:setup  a row of sign-off's own\n" + "".join(row + "\n" for row in rows))
    return str(path)


# ROWS THAT ARE READ

def test_window_figures_by_corner(tmp_path):
    path = pending(tmp_path, "rbu_fast.clock.macro_window.final [typical 1 pin -10.5 ps, fast 1 pin -11.1 ps]  reason")
    row = figures(path, "rbu_fast.clock.macro_window.final", WINDOW, CORNERS)
    assert {corner: figure.values for corner, figure in row.items()} == {"typical": (1, -10.5), "fast": (1, -11.1)}
    assert row["fast"].text == "fast 1 pin -11.1 ps"


@pytest.mark.parametrize("row, key, units, names, values", [
    ("rbu10.correlation [setup 2.03 ps, hold 1.15 ps]  the reason", "rbu10.correlation", (("ps", 2),),
     ("setup", "hold"), {"setup": (2.03,), "hold": (1.15,)}),
    ("route.drc [12 markers]  the reason", "route.drc", (("marker", 0),), None, {None: (12,)}),
    ("route.hold.func.fast [-3.2 ps]  the reason", "route.hold.func.fast", (("ps", 1),), None, {None: (-3.2,)}),
    ("rbu_a1.metal_eco [1 miss]  the reason", "rbu_a1.metal_eco", (("miss", 0),), None, {None: (1,)}),
    ("rbu10.clock.slew [typical 64.7 ps]  the reason", "rbu10.clock.slew", (("ps", 1),), CORNERS, {"typical": (64.7,)}),
    ("rbu_lp.clock.macro_window.tree [slow 8 pins +14.3 ps]  the reason", "rbu_lp.clock.macro_window.tree", WINDOW,
     CORNERS, {"slow": (8, 14.3)}),
])
def test_rows_of_each_check(tmp_path, row, key, units, names, values):
    found = figures(pending(tmp_path, row), key, units, names)
    assert {name: figure.values for name, figure in found.items()} == values


def test_unlisted_key(tmp_path):
    path = pending(tmp_path, "rbu10.correlation [setup 2.03 ps]  the reason")
    assert figures(path, "rbu.correlation", (("ps", 2),), ("setup", "hold")) is None


# ROWS THAT ARE REFUSED

@pytest.mark.parametrize("row", [
    "rbu.clock.macro_window.final  a reason and no figures",
    "rbu.clock.macro_window.final [slow 1 pin +12.4 ps]",
    "rbu.clock.macro_window.final[slow 1 pin +12.4 ps]  no space after the key",
    "rbu.clock.macro_window.final []  empty",
    "rbu.clock.macro_window.final [slow 1 pin +12.4 ps,]  a trailing comma",
    "rbu.clock.macro_window.final [1 pin +12.4 ps]  no corner",
    "rbu.clock.macro_window.final [SS 1 pin +12.4 ps]  a corner of another name",
    "rbu.clock.macro_window.final [slow 1 pin +12.40 ps]  two decimals",
    "rbu.clock.macro_window.final [slow 1 pin +12 ps]  no decimal",
    "rbu.clock.macro_window.final [slow 1.0 pin +12.4 ps]  a count with a decimal",
    "rbu.clock.macro_window.final [slow -1 pin +12.4 ps]  a signed count",
    "rbu.clock.macro_window.final [slow +12.4 ps]  no count",
    "rbu.clock.macro_window.final [slow 0 pins +12.4 ps]  no pin",
    "rbu.clock.macro_window.final [slow 1 pins +12.4 ps]  a plural after one",
    "rbu.clock.macro_window.final [slow 2 pin +12.4 ps]  a singular after two",
    "rbu.clock.macro_window.final [slow 1 pin +12.4 ns]  another unit",
    "rbu.clock.macro_window.final [slow 1 pin +12.4 ps, slow 2 pins +13.0 ps]  a corner twice",
])
def test_refused_rows(tmp_path, row):
    with pytest.raises(RowError):
        figures(pending(tmp_path, row), "rbu.clock.macro_window.final", WINDOW, CORNERS)


def test_key_twice_is_refused(tmp_path):
    path = pending(tmp_path, "route.drc [1 marker]  one", "route.drc [2 markers]  two")
    with pytest.raises(RowError):
        figures(path, "route.drc", (("marker", 0),))


def test_missing_list_is_refused(tmp_path):
    with pytest.raises(RowError):
        figures(str(tmp_path / "pending"), "route.drc", (("marker", 0),))


# MEASUREMENTS AGAINST A ROW

@pytest.mark.parametrize("measured, figure, decimals, worse", [
    (1, 1, 0, False),
    (2, 1, 0, True),
    (11.14, 11.1, 1, False),
    (11.16, 11.1, 1, True),
    (40.0, 12.4, 1, True),
    (2.034, 2.03, 2, False),
    (2.036, 2.03, 2, True),
    (20.6, 0.60, 2, True),
])
def test_measurement_against_its_figure(measured, figure, decimals, worse):
    assert over(measured, figure, decimals) == worse

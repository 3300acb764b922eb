#!/usr/bin/env python3
# ============================================================================
# drc_windows_test.py : window grid tolerance on made-up DRC cuts
# ============================================================================

import argparse
import os
import sys
import tempfile

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

# Release 1.5 spare drill: 14 x 23 grid, seed 3's window61 in cell (10, 16)
DIE_DEF = """VERSION 5.8 ;
DESIGN iqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138672 221940 ) ;
NETS 0 ;
END NETS
END DESIGN
"""
ROW_START = 153.793043
CUT_DBU = 0.00025

# Name, shape extent (least right, most left, least top, most bottom) in
# um, database unit of the cut, and the cell expected or None for a refusal
CASES = [
    ("run 016 window61, 0.04 nm below row 16",  (98.453, 107.101, 153.793, 164.641), CUT_DBU, (10, 16)),
    ("0.43 nm right of column 10",              (98.453, 109.557, 153.794, 164.641), CUT_DBU, (10, 16)),
    ("1.04 nm below row 16",                    (98.453, 107.101, 153.792, 164.641), CUT_DBU, None),
    ("1.43 nm right of column 10",              (98.453, 109.558, 153.794, 164.641), CUT_DBU, None),
    ("cut coarser than the layout's grid",      (98.453, 107.101, 153.794, 164.641), 0.002,   None),
]


def write_window(path, extent, dbu, layer_map):
    """A cut whose routing shapes reach exactly the given extent."""
    least_right, most_left, least_top, most_bottom = extent
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("iqe")
    metal2 = layout.layer(*layer_map["M2"])
    metal3 = layout.layer(*layer_map["M3"])
    top.shapes(metal2).insert(db.DBox(least_right - 0.2, least_top - 0.2, least_right, least_top))
    top.shapes(metal3).insert(db.DBox(most_left, most_bottom, most_left + 0.2, most_bottom + 0.2))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Window grid tolerance on made-up DRC cuts")
    drc_windows.add_kit_arguments(parser)
    arguments = parser.parse_args()
    layer_map = drc_windows.read_layer_map(arguments.layer_map)

    failures = 0
    with tempfile.TemporaryDirectory(prefix="drc_windows_test_") as folder:
        def_path = os.path.join(folder, "die.def")
        with open(def_path, "w") as die:
            die.write(DIE_DEF)
        header, handle, start = drc_windows.def_sections(def_path)
        handle.close()
        grid = drc_windows.window_grid(header["die"], header["dbu"])

        # The row edge must come out as in run 016, or the cases test nothing.
        row_start = drc_windows.grid_box(grid, 10, 16)[1] - arguments.margin
        if (grid["columns"], grid["rows"]) != (14, 23) or abs(row_start - ROW_START) > 5e-7:
            print("FAIL the grid is %d x %d with row 16 from %.6f um, not 14 x 23 from %.6f um"
                  % (grid["columns"], grid["rows"], row_start, ROW_START))
            return 1
        print("Grid %d x %d, step %g um, row 16 with margin from %.6f um"
              % (grid["columns"], grid["rows"], grid["step"], row_start))

        for number, (name, extent, dbu, expected) in enumerate(CASES):
            path = os.path.join(folder, "window%d.gds" % number)
            write_window(path, extent, dbu, layer_map)
            try:
                window = drc_windows.read_window(path, layer_map, arguments.margin, grid)
                found = window["cell"]
                outcome = "read as cell (%d,%d)" % found
            except drc_windows.Failure as failure:
                found = None
                outcome = "refused: %s" % str(failure).replace(folder + "/", "")
            passed = found == expected
            failures += not passed
            wanted = "cell (%d,%d)" % expected if expected else "a refusal"
            print("%s %-40s %s%s" % ("PASS" if passed else "FAIL", name, outcome,
                                     "" if passed else ", where %s is expected" % wanted))

    if failures:
        print("FAIL %d of %d window cases" % (failures, len(CASES)))
        return 1
    print("PASS all %d window cases" % len(CASES))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except drc_windows.Failure as failure:
        print("ERROR drc windows test: %s" % failure)
        sys.exit(2)

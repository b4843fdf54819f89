#!/usr/bin/env python3
"""Clock tree paths of the top's Liberty views, rising edge at an input
transition of 0.1 ns, per clock and corner, one column a view folder, as a reStructuredText table for
the integration notes.

usage: view_tree_table.py LABEL=VIEW_DIR [LABEL=VIEW_DIR ...]
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_views  # noqa: E402

CLOCKS = ["clk_sample", "clk_link", "tck"]
CORNERS = [("slow", "slow"), ("typical", "typ"), ("fast", "fast")]
TRANSITION_NS = 0.1


def tree_paths(path):
    text = check_views.read_text(path, "Liberty")
    root = check_views.parse_liberty(text, path) if text is not None else None
    if root is None or check_views.failures:
        sys.exit(f"cannot read {path}")
    library = root.children("library")[0]
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    cell = [group for group in library.children("cell") if group.args == ["calcorr"]]
    if len(cell) != 1:
        sys.exit(f"{path} has no cell calcorr")
    paths = {}
    for pin in cell[0].children("pin"):
        name = pin.args[0]
        if name not in CLOCKS:
            continue
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for group in timing.children("cell_rise"):
                table = check_views.Table(group, templates)
                point = {variable: TRANSITION_NS for variable in table.variables}
                paths.setdefault((name, kind), []).append(table.value(point))
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, kind) not in paths:
                sys.exit(f"{path}: no {kind} on {clock}")
    return {clock: (min(paths[(clock, "min_clock_tree_path")]), max(paths[(clock, "max_clock_tree_path")]))
            for clock in CLOCKS}


def span(low, high):
    return f"{low:.2f} ns" if round(low, 2) == round(high, 2) else f"{low:.2f} to {high:.2f} ns"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        label, _, folder = argument.partition("=")
        if not folder:
            sys.exit(__doc__)
        values = {}
        for corner, suffix in CORNERS:
            path = Path(folder) / f"calcorr_{suffix}.lib"
            if not path.is_file():
                sys.exit(f"missing view {path}")
            values[corner] = tree_paths(str(path))
        columns.append((label, values))
    rows = [["Clock", "Corner"] + [label for label, _ in columns]]
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            rows.append([f"``{clock}``", corner] + [span(*values[corner][clock]) for _, values in columns])
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

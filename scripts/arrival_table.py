#!/usr/bin/env python3
"""Mean clock arrivals of the func mode, per clock and corner, from sign-off
reports, as a reStructuredText table for the integration notes.

usage: arrival_table.py LABEL=REPORT.json [LABEL=REPORT.json ...]
"""
import json
import sys
from pathlib import Path

CLOCKS = ["clk_sample", "clk_link", "tck"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path or not Path(path).is_file():
            sys.exit(f"missing report for {argument}")
        figures = json.loads(Path(path).read_text()).get("figures", {})
        values = {}
        for clock in CLOCKS:
            for corner, name in CORNERS:
                key = f"clock_arrival_{clock}_func_{name}_ns"
                if key not in figures:
                    sys.exit(f"no {key} in {path}")
                values[(clock, corner)] = figures[key]
        columns.append((label, values))

    widths = [14, 7] + [max(len(label), 8) for label, _ in columns]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(["Clock", "Corner"] + [c[0] for c in columns], widths)).rstrip())
    print(rule)
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            cells = [f"``{clock}``", corner] + [f"{values[(clock, corner)]:.3f} ns" for _, values in columns]
            print(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

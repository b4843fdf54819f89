#!/usr/bin/env python3
# cells of a level by the stage that added them and by kind
# usage: cell_origin.py LEVEL LIST... (one list a stage, in flow order)
import fnmatch
import os
import sys

KINDS = [
    ("clock tree", ["clkbuf_*", "clkload*", "clkinv_*"]),
    ("hold buffers", ["hold*"]),
    ("port buffers", ["input*", "output*"]),
    ("repair buffers", ["rebuffer*", "fanout*", "load_slew*", "max_length*", "split*", "wire*"]),
    ("repair resizing", ["remap*"]),
]


def kind_of(name, master):
    for kind, patterns in KINDS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return kind
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_dllrq"):
        return "scan lockups"
    return "logic"


def read_list(path):
    cells = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"FAIL: {path}:{number}: cannot read '{line.strip()}'")
                cells[fields[0]] = fields[1]
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not cells:
        sys.exit(f"FAIL: {path} lists no cell")
    return cells


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_origin.py LEVEL LIST...")
    level, lists = sys.argv[1], sys.argv[2:]
    first_stage = {}
    counts = []
    for path in lists:
        stage = os.path.basename(path).split(".")[0]
        cells = read_list(path)
        counts.append((stage, len(cells)))
        for name in cells:
            first_stage.setdefault(name, stage)
    final = cells
    first = counts[0][0]
    removed = {}
    for name, master in read_list(lists[0]).items():
        if name not in final:
            kind = kind_of(name, master)
            removed[kind] = removed.get(kind, 0) + 1

    table = {}
    kinds = {}
    for name, master in final.items():
        stage = first_stage[name]
        kind = kind_of(name, master)
        if kind == "logic" and stage == first:
            kind = "synthesis"
        table[(stage, kind)] = table.get((stage, kind), 0) + 1
        kinds[kind] = kinds.get(kind, 0) + 1

    print(f"cells of {level} at each stage (standard cells, fill, decap and antenna cells aside)")
    for stage, count in counts:
        print(f"  {stage:<16} {count:7d}")
    print(f"cells of {level} after the last stage, by the stage that added them")
    order = [stage for stage, _ in counts]
    for stage, kind in sorted(table, key=lambda key: (order.index(key[0]), key[1])):
        print(f"  {stage:<16} {kind:<18} {table[(stage, kind)]:7d}")
    for kind in sorted(removed):
        print(f"  {first:<16} {kind:<18} {-removed[kind]:7d} removed later")
    print(f"cells of {level} after the last stage, by kind")
    for kind in sorted(kinds):
        print(f"  {kind:<18} {kinds[kind]:7d}")
    print(f"  {'total':<18} {sum(kinds.values()):7d}")


if __name__ == "__main__":
    main()

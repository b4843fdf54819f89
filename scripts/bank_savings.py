#!/usr/bin/env python3
"""Power of the gated banks before and after the clock gates, from two
sign-off power tables of a level (typical corner, power-virus run).

usage: bank_savings.py LEVEL BEFORE_DIR AFTER_DIR

Each bank's power is that of its registers, which after the split include
the lower and upper parts of a sum, and of its gates. Registers are matched
by name with the generate indices removed, so a row covers every instance
of the bank in the level.
"""
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr\w*|dfrbp\w*|dlh\w*|dll\w*|slgcp\w*)$")

BANKS = {
    "rxquad": [
        ("one-bit lag sums", r"u_accum\.(onebit_sum|onebit_lower|gen_onebit_upper\.(upper|u_gate_onebit_upper))"),
        ("two-bit lag sums", r"u_accum\.(twobit_sum|twobit_lower|gen_twobit_upper\.(upper|u_gate_twobit_upper))"),
        ("coefficient and threshold shadows", r"u_slice\.(coef_shadow|thr_shadow|u_gate_coef_shadow|u_gate_thr_shadow)"),
        ("coefficient and threshold actives", r"u_slice\.(coef_active|thr_active|u_gate_active)"),
        ("dump engines", r"u_dump\."),
        ("SRAM read data", r"gen_receiver\.u_sram\."),
        ("responder", r"^u_responder\.(read_valid|word_valid|read_receiver|word_receiver|u_gate_own)"),
        ("march engine", r"^u_mbist\."),
    ],
    "calcorr": [
        ("power sums", r"^u_power\.(sum|g_detector\.(lower|upper|u_gate_upper))"),
        ("power dump control and write data",
         r"^u_power\.(shift_count|east_|dump_\w+_held|reading|read_index|add_index|add_valid|wr_addr|wr_data|wr_en|u_gate_)"),
        ("configuration unit", r"^u_cfg\."),
        ("sequencer copies", r"^u_walsh\.(s_|done_|countdown|cycle_number|u_gate_)"),
        ("readout sequencer", r"^u_readout\."),
        ("readout FIFO write side", r"^u_link\.u_fifo\.(write_word|write_address|write_pointer|u_gate_word|u_gate_pointer)"),
        ("readout FIFO words", r"^u_link\.u_fifo\.(buffer|g_buffer)"),
        ("crossings", r"^u_link\.u_(cfg|error)_crossing\.(held_data|dst_data|u_gate_)"),
        ("SRAM read data", r"^u_(power|link\.u_fifo)\.u_sram\."),
        ("march engine", r"^u_mbist\."),
    ],
}


def load(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        sys.exit(f"missing {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"unexpected columns in {path}")
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if SEQUENTIAL.match(fields[1]):
                name = re.sub(r"\[\d+\]", "", fields[0].split("$", 1)[0])
                rows.append((name, fields[1], float(fields[total]) * 1e3))
    return rows


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in BANKS:
        sys.exit(__doc__)
    level, before_dir, after_dir = sys.argv[1:]
    before = load(before_dir)
    after = load(after_dir)
    print(f"{'bank':<36} {'before mW':>9} {'after mW':>9} {'saved mW':>9} {'gates':>5}")
    for bank, pattern in BANKS[level]:
        regex = re.compile(pattern)
        old = sum(power for name, _, power in before if regex.search(name))
        new = sum(power for name, _, power in after if regex.search(name))
        gates = sum(1 for name, cell, _ in after if regex.search(name) and cell.startswith("sg13g2_slgcp"))
        if old == 0 or gates == 0:
            sys.exit(f"bank {bank!r} matches no register before or no gate after")
        print(f"{bank:<36} {old:>9.3f} {new:>9.3f} {old - new:>9.3f} {gates:>5}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# hold slack per endpoint at the fast corner: the layout's own extraction
# against the sign-off SPEF, both timed by the router, and against the
# sign-off timer's figures
# usage: hold_compare.py OWN_SPEF_REPORT SIGNOFF_SPEF_REPORT SIGNOFF_STA_TSV [LIMIT_NS]
import re
import statistics
import sys


def read_report(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
            if match:
                slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit(f"FAIL: no endpoint slack in {path}")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                pin, value = fields[5], float(fields[4])
                slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        sys.exit(f"FAIL: no hold slack in {path}")
    return slacks


def spread(values):
    return f"min {min(values):+.3f}  median {statistics.median(values):+.3f}  max {max(values):+.3f}"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: hold_compare.py OWN_SPEF_REPORT SIGNOFF_SPEF_REPORT SIGNOFF_STA_TSV [LIMIT_NS]")
    own, signoff_spef, signoff = (read_report(sys.argv[1]), read_report(sys.argv[2]),
                                  read_signoff(sys.argv[3]))
    limit = float(sys.argv[4]) if len(sys.argv) > 4 else 0.3
    pins = [pin for pin in signoff if pin in own and pin in signoff_spef and signoff[pin] < limit]
    if not pins:
        sys.exit("FAIL: no endpoint in all three sets under the limit")
    print(f"{len(pins)} hold endpoints under {limit} ns at sign-off (ns, positive: sign-off reads less slack)")
    print("  own extraction - sign-off SPEF, same timer:  " + spread([own[p] - signoff_spef[p] for p in pins]))
    print("  sign-off SPEF, router - sign-off timer:      " + spread([signoff_spef[p] - signoff[p] for p in pins]))
    print("  own extraction and timer - sign-off:         " + spread([own[p] - signoff[p] for p in pins]))
    print(f"  worst hold slack: own {min(own.values()):.3f}, sign-off SPEF {min(signoff_spef.values()):.3f}, "
          f"sign-off {min(signoff.values()):.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys

STATUS_MEANING = {124: "time-out", 126: "simulator not runnable", 127: "simulator not found"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--results", type=int, required=True)
    parser.add_argument("--expect-fail", metavar="PATTERN")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print("FAIL: cannot read %s: %s" % (args.log, error))
        return 1

    results = [line[len("RESULT "):] for line in lines if line.startswith("RESULT ")]
    passed = [line for line in lines if line.startswith("CHECK PASS")]
    failed = [line for line in lines if line.startswith("CHECK FAIL")]
    errors = [line for line in lines if re.search(r"\berror\b", line, re.I)]
    for result in results:
        print(result)

    problems = []
    if args.status in STATUS_MEANING:
        problems.append("%s (exit %d)" % (STATUS_MEANING[args.status], args.status))
    if len(results) < args.results:
        problems.append("%d of %d results in %s" % (len(results), args.results, args.log))
    if not passed and not failed:
        problems.append("no verdict in %s" % args.log)
    if problems:
        for problem in problems:
            print("FAIL: cannot run: %s" % problem)
        for line in errors[:5]:
            print(line)
        return 1

    if args.expect_fail:
        matched = [result for result in results
                   if result.endswith(" FAIL") and re.search(args.expect_fail, result)]
        if args.status == 1 and failed and not passed and matched:
            print("failed as expected: %s" % matched[0])
            return 0
        print("FAIL: no failing result matches '%s' (exit %d)" % (args.expect_fail, args.status))
        return 1

    wrong = [result for result in results if not result.endswith(" ok")]
    if args.status != 0 or failed or not passed or wrong or errors:
        print("FAIL: %s" % (failed[0] if failed else "exit %d" % args.status))
        for line in errors[:5]:
            print(line)
        return 1
    print(passed[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="A routed DEF with one component or one pin moved east.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--component")
parser.add_argument("--pin")
parser.add_argument("--east", type=float, required=True, help="um")
args = parser.parse_args()
if bool(args.component) == bool(args.pin):
    sys.exit("give one component or one pin")

text = open(args.source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
section = "COMPONENTS" if args.component else "PINS"
name = args.component or args.pin
start = re.search(r"^%s \d+ ;" % section, text, re.M).end()
end = re.search(r"^END %s" % section, text, re.M).start()

# names in the DEF escape their brackets
for statement in re.finditer(r"^\s*- (\S+) [^;]*;", text[start:end], re.M):
    if statement.group(1).replace("\\", "") == name:
        break
else:
    sys.exit("no %s %s in %s" % (section.lower(), name, args.source))


def shift(match):
    return "+ %s ( %d %s )" % (match.group(1), int(match.group(2)) + round(args.east * units), match.group(3))


moved, count = re.subn(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", shift, statement.group(0), count=1)
if count != 1:
    sys.exit("%s %s has no place" % (section.lower(), name))
at = start + statement.start()
open(args.target, "w").write(text[:at] + moved + text[at + len(statement.group(0)):])

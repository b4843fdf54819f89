#!/usr/bin/env python3
# Two bad views of the top's supply landing: the routed DEF with a VSS strap
# drawn on TopMetal2 across the first VDD stripe, and the LEF view with
# TopMetal2 obstructed over the whole outline.
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
vss = re.search(r"^- VSS\b.*?\n", text[text.find("SPECIALNETS"):], re.M | re.S)
if not units or not vss:
    sys.exit("cannot read %s" % args.def_file)
scale = int(units.group(1))
start = text.find("SPECIALNETS") + vss.end()
wire = "  + ROUTED TopMetal2 %d + SHAPE STRIPE ( %d %d ) ( %d %d )\n" % (
    10 * scale, 440 * scale, 200 * scale, 500 * scale, 200 * scale)
open(os.path.join(args.out, "short.def"), "w").write(text[:start] + wire + text[start:])

lef = open(args.lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
obs = re.search(r"^\s*OBS\s*$", lef, re.M)
if not size or not obs:
    sys.exit("cannot read %s" % args.lef)
full = "\n      LAYER TopMetal2 ;\n        RECT 0.000 0.000 %s %s ;" % size.groups()
open(os.path.join(args.out, "obstructed.lef"), "w").write(lef[:obs.end()] + full + lef[obs.end():])

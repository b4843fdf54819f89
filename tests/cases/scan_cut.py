#!/usr/bin/env python3
# usage: scan_cut.py ROUTED.def OUT.def
# The routed layout with one scan flop's scan input taken off its net, as a
# stage that drops a pin while it rebuffers the net would leave it: the
# chain through that flop no longer reaches its scan output.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text.find("\nNETS ")
if nets < 0:
    sys.exit("no NETS section in %s" % source)
cut = re.compile(r"\( (\S+) SCD \) ").search(text, nets)
if not cut:
    sys.exit("no scan input in the nets of %s" % source)
print("cut: %s SCD" % cut.group(1))
open(target, "w").write(text[:cut.start()] + text[cut.end():])

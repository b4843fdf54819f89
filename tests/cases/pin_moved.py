#!/usr/bin/env python3
# the top's LEF view with adc_rx_data[3] moved 1.92 um east, one pin pitch
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"^\s*PIN adc_rx_data\[3\]\s*$.*?^\s*END adc_rx_data\[3\]\s*$", text, re.M | re.S)
if not pin:
    sys.exit("no pin adc_rx_data[3] in %s" % source)


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return "RECT %.3f %.3f %.3f %.3f" % (x0 + 1.92, y0, x1 + 1.92, y1)


moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shift, pin.group(0))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])

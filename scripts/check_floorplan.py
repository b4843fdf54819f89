#!/usr/bin/env python3

import argparse
import os
import re
import sys
from fnmatch import fnmatchcase

UTILIZATION = 0.52
ROW_HEIGHT = 3.78
# placed utilization by grade
# the 150 MHz grade fills the same outline with 16 one-bit lags instead of 24
# (44.0% at floorplan and 46% placed, against 51.9% and 54.2%). its lower bound
# is what 12 lags, the fewest the block may have, would give at floorplan,
# because the 8 lags took 49,900 um2 of cells, some 6,200 um2 a lag.
UTILIZATION_PLACED = {"": (0.50, 0.62), "150": (0.40, 0.62)}
# fixed outlines of both grades, width and height in um
OUTLINE = {"calcorr": (5851.20, 975.24), "rxquad": (1294.08, 824.04)}
PARTITION = "rxquad"
TOLERANCE = 0.005
MAX_CHANNEL_UM = 30.0
SCAN_CHAINS = 8
CENTRE_SHARE = 0.05
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = {"rxquad": "Metal5", "calcorr": "TopMetal1"}
TOP_SUPPLY_LAYER = {"rxquad": "TopMetal1", "calcorr": "TopMetal2"}

# side and place of every port: centre of the edge, or over the receiver
PIN_RULES = {
    "rxquad": [
        ("clk_sample", "south", "centre"),
        ("rx_data*", "south", "receiver"),
        ("rst_sample_n rst_bist_n part_id* ref_q* ctl_* cfg_*", "south", None),
        ("aligned_data*", "north", "receiver"),
        ("req_*_in* rsp_*_out* scan_out*", "east", None),
        ("req_*_out* rsp_*_in* bist_* scan_en scan_mode scan_in*", "west", None),
    ],
    "calcorr": [
        ("clk_sample adc_ref_data* fe_*", "south", "centre"),
        ("adc_rx_data*", "south", "receiver"),
        ("rst_sample_n", "south", None),
        ("aligned_data*", "north", "receiver"),
        ("clk_link rst_link_n link_*", "east", None),
        ("tck trst_n tms tdi tdo scan_*", "west", None),
    ],
}
BITS_PER_RECEIVER = {"rx_data": 6, "adc_rx_data": 6, "aligned_data": 8}
RECEIVERS_PER_PARTITION = 4
# the test mode port, which may gate a chain's way out
SCAN_MODE_PORT = "scan_mode"
PASS_THROUGH = {"buf": "X", "dlygate4sd1": "X", "dlygate4sd2": "X", "dlygate4sd3": "X", "inv": "Y"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and macros[name]["size"] is None:
                macros[name]["class"] = words[1]
            elif name and words[:1] == ["RECT"] and "pin" in macros[name]:
                macros[name]["pins"].append([float(w) for w in words[1:5]])
            elif name and words[:1] == ["PIN"]:
                macros[name]["pin"] = words[1]
            elif name and words[:1] == ["USE"] and words[1] != "SIGNAL":
                macros[name].pop("pin", None)
            elif name and words[:2] == ["END", macros[name].get("pin")]:
                macros[name].pop("pin", None)
    return macros


def read_settings(level, grade):
    settings = {}
    paths = ["flow/common.tcl", "flow/%s.tcl" % level]
    if grade and os.path.exists("flow/%s_%s.tcl" % (level, grade)):
        paths.append("flow/%s_%s.tcl" % (level, grade))
    for path in paths:
        for line in open(path):
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        raise ValueError("%s gives no %s" % (path, "units" if not units else "rectangular die area"))
    units = float(units.group(1))
    die = [float(v) / units for v in die.groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for words in statements(text, "COMPONENTS"):
        item = {"master": words[2], "halo": None}
        if "FIXED" in words or "PLACED" in words:
            at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            item["xy"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            item["orient"] = words[at + 5]
        if "HALO" in words:
            at = words.index("HALO")
            item["halo"] = [float(v) / units for v in words[at + 1:at + 5]]
        components[words[1]] = item
    pins = {}
    for words in statements(text, "PINS"):
        item = {"layer": words[words.index("LAYER") + 1] if "LAYER" in words else None}
        for key in ("FIXED", "PLACED"):
            if key in words:
                at = words.index(key)
                item["xy"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        pins[words[1]] = item
    blockages = []
    for words in statements(text, "BLOCKAGES"):
        if words[1] == "PLACEMENT":
            numbers = [float(w) / units for w in words if re.match(r"^-?\d+$", w)]
            blockages.append({"partial": "PARTIAL" in words, "rect": numbers[-4:]})
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", section_text(text, "SPECIALNETS")))
    nets = {}
    net_layers = set()
    for words in statements(text, "NETS"):
        # connections come ahead of the first option, routed wires after it
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0])
        net_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", " ".join(words)))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "special_layers": special_layers, "nets": nets, "net_layers": net_layers}


def section_text(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    return match.group(1) if match else ""


def box(design, macros, name):
    item = design["components"][name]
    width, height = macros[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = item["xy"]
    return [x, y, x + width, y + height]


def pin_edge(macro, orient):
    """Side that a macro's signal pins face once placed, if they share one edge."""
    width, height = macro["size"]
    xs = [(r[0] + r[2]) / 2 for r in macro["pins"]]
    ys = [(r[1] + r[3]) / 2 for r in macro["pins"]]
    spans = {"S": max(ys), "N": height - min(ys), "W": max(xs), "E": width - min(xs)}
    side = min(spans, key=spans.get)
    if spans[side] > 1.0:
        return None
    mirror = {"FN": "EW", "FE": "EW", "FS": "NS", "FW": "NS"}.get(orient, "")
    if side in mirror:
        side = mirror.replace(side, "")
    turns = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FS": 0, "FW": 1, "FE": 1}[orient]
    ring = "NWSE"
    return ring[(ring.index(side) + turns) % 4]


def side_of(xy, die):
    x, y = xy
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def setting(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        fail("flow gives no number for %s" % name)
        return None


def same_size(size, fixed):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(size, fixed))


def check_outline(level, design, macros, settings):
    die = design["die"]
    size = (die[2] - die[0], die[3] - die[1])
    fixed = OUTLINE[level]
    partition = OUTLINE[PARTITION]
    names = sorted(name for name, item in design["components"].items() if item["master"] == PARTITION)
    if level == PARTITION:
        print("outline: partition %.2f x %.2f um, fixed at %.2f x %.2f um" % (size + fixed))
    elif names and PARTITION in macros:
        print("outline: die %.2f x %.2f um and %d partitions of %.2f x %.2f um, fixed at %.2f x %.2f and %.2f x %.2f um"
              % (size + (len(names),) + macros[PARTITION]["size"] + fixed + partition))
    else:
        fail("no %s instance with a LEF view" % PARTITION)

    if die[:2] != [0.0, 0.0] or not same_size(size, fixed):
        fail("die (%.2f, %.2f) to (%.2f, %.2f), fixed at %.2f x %.2f um" % (tuple(die) + fixed))
    flow = (setting(settings, "die_width"), setting(settings, "die_height"))
    if None not in flow and not same_size(flow, fixed):
        fail("flow die %.2f x %.2f um, fixed at %.2f x %.2f um" % (flow + fixed))
    if level != PARTITION and PARTITION in macros:
        for name in names:
            b = box(design, macros, name)
            if not same_size((b[2] - b[0], b[3] - b[1]), partition):
                fail("%s is %.2f x %.2f um, fixed at %.2f x %.2f um" % ((name, b[2] - b[0], b[3] - b[1]) + partition))


def check_utilization(design, macros, settings, grade):
    target = setting(settings, "utilization")
    stop = setting(settings, "max_utilization")
    if target is not None and target != UTILIZATION:
        fail("flow utilization %s, target %.2f" % (settings.get("utilization"), UTILIZATION))
    if grade not in UTILIZATION_PLACED:
        fail("no placed utilization band for grade %s" % grade)
        return
    low, high = UTILIZATION_PLACED[grade]
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + ROW_HEIGHT]
    cells = 0.0
    keepout = 0.0
    for name, item in design["components"].items():
        macro = macros.get(item["master"])
        if macro is None:
            fail("no LEF for %s" % item["master"])
            continue
        if macro.get("class") == "BLOCK":
            b = box(design, macros, name)
            halo = item["halo"] or [0, 0, 0, 0]
            keepout += (b[2] - b[0] + halo[0] + halo[2]) * (b[3] - b[1] + halo[1] + halo[3])
        elif not re.match(r"sg13g2_(fill|decap)", item["master"]):
            cells += macro["size"][0] * macro["size"][1]
    area = (core[2] - core[0]) * (core[3] - core[1]) - keepout
    utilization = cells / area
    print("utilization: placed %.1f%% (cells %.0f um2 over %.0f um2), accepted %.0f%% to %.0f%%, flow target %.0f%%, "
          "floorplan limit %s%%" % (100 * utilization, cells, area, 100 * low, 100 * high, 100 * UTILIZATION,
                                   "%.0f" % (100 * stop) if stop is not None else "none"))
    if grade and utilization < UTILIZATION:
        print("utilization: the %s MHz grade keeps the 135 MHz grade's outline with fewer cells, "
              "so it lies %.1f points below the target by intent" % (grade, 100 * (UTILIZATION - utilization)))
    if not low <= utilization <= high:
        fail("placed utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))


def check_macros(level, design, macros):
    blocks = [n for n, c in design["components"].items() if macros.get(c["master"], {}).get("class") == "BLOCK"]
    hard = [b["rect"] for b in design["blockages"] if not b["partial"]]
    for name in blocks:
        item = design["components"][name]
        if not item["halo"] or min(item["halo"]) <= 0:
            fail("%s has no halo on every side" % name)
        b = box(design, macros, name)
        if not any(r[0] <= b[0] and r[1] <= b[1] and r[2] >= b[2] and r[3] >= b[3] for r in hard):
            fail("%s has no placement blockage over it" % name)
        if not macros[item["master"]]["pins"]:
            continue
        edge = pin_edge(macros[item["master"]], item["orient"])
        if edge is None:
            continue
        if level == "rxquad" and item["orient"] not in ("E", "W", "FE", "FW"):
            fail("%s is not turned upright (%s)" % (name, item["orient"]))
        # the pin edge faces the cells that the macro's pins connect to
        xs, ys = [], []
        for terms in design["nets"].values():
            if len(terms) > 50 or not any(inst == name for inst, _ in terms):
                continue
            for inst, _ in terms:
                other = design["components"].get(inst)
                if inst != name and other and "xy" in other:
                    xs.append(other["xy"][0])
                    ys.append(other["xy"][1])
        if not xs:
            fail("%s connects to no placed cell" % name)
            continue
        dx = sum(xs) / len(xs) - (b[0] + b[2]) / 2
        dy = sum(ys) / len(ys) - (b[1] + b[3]) / 2
        toward = ("E" if dx > 0 else "W") if edge in "EW" else ("N" if dy > 0 else "S")
        if edge != toward:
            fail("%s faces its pins %s, away from its logic" % (name, edge))
        if level == "rxquad" and not any(b_["partial"] and (abs(b_["rect"][0] - b[2]) < 20 or abs(b_["rect"][2] - b[0]) < 20)
                                         for b_ in design["blockages"]):
            fail("%s has no room kept for hold buffers along its pin edge" % name)
    if level == "calcorr":
        parts = sorted((box(design, macros, n) for n in blocks if design["components"][n]["master"] == "rxquad"))
        for left, right in zip(parts, parts[1:]):
            if right[0] - left[2] > MAX_CHANNEL_UM:
                fail("channel of %.1f um between partitions" % (right[0] - left[2]))


def receiver_span(level, design, macros, receiver):
    if level == "rxquad":
        core_x0 = min(r[0] for r in design["rows"])
        core_x1 = max(r[2] for r in design["rows"])
        width = (core_x1 - core_x0) / RECEIVERS_PER_PARTITION
        return core_x0 + receiver * width, core_x0 + (receiver + 1) * width
    partitions = sorted(box(design, macros, n) for n, c in design["components"].items() if c["master"] == "rxquad")
    b = partitions[receiver // RECEIVERS_PER_PARTITION]
    width = (b[2] - b[0]) / RECEIVERS_PER_PARTITION
    slot = receiver % RECEIVERS_PER_PARTITION
    return b[0] + slot * width, b[0] + (slot + 1) * width


def check_pins(level, design, macros, settings):
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    top_layer = LAYERS.index(TOP_SIGNAL_LAYER[level])
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        rule = next((r for r in PIN_RULES[level] if any(fnmatchcase(name, p) for p in r[0].split())), None)
        if rule is None:
            fail("port %s has no rule" % name)
            continue
        if "xy" not in pin:
            fail("port %s is not placed" % name)
            continue
        side = side_of(pin["xy"], die)
        if side != rule[1]:
            fail("port %s on the %s edge, not %s" % (name, side, rule[1]))
        if LAYERS.index(pin["layer"]) > top_layer:
            fail("port %s on %s" % (name, pin["layer"]))
        if rule[2] == "centre" and abs(pin["xy"][0] - centre) > CENTRE_SHARE * (die[2] - die[0]):
            fail("port %s at x %.1f, away from the centre %.1f" % (name, pin["xy"][0], centre))
        if rule[2] == "receiver":
            base, bit = re.match(r"(\w+)\[(\d+)\]", name).groups()
            x0, x1 = receiver_span(level, design, macros, int(bit) // BITS_PER_RECEIVER[base])
            if not x0 <= pin["xy"][0] <= x1:
                fail("port %s at x %.1f, outside its receiver %.1f to %.1f" % (name, pin["xy"][0], x0, x1))
    if settings.get("max_signal_layer", TOP_SIGNAL_LAYER[level]) != TOP_SIGNAL_LAYER[level]:
        fail("flow routes signals up to %s" % settings.get("max_signal_layer"))
    for layer in design["net_layers"]:
        if LAYERS.index(layer) > top_layer:
            fail("signal wiring on %s" % layer)
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(TOP_SUPPLY_LAYER[level]):
            fail("supply wiring on %s" % layer)


def check_scan(design, settings):
    if int(settings.get("scan_chains", 0)) != SCAN_CHAINS:
        fail("flow makes %s scan chains" % settings.get("scan_chains"))
    terms = design["nets"]
    net_of = {term: net for net, items in terms.items() for term in items}
    masters = {name: item["master"] for name, item in design["components"].items()}

    def kind(master):
        return master[len("sg13g2_"):master.rfind("_")]

    # the next scan input on a net, through buffers and inverters that repair
    # may have added
    def next_step(net, chain, depth=0, inverted=0):
        found = []
        for inst, pin in terms.get(net, []):
            if inst == "PIN":
                if pin == "scan_out[%d]" % chain:
                    found.append((inst, pin, inverted))
            elif pin == "SCD" or pin == "scan_in[%d]" % chain or (pin, masters[inst]) == ("D", "sg13g2_dllrq_1"):
                found.append((inst, pin, inverted))
            elif pin == "A" and kind(masters[inst]) in PASS_THROUGH and depth < 30:
                out = net_of.get((inst, PASS_THROUGH[kind(masters[inst])]))
                found.extend(next_step(out, chain, depth + 1, inverted ^ (kind(masters[inst]) == "inv")))
            elif pin in ("A", "B") and kind(masters[inst]) == "and2" and depth < 30:
                other = net_of.get((inst, "B" if pin == "A" else "A"))
                if from_port(other, SCAN_MODE_PORT):
                    found.extend(next_step(net_of.get((inst, "X")), chain, depth + 1, inverted))
        return found

    # whether a net is the port's, through buffers and an even number of
    # inverters (repair may drive a wide net through a pair of them)
    def from_port(net, port, depth=0, inverted=0):
        for inst, pin in terms.get(net, []):
            if inst == "PIN":
                if pin == port:
                    return inverted == 0
            elif pin == PASS_THROUGH.get(kind(masters[inst])) and depth < 30:
                return from_port(net_of.get((inst, "A")), port, depth + 1, inverted ^ (kind(masters[inst]) == "inv"))
        return False

    scan_flops = {n for n, m in masters.items() if m.startswith("sg13g2_sdf")}
    seen = set()
    complete = 0
    inverting = 0
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        inversions = 0
        for _ in range(len(masters) + 1):
            steps = next_step(net, chain) if net else []
            if len(steps) != 1:
                break
            inst, pin, inverted = steps[0]
            inversions += inverted
            if inst == "PIN":
                complete += 1
                inverting += inversions % 2
                break
            if pin == "SCD":
                seen.add(inst)
            out = {"SCD": "Q", "D": "Q"}.get(pin, pin.replace("scan_in", "scan_out"))
            net = net_of.get((inst, out))
    print("scan: %d of %d chains complete, %d of %d scan flops on them, %d chains invert" % (
        complete, SCAN_CHAINS, len(seen), len(scan_flops), inverting))
    if complete != SCAN_CHAINS:
        fail("%d complete scan chains" % complete)
    if seen != scan_flops:
        fail("%d scan flops on no chain" % len(scan_flops - seen))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PIN_RULES))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-only", action="store_true",
                        help="trace the scan chains alone, as on a routed layout")
    args = parser.parse_args()

    grade = os.environ.get("GRADE", "")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")] + args.lef
    if args.level != PARTITION:
        lefs.append(os.path.join(os.environ.get("BUILD_ROOT", "build"), PARTITION, "views", PARTITION + ".lef"))
    try:
        macros = read_lef_macros(lefs)
        settings = read_settings(args.level, grade)
        design = read_def(args.def_file)
    except OSError as error:
        print("FAIL: cannot read %s: %s" % (error.filename, error.strerror))
        print("%s: FAIL (cannot run)" % args.level)
        return 1
    except ValueError as error:
        print("FAIL: %s" % error)
        print("%s: FAIL (cannot run)" % args.level)
        return 1

    if not args.scan_only:
        check_outline(args.level, design, macros, settings)
        if args.level == PARTITION:
            check_utilization(design, macros, settings, grade)
        check_macros(args.level, design, macros)
        check_pins(args.level, design, macros, settings)
    check_scan(design, settings)
    print("%s: %s" % (args.level, "FAIL (%d)" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

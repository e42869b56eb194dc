#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

SETUP = "flow/gauze_pdc/setup.tcl"
KIT_LEF = "platforms/asap7/lef"

LINE_MACRO = "fakeram7_256x256"
GRID_MACRO = "fakeram_256x64"
MASK_MACRO = "fakeram7_128x64"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
SCAN_FLOP_AREA = 0.3645
FLOP_AREA = 0.2916

# Chains by clock, in port order
CHAIN_CLOCKS = ["clk_pix"] * 7 + ["clk_ctl"]

TOLERANCE = 0.01


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def statements(path, section):
    """Yields the statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words
            words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [],
              "special_layers": set()}
    units = 1000.0
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = [value / units for value in numbers[:4]]
        elif words[:1] == ["ROW"]:
            design["rows"].append((float(words[3]) / units, float(words[4]) / units,
                                   int(words[7]), int(words[9]), float(words[11]) / units))
        elif words[:1] == ["COMPONENTS"]:
            break

    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        design["components"][name] = (master, place)

    for words in statements(path, "PINS"):
        pin = {"name": words[1], "layers": [], "place": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
        design["pins"][pin["name"]] = pin

    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            numbers = [float(word) / units for word in words[at:] if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(("SOFT" in words, numbers[:4]))

    for words in statements(path, "NETS"):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][words[1]] = connections

    for words in statements(path, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])

    design["units"] = units
    return design


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            chains.append({"index": int(words[1]), "clock": words[3], "length": int(words[5]),
                           "in": words[7], "out": words[9], "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(words[0])
    return chains


# Synthesized area with every flop counted as the scan flop it becomes
def read_synth_area(path):
    columns = []
    for line in open(path):
        words = line.split()
        if words[:2] == ["instance", "module"]:
            columns = words[2:]
        elif words[:1] == ["total"] and columns:
            total = dict(zip(columns, words[1:]))
            return float(total["area_um2"]) + int(total["flops"]) * (SCAN_FLOP_AREA - FLOP_AREA)
    return None


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def component_box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    boxes = []
    for x, y, count_x, count_y, step in design["rows"]:
        boxes.append((x, y, x + count_x * step, y + 0.27 * count_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A group whose key stands in the open-item list is reported as a listed
# miss and does not fail the check
class Report:
    def __init__(self, listed=()):
        self.faults = 0
        self.misses = 0
        self.listed = set(listed)

    def check(self, group, passed, text):
        if passed:
            verdict = "pass"
        elif group in self.listed:
            verdict = "MISS"
            self.misses += 1
        else:
            verdict = "FAIL"
            self.faults += 1
        print(f"{verdict}  {group:<12} {text}")


def check_outline(report, design, sizes, settings, synth_area):
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    aspect = float(settings.get("aspect", "0"))
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check("die", abs(die_width / die_height - aspect) <= 0.001 * aspect,
                 f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f} against {aspect}")
    report.check("outline", abs(width / height - aspect) <= 0.02 * aspect,
                 f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} against {aspect}")

    utilization = float(settings.get("utilization", "0"))
    report.check("outline", utilization == 0.54, f"starting utilization setting {utilization}")
    if synth_area is None:
        report.check("outline", False, "no total area in the synthesis cell report")
    else:
        start = synth_area / core_area
        report.check("outline", abs(start - utilization) <= 0.02,
                     f"starting utilization {100 * start:.1f}% from {synth_area:.0f} um2 synthesized")

    placed = 0.0
    missing = set()
    for master, place in design["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        placed += sizes[master][0] * sizes[master][1]
    report.check("outline", not missing, f"every master has a size ({len(missing)} without)")
    report.check("outline", placed / core_area <= 0.75,
                 f"placed utilization {100 * placed / core_area:.1f}% (at most 75%)")
    return core


def check_macros(report, design, sizes, settings, core):
    by_master = {}
    for name, (master, place) in design["components"].items():
        if master in (LINE_MACRO, GRID_MACRO, MASK_MACRO):
            by_master.setdefault(master, []).append((name, place))

    line = sorted(by_master.get(LINE_MACRO, []), key=lambda item: item[1][0] if item[1] else 0)
    report.check("macros", len(line) == 6, f"{len(line)} line-buffer macros (6)")
    if len(line) != 6 or any(place is None for _, place in line):
        report.check("macros", False, "line-buffer macros not all placed")
        return []

    boxes = [component_box(place, sizes[LINE_MACRO]) for _, place in line]
    orients = [place[2] for _, place in line]
    report.check("macros", orients == ["FN", "N"] * 3,
                 f"line-buffer orientations west to east {' '.join(orients)} (FN N FN N FN N)")
    report.check("macros", all(abs(box[3] - core[3]) <= TOLERANCE for box in boxes),
                 "line-buffer macros flush with the north core edge")

    channel = float(settings.get("pin_channel", "0"))
    channels = []
    for pair in range(3):
        first, second = boxes[2 * pair], boxes[2 * pair + 1]
        gap = second[0] - first[2]
        channels.append((first[2], first[1], second[0], first[3]))
        report.check("macros", abs(gap - channel) <= 0.5,
                     f"pair {pair} pin channel {gap:.2f} um ({channel})")
    for pair in range(2):
        gap = boxes[2 * pair + 2][0] - boxes[2 * pair + 1][2]
        report.check("macros", abs(gap) <= TOLERANCE, f"pairs {pair} and {pair + 1} abut ({gap:.3f} um)")
    west = boxes[0][0] - core[0]
    east = core[2] - boxes[-1][2]
    report.check("macros", abs(west - east) <= 1.0, f"row centred ({west:.2f} and {east:.2f} um to the core edges)")

    # Table macros, mask to the west, both with pins facing east
    middle = (core[0] + core[2]) / 2
    strip = float(settings.get("pin_strip", "0"))
    tables = []
    for master in (MASK_MACRO, GRID_MACRO):
        entries = by_master.get(master, [])
        if len(entries) != 1 or entries[0][1] is None:
            report.check("macros", False, f"one placed {master}")
            return channels
        name, place = entries[0]
        box = component_box(place, sizes[master])
        tables.append(box)
        report.check("macros", place[2] == "FN", f"{name} orientation {place[2]} (FN)")
        report.check("macros", abs(box[1] - core[1]) <= TOLERANCE, f"{name} flush with the south core edge")
        channels.append((box[2], box[1], box[2] + strip, box[3]))
    gap = tables[1][0] - tables[0][2]
    report.check("macros", abs(gap - strip) <= TOLERANCE, f"mask west of grid with a {gap:.2f} um pin strip ({strip})")
    centre = (tables[0][0] + tables[1][2] + strip) / 2
    report.check("macros", abs(centre - middle) <= 0.05 * (core[2] - core[0]),
                 f"table macros at the middle ({centre - middle:+.1f} um)")
    return channels


def check_keepouts(report, design, sizes, settings, channels):
    halo = float(settings.get("macro_halo", "0"))
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    for index, channel in enumerate(channels):
        covered = any(box[0] <= channel[0] + TOLERANCE and box[2] >= channel[2] - TOLERANCE and
                      box[1] <= channel[1] + TOLERANCE and box[3] >= channel[3] - TOLERANCE for box in soft)
        report.check("keep-outs", covered, f"soft placement blockage over pin channel or strip {index}")

    macros = []
    cells = []
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes:
            continue
        box = component_box(place, sizes[master])
        if master.startswith("fakeram"):
            macros.append((box[0] - halo + TOLERANCE, box[1] - halo + TOLERANCE,
                           box[2] + halo - TOLERANCE, box[3] + halo - TOLERANCE))
        else:
            cells.append((name, box))
    intruders = [name for name, box in cells if any(overlaps(box, macro) for macro in macros)]
    report.check("keep-outs", not intruders,
                 f"no cell inside a {halo} um macro halo ({len(intruders)} inside"
                 + (f", first {intruders[0]})" if intruders else ")"))
    unplaced = [name for name, (master, place) in design["components"].items() if place is None]
    report.check("keep-outs", not unplaced, f"every component placed ({len(unplaced)} not)")


def check_pins(report, design):
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            sides[name] = "none"
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distances, key=distances.get)

    def expect(pattern, side, text):
        names = [name for name in design["pins"] if re.fullmatch(pattern, name)]
        wrong = [name for name in names if sides[name] != side]
        report.check("pins", names and not wrong,
                     f"{text}: {len(names) - len(wrong)} of {len(names)} on the {side} edge"
                     + (f", {len(wrong)} elsewhere (first {wrong[0]})" if wrong else ""))

    expect(r"s_axis_.*", "west", "stream in")
    expect(r"m_axis_.*", "east", "stream out")
    expect(r"s_axil_.*", "south", "control")
    expect(r"scan_.*", "south", "scan")

    width = die[2] - die[0]
    corner = [name for name in ("clk_pix", "clk_ctl", "rst_pix_n", "rst_ctl_n")
              if name not in design["pins"] or design["pins"][name]["place"] is None
              or design["pins"][name]["place"][0] - die[0] > 10 or design["pins"][name]["place"][1] - die[1] > 10]
    report.check("pins", not corner, "clocks and resets within 10 um of the southwest corner"
                 + (f" ({' '.join(corner)} not)" if corner else ""))
    scan_far = [name for name in design["pins"] if name.startswith("scan_")
                and design["pins"][name]["place"][0] - die[0] > 0.15 * width]
    report.check("pins", not scan_far, "scan ports at the west end of the south edge")
    control_east = [name for name in design["pins"] if name.startswith("s_axil_")
                    and design["pins"][name]["place"][0] > (die[0] + die[2]) / 2]
    report.check("pins", not control_east, "control port west of the middle")


def check_chains(report, design, chains):
    report.check("chains", [chain["clock"] for chain in chains] == CHAIN_CLOCKS,
                 f"{len(chains)} chains, clocks {' '.join(chain['clock'] for chain in chains)}")
    flops = {name for name, (master, _) in design["components"].items() if master == SCAN_FLOP}
    plain = [name for name, (master, _) in design["components"].items()
             if master.startswith("DFF") or master.startswith("ASYNC")]
    report.check("chains", not plain, f"no flop without scan ({len(plain)})")

    listed = [flop for chain in chains for flop in chain["flops"]]
    report.check("chains", len(listed) == len(set(listed)), "no flop in two chains")
    report.check("chains", set(listed) == flops,
                 f"{len(set(listed) & flops)} of {len(flops)} scan flops on a chain"
                 + (f", {len(set(listed) - flops)} listed that are not in the design" if set(listed) - flops else ""))

    for clock in sorted(set(CHAIN_CLOCKS)):
        lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == clock]
        if lengths:
            report.check("chains", max(lengths) - min(lengths) <= 1,
                         f"{clock} chains balanced ({min(lengths)} to {max(lengths)} flops)")

    # Connectivity, taken from the DEF nets. Repair may put buffers into a
    # chain, so each link is followed back through single-input cells.
    net_of = {}
    nets = design["nets"]
    for net, connections in nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}

    def source(net):
        for _ in range(64):
            drivers = [(owner, pin) for owner, pin in nets.get(net, [])
                       if pin == "Y" and masters.get(owner, "").startswith(("BUF", "INV", "HB"))]
            if len(drivers) != 1:
                return net
            upstream = net_of.get((drivers[0][0], "A"))
            if upstream is None:
                return net
            net = upstream
        return net

    for chain in chains:
        broken = []
        previous = net_of.get(("PIN", chain["in"]))
        for flop in chain["flops"]:
            link = net_of.get((flop, "SI"))
            if previous is None or link is None or source(link) != previous:
                broken.append(flop)
            previous = net_of.get((flop, "QN"))
        link = net_of.get(("PIN", chain["out"]))
        if previous is None or link is None or source(link) != previous:
            broken.append(chain["out"])
        report.check("chains", not broken and len(chain["flops"]) == chain["length"],
                     f"chain {chain['index']} connected from {chain['in']} to {chain['out']}"
                     + (f", {len(broken)} breaks (first at {broken[0]})" if broken else ""))


def check_layers(report, design, settings):
    layers = settings.get("signal_layers", "").split()
    report.check("layers", layers == ["M2", "M7"], f"signal layers {' '.join(layers)} (M2 M7)")
    allowed = {f"M{index}" for index in range(2, 8)}
    signal_pins = [pin for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    wrong = [pin["name"] for pin in signal_pins if not set(pin["layers"]) <= allowed or not pin["layers"]]
    report.check("layers", not wrong, f"signal pins on M2 to M7 ({len(wrong)} elsewhere)")
    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check("layers", supply and all(set(pin["layers"]) == {"M9"} for pin in supply),
                 f"supply pins on M9 ({len(supply)} pins)")
    above = {layer for layer in design["special_layers"] if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > 9}
    report.check("layers", not above, "no supply wire above M9")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synth-cells", required=True)
    parser.add_argument("--setup", default=SETUP)
    parser.add_argument("--pending", help="open-item list; its keys without a colon name listed misses")
    arguments = parser.parse_args()

    for path in (arguments.def_path, arguments.chains, arguments.synth_cells, arguments.setup):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  missing input {path}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FAIL  FLOW_HOME is not set, so the kit LEF cannot be read")

    settings = read_settings(arguments.setup)
    sizes = read_sizes(os.path.join(flow_home, KIT_LEF))
    design = read_def(arguments.def_path)
    if "die" not in design or not design["rows"]:
        sys.exit(f"FAIL  {arguments.def_path} has no die area or no rows")

    listed = []
    if arguments.pending:
        if not os.path.isfile(arguments.pending):
            sys.exit(f"FAIL  missing input {arguments.pending}")
        with open(arguments.pending) as handle:
            keys = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        listed = [key for key in keys if ":" not in key]
    report = Report(listed)
    core = check_outline(report, design, sizes, settings, read_synth_area(arguments.synth_cells))
    channels = check_macros(report, design, sizes, settings, core)
    check_keepouts(report, design, sizes, settings, channels)
    check_pins(report, design)
    check_chains(report, design, read_chains(arguments.chains))
    check_layers(report, design, settings)

    if report.faults:
        print(f"{report.faults} floorplan faults")
        sys.exit(1)
    if report.misses:
        print(f"floorplan and scan targets met but for {report.misses} listed miss in signoff/pending")
        return
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()

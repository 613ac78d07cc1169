#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

UTILIZATION = 0.62
ASPECT = 1.3
# die of the frozen netlist, fixed at RTL freeze, in um
FROZEN_DIE = (1767.84, 2298.24)
CHANNEL_MIN = 70.0
CHAINS_PER_LANE = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
WEST_ORDER = [
    ("smp_valid", 1), ("smp_i", 12), ("smp_q", 12), ("tag_start", 1), ("tag_end", 1),
    ("tag_sid", 6), ("tag_mod", 3), ("sym_valid", 1), ("sym_end", 1), ("sym_soft_i", 10),
    ("sym_soft_q", 10), ("sym_hard", 6),
]
MACRO = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_store\.g_bank\[(\d+)\]\.u_sram\.u_macro$")


def read_settings(path):
    names = ["utilization", "aspect", "channel_min", "macro_keepout", "signal_layers",
             "clock_layers", "chains_per_lane", "strap_layer", "lefs", "west_pin_layer",
             "north_pin_layer", "macro_cell", "site"]
    script = "source {%s}\n" % path + "".join('puts "%s=[set %s]"\n' % (name, name) for name in names)
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "")
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=env).stdout
    return dict(line.split("=", 1) for line in text.splitlines() if "=" in line)


def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def statements(path, section):
    """Yields the statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    for line in open(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "text_layers": set()}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design["rows"].append((x, y, x + count * step))
        elif "TopMetal2" in words and words[0] != "TRACKS":
            design["text_layers"].add("TopMetal2")
        elif words[0] == "COMPONENTS":
            break
    for words in statements(path, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    for words in statements(path, "PINS"):
        pin = {"name": unescape(words[1]), "layers": [], "place": None, "use": "SIGNAL", "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
        design["pins"][pin["name"]] = pin
    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" in words:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(tuple(numbers[:4]))
    for words in statements(path, "NETS"):
        name = unescape(words[1])
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = pins
    for words in statements(path, "SPECIALNETS"):
        if "TopMetal2" in words:
            design["text_layers"].add("TopMetal2")
    return design


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            self.failed += 1


def cell_area(design, cells):
    area = 0.0
    for component in design["components"].values():
        width, height = cells[component["master"]]["size"]
        area += width * height
    return area


def west_pins(lanes):
    pins = []
    for lane in range(lanes):
        for bus, width in WEST_ORDER:
            pins.extend("%s[%d]" % (bus, lane * width + bit) for bit in range(width))
    return pins


def perturb(design):
    """Breaks a copy of the layout in four ways that the check must catch."""
    macros = sorted(name for name in design["components"] if MACRO.match(name))
    x, y, orient = design["components"][macros[0]]["place"]
    design["components"][macros[0]]["place"] = (x, y, "FS" if orient == "N" else "N")
    first, second = west_pins(1)[0], west_pins(1)[1]
    design["pins"][first]["place"], design["pins"][second]["place"] = \
        design["pins"][second]["place"], design["pins"][first]["place"]
    left, bottom, right, top = design["die"]
    design["die"] = (left, bottom, right, top * 1.1)
    for name, pins in design["nets"].items():
        if any(pin == "SCD" for _, pin in pins):
            design["nets"][name] = [item for item in pins if item[1] != "SCD"]
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF of the scan netlist in its floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--perturb", action="store_true", help="break a copy of the layout first")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    cells = read_lef(settings["lefs"].split())
    start = read_def(args.start)
    placed = read_def(args.placed)
    if args.perturb:
        perturb(placed)
    dbu = placed["dbu"]
    lanes = sum(1 for name in placed["pins"] if name.startswith("smp_valid["))

    # settings
    check.item("settings utilization", abs(float(settings["utilization"]) - UTILIZATION) < 1e-6,
               settings["utilization"])
    check.item("settings aspect", abs(float(settings["aspect"]) - ASPECT) < 1e-6, settings["aspect"])
    check.item("settings channel", float(settings["channel_min"]) >= CHANNEL_MIN, "at least %s um" % settings["channel_min"])
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.item("settings " + key, low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, settings[key])
    for key in ("west_pin_layer", "north_pin_layer"):
        check.item("settings " + key, settings[key] in SIGNAL_LAYERS, settings[key])
    check.item("settings supply layer", settings["strap_layer"] == SUPPLY_LAYER, settings["strap_layer"])
    check.item("settings chains", int(settings["chains_per_lane"]) == CHAINS_PER_LANE,
               "%s a lane" % settings["chains_per_lane"])

    # starting utilization
    rows = start["rows"]
    row_height = cells[settings["site"]]["size"][1]
    core = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[2] for row in rows) / dbu, max(row[1] for row in rows) / dbu + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area(start, cells) / core_area
    check.item("starting utilization", abs(utilization - UTILIZATION) <= 0.01,
               "%.2f%% of a %.1f x %.1f um core" % (100 * utilization, core[2] - core[0], core[3] - core[1]))

    # outline
    left, bottom, right, top = [value / dbu for value in placed["die"]]
    aspect = (top - bottom) / (right - left)
    check.item("frozen outline", abs(right - left - FROZEN_DIE[0]) < 1e-3 and abs(top - bottom - FROZEN_DIE[1]) < 1e-3,
               "%.2f x %.2f um, fixed at %.2f x %.2f um" % (right - left, top - bottom, *FROZEN_DIE))
    check.item("die aspect", abs(aspect - ASPECT) <= 0.01 * ASPECT,
               "%.1f x %.1f um, %.3f" % (right - left, top - bottom, aspect))

    # macro column
    macro_width, macro_height = cells[settings["macro_cell"]]["size"]
    keepout = float(settings["macro_keepout"])
    macros = {}
    for name, component in placed["components"].items():
        match = MACRO.match(name)
        if match:
            x, y, orient = component["place"]
            macros[(int(match.group(1)), int(match.group(2)))] = (x / dbu, y / dbu, orient)
    check.item("macro count", len(macros) == 4 * lanes, "%d macros for %d lanes" % (len(macros), lanes))
    wrong = ["lane %d bank %d %s" % (lane, bank, place[2]) for (lane, bank), place in sorted(macros.items())
             if place[2] != ("N" if bank % 2 == 0 else "FS")]
    check.item("macro orientation", not wrong, "upper R0, lower MX" if not wrong else ", ".join(wrong))
    columns = sorted({round(place[0], 3) for place in macros.values()})
    east = columns[-1] + macro_width if columns else 0
    check.item("macro column", len(columns) == 1 and core[2] - 0.5 <= east <= core[2] + 1e-6,
               "west edges at %s um, east edge %.2f um, core edge %.2f um" % (columns, east, core[2]))
    order = [key for key, place in sorted(macros.items(), key=lambda item: -item[1][1])]
    check.item("macro order", order == sorted(macros), "lane 0 at the north, banks 0 to 3 in each lane")
    # The pairs fill the column, so that each channel takes all the height that the macros leave:
    # the column's end macros lie within a row of the core's edges, and neighbouring pairs stand
    # back to back, each within a row of the slot edge between them. At four lanes a channel is
    # 70 to 80 um, and at two lanes 200 to 450 um.
    channels = []
    loose = []
    stack = []
    for lane in range(lanes):
        for upper in (0, 2):
            if (lane, upper) not in macros or (lane, upper + 1) not in macros:
                continue
            bottom_of_upper = macros[(lane, upper)][1]
            top_of_lower = macros[(lane, upper + 1)][1] + macro_height
            channels.append(bottom_of_upper - top_of_lower)
            stack.append((bottom_of_upper + macro_height, top_of_lower - macro_height, "lane %d pair %d" % (lane, upper // 2)))
    for index, (top, bottom, name) in enumerate(stack):
        above, upper_gap = (core[3], 1) if index == 0 else (stack[index - 1][1], 2)
        below, lower_gap = (core[1], 1) if index == len(stack) - 1 else (stack[index + 1][0], 2)
        if above - top >= upper_gap * row_height or bottom - below >= lower_gap * row_height:
            loose.append(name)
    check.item("channel width", channels and min(channels) >= CHANNEL_MIN,
               "%.2f to %.2f um" % (min(channels), max(channels)) if channels else "no pairs")
    check.item("pairs fill the column", channels and not loose,
               "each pair within a row of its neighbours and the core's edges" if not loose else "not filled: " + ", ".join(loose))

    # keep-outs
    guarded = [(x - keepout, y - keepout, x + macro_width + keepout, y + macro_height + keepout)
               for x, y, _ in macros.values()]
    intruders = []
    for name, component in placed["components"].items():
        if component["place"] is None or MACRO.match(name):
            continue
        x, y = component["place"][0] / dbu, component["place"][1] / dbu
        width, height = cells[component["master"]]["size"]
        if any(x < right - 1e-6 and x + width > left + 1e-6 and y < top - 1e-6 and y + height > low + 1e-6
               for left, low, right, top in guarded):
            intruders.append(name)
    check.item("keep-out", not intruders,
               "no cell within %.2f um of a macro" % keepout
               if not intruders else "%d cells, such as %s" % (len(intruders), intruders[0]))
    check.item("keep-out blockages", len(placed["blockages"]) >= len(macros),
               "%d placement blockages for %d macros" % (len(placed["blockages"]), len(macros)))

    # pins
    west = west_pins(lanes)
    missing = [name for name in west if placed["pins"].get(name, {}).get("place") is None]
    off_edge = [name for name in west if name not in missing and placed["pins"][name]["place"][0] / dbu > left + 1.0]
    check.item("west pins on the west edge", not missing and not off_edge,
               "%d pins" % len(west) if not (missing or off_edge) else "out of place: %s" % (missing + off_edge)[:5])
    heights = [placed["pins"][name]["place"][1] for name in west if name not in missing]
    ordered = all(a > b for a, b in zip(heights, heights[1:]))
    check.item("west pin order", ordered and not missing,
               "lane 0 at the north, inputs then outputs, least significant bit first")
    north = [name for name, pin in placed["pins"].items() if pin["use"] == "SIGNAL" and name not in west]
    off_north = [name for name in north if placed["pins"][name]["place"] is None
                 or placed["pins"][name]["place"][1] / dbu < top - 1.0]
    check.item("north pins on the north edge", not off_north,
               "%d pins" % len(north) if not off_north else "out of place: %s" % off_north[:5])
    if "clk" in placed["pins"] and placed["pins"]["clk"]["place"]:
        column_left = (columns[0] if columns else core[2]) - keepout
        middle = (core[0] + column_left) / 2
        clk_x = placed["pins"]["clk"]["place"][0] / dbu
        check.item("clk pin", abs(clk_x - middle) <= 0.05 * (column_left - core[0]),
                   "at %.1f um, the logic's middle at %.1f um" % (clk_x, middle))
    signal_layers = {layer for name in west + north for layer in placed["pins"][name]["layers"]}
    check.item("signal pin layers", signal_layers <= set(SIGNAL_LAYERS), ", ".join(sorted(signal_layers)))
    supply_layers = {layer for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    check.item("supply pin layers", supply_layers == {SUPPLY_LAYER}, ", ".join(sorted(supply_layers)) or "none")
    check.item("TopMetal2 free", "TopMetal2" not in placed["text_layers"], "no pin, wire or via on TopMetal2")

    # scan chains
    check_chains(check, placed, cells, lanes)

    print("FAIL" if check.failed else "PASS")
    return 1 if check.failed else 0


def check_chains(check, design, cells, lanes):
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin.startswith("scan_out"):
                    loads.setdefault(net, []).append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"][inst]["master"]
            direction = cells[master]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def master(inst):
        return design["components"][inst]["master"]

    def is_buffer(inst):
        return inst != "PIN" and re.match(r"sg13g2_(buf|inv|dlygate)", master(inst))

    def output_pin(inst):
        return next(pin for pin, direction in cells[master(inst)]["pins"].items() if direction == "OUTPUT")

    def next_stops(net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        found = []
        pending = [net]
        while pending:
            for inst, pin in loads.get(pending.pop(), []):
                if inst == "PIN" or pin == "SCD":
                    found.append((inst, pin))
                elif is_buffer(inst) and (inst, output_pin(inst)) in net_of:
                    pending.append(net_of[(inst, output_pin(inst))])
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            name = master(driver[0])
            if "slgcp" in name:
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", name):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_sdf")}
    chains = 0
    problems = []
    stitched = set()
    count = sum(1 for name in design["pins"] if name.startswith("scan_in["))
    for chain in range(count):
        port = "scan_in[%d]" % chain
        net = design["pins"].get(port, {}).get("net")
        stops = next_stops(net) if net else []
        clocks = set()
        length = 0
        end = None
        while len(stops) == 1 and stops[0][0] != "PIN" and length <= len(scan_flops):
            inst = stops[0][0]
            stitched.add(inst)
            clocks.add(clock_of(inst))
            length += 1
            stops = next_stops(net_of.get((inst, "Q"), ""))
        if len(stops) == 1 and stops[0][0] == "PIN":
            end = stops[0][1]
        if end == "scan_out[%d]" % chain and length > 0 and len(clocks) == 1 and None not in clocks:
            chains += 1
        else:
            problems.append("chain %d: %d flops, clocks %s, ends at %s" % (chain, length, sorted(map(str, clocks)), end))
    expected = CHAINS_PER_LANE * lanes + 1
    check.item("scan chains", chains == expected == count and not problems,
               "%d of %d, each on one clock" % (chains, expected) if not problems else "; ".join(problems[:3]))
    loose = scan_flops - stitched
    check.item("scan flops stitched", not loose,
               "all %d" % len(scan_flops) if not loose else "%d left out, such as %s" % (len(loose), min(loose)))


if __name__ == "__main__":
    sys.exit(main())

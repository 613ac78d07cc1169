import argparse
import csv
import filecmp
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

parser = argparse.ArgumentParser(description="Hold a revision's hand-off views to its routed layout and to each other.")
parser.add_argument("views", help="folder of the views")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-map", required=True, help="the platform's map of LEF layers to GDS layers")
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--timer", help="command line of the timer that times the port paths; none leaves them out")
parser.add_argument("--work", help="folder for the port timing sessions")
parser.add_argument("--jobs", type=int, default=6, help="timing sessions run side by side")
parser.add_argument("--tolerance", type=float, default=0.02, help="largest model-to-layout slack difference, ns")
parser.add_argument("--asynchronous", nargs="*", default=[],
                    help="ports whose bound ignores the clock latency, reported but not compared")
args = parser.parse_args()

VOLTAGES = {"slow": 1.08, "typical": 1.20, "fast": 1.32}
SUPPLIES = {"VDD", "VSS"}
FILLED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]
failures = []


def item(name, good, detail):
    print(f"{'pass' if good else 'FAIL'} {name:30s} {detail}")
    if not good:
        failures.append(name)


def read(path):
    if not os.path.isfile(path):
        item(os.path.basename(path), False, "missing")
        return None
    with open(path) as handle:
        return handle.read()


def expand(names, width):
    if width is None:
        return names
    return [f"{name}[{bit}]" for name in names for bit in range(min(width), max(width) + 1)]


# ports of the delivered netlist's top module, which is a copy of the routed one
netlist = os.path.join(args.views, f"{args.top}.v")
text = read(netlist)
if text is not None:
    item("netlist copy", os.path.isfile(args.netlist) and filecmp.cmp(netlist, args.netlist, shallow=False),
         f"same as {args.netlist}")
ports = {}
buses = []
if text is not None:
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b.*?;(.*?)\bendmodule", text, re.S)
    if module:
        for direction, high, low, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
            width = (int(high), int(low)) if high else None
            buses += [(direction, width, part.strip()) for part in names.split(",")]
            for name in expand([part.strip() for part in names.split(",")], width):
                ports[name] = direction
item("netlist ports", len(ports) > 0, f"{len(ports)} signal ports of {args.top}")

# die of the routed layout
text = read(args.def_file)
die = None
if text is not None:
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units and area:
        scale = int(units.group(1))
        die = ((int(area.group(3)) - int(area.group(1))) / scale, (int(area.group(4)) - int(area.group(2))) / scale)
item("layout die", die is not None, f"{die[0]:.2f} x {die[1]:.2f} um" if die else "no DIEAREA")

# LEF abstract
text = read(os.path.join(args.views, f"{args.top}.lef"))
lef_size = None
lef_pins = {}
if text is not None:
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    item("lef macro", macro is not None and macro.group(1) == args.top,
         macro.group(1) if macro else "no MACRO")
    if macro:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        item("lef size", bool(size and die and abs(float(size.group(1)) - die[0]) < 0.01
                              and abs(float(size.group(2)) - die[1]) < 0.01),
             f"{size.group(1)} x {size.group(2)} um" if size else "no SIZE")
        pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", macro.group(2), re.S | re.M))
        signal = {name: direction.lower() for name, direction in pins.items() if name not in SUPPLIES}
        item("lef pins", set(signal) == set(ports) and SUPPLIES <= set(pins),
             f"{len(signal)} signal pins and {len(SUPPLIES & set(pins))} supplies"
             + ("" if set(signal) == set(ports) else
                f", differ from the netlist at {sorted(set(signal) ^ set(ports))[:4]}"))
        wrong = [name for name in signal if name in ports and signal[name] != ports[name]]
        item("lef pin directions", not wrong, f"{len(wrong)} differ from the netlist" + (f": {wrong[:4]}" if wrong else ""))
        if size:
            lef_size = (float(size.group(1)), float(size.group(2)))
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
            layer = None
            for keyword, value in re.findall(r"\b(LAYER|RECT)\s+([^;]+);", pin.group(2)):
                if keyword == "LAYER":
                    layer = value.split()[0]
                else:
                    box = tuple(round(float(number) * 1000) for number in value.split())
                    lef_pins.setdefault(pin.group(1), set()).add((layer, box))

# filled layout against the abstract: outline, pin shapes and labels, fill, and nothing on the
# chip's own layers
layers = {}
if os.path.isfile(args.layer_map):
    with open(args.layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                layers[(fields[0], fields[1])] = (int(fields[2]), int(fields[3]))
item("layer map", bool(layers), args.layer_map)
path = os.path.join(args.views, f"{args.top}.gds")
top = None
if not os.path.isfile(path):
    item("gds", False, "missing")
elif layers and lef_size:
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    item("gds top cell", tops == [args.top], ", ".join(tops))
    top = layout.cell(args.top)
if top is not None:
    # LEF coordinates in nm
    scale = round(1e-3 / layout.dbu)
    outline = db.Box(0, 0, round(lef_size[0] * 1000) * scale, round(lef_size[1] * 1000) * scale)
    boundary = [shape.bbox() for shape in top.shapes(layout.layer(*layers[("DIEAREA", "ALL")])).each()]
    item("gds outline", boundary == [outline] and top.bbox().inside(outline),
         f"boundary {', '.join(str(box) for box in boundary) or 'none'}, extent {top.bbox()}")

    pin_layers = sorted({layer for rects in lef_pins.values() for layer, _ in rects})
    shapes = set()
    for layer in pin_layers:
        for shape in top.shapes(layout.layer(*layers[(layer, "PIN,LEFPIN")])).each():
            box = shape.bbox()
            shapes.add((layer, (box.left // scale, box.bottom // scale, box.right // scale, box.top // scale)))
    wanted = {rect for rects in lef_pins.values() for rect in rects}
    item("gds pin shapes", shapes == wanted, f"{len(shapes)} on {', '.join(pin_layers)}, {len(wanted)} in the abstract"
         + ("" if shapes == wanted else f", {len(wanted - shapes)} missing, {len(shapes - wanted)} not in the abstract"))

    # every label inside a shape of its own pin, and every pin labelled
    misplaced = []
    labelled = set()
    for layer in pin_layers:
        for shape in top.shapes(layout.layer(*layers[("NAME", f"{layer}/PIN")])).each():
            if not shape.is_text():
                continue
            x, y = shape.text_pos.x // scale, shape.text_pos.y // scale
            if any(pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for pin_layer, box in lef_pins.get(shape.text_string, ())):
                labelled.add(shape.text_string)
            else:
                misplaced.append(shape.text_string)
    unlabelled = sorted(set(lef_pins) - labelled)
    item("gds pin labels", not misplaced and not unlabelled,
         f"{len(labelled)} of {len(lef_pins)} pins labelled inside their shapes"
         + (f", outside: {misplaced[:4]}" if misplaced else "") + (f", none: {unlabelled[:4]}" if unlabelled else ""))

    empty = [layer for layer in FILLED if top.shapes(layout.layer(*layers[(layer, "FILL")])).is_empty()]
    item("gds fill", not empty, f"on {', '.join(layer for layer in FILLED if layer not in empty)}"
         + (f", none on {', '.join(empty)}" if empty else ""))
    numbers = {layers[(layer, "FILL")][0] for layer in CHIP_LAYERS}
    used = [str(layout.get_info(index)) for index in layout.layer_indexes()
            if layout.get_info(index).layer in numbers and not db.Region(top.begin_shapes_rec(index)).is_empty()]
    item("gds chip layers", not used, f"no shape on {', '.join(CHIP_LAYERS)}" + (f", but on {', '.join(used)}" if used else ""))

# timing models, one a corner and mode
arrivals = {}
for corner in args.corners:
    for mode in args.modes:
        name = f"{args.top}_{corner}_{mode}"
        text = read(os.path.join(args.views, f"{name}.lib"))
        if text is None:
            continue
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        item(f"{name} voltage", bool(voltage and abs(float(voltage.group(1)) - VOLTAGES[corner]) < 1e-6),
             f"{voltage.group(1)} V" if voltage else "no nom_voltage")
        cell = re.search(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
        item(f"{name} cell", bool(cell and cell.group(1) == args.top), cell.group(1) if cell else "no cell")
        blocks = {}
        for match in re.finditer(r"\bpin\(\"([^\"]+)\"\)\s*\{", text):
            start = match.end()
            following = text.find('pin("', start)
            blocks[match.group(1)] = text[start:following if following > 0 else len(text)]
        directions = {pin: re.search(r"direction\s*:\s*(\w+)", body).group(1) for pin, body in blocks.items()
                      if re.search(r"direction\s*:\s*(\w+)", body)}
        item(f"{name} pins", set(directions) == set(ports) and all(directions[p] == ports[p] for p in ports if p in directions),
             f"{len(directions)} pins" + ("" if set(directions) == set(ports) else
                                          f", differ from the netlist at {sorted(set(directions) ^ set(ports))[:4]}"))
        outputs = [pin for pin, direction in ports.items() if direction == "output"]
        untimed = [pin for pin in outputs if "rising_edge" not in blocks.get(pin, "")]
        item(f"{name} output arcs", not untimed, f"{len(outputs) - len(untimed)} of {len(outputs)} outputs timed"
             + (f", none at {untimed[:4]}" if untimed else ""))
        data = [pin for pin in ports if re.match(r"(smp_|tag_|reg_req|reg_we|reg_addr|reg_wdata)", pin)]
        unchecked = [pin for pin in data if "setup_rising" not in blocks.get(pin, "")
                     or "hold_rising" not in blocks.get(pin, "")]
        item(f"{name} input checks", not unchecked, f"{len(data) - len(unchecked)} of {len(data)} data inputs with setup and hold"
             + (f", none at {unchecked[:4]}" if unchecked else ""))
        body = blocks.get("sym_valid[0]", "")
        values = [float(value) for table in re.findall(r"cell_rise\([^)]*\)\s*\{\s*values\(([^;]*)\);", body, re.S)
                  for value in re.findall(r"-?\d+\.\d+", table)]
        if values:
            arrivals[(corner, mode)] = max(values)

# A corner's model must carry its own delays, not another corner's.
for mode in args.modes:
    delays = [arrivals.get((corner, mode)) for corner in args.corners]
    ordered = None not in delays and all(earlier > later for earlier, later in zip(delays, delays[1:]))
    item(f"{mode} corner delays", ordered, "sym_valid[0] clock to output, latest: "
         + ", ".join(f"{corner} {delay:.3f} ns" if delay is not None else f"{corner} none"
                     for corner, delay in zip(args.corners, delays)))

# port paths of each model against the routed netlist with its corner's parasitics
def port_slacks(kind, corner, mode, wrapper):
    out = os.path.join(args.work, f"{kind}_{corner}_{mode}.tsv")
    log = os.path.join(args.work, f"{kind}_{corner}_{mode}.log")
    environment = dict(os.environ, CHECK_KIND=kind, CHECK_CORNER=corner, CHECK_MODE=mode,
                       CHECK_VIEWS=args.views, CHECK_WRAPPER=wrapper, CHECK_OUT=out)
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.timer) + ["scripts/port_timing.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(out):
        return None
    slacks = {}
    with open(out) as handle:
        for line in handle:
            port, direction, side, slack = line.rstrip("\n").split("\t")
            slacks[(port, side)] = None if slack in ("", "INF", "-INF", "inf") or abs(float(slack)) > 1e20 else float(slack)
    return slacks


if args.timer:
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "wrapper.v")
    with open(wrapper, "w") as handle:
        names = [name for _, _, name in buses]
        handle.write(f"module {args.top}_wrapper ({', '.join(names)});\n")
        for direction, width, name in buses:
            handle.write(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};\n")
        handle.write(f"  {args.top} block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    sessions = [(kind, corner, mode) for corner in args.corners for mode in args.modes for kind in ("layout", "model")]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(sessions, pool.map(lambda session: port_slacks(*session, wrapper), sessions)))
    for corner in args.corners:
        for mode in args.modes:
            layout, model = results[("layout", corner, mode)], results[("model", corner, mode)]
            name = f"{args.top}_{corner}_{mode} ports"
            if layout is None or model is None:
                item(name, False, f"no port timing, see {args.work}/{'layout' if layout is None else 'model'}_{corner}_{mode}.log")
                continue
            worst = (0.0, "")
            optimistic = []
            unchecked = []
            for key, slack in sorted(layout.items()):
                other = model.get(key)
                if slack is None:
                    continue
                if key[0] in args.asynchronous:
                    print(f"note {name:30s} {key[0]} {key[1]}: model {other if other is None else f'{other:.3f}'}, "
                          f"layout {slack:.3f} ns, not compared")
                    continue
                if other is None:
                    unchecked.append(f"{key[0]} {key[1]}")
                    continue
                difference = other - slack
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{key[0]} {key[1]}")
                if abs(difference) > args.tolerance:
                    optimistic.append(f"{key[0]} {key[1]} {difference:+.3f}")
            timed = sum(slack is not None and key[0] not in args.asynchronous for key, slack in layout.items())
            item(name, not optimistic and not unchecked,
                 f"{timed} port checks, model minus layout slack at most {worst[0]:+.3f} ns ({worst[1] or 'none'})"
                 + (f", {len(optimistic)} beyond {args.tolerance} ns: {optimistic[:3]}" if optimistic else "")
                 + (f", {len(unchecked)} untimed in the model: {unchecked[:3]}" if unchecked else ""))

# pin order
path = os.path.join(args.views, f"{args.top}.pins.csv")
if os.path.isfile(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    listed = {row["pin"]: row["direction"] for row in rows}
    item("pin order pins", set(listed) == set(ports) and all(listed[p] == ports[p] for p in ports if p in listed),
         f"{len(rows)} pins, {sum(row['edge'] == 'west' for row in rows)} on the west edge")
    west = [row for row in rows if row["edge"] == "west"]
    falling = all(float(a["y_um"]) > float(b["y_um"]) for a, b in zip(west, west[1:]))
    item("pin order west edge", falling and [int(row["position"]) for row in west] == list(range(len(west))),
         "north to south" if falling else "not in order from north to south")
else:
    item("pin order", False, "missing")

if failures:
    print(f"VIEWS CHECK FAIL {args.views}: {len(failures)} items")
    sys.exit(1)
print(f"VIEWS CHECK PASS {args.views}")

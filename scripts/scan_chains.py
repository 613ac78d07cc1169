import argparse
import re
import sys
from collections import defaultdict

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
        else:
            index += 1
    return root


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = set()
        self.outputs = set()
        functions = {}
        for pin in group.groups:
            if pin.kind != "pin":
                continue
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.add(pin.args[0])
            elif direction in ("output", "inout"):
                self.outputs.add(pin.args[0])
                functions[pin.args[0]] = pin.attributes.get("function", "").replace(" ", "")
        self.scan_in = None
        self.scan_out = {}
        for test in group.groups:
            if test.kind != "test_cell":
                continue
            for pin in test.groups:
                kind = pin.attributes.get("signal_type")
                if kind == "test_scan_in":
                    self.scan_in = pin.args[0]
                elif kind == "test_scan_out":
                    self.scan_out[pin.args[0]] = 0
                elif kind == "test_scan_out_inverted":
                    self.scan_out[pin.args[0]] = 1
        # a buffer or an inverter passes a chain on, with the output's inversion
        self.passes = None
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            source = next(iter(self.inputs))
            function = re.sub(r"[()]", "", next(iter(functions.values())))
            if function == source:
                self.passes = (source, next(iter(self.outputs)), 0)
            elif function in ("!" + source, source + "'"):
                self.passes = (source, next(iter(self.outputs)), 1)


def net_name(token):
    if token.startswith("\\"):
        token = token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path, top, cells, scan_in):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"{path}: no module {top}")
    body = text[start.end():text.find("endmodule", start.end())]
    loads = defaultdict(list)
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        tokens = NETLIST_TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "assign" and len(tokens) == 4 and tokens[2] == "=":
            left = resolve(net_name(tokens[1]), aliases)
            right = resolve(net_name(tokens[3]), aliases)
            if left != right:
                aliases[right] = left
            continue
        if tokens[0] not in cells or len(tokens) < 3 or tokens[2] != "(":
            continue
        cell = cells[tokens[0]]
        name = net_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 3 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                if tokens[position + 3] != ")":
                    pins[pin] = net_name(tokens[position + 3])
                position += 4
            else:
                position += 1
        instances[name] = (cell, pins)
    # nets joined by assignments go by one name
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            pins[pin] = resolve(net, aliases)
            if pin in cell.inputs:
                loads[pins[pin]].append((name, pin))
    width = re.search(r"\binput\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*" + re.escape(scan_in) + r"\s*;", body)
    if not width:
        sys.exit(f"{path}: {top} has no input {scan_in}")
    chains = abs(int(width.group(1) or 0) - int(width.group(2) or 0)) + 1
    return instances, loads, aliases, chains


def resolve(net, aliases):
    root = net
    while aliases.get(root, root) != root:
        root = aliases[root]
    while net != root:
        aliases[net], net = root, aliases[net]
    return root


def successors(net, end, instances, loads):
    """Scan cells and the chain's end reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversion = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == end:
            found.append((None, None, inversion))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell.scan_in == pin:
                found.append((name, cell, inversion))
            elif cell.passes and cell.passes[0] == pin and cell.passes[1] in pins:
                pending.append((pins[cell.passes[1]], inversion ^ cell.passes[2]))
    return found


def trace(chain, instances, loads, aliases, scan_in, scan_out):
    start = resolve(f"{scan_in}[{chain}]", aliases)
    end = resolve(f"{scan_out}[{chain}]", aliases)
    members = []
    inversion = 0
    net = start
    while True:
        found = successors(net, end, instances, loads)
        if len(found) != 1:
            where = members[-1] if members else f"{scan_in}[{chain}]"
            listed = ", ".join(name or f"{scan_out}[{chain}]" for name, _, _ in found) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the chain reaches {listed}")
        name, cell, step = found[0]
        inversion ^= step
        if name is None:
            return members, inversion
        if name in members:
            raise ValueError(f"chain {chain}: {name} comes twice")
        members.append(name)
        pins = instances[name][1]
        outputs = [(pin, flip) for pin, flip in cell.scan_out.items() if pin in pins]
        if len(outputs) != 1:
            raise ValueError(f"chain {chain}: {name} drives the chain from {len(outputs)} outputs")
        pin, flip = outputs[0]
        inversion ^= flip
        net = pins[pin]


parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist from its scan inputs.")
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--out", required=True)
parser.add_argument("--members")
args = parser.parse_args()

cells = {}
for path in args.liberty:
    for group in read_liberty(path).groups:
        for cell in group.groups:
            if cell.kind == "cell":
                cells[cell.args[0]] = Cell(cell)
instances, loads, aliases, chains = read_netlist(args.netlist, args.top, cells, args.scan_in)
scan_cells = {name for name, (cell, pins) in instances.items() if cell.scan_in}

failed = False
chained = set()
rows = []
listing = []
for chain in range(chains):
    try:
        members, inversion = trace(chain, instances, loads, aliases, args.scan_in, args.scan_out)
    except ValueError as error:
        print(f"scan: {error}")
        failed = True
        continue
    chained.update(members)
    rows.append(f"{chain} {len(members)} {inversion}")
    listing += [f"{chain} {position} {name}" for position, name in enumerate(members)]
    print(f"scan: chain {chain} has {len(members)} flops{', inverted' if inversion else ''}")

unchained = sorted(scan_cells - chained)
if unchained:
    print(f"scan: {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    failed = True
print(f"scan: {len(chained)} of {len(scan_cells)} scan flops on {len(rows)} chains")
if failed:
    sys.exit(1)

with open(args.out, "w") as out:
    out.write("\n".join(rows) + "\n")
if args.members:
    with open(args.members, "w") as out:
        out.write("\n".join(listing) + "\n")

#!/usr/bin/env python3
"""Functional change between a routed netlist and a resynthesised one, as a cone to map onto spares.

Both netlists are simulated from the same random register and port values. A register of the new
netlist whose next state differs from that of its namesake in the routed one, or that has no
namesake, is changed. Its fan-in cone in the new netlist is cut wherever a net equals a net of the
routed netlist (or its complement), and what is left is written as a small module for synthesis
onto the spare cells, with a table of the routed nets that may feed each of its inputs.
"""

import argparse
import itertools
import random
import re
import sys

WIDTH = 4096


# liberty: pin directions and functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        stack = []
        cell = None
        for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n{}]*);?", text):
            if token.group(1):
                kind = token.group(1)
                name = token.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "sequential": False}
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    cell["pins"][name] = {"direction": None, "function": None}
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
            elif token.group(0) == "}":
                if stack:
                    stack.pop()
            elif cell is not None and len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                attribute = token.group(3)
                value = token.group(4).strip().strip('"')
                if attribute in ("direction", "function"):
                    cell["pins"][stack[-1][1]][attribute] = value
    return cells


def function_tokens(function):
    return re.findall(r"\w+|[!*+^()]|'", function)


def verilog_expression(function, pins):
    out = []
    for token in function_tokens(function):
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(pins[token])
    return " ".join(out)


class Evaluator:
    """Bit-parallel evaluation of a liberty function over Python integers."""

    def __init__(self, function):
        self.tokens = function_tokens(function)

    def __call__(self, values, mask):
        self.position = 0
        self.values = values
        self.mask = mask
        return self.expression()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expression(self):
        value = self.term()
        while self.peek() == "+":
            self.take()
            value |= self.term()
        return value

    def term(self):
        value = self.factor()
        while self.peek() in ("*", "^"):
            if self.take() == "*":
                value &= self.factor()
            else:
                value ^= self.factor()
        return value

    def factor(self):
        token = self.take()
        if token == "!":
            return self.mask ^ self.factor()
        if token == "(":
            value = self.expression()
            self.take()
        elif token == "0":
            value = 0
        elif token == "1":
            value = self.mask
        else:
            value = self.values[token]
        while self.peek() == "'":
            self.take()
            value ^= self.mask
        return value


# netlist

def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def constant(name):
    match = re.fullmatch(r"\d*'[bB]([01])", name)
    return int(match.group(1)) if match else None


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = {}
        self.ports = {}
        alias = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";\s*(?=\S)", body):
            statement = statement.strip().rstrip(";").strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [clean(name) for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                alias[clean(left)] = clean(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    sys.exit(f"eco_cone: {path}: cannot read '{statement[:80]}'")
                cell, name = match.group(1), clean(match.group(2))
                pins = {}
                for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3), re.S):
                    if not connection.strip():
                        continue
                    parts = [clean(part) for part in split_connection(connection)]
                    if len(parts) == 1:
                        pins[pin] = parts[0]
                    else:
                        for index, part in enumerate(parts):
                            pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                self.instances[name] = (cell, pins)
        self.alias = alias

        # drivers and loads
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = library["pins"][base]["direction"] if library and base in library["pins"] else None
                if direction is None:
                    sys.exit(f"eco_cone: {path}: no direction for {cell}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


class Simulation:
    """Signatures of every net of a netlist, from shared random sources."""

    def __init__(self, netlist, cells, sources, constants):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.constants = constants
        self.mask = (1 << WIDTH) - 1
        self.values = {}
        self.evaluators = {}
        self.kind = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(WIDTH)
        return self.sources[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            resolved = self.netlist.resolve(current)
            if resolved != current:
                if resolved in self.values:
                    self.values[current] = self.values[resolved]
                    stack.pop()
                else:
                    stack.append(resolved)
                continue
            level = constant(current)
            if level is not None:
                self.values[current] = self.mask if level else 0
                self.kind[current] = "constant"
                stack.pop()
                continue
            if current in self.netlist.ports and self.netlist.ports[current] == "input":
                if current in self.constants:
                    self.values[current] = self.mask if self.constants[current] else 0
                else:
                    self.values[current] = self.source(("port", current))
                self.kind[current] = "port"
                stack.pop()
                continue
            if current not in self.netlist.driver:
                # undriven: reads as 0
                self.values[current] = 0
                self.kind[current] = "undriven"
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            library = self.cells[cell]
            function = library["pins"][pin.split("[")[0]]["function"]
            if library["sequential"] or function is None or "IQ" in function or "int_" in function:
                self.values[current] = self.source(("register", name, pin))
                self.kind[current] = "register"
                stack.pop()
                continue
            inputs = re.findall(r"[A-Za-z_]\w*", function)
            waiting = [pins[pin_name] for pin_name in inputs if pins.get(pin_name) is not None
                       and pins[pin_name] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            evaluator = self.evaluators.setdefault(function, Evaluator(function))
            values = {pin_name: (self.values[pins[pin_name]] if pins.get(pin_name) is not None else 0)
                      for pin_name in inputs}
            self.values[current] = evaluator(values, self.mask) & self.mask
            self.kind[current] = "gate"
            stack.pop()
        return self.values[net]


def cells_of_mapped(arguments):
    """The mapped cone as lines that the layout's ECO stage reads: its cells, and its outputs that a
    port or a constant drives directly."""
    cells = read_liberty(arguments.lib)
    netlist = Netlist(arguments.mapped, cells)
    with open(arguments.out, "w") as out:
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if cells[cell]["sequential"]:
                sys.exit(f"eco_cone: the mapped cone holds a register, {name}")
            connections = " ".join(f"{pin} {netlist.resolve(net)}" for pin, net in sorted(pins.items()))
            out.write(f"cell {cell} {{{name}}} {{{connections}}}\n")
        for port, direction in sorted(netlist.ports.items()):
            if direction != "output":
                continue
            source = netlist.resolve(port)
            if source != port:
                out.write(f"alias {port} {source}\n")
    print(f"eco_cone: {len(netlist.instances)} mapped cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--changed", help="the resynthesised netlist of the changed RTL")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, as in the functional mode")
    parser.add_argument("--cone", help="module of the logic left to map")
    parser.add_argument("--table", help="inputs, outputs and new registers of the cone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mapped", help="the cone after synthesis onto the spare cells")
    parser.add_argument("--out", help="the mapped cone's cells for the layout's ECO stage")
    arguments = parser.parse_args()
    if arguments.mapped:
        cells_of_mapped(arguments)
        return
    if not (arguments.routed and arguments.changed and arguments.cone and arguments.table):
        sys.exit("eco_cone: --routed, --changed, --cone and --table are needed")
    random.seed(arguments.seed)

    cells = read_liberty(arguments.lib)
    constants = {}
    for item in arguments.constant:
        name, level = item.split("=")
        constants[name] = int(level)
    routed = Netlist(arguments.routed, cells)
    changed = Netlist(arguments.changed, cells)
    sources = {}
    old = Simulation(routed, cells, sources, constants)
    new = Simulation(changed, cells, sources, constants)
    mask = old.mask

    # next states of the registers in both netlists
    def registers(netlist):
        return {name: pins for name, (cell, pins) in netlist.instances.items()
                if cells[cell]["sequential"] and "D" in pins and "Q" in pins}

    old_registers = registers(routed)
    new_registers = registers(changed)

    def next_state(simulation, pins):
        data = simulation.value(pins["D"])
        if "SCE" in pins and "SCD" in pins:
            enable = simulation.value(pins["SCE"])
            data = (enable & simulation.value(pins["SCD"])) | ((mask ^ enable) & data)
        return data

    changed_registers = []
    added_registers = []
    for name, pins in sorted(new_registers.items()):
        if name not in old_registers:
            added_registers.append(name)
            continue
        if next_state(new, pins) != next_state(old, old_registers[name]):
            changed_registers.append(name)
        elif "RESET_B" in pins and new.value(pins["RESET_B"]) != old.value(old_registers[name]["RESET_B"]):
            sys.exit(f"eco_cone: the reset of {name} changed, which a metal-only change does not cover here")
    removed = sorted(set(old_registers) - set(new_registers))
    print(f"eco_cone: {len(new_registers)} registers, {len(changed_registers)} changed, "
          f"{len(added_registers)} added, {len(removed)} only in the routed netlist")
    for name in changed_registers:
        print(f"eco_cone: changed {name}")
    for name in added_registers:
        print(f"eco_cone: added {name}")
    if not changed_registers and not added_registers:
        sys.exit("eco_cone: the netlists do not differ")

    # routed nets by signature, spares and ties left out
    by_signature = {}
    for net in set(routed.driver) | {port for port, direction in routed.ports.items() if direction == "input"}:
        driver = routed.driver.get(net)
        if driver and (driver[0].startswith("spare_") or cells[routed.instances[driver[0]][0]]["pins"]
                       [driver[1].split("[")[0]]["function"] in ("0", "1")):
            continue
        by_signature.setdefault(old.value(net), []).append(net)

    # the cone, from each changed register's data input back to nets that the routed netlist has
    inputs = {}
    gates = {}
    lines = []
    names = {}

    def local(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    def cut(net):
        signature = new.value(net)
        kind = new.kind.get(new.netlist.resolve(net))
        if kind == "register":
            register = changed.driver[changed.resolve(net)][0]
            if register in added_registers:
                return ("register", register, False)
            pin = changed.driver[changed.resolve(net)][1]
            if register in old_registers and pin in old_registers[register]:
                return ("net", [routed.resolve(old_registers[register][pin])], False)
        if signature == 0 or signature == mask:
            return ("constant", int(signature == mask), False)
        if signature in by_signature:
            return ("net", sorted(by_signature[signature]), False)
        if mask ^ signature in by_signature:
            return ("net", sorted(by_signature[mask ^ signature]), True)
        if kind in ("register", "port", "undriven"):
            sys.exit(f"eco_cone: {net} ({kind}) has no counterpart in the routed netlist")
        return None

    def visit(net):
        net = changed.resolve(net)
        if net in names:
            return local(net)
        found = cut(net)
        if found:
            kind, what, inverted = found
            name = local(net)
            if kind == "constant":
                lines.append(f"  assign {name} = 1'b{what};")
            else:
                port = f"in{len(inputs)}"
                inputs[port] = (kind, what)
                lines.append(f"  assign {name} = {'~' if inverted else ''}{port};")
            return name
        instance, pin = changed.driver[net]
        cell, pins = changed.instances[instance]
        function = cells[cell]["pins"][pin]["function"]
        operands = {pin_name: visit(pins[pin_name]) for pin_name in re.findall(r"[A-Za-z_]\w*", function)
                    if pin_name in pins}
        name = local(net)
        gates[instance] = cell
        lines.append(f"  assign {name} = {verilog_expression(function, operands)};")
        return name

    # Resubstitution: the next state of a register as a function of a few routed nets near the
    # registers that change, where the signatures show one. The structural cone stands otherwise.
    def old_cone(start, depth):
        found = {}
        frontier = [routed.resolve(start)]
        for level in range(depth + 1):
            following = []
            for net in frontier:
                if net in found:
                    continue
                found[net] = level
                driver = routed.driver.get(net)
                if not driver:
                    continue
                cell, pins = routed.instances[driver[0]]
                function = cells[cell]["pins"][driver[1].split("[")[0]]["function"]
                if cells[cell]["sequential"] or function is None:
                    continue
                following += [routed.resolve(pins[pin]) for pin in re.findall(r"[A-Za-z_]\w*", function) if pin in pins]
            frontier = following
        return found

    def support(net):
        found = set()
        stack = [changed.resolve(net)]
        seen = set()
        while stack:
            current = changed.resolve(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            new.value(current)
            if new.kind.get(current) in ("register", "port"):
                found.add(current)
                continue
            driver = changed.driver.get(current)
            if not driver:
                continue
            cell, pins = changed.instances[driver[0]]
            function = cells[cell]["pins"][driver[1].split("[")[0]]["function"] or ""
            stack += [pins[pin] for pin in re.findall(r"[A-Za-z_]\w*", function) if pin in pins]
        return found

    def partition(signatures):
        parts = [((), mask)]
        for signature in signatures:
            parts = [(values + (1,), part & signature) for values, part in parts] + \
                    [(values + (0,), part & (mask ^ signature)) for values, part in parts]
        return parts

    def table_of(target, signatures):
        table = {}
        for values, part in partition(signatures):
            if not part:
                continue
            ones = target & part
            if ones and ones != part:
                return None
            table[values] = 1 if ones else 0
        return table

    supports = {register: support(new_registers[register]["D"]) for register in changed_registers + added_registers}
    added_q = {register: changed.resolve(new_registers[register]["Q"]) for register in added_registers}
    resubstituted = {}
    for register in changed_registers + added_registers:
        candidates = {}
        related = [other for other in changed_registers if supports[other] & supports[register]]
        for other in ([register] if register in changed_registers else []) + related:
            for net, level in old_cone(old_registers[other]["D"], 6).items():
                signature = old.value(net)
                if signature in (0, mask) or signature not in by_signature or net not in by_signature[signature]:
                    continue
                if signature not in candidates or level < candidates[signature][0]:
                    candidates[signature] = (level, net, "net")
        for other, net in added_q.items():
            candidates[new.value(net)] = (0, other, "register")
        ordered = sorted(candidates.items(), key=lambda item: (item[1][0], item[1][1]))[:40]
        target = new.value(new_registers[register]["D"])
        best = None
        for size in range(1, 6):
            if size == 5 and len(ordered) > 30:
                break
            for chosen in itertools.combinations(ordered, size):
                table = table_of(target, [signature for signature, _ in chosen])
                if table is not None:
                    best = (chosen, table)
                    break
            if best:
                break
        if best:
            resubstituted[register] = best
            print(f"eco_cone: {register} from {len(best[0])} nets: " +
                  ", ".join(what[1] for _, what in best[0]) +
                  f" ({2 ** len(best[0]) - len(best[1])} combinations unseen)")
        else:
            print(f"eco_cone: {register} has no support of five nets among {len(ordered)}, its cone stands")

    def resubstitution(register):
        chosen, table = resubstituted[register]
        operands = []
        for signature, (level, what, kind) in chosen:
            if signature not in shared_ports:
                port = f"in{len(inputs)}"
                if kind == "register":
                    inputs[port] = ("register", what)
                else:
                    inputs[port] = ("net", sorted(by_signature[signature]))
                shared_ports[signature] = port
            operands.append(shared_ports[signature])
        terms = []
        for values, value in sorted(table.items()):
            if value:
                terms.append("(" + " & ".join(("" if bit else "~") + operand for bit, operand in zip(values, operands)) + ")")
        name = f"r{len(resubstituted_names)}"
        resubstituted_names.append(name)
        lines.append(f"  wire {name};")
        lines.append(f"  assign {name} = {' | '.join(terms) if terms else chr(49) + chr(39) + 'b0'};")
        return name

    resubstituted_names = []
    shared_ports = {}
    outputs = {}
    for register in changed_registers + added_registers:
        pins = new_registers[register]
        if register in resubstituted:
            outputs[f"out{len(outputs)}"] = (register, resubstitution(register))
        else:
            outputs[f"out{len(outputs)}"] = (register, visit(pins["D"]))

    with open(arguments.cone, "w") as out:
        ports = list(inputs) + list(outputs)
        out.write(f"module eco_cone ({', '.join(ports)});\n")
        for port in inputs:
            out.write(f"  input {port};\n")
        for port in outputs:
            out.write(f"  output {port};\n")
        for name in sorted(names.values(), key=lambda text: int(text[1:])):
            out.write(f"  wire {name};\n")
        out.write("\n".join(lines) + "\n")
        for port, (register, name) in outputs.items():
            out.write(f"  assign {port} = {name};\n")
        out.write("endmodule\n")

    # new registers: their clock and reset, as nets of the routed netlist
    def clock_root(netlist, net):
        gated = []
        for _ in range(200):
            net = netlist.resolve(net)
            if net in netlist.ports:
                return net, gated
            instance, pin = netlist.driver[net]
            cell, pins = netlist.instances[instance]
            function = cells[cell]["pins"][pin]["function"]
            if pin == "GCLK":
                gated.append(instance)
                net = pins["CLK"]
            elif function in ("A", "!(A)"):
                net = pins["A"]
            else:
                sys.exit(f"eco_cone: clock of {net} passes {cell}")
        sys.exit("eco_cone: clock tree too deep")

    with open(arguments.table, "w") as out:
        for port, (kind, what) in inputs.items():
            if kind == "register":
                out.write(f"input {port} register {{{what}}}\n")
            else:
                out.write(f"input {port} nets {{{' '.join('{' + net + '}' for net in what)}}}\n")
        for port, (register, name) in outputs.items():
            out.write(f"output {port} {{{register}}}\n")
        for register in added_registers:
            pins = new_registers[register]
            root, gated = clock_root(changed, pins["CLK"])
            if gated:
                sys.exit(f"eco_cone: {register} has a gated clock, which no spare flop has")
            reset = new.value(pins["RESET_B"]) if "RESET_B" in pins else mask
            candidates = sorted(by_signature.get(reset, [])) if reset != mask else []
            out.write(f"register {{{register}}} clock {root} reset {{{' '.join('{' + net + '}' for net in candidates)}}}\n")
    print(f"eco_cone: {len(gates)} gates of the changed netlist in the cone, {len(inputs)} inputs, {len(outputs)} outputs")


if __name__ == "__main__":
    main()

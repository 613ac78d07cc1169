import cmath
import copy
import functools
import math
import os
import random
import re
import sys

from eq_model import (BURST_GAP, DFE_TAPS, ERRSUM, FFE_TAPS, GUARD, LANES, LATENCY, NOTCH, SAMPLE_SPACING,
                      STATUS, STEP, SYMBOL_SPACING, SYMCNT, Block, Burst, Lane, magnitude_code, modulation, pack,
                      notch_bounded, page_address, sat, sgn, sgn0, store_address)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TOP = os.path.join(ROOT, "rtl", "yarraman_eq.sv")
COMMAND = "python3 model/gen_cases.py"

# register port schedule, in clk edges
WINDOW = 110
DEADLINE = 150
SPACING = 80
BULK_SPACING = 48
CHECK_SPACING = 48
CHECKS_PER_SET = 8

# workload: the second sets may be loaded from this edge on, and each planned burst has at least this
# many symbols
SECOND_READY = 9000
PLANNED_SYMBOLS = 60

MAIN_TAP = 10
UNITY = 16384

# T/2 pulse with the completing sample at offset 0
PULSE = {-3: -0.08, -1: 0.62, 0: 1.0, 1: 0.62, 3: -0.08}


def clamp12(value):
    return min(max(value, -2048), 2047)


def quantize(value):
    return (clamp12(math.floor(value.real + 0.5)), clamp12(math.floor(value.imag + 0.5)))


def constellation(mod):
    levels, unit = modulation(mod)
    axis = [(2 * k - levels + 1) * unit for k in range(levels)]
    outer = (levels - 1) * unit
    points = [complex(i, q) for i in axis for q in axis]
    if levels == 6:
        points = [point for point in points if abs(point.real) != outer or abs(point.imag) != outer]
    return points


def plausible_taps(rng):
    taps = [(rng.randint(-150, 150), rng.randint(-150, 150)) for _ in range(FFE_TAPS)]
    taps[MAIN_TAP] = (UNITY + rng.randint(-300, 300), rng.randint(-200, 200))
    taps += [(rng.randint(-80, 80), rng.randint(-80, 80)) for _ in range(DFE_TAPS)]
    return taps


def identity_taps():
    return [(UNITY, 0)] + [(0, 0)] * 31


def step_code(ffe, dfe, notch=0):
    return ffe | (dfe << 4) | (notch << 8)


def rotation(frequency, scale=UNITY):
    value = scale * cmath.exp(2j * math.pi * frequency)
    return (math.floor(value.real + 0.5), math.floor(value.imag + 0.5))


class Channel:
    def __init__(self, rng, mod, tone=None, noise=10.0):
        self.rng = rng
        self.points = constellation(mod)
        self.gain = rng.uniform(0.93, 1.0)
        self.response = {offset: complex(value) for offset, value in PULSE.items()}
        for offset, size in ((-2, 0.04), (2, 0.08), (4, 0.03)):
            echo = complex(rng.uniform(-size, size), rng.uniform(-size, size))
            self.response[offset] = self.response.get(offset, 0) + echo
        self.noise = noise
        self.tone = tone

    def samples(self, symbols):
        rng = self.rng
        sent = [rng.choice(self.points) for _ in range(symbols)]
        phase = rng.random()
        values = []
        for position in range(2 * symbols):
            total = 0j
            for offset, weight in self.response.items():
                index = position - offset - 1
                if index % 2 == 0 and 0 <= index // 2 < symbols:
                    total += weight * sent[index // 2]
            total = total * self.gain + complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
            if self.tone is not None:
                frequency, amplitude = self.tone
                total += amplitude * cmath.exp(2j * math.pi * (frequency * position + phase))
            values.append(quantize(total))
        return values


class Access:
    def __init__(self, kind, edge, address, data=0, free=False):
        self.kind = kind
        self.edge = edge
        self.address = address
        self.data = data
        self.free = free
        self.reply = None
        self.landing = None


class Check:
    def __init__(self, edges, lane, sid):
        self.kind = "C"
        self.edges = edges
        self.edge = edges[0]
        self.lane = lane
        self.sid = sid
        self.lines = []


class Case:
    def __init__(self, name, seed, edges, title, revision="base"):
        self.name = name
        self.edges = edges
        self.title = title
        self.revision = revision
        self.rng = random.Random(seed)
        self.samples = {}
        self.port_items = []
        self.pins = []
        self.bounds = [[] for _ in range(LANES)]
        self.resets = []
        self.reg_resets = []
        self.port = 0
        self.shadows = {}
        self.aimed = {}
        self.predicted = []
        self.notes = []
        self.finals = []

    # demodulator side

    def sample(self, edge, lane, x, start=0, end=0, sid=None, mod=None):
        if (edge, lane) in self.samples:
            raise ValueError(f"{self.name}: two samples on lane {lane} at edge {edge}")
        if not 0 <= edge < self.edges - 2 * LATENCY:
            raise ValueError(f"{self.name}: sample at edge {edge} outside the run")
        if not start:
            sid = self.rng.randrange(64)
            mod = self.rng.randrange(8)
        self.samples[(edge, lane)] = (x[0], x[1], start, end, sid, mod)

    def bound(self, lane, edge, sid=None):
        self.bounds[lane].append((edge, sid))

    def timing(self, start, symbols, period, jitter):
        rng = self.rng
        half = period // 2
        first = start
        completing = start + (rng.randint(SAMPLE_SPACING, period) if jitter else half)
        pairs = [(first, completing)]
        for _ in range(symbols - 1):
            gap = rng.randint(SYMBOL_SPACING, period + half) if jitter else period
            following = completing + gap
            first = rng.randint(completing + SAMPLE_SPACING, following - SAMPLE_SPACING) if jitter else following - half
            completing = following
            pairs.append((first, completing))
        return pairs

    def burst(self, lane, start, sid, mod, symbols, period=30, jitter=False, tone=None, data=None,
              end=True):
        pairs = self.timing(start, symbols, period, jitter)
        if data is None:
            data = Channel(self.rng, mod, tone).samples(symbols)
        for n, (first, completing) in enumerate(pairs):
            self.sample(first, lane, data[2 * n], start=int(n == 0), sid=sid, mod=mod)
            self.sample(completing, lane, data[2 * n + 1], end=int(end and n == symbols - 1))
        last = pairs[-1][1]
        self.bound(lane, start, sid)
        self.bound(lane, last, sid)
        if lane in self.shadows and start <= self.aimed_until(lane):
            raise ValueError(f"{self.name}: burst on lane {lane} before its aimed bursts end")
        return last

    def shadow(self, lane):
        shadow = self.shadows.get(lane)
        if shadow is None:
            shadow = self.shadows[lane] = Lane(self.revision)
            self.aimed[lane] = set()
        return shadow

    def aimed_until(self, lane):
        trace = self.shadows[lane].trace
        return trace[-1][0] if trace else math.inf

    def aimed_burst(self, lane, start, sid, mod, targets):
        shadow = self.shadows[lane]
        rng = self.rng
        pairs = self.timing(start, len(targets), SYMBOL_SPACING, False)
        hits = 0
        for n, ((first, completing), target) in enumerate(zip(pairs, targets)):
            xa = (rng.randint(-1500, 1500), rng.randint(-1500, 1500))
            self.sample(first, lane, xa, start=int(n == 0), sid=sid, mod=mod)
            shadow.sample(first, xa, int(n == 0), 0, sid, mod)
            xb, hit = self.aim(shadow.burst, shadow.first, target)
            last = int(n == len(targets) - 1)
            self.sample(completing, lane, xb, end=last)
            shadow.sample(completing, xb, 0, last, sid, mod)
            self.aimed[lane].add(completing)
            hits += hit
        self.bound(lane, start, sid)
        self.bound(lane, pairs[-1][1], sid)
        return pairs[-1][1], hits

    @staticmethod
    def aim(burst, first, target):
        guess = list(target)
        best = None
        for _ in range(8):
            x = (clamp12(guess[0]), clamp12(guess[1]))
            trial = copy.deepcopy(burst)
            trial.symbol(first, x)
            miss = (target[0] - trial.y[0], target[1] - trial.y[1])
            if best is None or abs(miss[0]) + abs(miss[1]) < best[0]:
                best = (abs(miss[0]) + abs(miss[1]), x)
            if miss == (0, 0):
                return x, True
            guess = [guess[0] + miss[0], guess[1] + miss[1]]
        return best[1], False

    # register port

    def separated(self, first, second):
        low, high = min(first, second), max(first, second)
        return any(low <= fall + 3 and high >= rise + 4 for fall, rise in self.resets)

    def conflict(self, lane, sid, edge):
        bounds = self.bounds[lane] if lane < LANES else []
        for time, bound_sid in bounds:
            if abs(time - edge) <= WINDOW and (sid is None or bound_sid == sid):
                if not self.separated(time, edge):
                    return time + WINDOW + 1
        for fall, rise in self.resets:
            if fall - WINDOW <= edge <= rise + 3:
                return rise + 4
        for fall, rise in self.reg_resets:
            if fall - WINDOW <= edge < rise:
                return rise
        return None

    def slot(self, address, earliest):
        lane = (address >> 12) & 3
        sid = (address >> 5) & 0x3F if address & 0x800 else None
        edge = max(earliest, self.port)
        while True:
            later = self.conflict(lane, sid, edge)
            if later is None:
                return edge
            edge = later

    def place(self, address, earliest, spacing, free):
        lane = (address >> 12) & 3
        if free:
            edge = earliest
            if self.port > edge:
                raise ValueError(f"{self.name}: port busy at edge {earliest}")
        else:
            edge = self.slot(address, earliest)
        self.port = edge + spacing
        return edge, lane

    # An aimed lane's shadow has already run its aimed bursts, so a later write
    # can only go to another set or follow the last aimed sample.
    def write(self, address, data, earliest=0, spacing=SPACING, free=False):
        edge, lane = self.place(address, earliest, spacing, free)
        self.port_items.append(Access("W", edge, address, data, free))
        shadow = self.shadows.get(lane)
        if shadow is not None and not shadow.trace:
            shadow.write(edge, address & 0xFFF, data)
        elif shadow is not None and edge <= self.aimed_until(lane):
            aimed_sids = {entry[2] for entry in shadow.log}
            if not address & 0x800 or (address >> 5) & 0x3F in aimed_sids:
                raise ValueError(f"{self.name}: write to lane {lane} during its aimed bursts")
        return edge

    def read(self, address, earliest=0, spacing=SPACING, free=False):
        edge, _ = self.place(address, earliest, spacing, free)
        self.port_items.append(Access("R", edge, address, 0, free))
        return edge

    def write_set(self, lane, sid, taps, earliest=0):
        edge = earliest
        for tap, value in enumerate(taps):
            edge = self.write(store_address(lane, sid, tap), pack(value), edge, BULK_SPACING)
        return edge

    def check_set(self, lane, sid, earliest):
        edge = max(earliest, self.port)
        edges = [edge + CHECK_SPACING * index for index in range(CHECKS_PER_SET)]
        self.port_items.append(Check(edges, lane, sid))
        self.port = edges[-1] + SPACING
        return edges[-1]

    def pin(self, edge, pin, level):
        self.pins.append((edge, pin, level))

    def main_reset(self, fall, rise):
        self.pin(fall, "rst_n", 0)
        self.pin(rise, "rst_n", 1)
        self.resets.append((fall, rise))

    def port_reset(self, fall, rise):
        self.pin(fall, "reg_rst_n", 0)
        self.pin(rise, "reg_rst_n", 1)
        self.reg_resets.append((fall, rise))

    # reference run

    def simulate(self, revision=None):
        block = Block(revision=revision or self.revision)
        events = []
        for edge, pin, level in self.pins:
            events.append((edge, 0, len(events), ("X", pin, level)))
        for (edge, lane), values in self.samples.items():
            events.append((edge, 1, lane, ("S", lane) + values))
        for order, item in enumerate(self.port_items):
            events.append((item.edge, 2, order, item))
        events.sort(key=lambda event: event[:3])

        for edge, _, _, event in events:
            if isinstance(event, tuple) and event[0] == "X":
                block.reset_pin(edge, event[1], event[2])
            elif isinstance(event, tuple):
                block.sample(edge, *event[1:])
            elif event.kind == "C":
                block.advance(edge)
                event.lines = block.store_check(event.lane, event.sid)
            else:
                event.reply = block.access(edge, event.kind == "W", event.address, event.data)
                event.landing = edge
                for fall, rise in self.resets:
                    if fall + 3 < edge < rise + 4:
                        event.landing = rise + 4
        outputs = block.finish(self.edges)
        self.validate(block)
        return block, outputs

    def validate(self, block):
        for item in self.port_items:
            if item.kind == "C":
                continue
            if not item.reply:
                raise ValueError(f"{self.name}: access at edge {item.edge} never performed")
            if item.free:
                continue
            lane = (item.address >> 12) & 3
            if lane >= LANES:
                continue
            sid = (item.address >> 5) & 0x3F if item.address & 0x800 else None
            for time, kind, log_sid in block.lanes[lane].log:
                if abs(time - item.landing) > WINDOW or self.separated(time, item.landing):
                    continue
                if sid is None or (log_sid == sid and kind in ("start", "end")):
                    raise ValueError(f"{self.name}: access at edge {item.edge} meets a {kind} "
                                     f"on lane {lane} at edge {time}")
        for lane, shadow in self.shadows.items():
            seen = [entry for entry in block.lanes[lane].trace if entry[0] in self.aimed[lane]]
            if seen != shadow.trace:
                raise ValueError(f"{self.name}: lane {lane} left its aimed values")
        for check in self.finals:
            check(block)
        for item, value in self.predicted:
            if item.reply[0] != value:
                raise ValueError(f"{self.name}: read at edge {item.edge} returns {item.reply[0]:#010x}, "
                                 f"not the planned {value:#010x}")

    def lines(self, outputs):
        body = []
        for edge, pin, level in self.pins:
            body.append((edge, 0, 0, f"X {edge} {pin} {level}"))
        for (edge, lane), (i, q, start, end, sid, mod) in self.samples.items():
            body.append((edge, 1, lane, f"S {edge} {lane} {i} {q} {start} {end} {sid} {mod}"))
        for order, item in enumerate(self.port_items):
            finish = item.edges[-1] if item.kind == "C" else item.landing
            if finish + DEADLINE > self.edges:
                raise ValueError(f"{self.name}: access at edge {item.edge} ends after the run")
            if item.kind == "W":
                text = f"W {item.edge} {item.address} {item.data} {item.landing + DEADLINE}"
                body.append((item.edge, 2, order, text))
            elif item.kind == "R":
                text = f"R {item.edge} {item.address} {item.reply[0]} {item.landing + DEADLINE}"
                body.append((item.edge, 2, order, text))
            else:
                for edge, (group, tap, old, new) in zip(item.edges, item.lines):
                    text = f"C {edge} {item.lane} {item.sid} {group} {tap} {old} {new}"
                    body.append((edge, 2, order, text))
        for edge, lane, valid, end, soft_i, soft_q, hard in outputs:
            if edge >= self.edges:
                raise ValueError(f"{self.name}: output at edge {edge} after the end of the run")
            body.append((edge, 3, lane, f"Y {edge} {lane} {valid} {end} {soft_i} {soft_q} {hard}"))
        body.sort(key=lambda line: line[:3])
        title = self.title if self.revision == "base" else f"{self.title}, {self.revision} revision"
        header = [f"# generated by {COMMAND}, do not edit", f"# {title}",
                  f"P lanes {LANES}", f"P edges {self.edges}"]
        return header + [line[3] for line in body]

    def generate(self, folder):
        block, outputs = self.simulate()
        lines = self.lines(outputs)
        with open(os.path.join(folder, self.name + ".vec"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        bursts = sum(1 for lane in block.lanes for entry in lane.log if entry[1] == "start")
        symbols = [0] * LANES
        for output in outputs:
            symbols[output[1]] += output[2]
        accesses = sum(len(item.edges) if item.kind == "C" else 1 for item in self.port_items)
        label = self.name if self.revision == "base" else f"{self.revision}/{self.name}"
        print(f"{label:16s} {self.edges:6d} edges {bursts:4d} bursts  symbols per lane "
              f"{'/'.join(str(count) for count in symbols):20s} {accesses:4d} register accesses")
        for note in self.notes:
            print(f"{'':16s} {note}")
        return self.edges


# Planned writes are (earliest, latest, address, data, spacing). They go ahead of the random accesses,
# the one with the earliest deadline first.
def traffic(case, lanes, known, start, stop, steps=True, notches=True, planned=()):
    rng = case.rng
    pending = sorted(planned)
    edge = start
    while edge < stop:
        due = [item for item in pending if item[0] <= edge]
        if due:
            item = min(due, key=lambda entry: entry[1])
            pending.remove(item)
            earliest, latest, address, data, spacing = item
            placed = case.write(address, data, edge, spacing)
            if placed > latest:
                raise ValueError(f"{case.name}: planned write at edge {placed}, after edge {latest}")
            edge = placed + spacing
            continue
        lane = rng.choice(lanes)
        choice = rng.random()
        write = True
        if steps and choice < 0.15:
            address = page_address(lane, STEP)
            data = step_code(rng.randint(3, 8), rng.randint(3, 8), rng.choice([0, 0, 1, 2]))
        elif notches and choice < 0.25:
            address = page_address(lane, NOTCH)
            data = pack(rng.choice([(0, 0), (rng.randint(-1500, 1500), rng.randint(-1500, 1500))]))
        elif choice < 0.6:
            write = False
            offset = rng.choice([STEP, NOTCH, STATUS, ERRSUM, SYMCNT, STATUS, ERRSUM, SYMCNT])
            address = page_address(lane, offset)
        else:
            write = False
            ready = [sid for sid, time in known[lane].items() if time < edge]
            if not ready:
                edge += 10
                continue
            address = store_address(lane, rng.choice(ready), rng.randrange(32))
        slot = case.slot(address, edge)
        if pending and slot + SPACING > min(item[0] for item in pending):
            edge = max(edge, min(item[0] for item in pending))
            continue
        if slot > stop:
            break
        placed = case.write(address, data, edge) if write else case.read(address, edge)
        edge = placed + SPACING + rng.randint(0, 60)
    if pending:
        raise ValueError(f"{case.name}: {len(pending)} planned writes left after edge {stop}")


# Planned bursts of each lane take the rounding constant of the DFE update through each of its
# positions, 2^(mu_dfe + 3 - log2 A) for A the unit of the modulation. Lane 0 does it with every mu_dfe
# from 5 to 15 on 32- and 64-QAM, lane 1 on all four modulations, and mu_ffe runs from 15 down to 5 on
# lane 0 and from 3 up to 13 on lane 1.
def step_plan(rng, lane):
    plan = []
    for position in range(11):
        mod = 2 + position % 2 if lane == 0 else (position + 1) % 4
        unit = modulation(mod)[1]
        mu_dfe = position + unit.bit_length() - 4
        mu_ffe = 15 - position if lane == 0 else 3 + position
        plan.append((step_code(mu_ffe, mu_dfe, rng.choice([0, 0, 1, 2])), mod))
    return plan


def run_workload():
    case = Case("workload", 1, 27500, "sustained 5.12 Msym/s on both lanes with register traffic")
    rng = case.rng
    first = [3 + 16 * lane for lane in range(LANES)]
    second = [4 + 16 * lane for lane in range(LANES)]
    known = [dict() for _ in range(LANES)]

    ready = []
    for lane in range(LANES):
        last = case.write_set(lane, first[lane], plausible_taps(rng))
        known[lane][first[lane]] = last
        ready.append(last + WINDOW + 10)
    writes_done = case.port

    # the second sets are written by the traffic, to be loaded from SECOND_READY on
    planned = []
    for lane in range(LANES):
        for tap, value in enumerate(plausible_taps(rng)):
            planned.append((writes_done, SECOND_READY - WINDOW, store_address(lane, second[lane], tap), pack(value),
                            BULK_SPACING))
        known[lane][second[lane]] = SECOND_READY

    # each planned STEP code is written during the burst before its own
    for lane in range(LANES):
        plan = step_plan(rng, lane)
        start = ready[lane]
        sid = first[lane]
        previous = None
        while True:
            symbols = rng.randint(25, 80)
            if start + SYMBOL_SPACING * symbols + 200 > case.edges:
                break
            if start > known[lane][second[lane]] + WINDOW and rng.random() < 0.5:
                sid = second[lane] if sid == first[lane] else first[lane]
            mod = rng.randint(0, 3)
            if plan and previous is not None and previous[0] + WINDOW > writes_done:
                code, mod = plan.pop(0)
                symbols = max(symbols, PLANNED_SYMBOLS)
                planned.append((previous[0] + WINDOW + 1, previous[1] - WINDOW - 1, page_address(lane, STEP), code,
                                SPACING))
            end = case.burst(lane, start, sid, mod, symbols)
            previous = (start, end)
            start = end + BURST_GAP
        if plan:
            raise ValueError(f"workload: lane {lane} has no room for {len(plan)} of its planned bursts")

    traffic(case, list(range(LANES)), known, writes_done, case.edges - 2000, steps=False, planned=planned)

    # every DFE tap of the four sets, which carry the write-backs of the planned bursts
    for lane in range(LANES):
        for sid in (first[lane], second[lane]):
            for tap in range(FFE_TAPS, FFE_TAPS + DFE_TAPS):
                case.read(store_address(lane, sid, tap), case.port, BULK_SPACING)
    return case


def run_rates():
    case = Case("rates", 2, 14000, "symbol rates from 0.16 to 5.12 Msym/s, regular and irregular spacing")
    rng = case.rng
    sid = 9
    known = [dict() for _ in range(LANES)]

    # symbol period in edges, symbols, irregular spacing
    plans = [
        [(960, 7, False), (30, 40, False), (60, 20, True), (240, 5, True), (90, 16, True)],
        [(240, 10, False), (120, 14, True), (30, 50, True), (60, 30, False), (120, 12, False), (960, 2, True)],
    ]
    ready = []
    for lane in range(LANES):
        last = case.write_set(lane, sid, plausible_taps(rng))
        known[lane][sid] = last
        ready.append(last + WINDOW + 10)

    for lane, plan in enumerate(plans):
        start = ready[lane]
        for period, symbols, jitter in plan:
            end = case.burst(lane, start, sid, rng.randint(0, 3), symbols, period, jitter)
            if end + LATENCY + 200 > case.edges:
                raise ValueError(f"rates: lane {lane} runs past the end at {period} edges a symbol")
            start = end + rng.choice([BURST_GAP, BURST_GAP, rng.randint(31, 400)])

    traffic(case, list(range(LANES)), known, case.port, case.edges - 400, steps=False, notches=False)
    return case


def slicer_targets(rng, mod):
    levels, unit = modulation(mod)
    step = 2 * unit
    axis = [0, -1, 2040, -2040, 2047, -2048]
    axis += [(2 * k - levels + 1) * unit for k in range(levels)]
    for m in range(-(levels // 2) + 1, levels // 2):
        axis += [m * step - 1, m * step]
    axis = [value for value in axis if -2048 <= value <= 2047]
    others = list(axis)
    rng.shuffle(others)
    targets = [(a, b) for a, b in zip(axis, others)] + [(b, a) for a, b in zip(axis, others)]
    if levels == 6:
        for si in (1, -1):
            for sq in (1, -1):
                targets += [(si * 1100, sq * 1500), (si * 1500, sq * 1100), (si * 1300, sq * 1300)]
        targets += [(1024, 1024), (-1025, -1025), (1024, -1025), (-1025, 1024), (-2048, -2048),
                    (1023, 1500), (-1024, -1500), (1500, 1023), (2047, -1800)]
    rng.shuffle(targets)
    return targets


# Runs one generator a lane, each yielding the earliest edge of its next register access, in the order
# of those edges, so that the accesses of all lanes are placed in time order.
def interleave(chains):
    pending = [[next(chain), chain] for chain in chains]
    while pending:
        pending.sort(key=lambda item: item[0])
        try:
            pending[0][0] = pending[0][1].send(None)
        except StopIteration:
            pending.pop(0)


# The write-back takes bits 23:7 of each tap part and saturates only at 0x0ffff. A target brings one
# part to 0x0ffff with one bit clear, whose rounding must not saturate: the part is loaded just above
# that window, at (V + 1) / 2, adapts down into it in small steps, and the burst ends on the first
# symbol after which it lies there.
WRITEBACK_TARGETS = {0: [(29, 0, 13), (3, 1, 6), (26, 1, 15)], 1: [(29, 0, 13), (12, 0, 9), (31, 1, 2)]}
TARGET_STEP = 0x0FF
TARGET_SYMBOLS = 40
TARGET_TRIES = 20


def writeback_burst(rng, taps, tap, part, bit, mod):
    pattern = 0xFFFF & ~(1 << bit)
    low = pattern << 7
    start = list(taps)
    value = list(start[tap])
    value[part] = (pattern + 1) >> 1
    start[tap] = tuple(value)
    for _ in range(TARGET_TRIES):
        data = Channel(rng, mod).samples(TARGET_SYMBOLS)
        burst = Burst(start, mod, (0, 0), TARGET_STEP)
        for n in range(TARGET_SYMBOLS):
            burst.symbol(data[2 * n], data[2 * n + 1])
            if low <= (burst.w + burst.b)[tap][part] <= low + 127:
                return start, data[:2 * n + 2], burst.taps()
    raise ValueError(f"no burst brings tap {tap} part {part} to {pattern:#07x}")


# The targets are planned on a copy of the set, which takes a notch coefficient of 0. The model checks
# each planned read.
def writeback_targets(case, lane, sid, taps, after, mod):
    yield after
    step = case.write(page_address(lane, STEP), TARGET_STEP, after)
    edge = step
    for tap, part, bit in WRITEBACK_TARGETS[lane]:
        start_taps, data, taps = writeback_burst(case.rng, taps, tap, part, bit, mod)
        yield edge
        written = case.write(store_address(lane, sid, tap), pack(start_taps[tap]), edge)
        end = case.burst(lane, max(written, step) + WINDOW + 1, sid, mod, len(data) // 2, data=data)
        yield end + WINDOW + 1
        case.read(store_address(lane, sid, tap), end + WINDOW + 1)
        case.predicted.append((case.port_items[-1], pack(taps[tap])))
        edge = case.port


def run_modulation():
    case = Case("modulation", 3, 16000, "every tag_mod code, slicer thresholds, 32-QAM corners, saturation")
    rng = case.rng
    aimed_sid = {0: 40, 1: 41}
    aimed_mods = {0: [2, 0, 4, 6], 1: [1, 3, 5, 7]}
    channel_sid = {0: 12, 1: 13}
    channel_mods = {0: [0, 1, 2, 3], 1: [4, 5, 6, 7]}
    hot_sid = 60
    known = [dict() for _ in range(LANES)]

    # identity sets with frozen steps
    ready = {}
    for lane in range(LANES):
        case.shadow(lane)
        case.write(page_address(lane, STEP), step_code(15, 15), 0, BULK_SPACING)
        ready[lane] = case.write_set(lane, aimed_sid[lane], identity_taps()) + WINDOW + 10

    # bursts aimed at the slicer thresholds
    aimed_end = {}
    for lane in range(LANES):
        start = ready[lane]
        for mod in aimed_mods[lane]:
            targets = slicer_targets(rng, mod)
            end, hits = case.aimed_burst(lane, start, aimed_sid[lane], mod, targets)
            if hits < 0.8 * len(targets):
                raise ValueError(f"modulation: only {hits} of {len(targets)} slicer targets reached")
            start = end + rng.choice([BURST_GAP, 60])
        aimed_end[lane] = end

    # channel sets and the full-scale set, written while the aimed bursts run
    channel_taps = {}
    for lane in range(LANES):
        channel_taps[lane] = plausible_taps(rng)
        last = case.write_set(lane, channel_sid[lane], channel_taps[lane])
        known[lane][channel_sid[lane]] = last
    hot_taps = ([(32767, 32767), (-32768, 32767), (32767, -32768), (-32768, -32768)] + [(0, 0)] * 20
                + [(32767, -32768)] * 8)
    case.write_set(0, hot_sid, hot_taps)

    # saturation burst on lane 0 from the full-scale set
    step = case.write(page_address(0, STEP), step_code(0, 0), aimed_end[0] + WINDOW + 1)
    hot_start = step + WINDOW + 10
    hot_data = [(rng.choice([-2048, 2047, rng.randint(-2048, 2047)]), rng.randint(-2048, 2047))
                for _ in range(40)]
    hot_end = case.burst(0, hot_start, hot_sid, 3, 20, data=hot_data)
    for offset in (STATUS, ERRSUM, SYMCNT):
        case.read(page_address(0, offset), hot_end + WINDOW + 1, BULK_SPACING)
    for tap in (0, 1, 2, 3, 10, 24, 31):
        case.read(store_address(0, hot_sid, tap), hot_end + WINDOW + 1, BULK_SPACING)
    ready[0] = case.write(page_address(0, STEP), 0x066, hot_end + WINDOW + 1) + WINDOW + 10
    ready[1] = case.write(page_address(1, STEP), 0x066, aimed_end[1] + WINDOW + 1) + WINDOW + 10

    # every code through a channel, adapting, then the write-back targets from the adapted sets
    chains = []
    for lane in range(LANES):
        start = ready[lane]
        taps = channel_taps[lane]
        for mod in channel_mods[lane]:
            symbols = rng.randint(22, 30)
            data = Channel(rng, mod).samples(symbols)
            end = case.burst(lane, start, channel_sid[lane], mod, symbols, data=data)
            burst = Burst(taps, mod, (0, 0), 0x066)
            for n in range(symbols):
                burst.symbol(data[2 * n], data[2 * n + 1])
            taps = burst.taps()
            start = end + rng.choice([BURST_GAP, 45])
        chains.append(writeback_targets(case, lane, channel_sid[lane], taps, end + WINDOW + 1, lane))
    interleave(chains)
    if max(max(bounds)[0] for bounds in case.bounds) + LATENCY + 300 > case.edges:
        raise ValueError("modulation: the bursts run past the end")

    traffic(case, list(range(LANES)), known, case.port, case.edges - 400, steps=False, notches=False)
    return case


# Steps of 2^12 from 12304 on one axis reach 16400, whose magnitude >> 4 is 1025, just past the bound of
# 1024, while the sums of the other bounds stay inside when the other part is 0.
BOUND_START = 12304
BOUND_STEP = 0xC66
BOUND_SID = 22
BOUND_SYMBOLS = 40
# an interferer in the direction of the start, which draws c out toward the bound
BOUND_TONE = 350.0
# bursts drawn until one meets the bound
BOUND_DRAWS = 20


# steps of a burst that only the bound on one part's magnitude refuses, and the taps that the burst writes back
def refused_steps(taps, c, step, data):
    burst = Burst(taps, 1, c, step)
    refused = 0
    for n in range(len(data) // 2):
        if n >= 1:
            e, r = burst.e, burst.r
            gi = -sgn(e[0]) * sgn0(r[0]) - sgn(e[1]) * sgn0(r[1])
            gq = sgn(e[0]) * sgn0(r[1]) - sgn(e[1]) * sgn0(r[0])
            scale = 1 << ((step >> 8) & 0xF)
            moved = (sat(burst.c[0] + sgn0(gi) * scale, 16), sat(burst.c[1] + sgn0(gq) * scale, 16))
            refused += sorted(abs(part) for part in moved) == [0, 16400]
        burst.symbol(data[2 * n], data[2 * n + 1])
    return refused, burst.taps()


def run_notch():
    case = Case("notch", 4, 21000, "ingress tones with the notch adapting, NOTCH writes and reads, steps at the bounds")
    rng = case.rng
    sid = 21
    tones = {0: (0.13, 350.0), 1: (-0.21, 300.0)}
    notch_step = {0: 3, 1: 1}
    for lane in range(LANES):
        frequency, _ = tones[lane]
        case.write(page_address(lane, STEP), step_code(6, 6, notch_step[lane]), 0, BULK_SPACING)
        case.write(page_address(lane, NOTCH), pack(rotation(frequency + 0.004)), 0, BULK_SPACING)
        case.write_set(lane, sid, plausible_taps(rng))

    # four bursts a lane: adapting, continuing, rewritten, frozen
    plans = {}
    for lane in range(LANES):
        start = case.port + WINDOW + 400 * lane
        plans[lane] = []
        for _ in range(4):
            end = case.burst(lane, start, sid, rng.randint(0, 1), rng.randint(30, 38), tone=tones[lane])
            plans[lane].append((start, end))
            start = end + 400

    events = []
    for lane in range(LANES):
        frequency, _ = tones[lane]
        ends = plans[lane]
        middle = [(start + end) // 2 for start, end in ends]
        events += [
            (ends[0][1] + WINDOW + 1, "R", page_address(lane, NOTCH), 0),
            (middle[1], "W", page_address(lane, NOTCH), pack(rotation(frequency - 0.003))),
            (middle[1] + 100, "R", page_address(lane, NOTCH), 0),
            (ends[1][1] + WINDOW + 1, "R", page_address(lane, NOTCH), 0),
            (middle[2], "W", page_address(lane, STEP), step_code(6, 6, 0)),
            (ends[2][1] + WINDOW + 1, "R", page_address(lane, NOTCH), 0),
            (ends[3][1] + WINDOW + 1, "R", page_address(lane, NOTCH), 0),
            (ends[3][1] + WINDOW + 1, "R", page_address(lane, ERRSUM), 0),
        ]
    for edge, kind, address, data in sorted(events):
        if kind == "W":
            case.write(address, data, edge)
        else:
            case.read(address, edge)

    # unstable coefficient on lane 1, which saturates the notch states and c
    case.write(page_address(1, STEP), step_code(6, 6, 15), case.port, BULK_SPACING)
    hot_start = case.write(page_address(1, NOTCH), pack((32767, 0)), case.port) + WINDOW + 10
    hot_data = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(60)]
    hot_end = case.burst(1, hot_start, sid, 3, 30, data=hot_data)
    case.read(page_address(1, NOTCH), hot_end + WINDOW + 1)
    case.read(page_address(1, ERRSUM), hot_end + WINDOW + 1)
    case.read(store_address(1, sid, 0), hot_end + WINDOW + 1)
    case.read(store_address(1, sid, 9), hot_end + WINDOW + 1)

    # Steps at the bounds. Each burst starts one step inside the bound of one part, so that the steps that would
    # cross it are refused, and the generator fails unless some are.
    stored = {lane: plausible_taps(rng) for lane in range(LANES)}
    edge = case.port
    for lane in range(LANES):
        edge = case.write(page_address(lane, STEP), BOUND_STEP, edge, BULK_SPACING)
        edge = case.write_set(lane, BOUND_SID, stored[lane], edge)
    starts = [(0, -BOUND_START), (0, BOUND_START), (-BOUND_START, 0), (BOUND_START, 0)]
    for number in range(len(starts)):
        lanes = [(lane, starts[(number + 2 * lane) % len(starts)]) for lane in range(LANES)]
        for lane, c in lanes:
            edge = case.write(page_address(lane, NOTCH), pack(c), edge)
        edge += WINDOW + 10
        ends = []
        for lane, c in lanes:
            tone = (math.atan2(c[1], c[0]) / (2 * math.pi), BOUND_TONE)
            for _ in range(BOUND_DRAWS):
                data = Channel(rng, 1, tone).samples(BOUND_SYMBOLS)
                refused, written = refused_steps(stored[lane], c, BOUND_STEP, data)
                if refused > 0:
                    break
            else:
                raise ValueError(f"notch: no step to a part of 16400 refused from {c} on lane {lane}")
            stored[lane] = written
            ends.append(case.burst(lane, edge + 7 * lane, BOUND_SID, 1, BOUND_SYMBOLS, data=data))
        for lane, end in enumerate(ends):
            case.read(page_address(lane, NOTCH), end + WINDOW + 1)
        edge = max(ends) + WINDOW + 200
    return case


# The notch tracks a CW interferer. Each lane's set has one FFE tap of 1.0 at the main tap and no other, c
# starts 0.15 rad from the interferer, and five bursts of QPSK symbols on the completing samples carry the
# interferer on, phase continuous. The model must end within TRACK_ERROR rad of it with abs(c) below 1, and
# the mean error code of the last burst must be below that of the same run with the notch frozen.
TRACK_BURSTS = 5
TRACK_SYMBOLS = 250
TRACK_OFFSET = 0.15
TRACK_ERROR = 0.1
TRACK_TONE = 300.0
TRACK_STEP = 0x3F6
TRACK_PLANS = {
    "notch_track": [(0, 0.3), (2, -0.5)],
    "notch_track_far": [(8, 0.8), (0, 1.2)],
}

# After the tracking bursts the far run adapts the notch on a set with large taps under every multiplier, so
# that each multiplier's share of r decides the steps: the main tap of 1.0 at z[10] and 0.4 turned taps at
# these places and turns (in cycles)
SPREAD_TAPS = {3: 0.1, 8: 0.35, 15: 0.6, 20: 0.85}
SPREAD_SYMBOLS = 80


def track_data(rng, frequency, bursts):
    data = []
    position = 0
    for _ in range(bursts):
        samples = []
        for _ in range(TRACK_SYMBOLS):
            sent = complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024)))
            for value in (0j, sent):
                noise = complex(rng.gauss(0, 10.0), rng.gauss(0, 10.0))
                samples.append(quantize(value + noise + TRACK_TONE * cmath.exp(1j * frequency * position)))
                position += 1
        data.append(samples)
    return data


def track_outcome(taps, c, step, data):
    for samples in data:
        burst = Burst(taps, 0, c, step)
        for n in range(TRACK_SYMBOLS):
            burst.symbol(samples[2 * n], samples[2 * n + 1])
        taps = burst.taps()
        c = burst.c
    return c, burst.errsum / burst.n


def run_notch_track(name="notch_track", seed=12):
    plans = TRACK_PLANS[name]
    length = TRACK_BURSTS * (TRACK_SYMBOLS * SYMBOL_SPACING + 200) + 4000
    if name == "notch_track_far":
        length += 6000
    titles = ", ".join(f"main tap z[{main}] at {frequency} rad" for main, frequency in plans)
    case = Case(name, seed, length, f"notch tracking a CW interferer, {titles}")
    rng = case.rng
    sid = 40
    starts = {}
    for lane, (main, frequency) in enumerate(plans):
        taps = [(0, 0)] * 32
        taps[main] = (UNITY, 0)
        c = rotation((frequency + TRACK_OFFSET) / (2 * math.pi))
        case.write(page_address(lane, STEP), TRACK_STEP, 0, BULK_SPACING)
        case.write(page_address(lane, NOTCH), pack(c), 0, BULK_SPACING)
        case.write_set(lane, sid, taps)
        data = track_data(rng, frequency, TRACK_BURSTS)
        adapted, mean = track_outcome(taps, c, TRACK_STEP, data)
        frozen = track_outcome(taps, c, TRACK_STEP & 0x0FF, data)[1]
        angle = cmath.phase(complex(*adapted))
        size = abs(complex(*adapted)) / UNITY
        if abs(angle - frequency) >= TRACK_ERROR or size >= 1 or mean >= frozen:
            raise ValueError(f"{name}: lane {lane} ends at {angle:.3f} rad, abs(c) {size:.3f}, mean error code "
                             f"{mean:.2f} against {frozen:.2f} frozen")
        case.notes.append(f"lane {lane}: z[{main}], interferer {frequency} rad, c ends at {angle:.3f} rad, "
                          f"abs(c) {size:.3f}, mean error code {mean:.2f} (frozen {frozen:.2f})")
        starts[lane] = data

    start = case.port + WINDOW
    ends = {}
    for lane, data in starts.items():
        edge = start + 7 * lane
        for samples in data:
            edge = case.burst(lane, edge, sid, 0, TRACK_SYMBOLS, data=samples) + 200
        ends[lane] = edge - 200
    for lane in starts:
        edge = ends[lane] + WINDOW + 1
        for offset in (NOTCH, ERRSUM, SYMCNT):
            edge = case.read(page_address(lane, offset), edge)
    if name != "notch_track_far":
        return case

    spread = [(0, 0)] * 32
    spread[10] = (UNITY, 0)
    for place, turn in SPREAD_TAPS.items():
        spread[place] = rotation(turn, 0.4 * UNITY)
    edge = case.port
    for lane in starts:
        edge = case.write_set(lane, sid + 1, spread, edge)
    edge = case.port + WINDOW
    for lane, (_, frequency) in enumerate(plans):
        samples = track_data(rng, frequency, 1)[0][:2 * SPREAD_SYMBOLS]
        end = case.burst(lane, edge + 7 * lane, sid + 1, 0, SPREAD_SYMBOLS, data=samples)
        case.read(page_address(lane, NOTCH), end + WINDOW + 1)
    return case


# The notch settles on a standing interferer behind a main tap turned by 45 degrees (design review R36, R37).
# Each case's set holds one FFE tap of 1.0 turned by the angle and no other, NOTCH is written with 0 before the
# case, and two bursts of QPSK symbols, turned back by that angle, carry a constant interferer of 700 at phase
# theta and noise of 20 rms. The model must end within 0.1 rad of 0 rad with abs(c) below 16/15 after every
# step, and the last burst's mean error code must be below that with c held at 0. Two cases a lane run back to
# back, each on its own set, within STANDING_LIMIT edges, so that the gate-level run fits sign-off's 40 s.
STANDING_CASES = [(0, -45, 0.2), (10, 45, 1.2), (4, -45, 0.0), (20, -45, 0.5)]
STANDING_SIDS = [44, 45, 46, 47]
STANDING_BURSTS = 2
STANDING_SYMBOLS = 250
STANDING_GAP = 150
STANDING_TONE = 700.0
STANDING_NOISE = 20.0
STANDING_ERROR = 0.1
STANDING_BOUND = 16 / 15
STANDING_STEP = 0x7FC
STANDING_LIMIT = 36000


def standing_data(rng, turn, theta):
    back = cmath.exp(1j * math.radians(turn))
    interferer = STANDING_TONE * cmath.exp(1j * theta)
    data = []
    for _ in range(STANDING_BURSTS):
        samples = []
        for _ in range(STANDING_SYMBOLS):
            sent = complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) / back
            for value in (0j, sent):
                noise = complex(rng.gauss(0, STANDING_NOISE), rng.gauss(0, STANDING_NOISE))
                samples.append(quantize(value + interferer + noise))
        data.append(samples)
    return data


# c, errsum and symbol count after each burst, and the largest abs(c) after any symbol
def standing_outcome(taps, step, data):
    c = (0, 0)
    largest = 0.0
    results = []
    for samples in data:
        burst = Burst(taps, 0, c, step)
        for n in range(STANDING_SYMBOLS):
            burst.symbol(samples[2 * n], samples[2 * n + 1])
            largest = max(largest, abs(complex(*burst.c)) / UNITY)
        taps = burst.taps()
        c = burst.c
        results.append((c, burst.errsum, burst.n))
    return results, largest


def run_notch_standing():
    lanes = {lane: [index for index in range(len(STANDING_CASES)) if index % LANES == lane] for lane in range(LANES)}
    burst_edges = (STANDING_SYMBOLS - 1) * SYMBOL_SPACING + SYMBOL_SPACING // 2
    setup = LANES * (2 + FFE_TAPS + DFE_TAPS) * BULK_SPACING + WINDOW
    bursts = max(len(cases) for cases in lanes.values()) * STANDING_BURSTS
    tail = WINDOW + 1 + 3 * LANES * SPACING + DEADLINE
    length = setup + bursts * burst_edges + (bursts - 1) * STANDING_GAP + tail
    if length >= STANDING_LIMIT:
        raise ValueError(f"notch_standing: {length} edges, not below {STANDING_LIMIT}")
    case = Case("notch_standing", 19, length,
                "notch on a standing interferer behind main taps turned by 45 degrees, c from 0")
    rng = case.rng

    taps = {}
    outcomes = {}
    for index, (main, turn, theta) in enumerate(STANDING_CASES):
        lane = index % LANES
        taps[index] = [(0, 0)] * 32
        taps[index][main] = rotation(turn / 360)
        data = standing_data(rng, turn, theta)
        results, largest = standing_outcome(taps[index], STANDING_STEP, data)
        held = standing_outcome(taps[index], STANDING_STEP & 0x0FF, data)[0]
        c, errsum, count = results[-1]
        angle = cmath.phase(complex(*c))
        size = abs(complex(*c)) / UNITY
        mean = errsum / count
        held_mean = held[-1][1] / held[-1][2]
        if abs(angle) >= STANDING_ERROR or largest >= STANDING_BOUND or mean >= held_mean:
            raise ValueError(f"notch_standing: z[{main}] turned {turn} degrees, interferer at {theta} rad, c ends at "
                             f"{angle:.3f} rad, largest abs(c) {largest:.3f}, mean error code {mean:.2f} against "
                             f"{held_mean:.2f} held")
        case.notes.append(f"lane {lane}: z[{main}] turned {turn:+d} deg, interferer at {theta} rad, c ends at "
                          f"{angle:.3f} rad, abs(c) {size:.3f}, largest {largest:.3f}, mean error code {mean:.2f} "
                          f"(held {held_mean:.2f})")
        outcomes[index] = (data, results)

    # STEP, NOTCH and the first set of each lane, then the cases of each lane back to back
    for lane in range(LANES):
        case.write(page_address(lane, STEP), STANDING_STEP, 0, BULK_SPACING)
        case.write(page_address(lane, NOTCH), pack((0, 0)), 0, BULK_SPACING)
    for lane, cases in lanes.items():
        case.write_set(lane, STANDING_SIDS[cases[0]], taps[cases[0]])
    plans = {}
    for lane, cases in lanes.items():
        edge = case.port + WINDOW + 7 * lane
        for index in cases:
            data = outcomes[index][0]
            spans = []
            for samples in data:
                end = case.burst(lane, edge, STANDING_SIDS[index], 0, STANDING_SYMBOLS, data=samples)
                spans.append((edge, end))
                edge = end + STANDING_GAP
            plans[index] = spans

    # The set of each later case is written during the first burst of the case before and NOTCH is cleared
    # during its last, so that the case's start tag takes c = 0. NOTCH is read after every burst, and ERRSUM and
    # SYMCNT after the last burst of each case, before the lane's next burst ends and against the predicted values.
    events = []
    for lane, cases in lanes.items():
        for index, following in zip(cases, cases[1:]):
            latest = plans[following][0][0] - WINDOW - 1
            events.append((plans[index][0][0] + 1, 0, lane, "set", following, latest))
            events.append((plans[index][-1][0] + WINDOW + 1, 1, lane, "notch", following, latest))
        spans = [(index, number, end) for index in cases for number, (_, end) in enumerate(plans[index])]
        for place, (index, number, end) in enumerate(spans):
            c, errsum, count = outcomes[index][1][number]
            reads = [(NOTCH, pack(c))]
            if number == STANDING_BURSTS - 1:
                reads += [(ERRSUM, errsum & 0xFFFFF), (SYMCNT, count & 0xFFFF)]
            latest = spans[place + 1][2] if place + 1 < len(spans) else math.inf
            events.append((end + WINDOW + 1, 2, lane, "read", reads, latest))
    for edge, _, lane, kind, what, latest in sorted(events, key=lambda event: event[:3]):
        if kind == "set":
            placed = case.write_set(lane, STANDING_SIDS[what], taps[what], edge)
        elif kind == "notch":
            placed = case.write(page_address(lane, NOTCH), pack((0, 0)), edge)
        else:
            placed = edge
            for offset, value in what:
                placed = case.read(page_address(lane, offset), placed)
                case.predicted.append((case.port_items[-1], value))
        if placed > latest:
            raise ValueError(f"notch_standing: {kind} access on lane {lane} at edge {placed}, after edge {latest}")
    return case


# A register write to the set of a burst that has just ended, raised edge by edge through the edges at which
# its store access meets the write-back, after short bursts and after one-sample bursts, whose load and
# write-back come back to back. The steps are set so that no burst changes a stored tap, so the set is the same
# whichever way the write and the write-back are ordered, and the written tap must read back as written.
RACE_OFFSETS = range(9, 22)
RACE_PHASES = 3
RACE_STEP = 0x0FF
RACE_SYMBOLS = 3


def run_store_race():
    case = Case("store_race", 13, 34000, "register writes racing the write-back after short and one-sample bursts")
    rng = case.rng
    sids = {0: 9, 1: 50}
    stored = {}
    for lane, sid in sids.items():
        case.write(page_address(lane, STEP), RACE_STEP, 0, BULK_SPACING)
        stored[lane] = plausible_taps(rng)
        case.write_set(lane, sid, stored[lane])

    edge = case.port + WINDOW
    races = [(offset, single, phase) for offset in RACE_OFFSETS for single in (False, True)
             for phase in range(RACE_PHASES)]
    for offset, single, phase in races:
        lane = (offset + single + phase) % 2
        edge += phase
        sid = sids[lane]
        if single:
            case.sample(edge, lane, (rng.randint(-1500, 1500), rng.randint(-1500, 1500)), 1, 1, sid, 0)
            case.bound(lane, edge, sid)
            end = edge
        else:
            end = case.burst(lane, edge, sid, rng.randint(0, 1), RACE_SYMBOLS)
        tap = rng.randrange(32)
        value = stored[lane][tap]
        while value == stored[lane][tap]:
            value = (rng.randint(-30000, 30000), rng.randint(-30000, 30000))
        stored[lane][tap] = value
        case.write(store_address(lane, sid, tap), pack(value), end + offset, SPACING, free=True)
        case.read(store_address(lane, sid, tap), end + offset + 200, SPACING, free=True)
        edge = end + offset + 200 + SPACING + 40

    def unchanged(block):
        for lane, sid in sids.items():
            if block.lanes[lane].store[sid] != stored[lane]:
                raise ValueError(f"store_race: a burst on lane {lane} changed a stored tap of SID {sid}")
    case.finals.append(unchanged)
    return case


def run_registers(revision="base"):
    case = Case("registers", 5, 13000, "register page, lane select, absent lanes, store window and shadowing",
                revision)
    rng = case.rng
    page = [STEP, NOTCH, STATUS, ERRSUM, SYMCNT, GUARD, 6, 0x7FF]

    # every lane address, absent lanes included
    selects = range(4)
    for lane in selects:
        for offset in page:
            case.read(page_address(lane, offset), 0, BULK_SPACING)

    steps = [0x000, 0x123, 0xFFFFFFFF, 0xABCDE5A5]
    for lane in selects:
        case.write(page_address(lane, STEP), steps[lane], 0, BULK_SPACING)
    case.write(page_address(1, NOTCH), 0x12345678, 0, BULK_SPACING)
    case.write(page_address(3, NOTCH), 0x7FFF8000, 0, BULK_SPACING)
    for lane in (1, 3):
        for offset in (STATUS, ERRSUM, SYMCNT, GUARD, 6, 0x7FF):
            case.write(page_address(lane, offset), 0xFFFFFFFF, 0, BULK_SPACING)
    for lane in selects:
        for offset in page[:6]:
            case.read(page_address(lane, offset), 0, BULK_SPACING)

    # Each absent lane writes other patterns to the same taps after a present
    # lane, so a lane select that drops bit 13 overwrites them.
    patterns = [0x80007FFF, 0x7FFF8000, 0xFFFFFFFF, 0x00000000, 0x12345678, 0xFEDC0123]
    window = [(0, 0), (63, 31), (17, 5), (42, 24)]
    for lane in selects:
        for index, (sid, tap) in enumerate(window):
            value = patterns[(lane + index) % len(patterns)]
            case.write(store_address(lane, sid, tap), value, 0, BULK_SPACING)
    for lane in selects:
        for sid, tap in window:
            case.read(store_address(lane, sid, tap), 0, BULK_SPACING)

    # shadowing of STEP and NOTCH over two bursts on lane 0
    sid = 30
    case.write(page_address(0, STEP), 0x066, 0, BULK_SPACING)
    ready = case.write_set(0, sid, plausible_taps(rng)) + WINDOW + 10
    first_end = case.burst(0, ready, sid, 1, 50)
    second_start = first_end + 600
    second_end = case.burst(0, second_start, sid, 1, 30)
    middle = (ready + first_end) // 2
    case.write(page_address(0, STEP), step_code(4, 10), middle - 300)
    case.write(page_address(0, NOTCH), pack((3000, -2000)), middle - 200)
    for offset in (STEP, NOTCH, STATUS, ERRSUM, SYMCNT):
        case.read(page_address(0, offset), middle)
    for offset in (STEP, NOTCH, STATUS, ERRSUM, SYMCNT):
        case.read(page_address(0, offset), first_end + WINDOW + 1)
    case.read(store_address(0, sid, MAIN_TAP), second_start + WINDOW + 1)
    for offset in (NOTCH, STATUS, ERRSUM, SYMCNT):
        case.read(page_address(0, offset), second_end + WINDOW + 1)
    for tap in (0, MAIN_TAP, 23, 24, 31):
        case.read(store_address(0, sid, tap), case.port)

    # Taps 2k and 2k + 1 share a 64-bit memory word. One tap of each memory and half is written after
    # its neighbour, which must read back unchanged.
    pairs = [8 * ((memory + half) % 4) + 2 * memory + half for memory in range(4) for half in range(2)]
    for lane in range(LANES):
        for tap in pairs:
            case.write(store_address(lane, 50, tap ^ 1), rng.getrandbits(32), case.port, BULK_SPACING)
        for tap in pairs:
            case.write(store_address(lane, 50, tap), rng.getrandbits(32), case.port, BULK_SPACING)
        for tap in pairs:
            case.read(store_address(lane, 50, tap ^ 1), case.port, BULK_SPACING)
    return case


def run_protocol():
    case = Case("protocol", 6, 13000, "burst protocol errors and the outcomes of the burst table")
    rng = case.rng
    sets = {0: 5, 1: 6}

    # lone end tag against SID 0
    sid_zero = [0, 7, 8, 15, 16, 23, 24, 31]
    for tap in sid_zero:
        case.write(store_address(0, 0, tap), pack((rng.randint(-20000, 20000), rng.randint(-20000, 20000))),
                   0, BULK_SPACING)
    lone = case.port + 20
    case.sample(lone, 0, (100, -100), end=1)
    case.bound(0, lone)

    for lane in range(LANES):
        case.write_set(lane, sets[lane], plausible_taps(rng))
    for tap in sid_zero:
        case.read(store_address(0, 0, tap), lone + WINDOW + 1, BULK_SPACING)
    ready = {lane: case.port + WINDOW + 100 * lane for lane in range(LANES)}
    marks = {}

    # lane 0: a burst that ends on a first sample, then a one-sample burst
    sid = sets[0]
    start = ready[0]
    end = case.burst(0, start, sid, 0, 20)
    start = end + BURST_GAP
    pairs = case.timing(start, 9, SYMBOL_SPACING, False)
    data = Channel(rng, 1).samples(9)
    for n, (first, completing) in enumerate(pairs[:8]):
        case.sample(first, 0, data[2 * n], start=int(n == 0), sid=sid, mod=1)
        case.sample(completing, 0, data[2 * n + 1])
    case.sample(pairs[8][0], 0, data[16], end=1)
    case.bound(0, start, sid)
    case.bound(0, pairs[8][0], sid)
    single = pairs[8][0] + 600
    case.sample(single, 0, (500, 500), start=1, end=1, sid=sid, mod=0)
    case.bound(0, single, sid)
    after_single = case.burst(0, single + 600, sid, 2, 30)
    marks["short"] = (pairs[8][0], single, after_single)

    # lane 1: start without end, then a lone end tag
    sid = sets[1]
    first_end = case.burst(1, ready[1], sid, 1, 25)
    start = first_end + 300
    pairs = case.timing(start, 30, SYMBOL_SPACING, False)
    data = Channel(rng, 3).samples(30)
    for n, (first, completing) in enumerate(pairs[:20]):
        case.sample(first, 1, data[2 * n], start=int(n == 0), sid=sid, mod=3)
        case.sample(completing, 1, data[2 * n + 1])
    offending = pairs[19][1] + 5
    ignored = case.timing(offending, 10, SYMBOL_SPACING, False)
    ignored_data = Channel(rng, 0).samples(10)
    for n, (first, completing) in enumerate(ignored):
        case.sample(first, 1, ignored_data[2 * n], start=int(n == 0), sid=sid, mod=0)
        case.sample(completing, 1, ignored_data[2 * n + 1], end=int(n == 9))
    case.bound(1, start, sid)
    case.bound(1, offending, sid)
    case.bound(1, ignored[-1][1], sid)
    loose_end = ignored[-1][1] + 500
    case.sample(loose_end, 1, (0, 0), end=1)
    case.bound(1, loose_end)
    final_end = case.burst(1, loose_end + 300, sid, 0, 20)
    marks["abandon"] = (offending, loose_end, final_end)

    # lane 1: start too soon after an end, completing sample too early
    end = case.burst(1, final_end + 400, sid, 0, 20)
    early = end + BURST_GAP - 1
    early_pairs = case.timing(early, 3, SYMBOL_SPACING, False)
    for n, (first, completing) in enumerate(early_pairs):
        case.sample(first, 1, (200, 200), start=int(n == 0), sid=sid, mod=0)
        case.sample(completing, 1, (900, -900), end=int(n == 2))
    case.bound(1, early, sid)
    case.bound(1, early_pairs[-1][1])
    start = early_pairs[-1][1] + BURST_GAP
    data = Channel(rng, 1).samples(20)
    pairs = case.timing(start, 20, SYMBOL_SPACING, False)
    case.bound(1, start, sid)
    for n, (first, completing) in enumerate(pairs[:10]):
        case.sample(first, 1, data[2 * n], start=int(n == 0), sid=sid, mod=1)
        case.sample(completing, 1, data[2 * n + 1])
    previous = pairs[9][1]
    case.sample(previous + 20, 1, data[20])
    case.sample(previous + SYMBOL_SPACING - 1, 1, data[21])
    case.bound(1, previous + SYMBOL_SPACING - 1)
    resume = previous + SYMBOL_SPACING - 1 + 15
    pairs = case.timing(resume, 9, SYMBOL_SPACING, False)
    for n, (first, completing) in enumerate(pairs):
        case.sample(first, 1, data[22 + 2 * n])
        case.sample(completing, 1, data[23 + 2 * n], end=int(n == 8))
    case.bound(1, pairs[-1][1], sid)
    marks["early"] = (early, pairs[-1][1])

    # lane 0: register write into the active set, then the same SID twice in a row
    sid = sets[0]
    start = after_single + 400
    long_end = case.burst(0, start, sid, 2, 80)
    second_end = case.burst(0, long_end + BURST_GAP, sid, 2, 40)
    third_end = case.burst(0, second_end + BURST_GAP, sid, 1, 40)
    marks["skip"] = (start, long_end, second_end, third_end)

    # register traffic in edge order
    events = []
    short_end, single_edge, after_single = marks["short"]
    events += [(short_end + WINDOW + 1, "R", page_address(0, SYMCNT)),
               (short_end + WINDOW + 1, "R", page_address(0, ERRSUM)),
               (single_edge + WINDOW + 1, "R", page_address(0, SYMCNT)),
               (single_edge + WINDOW + 1, "R", page_address(0, ERRSUM)),
               (single_edge + WINDOW + 1, "R", page_address(0, NOTCH)),
               (after_single + WINDOW + 1, "R", page_address(0, STATUS))]
    offending, loose_end, final_end = marks["abandon"]
    events += [(offending + WINDOW + 1, "R", page_address(1, STATUS)),
               (offending + WINDOW + 1, "R", page_address(1, ERRSUM)),
               (offending + WINDOW + 1, "R", page_address(1, SYMCNT))]
    events += [(loose_end + WINDOW + 1, "R", store_address(1, sets[1], tap)) for tap in (0, 10, 24)]
    events += [(final_end + WINDOW + 1, "R", page_address(1, STATUS))]
    early, early_end = marks["early"]
    events += [(early + WINDOW + 1, "R", page_address(1, STATUS)),
               (early_end + WINDOW + 1, "R", page_address(1, STATUS)),
               (early_end + WINDOW + 1, "R", page_address(1, SYMCNT))]
    start, long_end, second_end, third_end = marks["skip"]
    middle = (start + long_end) // 2
    events += [(middle - 400, "R", store_address(0, sid, MAIN_TAP)),
               (middle, "W", store_address(0, sid, 12)),
               (middle + 200, "R", store_address(0, sid, 12)),
               (middle + 300, "R", store_address(0, sid, MAIN_TAP))]
    for edge, kind, address in sorted(events):
        if kind == "W":
            case.write(address, pack((rng.randint(-3000, 3000), rng.randint(-3000, 3000))), edge)
        else:
            case.read(address, edge)
    for tap in (0, MAIN_TAP, 12, 24, 31):
        case.read(store_address(0, sid, tap), third_end + WINDOW + 1)
    return case


def last_burst(case, lane, start, sid, end, choose):
    rng = case.rng
    while True:
        symbols = (end - start - 15) // SYMBOL_SPACING + 1
        if symbols <= 80:
            break
        finish = case.burst(lane, start, choose(start), rng.randint(0, 3), rng.randint(20, 50))
        start = finish + BURST_GAP
    start = end - 15 - SYMBOL_SPACING * (symbols - 1)
    finish = case.burst(lane, start, sid, rng.randint(0, 3), symbols)
    assert finish == end


def run_reset_main():
    case = Case("reset_main", 7, 21000, "rst_n in mid-traffic, cut write-backs, release edges")
    rng = case.rng
    cut = [[10, 11, 12], [26, 27, 28]]
    kept = 29
    known = [dict() for _ in range(LANES)]

    def chooser(lane, sids):
        def choose(start):
            loaded = [sid for sid in sids if sid in known[lane] and known[lane][sid] + WINDOW < start]
            return rng.choice(loaded)
        return choose

    for lane in range(LANES):
        case.write(page_address(lane, STEP), step_code(4, 5, lane % 2), 0, BULK_SPACING)
        case.write(page_address(lane, NOTCH), pack((lane * 100, -50)), 0, BULK_SPACING)
    ready = []
    for lane in range(LANES):
        last = case.write_set(lane, cut[lane][0], plausible_taps(rng))
        known[lane][cut[lane][0]] = last
        ready.append(last + WINDOW + 10)
    for lane in range(LANES):
        last = case.write_set(lane, cut[lane][1], plausible_taps(rng))
        known[lane][cut[lane][1]] = last
    sid_zero = [0, 9, 18, 27]
    for tap in sid_zero:
        case.write(store_address(0, 0, tap), pack((rng.randint(-9000, 9000), 1000 + tap)), 0, BULK_SPACING)
    writes_done = case.port

    # first reset: write-backs cut 2 and 22 edges after their end tags
    fall = writes_done + 1500
    rise = fall + 20
    for lane, offset in ((0, 2), (1, 22)):
        last_burst(case, lane, ready[lane], cut[lane][0], fall - offset, chooser(lane, cut[lane][:2]))
    case.main_reset(fall, rise)

    # start tags at R + 3 and R + 4, the first ending as a lone end tag
    pairs = case.timing(rise + 3, 20, SYMBOL_SPACING, False)
    data = Channel(rng, 0).samples(20)
    for n, (first_edge, completing) in enumerate(pairs):
        case.sample(first_edge, 0, data[2 * n], start=int(n == 0), sid=0, mod=0)
        case.sample(completing, 0, data[2 * n + 1], end=int(n == 19))
    case.bound(0, pairs[-1][1])
    lone = pairs[-1][1]
    starts = [lone + 300, case.burst(1, rise + 4, cut[1][1], rng.randint(0, 3), 60) + BURST_GAP]

    # Second reset: write-backs cut 10 and 30 edges after their end tags, and
    # the following bursts run into the reset. Lane 1's start tag at F loads a
    # set that no burst writes back.
    second_fall = rise + 7500
    second_rise = second_fall + 40
    for lane, offset in ((0, 10), (1, 30)):
        end = second_fall - offset
        last_burst(case, lane, starts[lane], cut[lane][1], end, lambda start, sid=cut[lane][1]: sid)
        case.burst(lane, end + BURST_GAP, kept if lane == 1 else cut[lane][2], 2, 10)
    case.main_reset(second_fall, second_rise)

    # third reset: write-backs cut 18 and 26 edges after their end tags, then a start tag at R + 5
    third_fall = second_rise + 3000
    third_rise = third_fall + 20
    for lane, offset in ((0, 18), (1, 26)):
        start = second_fall + 400 + 20 * lane
        sid = cut[lane][2]
        last_burst(case, lane, start, sid, third_fall - offset, lambda start, sid=sid: sid)
    case.main_reset(third_fall, third_rise)
    kept_end = case.burst(1, third_rise + 5, kept, rng.randint(0, 3), 40)

    traffic(case, list(range(LANES)), known, writes_done, fall - WINDOW - 200)

    # access in the first cycle after the release, then the reset values
    for lane in range(LANES):
        del known[lane][cut[lane][0]]
    case.write(page_address(0, STEP), step_code(7, 7), rise, free=True)
    case.read(page_address(0, STEP), rise + 4)
    for offset in (STEP, NOTCH, STATUS, ERRSUM, SYMCNT):
        case.read(page_address(1, offset), rise + 4)
    for offset in (NOTCH, STATUS, ERRSUM):
        case.read(page_address(0, offset), rise + 4)
    for tap in sid_zero:
        case.read(store_address(0, 0, tap), lone + WINDOW + 1)
    for lane in range(LANES):
        case.check_set(lane, cut[lane][0], case.port)
        case.read(store_address(lane, cut[lane][1], rng.randrange(32)), case.port)

    # sets of the later resets, written while the bursts run on the others
    for lane in range(LANES):
        known[lane][cut[lane][2]] = case.write_set(lane, cut[lane][2], plausible_taps(rng))
    known[1][kept] = case.write_set(1, kept, plausible_taps(rng))
    if case.port > second_fall - WINDOW - 200:
        raise ValueError("reset_main: the sets are written too late for the second reset")
    traffic(case, list(range(LANES)), known, case.port, second_fall - WINDOW - 200)

    # access held through the second reset
    for lane in range(LANES):
        del known[lane][cut[lane][1]]
    case.write(page_address(0, STEP), step_code(5, 4), second_fall + 10, free=True)
    case.read(page_address(0, STEP), second_rise + 4)
    for lane in range(LANES):
        case.check_set(lane, cut[lane][1], case.port)
    case.read(store_address(0, cut[0][2], 5), case.port)
    case.read(store_address(1, kept, 5), case.port)
    traffic(case, list(range(LANES)), known, case.port, third_fall - WINDOW - 200)

    for lane in range(LANES):
        del known[lane][cut[lane][2]]
        case.check_set(lane, cut[lane][2], third_rise + 4)
    case.read(store_address(1, kept, 5), kept_end + WINDOW + 1)
    for lane in range(LANES):
        for offset in (NOTCH, STATUS, ERRSUM, SYMCNT):
            case.read(page_address(lane, offset), case.port)
    return case


def run_reset_reg():
    case = Case("reset_reg", 8, 7000, "reg_rst_n during a delayed store access, access after release")
    rng = case.rng
    sid = 14
    spare = 50
    for tap in (3, 5, 17):
        case.write(store_address(0, spare, tap), pack((rng.randint(-9000, 9000), -tap)), 0, BULK_SPACING)
    case.write(page_address(0, STEP), step_code(5, 6, 1), 0, BULK_SPACING)
    ready = case.write_set(0, sid, plausible_taps(rng)) + WINDOW + 10

    start = ready
    ends = []
    for symbols in (40, 6, 30, 6, 40, 30):
        end = case.burst(0, start, sid, rng.randint(0, 3), symbols)
        ends.append(end)
        start = end + BURST_GAP
    case.read(page_address(0, STATUS), ready)

    # write behind the load of the next burst, cut by reg_rst_n
    access = ends[1] + 24
    case.write(store_address(0, spare, 3), pack((1234, -4321)), access, 16, free=True)
    case.port_reset(access + 16, access + 40)
    case.read(store_address(0, spare, 3), access + 40, free=True)

    # read behind a write-back, cut, then a register read at release
    access = ends[3] - 4
    case.read(store_address(0, spare, 5), access, 16, free=True)
    case.port_reset(access + 16, access + 40)
    case.read(page_address(0, STEP), access + 40, free=True)

    # reset with the port idle
    idle = ends[4] + 400
    case.port_reset(idle, idle + 30)
    case.write(store_address(0, spare, 17), pack((-1, 1)), idle + 30, free=True)
    case.read(store_address(0, spare, 17), idle + 30 + SPACING)
    for offset in (STEP, STATUS, ERRSUM, SYMCNT):
        case.read(page_address(0, offset), ends[5] + WINDOW + 1)
    return case


# The guard run takes its samples at half scale and its main tap near 2.0, so
# that a spike can drive the error to its 12-bit limit and the magnitude code
# to 15.
def guard_taps(rng):
    taps = plausible_taps(rng)
    taps[MAIN_TAP] = (2 * UNITY - rng.randint(1, 600), rng.randint(-200, 200))
    return taps


def impulses(rng, data, count):
    noisy = list(data)
    for position in rng.sample(range(1, len(data) // 2), count):
        spike = rng.uniform(150, 2600) * cmath.exp(2j * math.pi * rng.random())
        width = rng.randint(1, 2)
        for index in range(2 * position + 2 - width, 2 * position + 2):
            noisy[index] = quantize(complex(*noisy[index]) + spike)
    return noisy


def skips(guard, code):
    return guard != 0 and code > guard


class RuledBurst(Burst):
    def __init__(self, settings, rule):
        super().__init__(*settings)
        self.rule = rule

    def guarded(self):
        return self.rule(self.n, magnitude_code(self.e))


# Runs a burst from its load settings with a skip rule of (n, m(n - 1)), and
# returns its outputs, write-back and notch coefficient with the codes that
# symbols 1 on are judged by.
def replay(settings, data, rule):
    burst = RuledBurst(settings, rule)
    outputs = []
    codes = []
    for n in range(len(data) // 2):
        codes.append(magnitude_code(burst.e))
        outputs.append(burst.symbol(data[2 * n], data[2 * n + 1]))
    return (outputs, burst.taps(), burst.c), codes[1:]


# Near misses of the skip rule that the burst's outputs must expose: no guard,
# a comparison off by one either way, T = 0 taken as a threshold, and a GUARD
# write made during the burst taken at once from symbol `change` on.
def near_misses(guard, later, change):
    rules = {}
    if guard == 0:
        rules["T = 0 as a threshold"] = lambda n, code: code > 0
    else:
        rules["m >= T"] = lambda n, code: code >= guard
    if 0 < guard < 15:
        rules["no guard"] = lambda n, code: False
        rules["m > T + 1"] = lambda n, code: code > guard + 1
    if later is not None:
        rules[f"T = {later} from symbol {change}"] = \
            lambda n, code: skips(later if n >= change else guard, code)
    return rules


def missed(settings, data, later, change):
    guard = settings[4]
    result = replay(settings, data, lambda n, code: skips(guard, code))[0]
    return [name for name, rule in near_misses(guard, later, change).items()
            if replay(settings, data, rule)[0][0] == result[0]]


def guard_burst(rng, settings, later, tone):
    for _ in range(GUARD_TRIES):
        data = Channel(rng, settings[1], tone).samples(GUARD_SYMBOLS)
        data = impulses(rng, [(i >> 1, q >> 1) for i, q in data], GUARD_SPIKES)
        if not missed(settings, data, later, GUARD_LATE):
            return data, replay(settings, data, lambda n, code: skips(settings[4], code))[0]
    raise ValueError(f"guard: no burst in {GUARD_TRIES} tries tells T = {settings[4]} from its near misses")


GUARD_THRESHOLDS = {0: [0, 2, 9, 15], 1: [15, 7, 1, 0]}
GUARD_MODULATIONS = {0: [0, 1, 0, 1], 1: [1, 0, 0, 1]}
GUARD_SYMBOLS = 50
GUARD_SPIKES = 10
GUARD_TRIES = 100
GUARD_LATE = 20


def run_guard():
    case = Case("guard", 9, 12000, "guard thresholds 0 to 15 over back-to-back bursts with impulse noise", "guard")
    rng = case.rng
    sids = {0: 33, 1: 34}
    tones = {0: None, 1: (0.17, 250.0)}
    steps = {0: step_code(3, 4), 1: step_code(3, 4, 2)}
    notches = {0: (0, 0), 1: rotation(tones[1][0] + 0.004)}
    thresholds = GUARD_THRESHOLDS

    # threshold of the first bursts, lane 1 with the upper bits set
    for lane in range(LANES):
        case.write(page_address(lane, STEP), steps[lane], 0, BULK_SPACING)
        case.read(page_address(lane, GUARD), 0, BULK_SPACING)
    case.write(page_address(1, GUARD), 0xFFFFFFF0 | thresholds[1][0], 0, BULK_SPACING)
    case.write(page_address(1, NOTCH), pack(notches[1]), 0, BULK_SPACING)
    case.read(page_address(1, GUARD), 0, BULK_SPACING)
    taps = {}
    for lane in range(LANES):
        taps[lane] = guard_taps(rng)
        case.write_set(lane, sids[lane], taps[lane])

    # Four bursts a lane at the minimum gap, with impulses. Each burst starts
    # from the write-back and notch coefficient of the one before it.
    plans = {}
    for lane in range(LANES):
        start = case.port + WINDOW + 700 * lane
        plans[lane] = []
        state = (taps[lane], notches[lane])
        for index, mod in enumerate(GUARD_MODULATIONS[lane]):
            later = thresholds[lane][index + 1] if index + 1 < len(thresholds[lane]) else None
            settings = (state[0], mod, state[1], steps[lane], thresholds[lane][index])
            data, result = guard_burst(rng, settings, later, tones[lane])
            end = case.burst(lane, start, sids[lane], mod, GUARD_SYMBOLS, data=data)
            plans[lane].append((start, end, data))
            state = result[1:]
            start = end + BURST_GAP

    # each GUARD write lands in the burst before its own, between reads of the old and the new value
    events = []
    for lane in range(LANES):
        for index, (start, end, _) in enumerate(plans[lane][:-1]):
            data = thresholds[lane][index + 1] | (rng.getrandbits(28) << 4)
            accesses = [("R", GUARD, 0), ("W", GUARD, data), ("R", GUARD, 0), ("R", ERRSUM, 0), ("R", SYMCNT, 0)]
            if tones[lane]:
                accesses.append(("R", NOTCH, 0))
            for order, (kind, offset, value) in enumerate(accesses):
                events.append((start + WINDOW + 1, lane, index, order, kind, page_address(lane, offset), value))
    writes = {}
    for edge, lane, index, _, kind, address, data in sorted(events):
        placed = case.write(address, data, edge) if kind == "W" else case.read(address, edge)
        if placed > plans[lane][index][1] - WINDOW:
            raise ValueError(f"guard: access at edge {placed} falls outside burst {index} of lane {lane}")
        if kind == "W":
            writes[(lane, index)] = placed

    finish = max(plans[lane][-1][1] for lane in range(LANES)) + WINDOW + 1
    for lane in range(LANES):
        for offset in (GUARD, STEP, NOTCH, STATUS, ERRSUM, SYMCNT):
            case.read(page_address(lane, offset), finish, BULK_SPACING)
        for tap in (0, MAIN_TAP, 23, 24, 31):
            case.read(store_address(lane, sids[lane], tap), finish, BULK_SPACING)

    guard_checks(case, plans, writes)
    return case


# The bursts were chosen on a prediction of the lane, so the checks are made
# again on the model's own run: its expected outputs must leave the base
# model's, and every burst must tell its threshold from the near misses.
def guard_checks(case, plans, writes):
    _, base_outputs = case.simulate("base")
    block, outputs = case.simulate()
    for lane in range(LANES):
        if [line for line in outputs if line[1] == lane] == [line for line in base_outputs if line[1] == lane]:
            raise ValueError(f"guard: lane {lane} gives the base revision's outputs")

    counts = {}
    for lane in range(LANES):
        loaded = block.lanes[lane].bursts
        if [entry[0] for entry in loaded] != [plan[0] for plan in plans[lane]]:
            raise ValueError(f"guard: lane {lane} loads other bursts than planned")
        for index, ((_, settings, burst), (start, _, data)) in enumerate(zip(loaded, plans[lane])):
            guard = settings[4]
            if guard != GUARD_THRESHOLDS[lane][index]:
                raise ValueError(f"guard: burst {index} of lane {lane} runs T = {guard}")
            result, codes = replay(settings, data, lambda n, code: skips(guard, code))
            if result[1:] != (burst.taps(), burst.c):
                raise ValueError(f"guard: burst {index} of lane {lane} replays otherwise")
            later = change = None
            if (lane, index) in writes:
                later = GUARD_THRESHOLDS[lane][index + 1]
                change = (writes[(lane, index)] + DEADLINE - start) // SYMBOL_SPACING + 1
            hidden = missed(settings, data, later, change)
            if hidden:
                raise ValueError(f"guard: burst {index} of lane {lane} gives the outputs of {', '.join(hidden)}")
            skipped = sum(skips(guard, code) for code in codes)
            total = counts.setdefault((lane, guard), [0, 0])
            total[0] += skipped
            total[1] += len(codes) - skipped

    for (lane, guard), (skipped, adapted) in sorted(counts.items()):
        if adapted == 0 or (guard not in (0, 15) and skipped == 0):
            raise ValueError(f"guard: lane {lane} with T = {guard} skips {skipped} and adapts {adapted}")
        case.notes.append(f"lane {lane} T = {guard:2d}: {skipped:3d} symbols skipped, {adapted:3d} adapted")


# Each hangover rule is judged on the codes m(n - 1) of updates 1 to n, which
# it sees as `judged`. The near misses differ from the rule in one way each.
def hangover_rule(guard, length=1, restart=True, zero_disables=True, carried=False, trip_zero=False,
                  later=None, change=None):
    loads = {}
    hangs = {}

    def threshold(n):
        return later if later is not None and n >= change else guard

    def trip(n, judged):
        if trip_zero and threshold(n) == 0:
            return judged[n] > 0
        return skips(threshold(n), judged[n])

    def load(n, judged):
        if not zero_disables:
            return judged[n] > threshold(n)
        return trip(n, judged)

    def rule(n, judged):
        loads[n] = load(n, judged)
        hang = n == 1 and carried
        for back in range(1, length + 1):
            if n - back >= 1 and loads[n - back] and (restart or not hangs[n - back]):
                hang = True
        hangs[n] = hang
        return trip(n, judged) or hang

    return rule


def judging(rule):
    judged = {}

    def guarded(n, code):
        judged[n] = code
        return rule(n, judged)

    return guarded


def trace(settings, data, rule, symbols=None):
    burst = RuledBurst(settings[:5] + (False,), judging(rule))
    outputs = []
    codes = []
    for n in range(symbols or len(data) // 2):
        outputs.append(burst.symbol(data[2 * n], data[2 * n + 1]))
        codes.append(magnitude_code(burst.e))
    return (outputs, burst.taps(), burst.c), codes


def skipped(rule, codes, symbols):
    judged = {}
    result = []
    for n in range(1, symbols):
        judged[n] = codes[n - 1]
        result.append(rule(n, judged))
    return result


def trips(guard, codes):
    return [False] + [skips(guard, code) for code in codes[:-1]]


# A burst leaves a hangover behind when its last symbol was skipped by its own
# trip or when the last symbol's error trips the guard, which loads the lane's
# register as the burst ends.
def pending(guard, codes):
    return trips(guard, codes)[-1] or skips(guard, codes[-1])


def hangover_misses(plan, carried):
    misses = {
        "no hangover": dict(length=0),
        "a hangover of two symbols": dict(length=2),
        "no restart during a hangover": dict(restart=False),
        "a hangover with T = 0": dict(zero_disables=False),
        "T = 0 as a threshold": dict(trip_zero=True),
    }
    if carried:
        misses["a hangover kept at burst start"] = dict(carried=True)
    if plan.get("later") is not None:
        misses["a GUARD write taken at once"] = dict(later=plan["later"], change=plan["change"])
    return misses


# Names the near misses that a burst leaves unexposed. A near miss applies
# where it skips other updates than the rule on the rule's own codes, and its
# outputs must then differ among the symbols that the run can see.
def hidden_misses(plan, settings, data, carried, codes, outputs):
    visible = plan.get("visible", plan["symbols"])
    truth = skipped(hangover_rule(plan["guard"]), codes, visible)
    applied = []
    hidden = []
    for name, options in hangover_misses(plan, carried).items():
        if skipped(hangover_rule(plan["guard"], **options), codes, visible) == truth:
            continue
        applied.append(name)
        rule = hangover_rule(plan["guard"], **options)
        if trace(settings, data, rule, plan["symbols"])[0][0][:visible] == outputs[:visible]:
            hidden.append(name)
    return applied, hidden


def needs_met(plan, codes, carried):
    guard = plan["guard"]
    symbols = plan.get("visible", plan["symbols"])
    tripped = trips(guard, codes) + [skips(guard, codes[-1])]
    for need, update in plan["needs"]:
        if need == "pair":
            pattern = [False, True, True, False, False]
            if tripped[update - 1:update + 4] != pattern or update + 3 >= symbols:
                return False
        elif need == "single":
            if tripped[update - 1:update + 3] != [False, True, False, False] or update + 2 >= symbols:
                return False
        elif need == "first":
            if not tripped[update]:
                return False
        elif need == "clean":
            if tripped[1] or not carried:
                return False
        elif need == "last":
            if not tripped[update] or tripped[update + 1]:
                return False
        elif need == "pending":
            if tripped[update] or not tripped[update + 1]:
                return False
        elif need == "both":
            if not (tripped[update] and tripped[update + 1]):
                return False
    return True


# A spike on the completing sample of symbol n - 6 reaches the main tap at
# symbol n - 1, so it drives m(n - 1) and trips update n.
def hangover_data(rng, plan, tone):
    data = Channel(rng, plan["mod"], tone).samples(plan["symbols"])
    data = [(i >> 1, q >> 1) for i, q in data]
    for update in plan["spikes"]:
        index = 2 * (update - 6) + 1
        spike = rng.uniform(*HANGOVER_SPIKE) * cmath.exp(2j * math.pi * rng.random())
        data[index] = quantize(complex(*data[index]) + spike)
    return data


def hangover_burst(rng, plan, settings, tone, carried):
    for _ in range(HANGOVER_TRIES):
        data = hangover_data(rng, plan, tone)
        result, codes = trace(settings, data, hangover_rule(plan["guard"]))
        if not needs_met(plan, codes, carried):
            continue
        applied, hidden = hidden_misses(plan, settings, data, carried, codes, result[0])
        if not hidden and set(plan.get("exposes", [])) <= set(applied):
            return data, result, codes
    raise ValueError(f"hangover: no burst in {HANGOVER_TRIES} tries meets {plan['name']}")


HANGOVER_SYMBOLS = 40
HANGOVER_OFFSET = 1300
HANGOVER_MISSES = ["no hangover", "a hangover of two symbols", "no restart during a hangover",
                   "a hangover with T = 0", "T = 0 as a threshold", "a hangover kept at burst start",
                   "a GUARD write taken at once"]
HANGOVER_TRIES = 400
HANGOVER_SPIKE = (700, 2600)
HANGOVER_CUT = 20

# Bursts of each lane in order. `needs` lists the cases that the burst must
# show, each with the update it concerns, and `spikes` the updates that a
# spike is aimed at.
HANGOVER_PLANS = {
    0: [
        dict(name="pair, single trip and a trip on the last symbol", guard=5, later=7, mod=1,
             needs=[("pair", 12), ("single", 25), ("last", 39)], spikes=[12, 13, 25, 39]),
        dict(name="threshold written in the burst before, hangover pending at the end", guard=7, later=0, mod=1,
             needs=[("clean", 1), ("single", 20), ("pending", 39)], spikes=[20, 40]),
        dict(name="zero threshold", guard=0, mod=1, needs=[("clean", 1)], spikes=[10, 11, 26]),
    ],
    1: [
        dict(name="trips from the first update on, pair and single trip", guard=3, later=6, mod=0,
             needs=[("first", 1), ("pair", 17), ("single", 30)], spikes=[17, 18, 30]),
        dict(name="reg_rst_n during a hangover", guard=6, mod=1, needs=[("single", 24)], spikes=[24], port_reset=24),
        dict(name="rst_n with a hangover pending", guard=6, mod=1, symbols=HANGOVER_CUT, visible=HANGOVER_CUT - 1,
             cut=True, needs=[("both", HANGOVER_CUT - 1)], spikes=[HANGOVER_CUT - 1, HANGOVER_CUT]),
        dict(name="first burst after rst_n", guard=6, mod=1, needs=[("clean", 1), ("single", 15)], spikes=[15]),
    ],
}


def run_hangover(name="hangover", seed=10, edges=12000,
                 title="guard hangover over consecutive trips, burst ends and both resets",
                 plans=HANGOVER_PLANS, exposes=HANGOVER_MISSES):
    case = Case(name, seed, edges, title, "hangover")
    rng = case.rng
    lanes = sorted(plans)
    sids = {0: 35, 1: 36}
    tones = {0: None, 1: (0.17, 250.0)}
    steps = {0: step_code(3, 4), 1: step_code(3, 4, 2)}
    notches = {0: (0, 0), 1: rotation(tones[1][0] + 0.004)}
    change = (WINDOW + 1 + SPACING + DEADLINE) // SYMBOL_SPACING + 1
    plans = {lane: [dict(plan, symbols=plan.get("symbols", HANGOVER_SYMBOLS), change=change) for plan in bursts]
             for lane, bursts in plans.items()}

    # first thresholds, lane 1's with the upper bits set
    for lane in lanes:
        case.write(page_address(lane, STEP), steps[lane], 0, BULK_SPACING)
        case.read(page_address(lane, GUARD), 0, BULK_SPACING)
        upper = 0xFFFFFFF0 if lane else 0
        case.write(page_address(lane, GUARD), upper | plans[lane][0]["guard"], 0, BULK_SPACING)
    if 1 in lanes:
        case.write(page_address(1, NOTCH), pack(notches[1]), 0, BULK_SPACING)
    taps = {}
    for lane in lanes:
        taps[lane] = guard_taps(rng)
        case.write_set(lane, sids[lane], taps[lane])

    # Bursts of each lane at the minimum gap, each from the write-back and notch
    # coefficient of the one before. Lane 1's third burst is cut by rst_n just
    # after its last symbol has set the hangover, and the page is written again
    # after the release.
    events = []
    for lane in lanes:
        start = case.port + WINDOW + HANGOVER_OFFSET * lanes.index(lane)
        state = (taps[lane], notches[lane])
        carried = False
        for index, plan in enumerate(plans[lane]):
            settings = (state[0], plan["mod"], state[1], steps[lane], plan["guard"], True)
            data, result, codes = hangover_burst(rng, plan, settings, tones[lane], carried)
            end = case.burst(lane, start, sids[lane], plan["mod"], plan["symbols"], data=data,
                             end="cut" not in plan and "abandon" not in plan)
            plan.update(start=start, end=end, data=data)
            carried = pending(plan["guard"], codes)
            if "abandon" in plan:
                # the start tag that abandons the burst is itself ignored, and the set and notch
                # coefficient stay as the burst found them
                abandoning = end + SYMBOL_SPACING
                case.sample(abandoning, lane, data[0], start=1, sid=sids[lane], mod=plan["mod"])
                case.bound(lane, abandoning, sids[lane])
                start = abandoning + BURST_GAP
                continue
            if "cut" in plan:
                # F + 3 lies after cycle 23 of the last frame, which loads the hangover, and before the
                # next completing sample
                fall = end + 26
                case.main_reset(fall, fall + 20)
                state = (state[0], notches[lane])
                start = fall + 24 + 4 * SPACING + WINDOW + 10
                rewrites = [("W", STEP, steps[lane]), ("W", NOTCH, pack(notches[lane])),
                            ("W", GUARD, plans[lane][index + 1]["guard"]), ("R", GUARD, 0)]
                for order, (kind, offset, value) in enumerate(rewrites):
                    events.append((fall + 24, lane, index, order, kind, page_address(lane, offset), value,
                                   start - WINDOW - 1))
                continue
            state = result[1:]
            if "port_reset" in plan:
                completing = start + SYMBOL_SPACING * (plan["port_reset"] - 1) + SYMBOL_SPACING // 2
                case.port_reset(completing - 5, completing + SYMBOL_SPACING + 45)
            start = end + BURST_GAP

    # accesses in each burst: GUARD around its write of the next threshold, and the statistics of the burst before
    for lane in lanes:
        for index, plan in enumerate(plans[lane]):
            accesses = [("R", ERRSUM, 0), ("R", SYMCNT, 0)]
            if plan.get("later") is not None:
                data = plan["later"] | (rng.getrandbits(28) << 4)
                accesses = [("R", GUARD, 0), ("W", GUARD, data), ("R", GUARD, 0)] + accesses
            if tones[lane]:
                accesses.append(("R", NOTCH, 0))
            for order, (kind, offset, value) in enumerate(accesses):
                events.append((plan["start"] + WINDOW + 1, lane, index, order, kind, page_address(lane, offset),
                               value, plan["end"] - WINDOW))
    writes = {}
    for edge, lane, index, _, kind, address, data, latest in sorted(events):
        placed = case.write(address, data, edge) if kind == "W" else case.read(address, edge)
        if placed > latest:
            raise ValueError(f"hangover: access at edge {placed} comes after edge {latest} on lane {lane}")
        if kind == "W" and address & 0x7FF == GUARD and plans[lane][index].get("later") is not None:
            writes[(lane, index)] = placed

    finish = max(plan["end"] for lane in lanes for plan in plans[lane]) + WINDOW + 1
    for lane in lanes:
        for offset in (GUARD, STEP, NOTCH, STATUS, ERRSUM, SYMCNT):
            case.read(page_address(lane, offset), finish, BULK_SPACING)
        for tap in (0, MAIN_TAP, 23, 24, 31):
            case.read(store_address(lane, sids[lane], tap), finish, BULK_SPACING)

    hangover_checks(case, plans, writes, exposes)
    return case


# The bursts were chosen on a prediction of each lane, so the checks are made
# again on the model's own run, with the GUARD writes where they landed.
def hangover_checks(case, plans, writes, exposes):
    _, guard_outputs = case.simulate("guard")
    block, outputs = case.simulate()
    for lane in plans:
        if [line for line in outputs if line[1] == lane] == [line for line in guard_outputs if line[1] == lane]:
            raise ValueError(f"hangover: lane {lane} gives the guard revision's outputs")

    exposed = set()
    for lane in plans:
        loaded = block.lanes[lane].bursts
        if [entry[0] for entry in loaded] != [plan["start"] for plan in plans[lane]]:
            raise ValueError(f"hangover: lane {lane} loads other bursts than planned")
        carried = False
        for index, ((_, settings, burst), plan) in enumerate(zip(loaded, plans[lane])):
            guard = settings[4]
            if guard != plan["guard"] or not settings[5]:
                raise ValueError(f"hangover: burst {index} of lane {lane} runs T = {guard}")
            if (lane, index) in writes:
                plan["change"] = (writes[(lane, index)] + DEADLINE - plan["start"]) // SYMBOL_SPACING + 1
            result, codes = trace(settings, plan["data"], hangover_rule(guard), plan["symbols"])
            if result[1:] != (burst.taps(), burst.c):
                raise ValueError(f"hangover: burst {index} of lane {lane} replays otherwise")
            if not needs_met(plan, codes, carried):
                raise ValueError(f"hangover: burst {index} of lane {lane} does not show {plan['name']}")
            applied, hidden = hidden_misses(plan, settings, plan["data"], carried, codes, result[0])
            if hidden:
                raise ValueError(f"hangover: burst {index} of lane {lane} gives the outputs of {', '.join(hidden)}")
            exposed.update(applied)
            carried = pending(guard, codes)

            tripped = trips(guard, codes)[1:]
            skips_all = skipped(hangover_rule(guard), codes, plan["symbols"])
            held = sum(skip and not trip for skip, trip in zip(skips_all, tripped))
            case.notes.append(f"lane {lane} burst {index} T = {guard:2d}: {sum(tripped):2d} tripped, {held:2d} held, "
                              f"{len(tripped) - sum(skips_all):2d} adapted, {plan['name']}")

    missing = [name for name in exposes if name not in exposed]
    if missing:
        raise ValueError(f"{case.name}: no burst tells the rule from {', '.join(missing)}")


# One run for each event that the hangover meets, each with a trip that the guard
# revision misses, so that each fails on that revision by itself.
HANGOVER_CASES = [
    dict(name="pairs", seed=11, edges=7500, title="guard hangover over consecutive trips",
         exposes=["no hangover", "a hangover of two symbols", "no restart during a hangover"],
         plans={0: [dict(name="two pairs and a single trip", guard=5, mod=1,
                         needs=[("pair", 9), ("pair", 20), ("single", 31)], spikes=[9, 10, 20, 21, 31],
                         exposes=["no restart during a hangover", "a hangover of two symbols"])],
                1: [dict(name="trips from the first update on, a pair and a single trip", guard=3, mod=0,
                         needs=[("first", 1), ("pair", 17), ("single", 30)], spikes=[17, 18, 30],
                         exposes=["no restart during a hangover"])]}),
    dict(name="write", seed=12, edges=6000, title="guard hangover with GUARD written during each burst",
         exposes=["no hangover", "a GUARD write taken at once"],
         plans={0: [dict(name="threshold 5 with 7 written", guard=5, later=7, mod=1,
                         needs=[("single", 25)], spikes=[25, 30, 34], exposes=["a GUARD write taken at once"]),
                    dict(name="threshold 7 with 3 written", guard=7, later=3, mod=1,
                         needs=[("single", 16)], spikes=[16, 26, 32], exposes=["a GUARD write taken at once"])]}),
    dict(name="last", seed=13, edges=6000, title="guard hangover started by a trip on a burst's last symbol",
         exposes=["no hangover", "a hangover kept at burst start"],
         plans={0: [dict(name="a single trip and a trip on the last symbol", guard=5, mod=1,
                         needs=[("single", 20), ("last", 39)], spikes=[20, 39]),
                    dict(name="after a trip on the last symbol", guard=5, mod=1,
                         needs=[("clean", 1), ("single", 15)], spikes=[15],
                         exposes=["a hangover kept at burst start"])]}),
    dict(name="pending", seed=14, edges=6000, title="guard hangover pending at a burst's end",
         exposes=["no hangover", "a hangover kept at burst start"],
         plans={0: [dict(name="a single trip and m(39) > T", guard=5, mod=1,
                         needs=[("single", 20), ("pending", 39)], spikes=[20, 40]),
                    dict(name="after a hangover pending at the end", guard=5, mod=1,
                         needs=[("clean", 1), ("single", 15)], spikes=[15],
                         exposes=["a hangover kept at burst start"])]}),
    dict(name="abandoned", seed=15, edges=6000, title="guard hangover in a burst abandoned by a start tag",
         exposes=["no hangover", "a hangover kept at burst start"],
         plans={0: [dict(name="a single trip, a trip on the last symbol and m(39) > T, no end tag", guard=5,
                         mod=1, needs=[("single", 20), ("both", 39)], spikes=[20, 39, 40], abandon=True),
                    dict(name="after the abandoned burst", guard=5, mod=1,
                         needs=[("clean", 1), ("single", 15)], spikes=[15],
                         exposes=["a hangover kept at burst start"])]}),
    dict(name="zero", seed=16, edges=6000, title="guard hangover with GUARD written to 0",
         exposes=["no hangover", "a hangover with T = 0", "T = 0 as a threshold"],
         plans={0: [dict(name="a single trip, 0 written, hangover pending at the end", guard=7, later=0, mod=1,
                         needs=[("single", 20), ("pending", 39)], spikes=[20, 40]),
                    dict(name="zero threshold", guard=0, mod=1, needs=[("clean", 1)], spikes=[10, 11, 26],
                         exposes=["a hangover with T = 0", "T = 0 as a threshold"])]}),
    dict(name="reset_reg", seed=17, edges=5000, title="guard hangover across a reg_rst_n pulse",
         exposes=["no hangover"],
         plans={1: [dict(name="reg_rst_n during a hangover", guard=6, mod=1, needs=[("single", 24)], spikes=[24],
                         port_reset=24)]}),
    dict(name="reset_main", seed=18, edges=6000, title="guard hangover pending when rst_n falls",
         exposes=["no hangover"],
         plans={1: [dict(name="rst_n with a hangover pending", guard=6, mod=1, symbols=HANGOVER_CUT,
                         visible=HANGOVER_CUT - 1, cut=True, needs=[("both", HANGOVER_CUT - 1)],
                         spikes=[HANGOVER_CUT - 1, HANGOVER_CUT]),
                    dict(name="first burst after rst_n", guard=6, mod=1, needs=[("clean", 1), ("single", 15)],
                         spikes=[15])]}),
]


RUNS = [run_workload, run_rates, run_modulation, run_notch, run_registers, run_protocol,
        run_reset_main, run_reset_reg, run_notch_track, functools.partial(run_notch_track, "notch_track_far"),
        run_notch_standing, run_store_race]
GUARD_RUNS = [lambda: run_registers("guard"), run_guard]
HANGOVER_RUNS = [run_hangover] + [functools.partial(run_hangover, **case) for case in HANGOVER_CASES]


# The hangover can be read from no register, so the guard revision's register
# run serves it, as long as that run never trips the guard.
def same_registers():
    files = []
    for revision in ("guard", "hangover"):
        case = run_registers(revision)
        files.append(case.lines(case.simulate()[1]))
    if [files[0][0]] + files[0][2:] != [files[1][0]] + files[1][2:]:
        raise ValueError("registers: the hangover revision reads otherwise than the guard revision")


def rtl_lanes():
    with open(TOP) as handle:
        found = re.findall(r"^\s*parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{os.path.relpath(TOP, ROOT)} has {len(found)} lines 'parameter int LANES = N'")
    return int(found[0])


def main():
    folder = CASES
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        folder = sys.argv[2]
    lanes = rtl_lanes()
    if lanes != LANES:
        print(f"gen_cases.py: the model has LANES = {LANES} but {os.path.relpath(TOP, ROOT)} defaults to "
              f"LANES = {lanes}, so no vectors are written", file=sys.stderr)
        return 1
    os.makedirs(folder, exist_ok=True)
    total = 0
    for run in RUNS:
        total += run().generate(folder)
    guard_folder = os.path.join(folder, "guard")
    os.makedirs(guard_folder, exist_ok=True)
    for run in GUARD_RUNS:
        total += run().generate(guard_folder)
    same_registers()
    hangover_folder = os.path.join(folder, "hangover")
    os.makedirs(hangover_folder, exist_ok=True)
    for run in HANGOVER_RUNS:
        total += run().generate(hangover_folder)
    print(f"{'total':16s} {total:6d} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())

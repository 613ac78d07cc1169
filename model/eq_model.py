LANES = 2
SETS = 64
TAPS = 32
FFE_TAPS = 24
DFE_TAPS = 8
LATENCY = 32
SAMPLE_SPACING = 15
SYMBOL_SPACING = 30
BURST_GAP = 30

STEP = 0x000
NOTCH = 0x001
STATUS = 0x002
ERRSUM = 0x003
SYMCNT = 0x004
GUARD = 0x005
STEP_RESET = 0x066
REVISIONS = ("base", "guard", "hangover")
GUARDED = ("guard", "hangover")

# levels per axis and unit of each tag_mod code, reserved codes slice as 64-QAM
MODULATIONS = {0: (2, 1024), 1: (4, 512), 2: (6, 256), 3: (8, 256)}

# A cut write-back is judged by the edge of its tag_end. The write-back of a
# burst that ended less than this many edges before F + 2 may be partly
# written, so its set is marked uncertain and is never loaded again.
WRITEBACK_SPAN = 100


class ModelError(Exception):
    pass


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def sgn(value):
    return -1 if value < 0 else 1


def sgn0(value):
    return (value > 0) - (value < 0)


# notch coefficients that keep the poles inside the unit circle
def notch_bounded(c):
    a, b = abs(c[0]) >> 4, abs(c[1]) >> 4
    return a <= 1024 and b <= 1024 and a + (b >> 1) <= 1152 and b + (a >> 1) <= 1152


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def cshift(a, shift):
    return (a[0] >> shift, a[1] >> shift)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(tap):
    return ((tap[0] & 0xFFFF) << 16) | (tap[1] & 0xFFFF)


def unpack(word):
    return (signed16(word >> 16), signed16(word))


def store_address(lane, sid, tap):
    return (lane << 12) | (1 << 11) | (sid << 5) | tap


def page_address(lane, offset):
    return (lane << 12) | offset


def modulation(mod):
    return MODULATIONS.get(mod, MODULATIONS[3])


def slicer(y, mod):
    levels, unit = modulation(mod)
    shift = (2 * unit).bit_length() - 1
    k = [min(max((part >> shift) + levels // 2, 0), levels - 1) for part in y]

    # 32-QAM has no corner points
    if levels == 6 and k[0] in (0, 5) and k[1] in (0, 5):
        axis = 0 if abs(y[0]) <= abs(y[1]) else 1
        k[axis] = 1 if k[axis] == 0 else 4

    decision = tuple((2 * index - levels + 1) * unit for index in k)
    return (k[0], k[1]), decision


def magnitude_code(error):
    return min(max(abs(error[0]), abs(error[1])), 2047) >> 7


class Burst:
    def __init__(self, taps, mod, c, step, guard=0, hangover=False):
        self.mod = mod
        self.guard = guard
        self.hangover = hangover
        self.held = False
        self.mu_ffe = step & 0xF
        self.mu_dfe = (step >> 4) & 0xF
        self.mu_notch = (step >> 8) & 0xF
        self.c = c
        self.v1 = (0, 0)
        self.v2 = (0, 0)
        self.z = [(0, 0)] * FFE_TAPS
        self.h = [(0, 0)] * FFE_TAPS
        self.r = (0, 0)
        self.w = [(tap[0] << 8, tap[1] << 8) for tap in taps[:FFE_TAPS]]
        self.b = [(tap[0] << 8, tap[1] << 8) for tap in taps[FFE_TAPS:]]
        self.d = [(0, 0)] * DFE_TAPS
        self.decision = (0, 0)
        self.e = (0, 0)
        self.n = 0
        self.errsum = 0
        self.y = (0, 0)

    def adapt(self):
        e = self.e
        for k in range(FFE_TAPS):
            update = crnd(cmul(e, conj(self.z[k])), 4 + self.mu_ffe)
            self.w[k] = csat(cadd(self.w[k], update), 24)
        for j in range(DFE_TAPS):
            update = crnd(cmul(e, conj(self.d[j])), 4 + self.mu_dfe)
            self.b[j] = csat(cadd(self.b[j], update), 24)
        if self.mu_notch:
            r = self.r
            gi = -sgn(e[0]) * sgn0(r[0]) - sgn(e[1]) * sgn0(r[1])
            gq = sgn(e[0]) * sgn0(r[1]) - sgn(e[1]) * sgn0(r[0])
            scale = 1 << self.mu_notch
            c = csat((self.c[0] + sgn0(gi) * scale, self.c[1] + sgn0(gq) * scale), 16)
            if notch_bounded(c):
                self.c = c

    def guarded(self):
        return self.guard != 0 and magnitude_code(self.e) > self.guard

    def notch(self, x):
        v1 = self.v1
        if self.n % 2 == 0:
            phase = (sgn(v1[0]), sgn(v1[1]))
        else:
            s, t = sgn((v1[0] >> 8) + (v1[1] >> 8)), sgn((v1[1] >> 8) - (v1[0] >> 8))
            phase = ((s - t) // 2, (s + t) // 2)
        self.h = [phase] + self.h[:-1]
        p1 = crnd(cmul(self.c, self.v1), 14)
        p2 = crnd(cmul(self.c, self.v2), 14)
        self.v1 = csat(csub(cadd(x, p1), cshift(p1, 4)), 16)
        y1 = csat(csub(self.v1, p1), 16)
        self.v2 = csat(csub(cadd(y1, p2), cshift(p2, 4)), 16)
        u = csat(csub(self.v2, p2), 16)
        self.z = [u] + self.z[:-1]

    def filter(self):
        total = (0, 0)
        regressor = (0, 0)
        for k in range(FFE_TAPS):
            total = cadd(total, cmul(cshift(self.w[k], 8), self.z[k]))
            regressor = cadd(regressor, cmul(crnd(self.w[k], 16), self.h[k]))
        self.r = regressor
        for j in range(DFE_TAPS):
            total = cadd(total, cmul(cshift(self.b[j], 8), self.d[j]))
        return csat(crnd(total, 14), 14)

    def symbol(self, first, completing):
        if self.n >= 1:
            tripped = self.guarded()
            if not (tripped or self.held):
                self.adapt()
            self.held = self.hangover and tripped
            self.d = [self.decision] + self.d[:-1]

        self.notch(first)
        self.notch(completing)

        y = self.filter()
        k, decision = slicer(y, self.mod)

        soft = csat(crnd(y, 2), 10)
        hard = (k[0] << 3) | k[1]
        self.e = csat(csub(decision, y), 12)
        self.errsum += magnitude_code(self.e)

        self.decision = decision
        self.n += 1
        self.y = y
        return soft, hard

    def taps(self):
        return [csat(crnd(tap, 8), 16) for tap in self.w + self.b]


class Lane:
    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.store = [[None] * TAPS for _ in range(SETS)]
        self.cut = {}
        self.log = []
        self.trace = []
        self.bursts = []
        self.reset()

    def reset(self):
        self.step = STEP_RESET
        self.guard = 0
        self.notch_written = None
        self.notch_saved = (0, 0)
        self.errors = 0
        self.errsum = 0
        self.symcnt = 0
        self.burst = None
        self.sid = None
        self.skip = False
        self.first = None
        self.last_sample = None
        self.last_completing = None
        self.last_end = None
        self.writebacks = []

    # burst control

    def open(self, edge, sid, mod):
        taps = self.store[sid]
        if sid in self.cut or None in taps:
            raise ModelError(f"edge {edge}: load of SID {sid}, whose contents are not known")
        if self.notch_written is not None:
            c = self.notch_written
            self.notch_written = None
        else:
            c = self.notch_saved
        settings = (list(taps), mod, c, self.step, self.guard, self.revision == "hangover")
        self.burst = Burst(*settings)
        self.bursts.append((edge, settings, self.burst))
        self.sid = sid
        self.skip = False
        self.first = None
        self.last_sample = None
        self.last_completing = None
        self.log.append((edge, "start", sid))

    def close(self, edge):
        burst = self.burst
        if not self.skip:
            old = list(self.store[self.sid])
            new = burst.taps()
            self.store[self.sid] = new
            recent = [entry for entry in self.writebacks if entry[0] > edge - 2 * WRITEBACK_SPAN]
            self.writebacks = recent + [(edge, self.sid, old, new)]
        self.errsum = burst.errsum & 0xFFFFF
        self.symcnt = burst.n & 0xFFFF
        self.notch_saved = burst.c
        self.last_end = edge
        self.log.append((edge, "end", self.sid))
        self.burst = None

    def sample(self, edge, x, start, end, sid, mod):
        if start:
            if self.burst is not None:
                self.errors += 1
                self.log.append((edge, "abandon", self.sid))
                self.burst = None
                self.last_end = edge
                return (edge + LATENCY, 0, 1, (0, 0), 0)
            if self.last_end is not None and edge - self.last_end < BURST_GAP:
                self.errors += 1
                self.log.append((edge, "early start", sid))
                return None
            self.open(edge, sid, mod)

        elif self.burst is None:
            return None

        elif self.last_sample is not None and edge - self.last_sample < SAMPLE_SPACING:
            self.errors += 1
            self.log.append((edge, "early sample", self.sid))
            self.first = None
            return None

        if self.first is None:
            self.first = x
            self.last_sample = edge
            if end:
                self.close(edge)
                return (edge + LATENCY, 0, 1, (0, 0), 0)
            return None

        if self.last_completing is not None and edge - self.last_completing < SYMBOL_SPACING:
            self.errors += 1
            self.log.append((edge, "early sample", self.sid))
            self.first = None
            return None

        soft, hard = self.burst.symbol(self.first, x)
        self.trace.append((edge, self.burst.y, hard))
        self.first = None
        self.last_sample = edge
        self.last_completing = edge
        if end:
            self.close(edge)
        return (edge + LATENCY, 1, end, soft, hard)

    def cut_writebacks(self, fall):
        for edge, sid, old, new in self.writebacks:
            if edge >= fall + 2 - WRITEBACK_SPAN:
                self.cut[sid] = (old, new)
                self.store[sid] = [None] * TAPS
        self.writebacks = []

    # register page and store window

    def write(self, edge, offset, data):
        if offset & 0x800:
            sid = (offset >> 5) & 0x3F
            if sid in self.cut:
                raise ModelError(f"edge {edge}: write into SID {sid} after a cut write-back")
            self.store[sid][offset & 0x1F] = unpack(data)
            if self.burst is not None and sid == self.sid:
                self.skip = True
        elif offset == STEP:
            self.step = data & 0xFFF
        elif offset == NOTCH:
            self.notch_written = unpack(data)
        elif offset == GUARD and self.revision in GUARDED:
            self.guard = data & 0xF

    def read(self, edge, offset):
        if offset & 0x800:
            sid = (offset >> 5) & 0x3F
            tap = self.store[sid][offset & 0x1F]
            if tap is None:
                raise ModelError(f"edge {edge}: read of SID {sid} tap {offset & 0x1F}, which is not known")
            return pack(tap)
        if offset == STEP:
            return self.step
        if offset == NOTCH:
            return pack(self.notch_saved)
        if offset == STATUS:
            return ((self.errors & 0xFF) << 8) | (self.burst is not None)
        if offset == ERRSUM:
            return self.errsum
        if offset == SYMCNT:
            return self.symcnt
        if offset == GUARD:
            return self.guard
        return 0

    def store_check(self, sid, taps_per_group=2):
        old, new = self.cut[sid]
        checks = []
        for group in range(4):
            taps = range(8 * group, 8 * group + 8)
            chosen = [tap for tap in taps if old[tap] != new[tap]][:taps_per_group]
            chosen += [tap for tap in taps if tap not in chosen][:taps_per_group - len(chosen)]
            for tap in sorted(chosen):
                checks.append((group, tap, pack(old[tap]), pack(new[tap])))
        return checks


class Block:
    def __init__(self, lanes=LANES, revision="base"):
        self.lanes = [Lane(revision) for _ in range(lanes)]
        self.outputs = {}
        self.fall = None
        self.rise = None
        self.cleared = False
        self.held = []

    def lane_of(self, address):
        lane = (address >> 12) & 3
        return self.lanes[lane] if lane < len(self.lanes) else None

    # main-domain reset

    def advance(self, edge):
        if self.fall is None:
            return
        if not self.cleared and edge > self.fall + 3:
            self.clear()
        if self.rise is not None and edge >= self.rise + 4:
            release = self.rise + 4
            held = self.held
            self.fall = None
            self.rise = None
            self.cleared = False
            self.held = []
            for write, address, data, reply in held:
                reply.append(self.perform(release, write, address, data))

    def clear(self):
        fall = self.fall
        for key in self.outputs:
            if key[0] == fall + 3:
                raise ModelError(f"edge {fall}: lane {key[1]} output due at F + 3")
        self.outputs = {key: value for key, value in self.outputs.items() if key[0] <= fall + 2}
        for lane in self.lanes:
            lane.cut_writebacks(fall)
            lane.reset()
        self.cleared = True

    def asleep(self, edge):
        return self.cleared and (self.rise is None or edge < self.rise + 4)

    def reset_pin(self, edge, pin, level):
        self.advance(edge)

        # reg_rst_n leaves the main domain and the stored sets as they are
        if pin == "reg_rst_n":
            return

        if level == 0:
            if self.fall is not None:
                raise ModelError(f"edge {edge}: rst_n falls again before release")
            self.fall = edge
            self.cleared = False
        else:
            if self.fall is None or edge < self.fall + 8:
                raise ModelError(f"edge {edge}: rst_n low for less than 8 cycles")
            self.rise = edge

    # demodulator interface

    def sample(self, edge, lane, i, q, start, end, sid, mod):
        self.advance(edge)
        if self.asleep(edge):
            return
        output = self.lanes[lane].sample(edge, (i, q), start, end, sid, mod)
        if output is None:
            return
        due, valid, last, soft, hard = output
        if (due, lane) in self.outputs:
            raise ModelError(f"edge {edge}: lane {lane} has two outputs at edge {due}")
        self.outputs[(due, lane)] = (valid, last, soft[0], soft[1], hard)

    # register port

    # An access raised while the main domain is in reset is held by the
    # handshake and performed at R + 4, so its read data come back in a list
    # that is filled then.
    def access(self, edge, write, address, data=0):
        self.advance(edge)
        if self.fall is not None and not self.cleared:
            raise ModelError(f"edge {edge}: register access while rst_n falls")
        reply = []
        if self.asleep(edge):
            self.held.append((write, address, data, reply))
        else:
            reply.append(self.perform(edge, write, address, data))
        return reply

    def perform(self, edge, write, address, data):
        lane = self.lane_of(address)
        if lane is None:
            return 0
        if write:
            lane.write(edge, address & 0xFFF, data)
            return 0
        return lane.read(edge, address & 0xFFF)

    def store_check(self, lane, sid):
        return self.lanes[lane].store_check(sid)

    def finish(self, edge):
        self.advance(edge)
        return sorted((due, lane) + value for (due, lane), value in self.outputs.items())

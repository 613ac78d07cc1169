import math
import random
import sys

from eq_model import (Block, Burst, ModelError, NOTCH, STATUS, STEP, ERRSUM, SYMCNT, GUARD, LANES,
                      magnitude_code, notch_bounded, page_address, rnd, sat, slicer, store_address)


def identity_taps():
    return [(16384, 0)] + [(0, 0)] * 31


def test_rounding():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(2, 2) == 1
    assert rnd(-2, 2) == 0
    assert rnd(-3, 2) == -1
    assert rnd(90000, 10) == 88
    assert rnd(-70000, 10) == -68


def test_saturation():
    assert sat(8192, 14) == 8191
    assert sat(-8193, 14) == -8192
    assert sat(-8192, 14) == -8192
    assert sat(40000, 16) == 32767
    assert sat(-2049, 12) == -2048


def test_symbol_outputs():
    burst = Burst(identity_taps(), 0, (0, 0), 0x066)
    soft, hard = burst.symbol((5, 5), (300, -700))
    assert burst.y == (300, -700)
    assert soft == (75, -175)
    assert hard == 0b001000
    assert burst.e == (724, -324)
    assert burst.errsum == 5

    burst = Burst(identity_taps(), 3, (0, 0), 0x066)
    soft, hard = burst.symbol((0, 0), (2047, -2048))
    assert soft == (511, -512)
    assert hard == 0b111000
    assert burst.e == (1792 - 2047, -1792 + 2048)


def test_slicer_thresholds():
    cases = [
        (0, 0, 1, 1024), (0, -1, 0, -1024), (0, 2047, 1, 1024), (0, -8192, 0, -1024),
        (1, 1023, 2, 512), (1, 1024, 3, 1536), (1, -1024, 1, -512), (1, -1025, 0, -1536),
        (3, 511, 4, 256), (3, 512, 5, 768), (3, -512, 3, -256), (3, -513, 2, -768),
        (3, 8191, 7, 1792), (3, -8192, 0, -1792), (6, 1536, 7, 1792),
        (2, 0, 3, 256), (2, -1, 2, -256), (2, 2047, 5, 1280), (2, -8192, 0, -1280),
    ]
    for mod, y, index, level in cases:
        k, decision = slicer((y, 0), mod)
        assert k[0] == index and decision[0] == level, (mod, y, k, decision)


def test_32qam_corners():
    assert slicer((1300, 1200), 2) == ((5, 4), (1280, 768))
    assert slicer((1200, 1300), 2) == ((4, 5), (768, 1280))
    assert slicer((1100, -1100), 2) == ((4, 0), (768, -1280))
    assert slicer((-1025, -2000), 2) == ((1, 0), (-768, -1280))
    assert slicer((1024, 1024), 2) == ((4, 5), (768, 1280))
    assert slicer((1300, 500), 2) == ((5, 3), (1280, 256))
    assert slicer((1300, 1200), 3) == ((6, 6), (1280, 1280))


def test_notch_passes_input():
    burst = Burst(identity_taps(), 0, (0, 0), 0x066)
    for x in [(1000, -3), (-2048, 2047), (0, 0), (17, -1)]:
        burst.notch(x)
        assert burst.z[0] == x


def test_notch_at_dc():
    burst = Burst(identity_taps(), 0, (16384, 0), 0x066)
    burst.notch((1000, 0))
    assert burst.z[0] == (1000, 0)
    burst.notch((0, 0))
    assert burst.v1 == (938, 0)
    assert burst.v2 == (876, 0)
    assert burst.z[0] == (-124, 0)


def test_magnitude_code():
    assert magnitude_code((-2048, 0)) == 15
    assert magnitude_code((2047, 5)) == 15
    assert magnitude_code((1919, 0)) == 14
    assert magnitude_code((0, -128)) == 1
    assert magnitude_code((127, -127)) == 0
    assert magnitude_code((0, 0)) == 0


def test_adaptation():
    burst = Burst(identity_taps(), 0, (0, 0), 0x366)
    burst.n = 1
    burst.e = (100, -50)
    burst.z[0] = (1000, 200)
    burst.d[0] = (1024, -1024)
    burst.r = (-10, 0)
    burst.w[1] = ((1 << 23) - 10, -(1 << 23) + 10)
    burst.z[1] = (2047, 0)
    burst.adapt()
    assert burst.w[0] == ((16384 << 8) + 88, -68)
    assert burst.b[0] == (150, 50)
    assert burst.c == (8, -8)
    assert burst.w[1] == ((1 << 23) - 1, -(1 << 23))


def test_notch_regressor():
    burst = Burst(identity_taps(), 0, (16384, 0), 0x366)
    assert burst.h == [(0, 0)] * 24
    burst.v1 = (-10, 0)
    burst.notch((500, -700))
    assert burst.h[0] == (-1, 1)
    burst.notch((0, 0))
    assert burst.h[:3] == [(1, -1), (-1, 1), (0, 0)]
    burst.w[0] = (3 << 16, -5 << 16)
    burst.w[1] = (-(3 << 16) + (1 << 15) - 1, (7 << 16) + (1 << 15) - 1)
    burst.w[2] = (1 << 22, 1 << 22)
    burst.filter()
    assert burst.r == (3 * 1 + 5 * -1 + -3 * -1 - 7 * 1, 3 * -1 - 5 * 1 + -3 * 1 + 7 * -1)
    burst.w[0] = ((1 << 23) - 1, -(1 << 23))
    burst.w[1] = (-(1 << 23), (1 << 23) - 1)
    burst.filter()
    assert burst.r == (0, -512)


def test_notch_step():
    burst = Burst(identity_taps(), 0, (1000, -1000), 0x466)
    burst.e = (5, -5)
    for r, c in (((3, -2), (984, -1000)), ((0, -2), (984, -1016)), ((0, 0), (1000, -1000)), ((-1, 0), (1016, -1016))):
        burst.c = (1000, -1000)
        burst.r = r
        burst.adapt()
        assert burst.c == c, (r, burst.c)


def test_notch_bounds():
    assert notch_bounded((16399, 4127)) and not notch_bounded((16399, 4128))
    assert notch_bounded((-12303, 12303)) and not notch_bounded((-12304, 12304))
    assert not notch_bounded((16400, 0)) and not notch_bounded((0, -16400))
    for part in range(16400):
        low, high = 0, 32768
        while low < high:
            middle = (low + high + 1) // 2
            low, high = (middle, high) if notch_bounded((part, middle)) else (low, middle - 1)
        assert part * part + low * low < (16 / 15) ** 2 * (1 << 28)
    for step in range(3600):
        angle = 2 * math.pi * step / 3600
        assert notch_bounded((round(16384 * math.cos(angle)), round(16384 * math.sin(angle))))

    # a step is taken only if it ends inside the bounds
    burst = Burst(identity_taps(), 0, (16390, 0), 0x466)
    burst.e = (-5, -5)
    burst.r = (1, 1)
    burst.adapt()
    assert burst.c == (16390, 0)
    burst.c = (20000, 0)
    burst.adapt()
    assert burst.c == (20000, 0)
    burst.c = (16410, 0)
    burst.e = (5, 5)
    burst.adapt()
    assert burst.c == (16394, 0)

    # at mu_notch 15 the candidate saturates before the check, and is refused
    burst = Burst(identity_taps(), 0, (16384, 0), 0xF66)
    burst.e = (-5, -5)
    burst.r = (1, 1)
    burst.adapt()
    assert burst.c == (16384, 0)
    burst.c = (0, 0)
    burst.e = (5, 5)
    burst.adapt()
    assert burst.c == (0, 0)


def test_notch_phase():
    burst = Burst(identity_taps(), 0, (0, 0), 0x466)
    for n, v1, h in ((0, (500, -100), (1, -1)), (1, (500, -100), (1, 0)), (1, (-100, 500), (0, 1)),
                     (1, (-500, -499), (-1, 0)), (1, (512, -512), (1, 0)), (1, (300, -300), (0, -1)), (1, (0, 0), (0, 1)), (2, (0, 0), (1, 1))):
        burst.n = n
        burst.v1 = v1
        burst.notch((0, 0))
        assert burst.h[0] == h, (n, v1, burst.h[0])


def test_writeback_rounding():
    burst = Burst([(0, 0)] * 32, 0, (0, 0), 0x066)
    burst.w[0] = ((1 << 23) - 1, -129)
    burst.w[1] = (-128, 383)
    burst.w[2] = (384, -(1 << 23))
    burst.b[5] = (0x6FFF80, 0x7FFF7F)
    taps = burst.taps()
    assert taps[0] == (32767, -1)
    assert taps[1] == (0, 1)
    assert taps[2] == (2, -32768)
    assert taps[29] == (28672, 32767)



# A main tap turned by 42 degrees puts little of itself into one part of r, so that part's sign must come from
# the top byte rounded, not truncated: with w >> 16 this case never settles
def test_notch_settles_turned_main_tap():
    import cmath
    import math
    rng = random.Random(1)
    turn = cmath.exp(1j * math.radians(42))
    taps = [(0, 0)] * 32
    taps[0] = (round(16384 * turn.real), round(16384 * turn.imag))
    burst = Burst(taps, 0, (0, 0), 0x4CC)
    position = 0
    settled = 0
    for n in range(6000):
        sent = complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) / turn
        samples = []
        for _ in range(2):
            value = sent + 1200 * cmath.exp(1j * position) + complex(rng.gauss(0, 30), rng.gauss(0, 30))
            samples.append((min(max(round(value.real), -2048), 2047), min(max(round(value.imag), -2048), 2047)))
            position += 1
        burst.symbol(*samples)
        c = complex(*burst.c) / 16384
        settled += n >= 4000 and abs(cmath.phase(c) - 1.0) < 0.08 and 0.9 <= abs(c) < 16 / 15
    assert settled >= 1900

# Main taps turned by 45 degrees and a standing interferer of 700 at phase theta, STEP 0x4FC, twelve bursts of 250
# QPSK symbols on one set, with c from 0. The notch must end within 0.1 rad of 0 rad, abs(c) must stay below
# 16/15 after every step, and the last burst's mean error code must be below that with c held at 0.
STANDING_CASES = [(0, -45, 0.2), (10, 45, 1.2), (4, -45, 0.0), (20, -45, 0.5)]


def standing_run(main, turn, theta, seed, step):
    import cmath
    rng = random.Random(seed)
    rotation = cmath.exp(1j * math.radians(turn))
    taps = [(0, 0)] * 32
    taps[main] = (round(16384 * rotation.real), round(16384 * rotation.imag))
    interferer = 700 * cmath.exp(1j * theta)
    c = (0, 0)
    largest = 0.0
    for _ in range(12):
        burst = Burst(taps, 0, c, step)
        for _ in range(250):
            samples = []
            for sent in (0, complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) / rotation):
                value = sent + interferer + complex(rng.gauss(0, 20), rng.gauss(0, 20))
                samples.append((sat(math.floor(value.real + 0.5), 12), sat(math.floor(value.imag + 0.5), 12)))
            burst.symbol(*samples)
            largest = max(largest, abs(complex(*burst.c)) / 16384)
        taps = burst.taps()
        c = burst.c
    return complex(*c), largest, burst.errsum / burst.n


def test_notch_settles_standing_interferer():
    import cmath
    for seed, (main, turn, theta) in enumerate(STANDING_CASES):
        c, largest, mean = standing_run(main, turn, theta, seed, 0x4FC)
        held = standing_run(main, turn, theta, seed, 0x0FC)[2]
        assert abs(cmath.phase(c)) < 0.1 and largest < 16 / 15 and mean < held, (main, turn, theta, c, mean, held)


def write_set(block, edge, lane, sid, taps):
    for tap, value in enumerate(taps):
        word = ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)
        block.access(edge, 1, store_address(lane, sid, tap), word)


def test_register_page():
    block = Block()
    read = lambda lane, offset: block.access(10, 0, page_address(lane, offset))[0]
    assert [read(1, offset) for offset in range(8)] == [0x66, 0, 0, 0, 0, 0, 0, 0]
    block.access(10, 1, page_address(1, STEP), 0xFFFFFFFF)
    block.access(10, 1, page_address(1, NOTCH), 0x12345678)
    for offset in (STATUS, ERRSUM, SYMCNT, GUARD, 0x7FF):
        block.access(10, 1, page_address(1, offset), 0xFFFFFFFF)
    assert [read(1, offset) for offset in range(6)] == [0xFFF, 0, 0, 0, 0, 0]
    assert read(1, 0x7FF) == 0
    assert read(0, STEP) == 0x66


def test_absent_lanes():
    block = Block()
    assert len(block.lanes) == LANES
    write_set(block, 0, 0, 5, identity_taps())
    for lane in range(LANES, 4):
        assert block.access(10, 0, page_address(lane, STEP))[0] == 0
        block.access(10, 1, page_address(lane, STEP), 0x11)
        block.access(10, 1, store_address(lane, 5, 0), 0x00070008)
        assert block.access(10, 0, page_address(lane, STEP))[0] == 0
        assert block.access(10, 0, store_address(lane, 5, 0))[0] == 0
    assert block.access(10, 0, page_address(0, STEP))[0] == 0x66
    assert block.access(10, 0, store_address(0, 5, 0))[0] == 16384 << 16


def test_burst_outcomes():
    block = Block()
    write_set(block, 0, 0, 7, identity_taps())
    block.access(0, 1, page_address(0, NOTCH), 0x00100020)

    block.sample(100, 0, 0, 0, 1, 0, 7, 0)
    block.sample(115, 0, 300, -700, 0, 0, 0, 0)
    block.sample(125, 0, 0, 0, 0, 0, 0, 0)
    block.sample(130, 0, 500, 500, 0, 0, 0, 0)
    block.sample(145, 0, 500, 500, 0, 1, 0, 0)
    assert block.access(300, 0, page_address(0, SYMCNT))[0] == 2
    assert block.access(300, 0, page_address(0, STATUS))[0] == 0x100
    assert block.access(300, 0, page_address(0, NOTCH))[0] == 0x00100020

    block.sample(160, 0, 0, 0, 1, 0, 7, 0)
    block.sample(175, 0, 0, 0, 1, 0, 7, 0)
    block.sample(190, 0, 0, 0, 1, 0, 7, 0)
    block.sample(200, 0, 0, 0, 0, 1, 0, 0)
    outputs = block.finish(1000)
    assert [output[:4] for output in outputs] == [(147, 0, 1, 0), (177, 0, 1, 1), (222, 0, 0, 1)]
    assert block.access(1000, 0, page_address(0, STATUS))[0] == 0x300
    assert block.access(1000, 0, page_address(0, SYMCNT))[0] == 2


def test_writeback_skip():
    block = Block()
    write_set(block, 0, 1, 9, identity_taps())
    block.sample(100, 1, 0, 0, 1, 0, 9, 0)
    block.sample(115, 1, 600, 600, 0, 0, 0, 0)
    block.sample(130, 1, 0, 0, 0, 0, 0, 0)
    block.access(140, 1, store_address(1, 9, 31), 0x00050006)
    block.sample(145, 1, 900, 900, 0, 1, 0, 0)
    assert block.access(400, 0, store_address(1, 9, 0))[0] == 16384 << 16
    assert block.access(400, 0, store_address(1, 9, 31))[0] == 0x00050006


def test_main_reset():
    block = Block()
    write_set(block, 0, 0, 3, identity_taps())
    write_set(block, 0, 1, 4, identity_taps())
    block.access(0, 1, page_address(0, STEP), 0x123)
    block.sample(100, 0, 0, 0, 1, 0, 3, 0)
    block.sample(115, 0, 600, 600, 0, 1, 0, 0)
    block.sample(120, 1, 0, 0, 1, 0, 4, 0)
    block.sample(125, 1, 600, 600, 0, 0, 0, 0)
    block.reset_pin(150, "rst_n", 0)
    block.reset_pin(170, "rst_n", 1)
    assert block.access(171, 0, page_address(0, STEP)) == []
    assert block.lanes[0].cut[3][1][0] == (16384, 0)
    try:
        block.sample(180, 0, 0, 0, 1, 0, 3, 0)
    except ModelError:
        pass
    else:
        raise AssertionError("a cut set was loaded")
    assert block.access(200, 0, page_address(0, STEP))[0] == 0x66
    assert sorted(block.outputs) == [(147, 0)]


def guarded_symbol(code, guard):
    bursts = []
    for threshold in (guard, 0):
        burst = Burst(identity_taps(), 0, (100, 0), 0x366, threshold)
        burst.n = 1
        burst.e = (-min(code << 7, 2048), 40)
        burst.decision = (-1024, 1024)
        burst.z[0] = (1000, 200)
        burst.d[0] = (1024, -1024)
        burst.v1 = (-10, 3)
        burst.r = (-10, 7)
        bursts.append(burst)
    outputs = [burst.symbol((-400, 700), (-900, 1000)) for burst in bursts]
    return bursts, outputs


def test_guard_skip():
    (burst, plain), _ = guarded_symbol(4, 3)
    assert burst.w == [(16384 << 8, 0)] + [(0, 0)] * 23
    assert burst.b == [(0, 0)] * 8
    assert burst.c == (100, 0)
    assert plain.w != burst.w and plain.b != burst.b and plain.c != burst.c
    assert burst.d[:2] == [(-1024, 1024), (1024, -1024)]
    assert burst.z == plain.z
    assert burst.n == 2 and burst.errsum == magnitude_code(burst.e)
    assert burst.e == (burst.decision[0] - burst.y[0], burst.decision[1] - burst.y[1])

    for code, guard in ((3, 3), (15, 15), (15, 0), (1, 1)):
        (burst, plain), outputs = guarded_symbol(code, guard)
        assert (burst.w, burst.b, burst.c, burst.d) == (plain.w, plain.b, plain.c, plain.d), (code, guard)
        assert outputs[0] == outputs[1]


def test_guard_first_symbol():
    burst = Burst(identity_taps(), 0, (0, 0), 0x066, 1)
    burst.e = (-2048, 0)
    burst.symbol((0, 0), (300, -700))
    assert burst.w[0] == (16384 << 8, 0)
    assert burst.d == [(0, 0)] * 8


def test_guard_register():
    for revision in ("guard", "hangover"):
        guard_register(revision)


def guard_register(revision):
    block = Block(revision=revision)
    read = lambda lane: block.access(10, 0, page_address(lane, GUARD))[0]
    assert [read(lane) for lane in range(4)] == [0, 0, 0, 0]
    block.access(10, 1, page_address(1, GUARD), 0xFFFFFFF9)
    assert read(1) == 9 and read(0) == 0
    block.access(10, 1, page_address(0, GUARD), 0x10)
    assert read(0) == 0
    for lane in range(LANES, 4):
        block.access(10, 1, page_address(lane, GUARD), 7)
        assert read(lane) == 0
    assert block.access(10, 0, page_address(1, STEP))[0] == 0x66

    base = Block()
    base.access(10, 1, page_address(1, GUARD), 7)
    assert base.access(10, 0, page_address(1, GUARD))[0] == 0


def test_guard_shadow():
    for revision in ("guard", "hangover"):
        guard_shadow(revision)


def guard_shadow(revision):
    block = Block(revision=revision)
    write_set(block, 0, 0, 7, identity_taps())
    block.access(0, 1, page_address(0, GUARD), 4)
    block.sample(100, 0, 0, 0, 1, 0, 7, 0)
    block.access(105, 1, page_address(0, GUARD), 9)
    assert block.access(110, 0, page_address(0, GUARD))[0] == 9
    assert block.lanes[0].burst.guard == 4
    block.sample(115, 0, 300, -700, 0, 1, 0, 0)
    block.sample(200, 0, 0, 0, 1, 0, 7, 0)
    assert block.lanes[0].burst.guard == 9
    block.access(205, 1, page_address(0, GUARD), 0)
    block.sample(215, 0, 300, -700, 0, 1, 0, 0)
    block.sample(300, 0, 0, 0, 1, 0, 7, 0)
    assert block.lanes[0].burst.guard == 0

    block.access(310, 1, page_address(0, GUARD), 5)
    block.reset_pin(320, "rst_n", 0)
    block.reset_pin(340, "rst_n", 1)
    assert block.access(400, 0, page_address(0, GUARD))[0] == 0


def impulse_run(revision, guard, seed=3):
    rng = random.Random(seed)
    block = Block(revision=revision)
    taps = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(32)]
    taps[10] = (16384, 0)
    write_set(block, 0, 0, 7, taps)
    block.access(0, 1, page_address(0, STEP), 0x133)
    block.access(0, 1, page_address(0, GUARD), guard)
    edge = 100
    for index in range(4):
        for n in range(40):
            scale = 2000 if rng.random() < 0.15 else 600
            x = [rng.randint(-scale, scale) for _ in range(4)]
            block.sample(edge, 0, x[0], x[1], int(n == 0), 0, 7, index)
            block.sample(edge + 15, 0, x[2], x[3], 0, int(n == 39), 0, 0)
            edge += 30
        edge += 30
    reads = [block.access(edge + 200, 0, page_address(0, offset))[0] for offset in (NOTCH, ERRSUM, SYMCNT)]
    reads += [block.access(edge + 200, 0, store_address(0, 7, tap))[0] for tap in range(32)]
    return block.finish(edge + 300), reads


def test_guard_zero_is_base():
    base = impulse_run("base", 0)
    assert impulse_run("guard", 0) == base
    assert impulse_run("guard", 15) == base
    assert impulse_run("base", 3) == base
    guarded = impulse_run("guard", 3)
    assert guarded[0] != base[0] and guarded[1] != base[1]
    assert guarded[1][2] == base[1][2] == 40


# m(0), m(1) and so on are forced to the codes in turn, and the list tells which of symbols 1 on adapt
def forced_updates(codes, guard, hangover=True):
    burst = Burst(identity_taps(), 0, (100, 0), 0x366, guard, hangover)
    adapted = []
    burst.symbol((-400, 700), (-900, 1000))
    for code in codes:
        burst.e = (-min(code << 7, 2048), 40)
        before = (list(burst.w), list(burst.b), burst.c)
        burst.symbol((-400, 700), (-900, 1000))
        adapted.append((burst.w, burst.b, burst.c) != before)
    return adapted


def test_hangover_skip():
    assert forced_updates([0, 5, 0, 0, 0], 3) == [True, False, False, True, True]
    assert forced_updates([0, 5, 0, 0, 0], 3, hangover=False) == [True, False, True, True, True]
    assert forced_updates([0, 4, 4, 0, 0], 3) == [True, False, False, False, True]
    assert forced_updates([0, 4, 0, 4, 0, 0], 3) == [True, False, False, False, False, True]
    assert forced_updates([0, 4, 0, 0, 4, 0], 3) == [True, False, False, True, False, False]
    assert forced_updates([9, 0, 0], 3) == [False, False, True]
    assert forced_updates([0, 3, 0], 3) == [True] * 3
    assert forced_updates([0, 15, 15, 0], 15) == [True] * 4
    assert forced_updates([0, 15, 15, 0], 0) == [True] * 4
    assert forced_updates([0, 0, 0, 2], 1) == [True, True, True, False]


def test_hangover_first_symbol():
    burst = Burst(identity_taps(), 0, (0, 0), 0x066, 1, True)
    burst.e = (-2048, 0)
    burst.symbol((0, 0), (300, -700))
    assert not burst.held
    assert burst.w[0] == (16384 << 8, 0)


class ExplicitRule(Burst):
    def __init__(self, *settings):
        super().__init__(*settings)
        self.trips = [False]

    def guarded(self):
        self.trips.append(self.guard != 0 and magnitude_code(self.e) > self.guard)
        return self.trips[-1] or self.trips[-2]


def test_hangover_rule():
    rng = random.Random(5)
    for guard in (1, 2, 4, 7):
        taps = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(32)]
        taps[10] = (2 * 16384 - 100, 0)
        model = Burst(taps, 0, (0, 0), 0x133, guard, True)
        explicit = ExplicitRule(taps, 0, (0, 0), 0x133, guard, False)
        for _ in range(60):
            scale = 2000 if rng.random() < 0.2 else 300
            x = [rng.randint(-scale, scale) for _ in range(4)]
            assert model.symbol(x[:2], x[2:]) == explicit.symbol(x[:2], x[2:])
        assert model.taps() == explicit.taps() and model.c == explicit.c
        assert any(explicit.trips)


def two_bursts(revision, second_guard=0):
    block = Block(revision=revision)
    write_set(block, 0, 0, 7, identity_taps())
    block.access(0, 1, page_address(0, STEP), 0x366)
    block.access(0, 1, page_address(0, GUARD), 1)
    block.sample(100, 0, 0, 0, 1, 0, 7, 0)
    block.sample(115, 0, 300, -700, 0, 0, 0, 0)
    block.sample(130, 0, 0, 0, 0, 0, 0, 0)
    block.sample(145, 0, 500, 500, 0, 1, 0, 0)
    ended = block.lanes[0].bursts[-1][2]
    block.access(160, 1, page_address(0, GUARD), second_guard)
    block.sample(400, 0, 0, 0, 1, 0, 7, 0)
    opened = block.lanes[0].burst
    for n in range(6):
        block.sample(415 + 30 * n, 0, 200 * n - 500, 900 - 170 * n, 0, int(n == 5), 0, 0)
        if n < 5:
            block.sample(430 + 30 * n, 0, 0, 0, 0, 0, 0, 0)
    reads = [block.access(1000, 0, store_address(0, 7, tap))[0] for tap in range(32)]
    reads += [block.access(1000, 0, page_address(0, offset))[0] for offset in (NOTCH, ERRSUM, SYMCNT)]
    return block.finish(1100), reads, ended, opened


def test_hangover_burst_end():
    outputs, reads, ended, opened = two_bursts("hangover")
    assert ended.held and magnitude_code(ended.e) > 1
    assert opened.hangover and not opened.held and opened.guard == 0
    assert (outputs, reads) == two_bursts("guard")[:2]
    assert (outputs, reads) != two_bursts("base")[:2]

    outputs, reads, _, opened = two_bursts("hangover", 9)
    assert opened.guard == 9 and not opened.held
    assert (outputs, reads) == two_bursts("guard", 9)[:2]


def test_hangover_resets():
    block = Block(revision="hangover")
    write_set(block, 0, 0, 7, identity_taps())
    block.access(0, 1, page_address(0, GUARD), 1)
    block.sample(100, 0, 0, 0, 1, 0, 7, 0)
    block.sample(115, 0, 300, -700, 0, 0, 0, 0)
    block.sample(130, 0, 0, 0, 0, 0, 0, 0)
    block.sample(145, 0, 500, 500, 0, 0, 0, 0)
    burst = block.lanes[0].burst
    assert burst.held
    block.reset_pin(150, "reg_rst_n", 0)
    block.reset_pin(170, "reg_rst_n", 1)
    assert block.lanes[0].burst is burst and burst.held
    assert block.access(180, 0, page_address(0, GUARD))[0] == 1

    block.reset_pin(200, "rst_n", 0)
    block.reset_pin(220, "rst_n", 1)
    block.advance(224)
    assert block.lanes[0].burst is None
    assert block.access(230, 0, page_address(0, GUARD))[0] == 0
    block.access(230, 1, page_address(0, GUARD), 1)
    block.sample(400, 0, 0, 0, 1, 0, 7, 0)
    assert not block.lanes[0].burst.held and block.lanes[0].burst.guard == 1


def test_hangover_zero_is_base():
    base = impulse_run("base", 0)
    assert impulse_run("hangover", 0) == base
    assert impulse_run("hangover", 15) == base
    guarded = impulse_run("guard", 3)
    held = impulse_run("hangover", 3)
    assert held[0] != guarded[0] and held[1] != guarded[1]
    assert held[1][2] == 40


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except (AssertionError, ModelError) as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

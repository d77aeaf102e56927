import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import Callable

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import ibp_model as model  # noqa: E402


def constant(value):
    return lambda n: value


def ramp(first, last, length):
    return lambda n: first + (last - first) * min(max(n, 0), length) / length


@dataclass
class Plan:
    length: int
    delay: int = 0
    slope: int = 0
    time: int = 0
    level: Callable = constant(6000.0)
    noise: Callable = constant(300.0)
    phase: Callable = constant(0.0)
    lower_gaps: tuple = ()
    count: int | None = None
    close: bool = True
    header_extra: int = 0
    header_last: bool = False
    words: list | None = field(default=None, repr=False)


# synthetic echo

class Scene:
    def __init__(self, rng, tones=6, bandwidth=0.08):
        weights = [rng.uniform(0.3, 1.0) for _ in range(tones)]
        norm = math.sqrt(sum(w * w for w in weights))
        self.tones = [(rng.uniform(-bandwidth, bandwidth), w / norm, rng.random())
                      for w in weights]

    def echo(self, t):
        return sum(weight * cmath.exp(2j * math.pi * (freq * t + offset))
                   for freq, weight, offset in self.tones)


def gaussian(rng, rms):
    if rms <= 0:
        return 0j
    spread = rms / math.sqrt(2)
    return complex(rng.gauss(0, spread), rng.gauss(0, spread))


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def sample_word(upper, lower):
    fields = (clip16(upper.real), clip16(upper.imag), clip16(lower.real), clip16(lower.imag))
    word = 0
    for value in fields:
        word = word << 16 | (value & 0xFFFF)
    return word


def synthesize(rng, plan, carrier):
    scene = Scene(rng)
    frequency = carrier / 4096
    delay = max(-model.DELAY_LIMIT, min(model.DELAY_LIMIT, plan.delay)) / 256
    slope = max(-model.SLOPE_LIMIT, min(model.SLOPE_LIMIT, plan.slope)) / 65536
    words = []
    for m in range(plan.length):
        upper = plan.level(m) * scene.echo(m) + gaussian(rng, plan.noise(m))

        # echo seen by the lower array at m left the upper array at n
        n = (m - delay) / (1 + slope)
        travel = delay + slope * n
        lower = (plan.level(n) * scene.echo(n)
                 * cmath.exp(-2j * math.pi * (frequency * travel + plan.phase(n))))
        lower += gaussian(rng, plan.noise(n))
        if any(low <= m < high for low, high in plan.lower_gaps):
            lower = 0j
        words.append(sample_word(upper, lower))
    return words


def segment_beats(plan):
    count = plan.length if plan.count is None else plan.count
    data = model.header_word(count, plan.delay, plan.slope, plan.time) | plan.header_extra
    beats = [(True, plan.header_last, data)]
    for index, word in enumerate(plan.words):
        beats.append((False, plan.close and index == len(plan.words) - 1, word))
    return beats


def build(rng, plans, carrier):
    beats = []
    for plan in plans:
        if plan.words is None:
            plan.words = synthesize(rng, plan, carrier)
        beats.extend(segment_beats(plan))
    return beats


# ray tables

def entry(depth, across):
    return (depth & 0xFFFF) << 16 | (across & 0xFFFF)


def ramp_table():
    table = []
    for row in range(32):
        for col in range(32):
            depth = 400 + 960 * row + 20 * col + (row * col) // 4
            across = -15600 + 1000 * col - 10 * row + (col * col) // 8
            table.append(entry(depth, across))
    return table


def edge_table():
    table = [entry(-32768 + 2114 * row, -32768 + 2114 * col)
             for row in range(32) for col in range(32)]

    # full-scale checkerboards in the two clamped corners
    for row, col, sign in ((30, 30, 1), (30, 31, -1), (31, 30, -1), (31, 31, 1),
                           (0, 0, -1), (0, 1, 1), (1, 0, 1), (1, 1, -1)):
        value = 32767 if sign > 0 else -32768
        table[row * 32 + col] = entry(value, -1 - value)
    return table


# ping geometry

def ping(lengths, time, delay_path, phase_path, level_path, noise_rms, shadows=()):
    plans = []
    for length in lengths:
        start, stop = time, time + length
        delay = round(delay_path(start))
        slope = round((delay_path(stop) - delay_path(start)) * 256 / length)

        def level(n, start=start):
            absolute = start + n
            if any(low <= absolute < high for low, high in shadows):
                return 0.0
            return level_path(absolute)

        plans.append(Plan(length, delay, slope, start, level=level,
                          noise=constant(noise_rms),
                          phase=lambda n, start=start: phase_path(start + n)))
        time = stop
    return plans


# cases

CASES = {}


def case(seed):
    def register(builder):
        CASES[builder.__name__] = (seed, builder)
        return builder
    return register


@case(5120)
def workload_512(rng):
    config = model.Config(window=16, threshold=0x9000, carrier=0x0600,
                          time_origin=40, time_scale=0x00E8,
                          phase_origin=-9 * 65536, phase_scale=0x0180)
    plans = ping([512] * 8, 120,
                 delay_path=lambda t: 1700 * math.cos(t / 2600) - 500,
                 phase_path=lambda t: 1.6 * math.sin(t / 650) + t / 3000,
                 level_path=lambda t: 11000 * math.exp(-t / 1700),
                 noise_rms=1000, shadows=((1500, 1560), (3300, 3390)))
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5121)
def workload_mix(rng):
    config = model.Config(window=32, threshold=0x8000, carrier=0x0900,
                          time_origin=-200, time_scale=0x0020,
                          phase_origin=-12 * 65536, phase_scale=0x0140)
    plans = []
    for _ in range(13):
        length = rng.randint(32, 512)
        delay = rng.randint(-6000, 6000)
        slope = rng.randint(-1200, 1200)
        level = rng.uniform(1500, 14000)
        noise = rng.uniform(150, 2500)
        drift = rng.uniform(-0.004, 0.004)
        offset = rng.uniform(-1.0, 1.0)
        plans.append(Plan(length, delay, slope, rng.randint(0, 30000),
                          level=constant(level), noise=constant(noise),
                          phase=lambda n, d=drift, o=offset: o + d * n))

    # clipped echo, then a run of full-scale words that saturates the cross product
    clipped = Plan(300, 100, 30, 9000, level=constant(52000.0), noise=constant(500.0),
                   phase=constant(0.2))
    clipped.words = synthesize(rng, clipped, config.carrier)
    corner = (0x8000 << 48) | (0x8000 << 32) | (0x8000 << 16) | 0x8000
    clipped.words[100:140] = [corner] * 40
    plans.insert(6, clipped)
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5122)
def stalls(rng):
    config = model.Config(window=13, threshold=0x7800, carrier=0x0480,
                          time_origin=300, time_scale=0x0110,
                          phase_origin=-8 * 65536, phase_scale=0x0200)
    lengths = [200, 7, 512, 31, 64, 3, 350, 1, 480, 96]
    plans = ping(lengths, 150,
                 delay_path=lambda t: 900 * math.sin(t / 900) + 200,
                 phase_path=lambda t: 2.2 * math.cos(t / 500),
                 level_path=lambda t: 9000 * math.exp(-t / 2500),
                 noise_rms=600, shadows=((900, 940),))

    # long segments at the largest negative delay, so that a long stall fills the ring
    # while the reader still needs lower-array words behind its own sample
    time = plans[-1].time + plans[-1].length
    for slope in (-2048, 0, -2048):
        plans.append(Plan(512, -8192, slope, time, level=constant(7000.0),
                          noise=constant(500.0), phase=lambda n: -0.2 + 0.002 * n))
        time += 512
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5123)
def short(rng):
    window = 32
    config = model.Config(window=window, threshold=0x8000, carrier=0x0700,
                          time_origin=0, time_scale=0x00C0,
                          phase_origin=-20 * 65536, phase_scale=0x00C0)
    top, bottom = (8192, 2048), (-8192, -2048)
    layout = [(512, (1200, -300)), (1, top), (window - 1, top), (window, top),
              (1, bottom), (window - 1, bottom), (window, bottom),
              (512, top), (1, bottom), (512, bottom), (window, top)]
    plans = []
    time = 500
    for length, (delay, slope) in layout:
        plans.append(Plan(length, delay, slope, time, level=constant(8000.0),
                          noise=constant(400.0), phase=lambda n: 0.3 + 0.001 * n))
        time += length
    return config, ramp_table(), build(rng, plans, config.carrier)


def config_plans(rng, lengths, time, delays, slope_limit):
    plans = []
    for length, delay in zip(lengths, delays):
        slope = rng.randint(-slope_limit, slope_limit)
        plans.append(Plan(length, delay, slope, time, level=constant(rng.uniform(3000, 9000)),
                          noise=constant(rng.uniform(300, 2500)),
                          phase=lambda n, o=rng.uniform(-0.5, 0.5): o + 0.003 * n))
        time += length + rng.randint(0, 40)
    return plans


@case(5124)
def config_a(rng):
    config = model.Config(window=8, threshold=0x6000, carrier=0x0380,
                          time_origin=-1000, time_scale=0x0200,
                          phase_origin=-4 * 65536, phase_scale=0x0400)
    plans = config_plans(rng, [300, 17, 512, 128, 400], 300,
                         [-2877, -2302, -1645, 2512, 2795], 60)
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5125)
def config_b(rng):
    # the largest carrier takes the unwrapped phase past 128 cycles, so the
    # 24-bit saturation is seen in the column index
    config = model.Config(window=32, threshold=0xB800, carrier=0xFFFF,
                          time_origin=5001, time_scale=0x0100,
                          phase_origin=-130 * 65536, phase_scale=0x003C)
    plans = config_plans(rng, [512, 64, 1, 256, 480], 3000,
                         [-1800, 400, -801, 2600, -300], 8)
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5126)
def hold(rng):
    config = model.Config(window=20, threshold=0x8000, carrier=0x0500,
                          time_origin=100, time_scale=0x0180,
                          phase_origin=-6 * 65536, phase_scale=0x0280)
    plans = ping([512, 1, 1, 256, 512], 600,
                 delay_path=lambda t: 2400 - t / 2,
                 phase_path=lambda t: 1.2 * math.sin(t / 400),
                 level_path=lambda t: 10000 * math.exp(-t / 3000),
                 noise_rms=500)
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5127)
def slip_zero(rng):
    # slope -1 with this carrier still rounds rho to zero
    config = model.Config(window=12, threshold=0xC000, carrier=0x0800,
                          time_origin=0, time_scale=0x0100,
                          phase_origin=-8 * 65536, phase_scale=0x0200)
    layout = [(400, 1500, 0, 0.0045, (150, 280)), (400, -2200, -1, -0.006, (100, 230)),
              (400, 300, 0, 0.008, (200, 300)), (400, 3000, -1, -0.0035, (60, 250))]
    plans = []
    time = 1000
    for length, delay, slope, drift, (low, high) in layout:
        plans.append(Plan(length, delay, slope, time,
                          level=lambda n, low=low, high=high: 0.0 if low <= n < high else 7000.0,
                          noise=lambda n, low=low, high=high: 2500.0 if low <= n < high else 700.0,
                          phase=lambda n, d=drift: 0.2 + d * n))
        time += length
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5128)
def slip_bridge(rng):
    # the third and fourth gaps span about 37 cycles of rho, past the 6-bit jump field
    config = model.Config(window=4, threshold=0x6000, carrier=0x8000,
                          time_origin=0, time_scale=0x0100,
                          phase_origin=-64 * 65536, phase_scale=0x0030)
    layout = [(512, -2000, 256, (150, 230)), (512, 3000, -256, (200, 300)),
              (512, -2000, 1024, (100, 400)), (512, 2000, -1024, (120, 420)),
              (300, 0, 512, (0, 120))]
    plans = []
    time = 2000
    for length, delay, slope, gap in layout:
        plans.append(Plan(length, delay, slope, time, level=constant(7000.0),
                          noise=constant(500.0), phase=lambda n: -0.1 + 0.001 * n,
                          lower_gaps=(gap,)))
        time += length
    return config, ramp_table(), build(rng, plans, config.carrier)


# coherence steering

CORDIC_GAIN = 1.6467602


def margin(previous, term, threshold):
    sums = [x + y for x, y in zip(previous, term)]
    _, mag = model.cordic(sums[0], sums[1])
    _, lhs, rhs = model.coherence(mag, sums[2], sums[3], True, threshold)
    return lhs - rhs


def lower_for(previous, a, b, power_range, magnitude):
    # lower values whose cross term takes the window sum to the wanted magnitude
    window_sum = complex(previous[0], previous[1])
    radius = math.sqrt(256 * sum(power_range) / 2)
    reach = abs(complex(a, b)) * radius / 256
    if abs(window_sum) == 0 or reach == 0:
        return
    cosine = (magnitude ** 2 - abs(window_sum) ** 2 - reach ** 2) / (2 * abs(window_sum) * reach)
    if abs(cosine) > 1:
        return
    for sign in (1, -1):
        cross = reach * cmath.exp(1j * (cmath.phase(window_sum) + sign * math.acos(cosine)))
        lower = (cross * 256 / complex(a, b)).conjugate()
        yield round(lower.real), round(lower.imag)


def steer(previous_terms, upper, lower, threshold, target):
    # search the upper power, lower power and magnitude steps for a window whose
    # coherence test lands exactly target LSB from the boundary
    previous = [sum(v) for v in zip(*previous_terms)]
    scale = model.coherence_scale(threshold)
    best = None

    def consider(a, b, c, d):
        nonlocal best
        if max(abs(a), abs(b), abs(c), abs(d)) > 2047:
            return False
        value = margin(previous, model.cross_terms(a, b, c, d), threshold)
        if best is None or abs(value - target) < best[0]:
            best = (abs(value - target), (a, b, c, d))
        return value == target

    a0, b0 = round(upper.real), round(upper.imag)
    c0, d0 = round(lower.real), round(lower.imag)
    if consider(a0, b0, c0, d0):
        return best[1]

    upper_radius2 = a0 * a0 + b0 * b0
    upper_sum = previous[2] + ((upper_radius2 + 128) >> 8)
    lower_sum = previous[3] + ((c0 * c0 + d0 * d0 + 128) >> 8)
    upper_span = min(30, max(3, (upper_sum >> 5) // 4))
    lower_span = min(30, max(3, (lower_sum >> 5) // 4))
    steps = sorted(((k, q) for k in range(-upper_span, upper_span + 1)
                    for q in range(-lower_span, lower_span + 1)),
                   key=lambda step: abs(step[0]) + abs(step[1]))
    for k, q in steps:
        radius2 = upper_radius2 + k * 8192
        if radius2 <= 0:
            continue
        stretch = math.sqrt(radius2 / upper_radius2)
        a, b = round(a0 * stretch), round(b0 * stretch)
        upper_cell = (previous[2] + ((a * a + b * b + 128) >> 8)) >> 5
        lower_cell = (lower_sum >> 5) + q
        low = max(0, 32 * lower_cell - previous[3])
        high = 32 * lower_cell + 31 - previous[3]
        if high < low or upper_cell <= 0:
            continue
        wanted = ((upper_cell * lower_cell * scale) >> 16) + target
        if wanted < 0 or math.isqrt(wanted) ** 2 != wanted:
            continue
        magnitude = (64 * math.isqrt(wanted) + 32) / CORDIC_GAIN
        for c, d in lower_for(previous, a, b, (low, high), magnitude):
            for dc in (0, -1, 1):
                for dd in (0, -1, 1):
                    if consider(a, b, c + dc, d + dd):
                        return best[1]
    return best[1]


def low_bits(rng, value):
    # any low nibble in -8..7 rounds back to the same 12-bit value
    return max(-32768, min(32767, value * 16 + rng.randint(-8, 7)))


def coherence_words(rng, length, amplitude, window, threshold, targets):
    frequency = rng.uniform(-0.05, 0.05)
    rotation = cmath.exp(-2j * math.pi * rng.random())
    terms = []
    words = []
    for n in range(length):
        upper = amplitude * cmath.exp(2j * math.pi * frequency * n)
        lower = upper * rotation + gaussian(rng, amplitude)
        lower = complex(max(-2047, min(2047, lower.real)), max(-2047, min(2047, lower.imag)))
        if n >= window - 1:
            a, b, c, d = steer(terms[n - window + 1:], upper, lower, threshold,
                               targets[n % len(targets)])
        else:
            a, b, c, d = (round(upper.real), round(upper.imag),
                          round(lower.real), round(lower.imag))
        terms.append(model.cross_terms(a, b, c, d))
        word = 0
        for value in (a, b, c, d):
            word = word << 16 | (low_bits(rng, value) & 0xFFFF)
        words.append(word)
    return words


@case(5129)
def coherence(rng):
    # zero delay and slope take the lower words through the interpolator
    # unchanged for every TAPS, so each window can be steered exactly
    config = model.Config(window=8, threshold=0xB000, carrier=0x0200,
                          time_origin=0, time_scale=0x0100,
                          phase_origin=-10 * 65536, phase_scale=0x0180)
    targets = [0, -1, 1, -2, 2, -3, 3]
    plans = []
    time = 400
    for length, amplitude in ((150, 120), (150, 200), (150, 320), (150, 900)):
        plan = Plan(length, 0, 0, time)
        plan.words = coherence_words(rng, length, amplitude, config.window,
                                     config.threshold, targets)
        plans.append(plan)
        time += length
    return config, ramp_table(), build(rng, plans, config.carrier)


@case(5130)
def framing(rng):
    # this phase origin makes u - PHASE_ORIGIN wrap past 2^31 from u = 16
    # cycles upwards, so the wrap before saturation is seen in the column
    config = model.Config(window=16, threshold=0x8000, carrier=0x1000,
                          time_origin=0, time_scale=0x0100,
                          phase_origin=model.to_signed(0x80100000, 32), phase_scale=0x0100)

    def plan(length, delay=4096, slope=0, **extra):
        return Plan(length, delay, slope, 1000 + 37 * length, level=constant(7000.0),
                    noise=constant(400.0), phase=lambda n: 0.15 - 0.002 * n, **extra)

    junk = rng.getrandbits(64)
    stray = [(False, False, junk), (False, True, junk ^ 0xFFFF)]
    groups = [
        stray,
        plan(64, 3900),
        stray,
        plan(30, count=40),
        plan(35, count=20, delay=4400),
        plan(530, count=512, slope=-40),
        plan(25, count=50, close=False),
        plan(0, count=10, close=False),
        plan(12, count=0),
        plan(100, count=700),
        plan(60, delay=9000, slope=100),
        plan(60, delay=-20000),
        plan(40, delay=3000, slope=5000),
        plan(40, delay=5000, slope=-32768),
        plan(70, header_extra=0xFC00, header_last=True),
        stray[:1],
        plan(48, delay=4200),
    ]
    beats = []
    for group in groups:
        if isinstance(group, Plan):
            beats.extend(build(rng, [group], config.carrier))
        else:
            beats.extend(group)
    return config, ramp_table(), beats


@case(5131)
def table_edges(rng):
    config = model.Config(window=16, threshold=0x6000, carrier=0x4000,
                          time_origin=1001, time_scale=0x0400,
                          phase_origin=0, phase_scale=0x0800)

    def plan(length, time, phase, delay=0, slope=0):
        return Plan(length, delay, slope, time, level=constant(8000.0),
                    noise=constant(300.0), phase=phase)

    sweep_up = plan(400, 764, ramp(-0.35, 4.6, 400))
    plans = [
        sweep_up,
        plan(300, 1148, ramp(0.3, -1.5, 300)),
        plan(512, 358, lambda n: 2.0 + 0.2 * math.sin(n / 40)),
        plan(512, 1358, lambda n: 1.4 + 0.2 * math.sin(n / 50)),
        plan(200, 65000, constant(3.0)),
        plan(200, 0, constant(-0.3)),
        plan(200, 900, constant(0.0), delay=8192, slope=2048),
        plan(200, 900, constant(0.0), delay=-8192, slope=-2048),
    ]
    table = edge_table()
    beats = build(rng, plans, config.carrier)

    # move the phase origin so that one passing sample of the first sweep sits
    # exactly on column 31; the sweep has zero delay, so this holds for every TAPS
    first = model.run(beats[:sweep_up.length + 1], config, table, 4)
    edge = 31 * 65536 * 256 // config.phase_scale
    passing = [s for s in first.samples if s.passed]
    nearest = min(passing, key=lambda s: abs(s.unwrapped - edge))
    config = model.Config(**{**config.__dict__,
                             "phase_origin": nearest.unwrapped - edge})
    return config, table, beats


# cases for runs that load only rows 0 and 1 of the table

def first_row_only(name, config, table, beats):
    # the row depends on the time alone, so this holds for every TAPS
    rows = {s.row for s in model.run(beats, config, table, 2).samples}
    if rows != {0}:
        raise RuntimeError(f"{name} looks up rows {sorted(rows)}, only rows 0 and 1 are loaded")
    return config, table, beats


@case(5132)
def capture(rng):
    config = model.Config(window=8, threshold=0x8000, carrier=0x0600,
                          time_origin=1380, time_scale=0x0060,
                          phase_origin=-2 * 65536, phase_scale=0x0600)
    plans = ping([48, 3, 64, 1, 24], 700,
                 delay_path=lambda t: 300 * math.sin(t / 90) + 300,
                 phase_path=lambda t: 0.8 * math.sin(t / 40),
                 level_path=constant(8000.0), noise_rms=500)
    return first_row_only("capture", config, ramp_table(), build(rng, plans, config.carrier))


@case(5133)
def reader_queue(rng):
    # Short segments right behind a long one fill the reader's queue, which keeps the
    # long segment until its last sample is read, while the unwrapper's has room. The
    # fourth is left open, so the next header comes inside a segment and is taken at the
    # port whatever the queues hold.
    config = model.Config(window=10, threshold=0x8000, carrier=0x0500,
                          time_origin=830, time_scale=0x0040,
                          phase_origin=-2 * 65536, phase_scale=0x0600)
    plans = ping([320, 1, 2, 5, 3, 1, 4, 1, 96, 2, 1, 3, 1, 40], 420,
                 delay_path=lambda t: 200 - 900 * math.cos(t / 300),
                 phase_path=lambda t: 0.6 * math.sin(t / 70),
                 level_path=constant(7000.0), noise_rms=600)
    plans[3].close = False
    return first_row_only("reader_queue", config, ramp_table(), build(rng, plans, config.carrier))


@case(5134)
def header_pair(rng):
    # two clamped headers a few cycles apart, each with one sample
    config = model.Config(window=6, threshold=0x8000, carrier=0x0400,
                          time_origin=1800, time_scale=0x0100,
                          phase_origin=-2 * 65536, phase_scale=0x0600)

    def plan(length, time, delay=1500, slope=0):
        return Plan(length, delay, slope, time, level=constant(7000.0),
                    noise=constant(400.0), phase=lambda n: 0.1 + 0.003 * n)

    plans = [plan(40, 900), plan(1, 940, delay=9000), plan(1, 941, slope=-3000), plan(30, 942)]
    return first_row_only("header_pair", config, ramp_table(), build(rng, plans, config.carrier))


# output

def write_case(folder, config, table, beats, taps, revision="base"):
    result = model.run(beats, config, table, taps, revision)
    if result.open_segment:
        raise RuntimeError(f"{folder.name} ends inside an open segment")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.hex").write_text("".join(f"{v:08x}\n" for v in config.registers()))
    (folder / "table.hex").write_text("".join(f"{v:08x}\n" for v in table))
    (folder / "stim.hex").write_text("".join(f"{model.beat_word(*b):017x}\n" for b in beats))
    (folder / "expect.hex").write_text(
        "".join(f"{int(last) << 64 | data:017x}\n" for last, data in result.soundings))
    counts = [len(beats), len(result.soundings), result.status]
    (folder / "counts.hex").write_text("".join(f"{v:08x}\n" for v in counts))
    return result


def summary(name, beats, result):
    samples = result.samples
    jumps = [s.jump for s in samples]
    clipped = sum(abs(x) == 2048 or x == 2047 for s in samples
                  for x in (s.upper_i, s.upper_q, s.lower_i, s.lower_q))
    near = sum(s.full and s.sum_u != 0 and s.sum_l != 0 and abs(s.lhs - s.rhs) <= 3
               for s in samples)
    return (f"{name:13s} {len(beats):6d} {len(samples):6d} {sum(s.passed for s in samples):6d} "
            f"{sum(s.flagged for s in samples):6d} {min(jumps):5d} {max(jumps):5d} "
            f"{clipped:5d} {near:5d}   {result.status:#05x}")


# respin cases

ECO_CASES = {}
ECO_CHECKS = {}


def eco_case(seed, check):
    def register(builder):
        ECO_CASES[builder.__name__] = (seed, builder)
        ECO_CHECKS[builder.__name__] = check
        return builder
    return register


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def pass_pattern(rng, length, window, start=""):
    text = "F" * (window - 1) + start
    while len(text) < length:
        text += rng.choice(("FPF", "FPP", "FPPP", "FFFPP", "FPFPP", "PP", "PPPP"))
    return [letter == "P" for letter in text[:length]]


def turning_words(rng, passes, amplitude, window, threshold, turn):
    # the cross product turns by turn cycles a sample, and every full window is
    # steered to the pass or fail that passes asks for
    frequency = rng.uniform(-0.05, 0.05)
    offset = rng.random()
    terms = []
    words = []
    for n, wanted in enumerate(passes):
        upper = amplitude * cmath.exp(2j * math.pi * frequency * n)
        lower = (upper * cmath.exp(-2j * math.pi * (offset + turn * n))
                 + gaussian(rng, amplitude / 2))
        lower = complex(max(-2047, min(2047, lower.real)), max(-2047, min(2047, lower.imag)))
        values = (round(upper.real), round(upper.imag), round(lower.real), round(lower.imag))
        if n >= window - 1:
            previous = terms[n - window + 1:]
            sums = [sum(v) for v in zip(*previous)]
            for target in ((0, 1, 2, 4) if wanted else (-1, -2, -4, -8)):
                values = steer(previous, upper, lower, threshold, target)
                if (margin(sums, model.cross_terms(*values), threshold) >= 0) == wanted:
                    break
        terms.append(model.cross_terms(*values))
        word = 0
        for value in values:
            word = word << 16 | (low_bits(rng, value) & 0xFFFF)
        words.append(word)
    return words


def turning_segments(rng, config, layout, time):
    # zero delay and slope keep the steering exact for every TAPS
    beats = []
    for length, start, turn, amplitude in layout:
        passes = pass_pattern(rng, length, config.window, start)
        plan = Plan(length, 0, 0, time)

        # a window far from the boundary cannot be steered back in one sample,
        # so a segment that misses its pattern is drawn again
        for _ in range(10):
            plan.words = turning_words(rng, passes, amplitude, config.window,
                                       config.threshold, turn)
            segment = segment_beats(plan)
            result = model.run(segment, config, [0] * 1024, 2)
            if [s.passed for s in result.samples] == passes:
                break
        else:
            raise RuntimeError(f"segment at time {time}: the steered passes miss their pattern")
        beats.extend(segment)
        time += length
    return beats


def segments_of(result):
    groups = {}
    for sample in result.samples:
        groups.setdefault(sample.segment, []).append(sample)
    return list(groups.values())


def reference_paths(result, revision):
    # the reference after each sample, replayed from the wrapped phases and passes
    paths = []
    for samples in segments_of(result):
        trace = result.segments[samples[0].segment]
        unwrapper = model.Unwrapper(trace.start, trace.rho, revision)
        for sample in samples:
            unwrapper.step(sample.phase, sample.passed)
            paths.append(unwrapper.reference)
    return paths


def references_apart(base, eco):
    return [b != e for b, e in zip(reference_paths(base, "base"), reference_paths(eco, "eco"))]


def held_passes(base, eco):
    single = double = 0
    for samples in segments_of(eco):
        for n in range(1, len(samples) - 1):
            if samples[n].passed and not samples[n - 1].passed:
                if samples[n + 1].passed:
                    double += 1
                else:
                    single += 1
    apart = sum(references_apart(base, eco))
    segments = {e.segment for b, e in zip(base.samples, eco.samples) if b.sounding != e.sounding}
    require(single >= 3 and double >= 3, f"{single} lone passes and {double} pass pairs after a fail")
    require(apart > 0, "the base and respin references never differ")
    require(len(segments) >= 3, f"soundings differ in {len(segments)} segments only")
    return (f"{single} lone and {double} paired passes after a fail, "
            f"references apart at {apart} samples")


def segment_starts(base, eco):
    apart = references_apart(base, eco)
    short = held = late = after_fail = moved = 0
    previous = None
    first = 0
    for samples in segments_of(eco):
        full = [s for s in samples if s.full]
        if not full:
            short += 1
        elif full[0].passed:
            held += len(full) > 1 and not full[1].passed
            after_fail += previous is not None and not previous[-1].passed
            moved += apart[first + full[0].n]
        else:
            late += any(s.passed for s in full)
        previous = samples
        first += len(samples)
    require(short and held >= 2 and late >= 2 and after_fail >= 2,
            f"{short} short, {held} held, {late} late, {after_fail} after a failing sample")
    require(moved >= 2, "the first full window never leaves the references apart")
    return (f"{short} without a full window, {held} first passes followed by a fail, "
            f"{late} starting with failures, {after_fail} after a failing last sample")


def jump_counts(result):
    jumps = [s.jump for s in result.samples if s.jump]
    return ", ".join(f"{jump:+d} x{jumps.count(jump)}" for jump in sorted(set(jumps)))


def single_cycle_slips(base, eco):
    jumps = [s.jump for s in eco.samples]
    bridged = sum(1 for before, sample in zip(eco.samples, eco.samples[1:])
                  if sample.jump and sample.segment == before.segment and not before.passed)
    require(set(jumps) == {-1, 0, 1}, f"jumps {jump_counts(eco)}")
    require(bridged >= 3, f"{bridged} jumps across a failing stretch")
    require(not eco.status & model.CYCLE_SLIP, "CYCLE_SLIP set")
    return f"jumps {jump_counts(eco)}, {bridged} across a failing stretch"


def two_cycle_slip(base, eco):
    slips = [s for s in eco.samples if model.is_slip(s.jump)]
    require([s.jump for s in slips] == [2], f"jumps {jump_counts(eco)}")
    require(eco.status & model.CYCLE_SLIP, "CYCLE_SLIP clear")
    return f"jumps {jump_counts(eco)}, the slip at segment {slips[0].segment} sample {slips[0].n}"


def last_sample_slip(base, eco):
    slips = [s for s in eco.samples if model.is_slip(s.jump)]
    require(len(slips) == 1 and slips[0].last and slips[0].segment < len(eco.segments) - 1,
            f"slips at {[(s.segment, s.n) for s in slips]}")
    require(eco.status & model.CYCLE_SLIP, "CYCLE_SLIP clear")
    return (f"jumps {jump_counts(eco)}, the slip of {slips[0].jump:+d} at the last sample "
            f"of segment {slips[0].segment}")


def close_slip_pair(base, eco):
    slips = [s for s in eco.samples if model.is_slip(s.jump)]
    apart = slips[1].n - slips[0].n if len(slips) == 2 else None
    require(len(slips) == 2 and slips[0].segment == slips[1].segment and 2 <= apart <= 8
            and not any(s.last for s in slips), f"slips at {[(s.segment, s.n) for s in slips]}")
    require(eco.status & model.CYCLE_SLIP, "CYCLE_SLIP clear")
    return (f"jumps {jump_counts(eco)}, slips of {slips[0].jump:+d} and {slips[1].jump:+d} "
            f"{apart} samples apart in segment {slips[0].segment}")


def turning_config(window, threshold):
    return model.Config(window=window, threshold=threshold, carrier=0x0200,
                        time_origin=0, time_scale=0x0100,
                        phase_origin=-10 * 65536, phase_scale=0x0180)


@eco_case(6001, check=held_passes)
def hysteresis(rng):
    # the cross product turns fast enough that a reference held for one more pass
    # often unwraps the next sample to another cycle
    config = turning_config(5, 0x7000)
    layout = [(37, "", 0.0, 300), (120, "", 0.12, 500), (9, "", 0.2, 200),
              (260, "", 0.18, 400), (64, "", -0.15, 150), (180, "", 0.08, 350)]
    return config, ramp_table(), turning_segments(rng, config, layout, 600)


@eco_case(6002, check=segment_starts)
def start_fail(rng):
    # the first W-1 samples always fail, so the first full window is the earliest pass
    config = turning_config(4, 0x6000)
    starts = [(3, ""), (30, "PFPP"), (5, "PF"), (24, "PFFP"), (4, "P"), (40, "FFFPP"),
              (7, "FPPF"), (30, "PPPPP"), (5, "FF"), (33, "PFPP"), (12, "FPFPP"), (9, "PP")]
    layout = [(length, start, 0.15, 400) for length, start in starts]
    return config, ramp_table(), turning_segments(rng, config, layout, 600)


def gap_plans(layout, time):
    # a gap in the lower array fails the samples whose window lies inside it,
    # while the reference runs on by rho
    plans = []
    for length, delay, slope, gaps in layout:
        plans.append(Plan(length, delay, slope, time, level=constant(7000.0),
                          noise=constant(500.0), phase=lambda n: -0.1 + 0.001 * n,
                          lower_gaps=gaps))
        time += length
    return plans


def slip_config():
    return model.Config(window=4, threshold=0x6000, carrier=0x8000,
                        time_origin=0, time_scale=0x0100,
                        phase_origin=-12 * 65536, phase_scale=0x0100)


@eco_case(6003, check=single_cycle_slips)
def slip_one(rng):
    config = slip_config()
    layout = [(200, 0, 256, ((60, 84),)), (200, 50, -256, ((44, 70),)),
              (150, -30, 128, ((30, 70),)), (120, 20, -128, ((34, 90),))]
    return config, ramp_table(), build(rng, gap_plans(layout, 1000), config.carrier)


@eco_case(6004, check=two_cycle_slip)
def slip_two(rng):
    config = slip_config()
    layout = [(120, 0, 256, ((40, 60),)), (150, 0, 256, ((40, 110),)),
              (100, 40, -256, ((30, 45),))]
    return config, ramp_table(), build(rng, gap_plans(layout, 1000), config.carrier)


@eco_case(6005, check=last_sample_slip)
def slip_last(rng):
    config = slip_config()
    layout = [(100, 0, 256, ((30, 50),)), (120, 0, -256, ((40, 119),)),
              (100, -40, 256, ())]
    return config, ramp_table(), build(rng, gap_plans(layout, 1000), config.carrier)


@eco_case(6006, check=close_slip_pair)
def slip_pair(rng):
    # With the largest carrier, rho runs the reference on by almost a third of a cycle per
    # sample, so a few failing samples already make a slip. The lower array's phase is turned
    # back by the same amount, or the window sums would cancel and no sample would pass.
    config = model.Config(window=4, threshold=0x6000, carrier=0xFFFF,
                          time_origin=0, time_scale=0x0100,
                          phase_origin=-12 * 65536, phase_scale=0x0100)
    slope = 1280
    turn = config.carrier / 4096 * slope / 65536
    plan = Plan(48, 0, slope, 1000, level=constant(7000.0), noise=constant(500.0),
                phase=lambda n: 0.1 - turn * n, lower_gaps=((16, 26), (27, 34)))
    return config, ramp_table(), build(rng, [plan], config.carrier)


def eco_remark(name, config, table, beats, taps):
    base = model.run(beats, config, table, taps)
    eco = model.run(beats, config, table, taps, "eco")
    apart = sum(b != e for b, e in zip(base.soundings, eco.soundings))
    remark = f"{apart} soundings apart from base"
    if name in ECO_CHECKS:
        remark += ", " + ECO_CHECKS[name](base, eco)
    return remark


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Adelaide-IBP test cases.")
    parser.add_argument("--taps", type=int, default=4, help="interpolator TAPS of the RTL top")
    parser.add_argument("--out", type=Path, default=HERE, help="folder that receives the cases")
    parser.add_argument("--revision", choices=model.REVISIONS, default="base",
                        help="eco writes the respin's expectations and cases under eco/")
    parser.add_argument("cases", nargs="*", help="case names (all by default)")
    args = parser.parse_args(argv)

    cases = CASES if args.revision == "base" else {**CASES, **ECO_CASES}
    root = args.out if args.revision == "base" else args.out / "eco"
    names = args.cases or list(cases)
    unknown = set(names) - set(cases)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    print(f"{'case':13s} {'beats':>6s} {'snd':>6s} {'pass':>6s} {'range':>6s} "
          f"{'jmin':>5s} {'jmax':>5s} {'sat12':>5s} {'near':>5s}   status")
    total = 0
    for name in names:
        seed, builder = cases[name]
        config, table, beats = builder(random.Random(seed))
        remark = ""
        if args.revision == "eco":
            remark = "   " + eco_remark(name, config, table, beats, args.taps)
        result = write_case(root / name, config, table, beats, args.taps, args.revision)
        total += len(beats)
        print(summary(name, beats, result) + remark)
    print(f"{len(names)} cases, {total} beats, TAPS {args.taps}")


if __name__ == "__main__":
    main()

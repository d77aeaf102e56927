import argparse
import functools
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
KSQ = 44430
PHASES = 32
MAX_SAMPLES = 512
DELAY_LIMIT = 8192
SLOPE_LIMIT = 2048
TABLE_CELLS = 32
FRAME_ERR = 1 << 8
HEADER_ERR = 1 << 9
CYCLE_SLIP = 1 << 10
REVISIONS = ("base", "eco")
CONFIG_NAMES = ("window", "threshold", "carrier", "time_origin", "time_scale",
                "phase_origin", "phase_scale")


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_ratio(num, den):
    # nearest, ties away from zero
    quotient = (2 * abs(num) + abs(den)) // (2 * abs(den))
    return quotient if (num < 0) == (den < 0) else -quotient


# configuration

@dataclass(frozen=True)
class Config:
    window: int = 16
    threshold: int = 0x8000
    carrier: int = 0
    time_origin: int = 0
    time_scale: int = 0
    phase_origin: int = 0
    phase_scale: int = 0

    def __post_init__(self):
        if not 4 <= self.window <= 32:
            raise ValueError(f"WINDOW {self.window} is refused (4 to 32)")

    @classmethod
    def from_registers(cls, values):
        window, threshold, carrier, time_origin, time_scale, phase_origin, phase_scale = values
        return cls(window=window & 0x3F,
                   threshold=threshold & 0xFFFF,
                   carrier=carrier & 0xFFFF,
                   time_origin=to_signed(time_origin, 18),
                   time_scale=time_scale & 0xFFFF,
                   phase_origin=to_signed(phase_origin, 32),
                   phase_scale=phase_scale & 0xFFFF)

    def registers(self):
        return [self.window, self.threshold, self.carrier,
                self.time_origin & 0x3FFFF, self.time_scale,
                self.phase_origin & 0xFFFFFFFF, self.phase_scale]


# table access

def table_access(run, running, core_reset, core_running):
    """Outcome of a TABLE_DATA transfer at its setup or take-up edge, from RUN, from RUNNING
    and CORE_RESET as the APB side reads them, and from the core's run state as the second
    view that an APB reset does not clear shows it. The access reaches the ray table only
    where all four are 0, so never while the core holds a sample."""
    if run or running or core_reset:
        return "refused"
    if core_running:
        return "refused after one wait state"
    return "made"


# header and framing

@dataclass(frozen=True)
class Header:
    count: int
    delay: int
    slope: int
    time: int
    error: bool = False


def header_word(count, delay, slope, time):
    return ((count & 0x3FF) | (delay & 0xFFFF) << 16 | (slope & 0xFFFF) << 32
            | (time & 0xFFFF) << 48)


def decode_header(data):
    count = data & 0x3FF
    delay = to_signed(data >> 16, 16)
    slope = to_signed(data >> 32, 16)
    time = (data >> 48) & 0xFFFF
    clamped_delay = max(-DELAY_LIMIT, min(DELAY_LIMIT, delay))
    clamped_slope = max(-SLOPE_LIMIT, min(SLOPE_LIMIT, slope))
    error = (clamped_delay != delay or clamped_slope != slope
             or not 1 <= count <= MAX_SAMPLES)
    return Header(count, clamped_delay, clamped_slope, time, error)


@dataclass
class Segment:
    header: Header
    samples: list = field(default_factory=list)
    beats: int = 0


@dataclass(frozen=True)
class Event:
    beat: int
    kind: str
    reason: str


def frame(beats):
    segments = []
    events = []
    current = None

    def close(index, closed_by_header):
        if current.samples:
            segments.append(current)
        if closed_by_header:
            events.append(Event(index, "frame", "header inside an open segment"))
        elif current.beats != current.header.count:
            events.append(Event(index, "frame",
                                f"{current.beats} beats against count {current.header.count}"))

    for index, (is_header, is_last, data) in enumerate(beats):
        if is_header:
            if current is not None:
                close(index, True)
            current = Segment(decode_header(data))
            if current.header.error:
                events.append(Event(index, "header", "field out of range"))
            continue

        if current is None:
            events.append(Event(index, "frame", "sample beat outside a segment"))
            continue
        current.beats += 1
        if len(current.samples) < MAX_SAMPLES:
            current.samples.append(data)
        else:
            events.append(Event(index, "frame", "beat past 512 dropped"))
        if is_last:
            close(index, False)
            current = None

    status = 0
    for event in events:
        status |= FRAME_ERR if event.kind == "frame" else HEADER_ERR
    return segments, events, status, current


# interpolation

def tap_offsets(taps):
    low = -((taps - 1) // 2)
    return tuple(range(low, low + taps))


@functools.lru_cache(maxsize=None)
def lagrange_coefficients(taps):
    if not 2 <= taps <= 6:
        raise ValueError(f"TAPS {taps} outside 2 to 6")
    offsets = tap_offsets(taps)
    rows = []
    for phase in range(PHASES):
        row = []
        for j in offsets:
            num, den = 16384, 1
            for m in offsets:
                if m != j:
                    num *= phase - 32 * m
                    den *= 32 * j - 32 * m
            row.append(round_ratio(num, den))
        rows.append(tuple(row))
    return tuple(rows)


def delay_position(delay, slope, n):
    acc = delay * 256 + slope * n
    return n + (acc >> 16), (acc >> 11) & 31


def round_upper(value):
    return saturate((value + 8) >> 4, 12)


def interpolate(lower, k, phase, taps):
    coefficients = lagrange_coefficients(taps)[phase]
    total = 0
    for j, coefficient in zip(tap_offsets(taps), coefficients):
        index = k + j
        if 0 <= index < len(lower):
            total += coefficient * lower[index]
    return total, saturate((total + (1 << 17)) >> 18, 12)


# cross product, window, cordic, coherence

def cross_terms(a, b, c, d):
    cross_i = saturate((a * c + b * d + 128) >> 8, 16)
    cross_q = saturate((b * c - a * d + 128) >> 8, 16)
    power_u = (a * a + b * b + 128) >> 8
    power_l = (c * c + d * d + 128) >> 8
    return cross_i, cross_q, power_u, power_l


def cordic(sum_i, sum_q):
    if sum_i < 0:
        x, y, z = -sum_i, -sum_q, 32768
    else:
        x, y, z = sum_i, sum_q, 0
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z % 65536, x


def coherence_scale(threshold):
    return (((threshold * threshold) >> 16) * KSQ) >> 16


def coherence(mag, sum_u, sum_l, full, threshold):
    lhs = (mag >> 6) * (mag >> 6)
    rhs = ((sum_u >> 5) * (sum_l >> 5) * coherence_scale(threshold)) >> 16
    passed = full and sum_u >> 5 != 0 and sum_l >> 5 != 0 and lhs >= rhs
    return passed, lhs, rhs


# unwrapping

def segment_reference(carrier, delay, slope, window):
    r0 = (carrier * delay + 8) >> 4
    rho = (carrier * slope + 2048) >> 12
    start = r0 - ((rho * (window - 1)) >> 1)
    return r0, rho, start


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r}, expected {' or '.join(REVISIONS)}")


class Unwrapper:
    def __init__(self, start, rho, revision="base"):
        check_revision(revision)
        self.reference = to_signed(start, 32)
        self.rho = rho
        self.hysteresis = revision == "eco"
        self.hold = False
        self.last_cycles = None

    def step(self, phase, passed):
        difference = to_signed(phase - self.reference, 16)
        unwrapped = to_signed(self.reference + difference, 32)
        cycles = unwrapped >> 16
        jump = 0
        if passed:
            if self.last_cycles is not None:
                jump = cycles - self.last_cycles
            self.last_cycles = cycles

        # respin: a pass right after a failing sample leaves the reference on its course
        if passed and not self.hold:
            self.reference = to_signed(unwrapped + self.rho, 32)
        else:
            self.reference = to_signed(self.reference + self.rho, 32)
        self.hold = self.hysteresis and not passed
        return unwrapped, cycles, jump


def is_slip(jump):
    return not -1 <= jump <= 1


# ray table

def two_way_time(time, n, window):
    return 2 * time + 2 * n - (window - 1)


def table_index(position):
    index = position >> 16
    fraction = (position >> 8) & 255
    if index < 0:
        return 0, 0, True
    if index >= TABLE_CELLS - 1:
        return TABLE_CELLS - 2, 255, True
    return index, fraction, False


def table_positions(t, unwrapped, config):
    row_position = (t - config.time_origin) * config.time_scale
    offset = saturate(to_signed(unwrapped - config.phase_origin, 32), 24)
    col_position = (offset * config.phase_scale) >> 8
    return row_position, col_position


def bilinear_field(f00, f01, f10, f11, frac_row, frac_col):
    x0 = f00 * 256 + frac_col * (f01 - f00)
    x1 = f10 * 256 + frac_col * (f11 - f10)
    y = x0 * 256 + frac_row * (x1 - x0)
    return (y + 32768) >> 16


def entry_fields(entry):
    return to_signed(entry >> 16, 16), to_signed(entry, 16)


def bilinear(table, row, col, frac_row, frac_col):
    corners = [entry_fields(table[r * TABLE_CELLS + c])
               for r, c in ((row, col), (row, col + 1), (row + 1, col), (row + 1, col + 1))]
    return tuple(bilinear_field(*(corner[f] for corner in corners), frac_row, frac_col)
                 for f in (0, 1))


# sounding

def pack_sounding(depth, across, passed, flagged, jump, unwrapped):
    return ((depth & 0xFFFF) << 48 | (across & 0xFFFF) << 32 | int(passed) << 31
            | int(flagged) << 30 | (saturate(jump, 6) & 63) << 24 | unwrapped & 0xFFFFFF)


def unpack_sounding(data):
    return {
        "depth": to_signed(data >> 48, 16),
        "across": to_signed(data >> 32, 16),
        "pass": (data >> 31) & 1,
        "range": (data >> 30) & 1,
        "jump": to_signed(data >> 24, 6),
        "phase": data & 0xFFFFFF,
    }


@dataclass
class SampleTrace:
    segment: int
    n: int
    k: int
    delay_phase: int
    yi: int
    yq: int
    upper_i: int
    upper_q: int
    lower_i: int
    lower_q: int
    cross_i: int
    cross_q: int
    power_u: int
    power_l: int
    sum_i: int
    sum_q: int
    sum_u: int
    sum_l: int
    full: bool
    phase: int
    mag: int
    lhs: int
    rhs: int
    passed: bool
    unwrapped: int
    cycles: int
    jump: int
    t: int
    row_position: int
    col_position: int
    row: int
    col: int
    frac_row: int
    frac_col: int
    flagged: bool
    depth: int
    across: int
    last: bool
    sounding: int


TRACE_FIELDS = tuple(SampleTrace.__dataclass_fields__)


@dataclass
class SegmentTrace:
    header: Header
    length: int
    r0: int
    rho: int
    start: int


def process_segment(index, segment, config, table, taps, revision="base"):
    header = segment.header
    words = segment.samples
    length = len(words)
    upper = [(to_signed(w >> 48, 16), to_signed(w >> 32, 16)) for w in words]
    lower_i = [to_signed(w >> 16, 16) for w in words]
    lower_q = [to_signed(w, 16) for w in words]
    window = config.window
    r0, rho, start = segment_reference(config.carrier, header.delay, header.slope, window)
    unwrapper = Unwrapper(start, rho, revision)
    terms = []
    traces = []

    for n in range(length):
        k, delay_phase = delay_position(header.delay, header.slope, n)
        yi, c = interpolate(lower_i, k, delay_phase, taps)
        yq, d = interpolate(lower_q, k, delay_phase, taps)
        a, b = round_upper(upper[n][0]), round_upper(upper[n][1])
        term = cross_terms(a, b, c, d)
        terms.append(term)

        sums = [sum(values) for values in zip(*terms[max(0, n - window + 1):])]
        full = n >= window - 1
        phase, mag = cordic(sums[0], sums[1])
        passed, lhs, rhs = coherence(mag, sums[2], sums[3], full, config.threshold)
        unwrapped, cycles, jump = unwrapper.step(phase, passed)

        t = two_way_time(header.time, n, window)
        row_position, col_position = table_positions(t, unwrapped, config)
        row, frac_row, row_clamped = table_index(row_position)
        col, frac_col, col_clamped = table_index(col_position)
        flagged = row_clamped or col_clamped
        depth, across = bilinear(table, row, col, frac_row, frac_col)
        sounding = pack_sounding(depth, across, passed, flagged, jump, unwrapped)

        traces.append(SampleTrace(index, n, k, delay_phase, yi, yq, a, b, c, d, *term, *sums,
                                  full, phase, mag, lhs, rhs, passed, unwrapped, cycles, jump,
                                  t, row_position, col_position, row, col, frac_row, frac_col,
                                  flagged, depth, across, n == length - 1, sounding))
    return SegmentTrace(header, length, r0, rho, start), traces


@dataclass
class Result:
    soundings: list
    status: int
    samples: list
    segments: list
    events: list
    open_segment: bool


def run(beats, config, table, taps, revision="base"):
    check_revision(revision)
    if len(table) != TABLE_CELLS * TABLE_CELLS:
        raise ValueError("the ray table holds 1024 entries")
    segments, events, status, open_segment = frame(beats)
    samples = []
    traces = []
    for index, segment in enumerate(segments):
        segment_trace, sample_traces = process_segment(index, segment, config, table, taps,
                                                       revision)
        traces.append(segment_trace)
        samples.extend(sample_traces)
    if revision == "eco" and any(is_slip(s.jump) for s in samples):
        status |= CYCLE_SLIP
    soundings = [(s.last, s.sounding) for s in samples]
    return Result(soundings, status, samples, traces, events, open_segment is not None)


# case files

def beat_word(is_header, is_last, data):
    return int(is_header) << 65 | int(is_last) << 64 | data


def split_beat(word):
    return bool(word >> 65 & 1), bool(word >> 64 & 1), word & ((1 << 64) - 1)


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


@dataclass
class Case:
    config: Config
    table: list
    beats: list
    expect: list
    counts: list


def load_case(folder):
    folder = Path(folder)
    return Case(Config.from_registers(read_hex(folder / "config.hex")),
                read_hex(folder / "table.hex"),
                [split_beat(word) for word in read_hex(folder / "stim.hex")],
                [((word >> 64) & 1 == 1, word & ((1 << 64) - 1))
                 for word in read_hex(folder / "expect.hex")],
                read_hex(folder / "counts.hex"))


def compare(expected, actual, limit=10):
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{len(actual)} soundings, expected {len(expected)}")
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append(f"sounding {index}: got last={int(got[0])} {got[1]:016x}, "
                            f"expected last={int(want[0])} {want[1]:016x}")
            if len(problems) >= limit:
                break
    return problems


def check_case(folder, taps, revision="base"):
    case = load_case(folder)
    result = run(case.beats, case.config, case.table, taps, revision)
    problems = compare(case.expect, result.soundings)
    expected_counts = [len(case.beats), len(result.soundings), result.status]
    if case.counts != expected_counts:
        problems.append(f"counts.hex {case.counts}, model gives {expected_counts}")
    return problems, result


def rtl_taps(top):
    pattern = r"parameter\s+(?:\w+\s+)*(?:\[[^\]]*\]\s*)?TAPS\s*=\s*(\d+)"
    match = re.search(pattern, Path(top).read_text())
    return int(match.group(1)) if match else None


def write_trace(path, result):
    with open(path, "w") as out:
        out.write(" ".join(TRACE_FIELDS) + "\n")
        for sample in result.samples:
            values = []
            for name in TRACE_FIELDS:
                value = getattr(sample, name)
                values.append(f"{value:016x}" if name == "sounding" else str(int(value)))
            out.write(" ".join(values) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a test case against the reference model.")
    parser.add_argument("cases", nargs="+", type=Path, help="case folders")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="adelaide_ibp (base) or the respin adelaide_ibp_eco (eco)")
    parser.add_argument("--trace", type=Path, help="write per-sample values (one case only)")
    args = parser.parse_args(argv)

    failed = 0
    for folder in args.cases:
        if not (folder / "stim.hex").is_file():
            print(f"{folder}: not a case folder, FAIL")
            failed += 1
            continue
        problems, result = check_case(folder, args.taps, args.revision)
        if args.trace:
            write_trace(args.trace, result)
        passes = sum(s.passed for s in result.samples)
        print(f"{folder.name}: {len(result.samples)} soundings, {passes} pass, "
              f"status {result.status:#05x}, {'FAIL' if problems else 'ok'}")
        for problem in problems:
            print("  " + problem)
        failed += bool(problems)
    print(f"{len(args.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

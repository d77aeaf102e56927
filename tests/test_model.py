import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import ibp_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("workload_512", "workload_mix", "stalls", "short", "config_a", "config_b",
              "hold", "slip_zero", "slip_bridge", "coherence", "framing", "table_edges",
              "capture", "reader_queue", "header_pair")
ECO_CASES = CASES / "eco"
ECO_ONLY_NAMES = ("hysteresis", "start_fail", "slip_one", "slip_two", "slip_last", "slip_pair")
ECO_CASE_NAMES = CASE_NAMES + ECO_ONLY_NAMES
RTL_TOP = ROOT / "rtl" / "adelaide_ibp.v"


def case_taps():
    if RTL_TOP.exists():
        taps = model.rtl_taps(RTL_TOP)
        assert taps is not None, "no TAPS parameter found in the RTL top"
        return taps
    return 4


def sample_beat(ui, uq, li, lq, last=False):
    word = 0
    for value in (ui, uq, li, lq):
        word = word << 16 | (value & 0xFFFF)
    return (False, last, word)


def header_beat(count, delay=0, slope=0, time=0, last=False, extra=0):
    return (True, last, model.header_word(count, delay, slope, time) | extra)


def segment(length, **header):
    beats = [header_beat(header.pop("count", length), **header)]
    beats += [sample_beat(1600 + 16 * n, 320, 1600, 0, n == length - 1) for n in range(length)]
    return beats


# helpers

def test_signed_and_saturate():
    assert model.to_signed(0xFFFF, 16) == -1
    assert model.to_signed(0x7FFF, 16) == 32767
    assert model.to_signed(0x20000, 18) == -131072
    assert model.saturate(2048, 12) == 2047
    assert model.saturate(-2049, 12) == -2048
    assert model.saturate(-(1 << 31), 24) == -(1 << 23)


def test_round_ratio_ties_away_from_zero():
    assert model.round_ratio(5, 2) == 3
    assert model.round_ratio(-5, 2) == -3
    assert model.round_ratio(5, -2) == -3
    assert model.round_ratio(7, 4) == 2
    assert model.round_ratio(-7, 4) == -2
    assert model.round_ratio(0, -3) == 0


# interpolator

@pytest.mark.parametrize("taps", range(2, 7))
def test_lagrange_sums_to_unity(taps):
    for phase, row in enumerate(model.lagrange_coefficients(taps)):
        assert abs(sum(row) - 16384) <= taps // 2, (taps, phase, row)


@pytest.mark.parametrize("taps", range(2, 7))
def test_lagrange_phase_zero_is_identity(taps):
    row = model.lagrange_coefficients(taps)[0]
    assert row == tuple(16384 if j == 0 else 0 for j in model.tap_offsets(taps))


def test_lagrange_hand_values():
    assert model.tap_offsets(2) == (0, 1)
    assert model.tap_offsets(5) == (-2, -1, 0, 1, 2)
    assert model.tap_offsets(6) == (-2, -1, 0, 1, 2, 3)
    assert model.lagrange_coefficients(2)[8] == (12288, 4096)
    assert model.lagrange_coefficients(3)[16] == (-2048, 12288, 6144)
    assert model.lagrange_coefficients(4)[16] == (-1024, 9216, 9216, -1024)

    # exact values 315/2 and -357/2 round away from zero
    row = model.lagrange_coefficients(5)[4]
    assert row[0] == 158 and row[4] == -179


def test_delay_position():
    assert model.delay_position(0, 0, 7) == (7, 0)
    assert model.delay_position(128, 0, 2) == (2, 16)
    assert model.delay_position(-1, 0, 0) == (-1, 31)
    assert model.delay_position(8192, 2048, 511) == (511 + 47, 31)
    assert model.delay_position(-8192, -2048, 511) == (511 - 48, 1)


def test_interpolation_and_zero_outside_segment():
    lower = [16 * x for x in (0, 10, 20, 30, 40, 50)]
    assert model.interpolate(lower, 2, 16, 2) == (6553600, 25)
    assert model.interpolate(lower, 2, 16, 4) == (6553600, 25)

    # tap -1 of sample 0 reads zero, not the linear continuation -160
    assert model.interpolate(lower, 0, 16, 4) == (1146880, 4)
    assert model.interpolate(lower, 6, 0, 4) == (0, 0)
    assert model.interpolate(lower, -2, 0, 4) == (0, 0)


def test_upper_rounding():
    assert [model.round_upper(v) for v in (7, 8, -8, -9, 24, 32767, -32768)] == \
        [0, 1, 0, -1, 2, 2047, -2048]


# cross product and coherence

def test_cross_terms():
    assert model.cross_terms(100, 0, 0, 100) == (0, -39, 39, 39)
    assert model.cross_terms(3, 4, 3, -4) == (0, 0, 0, 0)
    assert model.cross_terms(-2048, -2048, -2048, -2048) == (32767, 0, 32768, 32768)
    assert model.cross_terms(2047, -2048, -2048, -2048) == (8, 32760, 32752, 32768)


def check_cordic_vectors(cordic):
    # worked by hand through the 16 iterations
    assert cordic(1000, 0) == (12, 1649)
    assert cordic(39, 0) == (65366, 75)
    assert cordic(0, 0) == (sum(model.ANGLES), 0)

    for angle in range(0, 360, 15):
        x = round(500000 * math.cos(math.radians(angle)))
        y = round(500000 * math.sin(math.radians(angle)))
        phase, mag = cordic(x, y)
        expected = angle / 360 * 65536
        error = (phase - expected + 32768) % 65536 - 32768
        assert abs(error) <= 8, (angle, phase)
        assert abs(mag - 1.6467602 * math.hypot(x, y)) <= 0.001 * mag + 20, (angle, mag)


def test_cordic_vectors():
    check_cordic_vectors(model.cordic)


def test_coherence_threshold():
    assert model.coherence_scale(0x8000) == 11107
    assert model.coherence_scale(0xFFFF) == 44428
    assert model.coherence_scale(0) == 0

    # sum_u >> 5 = 22 and sum_l >> 5 = 27 give rhs = 100 = 10 * 10
    assert model.coherence(640, 704, 864, True, 0x8000) == (True, 100, 100)
    assert model.coherence(639, 704, 864, True, 0x8000) == (False, 81, 100)
    assert model.coherence(640, 704, 864, False, 0x8000)[0] is False
    assert model.coherence(640, 0, 864, True, 0x8000)[0] is False
    assert model.coherence(640, 704, 0, True, 0x8000)[0] is False

    # a power sum below 32 scales to zero and fails whatever the magnitude
    assert model.coherence(0, 31, 5000, True, 0xFFFF) == (False, 0, 0)
    assert model.coherence(0, 32, 5000, True, 0xFFFF)[0] is False
    assert model.coherence(4096, 32, 5000, True, 0xFFFF)[0] is True


# unwrapping

def test_segment_reference():
    assert model.segment_reference(2048, 100, 300, 16) == (12800, 150, 11675)
    assert model.segment_reference(1, -9, 0, 16) == (-1, 0, -1)
    assert model.segment_reference(2048, 0, -1, 16) == (0, 0, 0)
    assert model.segment_reference(2048, 0, -2, 16) == (0, -1, 8)
    assert model.segment_reference(0xFFFF, 8192, 2048, 32)[:2] == (33553920, 32768)


def test_unwrap_start_rule():
    for start, unwrapped in ((11675, 0), (40000, 65536), (100000, 131072), (-40000, -65536)):
        assert model.Unwrapper(start, 0).step(0, False)[0] == unwrapped
    assert model.Unwrapper(0, 0).step(65366, False) == (-170, -1, 0)


def test_unwrap_recurrence():
    unwrapper = model.Unwrapper(1000, 500)
    assert unwrapper.step(1200, True) == (1200, 0, 0)
    assert unwrapper.reference == 1700
    assert unwrapper.step(0, False) == (0, 0, 0)
    assert unwrapper.reference == 2200

    # a wrapped phase far from the reference unwraps to the nearest cycle
    assert unwrapper.step(65000, True) == (-536, -1, -1)
    assert unwrapper.reference == -36


def test_cycle_jump_rule():
    unwrapper = model.Unwrapper(3 * 65536, 16384)
    assert unwrapper.step(0, True) == (3 * 65536, 3, 0)

    # eight failing samples carry the reference two whole cycles on
    results = [unwrapper.step(k * 16384 % 65536, k == 9) for k in range(1, 10)]
    assert [jump for _, _, jump in results] == [0] * 8 + [2]
    assert results[-1][:2] == (3 * 65536 + 9 * 16384, 5)

    # a new segment starts without a jump, whatever its cycles
    fresh = model.Unwrapper(-20 * 65536, 0)
    assert fresh.step(0, True) == (-20 * 65536, -20, 0)


def test_jump_is_saturated_in_sounding():
    assert model.unpack_sounding(model.pack_sounding(0, 0, True, False, 40, 0))["jump"] == 31
    assert model.unpack_sounding(model.pack_sounding(0, 0, True, False, -40, 0))["jump"] == -32
    assert model.unpack_sounding(model.pack_sounding(0, 0, True, False, -3, 0))["jump"] == -3


# respin: hysteresis and cycle slips

def test_revision_names():
    assert model.REVISIONS == ("base", "eco")
    with pytest.raises(ValueError):
        model.Unwrapper(0, 0, "respin")
    with pytest.raises(ValueError):
        model.run([], model.Config(), [0] * 1024, 4, "ECO")


def steps(unwrapper, samples):
    results = []
    for phase, passed in samples:
        results.append((*unwrapper.step(phase, passed), unwrapper.reference))
    return results


def test_eco_holds_a_pass_after_a_fail():
    samples = [(0, False), (30000, True), (60000, False), (20000, True), (40000, True),
               (50000, True)]

    # start 0 and rho 1000; each row is u, cycles, jump and the reference after the sample
    assert steps(model.Unwrapper(0, 1000, "eco"), samples) == [
        (0, 0, 0, 1000),
        (30000, 0, 0, 2000),            # held: 1000 + rho, not 30000 + rho
        (-5536, -1, 0, 3000),           # 60000 - 2000 wraps to -7536 from 2000
        (20000, 0, 0, 4000),            # held again after the fail
        (-25536, -1, -1, -24536),       # second pass in a row: 36000 wraps to -29536, followed
        (-15536, -1, 0, -14536),        # 74536 wraps to 9000 from -24536
    ]
    assert steps(model.Unwrapper(0, 1000), samples) == [
        (0, 0, 0, 1000),
        (30000, 0, 0, 31000),
        (60000, 0, 0, 32000),
        (20000, 0, 0, 21000),
        (40000, 0, 0, 41000),
        (50000, 0, 0, 51000),
    ]


def test_eco_first_sample_failing():
    samples = [(0, False), (20000, True), (40000, True)]
    assert steps(model.Unwrapper(0, 0, "eco"), samples) == [
        (0, 0, 0, 0), (20000, 0, 0, 0), (-25536, -1, -1, -25536)]
    assert steps(model.Unwrapper(0, 0), samples) == [
        (0, 0, 0, 0), (20000, 0, 0, 20000), (40000, 0, 0, 40000)]


def test_eco_first_sample_passing_then_failing():
    # sample 0 has no sample before it, so it is followed; sample 2 is held
    samples = [(10000, True), (45000, False), (45000, True), (30000, True)]
    assert steps(model.Unwrapper(0, 0, "eco"), samples) == [
        (10000, 0, 0, 10000), (-20536, -1, 0, 10000), (-20536, -1, -1, 10000),
        (30000, 0, 1, 30000)]
    assert steps(model.Unwrapper(0, 0), samples) == [
        (10000, 0, 0, 10000), (-20536, -1, 0, 10000), (-20536, -1, -1, -20536),
        (-35536, -1, 0, -35536)]


SLOPE_UP = (12, 2048)
SLOPE_DOWN = (-12, -2048)
FLAT = (0, 0)


def test_scripted_segment_references():
    # CARRIER 0x8000 and W = 4: the delays of 12 and -12 centre the start at 0
    assert model.segment_reference(0x8000, *SLOPE_UP, 4) == (24576, 16384, 0)
    assert model.segment_reference(0x8000, *SLOPE_DOWN, 4) == (-24576, -16384, 0)
    assert model.segment_reference(0x8000, *FLAT, 4) == (0, 0, 0)


def scripted_run(monkeypatch, segments, revision="base"):
    # the wrapped phase and the pass of each sample replace the cordic and the
    # coherence test, so that the unwrapper sees exactly these values
    beats = []
    script = []
    for (delay, slope), samples in segments:
        beats.append(header_beat(len(samples), delay, slope))
        beats += [sample_beat(0, 0, 0, 0, n == len(samples) - 1) for n in range(len(samples))]
        script += samples
    phases = iter([phase for phase, _ in script])
    passes = iter([passed for _, passed in script])
    monkeypatch.setattr(model, "cordic", lambda sum_i, sum_q: (next(phases), 0))
    monkeypatch.setattr(model, "coherence",
                        lambda mag, sum_u, sum_l, full, threshold: (next(passes), 0, 0))
    return model.run(beats, model.Config(window=4, carrier=0x8000), [0] * 1024, 4, revision)


def fields(result, name):
    return [model.unpack_sounding(data)[name] for _, data in result.soundings]


def test_eco_new_segment_forgets_a_failing_last_sample(monkeypatch):
    segments = [(FLAT, [(0, True), (0, False)]), (FLAT, [(20000, True), (40000, True)])]

    # were the hold carried over, sample 0 of the second segment would leave the
    # reference at 0 and 40000 would unwrap to -25536 (0xff9c40)
    for revision in model.REVISIONS:
        result = scripted_run(monkeypatch, segments, revision)
        assert [s.unwrapped for s in result.samples] == [0, 0, 20000, 40000]
        assert fields(result, "phase") == [0, 0, 20000, 40000]
        assert result.status == 0


def slip_segment(slope, fails, then=()):
    # with rho a quarter cycle and phase 0 throughout, the pass after the failing
    # samples unwraps to the whole cycle nearest (fails + 1) / 4
    return (slope, [(0, True)] + [(0, False)] * fails + [(0, True)] + list(then))


def test_slip_of_one_cycle_sets_nothing(monkeypatch):
    segments = [slip_segment(SLOPE_UP, 3), slip_segment(SLOPE_DOWN, 3)]
    for revision in model.REVISIONS:
        result = scripted_run(monkeypatch, segments, revision)

        # reference 4 * 16384 = 65536 at the fifth sample, so u = 65536 and N = 1
        assert [s.jump for s in result.samples] == [0, 0, 0, 0, 1, 0, 0, 0, 0, -1]
        assert [s.unwrapped for s in result.samples if s.passed] == [0, 65536, 0, -65536]
        assert fields(result, "jump") == [0, 0, 0, 0, 1, 0, 0, 0, 0, -1]
        assert result.status == 0


def test_slip_of_two_cycles_sets_cycle_slip(monkeypatch):
    segments = [slip_segment(SLOPE_UP, 7, then=[(0, True)])]

    # reference 8 * 16384 = 131072 at the ninth sample: u = 131072, N = 2
    result = scripted_run(monkeypatch, segments, "eco")
    assert [s.jump for s in result.samples] == [0] * 8 + [2, 0]
    assert result.samples[8].unwrapped == 131072 and not result.samples[8].last
    assert result.status == model.CYCLE_SLIP
    assert scripted_run(monkeypatch, segments).status == 0


def test_slip_in_last_sample_sets_cycle_slip(monkeypatch):
    segments = [slip_segment(SLOPE_DOWN, 7), (FLAT, [(0, True), (0, True)])]

    # -2 cycles at the last sample of the first segment, then a segment at cycle 0
    result = scripted_run(monkeypatch, segments, "eco")
    assert [(s.jump, s.last) for s in result.samples if s.jump] == [(-2, True)]
    assert result.soundings[8][0] and fields(result, "jump")[8] == -2
    assert result.status == model.CYCLE_SLIP
    assert scripted_run(monkeypatch, segments).status == 0


def test_new_segment_never_slips(monkeypatch):
    # the first segment climbs to cycle 2 by quarter cycles, the second starts at
    # cycle 0; a jump taken across the boundary would be -2
    climb = [(16384 * k % 65536, True) for k in range(9)]
    segments = [(FLAT, climb), (FLAT, [(0, True), (16384, True)])]
    result = scripted_run(monkeypatch, segments, "eco")
    assert [s.cycles for s in result.samples] == [0] * 4 + [1] * 4 + [2, 0, 0]
    assert [s.jump for s in result.samples] == [0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0]
    assert result.status == 0


@pytest.mark.parametrize("slope, jump, field", [(SLOPE_UP, 40, 31), (SLOPE_DOWN, -40, -32)])
def test_saturated_jump_sets_cycle_slip(monkeypatch, slope, jump, field):
    # 159 failing samples carry the reference 160 quarter cycles, 40 cycles
    segments = [slip_segment(slope, 159)]
    result = scripted_run(monkeypatch, segments, "eco")
    assert result.samples[160].jump == jump
    assert result.samples[160].unwrapped == jump * 65536
    assert fields(result, "jump")[160] == field
    assert fields(result, "phase")[160] == (jump * 65536) & 0xFFFFFF
    assert result.status == model.CYCLE_SLIP


def test_base_ignores_the_respin(monkeypatch):
    streams = [
        [slip_segment(SLOPE_UP, 7, then=[(0, True)])],
        [slip_segment(SLOPE_DOWN, 159)],
        [(FLAT, [(0, False), (30000, True), (60000, False), (20000, True), (40000, True)])],
    ]
    for segments in streams:
        base = scripted_run(monkeypatch, segments, "base")
        default = scripted_run(monkeypatch, segments)
        eco = scripted_run(monkeypatch, segments, "eco")
        assert base.soundings == default.soundings and base.status == default.status == 0
        assert eco.status & model.CYCLE_SLIP or eco.soundings != base.soundings

    # the hysteresis stream by hand: base follows the pass at 30000, eco does not
    result = scripted_run(monkeypatch, streams[2])
    assert [s.unwrapped for s in result.samples] == [0, 30000, 60000, 20000, 40000]
    result = scripted_run(monkeypatch, streams[2], "eco")
    assert [s.unwrapped for s in result.samples] == [0, 30000, -5536, 20000, -25536]


# ray table

def test_table_index_clamps():
    assert model.table_index(-1) == (0, 0, True)
    assert model.table_index(0) == (0, 0, False)
    assert model.table_index(0x1F3FF) == (1, 0xF3, False)
    assert model.table_index(30 * 65536) == (30, 0, False)
    assert model.table_index(31 * 65536 - 1) == (30, 255, False)
    assert model.table_index(31 * 65536) == (30, 255, True)
    assert model.table_index(1 << 40) == (30, 255, True)


def test_table_positions():
    config = model.Config(window=16, time_origin=-3, time_scale=0x1000,
                          phase_origin=-65536, phase_scale=0x0100)
    assert model.two_way_time(10, 0, 16) == 5
    assert model.table_positions(5, 0, config) == (8 * 0x1000, 65536)
    assert model.table_positions(5, 200 * 65536, config)[1] == (1 << 23) - 1

    # u - PHASE_ORIGIN wraps at 32 bits before it is saturated
    config = model.Config(phase_origin=model.to_signed(0x80100000, 32), phase_scale=0x0100)
    assert model.table_positions(0, 16 * 65536, config)[1] == -(1 << 23)
    assert model.table_positions(0, 16 * 65536 - 1, config)[1] == (1 << 23) - 1
    config = model.Config(phase_origin=0, phase_scale=0x0030)
    assert model.table_positions(0, -1, config)[1] == -1


def test_bilinear():
    assert model.bilinear_field(0, 256, 512, 768, 128, 64) == 320
    assert model.bilinear_field(100, 100, 100, 100, 255, 255) == 100
    assert model.bilinear_field(32767, -32768, -32768, 32767, 255, 255) == 32257
    assert model.bilinear_field(-32768, 32767, 32767, -32768, 0, 255) == 32511

    table = [0] * 1024
    table[5 * 32 + 7] = 0x0100FF00
    table[5 * 32 + 8] = 0x02000000
    assert model.bilinear(table, 5, 7, 0, 128) == (384, -128)


# header and framing

def test_header_decode():
    header = model.decode_header(model.header_word(512, 8192, -2048, 65535) | 0xFC00)
    assert header == model.Header(512, 8192, -2048, 65535, False)
    assert model.decode_header(model.header_word(0, 0, 0, 0)).error
    assert model.decode_header(model.header_word(513, 0, 0, 0)) == model.Header(513, 0, 0, 0, True)
    assert model.decode_header(model.header_word(5, 8193, 0, 0)) == model.Header(5, 8192, 0, 0, True)
    assert model.decode_header(model.header_word(5, -32768, 2049, 0)) == \
        model.Header(5, -8192, 2048, 0, True)


def run(beats, taps=4):
    return model.run(beats, model.Config(window=4), [0] * 1024, taps)


def test_clean_framing():
    result = run(segment(10) + segment(1))
    assert result.status == 0
    assert [last for last, _ in result.soundings] == [False] * 9 + [True, True]


def test_count_mismatch():
    assert run(segment(10, count=11)).status == model.FRAME_ERR
    assert run(segment(10, count=9)).status == model.FRAME_ERR


def test_beats_past_512():
    result = run(segment(515, count=512))
    assert result.status == model.FRAME_ERR
    assert len(result.soundings) == 512 and result.soundings[-1][0]
    assert sum(event.reason == "beat past 512 dropped" for event in result.events) == 3


def test_sample_outside_segment():
    result = run([sample_beat(1, 2, 3, 4, True)] + segment(5) + [sample_beat(1, 2, 3, 4)])
    assert result.status == model.FRAME_ERR
    assert len(result.soundings) == 5


def test_header_inside_open_segment():
    beats = segment(6)
    beats[-1] = (False, False, beats[-1][2])
    result = run(beats + [header_beat(3)] + segment(4))
    assert result.status == model.FRAME_ERR
    assert [last for last, _ in result.soundings] == [False] * 5 + [True] + [False] * 3 + [True]


def test_empty_segment_gives_nothing():
    result = run([header_beat(8)] + segment(3))
    assert result.status == model.FRAME_ERR
    assert len(result.soundings) == 3 and len(result.segments) == 1


def test_header_errors():
    assert run(segment(3, delay=8193)).status == model.HEADER_ERR
    assert run(segment(3, slope=-2049)).status == model.HEADER_ERR
    assert run(segment(3, delay=8192, slope=2048)).status == 0
    assert run(segment(1, count=0)).status == model.HEADER_ERR | model.FRAME_ERR
    assert run(segment(3, count=600)).status == model.HEADER_ERR | model.FRAME_ERR


def test_last_ignored_on_header():
    beats = segment(4)
    beats[0] = header_beat(4, last=True, extra=0xFC00)
    result = run(beats)
    assert result.status == 0 and len(result.soundings) == 4


def test_clamped_header_is_processed_as_clamped():
    beats = segment(40, delay=20000, slope=-5000)
    clamped = segment(40, delay=8192, slope=-2048)
    assert run(beats).soundings == run(clamped).soundings


def test_one_sample_by_hand():
    table = [0] * 1024
    table[0] = 0x1234FEDC
    config = model.Config(window=4, carrier=0x0800)
    beats = [header_beat(1, time=10), sample_beat(1600, 0, 1600, 0, True)]
    result = model.run(beats, config, table, 4)
    sample = result.samples[0]
    assert (sample.upper_i, sample.lower_i, sample.cross_i, sample.power_u) == (100, 100, 39, 39)
    assert (sample.phase, sample.mag, sample.passed) == (65366, 75, False)
    assert (sample.unwrapped, sample.cycles, sample.t) == (-170, -1, 17)
    assert result.soundings == [(True, 0x1234FEDC << 32 | 0xFFFF56)]


# committed cases

@pytest.fixture(scope="module")
def taps():
    return case_taps()


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name, taps):
    folder = CASES / name
    assert folder.is_dir(), f"case {name} is missing, run tests/cases/generate.py"
    problems, result = model.check_case(folder, taps)
    assert not problems, problems
    assert not result.open_segment


def check_case_format(folder):
    lines = {f: (folder / f).read_text().splitlines()
             for f in ("config.hex", "table.hex", "stim.hex", "expect.hex", "counts.hex")}
    widths = {"config.hex": 8, "table.hex": 8, "stim.hex": 17, "expect.hex": 17, "counts.hex": 8}
    for file, width in widths.items():
        assert all(len(line) == width for line in lines[file]), file
        assert all(set(line) <= set("0123456789abcdef") for line in lines[file]), file
    assert len(lines["config.hex"]) == 7
    assert len(lines["table.hex"]) == 1024
    assert len(lines["counts.hex"]) == 3
    assert all(int(line, 16) >> 66 == 0 for line in lines["stim.hex"])
    assert all(int(line, 16) >> 65 == 0 for line in lines["expect.hex"])


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_format(name):
    check_case_format(CASES / name)


def test_case_budget():
    total = sum(len((CASES / name / "stim.hex").read_text().splitlines()) for name in CASE_NAMES)
    assert total < 40000, total


# respin cases

@pytest.mark.parametrize("name", ECO_CASE_NAMES)
def test_eco_case_matches_model(name, taps):
    folder = ECO_CASES / name
    assert folder.is_dir(), f"case eco/{name} is missing, run tests/cases/generate.py --revision eco"
    problems, result = model.check_case(folder, taps, "eco")
    assert not problems, problems
    assert not result.open_segment


@pytest.mark.parametrize("name", ECO_CASE_NAMES)
def test_eco_case_format(name):
    check_case_format(ECO_CASES / name)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_eco_case_keeps_base_stimulus(name):
    for file in ("config.hex", "table.hex", "stim.hex"):
        assert (ECO_CASES / name / file).read_bytes() == (CASES / name / file).read_bytes(), file


def test_eco_cases_show_the_respin(taps):
    # the base model must reject the hysteresis cases, and bit 10 is as each slip case claims
    for name in ("hysteresis", "start_fail"):
        problems, _ = model.check_case(ECO_CASES / name, taps, "base")
        assert any(problem.startswith("sounding") for problem in problems), name
    slips = {name: model.read_hex(ECO_CASES / name / "counts.hex")[2] & model.CYCLE_SLIP
             for name in ("slip_one", "slip_two", "slip_last", "slip_pair")}
    assert slips == {"slip_one": 0, "slip_two": model.CYCLE_SLIP,
                     "slip_last": model.CYCLE_SLIP, "slip_pair": model.CYCLE_SLIP}


def test_eco_case_budget():
    for name in ECO_ONLY_NAMES:
        assert len((ECO_CASES / name / "stim.hex").read_text().splitlines()) < 3000, name


def test_model_command_revision(taps, capsys):
    folder = str(ECO_CASES / "slip_two")
    assert model.main(["--taps", str(taps), "--revision", "eco", folder]) == 0
    assert model.main(["--taps", str(taps), folder]) == 1
    assert "status 0x400, ok" in capsys.readouterr().out


def test_wrong_expectation_is_caught(tmp_path):
    case = model.load_case(CASES / "workload_512")
    result = model.run(case.beats, case.config, case.table, case_taps())
    assert model.compare(case.expect, result.soundings) == []

    bad = list(case.expect)
    last, data = bad[1000]
    bad[1000] = (last, data ^ (1 << 24))
    assert len(model.compare(bad, result.soundings)) == 1
    assert model.compare(case.expect[:-1], result.soundings)


def test_wrong_model_is_caught(monkeypatch):
    def truncating_cordic(sum_i, sum_q):
        x, y, z = (-sum_i, -sum_q, 32768) if sum_i < 0 else (sum_i, sum_q, 0)
        for i, angle in enumerate(model.ANGLES):
            step_x, step_y = int(x / 2 ** i), int(y / 2 ** i)
            if y >= 0:
                x, y, z = x + step_y, y - step_x, z + angle
            else:
                x, y, z = x - step_y, y + step_x, z - angle
        return z % 65536, x

    with pytest.raises(AssertionError):
        check_cordic_vectors(truncating_cordic)

    monkeypatch.setattr(model, "ANGLES", model.ANGLES[:-3] + (0, 1, 0))
    with pytest.raises(AssertionError):
        check_cordic_vectors(model.cordic)


def test_generator_reproduces_cases(tmp_path, taps):
    import generate

    generate.main(["--taps", str(taps), "--out", str(tmp_path), "framing", "coherence"])
    for name in ("framing", "coherence"):
        for file in ("config.hex", "table.hex", "stim.hex", "expect.hex", "counts.hex"):
            assert (tmp_path / name / file).read_text() == (CASES / name / file).read_text(), \
                (name, file)


def test_generator_reproduces_eco_cases(tmp_path, taps):
    import generate

    names = ("coherence", "hysteresis", "slip_last")
    generate.main(["--taps", str(taps), "--revision", "eco", "--out", str(tmp_path), *names])
    for name in names:
        for file in ("config.hex", "table.hex", "stim.hex", "expect.hex", "counts.hex"):
            assert (tmp_path / "eco" / name / file).read_text() == \
                (ECO_CASES / name / file).read_text(), (name, file)


def test_table_access_only_with_the_core_stopped():
    assert model.table_access(0, 0, 0, 0) == "made"
    for run, running, core_reset in ((1, 0, 0), (0, 1, 0), (0, 0, 1), (0, 1, 1)):
        assert model.table_access(run, running, core_reset, 0) == "refused"
        assert model.table_access(run, running, core_reset, 1) == "refused"


def test_table_access_after_an_apb_reset_in_a_run():
    # RUN and RUNNING read 0 at the take-up while the core finishes its segment
    assert model.table_access(0, 0, 0, 1) == "refused after one wait state"

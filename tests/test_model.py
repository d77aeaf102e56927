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
              "hold", "slip_zero", "slip_bridge", "coherence", "framing", "table_edges")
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


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_format(name):
    folder = CASES / name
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


def test_case_budget():
    total = sum(len((CASES / name / "stim.hex").read_text().splitlines()) for name in CASE_NAMES)
    assert total < 40000, total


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

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from segfit_model import (Candidate, Config, Hit, Record, Segment, Stimulus, build_record, coefficients, dist,
                          fit_candidate, fit_try, null_vector, pedestal_entry, regression, residual_gain, simulate)


def test_crossing_distance():
    assert dist(10, 3563) == 11
    assert dist(3563, 10) == -11
    assert dist(1781, 0) == 1781
    assert dist(1782, 0) == -1782


def test_three_hit_example():
    # wires 0, 512 and 0, vertical track at 256: drift times 256 in every layer
    candidate = Candidate(bx=100, station=0, sl=0, mask=0b0111, cells=(0, 0, 0, 0), times=(256, 256, 256, 0))
    assert coefficients(0b0111, 0b101) == ((3584, -2048, -512), (-2048, 2048, 0), (-512, 0, 1536))
    right_left_right = fit_try(candidate, 0b101)
    assert (right_left_right.x0, right_left_right.slope, right_left_right.offset) == (256, 0, 0)
    first = fit_try(candidate, 0b001)
    assert (first.x0, first.slope, first.offset, first.valid) == (512, -512, -256, True)
    last = fit_try(candidate, 0b100)
    assert (last.slope, last.offset, last.valid) == (512, -256, True)
    assert not fit_try(candidate, 0b010).valid
    assert fit_try(candidate, 0b111) is None
    segment = fit_candidate(candidate)
    assert (segment.code, segment.pos, segment.slope, segment.offset, segment.chi2) == (0b101, 256, 0, 0, 0)


def test_null_vector_and_gain():
    # alternating sides: v = (1, -1, -1, 1), |v| = 2
    assert null_vector(0b1010) == (1, -1, -1, 1)
    assert residual_gain(0b1010) == 128
    # one side flipped at the end: v = (1, -2, 1, 0), 256 / sqrt(6) = 104.5
    assert null_vector(0b0111) == (1, -2, 1, 0)
    assert residual_gain(0b0111) == 105
    # v = (1, 0, -3, 2), 256 / sqrt(14) = 68.4
    assert null_vector(0b1101) == (1, 0, -3, 2)
    assert residual_gain(0b1101) == 68
    assert null_vector(0b1111) is None


def test_four_hit_chi_square():
    # track at x = 200 + 10 l through cells 0 with no offset, one drift time off by 8
    cells = (0, 0, 0, 0)
    exact = Candidate(1, 0, 0, 0b1111, cells, (200, 302, 220, 282))
    segment = fit_candidate(exact)
    assert (segment.code, segment.chi2, segment.slope, segment.offset) == (0b0101, 0, 10, 0)
    shifted = Candidate(1, 0, 0, 0b1111, cells, (208, 302, 220, 282))
    attempt = fit_try(shifted, 0b0101)
    # D = 8 with v = (1, -1, -1, 1) and G = 128: e = 4, chi2 = 16
    assert attempt.chi2 == 16


def test_regression_wheel_zero():
    a, b = regression([0, 1, 2, 3], 0)
    assert a == [-2208, -795, 618, 2385]
    assert b == [7441, 3334, -773, -5907]


def test_record_of_slow_track():
    # t0 = 100, 1/beta = 2: offsets 117, 121, 125 and 130 counts
    slots = {station: Segment(7, station, 0, 4, 0b0101, 0, 4096 + 64 * station * 3, 3, offset, 0)
             for station, offset in enumerate((117, 121, 125, 130))}
    record = build_record(7, slots, Config())
    assert record == Record(7, 0b1111, 0b1111, 256, 99, 128, 3)
    assert Record.decode(record.word()) == record


def test_match_window_and_one_station():
    slots = {
        0: Segment(5, 0, 0, 3, 1, 1, 1000, -4, -600, 0),
        2: Segment(5, 2, 1, 4, 5, 0, 1000 - 4 * 159 + 1025, 0, 0, 0),
    }
    record = build_record(5, slots, Config())
    assert (record.mask, record.four_hit, record.invbeta, record.t0) == (0b0001, 0, 0, -512)
    assert record.position == 1000 >> 5 and record.slope == -4
    wider = build_record(5, slots, Config(match_window=1025))
    assert (wider.mask, wider.four_hit) == (0b0101, 0b0100)


def test_slow_track_split_two_and_two():
    # corrected times 115, 550, 115 and 550: two in time, two late; only the late pass finds the segment
    pedestals = {(0, pedestal_entry(0, layer, 3)): 10 for layer in range(4)}
    times = (115, 550, 115, 550)
    hits = [(20 + 2 * layer, 0, Hit(0, layer, 3, 200, time + 10).word()) for layer, time in enumerate(times)]
    hits.insert(0, (0, 0, Hit(1, 0, 0, 196, 0).word()))
    pedestals[(0, pedestal_entry(1, 0, 0))] = 0
    result = simulate(Stimulus(hits, pedestals, Config()))
    assert not result.hazards
    assert len(result.records) == 1
    assert result.records[0].four_hit == 0b0001
    assert result.counters["HIT_DROPS0"] == 0


if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        globals()[name]()
    print(f"{len(names)} passed, 0 failed")

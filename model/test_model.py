import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from segfit_model import (NOMINAL, ORBIT, TRK_LOW, VARIANTS, Candidate, Config, Hit, Record, Segment, Simulation,
                          Stimulus, build_record, coefficients, dist, fit_candidate, fit_try, null_vector,
                          pedestal_entry, regression, residual_gain, simulate)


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


# time base

def time_base(live, lag=0):
    sim = Simulation(Stimulus([], {}), NOMINAL)
    sim.load(live)
    sim.bx_now = (live - lag) % ORBIT
    sim.lag = lag
    return sim


def offer(sim, cycle, *crossings):
    for station, bx in crossings:
        sim.ports[station].append((cycle, Hit(1, 0, 0, bx % ORBIT, 0).word()))


def test_lone_hit_ahead_moves_nothing():
    sim = time_base(1000)
    offer(sim, 0, (1, 1036))
    assert sim.present(0) == (False, 0)
    offer(sim, 1, (0, 998), (2, 1030), (3, 1031))
    assert sim.present(1) == (False, 0)
    assert sim.ahead_run == [(1030, 2), (1031, 3)]
    offer(sim, 2, (0, 997))
    sim.present(2)
    assert (sim.bx_live, sim.bx_now, sim.ahead_run) == (1000, 1000, [])


def test_run_of_four_pulls_to_its_oldest_crossing():
    sim = time_base(1000)
    offer(sim, 0, (0, 1026), (1, 1020), (2, 1029), (3, 1023))
    assert sim.present(0) == (False, 20)
    sim.advance(0, False, False, 20)
    assert (sim.bx_live, sim.bx_now, sim.lag) == (1020, 1001, 19)
    # an out-of-range hit ends a run ahead
    offer(sim, 1, (0, 1030), (1, 1031), (2, 1080))
    offer(sim, 2, (0, 1032), (1, 1033))
    assert sim.present(1) == (False, 0)
    assert sim.present(2) == (False, 0)
    assert sim.counters["RANGE_DROPS"] == 1


def test_pull_across_the_end_of_the_orbit():
    sim = time_base(3560)
    offer(sim, 1, (0, 3), (1, 5), (2, 4), (3, 3566))
    assert sim.present(1) == (False, 6)
    sim.advance(1, False, False, 6)
    assert (sim.bx_live, sim.lag) == (2, 6)


def test_four_out_of_range_reload_unless_a_hit_is_taken():
    sim = time_base(1000)
    offer(sim, 0, (0, 1100), (1, 1200), (2, 1300))
    offer(sim, 1, (0, 999), (1, 1400))
    sim.present(0)
    sim.present(1)
    assert sim.bx_live == 1000
    offer(sim, 2, (0, 1500), (1, 1600), (2, 1700))
    assert sim.present(2) == (True, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag) == (1700, 1700, 0)
    assert sim.counters["RANGE_DROPS"] == 7


def test_burst_on_one_station_moves_nothing():
    sim = time_base(1000)
    for cycle, ahead in enumerate((26, 20, 29, 23)):
        offer(sim, cycle, (1, 1000 + ahead))
        assert sim.present(cycle) == (False, 0)
    assert len(sim.ahead_run) == 4
    offer(sim, 4, (2, 1031))
    assert sim.present(4) == (False, 20)
    assert sim.ahead_run == []

    sim = time_base(1000)
    for cycle in range(4):
        offer(sim, cycle, (2, 1500 + cycle))
        assert sim.present(cycle) == (False, 0)
    assert (sim.bx_live, sim.counters["RANGE_DROPS"]) == (1000, 4)
    offer(sim, 4, (0, 1600))
    assert sim.present(4) == (True, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag, sim.counters["RANGE_DROPS"]) == (1600, 1600, 0, 5)


def test_three_and_one_station_pull_and_reload():
    sim = time_base(1000)
    offer(sim, 0, (1, 1026), (1, 1020), (1, 1029))
    for cycle in range(3):
        sim.present(cycle)
    offer(sim, 3, (3, 1023))
    assert sim.present(3) == (False, 20)

    sim = time_base(1000)
    offer(sim, 0, (3, 1500), (3, 1501), (3, 1502))
    for cycle in range(3):
        sim.present(cycle)
    offer(sim, 3, (1, 1503))
    assert sim.present(3) == (True, 0)
    assert (sim.bx_live, sim.counters["RANGE_DROPS"]) == (1503, 4)


def test_pull_when_a_later_hit_ends_the_run():
    sim = time_base(1000)
    offer(sim, 0, (0, 1026), (1, 1030))
    sim.present(0)
    offer(sim, 1, (0, 1027), (1, 1025), (2, 1200), (3, 1031))
    assert sim.present(1) == (False, 25)
    assert sim.ahead_run == [] and sim.counters["RANGE_DROPS"] == 1


def test_hit_waiting_through_a_long_freeze_is_in_the_window():
    sim = time_base(500)
    for cycle in range(5000):
        sim.advance(cycle, True, False, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag) == (3000, 500, 2500)
    offer(sim, 0, (0, 503), (1, 3000), (2, 498), (3, 3100))
    sim.present(0)
    assert [len(port) for port in sim.ports] == [0, 1, 0, 0]
    assert (sim.counters["RANGE_DROPS"], sim.holds) == (1, 1)


def test_out_of_range_part_follows_the_lag():
    parts = {0: (41, 1781), 1000: (1041, 2781), 1742: (1783, 3523), 3000: (3041, 3523), 3483: None}
    for lag, bounds in parts.items():
        sim = time_base((2000 + lag) % ORBIT, lag)
        placed = [sim.place((2000 + ahead) % ORBIT)[0] for ahead in range(ORBIT)]
        out = [ahead for ahead, part in enumerate(placed) if part == "out"]
        if bounds is None:
            assert not out, lag
        else:
            assert out == list(range(bounds[0], bounds[1] + 1)), lag
        assert all(part == "window" for part in placed[:lag + 41]), lag
        behind = min(lag + 1782, 3524) if bounds else lag + 41
        assert all(part == "behind" for part in placed[behind:]), lag
    sim = time_base(400, 3600)
    assert all(sim.place(bx)[0] == "window" for bx in range(ORBIT))


def test_hit_beyond_1024_ahead_of_bx_now_is_held():
    sim = time_base(2000, lag=1000)
    offer(sim, 0, (0, 2030), (1, 2020))
    sim.present(0)
    assert len(sim.ports[0]) == 1 and not sim.ports[1]
    assert sim.counters["RANGE_DROPS"] == 0
    sim.bx_now, sim.lag = 1010, 990
    sim.present(1)
    assert not sim.ports[0]


def test_freeze_holds_bx_now_and_lag_grows():
    sim = time_base(500)
    for cycle in range(10):
        sim.advance(cycle, True, False, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag) == (505, 500, 5)
    sim.lag = 4095
    for cycle in range(10):
        sim.advance(cycle, True, False, 0)
    assert sim.bx_live == 505


def test_catch_up_waits_for_empty_buffers():
    sim = time_base(500, lag=10)
    sim.buffers[2].append((0, 0, Hit(0, 0, 0, 480, 600), 600))
    for cycle in range(10):
        sim.advance(cycle, False, False, 0)
    assert (sim.bx_live, sim.lag) == (505, 10)
    sim.buffers[2].clear()
    for cycle in range(10, 40):
        sim.advance(cycle, False, False, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag) == (520, 520, 0)


# whole block

def track_hits(offer_cycle, station, superlayer, bx):
    times = (200, 312, 200, 312)
    return [(offer_cycle + layer, station, Hit(superlayer, layer, 3, bx, time).word()) for layer, time in enumerate(times)]


def zero_pedestals():
    return {(station, pedestal_entry(superlayer, layer, 3)): 0
            for station in range(4) for superlayer in (0, 2) for layer in range(4)}


def offer_cycle(first, bx, age):
    # the loader of crossing first is offered in cycle 0
    return 2 * (bx - first + age)


def test_quiet_time_forgets_the_last_closed_crossing():
    first = 100
    hits = [(0, 0, Hit(1, 0, 0, first, 0).word())]
    hits += track_hits(offer_cycle(first, first + 3, 3), 0, 0, first + 3)
    hits += track_hits(offer_cycle(first, first + 1853, 3), 1, 0, (first + 1853) % ORBIT)
    result = simulate(Stimulus(hits, zero_pedestals()))
    assert not result.hazards
    assert [record.bx for record in result.records] == [first + 3, (first + 1853) % ORBIT]
    assert result.counters["LATE_SEGMENTS"] == 0


def test_segment_older_than_eight_open_crossings_is_dropped():
    first = 1000
    crossing = first + 4
    config = Config(intime_delay=18, late_delay=100, close_delay=127)
    hits = [(0, 3, Hit(1, 0, 0, first, 0).word())]
    hits += track_hits(offer_cycle(first, crossing, 22), 0, 0, crossing)
    stores = [(0, 2), (1, 0), (1, 2), (2, 0), (2, 2), (3, 0), (3, 2), (1, 0)]
    for index, (station, superlayer) in enumerate(stores):
        bx = crossing + 1 + 4 * index
        hits += track_hits(offer_cycle(first, bx, 3) + 8 * (station == 0), station, superlayer, bx)
    for name, timing in VARIANTS.items():
        result = simulate(Stimulus(hits, zero_pedestals(), config), timing)
        assert not result.hazards, name
        assert [record.bx for record in result.records] == [crossing + 1 + 4 * index for index in range(8)], name
        assert (result.counters["LATE_SEGMENTS"], result.counters["EARLY_CLOSES"]) == (1, 0), name


def test_buffer_is_read_in_every_idle_cycle():
    first = 2000
    hits = [(0, 0, Hit(1, 0, 0, first, 0).word())]
    pedestals = zero_pedestals()
    pedestals[(2, pedestal_entry(0, 1, 7))] = 0
    for index in range(3000):
        cycle = 20 + index
        bx = (first + (cycle - 2) // 2 - 100) % ORBIT
        hits.append((cycle, 2, Hit(0, 1, 7, bx, 800).word()))
    for name, timing in VARIANTS.items():
        result = simulate(Stimulus(hits, pedestals), timing)
        assert not result.hazards, name
        assert (result.counters["LATE_DROPS2"], result.counters["HIT_DROPS2"]) == (0, 3000), name


def test_stall_at_the_track_finder_loses_nothing():
    first = 300
    hits = [(0, 0, Hit(1, 0, 0, first, 0).word())]
    crossings = [first + 4 + 9 * index for index in range(24)]
    for index, bx in enumerate(crossings[:12]):
        hits += track_hits(offer_cycle(first, bx, 3), index % 4, 0, bx)
    stall = offer_cycle(first, crossings[4], 44)
    release = stall + 4000
    for index, bx in enumerate(crossings[12:]):
        bx += (release - offer_cycle(first, first, 0)) // 2
        hits += track_hits(offer_cycle(first, bx, 3), index % 4, 0, bx % ORBIT)
    result = simulate(Stimulus(hits, zero_pedestals(), trk=[(stall, TRK_LOW, 4000)]))
    assert not result.hazards
    assert len(result.records) == 24
    assert result.max_lag > 1024 and result.holds > 0
    assert result.lag_trace[-1] == 0 and not any(result.counters[f"HIT_DROPS{s}"] for s in range(4))


if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        globals()[name]()
    print(f"{len(names)} passed, 0 failed")

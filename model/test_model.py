import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from segfit_model import (IDLE_CYCLES, NOMINAL, ORBIT, TRK_LOW, VARIANTS, Candidate, Config, Hit, Record, Segment,
                          Simulation, Stimulus, build_record, coefficients, dist, fit_candidate, fit_try, null_vector,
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
    hits[:0] = loader_hits(196)
    result = simulate(Stimulus(hits, pedestals, Config()))
    assert not result.hazards
    assert len(result.records) == 1
    assert result.records[0].four_hit == 0b0001
    assert result.counters["HIT_DROPS0"] == 0


def loader_hits(bx, cycle=0, stations=(0, 1)):
    return [(cycle, station, Hit(1, 0, 0, bx % ORBIT, 0).word()) for station in stations]


# time base

def time_base(live, lag=0):
    sim = Simulation(Stimulus([], {}), NOMINAL)
    sim.load(live)
    sim.bx_now = (live - lag) % ORBIT
    sim.lag = lag
    return sim


def unloaded():
    return Simulation(Stimulus([], {}), NOMINAL)


def test_agreeing_pair_loads_at_its_older_crossing():
    # 33 crossings apart do not agree, and every hit is held
    sim = unloaded()
    offer(sim, 0, (0, 100), (2, 133))
    assert sim.present(0) == (False, 0)
    assert sim.bx_live is None and [len(port) for port in sim.ports] == [1, 0, 1, 0]

    # 32 apart agree
    sim = unloaded()
    offer(sim, 0, (0, 132), (2, 100))
    assert sim.present(0) == (True, 0)
    assert (sim.bx_live, sim.bx_now) == (100, 100)

    # 22 apart across the end of the orbit agree; the older crossing loads and the hits wait a cycle
    sim = unloaded()
    offer(sim, 0, (1, 3562), (3, 20))
    assert sim.present(0) == (True, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag, sim.base, sim.reach) == (3562, 3562, 0, [3522] * 4, [40] * 4)
    assert [len(port) for port in sim.ports] == [0, 1, 0, 1]
    assert sim.present(1) == (False, 0)
    assert not any(sim.ports) and sim.counters["RANGE_DROPS"] == 0
    assert sim.ahead_run == [(20, 3)]


def test_first_agreeing_pair_in_station_order():
    cases = [
        ({0: 100, 1: 200, 2: 130, 3: 195}, 100),
        ({1: 500, 2: 600, 3: 520}, 500),
        ({0: 900, 2: 850, 3: 880}, 880),
        ({2: 40, 3: 40}, 40),
        ({0: 3000, 1: 3040, 2: 3001}, 3000),
        ({0: 10, 1: 3550}, 3550),
    ]
    for crossings, loaded in cases:
        sim = unloaded()
        offer(sim, 0, *crossings.items())
        assert sim.present(0) == (True, 0), crossings
        assert sim.bx_live == loaded, crossings


def test_unloaded_hit_is_dropped_in_its_65th_cycle():
    # the next hit of the link lies 60 crossings away, so the first is dropped
    sim = unloaded()
    offer(sim, 0, (2, 700))
    offer(sim, 0, (2, 760))
    for cycle in range(64):
        assert sim.present(cycle) == (False, 0)
    assert len(sim.ports[2]) == 2 and sim.counters["RANGE_DROPS"] == 0
    sim.present(64)
    assert len(sim.ports[2]) == 1 and sim.counters["RANGE_DROPS"] == 1

    # the next hit counts its own cycles, and a load in its 64th cycle keeps it
    for cycle in range(65, 128):
        sim.present(cycle)
    offer(sim, 128, (0, 750))
    assert sim.present(128) == (True, 0)
    assert sim.bx_live == 750 and len(sim.ports[2]) == 1 and sim.counters["RANGE_DROPS"] == 1

    # a hit in its 65th cycle is dropped and loads nothing with another
    sim = unloaded()
    offer(sim, 0, (2, 700))
    for cycle in range(64):
        sim.present(cycle)
    offer(sim, 64, (1, 705))
    assert sim.present(64) == (False, 0)
    assert not sim.ports[2] and sim.counters["RANGE_DROPS"] == 1


def test_one_link_loads_in_its_64th_cycle():
    # the next hit agrees, so both counters load 32 crossings before the older of the two
    sim = unloaded()
    offer(sim, 0, (3, 702))
    offer(sim, 5, (3, 700))
    for cycle in range(63):
        assert sim.present(cycle) == (False, 0)
    assert sim.present(63) == (True, 0)
    assert (sim.bx_now, sim.bx_live, sim.lag, sim.base, sim.reach) == (668, 668, 0, [628] * 4, [40] * 4)
    assert sim.lone == 3 and len(sim.ports[3]) == 2 and sim.counters["RANGE_DROPS"] == 0

    # a next hit not yet offered in the 64th cycle loads nothing, and the hit is dropped in its 65th
    sim = unloaded()
    offer(sim, 0, (1, 702))
    offer(sim, 64, (1, 700))
    for cycle in range(65):
        assert sim.present(cycle) == (False, 0)
    assert len(sim.ports[1]) == 1 and sim.counters["RANGE_DROPS"] == 1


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
    offer(sim, 1, (0, 1030), (1, 1031), (2, 1200))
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
    offer(sim, 0, (0, 1200), (1, 1300), (2, 1400))
    offer(sim, 1, (0, 999), (1, 1500))
    sim.present(0)
    sim.present(1)
    assert sim.bx_live == 1000
    offer(sim, 2, (0, 1600), (1, 1700), (2, 1800))
    assert sim.present(2) == (True, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag) == (1800, 1800, 0)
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


def test_lone_link_pulls_until_another_station_is_taken():
    # after a load by link 2, four of its own hits ahead pull bx_live to the oldest
    sim = time_base(1000)
    sim.lone = 2
    for cycle, ahead in enumerate((36, 30, 40, 33)):
        offer(sim, cycle, (2, 1000 + ahead))
    for cycle in range(3):
        assert sim.present(cycle) == (False, 0)
    assert sim.present(3) == (False, 30) and sim.lone == 2

    # a taken hit of station 0 ends it, and the same run of link 2 then pulls nothing
    sim = time_base(1000)
    sim.lone = 2
    offer(sim, 0, (0, 995))
    sim.present(0)
    assert sim.lone is None
    for cycle, ahead in enumerate((36, 30, 40, 33), start=1):
        offer(sim, cycle, (2, 1000 + ahead))
        assert sim.present(cycle) == (False, 0)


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
    assert (sim.bx_live, sim.bx_now, sim.lag, sim.reach) == (3000, 500, 2500, [2540] * 4)
    offer(sim, 0, (0, 503), (1, 3000), (2, 498), (3, 3200))
    sim.present(0)
    assert [len(port) for port in sim.ports] == [0, 1, 0, 0]
    assert (sim.counters["RANGE_DROPS"], sim.holds) == (1, 1)


def test_placement_from_the_base():
    sim = time_base(2000, lag=300)
    sim.base[1], sim.reach[1] = 1500, 500
    assert sim.place(1, 1500) == ("window", -200, 0)
    assert sim.place(1, 1700) == ("window", 0, 200)
    assert sim.place(1, 2000) == ("window", 300, 500)
    assert sim.place(1, 2159) == ("window", 459, 659)
    assert sim.place(1, 2160)[0] == "out"
    assert sim.place(1, 1499) == ("out", None, 3563)

    # across the end of the orbit
    sim = time_base(20, lag=10)
    sim.base[2], sim.reach[2] = 3500, 84
    assert sim.place(2, 3563) == ("window", -11, 63)
    assert sim.place(2, 179) == ("window", 169, 243)
    assert sim.place(2, 180)[0] == "out"

    # a reach above 3,403 covers the whole orbit, each crossing once
    sim = time_base(1000, lag=4000)
    sim.base[0], sim.reach[0] = (1000 - 3600) % ORBIT, 3600
    placed = [sim.place(0, bx) for bx in range(ORBIT)]
    assert all(part == "window" for part, _, _ in placed)
    assert sorted(ahead for _, ahead, _ in placed) == list(range(400, 400 + ORBIT))


def test_idle_station_base_moves_only_short_of_the_whole_orbit():
    sim = time_base(1000)
    for cycle in range(40):
        sim.advance(cycle, False, False, 0)
    assert (sim.bx_live, sim.base, sim.reach) == (1020, [960] * 4, [60] * 4)

    # idle stations keep their bases until the window would take in the whole orbit
    sim.bx_now, sim.lag = 2584, 2000
    sim.present(40)
    assert sim.base == [960] * 4 and sim.reach == [60] * 4
    sim.reach = [3402, 3403, 3403, 3404]
    sim.base = [(1020 - reach) % ORBIT for reach in sim.reach]

    # idle for one cycle short of IDLE_CYCLES, no base moves
    sim.idle_cycles = [IDLE_CYCLES - 2] * 4
    sim.present(41)
    assert sim.reach == [3402, 3403, 3403, 3404]

    # station 1 holds a hit and keeps its base, the idle stations at 3,403 or more move to 40 before bx_live
    offer(sim, 42, (1, 1010))
    sim.present(42)
    assert sim.ports[1] and sim.reach == [3402, 3403, 40, 40]
    assert sim.base[2:] == [980, 980]
    sim.advance(40, True, False, 0)
    assert sim.reach == [3403, 3404, 41, 41]


def test_taken_hit_moves_the_base():
    sim = time_base(1000)
    for cycle in range(200):
        sim.advance(cycle, False, False, 0)
    assert sim.reach == [140] * 4 and sim.base == [960] * 4

    # 40 past the base keeps it, more moves it to 40 before the hit, ahead of bx_live to 40 before bx_live
    offer(sim, 200, (0, 1000), (1, 1001), (2, 1130), (3, 1115))
    sim.present(200)
    assert sim.base == [960, 961, 1060, 1060]
    assert sim.reach == [140, 139, 40, 40]

    # a hit out of range moves nothing, and a reload sets every base
    sim = time_base(1000)
    offer(sim, 0, (1, 1001), (2, 1300))
    sim.present(0)
    assert sim.base == [960] * 4
    offer(sim, 1, (0, 1400), (1, 1500))
    offer(sim, 2, (0, 1700), (1, 1710), (3, 1735))
    sim.present(1)
    assert sim.present(2) == (True, 0)
    assert (sim.bx_live, sim.base, sim.reach) == (1700, [1660] * 4, [40] * 4)
    assert sim.ahead_run == [(1710, 1), (1735, 3)]


def test_reach_is_cut_to_lag_and_1782():
    sim = time_base(1000)
    for cycle in range(4000):
        sim.advance(cycle, False, False, 0)
    assert (sim.bx_live, sim.lag) == (3000, 0)
    assert sim.reach == [1782] * 4 and sim.base == [1218] * 4

    # a freeze lets the reach grow with the lag, and the catch-up cuts it again
    for cycle in range(4000, 5000):
        sim.advance(cycle, True, False, 0)
    assert (sim.lag, sim.reach) == (500, [2282] * 4)
    for cycle in range(5000, 5400):
        sim.advance(cycle, False, False, 0)
    assert (sim.bx_now, sim.lag, sim.reach[0], sim.base[0]) == (3400, 300, 2082, 1618)
    assert (sim.bx_now - sim.base[0]) % ORBIT == 1782


def test_freeze_past_4095_crossings_of_lag():
    # station 3 holds a hit 1,090 crossings ahead of bx_now through the freeze, and its base stays
    sim = time_base(1500, lag=1100)
    offer(sim, 0, (3, 1490))
    for cycle in range(10000):
        sim.present(cycle)
        sim.advance(cycle, True, False, 0)
    assert (sim.bx_now, sim.lag, sim.bx_live) == (400, 6100, (1500 + 5000) % ORBIT)
    assert (sim.base[3], sim.reach[3]) == (1460, 5040) and sim.holds == 10000
    assert sim.place(3, 1490) == ("window", 1090, 30)
    assert 40 <= sim.reach[0] <= 3490
    assert sim.place(0, sim.bx_live - 3) == ("window", 6097, sim.reach[0] - 3)

    # past 65,535 the lag loses an orbit, and bx_live runs on
    sim.lag = 65534
    live = sim.bx_live
    for cycle in range(10000, 10010):
        sim.advance(cycle, True, False, 0)
    assert sim.lag == 65539 - ORBIT and sim.bx_live == (live + 5) % ORBIT


def test_idle_link_through_a_freeze_of_more_than_an_orbit():
    sim = time_base(500)
    for cycle in range(8000):
        sim.present(cycle)
        sim.advance(cycle, True, False, 0)
    assert (sim.bx_now, sim.lag, sim.bx_live) == (500, 4000, 936)

    # the first hit of the idle link lies near bx_live and waits for the catch-up
    offer(sim, 8000, (2, 933))
    assert sim.place(2, 933) == ("window", 3997, sim.reach[2] - 3)
    sim.present(8000)
    assert sim.ports[2] and sim.holds == 1
    cycle = 8001
    while sim.ports[2]:
        sim.advance(cycle - 1, False, False, 0)
        sim.present(cycle)
        cycle += 1
    assert sim.counters["RANGE_DROPS"] == 0 and 1023 <= dist(933, sim.bx_now) <= 1024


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


def test_lag_past_its_top_loses_an_orbit():
    sim = time_base(500)
    sim.lag = 65535
    sim.reach = [40, 3602, 3603, 65535 + 1782]
    for cycle in range(10):
        sim.advance(cycle, True, False, 0)
    assert (sim.bx_live, sim.bx_now, sim.lag) == (505, 500, 65540 - ORBIT)
    assert sim.reach == [45, 3607, 3608 - ORBIT, 65540 - ORBIT + 1782]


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
    hits = loader_hits(first)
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
    hits = loader_hits(first, stations=(2, 3))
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
    hits = loader_hits(first)
    pedestals = zero_pedestals()
    pedestals[(2, pedestal_entry(0, 1, 7))] = 0

    # theta hits of one crossing keep the link busy and its base in place until the crossing is 100 old
    for cycle in range(20, 180):
        hits.append((cycle, 2, Hit(1, 0, 0, first - 11, 0).word()))
    for index in range(3000):
        cycle = 180 + index
        bx = (first + (cycle - 2) // 2 - 100) % ORBIT
        hits.append((cycle, 2, Hit(0, 1, 7, bx, 800).word()))
    for name, timing in VARIANTS.items():
        result = simulate(Stimulus(hits, pedestals), timing)
        assert not result.hazards, name
        assert (result.counters["LATE_DROPS2"], result.counters["HIT_DROPS2"]) == (0, 3000), name


def test_stall_at_the_track_finder_loses_nothing():
    # the longer stall runs bx_live more than an orbit past bx_now
    first = 300
    for cycles in (4000, 8000):
        hits = loader_hits(first)
        crossings = [first + 4 + 9 * index for index in range(24)]
        for index, bx in enumerate(crossings[:12]):
            hits += track_hits(offer_cycle(first, bx, 3), index % 4, 0, bx)
        stall = offer_cycle(first, crossings[4], 44)
        release = stall + cycles
        for index, bx in enumerate(crossings[12:]):
            bx += (release - offer_cycle(first, first, 0)) // 2
            hits += track_hits(offer_cycle(first, bx, 3), index % 4, 0, bx % ORBIT)
        result = simulate(Stimulus(hits, zero_pedestals(), trk=[(stall, TRK_LOW, cycles)]))
        assert not result.hazards, cycles
        assert len(result.records) == 24, cycles
        assert result.max_lag > cycles // 2 - 100 and result.holds > 0, cycles
        assert result.lag_trace[-1] == 0 and not any(result.counters[f"HIT_DROPS{s}"] for s in range(4)), cycles
        assert result.counters["RANGE_DROPS"] == 0, cycles


def test_slow_sender_leaves_its_gap_after_each_transfer():
    hits = loader_hits(300) + [(40 + layer, 2, Hit(1, layer, 0, 305, 0).word()) for layer in range(4)]
    for gap in (0, 2, 5):
        sim = Simulation(Stimulus(hits, {}, gaps=[(0, 2, gap)]), NOMINAL)
        taken = []
        judge = sim.present

        def present(cycle):
            waiting = len(sim.ports[2])
            found = judge(cycle)
            if len(sim.ports[2]) < waiting:
                taken.append(cycle)
            return found

        sim.present = present
        assert not sim.run().hazards, gap
        assert [later - earlier for earlier, later in zip(taken, taken[1:])] == [gap + 1] * 3, gap


if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        globals()[name]()
    print(f"{len(names)} passed, 0 failed")

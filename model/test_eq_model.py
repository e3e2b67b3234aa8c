# ===========================================================================
# test_eq_model.py : unit tests of the reference model
# ===========================================================================

import functools
import math
import random
from fractions import Fraction

import pytest

from model import eq_model as em
from model.eq_model import Config, SloughEqModel

# ===========================================================================
# Independent formulations
# ===========================================================================


def floor_of(numerator, denominator=1):
    return math.floor(Fraction(numerator, denominator))


def round_half_up(numerator, denominator):
    return math.floor(Fraction(numerator, denominator) + Fraction(1, 2))


def clamp(value, low, high):
    return max(low, min(high, value))


def reference_step(d, k):
    if k == 0:
        return d
    q = round_half_up(d, 2 ** k)
    if q == 0 and d != 0:
        return 1 if d > 0 else -1
    return q


def reference_interpolate(low, high, frac):
    return low + floor_of((high - low) * frac, 64)


def reference_output(taps, samples):
    total = sum(h * x for h, x in zip(taps, samples))
    return clamp(round_half_up(total, 512), -32768, 32767)


def reference_terms(x, xprev, eshift):
    return round_half_up(x * x, 2 ** eshift), round_half_up(x * xprev, 2 ** eshift)


@functools.cache
def reference_table():
    # arccos(v) = atan2(sqrt(1 - v^2), v)
    table = []
    for k in range(65):
        v = Fraction(k, 32) - 1
        angle = math.atan2(math.sqrt(1 - float(v * v)), float(v))
        table.append(math.floor(8192 * angle / math.pi + 0.5))
    return tuple(table)


def reference_ratio(e0, e1):
    if e1 == 0:
        return 0
    magnitude = 16384 if e0 == 0 else min(16384, math.trunc(Fraction(abs(e1) * 16384, e0)))
    return magnitude if e1 > 0 else -magnitude


def reference_centroid(r):
    table = reference_table() + (0,)
    position = Fraction(r + 16384, 512)
    index = math.floor(position)
    g = (r + 16384) - 512 * index
    return table[index] + floor_of((table[index + 1] - table[index]) * g, 512)


def reference_weight(cfg, s):
    return clamp(cfg.woffset + floor_of(cfg.wslope * s, 8192), 0, 1024)


def reference_targets(cfg, w):
    return [a + floor_of((b - a) * w, 1024) for a, b in zip(cfg.p0, cfg.p1)]


def reference_zone_frac(cfg, last_depth):
    # Closed form: acc is FSTEP times the periods since the zone was entered.
    zones = [sum(1 for start in cfg.zstart if d >= start) for d in range(last_depth + 1)]
    result = []
    entered = 0
    for d, zone in enumerate(zones):
        if d > 0 and zone != zones[d - 1]:
            entered = d
        if zone == 7:
            result.append((7, 0))
        else:
            result.append((zone, min(4095, (d - entered) * cfg.fstep[zone]) // 64))
    return result


def sign12(value):
    return value - 4096 if value & 0x800 else value


def pack_lanes(samples):
    return sum((sample & 0xFFF) << (12 * lane) for lane, sample in enumerate(samples))


def unpack_outputs(word):
    lanes = [(word >> (16 * lane)) & 0xFFFF for lane in range(4)]
    return [value - 65536 if value & 0x8000 else value for value in lanes]


# ===========================================================================
# Independent stream reference
# ===========================================================================


def reference_stream(cfg, taps, energy, events):
    """Expected outputs and energy words for a list of (valid, data, line_strobe).

    taps[(p, s, z)] and energy[(p, s, z)] hold the state before the first
    event. Beats of cycle t are expected on the ports in cycle t + 16.
    """
    starts = {t + 8 for t, event in enumerate(events) if event[2]}
    schedule = reference_zone_frac(cfg, 2000)
    energy = {key: list(value) for key, value in energy.items()}
    history = {channel: [] for channel in range(128)}
    expected = [(0, 0)] * (len(events) + 16)
    beat, depth, first = 0, 0, True

    for t, (valid, data, _) in enumerate(events):
        if t in starts:
            beat, depth, first = 0, 0, True
        if not valid:
            continue
        zone, frac = schedule[depth]
        results = []
        for lane in range(4):
            channel = 4 * beat + lane
            part, slot = 2 * lane + beat % 2, beat // 2
            x = sign12((data >> (12 * lane)) & 0xFFF)
            if first:
                history[channel] = []
            older = (history[channel] + [0] * 15)[:15]
            low = taps[(part, slot, zone)]
            high = taps[(part, slot, zone + 1)] if frac else low
            h = [reference_interpolate(a, b, frac) for a, b in zip(low, high)]
            results.append(reference_output(h, [x] + older))

            word = energy[(part, slot, zone)]
            e0, e1 = reference_terms(x, older[0], cfg.eshift)
            if not word[2]:
                if word[0] + e0 > 16777215 or not -16777216 <= word[1] + e1 <= 16777215:
                    word[2] = 1
                else:
                    word[0] += e0
                    word[1] += e1
            history[channel] = [x] + older[:14]
        expected[t + 16] = (1, sum((y & 0xFFFF) << (16 * lane) for lane, y in enumerate(results)))
        beat += 1
        if beat == 32:
            beat, depth, first = 0, min(depth + 1, 65535), False
    return expected, energy


def loaded_model(cfg, seed):
    """Model after a load pass, with random taps written by TAP_WR."""
    model = SloughEqModel(cfg)
    model.cfg.update_en = 1
    model.cfg.load_pass = 1
    model.cycle(0, 0, frame_strobe=1)
    model.cfg.update_en = 0
    model.cfg.load_pass = 0
    rng = random.Random(seed)
    taps = {}
    for part in range(8):
        for slot in range(16):
            for zone in range(8):
                values = [rng.randint(-8192, 8191) >> rng.randint(0, 6) for _ in range(16)]
                for k, value in enumerate(values):
                    model.set_tap(part, slot, zone, k, value & 0x3FFF)
                taps[(part, slot, zone)] = values
    return model, taps


def energy_state(model):
    return {(p, s, z): list(model.energy_fields(p, s, z))
            for p in range(8) for s in range(16) for z in range(8)}


# ===========================================================================
# Channel mapping
# ===========================================================================


def test_channel_mapping():
    seen = set()
    for beat in range(32):
        for lane in range(4):
            channel = 4 * beat + lane
            part, slot = 2 * lane + beat % 2, beat // 2
            assert em.part_slot_of(channel) == (part, slot)
            assert em.channel_of(part, slot) == channel
            seen.add((part, slot))
    assert len(seen) == 128


# ===========================================================================
# Filter and interpolation
# ===========================================================================


def test_fir_output_random():
    rng = random.Random(11)
    for _ in range(3000):
        h = [rng.randint(-8192, 8191) for _ in range(16)]
        x = [rng.randint(-2048, 2047) for _ in range(16)]
        assert em.fir_output(h, x) == reference_output(h, x)


def test_fir_rounding_and_saturation():
    unit = [1] + [0] * 15
    assert em.fir_output(unit, [255] + [0] * 15) == 0
    assert em.fir_output(unit, [256] + [0] * 15) == 1
    assert em.fir_output(unit, [-256] + [0] * 15) == 0
    assert em.fir_output(unit, [-257] + [0] * 15) == -1
    assert em.fir_output([8191] + [0] * 15, [2047] + [0] * 15) == 32748
    assert em.fir_output([8191] * 16, [2047] * 16) == 32767
    assert em.fir_output([8191] * 16, [-2048] * 16) == -32768
    assert em.fir_output([-8192] * 16, [-2048] * 16) == 32767


def test_interpolate_exhaustive_fraction():
    pairs = [(-8192, 8191), (8191, -8192), (0, 1), (1, 0), (-1, 0), (100, -37), (5, 5)]
    rng = random.Random(12)
    pairs += [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(200)]
    for low, high in pairs:
        for frac in range(64):
            value = em.interpolate(low, high, frac)
            assert value == reference_interpolate(low, high, frac)
            assert min(low, high) <= value <= max(low, high)
            assert -8192 <= value <= 8191
        assert em.interpolate(low, high, 0) == low


# ===========================================================================
# Energy sums
# ===========================================================================


def test_energy_terms_all_shifts():
    rng = random.Random(13)
    values = [-2048, -2047, -1, 0, 1, 2047] + [rng.randint(-2048, 2047) for _ in range(150)]
    for eshift in range(16):
        for x in values:
            for xprev in values[:40]:
                e0, e1 = em.energy_terms(x, xprev, eshift)
                assert (e0, e1) == reference_terms(x, xprev, eshift)
                assert e0 >= 0


def test_accumulate_adds_and_freezes():
    assert em.accumulate((10, -5, 0, 77), 3, -4) == (13, -9, 0, 77)
    assert em.accumulate((16777210, 0, 0, 1), 5, 0) == (16777215, 0, 0, 1)
    assert em.accumulate((16777210, 0, 0, 1), 6, 0) == (16777210, 0, 1, 1)
    assert em.accumulate((0, -16777210, 0, 2), 0, -6) == (0, -16777216, 0, 2)
    assert em.accumulate((0, -16777210, 0, 2), 0, -7) == (0, -16777210, 1, 2)
    assert em.accumulate((0, 16777210, 0, 3), 0, 5) == (0, 16777215, 0, 3)
    assert em.accumulate((0, 16777210, 0, 3), 0, 6) == (0, 16777210, 1, 3)
    assert em.accumulate((5, 5, 1, 4), 1, 1) == (5, 5, 1, 4)
    assert em.accumulate((None, None, None, 4), 1, 1) == (None, None, None, 4)


def test_energy_word_packing():
    word = em.pack_energy(0xABCDEF, -16777216, 1, 0x3FFF)
    assert word & 0xFFFFFF == 0xABCDEF
    assert (word >> 24) & 0x1FFFFFF == 0x1000000
    assert (word >> 49) & 1 == 1
    assert word >> 50 == 0x3FFF
    assert em.unpack_energy(word) == (0xABCDEF, -16777216, 1, 0x3FFF)


# ===========================================================================
# Frame update arithmetic
# ===========================================================================


def test_step_against_fraction():
    for k in range(16):
        for d in list(range(-400, 401)) + [-16383, 16383, -40000, 40000]:
            assert em.step(d, k) == reference_step(d, k)


@pytest.mark.parametrize("k", [0, 1, 4, 6, 10, 15])
def test_step_reaches_target_from_both_sides(k):
    for target in (-8192, -1, 0, 3, 8191):
        for start in (-8192, -5000, target - 1, target + 1, 5000, 8191):
            value = start
            for _ in range(200000):
                if value == target:
                    break
                moved = value + em.step(target - value, k)
                assert abs(target - moved) < abs(target - value)
                assert (moved - target) * (value - target) >= 0
                value = moved
            assert value == target


def test_ratio_against_fraction():
    rng = random.Random(14)
    cases = [(1, 1), (1, -1), (100, 100), (100, -100), (100, 101), (100, -101),
             (16777215, 16777215), (16777215, -16777216), (3, 1), (3, -1), (0, 0), (0, 5), (0, -5)]
    cases += [(rng.randint(1, 16777215), rng.randint(-16777216, 16777215)) for _ in range(3000)]
    for e0, e1 in cases:
        r = em.ratio_q14(e0, e1)
        assert r == reference_ratio(e0, e1)
        assert -16384 <= r <= 16384
    assert em.ratio_q14(3, -1) == -5461


def test_acos_table():
    table = em.acos_table()
    assert len(table) == 65
    assert table == list(reference_table())
    assert (table[0], table[32], table[64]) == (8192, 4096, 0)
    assert (table[1], table[16], table[31], table[33], table[48], table[63]) == (
        7538, 5461, 4178, 4014, 2731, 654)
    assert all(a > b for a, b in zip(table, table[1:]))


def test_centroid_exhaustive():
    previous = 8193
    for r in range(-16384, 16385):
        c = em.centroid_q13(r)
        assert c == reference_centroid(r)
        assert 0 <= c <= previous
        previous = c
    assert em.centroid_q13(16384) == 0
    assert em.centroid_q13(-16384) == 8192
    assert em.centroid_q13(0) == 4096


def test_smooth():
    rng = random.Random(15)
    for _ in range(3000):
        s, c, ks = rng.randint(0, 16383), rng.randint(0, 8192), rng.randint(0, 15)
        assert em.smooth(s, c, ks) == s + reference_step(c - s, ks)
    assert em.smooth(100, 8192, 0) == 8192


def test_weight_and_targets():
    rng = random.Random(16)
    for _ in range(2000):
        cfg = Config(woffset=rng.randint(-32768, 32767), wslope=rng.randint(-32768, 32767))
        s = rng.randint(0, 16383)
        assert em.weight(cfg, s) == reference_weight(cfg, s)
    for _ in range(200):
        cfg = Config(p0=[rng.randint(-8192, 8191) for _ in range(16)],
                     p1=[rng.randint(-8192, 8191) for _ in range(16)])
        for w in (0, 1, 511, 512, 1023, 1024, rng.randint(0, 1024)):
            values = em.targets(cfg, w)
            assert values == reference_targets(cfg, w)
            for value, a, b in zip(values, cfg.p0, cfg.p1):
                assert min(a, b) <= value <= max(a, b)
        assert em.targets(cfg, 0) == cfg.p0
        assert em.targets(cfg, 1024) == cfg.p1


def test_weight_clamp_keeps_targets_between_prototypes():
    p0 = [8191, -8192, 0, 100] + [-1] * 12
    p1 = [-8192, 8191, 5, -100] + [1] * 12
    steep = Config(woffset=-600, wslope=32767, p0=p0, p1=p1)
    assert em.weight(steep, 0) == 0
    assert em.weight(steep, 8192) == 1024
    falling = Config(woffset=2000, wslope=-32768, p0=p0, p1=p1)
    assert em.weight(falling, 0) == 1024
    assert em.weight(falling, 8192) == 0
    for cfg in (steep, falling):
        for s in (0, 1, 4096, 8191, 8192, 16383):
            for value, a, b in zip(em.targets(cfg, em.weight(cfg, s)), p0, p1):
                assert min(a, b) <= value <= max(a, b)
    assert em.load_weight(Config(wload=2047)) == 1024
    assert em.load_weight(Config(wload=700)) == 700


# ===========================================================================
# Depth-zone timing
# ===========================================================================


def test_zone_frac_against_closed_form():
    rng = random.Random(17)
    configs = [Config(zstart=[10, 20, 30, 40, 50, 60, 70], fstep=[100, 4095, 1, 0, 64, 4000, 63]),
               Config(zstart=[0] * 7, fstep=[4095] * 7),
               Config(zstart=[65535] * 7, fstep=[7] * 7),
               Config(zstart=[300, 5, 5, 120, 60, 2, 400], fstep=[50, 60, 70, 80, 90, 100, 110])]
    for _ in range(30):
        configs.append(Config(zstart=[rng.randint(0, 500) for _ in range(7)],
                              fstep=[rng.randint(0, 4095) for _ in range(7)]))
    for cfg in configs:
        assert em.zone_frac(cfg, 600) == reference_zone_frac(cfg, 599)


def test_zone_frac_depth_list_and_saturation():
    cfg = Config(zstart=[10, 20, 30, 40, 50, 60, 70], fstep=[64] * 7)
    assert em.zone_frac(cfg, [0, 9, 10, 15, 69, 70, 1000]) == [
        (0, 0), (0, 9), (1, 0), (1, 5), (6, 9), (7, 0), (7, 0)]
    assert em.zone_frac(cfg, [70000]) == em.zone_frac(cfg, [65535])


def test_zone7_has_frac_zero():
    cfg = Config(zstart=[1, 2, 3, 4, 5, 6, 7], fstep=[4095] * 7)
    for zone, frac in em.zone_frac(cfg, 200)[7:]:
        assert (zone, frac) == (7, 0)
    flat = Config(zstart=[0] * 7, fstep=[4095] * 7)
    assert set(em.zone_frac(flat, 50)) == {(7, 0)}


def test_zone7_reads_no_zone8():
    cfg = Config(zstart=[0] * 7, fstep=[4095] * 7)
    model = SloughEqModel(cfg)
    for part in range(8):
        for slot in range(16):
            for k in range(16):
                model.set_tap(part, slot, 7, k, 1000 + k)
    data = pack_lanes([300, -200, 5, -2048])
    results = [model.cycle(1, data) for _ in range(32 * 3 + 16)]
    for valid, word, known in results[16:]:
        assert valid == 1
        assert known == em.ALL_KNOWN
    assert (model.zone, model.frac) == (7, 0)


# ===========================================================================
# Stream timing
# ===========================================================================


def test_latency_and_zero_when_invalid():
    cfg = Config(zstart=[3, 6, 9, 12, 15, 18, 21], fstep=[200] * 7)
    model, _ = loaded_model(cfg, 21)
    rng = random.Random(22)
    valids = [rng.random() < 0.6 for _ in range(2000)]
    outputs = [model.cycle(valid, rng.getrandbits(48)) for valid in valids]
    for t, (valid, data, known) in enumerate(outputs):
        assert valid == (valids[t - 16] if t >= 16 else 0)
        assert known == em.ALL_KNOWN
        if not valid:
            assert data == 0


def test_stream_against_reference():
    cfg = Config(eshift=5, zstart=[2, 4, 5, 7, 9, 10, 12], fstep=[900, 300, 4095, 17, 640, 1, 2000])
    model, taps = loaded_model(cfg, 31)
    start_energy = energy_state(model)
    rng = random.Random(32)
    events = []
    for t in range(32 * 40):
        valid = rng.random() < 0.85
        data = pack_lanes([rng.randint(-2048, 2047) for _ in range(4)])
        strobe = t in (5, 600, 607, 900) or (t > 1000 and rng.random() < 0.003)
        events.append((valid, data, strobe))
    expected, energy = reference_stream(cfg, taps, start_energy, events)
    events += [(0, 0, 0)] * 16
    for t, (valid, data, strobe) in enumerate(events):
        out_valid, out_data, known = model.cycle(valid, data, line_strobe=strobe)
        assert (out_valid, out_data) == expected[t], f"cycle {t}"
        assert known == em.ALL_KNOWN
    assert energy_state(model) == energy


def test_line_strobe_plus_eight():
    model = SloughEqModel()
    for _ in range(5):
        model.cycle(1, 0)
    assert model.beat == 5

    model.cycle(0, 0, line_strobe=1)
    for offset in range(1, 8):
        model.cycle(1, 0)
        assert model.beat == 5 + offset
    model.cycle(1, 0)
    assert (model.beat, model.depth, model.first) == (1, 0, True)


def test_line_strobe_held_two_cycles():
    model = SloughEqModel()
    for _ in range(40):
        model.cycle(1, 0)
    assert (model.beat, model.depth, model.first) == (8, 1, False)
    model.cycle(0, 0, line_strobe=1)
    model.cycle(0, 0, line_strobe=1)
    for _ in range(6):
        model.cycle(1, 0)
    assert (model.beat, model.depth) == (14, 1)
    model.cycle(1, 0)
    assert (model.beat, model.depth, model.first) == (1, 0, True)
    model.cycle(1, 0)
    assert model.beat == 1
    model.cycle(1, 0)
    assert model.beat == 2


def test_first_period_clears_history_and_lag():
    cfg = Config(eshift=3, zstart=[1] + [1000] * 6, fstep=[0] * 7,
                 p0=[4096, 4096, 4096] + [2048] * 13, p1=[4096, 4096, 4096] + [2048] * 13)
    model = SloughEqModel(cfg)
    model.cfg.load_pass = 1
    model.run_pass()

    loud = pack_lanes([2000, -2000, 1500, -1500])
    for _ in range(32 * 20):
        model.cycle(1, loud)
    model.cycle(0, 0, line_strobe=1)
    for _ in range(7):
        model.cycle(0, 0)
    model.run_pass()

    quiet = [7, -9, 11, 64]
    outputs = [model.cycle(1, pack_lanes(quiet))[1:] for _ in range(32 * 2)]
    outputs += [model.cycle(0, 0)[1:] for _ in range(16)]
    for data, known in outputs[16:48]:
        assert known == em.ALL_KNOWN
        assert unpack_outputs(data) == [(4096 * x + 256) >> 9 for x in quiet]
    for data, _ in outputs[48:80]:
        assert unpack_outputs(data) == [(8192 * x + 256) >> 9 for x in quiet]

    for part in range(8):
        for slot in range(16):
            lane = part // 2
            x = quiet[lane]
            e0, e1, frozen, _ = model.energy_fields(part, slot, 0)
            assert (e0, e1, frozen) == ((x * x + 4) >> 3, 4 >> 3, 0)
            e0, e1, frozen, _ = model.energy_fields(part, slot, 1)
            assert (e0, e1, frozen) == ((x * x + 4) >> 3, (x * x + 4) >> 3, 0)


# ===========================================================================
# Frame update
# ===========================================================================


def pass_config(**values):
    base = dict(update_en=1, zstart=[1, 1000, 1000, 1000, 1000, 1000, 1000], fstep=[0] * 7,
                p0=[-8192 + 1000 * k for k in range(16)], p1=[8191 - 900 * k for k in range(16)])
    base.update(values)
    return Config(**base)


def test_load_pass_and_frame_strobe():
    cfg = pass_config(update_en=0, load_pass=1, wload=2047, sstart=5000)
    model = SloughEqModel()
    model.apply(cfg)
    model.cycle(0, 0, frame_strobe=1)
    assert model.passes == 0
    assert model.tap(3, 4, 5, 6) is None

    model.cfg.update_en = 1
    model.pass_running = True
    model.cycle(0, 0, frame_strobe=1)
    assert model.passes == 0 and model.overrun

    model.pass_running = False
    model.cycle(0, 0, frame_strobe=1)
    assert model.last_pass == {"skips": 0, "unknown": 0}
    for part, slot, zone in ((0, 0, 0), (7, 15, 7), (3, 9, 4)):
        assert [model.tap(part, slot, zone, k) for k in range(16)] == cfg.p1
        assert model.energy_fields(part, slot, zone) == (0, 0, 0, 5000)
        assert model.energy_word(part, slot, zone) == 5000 << 50

    model.cfg.wload = 300
    model.run_pass()
    assert [model.tap(1, 2, 3, k) for k in range(16)] == reference_targets(cfg, 300)


def test_regular_pass_against_reference():
    rng = random.Random(41)
    cfg = pass_config(load_pass=0, kt=3, ks=2, emin=5000, woffset=-200, wslope=3000)
    model, taps = loaded_model(cfg, 42)
    model.cfg = cfg
    words = {}
    for part in range(8):
        for slot in range(16):
            for zone in range(8):
                e0 = rng.choice([0, 4999, 5000, rng.randint(0, 16777215)])
                e1 = rng.randint(-min(e0, 16777216) - 50, min(e0, 16777215))
                word = (e0, clamp(e1, -16777216, 16777215), rng.randint(0, 1), rng.randint(0, 16383))
                model.set_energy(part, slot, zone, *word)
                words[(part, slot, zone)] = word

    result = model.run_pass()
    skips = 0
    for (part, slot, zone), (e0, e1, frozen, s) in words.items():
        old = taps[(part, slot, zone)]
        if e0 < cfg.emin:
            skips += 1
            assert model.energy_fields(part, slot, zone) == (0, 0, 0, s)
            assert [model.tap(part, slot, zone, k) for k in range(16)] == old
            continue
        s = s + reference_step(reference_centroid(reference_ratio(e0, e1)) - s, cfg.ks)
        goal = reference_targets(cfg, reference_weight(cfg, s))
        assert model.energy_fields(part, slot, zone) == (0, 0, 0, s)
        assert [model.tap(part, slot, zone, k) for k in range(16)] == [
            t + reference_step(g - t, cfg.kt) for t, g in zip(old, goal)]
    assert result == {"skips": skips, "unknown": 0}
    assert 0 < skips < 1024


def test_regular_pass_with_kt0_and_unknown_memory():
    cfg = pass_config(load_pass=0, kt=0, emin=0, woffset=512, wslope=0)
    model = SloughEqModel(cfg)
    assert model.run_pass() == {"skips": None, "unknown": 1024}
    assert model.tap(0, 0, 0, 0) is None

    model.set_energy(2, 3, 4, 0, 0, 0, 100)
    model.run_pass()
    assert [model.tap(2, 3, 4, k) for k in range(16)] == reference_targets(cfg, 512)
    assert model.energy_fields(2, 3, 4) == (0, 0, 0, 4096)
    assert model.energy_fields(2, 3, 5) == (0, 0, 0, None)
    assert model.energy_word(2, 3, 5) is None


def test_pass_steps_taps_to_target_from_both_sides():
    cfg = pass_config(load_pass=1, wload=0, kt=4, ks=0, emin=0, woffset=700, wslope=0)
    model = SloughEqModel(cfg)
    model.run_pass()
    model.cfg.p0 = [8191, -8192] * 8
    model.cfg.p1 = [-8192, 8191] * 8
    model.cfg.load_pass = 0
    goal = reference_targets(model.cfg, 700)
    previous = [model.tap(5, 6, 7, k) for k in range(16)]
    for _ in range(150):
        model.run_pass()
        now = [model.tap(5, 6, 7, k) for k in range(16)]
        for before, after, target in zip(previous, now, goal):
            assert abs(target - after) <= abs(target - before)
            assert (after - target) * (before - target) >= 0
        previous = now
    assert previous == goal
    assert [model.tap(0, 0, 0, k) for k in range(16)] == goal


def stream_zone1(model, sample_of_period, periods):
    """Line with zone 0 in period 0 and zone 1 after, same sample on every lane."""
    model.cycle(0, 0, line_strobe=1)
    for _ in range(7):
        model.cycle(0, 0)
    for period in range(periods):
        data = pack_lanes([sample_of_period(period)] * 4)
        for _ in range(32):
            model.cycle(1, data)


def centroid_after_pass(cfg, sample_of_period, periods):
    model = SloughEqModel(cfg)
    model.cfg.load_pass = 1
    model.run_pass()
    model.cfg.load_pass = 0
    stream_zone1(model, sample_of_period, periods)
    fields = model.energy_fields(2, 5, 1)
    model.run_pass()
    return fields, model.energy_fields(2, 5, 1)[3], model.energy_fields(2, 5, 0)[3]


def test_dc_gives_centroid_zero():
    cfg = pass_config(ks=0, emin=1, eshift=4)
    fields, centroid, first_zone = centroid_after_pass(cfg, lambda period: 1000, 6)
    assert fields[0] == fields[1] > 0
    assert centroid == 0
    assert first_zone == 4096


def test_nyquist_gives_8192():
    cfg = pass_config(ks=0, emin=1, eshift=4)
    fields, centroid, _ = centroid_after_pass(cfg, lambda period: 2047 if period % 2 else -2047, 6)
    assert fields[1] == -fields[0]
    assert centroid == 8192

    fields, centroid, _ = centroid_after_pass(cfg, lambda period: (-1) ** period * (2000 - 100 * period), 6)
    assert -fields[1] > fields[0]
    assert centroid == 8192


def test_falling_ramp_clamps():
    cfg = pass_config(ks=0, emin=1, eshift=2)
    fields, centroid, _ = centroid_after_pass(cfg, lambda period: 2000 - 150 * period, 10)
    assert fields[1] > fields[0]
    assert em.ratio_q14(fields[0], fields[1]) == 16384
    assert centroid == 0


def tone(amplitude, ratio, phase):
    omega = math.acos(ratio)
    return lambda period: round(amplitude * math.cos(omega * period + phase))


def test_weak_zone_keeps_ratio_at_largest_shift():
    cfg = pass_config(eshift=15, emin=1)
    sample = tone(230, 0.54, 0.3)
    model = SloughEqModel(cfg)
    model.cfg.load_pass = 1
    model.run_pass()
    stream_zone1(model, sample, 400)
    e0, e1, frozen, _ = model.energy_fields(2, 5, 1)
    samples = [sample(period) for period in range(400)]
    pairs = list(zip(samples[1:], samples))
    exact = sum(a * b for a, b in pairs) / sum(a * a for a, _ in pairs)
    assert frozen == 0 and 200 < e0 < 1000
    assert abs(exact - 0.54) < 0.02
    assert abs(em.ratio_q14(e0, e1) / 16384 - exact) < 0.1

    # Truncated terms would read this zone far off, which is the failure
    # the rounding is there to prevent.
    truncated = sum((a * b) >> 15 for a, b in pairs) / sum((a * a) >> 15 for a, _ in pairs)
    assert abs(truncated - exact) > 0.3


def test_saturating_zone_freezes_both_sums():
    cfg = pass_config(eshift=0, emin=1)
    sample = tone(2000, 0.92, 0.1)
    model = SloughEqModel(cfg)
    model.cfg.load_pass = 1
    model.run_pass()
    stream_zone1(model, sample, 60)
    e0, e1, frozen, _ = model.energy_fields(2, 5, 1)

    sum0 = sum1 = 0
    for period in range(1, 60):
        x, xprev = sample(period), sample(period - 1)
        if sum0 + x * x > 16777215 or not -16777216 <= sum1 + x * xprev <= 16777215:
            break
        sum0, sum1 = sum0 + x * x, sum1 + x * xprev
    assert (e0, e1, frozen) == (sum0, sum1, 1)
    assert abs(em.ratio_q14(e0, e1) / 16384 - 0.92) < 0.05


# ===========================================================================
# Reset, unknown memory and configuration
# ===========================================================================


def test_core_reset():
    cfg = Config(eshift=2, zstart=[1, 2, 3, 4, 5, 6, 7], fstep=[1] * 7, p0=[5] * 16, p1=[5] * 16,
                 load_pass=1, update_en=1)
    model = SloughEqModel(cfg)
    model.run_pass()
    for _ in range(100):
        model.cycle(1, pack_lanes([100, 200, 300, 400]))
    model.cycle(0, 0, line_strobe=1)
    model.apply(Config(update_en=1, load_pass=1))
    model.core_reset()

    assert model.cfg == Config() and model.pending is None
    assert (model.beat, model.depth, model.first, model.zone, model.frac) == (0, 0, True, 7, 0)
    assert model.tap(0, 0, 0, 0) == 5
    outputs = [model.cycle(1, pack_lanes([64, 64, 64, 64])) for _ in range(40)]
    assert all(item == (0, 0, em.ALL_KNOWN) for item in outputs[:16])
    assert all(item[0] == 1 for item in outputs[16:])
    assert model.beat == 8


def test_unknown_taps_mask_outputs():
    cfg = Config(zstart=[0] * 7)
    model = SloughEqModel(cfg)
    for part in range(8):
        for slot in range(16):
            model.set_tap(part, slot, 7, 0, 4096)
    outputs = [model.cycle(1, pack_lanes([8, 0, -8, 16])) for _ in range(32 * 2 + 16)]
    for valid, data, known in outputs[16:48]:
        assert known == em.ALL_KNOWN
        assert unpack_outputs(data) == [64, 0, -64, 128]
    for valid, data, known in outputs[48:80]:
        assert known == 0xFFFF << 16
        assert data & (0xFFFF << 16) == 0


def test_config_checks_and_registers():
    cfg = Config(woffset=0xFFFF, wslope=-3, p0=[0x3FFF] * 16, kt=15)
    checked = cfg.checked()
    assert (checked.woffset, checked.wslope, checked.p0[0]) == (-1, -3, -1)
    with pytest.raises(ValueError):
        Config(eshift=16).checked()
    with pytest.raises(ValueError):
        Config(woffset=-32769).checked()
    with pytest.raises(ValueError):
        Config(zstart=[0] * 6).checked()
    writes = dict(cfg.register_writes())
    assert writes[0x030] == 0xFFFF and writes[0x034] == 0xFFFD and writes[0x024] == 15
    assert writes[0x080] == 0x3FFF and 0x058 in writes and 0x078 in writes and 0x0FC in writes
    assert len(writes) == 9 + 7 + 7 + 32

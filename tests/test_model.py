# Reference model checks

import cmath
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import ulc_model as ulc  # noqa: E402

SLOT_SYMBOLS = 14


def angle_degrees(x, y):
    return ulc.cordic_angle(x, y) * 360.0 / 65536


def wrap_degrees(value):
    return (value + 180.0) % 360.0 - 180.0


# Angle and trigonometry

def test_cordic_angle_against_atan2():
    rng = random.Random(7)
    errors = []
    for _ in range(20000):
        bits = rng.randint(15, 47)
        turn = rng.uniform(-math.pi, math.pi)
        x = int(2 ** bits * rng.uniform(0.5, 1.0) * math.cos(turn))
        y = int(2 ** bits * rng.uniform(0.5, 1.0) * math.sin(turn))
        if max(abs(x), abs(y)) < 2 ** 14:
            continue
        errors.append(abs(wrap_degrees(angle_degrees(x, y) - math.degrees(math.atan2(y, x)))))
    errors.sort()
    median = errors[len(errors) // 2]
    print(f"cordic: {len(errors)} vectors, median {median:.4f}, worst {errors[-1]:.4f} degrees")

    # The contract's 16-step loop with integer step angles misses 0.01 degree on about one
    # vector in twelve, so the worst case is held to 0.025 degree and the bulk to 0.01.
    assert median < 0.005
    assert errors[int(0.85 * len(errors))] < 0.01
    assert errors[-1] < 0.025


def test_cordic_quadrants():
    for x, y, expected in [(1 << 20, 0, 0), (0, 1 << 20, 16384), (-(1 << 20), 0, 32768),
                           (0, -(1 << 20), 49152), (1 << 20, 1 << 20, 8192)]:
        assert abs(ulc.signed16((ulc.cordic_angle(x, y) - expected) % 65536)) <= 2


def test_trig_table_symmetric():
    for idx in range(1024):
        cosine, sine = ulc.trig_table(idx)
        assert ulc.trig_table((1024 - idx) % 1024) == (cosine, -sine)
        assert ulc.trig_table((idx + 512) % 1024) == (-cosine, -sine)
        assert ulc.trig_table((idx + 256) % 1024) == (-sine, cosine)
    assert ulc.trig_table(0) == (32767, 0)
    assert ulc.trig_table(256) == (0, 32767)


def test_derotate_quarter_turn():
    assert ulc.derotate(1000, 0, 1 << 16) == (0, -1000)
    assert ulc.derotate(0, 1000, 1 << 16) == (1000, 0)
    assert ulc.derotate(0, 1000, (1 << 16) + 255) == (1000, 0)
    assert ulc.derotate(1000, 1000, 3 << 16) == (-1000, 1000)
    assert ulc.derotate(-32768, -32768, 0) == (-32767, -32767)


# Gold sequence

def slow_gold(c_init_value, count):
    """Shift-register form of TS 38.211 section 5.2.1, one bit a step."""
    register1 = 1
    register2 = c_init_value
    bits = []
    for n in range(1600 + count):
        out1 = register1 & 1
        out2 = register2 & 1
        if n >= 1600:
            bits.append(out1 ^ out2)
        feedback1 = ((register1 >> 3) ^ register1) & 1
        feedback2 = ((register2 >> 3) ^ (register2 >> 2) ^ (register2 >> 1) ^ register2) & 1
        register1 = (register1 >> 1) | (feedback1 << 30)
        register2 = (register2 >> 1) | (feedback2 << 30)
    return bits


@pytest.mark.parametrize("c_init_value", [0, 0x2B3C5D7, ulc.c_init(3, 2, 511, 1)])
def test_gold_sequence_against_slow_register(c_init_value):
    reference = slow_gold(c_init_value, 200)
    assert ulc.gold_bits(c_init_value, 0, 200) == reference
    assert ulc.gold_bits(c_init_value, 37, 100) == reference[37:137]


def test_c_init_formula():
    assert ulc.c_init(0, 0, 0, 0) == 1 << 17
    assert ulc.c_init(19, 13, 65535, 1) == \
        ((1 << 17) * (14 * 19 + 14) * 131071 + 131071) % (1 << 31)


# Running position

@pytest.mark.parametrize("width", [1, 24, 189, 273])
def test_position_continuous(width):
    subcarriers = 12 * width
    last = ulc.running_position(2047, width, subcarriers - 1)
    assert ulc.running_position(2048, width, 0) == (last + 1) % 8192

    # Frame 255 subframe 9 slot 1 symbol 13 is followed by frame 0
    final = ulc.absolute_symbol(255, 9, 1, 13)
    assert final == 71679
    last = ulc.running_position(final, width, subcarriers - 1)
    assert ulc.running_position(ulc.absolute_symbol(0, 0, 0, 0), width, 0) == (last + 1) % 8192

    # Walk a stretch of symbols across both joins
    for start in (2040, 71670):
        previous = None
        for step in range(20):
            sym = (start + step) % 71680
            for k in (0, subcarriers - 1):
                position = ulc.running_position(sym, width, k)
                if previous is not None and k == 0:
                    assert position == (previous + 1) % 8192
                previous = position


# Frame format

def good_frame(**overrides):
    arguments = dict(antenna=1, frame_id=200, subframe=7, slot=1, symbol=12, start_prb=264,
                     iq_mantissas=[(n - 128, 255 - n) for n in range(96)],
                     exponents=[0, 3, 7, 5, 1, 2, 6, 4])
    arguments.update(overrides)
    return ulc.build_uplane_frame(**arguments)


def test_frame_round_trip():
    for vlan in (None, 0x0123):
        message = ulc.parse_frame(good_frame(vlan=vlan, seq=0xBEEF, pcid_high=0xABC), 273)
        assert isinstance(message, ulc.Message)
        assert (message.antenna, message.frame_id, message.subframe, message.slot) == (1, 200, 7, 1)
        assert (message.symbol, message.start_prb, message.num_prb) == (12, 264, 8)
        assert message.seq == 0xBEEF and message.pcid == 0xABC1
        assert message.mantissas[0] == (-128, 255)
        assert message.samples[12] == ((12 - 128) * 8, (255 - 12) * 8)


BAD_FIELDS = [
    ("ethertype", dict(ethertype=0x0800)),
    ("ecpri_revision", dict(ecpri_revision=2)),
    ("concatenation", dict(concatenation=1)),
    ("message_type", dict(message_type=2)),
    ("payload_size", dict(payload_size=14 + 28 * 7)),
    ("antenna", dict(antenna=2)),
    ("data_direction", dict(data_direction=1)),
    ("payload_version", dict(payload_version=2)),
    ("subframe", dict(subframe=10)),
    ("slot", dict(slot=2)),
    ("symbol", dict(symbol=14)),
    ("rb", dict(rb=1)),
    ("sym_inc", dict(sym_inc=1)),
    ("num_prb", dict(start_prb=0, iq_mantissas=[(1, 1)] * 108, exponents=[0] * 9)),
    ("num_prb", dict(iq_mantissas=[], exponents=[])),
    ("ud_iq_width", dict(ud_iq_width=16)),
    ("ud_comp_meth", dict(ud_comp_meth=0)),
    ("exponent", dict(exponents=[0, 3, 8, 5, 1, 2, 6, 4])),
    ("prb_range", dict(start_prb=266)),
    ("length", dict(extra=b"\x00")),
    ("length", dict(truncate=1)),
    ("ethertype", dict(vlan=5, ethertype=0x8100)),
]


@pytest.mark.parametrize("reason,overrides", BAD_FIELDS)
def test_header_check_rejects_one_field(reason, overrides):
    result = ulc.parse_frame(good_frame(**overrides), 273)
    print(f"header: {reason} -> {result}")
    assert isinstance(result, ulc.HeaderError)
    assert result.reasons == [reason]


def test_header_error_counts_and_drops():
    partition = ulc.PartitionModel(273)
    partition.start(ulc.running_position(ulc.absolute_symbol(200, 7, 1, 12), 273, 0))
    assert partition.message(good_frame(rb=1)) == []
    assert partition.counters["header_errors"] == 1
    assert partition.counters["gap_positions"] == 0


# Block floating point

def test_bfp_round_trip():
    rng = random.Random(3)
    for scale in (100, 255, 256, 3000, 32767):
        samples = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(12)]
        exponent, mantissas = ulc.bfp_compress(samples)
        peak = max(max(abs(i), abs(q)) for i, q in samples)
        assert all(-256 <= v <= 255 for pair in mantissas for v in pair)
        if exponent:
            smaller = exponent - 1
            half = (1 << (smaller - 1)) if smaller else 0
            assert any(not -256 <= (v + half) >> smaller <= 255 for pair in samples for v in pair)
        restored = ulc.bfp_expand(exponent, mantissas)
        step = 1 << exponent
        assert all(abs(a - b) <= step // 2 + (step if peak > 32640 else 0)
                   for pair, back in zip(samples, restored) for a, b in zip(pair, back))


# Alignment writes

def test_gap_fill_and_late_drop():
    width = 4
    partition = ulc.PartitionModel(width, est_enable=False)
    sym = ulc.absolute_symbol(3, 0, 0, 0)
    partition.start(ulc.running_position(sym, width, 0))
    mantissas = [(10, -10)] * 12

    def frame(antenna, start):
        return ulc.build_uplane_frame(antenna, 3, 0, 0, 0, start, mantissas, [0])

    assert len(partition.message(frame(0, 0))) == 12
    writes = partition.message(frame(0, 2))
    assert len(writes) == 24 and all(w[2:] == (0, 0) for w in writes[:12])
    assert writes[12][0] == (partition.start_position + 24) % 8192
    assert writes[12][2:] == (10, -10)
    assert partition.counters["gap_positions"] == 12
    assert partition.message(frame(0, 1)) == []
    assert partition.counters["late_messages"] == 1
    assert len(partition.message(frame(1, 0))) == 12


def test_gap_on_both_antennas():
    width = 64
    partition = ulc.PartitionModel(width, est_enable=False)
    sym = ulc.absolute_symbol(7, 0, 0, 1)
    partition.start(ulc.running_position(sym, width, 0))
    mantissas = [(5, 7)] * 96

    # Lose PRBs 0 to 23 of both antennas, then go on in alternate messages
    for start in (24, 32):
        for antenna in range(2):
            partition.message(ulc.build_uplane_frame(antenna, 7, 0, 0, 1, start, mantissas, [0] * 8))
    assert partition.counters["gap_positions"] == 2 * 288
    for store in partition.written:
        assert len(store) == 288 + 192
        assert all(store[index] == (0, 0) for index in range(288))
        assert all(store[index] == (5, 7) for index in range(288, 480))


def test_two_gaps_of_leading_antenna():
    width = 16
    partition = ulc.PartitionModel(width, est_enable=False)
    sym = ulc.absolute_symbol(9, 0, 0, 0)
    partition.start(ulc.running_position(sym, width, 0))

    def frame(antenna, first, last):
        count = last - first
        mantissas = [(antenna + 1, prb) for prb in range(first, last) for _ in range(12)]
        return ulc.build_uplane_frame(antenna, 9, 0, 0, 0, first, mantissas, [0] * count)

    # Antenna 0 leads by 7 PRBs and loses PRBs 10 and 12, then antenna 1 sends the rest
    messages = [(0, 0, 7)]
    for prb in range(width - 7):
        messages += [(1, prb, prb + 1), (0, 7 + prb, 8 + prb)]
    messages.append((1, width - 7, width))
    for antenna, first, last in messages:
        if antenna == 0 and first in (10, 12):
            continue
        partition.message(frame(antenna, first, last))
    assert partition.counters["gap_positions"] == 24
    assert partition.counters["late_messages"] == 0

    # Every position of both antennas is held, the lost ones as zeros
    lost = set(range(120, 132)) | set(range(144, 156))
    for antenna, store in enumerate(partition.written):
        assert sorted(store) == list(range(12 * width))
        for index, value in store.items():
            expected = (0, 0) if antenna == 0 and index in lost else (antenna + 1, index // 12)
            assert value == expected, (antenna, index)

    # Read past both gaps
    beats = ulc.combine_output([partition] + [None] * 7, partition.start_position, sym, width, 0x01, {})
    print(f"two gaps: {partition.counters['gap_positions']} gap positions, {len(beats)} beats")
    assert len(beats) == 12 * width


# Physical cases

DMRS_SYMBOLS = (2, 11)
NID = 321


def run_ru(width, delay_ns, phase_rad, gains, slots, cover_ports=1, nid=NID):
    """Feed whole slots from one RU; return the partition and the stripped pilots per DMRS."""
    mask = sum(1 << s for s in DMRS_SYMBOLS)
    partition = ulc.PartitionModel(width, dmrs_mask=mask, delta=0, nscid=0, nid=nid)
    first = ulc.absolute_symbol(10, 0, 0, 0)
    partition.start(ulc.running_position(first, width, 0))
    rng = random.Random(11)
    stripped = []
    for slot_index in range(slots):
        subframe, slot = divmod(slot_index, 2)
        for symbol in range(SLOT_SYMBOLS):
            ns = 2 * subframe + slot
            if symbol in DMRS_SYMBOLS:
                streams = [ulc.dmrs_pilots(width, ns, symbol, nid, 0, 0, port)
                           for port in range(cover_ports)]
            else:
                streams = [[complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)
                            for _ in range(12 * width)]]
            samples = ulc.ru_samples(width, delay_ns, phase_rad, gains, streams)
            frames = ulc.ru_symbol_frames(samples, 10, subframe, slot, symbol)
            pilots = [[None] * (6 * width), [None] * (6 * width)]
            bits = ulc.gold_bits(ulc.c_init(ns, symbol, nid, 0), 0, 12 * width)
            for frame in frames:
                message = ulc.parse_frame(frame, width)
                writes = partition.message(message)
                for n, (_, antenna, yr, yi) in enumerate(writes):
                    k = 12 * message.start_prb + n
                    if k % 2 == 0:
                        m = k // 2
                        pilots[antenna][m] = ulc.strip_pilot(yr, yi, bits[2 * m], bits[2 * m + 1])
            if symbol in DMRS_SYMBOLS:
                stripped.append(pilots)
    return partition, stripped


def pilot_phases(pilots):
    return [[math.degrees(math.atan2(hi, hr)) for hr, hi in antenna] for antenna in pilots]


def true_slope(delay_ns):
    return -delay_ns * 1e-9 * ulc.SUBCARRIER_SPACING * (1 << 18)


def slope_error(partition, delay_ns):
    return abs(((partition.slope - true_slope(delay_ns)) + (1 << 17)) % (1 << 18) - (1 << 17))


def test_delay_10ns_flat_after_two_dmrs():
    gains = [0.8 * cmath.exp(0.7j), 0.6 * cmath.exp(-2.0j)]
    partition, stripped = run_ru(273, 10.0, 1.1, gains, slots=2)
    assert partition.counters["estimates"] == 4
    assert partition.counters["estimates_skipped"] == 0

    # Pilots of the third DMRS symbol are turned by the estimate of the second
    print(f"delay 10 ns: slope {partition.slope}, true {true_slope(10.0):.1f}")
    for antenna, phases in enumerate(pilot_phases(stripped[2])):
        spread = max(abs(wrap_degrees(p - phases[len(phases) // 2])) for p in phases)
        print(f"delay 10 ns: antenna {antenna} spread {spread:.2f} degrees")
        assert spread < 4.0

    # The common phase goes too, so the pilot sum over both antennas lands near zero
    total = sum(complex(hr, hi) for antenna in stripped[2] for hr, hi in antenna)
    print(f"delay 10 ns: phase of pilot sum {math.degrees(cmath.phase(total)):.2f} degrees")
    assert abs(math.degrees(cmath.phase(total))) < 2.0


def test_cdm_ports_stronger_second_port():
    # Port 1 of the group, stronger than port 0, on both antennas
    gains = [[1.0, 1.2], [0.5j, -0.6]]
    partition, _ = run_ru(24, 5.0, 0.3, gains, slots=1, cover_ports=2)
    first = partition.estimate_log[0]
    print(f"cdm ports: d {first['d']}, slope {partition.slope}, true {true_slope(5.0):.1f}")
    assert abs(first["d"] - true_slope(5.0)) <= 2
    assert slope_error(partition, 5.0) <= 2


def test_delay_15ns_settles_by_second_dmrs():
    gains = [cmath.exp(-0.4j), 0.9 * cmath.exp(2.5j)]
    partition, stripped = run_ru(273, 15.0, -2.0, gains, slots=2)
    first, second = partition.estimate_log[:2]
    error = abs(((second["slope"] - true_slope(15.0)) + (1 << 17)) % (1 << 18) - (1 << 17))
    print(f"delay 15 ns: d {first['d']} then {second['d']}, slope error after second "
          f"{error:.1f}")
    assert abs(first["d"] - true_slope(15.0)) <= 3
    assert abs(second["d"]) <= 3
    assert error <= 2

    # Pilots after the second estimate
    for phases in pilot_phases(stripped[2]):
        spread = max(abs(wrap_degrees(p - phases[len(phases) // 2])) for p in phases)
        print(f"delay 15 ns: spread after the second estimate {spread:.2f} degrees")
        assert spread < 4.0


def test_delay_15ns_flat_from_first_dmrs():
    # Whole-band pilots would cancel here, so the phase must come from the middle PRBs
    gains = [cmath.exp(-0.4j), 0.9 * cmath.exp(2.5j)]
    partition, stripped = run_ru(273, 15.0, -2.0, gains, slots=1)
    assert partition.counters["estimates"] == 2

    # Pilots of the second DMRS symbol are turned by the first estimate after reset
    for antenna, phases in enumerate(pilot_phases(stripped[1])):
        spread = max(abs(wrap_degrees(p - phases[len(phases) // 2])) for p in phases)
        print(f"delay 15 ns: antenna {antenna} spread after the first estimate "
              f"{spread:.2f} degrees")
        assert spread < 6.0
    total = sum(complex(hr, hi) for antenna in stripped[1] for hr, hi in antenna)
    print(f"delay 15 ns: phase of pilot sum after the first estimate "
          f"{math.degrees(cmath.phase(total)):.2f} degrees")
    assert abs(math.degrees(cmath.phase(total))) < 2.0


@pytest.mark.parametrize("width, first, prbs", [(1, 0, 1), (5, 0, 5), (6, 0, 6), (7, 0, 6),
                                                (24, 9, 6), (273, 133, 6)])
def test_phase_prbs(width, first, prbs):
    assert ulc.phase_prbs_of(width) == (first, prbs)


def test_errored_frame_skips_estimate():
    width = 12
    mask = 1 << 2
    partition = ulc.PartitionModel(width, dmrs_mask=mask, nid=NID)
    streams = [ulc.dmrs_pilots(width, 0, 2, NID, 0, 0)]
    samples = ulc.ru_samples(width, 10.0, 0.5, [1.0, 1.0], streams)
    frames = ulc.ru_symbol_frames(samples, 0, 0, 0, 2)
    for n, frame in enumerate(frames):
        partition.message(frame, frame_ok=n != 1)
    partition.message(ulc.ru_symbol_frames(samples, 0, 0, 0, 3)[0])
    assert partition.counters["estimates_skipped"] == 1
    assert partition.counters["estimates"] == 0
    assert (partition.phi, partition.slope) == (0, 0)


# Weights and combining

def test_weight_block_round_trip():
    width = 13
    groups = ulc.weight_groups(width)
    rng = random.Random(5)
    weights = [[[[complex(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                  for _ in range(2)] for _ in range(2)] for _ in range(groups)] for _ in range(8)]
    beats = ulc.build_weight_block(301, weights, width)
    assert len(beats) == 1 + 8 * groups
    assert beats[0][0] == 301 % 256
    assert [last for _, last in beats].count(True) == 1 and beats[-1][1]
    slot, parsed = ulc.parse_weight_block(beats, width)
    assert slot == 45
    assert parsed[7][2][1][0] == (int(weights[7][2][1][0].real), int(weights[7][2][1][0].imag))
    first = beats[1][0]
    assert first & 0xFFFF == int(weights[0][0][0][0].real) & 0xFFFF
    assert (first >> 112) & 0xFFFF == int(weights[0][0][1][1].imag) & 0xFFFF


def test_combine_small_case():
    width = 12
    model = ulc.UlcModel(width, enabled_mask=0b101, out_shift=2,
                         partition_config=dict(est_enable=False))
    values = {0: [(20000, -300), (-5000, 7000)], 2: [(100, 200), (-32768, 32767)]}
    for partition, antenna_values in values.items():
        starts = (0, 8) if partition == 0 else (0,)
        for start in starts:
            for antenna in range(2):
                exponent, pairs = ulc.bfp_compress([antenna_values[antenna]] * 12)
                count = min(8, width - start)
                frame = ulc.build_uplane_frame(antenna, 0, 0, 0, 0, start, pairs * count,
                                               [exponent] * count)
                model.frame(partition, frame)
    groups = ulc.weight_groups(width)
    weights = [[[[complex(16384, -8192), complex(-32768, 0)], [complex(0, 32767), complex(1, 1)]]
                for _ in range(groups)] for _ in range(8)]
    beats = model.output({0: weights})
    assert len(beats) == 96
    assert not any(tuser for _, _, tuser in beats) and not any(last for _, last, _ in beats)

    # Recompute beat 0 by hand
    def sample(partition, antenna):
        return model.partitions[partition].written[antenna][0]

    expected = []
    for layer in range(2):
        total_re = total_im = 0
        for partition in (0, 2):
            product = sum(weights[partition][0][layer][a] * complex(*sample(partition, a))
                          for a in range(2))
            total_re += max(-131072, min(131071, (int(product.real) + 16384) >> 15))
            total_im += max(-131072, min(131071, (int(product.imag) + 16384) >> 15))
        expected += [max(-32768, min(32767, (t + 2) >> 2)) for t in (total_re, total_im)]
    assert list(ulc.decode_output(beats[0][0])) == expected

    # A timed-out partition drops out and flags the beats
    flagged = model.output({0: weights}, timed_out={2: set(range(96, 200))})
    assert len(flagged) == 144
    assert not any(tuser for _, _, tuser in flagged[:96])
    assert all(tuser for _, _, tuser in flagged[96:])
    assert flagged[143][1]

    # Missing weights, or a block tagged with another slot, flag every beat
    assert all(tuser for _, _, tuser in model.output({}, count=10))
    tagged = model.output({0: ulc.build_weight_block(2, weights, width)}, count=10)
    assert all(tuser for _, _, tuser in tagged)
    assert model.output({0: ulc.build_weight_block(0, weights, width)}) == beats

    # A configuration reset clears the enable mask, so no beat follows, not even of zeros
    model.config_reset()
    assert model.output({0: weights}) == []
    assert (model.enabled_mask, model.out_shift) == (0, 3)

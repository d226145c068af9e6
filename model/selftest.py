# Nakara-CIR model self-test

import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nakara_model as model  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def wrap24(value):
    return ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def sat16(value):
    return max(-32768, min(32767, value))


def sign(value):
    return 1 if value >= 0 else -1


def formula_tables():
    cosine = []
    sine = []
    for a in range(64):
        for values, function in ((cosine, math.cos), (sine, math.sin)):
            exact = 127 * function(2 * math.pi * a / 64)
            expect(abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6, f"table entry {a} is a tie")
            values.append(round(exact))
    return cosine, sine


COS, SIN = formula_tables()


def rotate_scalar(xi, xq, phase):
    angle = (phase % (1 << 24)) >> 18
    yi = xi * COS[angle] + xq * SIN[angle]
    yq = xq * COS[angle] - xi * SIN[angle]
    return (yi + 16) // 32, (yq + 16) // 32


def random_code(rng, weights=(0.3, 0.2, 0.5)):
    return [int(v) for v in rng.choice([-1, 0, 1], size=127, p=weights)]


def fake_fold(taps_i, taps_q):
    return model.FoldResult(taps_i=np.asarray(taps_i, dtype=np.int64),
                            taps_q=np.asarray(taps_q, dtype=np.int64),
                            symbols_folded=1, frequency=0, completing_beats=[0])


def preamble(code, symbols, frequency, offset=0, amplitude=6.0):
    # build chip pulses under a carrier
    count = 8 * ((offset + 1016 * symbols) // 8 + 1)
    n = np.arange(count)
    position = (n - offset) % 1016
    chips = np.where(position % 8 == 0, np.asarray(code)[(position // 8) % 127], 0)
    angle = 2 * np.pi * frequency * n / 2 ** 24
    xi = np.clip(np.round(amplitude * chips * np.cos(angle)), -8, 7)
    xq = np.clip(np.round(amplitude * chips * np.sin(angle)), -8, 7)
    return np.stack([xi, xq], axis=-1).astype(np.int64).reshape(-1, 8, 2)


def reference_fold(beats, offset, kp_shift, ki_shift, symbols):
    # Walk the fold word by word with plain integers.
    first = offset - 1016 if offset >= 1016 else offset
    stream = [(int(i), int(q)) for i, q in np.asarray(beats).reshape(-1, 2)]
    taps = [(0, 0)] * 1016
    phase = 0
    frequency = 0
    integrator = 0
    output = 0
    error = 0
    updates = {}
    for k in range(127 * symbols):
        frequency = updates.get(k, frequency)
        s, w = divmod(k, 127)
        for lane in range(8):
            xi, xq = stream[first + 8 * k + lane]
            ri, rq = rotate_scalar(xi, xq, phase + lane * frequency)
            n = 8 * w + lane
            if s == 0:
                taps[n] = (ri, rq)
            else:
                stored_i, stored_q = taps[n]
                error += sign(stored_i) * rq - sign(stored_q) * ri
                taps[n] = (sat16(stored_i + ri), sat16(stored_q + rq))
        phase = (phase + 8 * frequency) % (1 << 24)
        if w == 126 and s >= 1:
            integrator = wrap24(integrator + (error >> ki_shift))
            output = wrap24(integrator + (error >> kp_shift))
            updates[127 * (s + 1) + 32] = output
            error = 0
    return [t[0] for t in taps], [t[1] for t in taps], output


@check
def tables_match_formula():
    expect(list(model.cos_table()) == COS, "cosine table differs from round(127 cos)")
    expect(list(model.sin_table()) == SIN, "sine table differs from round(127 sin)")
    expect(COS[0] == 127 and SIN[16] == 127 and COS[8] == 90 and SIN[48] == -127, "table anchors")


@check
def rotator_range_all_inputs():
    rng = np.random.default_rng(2)
    values = np.arange(-8, 8)
    xi, xq, angle = np.meshgrid(values, values, np.arange(64), indexing="ij")
    xi, xq, angle = xi.ravel(), xq.ravel(), angle.ravel()

    # set unused phase bits to show that only bits 23..18 count
    low = rng.integers(0, 1 << 18, size=angle.size)
    phase = angle << 18 | low
    yi, yq = model.rotate(xi, xq, phase)
    expect(yi.min() == -45 and yi.max() == 45, f"I range {yi.min()}..{yi.max()}")
    expect(yq.min() == -45 and yq.max() == 45, f"Q range {yq.min()}..{yq.max()}")

    # compare against the scalar formula
    for i in range(angle.size):
        expected = rotate_scalar(int(xi[i]), int(xq[i]), int(phase[i]))
        expect((int(yi[i]), int(yq[i])) == expected, f"rotate({xi[i]}, {xq[i]}, {phase[i]:#x})")


@check
def rounding_half_up():
    # Feed one code element so that each result equals its tap before rounding.
    code = [1] + [0] * 126
    cases = {0: [(-3, -3), (20000, 20000)],
             1: [(1, 1), (-1, 0), (-3, -1), (3, 2)],
             2: [(2, 1), (-2, 0), (6, 2), (-6, -1), (5, 1), (-5, -1), (-7, -2), (7, 2), (1, 0), (-1, 0)]}
    for shift, pairs in cases.items():
        taps = np.zeros(1016, dtype=np.int64)
        taps[:len(pairs)] = [tap for tap, _ in pairs]
        res_i, _ = model.correlate(fake_fold(taps, taps), model.Config(code=code, result_shift=shift))
        for lag, (tap, result) in enumerate(pairs):
            expect(int(res_i[lag]) == result, f"shift {shift}: {tap} gave {res_i[lag]}, expected {result}")


@check
def correlator_direct_sum():
    rng = np.random.default_rng(3)
    taps_i = rng.integers(-32768, 32768, size=1016)
    taps_q = rng.integers(-2000, 2000, size=1016)
    code = random_code(rng)
    for shift in (0, 3, 7):
        cfg = model.Config(code=code, result_shift=shift)
        res_i, res_q = model.correlate(fake_fold(taps_i, taps_q), cfg)
        for k in (0, 1, 7, 8, 9, 500, 1007, 1008, 1015):
            for taps, results in ((taps_i, res_i), (taps_q, res_q)):
                total = 0
                for j in range(127):
                    total += code[j] * int(taps[(k + 8 * j) % 1016])
                expect(abs(total) < 1 << 22, "23-bit accumulator bound")
                half = (1 << shift) // 2
                expected = sat16((total + half) // (1 << shift))
                expect(int(results[k]) == expected, f"lag {k} shift {shift}: {results[k]} != {expected}")


@check
def result_saturation():
    ones = [1] * 127
    full = np.full(1016, 32767)
    low = np.full(1016, -32768)
    res_i, res_q = model.correlate(fake_fold(full, low), model.Config(code=ones))
    expect(np.all(res_i == 32767) and np.all(res_q == -32768), "saturation at shift 0")
    expect(model.peak(res_i, res_q) == (0, 65535, 32767, -32768), "peak at full scale")

    res_i, res_q = model.correlate(fake_fold(low, low), model.Config(code=ones))
    best = model.peak(res_i, res_q)
    expect(best == (0, 65536, -32768, -32768), f"peak magnitude 65536, got {best}")
    status = model.status_word(peak=best)
    expect(status >> 32 & 0x1FFFF == 65536, "17-bit magnitude field")

    # shift 7 keeps the full-scale sums inside 16 bits
    res_i, res_q = model.correlate(fake_fold(full, low), model.Config(code=ones, result_shift=7))
    expect(int(res_i[0]) == (127 * 32767 + 64) // 128, f"shift 7 of full scale gave {res_i[0]}")
    expect(int(res_q[0]) == (-127 * 32768 + 64) // 128, f"shift 7 of negative full scale gave {res_q[0]}")


@check
def peak_tie_rule():
    res_i = np.zeros(1016, dtype=np.int64)
    res_q = np.zeros(1016, dtype=np.int64)
    res_i[900], res_q[900] = -7, 0
    res_i[5], res_q[5] = 3, -4
    res_i[1015], res_q[1015] = 0, 7
    expect(model.peak(res_i, res_q) == (5, 7, 3, -4), "lowest lag must win a tie")

    res_i[1015] = 1
    expect(model.peak(res_i, res_q) == (1015, 8, 1, 7), "largest magnitude must win")


@check
def bank_map():
    # check an aligned word against eight distinct banks
    for w in range(127):
        banks = {model.tap_location(8 * w + lane)[0] for lane in range(8)}
        expect(len(banks) == 8, f"aligned word {w} reuses a bank")
        banks = {model.lag_location(8 * w + lane)[0] for lane in range(8)}
        expect(len(banks) == 8, f"lag word {w} reuses a bank")

    # check a chip group, which collides only across the wrap past word 126
    for n in range(1016):
        banks = {model.tap_location((n + 8 * j) % 1016)[0] for j in range(8)}
        wraps = n + 56 >= 1016
        expect(len(banks) == (7 if wraps else 8), f"chip group from tap {n}: {len(banks)} banks")

    # check the image against the map, tap by tap
    rng = np.random.default_rng(4)
    taps_i = rng.integers(-32768, 32768, size=1016)
    taps_q = rng.integers(-32768, 32768, size=1016)
    res_i = rng.integers(-32768, 32768, size=1016)
    res_q = rng.integers(-32768, 32768, size=1016)
    image = model.memory_image(fake_fold(taps_i, taps_q), res_i, res_q)
    expect(image.shape == (8, 256) and image.dtype == np.uint32, "image shape")
    for n in range(1016):
        w, lane = divmod(n, 8)
        bank = (lane + w) % 8
        expect(int(image[bank, w]) == (int(taps_q[n]) & 0xFFFF) << 16 | (int(taps_i[n]) & 0xFFFF),
               f"tap {n}")
        expect(int(image[bank, 128 + w]) == (int(res_q[n]) & 0xFFFF) << 16 | (int(res_i[n]) & 0xFFFF),
               f"lag {n}")
    expect(not image[:, 127].any() and not image[:, 255].any(), "words 127 and 255 must stay 0")


@check
def chain_round_trip():
    rng = np.random.default_rng(5)
    for _ in range(20):
        cfg = model.Config(code=random_code(rng), length=int(rng.integers(0, 1024)),
                           kp_shift=int(rng.integers(0, 16)), ki_shift=int(rng.integers(0, 16)),
                           result_shift=int(rng.integers(0, 8)))
        chain = model.ring_chain(cfg)
        expect(0 <= chain < 1 << 275, "chain width")
        expect(model.config_from_chain(chain) == cfg, "chain round trip")

    # shift bits in as the ring does and compare
    cfg = model.Config(code=[-1, 1, 0] + [0] * 123 + [1], length=512, kp_shift=3, ki_shift=12, result_shift=5)
    chain = model.ring_chain(cfg)
    register = [0] * 275
    for bit in range(275):
        register = register[1:] + [chain >> bit & 1]
    expect(sum(b << i for i, b in enumerate(register)) == chain, "shift order")
    expect(chain & 0x3F == 0b000111, "code elements 0..2")
    expect(chain >> 252 & 3 == 1, "code element 126")
    expect(chain >> 254 & 0x3FF == 512 and chain >> 264 & 0xF == 3, "length and kp fields")
    expect(chain >> 268 & 0xF == 12 and chain >> 272 == 5, "ki and result shift fields")
    expect(model.config_from_chain(0b10).code[0] == 0, "negative flag without nonzero")
    expect(model.ring_chain(model.RESET_CONFIG) == 16 << 254, "reset configuration chain")


@check
def port_words():
    res_i = np.arange(1016) - 508
    res_q = -np.arange(1016)
    word = model.result_word(res_i, res_q, 3)
    for lane in range(8):
        lag = 24 + lane
        expect(word >> (32 * lane) & 0xFFFF == (lag - 508) & 0xFFFF, f"lane {lane} I")
        expect(word >> (32 * lane + 16) & 0xFFFF == -lag & 0xFFFF, f"lane {lane} Q")

    status = model.status_word(peak=(1015, 65536, -1, -32768), symbols_folded=512, frequency=-1,
                               config_valid=1, dropped=1, load_refused=1, done=1)
    expected = (1015 | 65536 << 32 | 0xFFFF << 64 | 0x8000 << 80 | 512 << 96 | 0xFFFFFF << 128
                | 0xF << 160)
    expect(status == expected, f"status word {status:#x}")
    expect(model.status_word() == 0, "empty status word")

    # pack a beat, I in the low nibble and lane 0 lowest
    beat = np.zeros((8, 2), dtype=np.int64)
    beat[0] = (-1, 2)
    beat[3] = (5, -3)
    beat[7] = (-8, 7)
    expect(model.tdata(beat) == 0x78 << 56 | 0xD5 << 24 | 0x2F, f"tdata {model.tdata(beat):#x}")


@check
def loop_filter_wrap():
    cases = [((2 ** 23 - 10, 100, 0, 0), (-2 ** 23 + 90, -2 ** 23 + 190)),
             ((-2 ** 23 + 90, -200, 0, 0), (2 ** 23 - 110, 2 ** 23 - 310)),
             ((0, -5, 1, 2), (-2, -5)),
             ((7, 91440, 15, 15), (9, 11)),
             ((0, -91440, 15, 15), (-3, -6))]
    for arguments, expected in cases:
        got = model.loop_filter(*arguments)
        expect(got == expected, f"loop_filter{arguments} gave {got}, expected {expected}")


@check
def fold_against_scalar_walk():
    rng = np.random.default_rng(6)
    code = random_code(rng, (0.5, 0.0, 0.5))
    beats = preamble(code, 6, 2500, offset=3)
    beats = np.clip(beats + rng.integers(-1, 2, size=beats.shape), -8, 7)
    offset = 1019
    symbols = 5
    found = model.completing_beat(offset, 127 * symbols - 1)
    cfg = model.Config(code=code, length=100, kp_shift=0, ki_shift=1)
    fold = model.fold_frame(beats, offset, cfg, found)
    taps_i, taps_q, frequency = reference_fold(beats, offset, 0, 1, symbols)
    expect(fold.symbols_folded == symbols, f"folded {fold.symbols_folded}")
    expect(list(fold.taps_i) == taps_i and list(fold.taps_q) == taps_q, "taps differ from the walk")
    expect(fold.frequency == frequency, f"frequency {fold.frequency} != {frequency}")
    expect(frequency != 0, "loop never moved")


@check
def stop_rule_hand_case():
    rng = np.random.default_rng(8)
    beats = rng.integers(-8, 8, size=(2100, 8, 2))
    cfg = model.Config(code=[1] * 127, length=3, kp_shift=2, ki_shift=4)

    # take offset 1021 as 5, so symbol s completes on beat 127 s + 127
    fold = model.fold_frame(beats, 1021, cfg, 254)
    expect(fold.completing_beats == [127, 254], f"completing beats {fold.completing_beats}")
    fold = model.fold_frame(beats, 1021, cfg, 255)
    expect(fold.completing_beats == [127, 254, 381], f"completing beats {fold.completing_beats}")
    expect(model.fold_frame(beats, 1021, cfg, 0).symbols_folded == 1, "found before symbol 0 ends")
    expect(model.fold_frame(beats, 1021, cfg, 127).symbols_folded == 1, "found on symbol 0's last beat")
    expect(model.fold_frame(beats, 1021, cfg, 128).symbols_folded == 2, "found one beat late")
    expect(model.fold_frame(beats, 0, cfg, 126).symbols_folded == 1, "offset 0 ends on beat 126")
    expect(model.fold_frame(beats, 0, cfg, 127).symbols_folded == 2, "offset 0, one beat late")

    # check the taps of two symbols at phase 0
    fold = model.fold_frame(beats, 1021, cfg, 254)
    stream = beats.reshape(-1, 2)
    first = (127 * stream[5:1021] + 16) >> 5
    second = (127 * stream[1021:2037] + 16) >> 5
    expect(np.array_equal(fold.taps_i, first[:, 0] + second[:, 0]), "I taps of two symbols")
    expect(np.array_equal(fold.taps_q, first[:, 1] + second[:, 1]), "Q taps of two symbols")
    error = int(np.sum(np.where(first[:, 0] >= 0, 1, -1) * second[:, 1]
                       - np.where(first[:, 1] >= 0, 1, -1) * second[:, 0]))
    integrator = error >> 4
    expect(fold.frequency == wrap24(integrator + (error >> 2)), "frequency after symbol 1")

    # check that the upper offsets fold like 0..7
    same = model.fold_frame(beats, 5, cfg, 254)
    expect(np.array_equal(same.taps_i, fold.taps_i) and same.completing_beats == [127, 254], "offset 1021")

    # check the length clamp and running out of beats
    short = beats[:16 * 127 + 1]
    expect(model.fold_frame(short, 1021, cfg, None).symbols_folded == 16, "length 3 clamps to 16")
    try:
        model.fold_frame(beats[:381], 1021, cfg, 255)
    except ValueError:
        pass
    else:
        raise AssertionError("missing beat 381 must raise ValueError")


@check
def loop_pulls_in_offset():
    rng = np.random.default_rng(7)
    code = [int(v) for v in rng.choice([-1, 1], size=127)]
    for offset_frequency in (300, -500):
        beats = preamble(code, 64, offset_frequency)
        locked = model.fold_frame(beats, 0, model.Config(code=code, length=64, kp_shift=3, ki_shift=7), None)
        free = model.fold_frame(beats, 0, model.Config(code=code, length=64, kp_shift=15, ki_shift=15), None)
        locked_peak = np.hypot(locked.taps_i, locked.taps_q).max()
        free_peak = np.hypot(free.taps_i, free.taps_q).max()
        print(f"    offset {offset_frequency}: frequency {locked.frequency}, "
              f"peak tap {locked_peak:.0f} with loop, {free_peak:.0f} without")
        miss = abs(locked.frequency - offset_frequency)
        expect(miss <= abs(offset_frequency) // 20, f"frequency missed by {miss}")
        expect(locked_peak > 1300 and free_peak < 1000, "fold not coherent")


@check
def full_length_frame():
    rng = np.random.default_rng(9)
    beats = rng.integers(-8, 8, size=(512 * 127 + 1, 8, 2))
    cfg = model.Config(code=random_code(rng), length=1023, kp_shift=6, ki_shift=10, result_shift=4)
    # Time the model's own work: wall time also counts whatever else the machine runs
    begin = time.process_time()
    result = model.frame(beats, 1023, cfg, None)
    elapsed = time.process_time() - begin
    print(f"    512 symbols and a sweep in {elapsed:.2f} s of CPU time")
    expect(result["symbols_folded"] == 512, "length 1023 clamps to 512")
    expect(result["fold"].completing_beats[-1] == 512 * 127, "last completing beat")
    expect(len(result["words"]) == 127 and result["memory"].shape == (8, 256), "frame outputs")
    expect(elapsed < 3.0, "frame too slow")


def main():
    if "--break" in sys.argv[1:] or os.environ.get("NAKARA_MODEL_BREAK"):
        print("perturbing cosine entry 5 on purpose")
        model._COS[5] += 1

    passed = 0
    failed = 0
    begin = time.perf_counter()
    for function in CHECKS:
        name = function.__name__.replace("_", " ")
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"pass {name}", flush=True)
    print(f"    {time.perf_counter() - begin:.1f} s in total")
    print(f"model selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# Nakara-CIR reference model

import math
from dataclasses import dataclass, field

import numpy as np

TAPS = 1016
WORDS = 127
LANES = 8
CODE_LENGTH = 127
CHAIN_BITS = 275
PHASE_MASK = (1 << 24) - 1

# Frequency updates reach the NCO at this word of the following symbol.
UPDATE_WORD = 32


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate16(value):
    return np.clip(value, -32768, 32767)


def clamp_length(length):
    return min(max(int(length), 16), 512)


def offset_modulo(offset):
    offset = int(offset)
    if not 0 <= offset <= 1023:
        raise ValueError(f"sfd_offset {offset} outside 0..1023")
    return offset - TAPS if offset >= TAPS else offset


# Configuration and ring chain

@dataclass
class Config:
    code: list[int] = field(default_factory=lambda: [0] * CODE_LENGTH)
    length: int = 16
    kp_shift: int = 0
    ki_shift: int = 0
    result_shift: int = 0


RESET_CONFIG = Config()

CODE_LSB = 0
LENGTH_LSB = 254
KP_LSB = 264
KI_LSB = 268
SHIFT_LSB = 272


def ring_chain(cfg: Config) -> int:
    if len(cfg.code) != CODE_LENGTH:
        raise ValueError("code must have 127 elements")
    chain = 0
    for j, value in enumerate(cfg.code):
        if value not in (-1, 0, 1):
            raise ValueError(f"code element {j} is {value}")
        nonzero = int(value != 0)
        negative = int(value < 0)
        chain |= (nonzero | negative << 1) << (CODE_LSB + 2 * j)
    chain |= (cfg.length & 0x3FF) << LENGTH_LSB
    chain |= (cfg.kp_shift & 0xF) << KP_LSB
    chain |= (cfg.ki_shift & 0xF) << KI_LSB
    chain |= (cfg.result_shift & 0x7) << SHIFT_LSB
    return chain


def config_from_chain(chain: int) -> Config:
    if not 0 <= chain < 1 << CHAIN_BITS:
        raise ValueError("chain value wider than 275 bits")
    code = []
    for j in range(CODE_LENGTH):
        pair = chain >> (CODE_LSB + 2 * j) & 3
        if pair & 1:
            code.append(-1 if pair & 2 else 1)
        else:
            code.append(0)
    return Config(code=code,
                  length=chain >> LENGTH_LSB & 0x3FF,
                  kp_shift=chain >> KP_LSB & 0xF,
                  ki_shift=chain >> KI_LSB & 0xF,
                  result_shift=chain >> SHIFT_LSB & 0x7)


# Sine and cosine tables

def _table(function):
    return np.array([math.floor(127 * function(2 * math.pi * a / 64) + 0.5) for a in range(64)],
                    dtype=np.int64)


_COS = _table(math.cos)
_SIN = _table(math.sin)


def cos_table() -> np.ndarray:
    return _COS.copy()


def sin_table() -> np.ndarray:
    return _SIN.copy()


# Rotator

def rotate(xi, xq, phase):
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    angle = (np.asarray(phase, dtype=np.int64) & PHASE_MASK) >> 18
    cosine = _COS[angle]
    sine = _SIN[angle]
    yi = xi * cosine + xq * sine
    yq = xq * cosine - xi * sine
    return (yi + 16) >> 5, (yq + 16) >> 5


# Fold and frequency loop

@dataclass
class FoldResult:
    taps_i: np.ndarray
    taps_q: np.ndarray
    symbols_folded: int
    frequency: int
    completing_beats: list[int]


def loop_filter(integrator, error, kp_shift, ki_shift):
    integrator = wrap(integrator + (error >> ki_shift), 24)
    return integrator, wrap(integrator + (error >> kp_shift), 24)


def completing_beat(offset, word):
    return (offset_modulo(offset) + 8 * word + 7) // 8


def _word_phases(start, freq_early, freq_late):
    word = np.arange(WORDS, dtype=np.int64)
    early = np.minimum(word, UPDATE_WORD)
    late = np.maximum(word - UPDATE_WORD, 0)
    base = start + 8 * freq_early * early + 8 * freq_late * late
    lane_freq = np.where(word < UPDATE_WORD, freq_early, freq_late)
    lane = np.arange(LANES, dtype=np.int64)
    phases = (base[:, None] + lane[None, :] * lane_freq[:, None]) & PHASE_MASK
    end = (start + 8 * (UPDATE_WORD * freq_early + (WORDS - UPDATE_WORD) * freq_late)) & PHASE_MASK
    return phases.reshape(TAPS), end


def fold_frame(beats: np.ndarray, offset: int, cfg: Config, found_beat: int | None) -> FoldResult:
    beats = np.asarray(beats, dtype=np.int64)
    if beats.ndim != 3 or beats.shape[1:] != (LANES, 2):
        raise ValueError(f"beats must have shape (B, 8, 2), not {beats.shape}")
    if beats.size and (beats.min() < -8 or beats.max() > 7):
        raise ValueError("beat samples must be 4-bit signed values")

    # align stream to tap 0
    first = offset_modulo(offset)
    stream = beats.reshape(-1, 2)[first:]
    symbols = clamp_length(cfg.length)

    taps_i = np.zeros(TAPS, dtype=np.int64)
    taps_q = np.zeros(TAPS, dtype=np.int64)
    phase = 0
    freq_active = 0
    freq_pending = None
    integrator = 0
    frequency = 0
    completing = []

    for s in range(symbols):
        last_beat = completing_beat(offset, WORDS * s + WORDS - 1)
        if last_beat >= beats.shape[0]:
            raise ValueError(f"beats end before symbol {s} completes (needs beat {last_beat})")
        completing.append(last_beat)

        # derotate symbol
        freq_late = freq_active if freq_pending is None else freq_pending
        phases, phase = _word_phases(phase, freq_active, freq_late)
        samples = stream[TAPS * s:TAPS * (s + 1)]
        xi, xq = rotate(samples[:, 0], samples[:, 1], phases)
        freq_active = freq_late
        freq_pending = None

        # accumulate taps
        if s == 0:
            taps_i = xi
            taps_q = xq
        else:
            sign_i = np.where(taps_i >= 0, 1, -1)
            sign_q = np.where(taps_q >= 0, 1, -1)
            error = int(np.sum(sign_i * xq - sign_q * xi))
            taps_i = saturate16(taps_i + xi)
            taps_q = saturate16(taps_q + xq)

            # update PI filter
            integrator, frequency = loop_filter(integrator, error, cfg.kp_shift, cfg.ki_shift)
            freq_pending = frequency

        if found_beat is not None and last_beat >= found_beat:
            break

    return FoldResult(taps_i=taps_i, taps_q=taps_q, symbols_folded=len(completing),
                      frequency=frequency, completing_beats=completing)


# Correlator

_CORRELATOR_INDEX = (np.arange(TAPS)[:, None] + 8 * np.arange(CODE_LENGTH)[None, :]) % TAPS


def correlate(fold: FoldResult, cfg: Config) -> tuple[np.ndarray, np.ndarray]:
    code = np.asarray(cfg.code, dtype=np.int64)
    shift = cfg.result_shift & 7
    half = (1 << shift) >> 1
    results = []
    for taps in (fold.taps_i, fold.taps_q):
        # Wrap to the 23-bit accumulator width. It never acts, because |C| stays below 127 x 32768.
        lags = wrap(np.asarray(taps, dtype=np.int64)[_CORRELATOR_INDEX] @ code, 23)
        results.append(saturate16((lags + half) >> shift))
    return results[0], results[1]


def peak(res_i, res_q) -> tuple[int, int, int, int]:
    magnitude = np.abs(np.asarray(res_i, dtype=np.int64)) + np.abs(np.asarray(res_q, dtype=np.int64))

    # argmax returns the first maximum, which is the lowest lag
    lag = int(np.argmax(magnitude))
    return lag, int(magnitude[lag]), int(res_i[lag]), int(res_q[lag])


# Result port words

def result_word(res_i, res_q, q: int) -> int:
    if not 0 <= q < WORDS:
        raise ValueError(f"lag word {q} outside 0..126")
    word = 0
    for i in range(LANES):
        lag = 8 * q + i
        word |= (int(res_i[lag]) & 0xFFFF | (int(res_q[lag]) & 0xFFFF) << 16) << (32 * i)
    return word


def status_word(*, peak=(0, 0, 0, 0), symbols_folded=0, frequency=0, config_valid=0,
                dropped=0, load_refused=0, done=0) -> int:
    lag, magnitude, peak_i, peak_q = peak
    word = lag & 0x3FF
    word |= (magnitude & 0x1FFFF) << 32
    word |= (peak_i & 0xFFFF) << 64
    word |= (peak_q & 0xFFFF) << 80
    word |= (symbols_folded & 0x3FF) << 96
    word |= (frequency & PHASE_MASK) << 128
    word |= (config_valid & 1) << 160
    word |= (dropped & 1) << 161
    word |= (load_refused & 1) << 162
    word |= (done & 1) << 163
    return word


# SRAM image

def tap_location(n):
    word, lane = np.divmod(n, 8)
    return (lane + word) % 8, word


def lag_location(k):
    bank, word = tap_location(k)
    return bank, 128 + word


def memory_image(fold: FoldResult, res_i=None, res_q=None) -> np.ndarray:
    image = np.zeros((8, 256), dtype=np.uint32)
    index = np.arange(TAPS)

    # place folded taps
    packed = (np.asarray(fold.taps_i) & 0xFFFF) | (np.asarray(fold.taps_q) & 0xFFFF) << 16
    image[tap_location(index)] = packed.astype(np.uint32)

    # place results
    if res_i is not None:
        packed = (np.asarray(res_i) & 0xFFFF) | (np.asarray(res_q) & 0xFFFF) << 16
        image[lag_location(index)] = packed.astype(np.uint32)
    return image


# Whole frame

def frame(beats: np.ndarray, offset: int, cfg: Config, found_beat: int | None) -> dict:
    fold = fold_frame(beats, offset, cfg, found_beat)
    res_i, res_q = correlate(fold, cfg)
    best = peak(res_i, res_q)
    return {
        "fold": fold,
        "res_i": res_i,
        "res_q": res_q,
        "peak": best,
        "words": [result_word(res_i, res_q, q) for q in range(WORDS)],
        "symbols_folded": fold.symbols_folded,
        "frequency": fold.frequency,
        "status_fields": {"peak": best, "symbols_folded": fold.symbols_folded,
                          "frequency": fold.frequency},
        "memory": memory_image(fold, res_i, res_q),
    }


# Stream packing

def tdata(beat) -> int:
    beat = np.asarray(beat, dtype=np.int64)
    value = 0
    for lane in range(LANES):
        value |= (int(beat[lane, 0]) & 0xF | (int(beat[lane, 1]) & 0xF) << 4) << (8 * lane)
    return value

#!/usr/bin/env python3
# Micrometer-ULRX reference model

import argparse
import math
import random
import sys

import numpy as np

FFT_SIZE = 2048
STAGES = 11
CARRIERS = 8
HISTORY_WORDS = 512
SAMPLE_BITS = 20
WORD_BITS = 17
SEGMENT_SIZE = 64
SEGMENT_BITS = 14
BAND_LOW = -636
BAND_HIGH = 635
RB_COUNT = 106
RB_SIZE = 12
PEAK_LIMIT = 16383
EXPONENT_MIN = -1
EXPONENT_MAX = 14
CP_FIRST = 176
CP_OTHER = 144
DIGIT_ORDER = (0, 2, 1, 3)

TAG_INDEX0 = 0
TAG_INDEX1 = 11
TAG_VALID0 = 22
TAG_VALID1 = 23
TAG_CARRIER = 24
TAG_SYMBOL = 27
TAG_GROUP = 31
TAG_FINAL = 33
TAG_ACK = 34


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def subcarrier(bin_index):
    return bin_index if bin_index < FFT_SIZE // 2 else bin_index - FFT_SIZE


# Tables

def quantized_cosine(m, period):
    return math.floor(32767 * math.cos(2 * math.pi * m / period) + 0.5)


def quantized_sine(m, period):
    return math.floor(32767 * math.sin(2 * math.pi * m / period) + 0.5)


TWIDDLE_COS = np.array([quantized_cosine(m, FFT_SIZE) for m in range(FFT_SIZE)], dtype=np.int64)
TWIDDLE_SIN = np.array([quantized_sine(m, FFT_SIZE) for m in range(FFT_SIZE)], dtype=np.int64)
ROTATION_COS = np.array([quantized_cosine(r, 1024) for r in range(1024)], dtype=np.int64)
ROTATION_SIN = np.array([quantized_sine(r, 1024) for r in range(1024)], dtype=np.int64)
POSITION_BIN = np.array([bit_reverse(p) for p in range(FFT_SIZE)], dtype=np.int64)


# Ingress beats

def pack_sample_beat(carrier, samples, first=False, symbol=0):
    """Return (tdata, tuser, tlast) for two (I, Q) samples, sample 0 first."""
    tdata = 0
    for j, (i_part, q_part) in enumerate(samples):
        tdata |= (i_part & 0xFFFF) << (32 * j)
        tdata |= (q_part & 0xFFFF) << (32 * j + 16)
    tuser = (carrier & 7) | (int(first) << 3) | ((symbol & 15) << 4)
    return tdata, tuser, 0


def unpack_sample_beat(tdata, tuser):
    samples = []
    for j in range(2):
        samples.append((signed(tdata >> (32 * j), 16), signed(tdata >> (32 * j + 16), 16)))
    carrier = tuser & 7
    first = bool(tuser >> 3 & 1)
    symbol = tuser >> 4 & 15
    is_config = bool(tuser >> 8 & 1)
    return carrier, first, symbol, is_config, samples


def beat_bus(tdata, tuser, tlast):
    return (tlast << 73) | (tuser << 64) | tdata


# History

def word_of_sample(sample):
    return (sample % (1 << SAMPLE_BITS)) >> 3


def bank_of_word(carrier, word):
    return 2 * carrier + (word & 1)


def row_of_word(word):
    return (word >> 1) & 255


def pack_word(samples):
    word = 0
    for j, (i_part, q_part) in enumerate(samples):
        word |= ((q_part & 0xFFFF) << 16 | (i_part & 0xFFFF)) << (32 * j)
    return word


def unpack_word(word):
    return [(signed(word >> (32 * j), 16), signed(word >> (32 * j + 16), 16)) for j in range(8)]


def peak_of(samples):
    return max((max(abs(i_part), abs(q_part)) for i_part, q_part in samples), default=0)


def block_exponent(peak):
    for exponent in range(EXPONENT_MAX, EXPONENT_MIN, -1):
        if peak << exponent <= PEAK_LIMIT:
            return exponent
    return EXPONENT_MIN


class History:
    """Sample counters, word packing, banks and segment exponents of the writer."""

    def __init__(self, carriers=CARRIERS):
        self.carriers = carriers
        self.counter = [0] * carriers
        self.partial = [[] for _ in range(carriers)]
        self.segment_peak = [0] * carriers
        self.segment_exponents = [dict() for _ in range(carriers)]
        self.banks = [[0] * 256 for _ in range(2 * carriers)]
        self.writes = []

    def set_counter(self, carrier, value):
        self.counter[carrier] = value % (1 << SAMPLE_BITS)
        self.partial[carrier] = []
        self.segment_peak[carrier] = 0

    def ingress_restart(self):
        """After an ingress reset every counter moves up to a segment boundary and partial words are lost."""
        for carrier in range(self.carriers):
            self.counter[carrier] = -(-self.counter[carrier] // SEGMENT_SIZE) * SEGMENT_SIZE % (1 << SAMPLE_BITS)
            self.partial[carrier] = []
            self.segment_peak[carrier] = 0

    def push(self, carrier, sample):
        count = self.counter[carrier]
        self.partial[carrier].append(sample)
        self.segment_peak[carrier] = max(self.segment_peak[carrier], peak_of([sample]))
        if count % 8 == 7:
            word = count >> 3
            samples = self.partial[carrier][-8:]
            if len(samples) == 8:
                self.banks[bank_of_word(carrier, word)][row_of_word(word)] = pack_word(samples)
                self.writes.append((carrier, word))
            self.partial[carrier] = []
        if count % SEGMENT_SIZE == SEGMENT_SIZE - 1:
            segment = count >> 6
            self.segment_exponents[carrier][segment] = block_exponent(self.segment_peak[carrier])
            self.segment_peak[carrier] = 0
        self.counter[carrier] = (count + 1) % (1 << SAMPLE_BITS)

    def push_beat(self, tdata, tuser):
        carrier, _, _, is_config, samples = unpack_sample_beat(tdata, tuser)
        if is_config:
            raise ValueError("configuration beat given to the history")
        for sample in samples:
            self.push(carrier, sample)

    def read_word(self, carrier, word):
        return self.banks[bank_of_word(carrier, word)][row_of_word(word)]

    def window_exponent(self, carrier, start):
        first = start >> 6
        last = ((start + FFT_SIZE - 1) % (1 << SAMPLE_BITS)) >> 6
        segments = []
        segment = first
        while True:
            segments.append(segment)
            if segment == last:
                break
            segment = (segment + 1) % (1 << SEGMENT_BITS)
        return min(self.segment_exponents[carrier][m] for m in segments)


def window_start(symbol_sample, symbol, offset):
    cyclic_prefix = CP_FIRST if symbol == 0 else CP_OTHER
    return (symbol_sample + cyclic_prefix + offset) % (1 << SAMPLE_BITS)


def window_words(start):
    first = start >> 3
    count = ((start % 8) + FFT_SIZE + 7) // 8
    return [(first + n) % (1 << WORD_BITS) for n in range(count)]


def read_window(read_word, start):
    """Funnel the window's 2,048 samples out of its words, as arrays of I and Q."""
    samples = []
    for word in window_words(start):
        samples.extend(unpack_word(read_word(word)))
    samples = samples[start % 8:start % 8 + FFT_SIZE]
    data = np.array(samples, dtype=np.int64)
    return data[:, 0].copy(), data[:, 1].copy()


# FFT

class RangeError(Exception):
    pass


def check_range(real, imag, where):
    for part in (real, imag):
        if part.max() > 32767 or part.min() < -32768:
            raise RangeError("value outside 16 bits after " + where)


def scale_input(real, imag, exponent):
    if exponent >= 0:
        real = real << exponent
        imag = imag << exponent
    else:
        real = rnd(real, 1)
        imag = rnd(imag, 1)
    check_range(real, imag, "input scaling")
    return real, imag


def butterfly(ur, ui, vr, vi):
    return rnd(ur + vr, 1), rnd(ui + vi, 1), rnd(ur - vr, 1), rnd(ui - vi, 1)


def twiddle_multiply(zr, zi, index):
    wr = TWIDDLE_COS[index]
    ws = TWIDDLE_SIN[index]
    return rnd(zr * wr + zi * ws, 15), rnd(zi * wr - zr * ws, 15)


def twiddle_indices(size):
    quarter = size // 4
    n = np.arange(quarter, dtype=np.int64)
    return [n * DIGIT_ORDER[q] * (FFT_SIZE // size) for q in range(4)]


def fft_fixed(real, imag, trace=None):
    """Radix-2^2 DIF transform of the numeric scheme. Position p holds bin bitrev11(p)."""
    xr = real.astype(np.int64).copy()
    xi = imag.astype(np.int64).copy()
    stage = 0
    for pair in range(1, 6):
        size = FFT_SIZE // 4 ** (pair - 1)
        half = size // 2
        quarter = size // 4
        xr = xr.reshape(-1, size)
        xi = xi.reshape(-1, size)

        # butterfly the two halves
        ar, ai, br, bi = butterfly(xr[:, :half], xi[:, :half], xr[:, half:], xi[:, half:])
        xr = np.concatenate([ar, br], axis=1)
        xi = np.concatenate([ai, bi], axis=1)
        stage += 1
        check_range(xr, xi, "stage %d" % stage)
        if trace is not None:
            trace.append((xr.reshape(-1).copy(), xi.reshape(-1).copy()))

        # rotate the upper quarter of the second half by -j, then butterfly quarters
        for offset in (0, half):
            ur = xr[:, offset:offset + quarter]
            ui = xi[:, offset:offset + quarter]
            vr = xr[:, offset + quarter:offset + half]
            vi = xi[:, offset + quarter:offset + half]
            if offset == half:
                vr, vi = vi, -vr
            ar, ai, br, bi = butterfly(ur, ui, vr, vi)
            xr[:, offset:offset + quarter] = ar
            xi[:, offset:offset + quarter] = ai
            xr[:, offset + quarter:offset + half] = br
            xi[:, offset + quarter:offset + half] = bi
        stage += 1
        check_range(xr, xi, "stage %d" % stage)

        # multiply by the twiddle factors
        for q, index in enumerate(twiddle_indices(size)):
            if DIGIT_ORDER[q] == 0:
                continue
            columns = slice(q * quarter + 1, (q + 1) * quarter)
            zr, zi = twiddle_multiply(xr[:, columns], xi[:, columns], index[1:])
            xr[:, columns] = zr
            xi[:, columns] = zi
        check_range(xr, xi, "twiddle %d" % pair)
        if trace is not None:
            trace.append((xr.reshape(-1).copy(), xi.reshape(-1).copy()))
        xr = xr.reshape(-1)
        xi = xi.reshape(-1)

    # last stage on neighbours
    ar, ai, br, bi = butterfly(xr[0::2], xi[0::2], xr[1::2], xi[1::2])
    xr = np.empty_like(xr)
    xi = np.empty_like(xi)
    xr[0::2], xr[1::2] = ar, br
    xi[0::2], xi[1::2] = ai, bi
    check_range(xr, xi, "stage 11")
    return xr, xi


def fft_float(values):
    """The same flow graph in double precision with exact twiddles, for the self-test."""
    x = values.astype(np.complex128).copy()
    for pair in range(1, 6):
        size = FFT_SIZE // 4 ** (pair - 1)
        half = size // 2
        quarter = size // 4
        x = x.reshape(-1, size)
        a = (x[:, :half] + x[:, half:]) / 2
        b = (x[:, :half] - x[:, half:]) / 2
        x = np.concatenate([a, b], axis=1)
        for offset in (0, half):
            u = x[:, offset:offset + quarter].copy()
            v = x[:, offset + quarter:offset + half].copy()
            if offset == half:
                v = -1j * v
            x[:, offset:offset + quarter] = (u + v) / 2
            x[:, offset + quarter:offset + half] = (u - v) / 2
        for q, index in enumerate(twiddle_indices(size)):
            x[:, q * quarter:(q + 1) * quarter] *= np.exp(-2j * np.pi * index / FFT_SIZE)
        x = x.reshape(-1)
    a = (x[0::2] + x[1::2]) / 2
    b = (x[0::2] - x[1::2]) / 2
    x[0::2], x[1::2] = a, b
    return x


# Selector, rotator and output scale

def kept(bin_index, mask):
    k = subcarrier(bin_index)
    if k < BAND_LOW or k > BAND_HIGH:
        return False
    return bool(mask >> ((k - BAND_LOW) // RB_SIZE) & 1)


def rotate(xr, xi, step, bin_index):
    phase = (step * subcarrier(bin_index)) % 65536
    index = phase >> 6
    c = int(ROTATION_COS[index])
    s = int(ROTATION_SIN[index])
    return rnd(xr * c + xi * s, 15), rnd(xi * c - xr * s, 15)


def output_scale(value, exponent):
    if exponent <= 11:
        return value << (11 - exponent)
    return rnd(value, exponent - 11)


# Egress beats

def bin_tag(carrier, symbol, group, bins, final):
    tag = (carrier & 7) << TAG_CARRIER | (symbol & 15) << TAG_SYMBOL | (group & 3) << TAG_GROUP
    tag |= int(final) << TAG_FINAL
    for slot, (bin_index, _, _) in enumerate(bins):
        tag |= bin_index << (TAG_INDEX0 if slot == 0 else TAG_INDEX1)
        tag |= 1 << (TAG_VALID0 if slot == 0 else TAG_VALID1)
    return tag


def bin_data(bins):
    data = 0
    for slot, (_, i_part, q_part) in enumerate(bins):
        data |= ((q_part & 0xFFFFFFFF) << 32 | (i_part & 0xFFFFFFFF)) << (64 * slot)
    return data


def decode_tag(tag):
    return {
        "index0": tag >> TAG_INDEX0 & 0x7FF,
        "index1": tag >> TAG_INDEX1 & 0x7FF,
        "valid0": tag >> TAG_VALID0 & 1,
        "valid1": tag >> TAG_VALID1 & 1,
        "carrier": tag >> TAG_CARRIER & 7,
        "symbol": tag >> TAG_SYMBOL & 15,
        "group": tag >> TAG_GROUP & 3,
        "final": tag >> TAG_FINAL & 1,
        "ack": tag >> TAG_ACK & 1,
    }


class Window:
    """One window as issued to a lane."""

    def __init__(self, carrier, group, symbol, start, exponent, mask, step):
        self.carrier = carrier
        self.group = group
        self.symbol = symbol
        self.start = start % (1 << SAMPLE_BITS)
        self.exponent = exponent
        self.mask = mask
        self.step = step

    @property
    def exponent_field(self):
        return self.exponent + 1


def lane_output(window, real, imag):
    """Run one window's samples through the lane. Returns the FFT positions and the beats."""
    xr, xi = scale_input(real, imag, window.exponent)
    fr, fi = fft_fixed(xr, xi)
    beats = []
    gathered = []
    for position in range(FFT_SIZE):
        bin_index = int(POSITION_BIN[position])
        if kept(bin_index, window.mask):
            yr, yi = rotate(int(fr[position]), int(fi[position]), window.step, bin_index)
            gathered.append((bin_index, output_scale(yr, window.exponent), output_scale(yi, window.exponent)))
        final = position == FFT_SIZE - 1
        if len(gathered) == 2 or final:
            tag = bin_tag(window.carrier, window.symbol, window.group, gathered, final)
            beats.append((position, tag, bin_data(gathered)))
            gathered = []
    return (fr, fi), beats


def sent_bins(beats):
    """Bins of a beat list as {bin index: complex value}."""
    bins = {}
    for _, tag, data in beats:
        fields = decode_tag(tag)
        for slot in range(2):
            if fields["valid%d" % slot]:
                index = fields["index%d" % slot]
                i_part = signed(data >> (64 * slot), 32)
                q_part = signed(data >> (64 * slot + 32), 32)
                bins[index] = complex(i_part, q_part)
    return bins


# Test case generators

def mask_of_groups(groups, group):
    return sum(1 << r for r in range(RB_COUNT) if groups[r] == group)


def random_mask(rng, density=0.5):
    mask = 0
    for r in range(RB_COUNT):
        if rng.random() < density:
            mask |= 1 << r
    return mask if mask else 1 << rng.randrange(RB_COUNT)


def random_samples(rng, count, amplitude=32768):
    real = np.array([rng.randrange(-amplitude, amplitude) for _ in range(count)], dtype=np.int64)
    imag = np.array([rng.randrange(-amplitude, amplitude) for _ in range(count)], dtype=np.int64)
    return real, imag


def level_samples(rng, count, level_db):
    amplitude = max(1, int(round(32768 * 10 ** (level_db / 20))))
    return random_samples(rng, count, amplitude)


def tone_samples(count, bin_frequency, amplitude, phase=0.0):
    real = []
    imag = []
    for n in range(count):
        angle = 2 * math.pi * bin_frequency * n / FFT_SIZE + phase
        real.append(min(32767, max(-32768, math.floor(amplitude * math.cos(angle) + 0.5))))
        imag.append(min(32767, max(-32768, math.floor(amplitude * math.sin(angle) + 0.5))))
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


def corner_tone_samples(count, bin_frequency):
    real = []
    imag = []
    for n in range(count):
        angle = 2 * math.pi * bin_frequency * n / FFT_SIZE
        real.append(32767 if math.cos(angle) >= 0 else -32768)
        imag.append(32767 if math.sin(angle) >= 0 else -32768)
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


# Quantization figures

def dft_reference(real, imag):
    return np.fft.fft(real.astype(np.float64) + 1j * imag.astype(np.float64))


def band_bins():
    return [b for b in range(FFT_SIZE) if BAND_LOW <= subcarrier(b) <= BAND_HIGH]


def window_errors(real, imag, exponent, step):
    """Signal and error energy over the used band, before and after the rotator."""
    reference = dft_reference(real, imag)
    xr, xi = scale_input(real, imag, exponent)
    fr, fi = fft_fixed(xr, xi)
    bins = np.array(band_bins())
    positions = np.array([bit_reverse(b) for b in bins])
    k = np.array([subcarrier(b) for b in bins])
    ideal = reference[bins]
    plain = np.array([complex(output_scale(int(fr[p]), exponent), output_scale(int(fi[p]), exponent))
                      for p in positions])
    rotated = []
    for p, b in zip(positions, bins):
        yr, yi = rotate(int(fr[p]), int(fi[p]), step, int(b))
        rotated.append(complex(output_scale(yr, exponent), output_scale(yi, exponent)))
    rotated = np.array(rotated)
    ideal_rotated = ideal * np.exp(-2j * np.pi * step * k / 65536)
    signal = np.sum(np.abs(ideal) ** 2)
    return signal, np.sum(np.abs(plain - ideal) ** 2), np.sum(np.abs(rotated - ideal_rotated) ** 2)


def sqnr_figure(kind, windows, seed):
    rng = random.Random(seed)
    totals = np.zeros(3)
    exponents = set()
    for _ in range(windows):
        if kind == "full":
            real, imag = random_samples(rng, FFT_SIZE)
        elif kind == "m20":
            real, imag = level_samples(rng, FFT_SIZE, -20)
        elif kind == "m40":
            real, imag = level_samples(rng, FFT_SIZE, -40)
        elif kind == "tone":
            frequency = rng.randrange(BAND_LOW, BAND_HIGH + 1)
            real, imag = tone_samples(FFT_SIZE, frequency, 16383, rng.uniform(0, 2 * math.pi))
        else:
            raise ValueError(kind)
        exponent = block_exponent(max(int(np.abs(real).max()), int(np.abs(imag).max())))
        exponents.add(exponent)
        step = rng.randrange(65536)
        totals += window_errors(real, imag, exponent, step)
    before = 10 * np.log10(totals[0] / totals[1])
    after = 10 * np.log10(totals[0] / totals[2])
    return before, after, sorted(exponents)


# Self-test

def error_bound(values):
    """Worst-case error modulus of the fixed-point flow graph, in units of its last stage."""
    largest = max(np.abs(values[0]).max(), np.abs(values[1]).max()) * math.sqrt(2) + 16
    coefficient = (1 + math.sqrt(2) / 2) / 32768
    bound = 0.0
    for stage in range(1, STAGES + 1):
        bound += math.sqrt(2) / 2
        if stage % 2 == 0 and stage < STAGES:
            bound += largest * coefficient + math.sqrt(2) / 2
    return bound


def selftest_inputs(rng):
    yield "full-scale random", random_samples(rng, FFT_SIZE)
    yield "-20 dB random", level_samples(rng, FFT_SIZE, -20)
    yield "-40 dB random", level_samples(rng, FFT_SIZE, -40)
    yield "tone k=+123", tone_samples(FFT_SIZE, 123, 16383)
    yield "tone k=-400.5", tone_samples(FFT_SIZE, -400.5, 16000)
    yield "impulse", (np.eye(1, FFT_SIZE, 0, dtype=np.int64)[0] * 16383, np.zeros(FFT_SIZE, dtype=np.int64))
    yield "all -32768", (np.full(FFT_SIZE, -32768, dtype=np.int64), np.full(FFT_SIZE, -32768, dtype=np.int64))
    yield "corner tone k=77", corner_tone_samples(FFT_SIZE, 77)
    yield "alternating", (np.tile([32767, -32768], FFT_SIZE // 2).astype(np.int64),
                          np.tile([-32768, 32767], FFT_SIZE // 2).astype(np.int64))


def selftest():
    failures = 0
    rng = random.Random(2048)

    def report(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += 0 if ok else 1

    # check the tables
    report(TWIDDLE_COS[0] == 32767 and TWIDDLE_SIN[0] == 0 and TWIDDLE_COS[512] == 0 and TWIDDLE_SIN[512] == 32767,
           "twiddle table corners W(0) = 32767, W(512) = -j 32767")
    report(ROTATION_COS[256] == 0 and ROTATION_SIN[256] == 32767 and ROTATION_COS[512] == -32767,
           "rotation table corners")

    # check the flow graph and its bin order in double precision
    values = np.array([complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(FFT_SIZE)])
    graph = fft_float(values)
    reference = np.fft.fft(values) / FFT_SIZE
    deviation = np.abs(graph - reference[POSITION_BIN]).max()
    report(deviation < 1e-12, "flow graph equals DFT / 2048 at position bitrev11(bin), deviation %.2e" % deviation)

    # check the exponent rule
    cases = {0: 14, 1: 13, 16383: 0, 16384: -1, 8191: 1, 8192: 0, 32768: -1, 2: 12, 3: 12, 4: 11}
    wrong = [p for p, e in cases.items() if block_exponent(p) != e]
    report(not wrong, "block exponent rule on peaks %s" % sorted(cases))

    # check ingress beats and history mapping
    history = History()
    history.set_counter(5, (1 << SAMPLE_BITS) - 2048)
    stream_r, stream_i = random_samples(rng, 4096)
    for n in range(0, 4096, 2):
        tdata, tuser, _ = pack_sample_beat(5, [(int(stream_r[n]), int(stream_i[n])),
                                               (int(stream_r[n + 1]), int(stream_i[n + 1]))], n == 0, 3)
        history.push_beat(tdata, tuser)
    start = (1 << SAMPLE_BITS) - 1021
    real, imag = read_window(lambda w: history.read_word(5, w), start)
    lead = 2048 - 1021
    ok = np.array_equal(real, stream_r[lead:lead + FFT_SIZE]) and np.array_equal(imag, stream_i[lead:lead + FFT_SIZE])
    report(ok, "ingress beats, history words and funnel across the counter wrap")
    peak = max(int(np.abs(real).max()), int(np.abs(imag).max()))
    report(history.window_exponent(5, start) == block_exponent(peak), "segment exponents give the window exponent")

    # check the counter move after an ingress reset
    history = History()
    history.set_counter(1, 100)
    history.set_counter(2, 128)
    history.set_counter(3, (1 << SAMPLE_BITS) - 1)
    history.push(1, (5, 5))
    history.ingress_restart()
    report(history.counter[1:4] == [128, 128, 0] and history.partial[1] == [],
           "ingress reset moves the counters to a segment boundary")

    # compare the fixed-point FFT with the DFT
    print("%-20s %4s %9s %9s %9s %8s" % ("input", "e", "max err", "rms err", "bound", "SQNR dB"))
    for name, (real, imag) in selftest_inputs(rng):
        peak = max(int(np.abs(real).max()), int(np.abs(imag).max()))
        exponent = block_exponent(peak)
        try:
            xr, xi = scale_input(real, imag, exponent)
            fr, fi = fft_fixed(xr, xi)
        except RangeError as error:
            report(False, "%s: %s" % (name, error))
            continue
        reference = np.fft.fft(xr + 1j * xi)[POSITION_BIN] / FFT_SIZE
        error = (fr + 1j * fi) - reference
        worst = np.abs(error).max()
        rms = math.sqrt(np.mean(np.abs(error) ** 2))
        bound = error_bound((xr, xi))
        noise = np.sum(np.abs(error) ** 2)
        sqnr = 10 * np.log10(np.sum(np.abs(reference) ** 2) / noise) if noise else math.inf
        print("%-20s %4d %9.3f %9.3f %9.3f %8.2f" % (name, exponent, worst, rms, bound, sqnr))
        report(worst <= bound, "%s within the quantization bound" % name)

    # check beat packing rules
    window = Window(2, 1, 4, 100, 0, (1 << RB_COUNT) - 1, 0)
    _, beats = lane_output(window, *tone_samples(FFT_SIZE, 5, 1000))
    finals = [b for b in beats if decode_tag(b[1])["final"]]
    count = sum(decode_tag(t)["valid0"] + decode_tag(t)["valid1"] for _, t, _ in beats)
    report(len(finals) == 1 and beats[-1][0] == FFT_SIZE - 1 and count == 1272,
           "full mask sends 1,272 bins and one final beat at position 2,047")

    print("selftest %s, %d failed" % ("passed" if failures == 0 else "failed", failures))
    return failures == 0


# Case files

def read_case(path):
    """Window, words and beats of a lane case file."""
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line.replace("_", ""), 16))
    header = values[0]
    beat_count = header >> 52 & 0xFFF
    window = Window(header >> 24 & 7, header >> 28 & 3, header >> 32 & 15, header & 0xFFFFF,
                    (header >> 20 & 15) - 1, header >> 128 & ((1 << RB_COUNT) - 1), header >> 36 & 0xFFFF)
    first = window.start >> 3
    words = {(first + n) % (1 << WORD_BITS): value for n, value in enumerate(values[1:-beat_count])}
    beats = [(v >> 164 & 0xFFF, v >> 128 & ((1 << 35) - 1), v & ((1 << 128) - 1)) for v in values[-beat_count:]]
    return window, words, beats


def check_case(path, trace_path=None):
    window, words, beats = read_case(path)
    real, imag = read_window(lambda w: words[w], window.start)
    trace = []
    xr, xi = scale_input(real, imag, window.exponent)
    trace.append(fft_fixed(xr, xi, trace))
    _, expected = lane_output(window, real, imag)
    same = expected == beats
    print("%s: %d beats, %s the model" % (path, len(beats), "equal to" if same else "DIFFERENT from"))
    if trace_path:
        names = ["input"] + ["stage %d" % (n + 1) if n % 2 == 0 else "stage %d tw" % (n + 1)
                             for n in range(len(trace))]
        with open(trace_path, "w") as handle:
            handle.write("# index " + " ".join("%-13s" % name for name in names) + "\n")
            columns = [(xr, xi)] + trace
            for index in range(FFT_SIZE):
                handle.write("%5d " % index + " ".join("%6d,%6d" % (int(r[index]), int(i[index]))
                                                      for r, i in columns) + "\n")
        print("stage values (input in time order, later columns in array order) written to %s" % trace_path)
    return same


def quantization(windows, seed, kinds):
    print("%-6s %8s %7s %12s %12s" % ("input", "windows", "seed", "before dB", "after dB"))
    for kind in kinds:
        before, after, exponents = sqnr_figure(kind, windows, seed)
        print("%-6s %8d %7d %12.2f %12.2f   exponents %s" % (kind, windows, seed, before, after, exponents))


def main():
    parser = argparse.ArgumentParser(description="Micrometer-ULRX reference model")
    parser.add_argument("--selftest", action="store_true", help="check the FFT against a double-precision DFT")
    parser.add_argument("--sqnr", nargs="+", choices=["full", "m20", "m40", "tone"],
                        help="SQNR of the band bins before and after the rotator")
    parser.add_argument("--windows", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", nargs="+", metavar="FILE", help="recompute lane case files and compare")
    parser.add_argument("--trace", metavar="FILE", help="with one --case, write its stage values")
    arguments = parser.parse_args()
    ok = True
    if arguments.selftest:
        ok = selftest()
    if arguments.sqnr:
        quantization(arguments.windows, arguments.seed, arguments.sqnr)
    for path in arguments.case or []:
        ok = check_case(path, arguments.trace) and ok
    if not arguments.selftest and not arguments.sqnr and not arguments.case:
        parser.print_help()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

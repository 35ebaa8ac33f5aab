#!/usr/bin/env python3
# Writes the fft_lane case files (lane_cases.hex, lane_case_NN.hex) in this folder

import argparse
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ulrx_model as model  # noqa: E402

SCRIPT = "tests/cases/make_lane_cases.py"
HISTORY_SAMPLES = 8 * model.HISTORY_WORDS
WORD_LINES = 257


def carrier_stream(rng, kind):
    """Samples for a carrier's whole history of 4,096 samples."""
    if kind == "full":
        return model.random_samples(rng, HISTORY_SAMPLES)
    if kind == "m20":
        return model.level_samples(rng, HISTORY_SAMPLES, -20)
    if kind == "m40":
        return model.level_samples(rng, HISTORY_SAMPLES, -40)
    if kind == "tone":
        return model.tone_samples(HISTORY_SAMPLES, 200, 16383, 0.3)
    if kind == "zero":
        return np.zeros(HISTORY_SAMPLES, dtype=np.int64), np.zeros(HISTORY_SAMPLES, dtype=np.int64)
    if kind == "unit":
        return model.random_samples(rng, HISTORY_SAMPLES, 1)
    if kind == "three":
        real, imag = model.random_samples(rng, HISTORY_SAMPLES, 4)
        return np.maximum(real, -3), np.maximum(imag, -3)
    if kind == "corner":
        return model.corner_tone_samples(HISTORY_SAMPLES, -311)
    raise ValueError(kind)


# Carrier streams: carrier, kind, first sample of the history
STREAMS = [
    (0, "full", 0x10000),
    (1, "m20", 0x23400),
    (2, "m40", 0x00000),
    (3, "tone", 0x7F000),
    (4, "zero", 0x40000),
    (5, "unit", 0x51200),
    (6, "three", 0xA0000),
    (7, "corner", (1 << model.SAMPLE_BITS) - 1600 - 64),
]


def edge_mask(rng):
    """Random mask without RB 52 (k = -12 to -1), so the final beat carries no bin."""
    return model.random_mask(rng) & ~(1 << 52) or 1


def final_mask(rng):
    """Random mask with RB 52, so position 2,047 completes the final beat's pair."""
    return model.random_mask(rng) | 1 << 52


def case_list(rng):
    """Name, carrier, group, symbol, first sample of the symbol in the history, group offset,
    exponent override, mask, step, note."""
    full_mask = (1 << model.RB_COUNT) - 1
    return [
        ("full_scale", 0, 0, 0, 536, 0, None, model.random_mask(rng), rng.randrange(65536),
         "full-scale random, exponent -1"),
        ("minus20", 1, 1, 1, 800, 89, None, model.random_mask(rng), rng.randrange(65536),
         "-20 dB random"),
        ("minus40", 2, 2, 2, 300, 62, None, model.random_mask(rng, 0.2), rng.randrange(65536),
         "-40 dB random, sparse mask"),
        ("tone", 3, 3, 13, 1500, -33, None, full_mask, 0,
         "tone at k = +200, all RBs, step 0, final beat with two bins"),
        ("exponent14_zero", 4, 0, 5, 1000, -4, None, model.random_mask(rng), rng.randrange(65536),
         "all samples zero, exponent 14"),
        ("exponent14_unit", 5, 1, 6, 700, 57, 14, model.random_mask(rng), rng.randrange(65536),
         "samples -1 to 1 with exponent 14, one above the release rule, every value still in 16 bits"),
        ("exponent12", 6, 2, 7, 1300, 26, None, final_mask(rng), rng.randrange(65536),
         "samples -3 to 3, exponent 12, final beat with two bins"),
        ("counter_wrap", 7, 3, 8, 400, 39, None, model.random_mask(rng), rng.randrange(65536),
         "corner tone with -32768 across the sample counter wrap"),
        ("same_carrier", 0, 1, 0, 536, -45, None, edge_mask(rng), rng.randrange(65536),
         "second group of the first window's symbol, empty final beat"),
        ("band_edges", 2, 3, 3, 1600, 14, None, 1 | 1 << 105, 65535,
         "RB 0 and RB 105 only, step 65535, empty final beat"),
        ("exponent13_unit", 5, 2, 9, 1800, 31, None, model.random_mask(rng, 0.8), rng.randrange(65536),
         "samples -1 to 1, exponent 13"),
        ("exponent11_low", 6, 0, 10, 80, -200, 11, model.random_mask(rng), rng.randrange(65536),
         "samples -3 to 3 with exponent 11, below the own peak's exponent as a neighbour segment can cause"),
    ]


def header_line(window, beats):
    value = window.start
    value |= window.exponent_field << 20
    value |= window.carrier << 24
    value |= window.group << 28
    value |= window.symbol << 32
    value |= window.step << 36
    value |= len(beats) << 52
    value |= window.mask << 128
    return "%064x" % value


def beat_line(position, tag, data):
    return "%03x_%09x_%032x" % (position, tag, data)


def build():
    """Text of every case file, by file name."""
    rng = random.Random(20480)
    histories = {}
    stream_start = {}
    for carrier, kind, first in STREAMS:
        history = model.History()
        history.set_counter(carrier, first)
        real, imag = carrier_stream(rng, kind)
        for n in range(0, HISTORY_SAMPLES, 2):
            pair = [(int(real[n]), int(imag[n])), (int(real[n + 1]), int(imag[n + 1]))]
            tdata, tuser, _ = model.pack_sample_beat(carrier, pair)
            history.push_beat(tdata, tuser)
        histories[carrier] = history
        stream_start[carrier] = first

    files = {}
    for number, (name, carrier, group, symbol, lead, offset, override, mask, step, note) in enumerate(case_list(rng)):
        history = histories[carrier]
        symbol_sample = (stream_start[carrier] + lead) % (1 << model.SAMPLE_BITS)
        start = model.window_start(symbol_sample, symbol, offset)
        exponent = history.window_exponent(carrier, start) if override is None else override
        window = model.Window(carrier, group, symbol, start, exponent, mask, step)
        real, imag = model.read_window(lambda w: history.read_word(carrier, w), start)
        _, beats = model.lane_output(window, real, imag)
        first_word = start >> 3
        words = [(first_word + n) % (1 << model.WORD_BITS) for n in range(WORD_LINES)]
        kept = sum(model.decode_tag(t)["valid0"] + model.decode_tag(t)["valid1"] for _, t, _ in beats)
        final_bins = model.decode_tag(beats[-1][1])["valid0"] + model.decode_tag(beats[-1][1])["valid1"]

        lines = ["// Generated by %s, do not edit" % SCRIPT]
        lines.append("// case %02d %s: %s" % (number, name, note))
        lines.append("// symbol %d starts at sample %d, group %d offset %d, window start %d (word %d, sample %d of it)"
                     % (symbol, symbol_sample, group, offset, start, first_word, start % 8))
        lines.append("// exponent %d, carrier %d, step %d, %d kept bins, %d beats, %d bins in the final beat"
                     % (exponent, carrier, step, kept, len(beats), final_bins))
        lines.append("// header: mask [233:128], beats [63:52], step [51:36], symbol [35:32], group [31:28], "
                     "carrier [27:24], exponent + 1 [23:20], start [19:0]")
        lines.append(header_line(window, beats))
        lines.append("// history words %d to %d (bank = 2 x carrier + word[0], row = word[8:1])"
                     % (words[0], words[-1]))
        for word in words:
            lines.append("%064x" % history.read_word(carrier, word))
        lines.append("// beats: FFT position, tag [34:0], data [127:0]")
        for position, tag, data in beats:
            lines.append(beat_line(position, tag, data))
        file_name = "lane_case_%02d.hex" % number
        files[file_name] = "\n".join(lines) + "\n"
        print("%s: %s, start %% 8 = %d, exponent %d, %d beats, final beat with %d bins"
              % (file_name, name, start % 8, exponent, len(beats), final_bins))

    index = ["// Generated by %s, do not edit" % SCRIPT, "// number of lane cases", "%x" % len(files)]
    files["lane_cases.hex"] = "\n".join(index) + "\n"
    return files


def main():
    parser = argparse.ArgumentParser(description="write the fft_lane case files")
    parser.add_argument("--output", default=HERE, help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()
    files = build()
    if arguments.check:
        changed = []
        for name, text in sorted(files.items()):
            path = os.path.join(arguments.output, name)
            if not os.path.exists(path) or open(path).read() != text:
                changed.append(name)
        extra = [name for name in os.listdir(arguments.output)
                 if name.startswith("lane_case") and name not in files]
        for name in changed:
            print("differs: %s" % name)
        for name in extra:
            print("not generated: %s" % name)
        print("case files %s" % ("unchanged" if not changed and not extra else "changed"))
        return 1 if changed or extra else 0
    os.makedirs(arguments.output, exist_ok=True)
    for name, text in sorted(files.items()):
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write(text)
    print("wrote %d files into %s" % (len(files), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())

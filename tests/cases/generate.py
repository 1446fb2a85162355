#!/usr/bin/env python3
# =============================================================================
# generate.py  Stream vectors for a few tiles from the reference model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gentian_model as model

DIRECTORY = os.path.dirname(os.path.abspath(__file__))

# Name, mode, erased columns, tile field, column order of the input
TILES = [
    ("encode", 0, (17, 18, 19), 0x11, "interleaved"),
    ("decode_0_1_11", 7, (0, 1, 11), 0x12, "interleaved"),
    ("decode_11_14_16", 7, (11, 14, 16), 0x13, "last_column_apart"),
    ("decode_2_17", 6, (2, 17), 0x14, "interleaved"),
    ("check_clean", 4, (), 0x15, "interleaved"),
]


def input_beats(columns, sent, tile, mode, order):
    """Beats of the sent columns, each column in row order."""
    streams = {c: [(i, b) for i in range(model.ROWS) for b in range(model.BEATS)] for c in sent}
    if order == "interleaved":
        sequence = [c for n in range(256) for c in sent]
    else:
        # Every column but the highest one beat by beat, then that column whole
        first = sent[:-1]
        sequence = [c for n in range(256) for c in first] + [sent[-1]] * 256
    beats = []
    position = {c: 0 for c in sent}
    for c in sequence:
        i, b = streams[c][position[c]]
        position[c] += 1
        tag = (tile << 8) | (mode << 5) | c
        beats.append((tag, columns[c][i][b]))
    return beats


def write_beats(path, beats):
    with open(path, "w") as handle:
        for tag, value in beats:
            handle.write(f"{tag:04x} {value:032x}\n")


def main():
    rng = random.Random(20)
    for name, mode, erased, tile, order in TILES:
        columns = model.full_columns(model.random_tile(rng))
        if mode == 0:
            sent = list(range(model.DATA_COLUMNS))
        else:
            sent = [c for c in range(model.COLUMNS) if c not in erased]
        expected = []
        returned = sorted(erased)
        for c in returned:
            tag = (tile << 8) | (mode << 5) | c
            expected += [(tag, columns[c][i][b])
                         for i in range(model.ROWS) for b in range(model.BEATS)]
        write_beats(os.path.join(DIRECTORY, f"{name}.in.hex"),
                    input_beats(columns, sent, tile, mode, order))
        write_beats(os.path.join(DIRECTORY, f"{name}.out.hex"), expected)
    return 0


if __name__ == "__main__":
    sys.exit(main())

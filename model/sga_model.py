#!/usr/bin/env python3
# =============================================================================
# sga_model.py
# Bit-exact reference model of the aggregation
# =============================================================================

import argparse
import sys

import numpy as np

STRIP_WIDTH = 96
WARM_UP = 16
NEW_COLUMNS = STRIP_WIDTH - WARM_UP
STRIP_STEP = 80
WEIGHT_BEATS = 5

DIRECTIONS = ("left", "upper_left", "up", "upper_right")
LEFT, UPPER_LEFT, UP, UPPER_RIGHT = range(4)


# =============================================================================
# Arithmetic
# =============================================================================

def truncated_product_rows(score, weight):
    """Truncated 8x8 product s*W/256 in units of 2^-4, formed row by row.

    Row j of the partial-product array is s * 2^j for weight bit W_j. The row's
    columns of 2^-4 and up are floor(s * 2^j / 16). Its bit in the 2^-5 column
    (bit 3-j of s, rows 0 to 3) is added into the 2^-4 column, which is the
    variable correction of "Truncated multipliers in DCT and IDCT accelerators",
    section 2.4.
    """
    score = np.asarray(score, dtype=np.int64)
    weight = np.asarray(weight, dtype=np.int64)
    total = np.zeros(np.broadcast(score, weight).shape, dtype=np.int64)
    for j in range(8):
        row = (score << j) >> 4
        if j <= 3:
            row = row + ((score >> (3 - j)) & 1)
        total += ((weight >> j) & 1) * row
    return total


OPERANDS = np.arange(256)
PRODUCT = truncated_product_rows(OPERANDS[:, None], OPERANDS[None, :]).astype(np.int32)


def truncated_product(score, weight):
    return PRODUCT[score, weight]


def round_saturate(total):
    return np.minimum(255, (total + 8) >> 4)


def update(score, weights, previous, previous_max):
    """One direction's new scores for a set of pixels.

    score and previous have disparities on the last axis. weights has w0..w4 on
    the last axis. A missing previous pixel is passed as zeros.
    """
    below = np.zeros_like(previous)
    above = np.zeros_like(previous)
    below[..., 1:] = previous[..., :-1]
    above[..., :-1] = previous[..., 1:]
    w = [weights[..., k:k + 1] for k in range(5)]

    total = (truncated_product(score, w[0])
             + truncated_product(below, w[1])
             + truncated_product(previous, w[2])
             + truncated_product(above, w[3])
             + truncated_product(previous_max[..., None], w[4]))
    return round_saturate(total)


# =============================================================================
# Strip geometry
# =============================================================================

def frame_column(strip, index):
    return STRIP_STEP * strip - WARM_UP + index


def processing_order(pairs, lines):
    """(strip, line, index) of every strip pixel in link order."""
    order = []
    for pair in range(pairs):
        for line in range(lines):
            for index in range(STRIP_WIDTH):
                order.append((2 * pair, line, index))
                order.append((2 * pair + 1, line, index))
    return order


def output_order(pairs, lines):
    return [p for p in processing_order(pairs, lines) if p[2] >= WARM_UP]


def left_missing(strips):
    """True where the left and upper-left previous pixel is missing, [strip, index]."""
    missing = np.zeros((strips, STRIP_WIDTH), dtype=bool)
    missing[:, 0] = True

    # Index 16 of strip 0 is frame column 0. The warm-up pixels of strip 0 lie
    # off the frame and must never feed it.
    missing[0, WARM_UP] = True
    return missing


# =============================================================================
# Frame aggregation
# =============================================================================

def as_bytes(values):
    values = np.asarray(values)
    if values.size and (values.min() < 0 or values.max() > 255):
        raise ValueError("scores and weights must be bytes")
    return values.astype(np.uint8)


def aggregate_strips(scores, weights):
    """Scores of the four directions for every strip pixel.

    scores is [strip, line, index, d] and weights [strip, line, index, r, k].
    The result is [r, strip, line, index, d].
    """
    # Every strip is computed side by side. Pairs share no state, so the
    # order in which the link sends them does not change the result.
    strips, lines, width, disparities = scores.shape
    scores = as_bytes(scores)
    weights = as_bytes(weights)
    result = np.zeros((4, strips, lines, width, disparities), dtype=np.uint8)
    cut = left_missing(strips)

    for line in range(lines):
        score = scores[:, line]
        weight = weights[:, line]

        # upper directions, whole line at once
        if line == 0:
            above = np.zeros((strips, width, disparities), dtype=np.uint8)
            previous_line = {UPPER_LEFT: above, UP: above, UPPER_RIGHT: above}
        else:
            above_left = np.zeros_like(score)
            above_left[:, 1:] = result[UPPER_LEFT, :, line - 1, :-1]
            above_left[cut] = 0
            above_right = np.zeros_like(score)
            above_right[:, :-1] = result[UPPER_RIGHT, :, line - 1, 1:]
            previous_line = {UPPER_LEFT: above_left,
                             UP: result[UP, :, line - 1],
                             UPPER_RIGHT: above_right}
        for r, previous in previous_line.items():
            result[r, :, line] = update(score, weight[:, :, r],
                                        previous, previous.max(axis=-1))

        # left direction, pixel by pixel
        previous = np.zeros((strips, disparities), dtype=np.uint8)
        for index in range(width):
            previous[cut[:, index]] = 0
            previous = update(score[:, index], weight[:, index, LEFT],
                              previous, previous.max(axis=-1))
            result[LEFT, :, line, index] = previous

    return result


def aggregate_output(scores, weights):
    """Maximum over directions for the new columns, [strip, line, index - 16, d]."""
    return aggregate_strips(scores, weights).max(axis=0)[:, :, WARM_UP:, :]


# =============================================================================
# Link formats
# =============================================================================

def pack_bytes(values, width):
    """Pack the last axis of a byte array into little-endian words of width bytes."""
    values = np.asarray(values, dtype=np.uint64).reshape(-1, width)
    shifts = (8 * np.arange(width)).astype(np.uint64)
    return (values << shifts).sum(axis=1, dtype=np.uint64)


def unpack_bytes(words, width):
    words = np.asarray(words, dtype=np.uint64)
    shifts = (8 * np.arange(width)).astype(np.uint64)
    return ((words[:, None] >> shifts) & np.uint64(0xFF)).astype(np.int64).reshape(-1)


def link_order(strip_array, pairs):
    """Reorder [strip, line, index, ...] into link order [pair, line, index, A/B, ...]."""
    strips, lines, width = strip_array.shape[:3]
    rest = strip_array.shape[3:]
    shaped = strip_array.reshape((pairs, 2, lines, width) + rest)
    return np.moveaxis(shaped, 1, 3)


def strip_order(link_array, pairs):
    shaped = np.moveaxis(link_array, 3, 1)
    return shaped.reshape((2 * pairs,) + shaped.shape[2:])


def cost_beats(scores, pairs):
    return pack_bytes(link_order(scores, pairs), 8)


def weight_beats(weights, pairs):
    return pack_bytes(link_order(weights, pairs), 4)


def disp_beats(output, pairs):
    return pack_bytes(link_order(output, pairs), 8)


def scores_from_beats(beats, pairs, lines, disparities):
    link = unpack_bytes(beats, 8).reshape(pairs, lines, STRIP_WIDTH, 2, disparities)
    return strip_order(link, pairs)


def weights_from_beats(beats, pairs, lines):
    link = unpack_bytes(beats, 4).reshape(pairs, lines, STRIP_WIDTH, 2, 4, 5)
    return strip_order(link, pairs)


def beat_counts(pairs, lines, near):
    groups = 4 if near else 8
    strip_pixels = pairs * lines * 2 * STRIP_WIDTH
    return {"cost_beats": strip_pixels * groups,
            "weight_beats": strip_pixels * WEIGHT_BEATS,
            "disp_beats": pairs * lines * 2 * NEW_COLUMNS * groups}


def run_frame(cost, weight, pairs, lines, near):
    """Expected output beats of one frame from its score and weight beats."""
    disparities = 32 if near else 64
    counts = beat_counts(pairs, lines, near)
    if len(cost) != counts["cost_beats"] or len(weight) != counts["weight_beats"]:
        raise ValueError(f"expected {counts['cost_beats']} score and "
                         f"{counts['weight_beats']} weight beats, got "
                         f"{len(cost)} and {len(weight)}")
    scores = scores_from_beats(cost, pairs, lines, disparities)
    weights = weights_from_beats(weight, pairs, lines)
    return disp_beats(aggregate_output(scores, weights), pairs)


# =============================================================================
# Hex files
# =============================================================================

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return np.array(words, dtype=np.uint64)


def write_hex(path, words, digits, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def read_cfg(path):
    config = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].split()
            if len(text) == 2:
                config[text[0]] = text[1]
    return config


# =============================================================================
# Command line
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Compute the expected output beats of one frame from its "
                    "score and weight beats (hex text, one beat per line, "
                    "// comments allowed).")
    parser.add_argument("--cfg", help="case file giving pairs, lines and near")
    parser.add_argument("--pairs", type=int, help="strip pairs, 1 to 8")
    parser.add_argument("--lines", type=int, help="lines per frame, 1 to 1024")
    parser.add_argument("--near", action="store_true", help="D = 32")
    parser.add_argument("--cost", required=True, help="64-bit score beats")
    parser.add_argument("--weight", required=True, help="32-bit weight beats")
    parser.add_argument("--out", help="output beats (default: standard output)")
    parser.add_argument("--check", help="expected output beats to compare with")
    args = parser.parse_args(argv)

    pairs, lines, near = args.pairs, args.lines, args.near
    if args.cfg:
        config = read_cfg(args.cfg)
        pairs = pairs or int(config["pairs"])
        lines = lines or int(config["lines"])
        near = near or config["near"] == "1"
    if not pairs or not lines:
        parser.error("give --cfg or both --pairs and --lines")

    output = run_frame(read_hex(args.cost), read_hex(args.weight), pairs, lines, near)

    if args.check:
        expected = read_hex(args.check)
        if len(expected) != len(output):
            print(f"FAIL: {len(expected)} expected beats, model gives {len(output)}")
            return 1
        wrong = np.flatnonzero(expected != output)
        if len(wrong):
            first = wrong[0]
            print(f"FAIL: {len(wrong)} beats differ, first at beat {first}: "
                  f"expected {int(expected[first]):016x}, model {int(output[first]):016x}")
            return 1
        print(f"PASS: {len(output)} beats")
        return 0

    if args.out:
        write_hex(args.out, output, 16)
    else:
        sys.stdout.writelines(f"{int(word):016x}\n" for word in output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# carry_trailers.py : trailer words for the sum adders' carry runs
# =============================================================================

# Prints the trailer beats of the checksums test's carry frames. The model
# follows the running sum of the pipe's trailer beats: a carry-save tree over
# the 32 words of a beat, then a prefix adder with the tail carried in. Each
# frame is chosen to change the result when any one propagate cell of the
# adder is stuck at 0, which random bytes seldom do. Cell 63 drives no output.

import random
import sys

MASK = 0xFFFF


def rotate_left(x):
    return ((x << 1) | (x >> 15)) & MASK


def carry_save(a, b, c):
    majority = (a & b) | (a & c) | (b & c)
    return a ^ b ^ c, rotate_left(majority)


def prefix_add(a, b, stuck=None):
    generate, propagate = a & b, a ^ b
    half_sum = propagate
    span, level = 1, 0
    while span < 16:
        next_generate, next_propagate = generate, propagate
        for pos in range(span, 16):
            bit_generate = (generate >> pos) & 1 | (((propagate >> pos) & 1) & ((generate >> (pos - span)) & 1))
            bit_propagate = ((propagate >> pos) & 1) & ((propagate >> (pos - span)) & 1)
            if stuck == level * 16 + pos:
                bit_propagate = 0
            next_generate = (next_generate & ~(1 << pos)) | (bit_generate << pos)
            next_propagate = (next_propagate & ~(1 << pos)) | (bit_propagate << pos)
        generate, propagate = next_generate, next_propagate
        span *= 2
        level += 1
    carry = (generate >> 15) & 1
    for pos in range(1, 16):
        carry |= (((generate >> (pos - 1)) & 1) | (((propagate >> (pos - 1)) & 1) & ((generate >> 15) & 1))) << pos
    return half_sum ^ carry


def tree_level(source, groups):
    out = 0
    for i in range(groups):
        total, carry = carry_save((source >> (48 * i)) & MASK, (source >> (48 * i + 16)) & MASK,
                                  (source >> (48 * i + 32)) & MASK)
        out |= ((total << 16) | carry) << (32 * i)
    return out


def word_sum(words):
    beat = 0
    for i, word in enumerate(words):
        beat |= word << (16 * i)
    level1 = tree_level(beat, 10) | (((beat >> 480) & ((1 << 32) - 1)) << 320)
    level2 = tree_level(level1, 7) | (((level1 >> 336) & MASK) << 224)
    level3 = tree_level(level2, 5)
    level4 = tree_level(level3, 3) | (((level3 >> 144) & MASK) << 96)
    level5 = tree_level(level4, 2) | (((level4 >> 96) & MASK) << 64)
    total, carry = carry_save(level5 & MASK, (level5 >> 16) & MASK, (level5 >> 32) & MASK)
    level6 = (total << 16) | carry | (((level5 >> 48) & ((1 << 32) - 1)) << 32)
    total, carry = carry_save(level6 & MASK, (level6 >> 16) & MASK, (level6 >> 32) & MASK)
    level7 = (total << 16) | carry | (((level6 >> 48) & MASK) << 32)
    return carry_save(level7 & MASK, (level7 >> 16) & MASK, (level7 >> 32) & MASK)


def value(x):
    return 0 if x == MASK else x


def running_sums(beats, stuck=None):
    tail = 0
    tails = []
    for words in beats:
        high, low = word_sum(words)
        a, b = carry_save(high, low, tail)
        tail = prefix_add(a, b, stuck)
        tails.append(tail)
    return tails


CELLS = [level * 16 + pos for level in range(4) for pos in range(1 << level, 16) if level * 16 + pos != 63]
ALPHABET = [0xFFFF, 0x8000, 0x7FFF, 0x0001, 0xFFFE, 0x4000, 0xC000, 0x3FFF, 0x00FF, 0xFF00, 0x0100, 0x0080]


def changed_by(beats):
    good = running_sums(beats)
    return {cell for cell in CELLS
            if any(value(x) != value(y) for x, y in zip(good, running_sums(beats, cell)))}


def random_beat():
    words = [0] * 32
    for _ in range(random.randint(1, 4)):
        words[random.randrange(32)] = random.choice(ALPHABET) if random.random() < 0.7 else random.getrandbits(16)
    return words


def main():
    random.seed(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    left = set(CELLS)
    chosen = []
    while left:
        best = None
        for _ in range(3000):
            beats = [random_beat(), random_beat()]
            caught = changed_by(beats) & left
            if best is None or len(caught) > len(best[0]):
                best = (caught, beats)
        if not best[0]:
            break
        chosen.append(best[1])
        left -= best[0]
    if left:
        print("cells left:", sorted(left), file=sys.stderr)
    for beats in chosen:
        print(" ".join("%d:%04x" % (i, w) for i, w in enumerate(beats[0]) if w), "|",
              " ".join("%d:%04x" % (i, w) for i, w in enumerate(beats[1]) if w))
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())

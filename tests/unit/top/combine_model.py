#!/usr/bin/env python3
"""Depth combine model and vectors for its unit bench."""
import cmath
import math
import random
import sys
from pathlib import Path


def cosine_table():
    table = []
    for i in range(129):
        value = 16384 * math.cos(2 * math.pi * i / 512)
        table.append(int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1))
    return table


C = cosine_table()


def w512(e):
    q, r = (e // 128) % 4, e % 128
    if q == 0:
        return C[r], -C[128 - r]
    if q == 1:
        return -C[128 - r], -C[r]
    if q == 2:
        return -C[r], C[128 - r]
    return C[128 - r], C[r]


def sat16(v):
    return max(-32768, min(32767, v))


def twiddle(x, w):
    xr, xi = x
    wr, wi = w
    return (sat16((xr * wr - xi * wi + 8192) >> 14),
            sat16((xr * wi + xi * wr + 8192) >> 14))


def scale(b, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return (sat16((b[0] + rounding) >> shift), sat16((b[1] + rounding) >> shift))


def combine(z):
    """z: eight (re, im) tuples, partition order. Returns lanes r = 0..7."""
    n_points = 8
    x = list(z)
    length = n_points
    stages = 3
    for stage in range(stages):
        y = [None] * n_points
        half = length // 2
        for base in range(0, n_points, length):
            for n in range(half):
                a0, a1 = x[base + n], x[base + n + half]
                b = [(a0[0] + a1[0], a0[1] + a1[1]), (a0[0] - a1[0], a0[1] - a1[1])]
                for k in range(2):
                    value = scale(b[k], 1)
                    if stage < stages - 1:
                        value = twiddle(value, w512((n * k * 512 // length) % 512))
                    y[base + k * half + n] = value
        x = y
        length //= 2
    bitreverse = [int(f"{t:03b}"[::-1], 2) for t in range(8)]
    return [x[bitreverse[r]] for r in range(8)]


def reference(z):
    """Floating-point 8-point DFT scaled by 1/8."""
    out = []
    for r in range(8):
        total = sum(complex(*z[p]) * cmath.exp(-2j * math.pi * p * r / 8) for p in range(8))
        out.append(total / 8)
    return out


def pack(values):
    word = 0
    for index, (re, im) in enumerate(values):
        word |= ((re & 0xffff) | ((im & 0xffff) << 16)) << (32 * index)
    return f"{word:064x}"


def random_sample(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([32767, -32768, -32767, 0, 1, -1])
    if choice < 0.3:
        return rng.randint(-300, 300)
    return rng.randint(-32768, 32767)


def main():
    out = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 4096
    rng = random.Random(20240517)
    vectors = []
    vectors.append([(32767, 32767)] * 8)
    vectors.append([(-32768, -32768)] * 8)
    vectors.append([(32767, -32768) if p % 2 == 0 else (-32768, 32767) for p in range(8)])
    vectors.append([(-32768, 32767) if p < 4 else (32767, -32768) for p in range(8)])
    for p in range(8):
        vectors.append([(16000, -9000) if q == p else (0, 0) for q in range(8)])

    # Put the eighth-turn operands where the rounding constant decides the result
    pairs = {8192: (16384, 0), -8192: (-16384, 0), 24576: (32767, -16385), -24576: (-32768, 16384)}
    for target, (upper, lower) in pairs.items():
        for p in (1, 3):
            z = [(0, 0)] * 8
            z[p] = (upper, 0)
            z[p + 4] = (lower, 0)
            vectors.append(z)
    while len(vectors) < count:
        if len(vectors) % 2:
            vectors.append([(rng.randint(-10999, 10999), rng.randint(-10999, 10999)) for _ in range(8)])
        else:
            vectors.append([(random_sample(rng), random_sample(rng)) for _ in range(8)])

    # Check the model against a floating-point DFT where nothing can saturate
    worst = 0.0
    checked = 0
    for z in vectors:
        if max(max(abs(re), abs(im)) for re, im in z) >= 11000:
            continue
        checked += 1
        for got, want in zip(combine(z), reference(z)):
            worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
    if checked < 500 or worst > 2.0:
        raise SystemExit(f"model: {checked} vectors checked, {worst:.2f} LSB away from the DFT")
    print(f"model: {len(vectors)} vectors, {checked} within range are at most {worst:.2f} LSB from the DFT")

    (out / "combine_in.hex").write_text("".join(pack(z) + "\n" for z in vectors))
    (out / "combine_out.hex").write_text("".join(pack(combine(z)) + "\n" for z in vectors))


if __name__ == "__main__":
    main()

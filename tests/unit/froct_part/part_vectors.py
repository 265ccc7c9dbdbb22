#!/usr/bin/env python3
"""Stimulus and expected depth port words of the partition unit bench."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import froct_model as model

# Scenario of the bench, in the order of its frames: the carrier at its lowest,
# middle and highest estimate and beyond, a frame cut by a reset (None), and
# the reset's carrier for the frame that follows it
FRAME_CARRIERS = (1, 32, 63, 100, None, 32)
SECOND_TABLE_FRAMES = (2, 3)
THIRD_TABLE_FRAMES = (5,)
COLLISION_ROW = 21
RESET_ROW = 50


def make_frame(seed, peak):
    """Reflectors with lateral modulation near a carrier, plus noise."""
    rng = np.random.default_rng(seed)
    sweep = np.arange(model.SWEEPS)[:, None]
    sample = np.arange(model.SAMPLES)[None, :]
    frame = np.zeros((model.SWEEPS, model.SAMPLES))
    for _ in range(4):
        depth = rng.uniform(5, 250)
        lateral = rng.uniform(2, 60)
        amplitude = rng.uniform(0.05, 0.25) * peak
        phase = rng.uniform(0, 2 * np.pi)
        frame += amplitude * np.cos(2 * np.pi * (lateral * sweep / 128 + depth * sample / 512) + phase)
    frame += rng.normal(0, 0.01 * peak, frame.shape)
    return np.clip(np.round(frame), -32768, 32767).astype(np.int64)


def make_table(seed):
    rng = np.random.default_rng(seed)
    angle = rng.uniform(0, 2 * np.pi, 512)
    magnitude = rng.uniform(0.6, 1.0, 512) * 8191
    return model.pack_table(np.round(magnitude * np.cos(angle)), np.round(magnitude * np.sin(angle)))


def partition_outputs(samples, table, carrier):
    """Moments and position-ordered Z_p of every partition.

    These are the reference model's own stages, stopped before the combine.
    """
    natural = model.bin_positions(128)
    fr, fi = model.forward128(samples.T)
    fr = fr[:, natural]
    fi = fi[:, natural]
    moments = [model.sideband_moments(fr[p::8], fi[p::8]) for p in range(8)]

    mr, mi = model.sideband_mask(fr, fi, carrier)
    yr, yi = model.inverse128(mr, mi)
    yr = yr[:, natural]
    yi = yi[:, natural]
    pc, ps = model.unpack_table(table)
    dr, di = model.dispersion_multiply(yr, yi, pc[:, None], ps[:, None])

    vr = dr.reshape(64, 8, 128).transpose(1, 2, 0)
    vi = di.reshape(64, 8, 128).transpose(1, 2, 0)
    zr, zi = model.depth64(vr, vi)
    words = np.zeros((8, 8192), dtype=np.int64)
    for p in range(8):
        tr, ti = model.depth_twiddle(zr[p], zi[p], p)
        words[p] = ((tr & 0xFFFF) | ((ti & 0xFFFF) << 16)).reshape(8192)
    return moments, words


def write_hex(path, values, digits=8):
    path.write_text("".join(f"{int(v) & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values))


def main():
    # Write into the folder given as the only argument
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # Tables: the second differs from the first in row COLLISION_ROW of every partition
    table_first = make_table(7)
    table_second = table_first.copy()
    update = make_table(8)
    entries = 8 * COLLISION_ROW + np.arange(8)
    table_second[entries] = update[entries]
    # The third also differs in row RESET_ROW, written in the first cycle after a reset
    table_third = table_second.copy()
    update = make_table(9)
    entries = 8 * RESET_ROW + np.arange(8)
    table_third[entries] = update[entries]
    write_hex(out / "table_first.hex", table_first, 7)
    write_hex(out / "table_second.hex", table_second, 7)
    write_hex(out / "table_third.hex", table_third, 7)

    # Frames: frame 1 meets the table write, frame 2 is the first to see it
    peaks = (20000, 32000, 12000, 20000, 25000, 30000)
    frame_words = []
    expect_words = []
    moment_words = []
    for index, carrier in enumerate(FRAME_CARRIERS):
        print(f"part_vectors: frame {index}, carrier {carrier}", flush=True)
        samples = make_frame(100 + index, peaks[index])
        frame_words.append(model.frame_words(samples))
        table = table_first
        if index in SECOND_TABLE_FRAMES:
            table = table_second
        if index in THIRD_TABLE_FRAMES:
            table = table_third
        moments, words = partition_outputs(samples, table, 32 if carrier is None else carrier)
        expect_words.append(words)
        for p in range(8):
            m0, m1 = moments[p]
            moment_words.append([m0, m1 & 0xFFFFFFFF, m1 >> 32])

    write_hex(out / "frames.hex", np.concatenate(frame_words))
    for p in range(8):
        write_hex(out / f"expect_p{p}.hex", np.concatenate([w[p] for w in expect_words]))
    write_hex(out / "moments.hex", np.array(moment_words).reshape(-1))
    write_hex(out / "carriers.hex", [0 if c is None else c for c in FRAME_CARRIERS], 2)
    print(f"part_vectors: wrote {len(FRAME_CARRIERS)} frames to {out}", flush=True)


if __name__ == "__main__":
    main()

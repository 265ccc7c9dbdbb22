#!/usr/bin/env python3
# FROCT model self checks

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import froct_model as model

UNIT_TABLE = model.pack_table(np.full(512, 8191), np.zeros(512, dtype=np.int64))


def worst_error(points, shifts, input_peak):
    """Worst-case rounding error magnitude of a transform, in output LSB.

    Every stage adds at most half an LSB per component for its shift and for
    its twiddle rounding, plus the twiddle's own quantisation, and the stages
    after it pass that error on with their gain R / 2^s.
    """
    radices = model.RADICES[points]
    exact = np.exp(-2j * np.pi * np.arange(512) / 512)
    table_error = np.abs((model.W512_RE + 1j * model.W512_IM) / 16384 - exact).max()
    half = np.sqrt(0.5)
    peak = input_peak
    bound = 0.0
    for stage, (radix, shift) in enumerate(zip(radices, shifts)):
        peak = peak * radix / 2 ** shift
        error = half if shift > 0 else 0.0
        if stage < len(radices) - 1:
            error += half + peak * table_error
        gain = np.prod([r / 2 ** s for r, s in zip(radices[stage + 1:], shifts[stage + 1:])])
        bound += error * gain
    return bound


def natural(values_re, values_im, points):
    order = model.bin_positions(points)
    return values_re[..., order] + 1j * values_im[..., order]


def reflector_frame(depth, lateral_bin, amplitude, dc=1500):
    sweep = np.arange(model.SWEEPS)[:, None]
    sample = np.arange(model.SAMPLES)[None, :]
    phase = 2 * np.pi * (lateral_bin * sweep / 128 + depth * sample / 512)
    return np.round(dc + amplitude * np.cos(phase)).astype(np.int64)


# Tables

def test_cos_table():
    c = model.C
    assert len(c) == 129
    assert c[0] == 16384 and c[128] == 0 and c[64] == 11585
    assert np.all(np.diff(c) <= 0)
    fraction = np.abs(16384 * np.cos(2 * np.pi * np.arange(129) / 512)) % 1
    assert np.all(np.abs(fraction - 0.5) > 1e-6)


def test_w512_quadrants():
    e = np.arange(512)
    re, im = model.w512(e)
    assert np.all(np.abs(re - 16384 * np.cos(2 * np.pi * e / 512)) <= 0.5)
    assert np.all(np.abs(im + 16384 * np.sin(2 * np.pi * e / 512)) <= 0.5)
    assert (re[128], im[128]) == (0, -16384)
    assert (re[384], im[384]) == (0, 16384)


def test_twiddle_exact_cases():
    x_re = np.array([1234, -32768, 32767, -5])
    x_im = np.array([-999, 17, -32768, 3])
    re, im = model.twiddle_multiply(x_re, x_im, 16384, 0)
    assert np.array_equal(re, x_re) and np.array_equal(im, x_im)

    # Check that -j on -32768 saturates
    re, im = model.twiddle_multiply(x_re, x_im, 0, -16384)
    assert np.array_equal(re, x_im)
    assert np.array_equal(im, np.minimum(-x_re, 32767))


# Position order

def test_position_order_matches_digit_reversal():
    for p in range(128):
        k1, k2, k3, k4 = p // 64, (p // 16) % 4, (p // 4) % 4, p % 4
        assert model.position_bins(128)[p] == k1 + 2 * k2 + 8 * k3 + 32 * k4
    for p in range(64):
        k2, k3, k4 = p // 16, (p // 4) % 4, p % 4
        assert model.position_bins(64)[p] == k2 + 4 * k3 + 16 * k4
    n = np.arange(64)
    assert np.array_equal(model.rev4(n), model.position_bins(64))
    assert np.array_equal(model.bitrev3(np.arange(8)), model.position_bins(8))
    assert np.array_equal(model.rev4(model.rev4(n)), n)


def test_engine_puts_tone_at_its_position():
    for points, shifts in ((128, model.FORWARD_SHIFTS), (64, model.DEPTH_SHIFTS)):
        bins = np.arange(points)[:, None]
        tone = 8000 * np.exp(2j * np.pi * bins * np.arange(points)[None, :] / points)
        out_re, out_im = model.dif_transform(np.round(tone.real), np.round(tone.imag), shifts)
        peak_position = np.argmax(out_re ** 2 + out_im ** 2, axis=1)
        assert np.array_equal(model.position_bins(points)[peak_position], np.arange(points))

    # Check the combine lanes
    r = np.arange(8)[:, None]
    tone = 8000 * np.exp(2j * np.pi * r * np.arange(8)[None, :] / 8)
    lanes_re, lanes_im = model.combine(np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64))
    assert np.array_equal(np.argmax(lanes_re ** 2 + lanes_im ** 2, axis=1), np.arange(8))


# Transforms against a scalar engine

def scalar_dif(values, shifts):
    """One value at a time, Python integers, as the stage rules read."""
    points = len(values)
    x = list(values)
    length = points
    for stage, (radix, shift) in enumerate(zip(model.RADICES[points], shifts)):
        span = length // radix
        y = [0] * points
        for base in range(0, points, length):
            for n in range(span):
                a = [x[base + n + j * span] for j in range(radix)]
                for k in range(radix):
                    b = sum(a[j] * (-1j) ** ((j * k) % 4) if radix == 4 else a[j] * (-1) ** (j * k) for j in range(radix))
                    re, im = int(round(b.real)), int(round(b.imag))
                    if shift > 0:
                        re = (re + (1 << (shift - 1))) >> shift
                        im = (im + (1 << (shift - 1))) >> shift
                    re = min(max(re, -32768), 32767)
                    im = min(max(im, -32768), 32767)
                    if stage < len(model.RADICES[points]) - 1:
                        e = (n * k * 512 // length) % 512
                        wr, wi = int(model.W512_RE[e]), int(model.W512_IM[e])
                        re, im = (min(max((re * wr - im * wi + 8192) >> 14, -32768), 32767),
                                  min(max((re * wi + im * wr + 8192) >> 14, -32768), 32767))
                    y[base + k * span + n] = complex(re, im)
        x = y
        length = span
    return x


def test_engine_matches_scalar_engine():
    rng = np.random.default_rng(6)
    for points, shifts in ((128, model.FORWARD_SHIFTS), (128, model.INVERSE_SHIFTS),
                           (64, model.DEPTH_SHIFTS), (8, model.COMBINE_SHIFTS)):
        for amplitude in (300, 32768):
            values_re = rng.integers(-amplitude, amplitude, points)
            values_im = rng.integers(-amplitude, amplitude, points)
            out_re, out_im = model.dif_transform(values_re, values_im, shifts)
            expected = scalar_dif([complex(r, i) for r, i in zip(values_re, values_im)], shifts)
            assert np.array_equal(out_re + 1j * out_im, np.array(expected)), (points, shifts, amplitude)


# Transforms against numpy.fft

def test_forward128_against_fft():
    rng = np.random.default_rng(1)
    samples = rng.integers(-4000, 4001, (256, 128))
    fixed = natural(*model.forward128(samples), 128)
    error = np.abs(fixed - np.fft.fft(samples, axis=-1) / 128).max()
    bound = worst_error(128, model.FORWARD_SHIFTS, 4000 * np.sqrt(2))
    print(f"forward128 error {error:.2f} LSB, bound {bound:.2f}")
    assert error <= bound < 8


def test_inverse128_against_fft():
    rng = np.random.default_rng(2)
    spectrum = rng.integers(-100, 101, (256, 128)) + 1j * rng.integers(-100, 101, (256, 128))
    fixed = natural(*model.inverse128(spectrum.real.astype(np.int64), spectrum.imag.astype(np.int64)), 128)
    error = np.abs(fixed - np.fft.ifft(spectrum, axis=-1) * 128).max()
    bound = worst_error(128, model.INVERSE_SHIFTS, 100 * np.sqrt(2))
    print(f"inverse128 error {error:.2f} LSB, bound {bound:.2f}")
    assert error <= bound


def test_depth64_against_fft():
    rng = np.random.default_rng(3)
    values = rng.integers(-8000, 8001, (256, 64)) + 1j * rng.integers(-8000, 8001, (256, 64))
    fixed = natural(*model.depth64(values.real.astype(np.int64), values.imag.astype(np.int64)), 64)
    error = np.abs(fixed - np.fft.fft(values, axis=-1) / 64).max()
    bound = worst_error(64, model.DEPTH_SHIFTS, 8000 * np.sqrt(2))
    print(f"depth64 error {error:.2f} LSB, bound {bound:.2f}")
    assert error <= bound < 8


def test_combine_against_fft():
    rng = np.random.default_rng(4)
    values = rng.integers(-20000, 20001, (4096, 8)) + 1j * rng.integers(-20000, 20001, (4096, 8))
    lanes_re, lanes_im = model.combine(values.real.astype(np.int64), values.imag.astype(np.int64))
    error = np.abs(lanes_re + 1j * lanes_im - np.fft.fft(values, axis=-1) / 8).max()
    bound = worst_error(8, model.COMBINE_SHIFTS, 20000 * np.sqrt(2))
    print(f"combine error {error:.2f} LSB, bound {bound:.2f}")
    assert error <= bound < 8


def test_rounding_carry_saturates():
    # b_1 = 131070 plus the rounding constant needs a 19th bit
    values_re = np.zeros(64, dtype=np.int64)
    values_im = np.zeros(64, dtype=np.int64)
    values_re[0], values_im[16], values_re[32], values_im[48] = 32767, 32767, -32768, -32768
    stats = {}
    out_re, out_im = model.dif_transform(values_re, values_im, (2, 0, 0), stats)
    assert stats["clamped"] >= 1
    assert out_re.min() >= 0 and out_re.max() == 32767


def test_constant_input():
    out_re, out_im = model.forward128(np.full(128, 32767))
    assert out_re[0] == 32767 and np.all(out_re[1:] == 0) and np.all(out_im == 0)
    out_re, out_im = model.depth64(np.eye(64, dtype=np.int64)[0] * 6400, np.zeros(64, dtype=np.int64))
    assert np.all(out_re == 100) and np.all(out_im == 0)


# Sideband and carrier

def test_sideband_window():
    for carrier, first, last in ((1, 1, 32), (20, 1, 51), (32, 1, 63), (63, 31, 63), (0, 1, 31), (110, 1, 13)):
        kept = np.flatnonzero(model.sideband_keep(carrier))
        assert kept[0] == first and kept[-1] == last and len(kept) == last - first + 1
    assert not model.sideband_keep(96).any()


def test_moments():
    spectrum_re = np.zeros((2, 128), dtype=np.int64)
    spectrum_im = np.zeros((2, 128), dtype=np.int64)
    spectrum_re[0, 20] = 1024
    spectrum_im[1, 21] = -2048
    spectrum_re[1, 0] = 30000
    spectrum_re[1, 64] = 30000
    spectrum_re[0, 5] = 255
    assert model.sideband_moments(spectrum_re, spectrum_im) == (16 + 64, 20 * 16 + 21 * 64)


def test_carrier_merge_rules():
    assert model.carrier_estimate(2, 41) == 21
    assert model.carrier_estimate(4, 81) == 20
    assert model.carrier_estimate(1, 63) == 63
    assert model.next_carrier(1, 32, 17, 0, 0) == 17
    assert model.next_carrier(0, 32, 17, 100, 2000) == 32
    assert model.next_carrier(1, 32, 17, 100, 2000) == 20


def test_carrier_chain():
    tone = reflector_frame(60, 20, 3000)
    silent = np.zeros((128, 512), dtype=np.int64)
    results = model.run_frames([tone, silent, tone], UNIT_TABLE, 1, 32)
    assert [r.carrier for r in results] == [32, 20, 20]
    assert [r.carrier_register for r in results] == [20, 20, 20]
    assert results[1].s0 == 0

    results = model.run_frames([tone, tone], UNIT_TABLE, 0, 32, carrier_writes=[1, 63])
    assert [r.carrier for r in results] == [1, 63]
    assert [r.carrier_register for r in results] == [1, 63]


# Whole pipeline

def test_pipeline_against_float():
    rng = np.random.default_rng(5)
    frame = reflector_frame(100, 20.5, 2000) + reflector_frame(-150, 20.5, 1500, dc=0)
    frame = frame + rng.integers(-40, 41, frame.shape)
    phase = rng.uniform(-np.pi, np.pi, 512)
    table = model.pack_table(np.round(8191 * np.cos(phase)), np.round(8191 * np.sin(phase)))
    carrier = 24
    result = model.run_frames([frame], table, 0, carrier)[0]

    spectrum = np.fft.fft(frame.T, axis=1) / 128
    sweeps = np.fft.ifft(spectrum * model.sideband_keep(carrier), axis=1) * 128
    cos14, sin14 = model.unpack_table(table)
    rows = sweeps * ((cos14 + 1j * sin14) / 8192)[:, None]
    expected = np.fft.fft(rows.T, axis=1) / 512

    error = np.abs(model.window_profiles(result.window_re, result.window_im) - expected).max()
    print(f"pipeline error {error:.2f} LSB, peak {np.abs(expected).max():.0f}")
    assert result.inverse_clamps == 0

    # Allow 6 LSB because independent roundings stay near 3 LSB, far below the
    # worst case of about 80 LSB that the unscaled inverse allows
    assert error < 6


def test_mirror_suppressed():
    frame = reflector_frame(100, 20, 3000) + reflector_frame(-150, 20, 3000, dc=0)
    result = model.run_frames([frame], UNIT_TABLE, 1, 32)[0]
    profiles = np.abs(model.window_profiles(result.window_re, result.window_im))

    # Check the window position of depth bin 100 (q 36, lane 1)
    n = int(np.flatnonzero(model.rev4(np.arange(64)) == 36)[0])
    lane_1 = np.abs(result.window_re[n::64, 1] + 1j * result.window_im[n::64, 1])
    assert np.array_equal(lane_1, profiles[:, 100])

    for depth in (100, -150):
        true_peak = profiles[:, depth % 512].min()
        mirror = profiles[:, -depth % 512].max()
        raw = np.abs(np.fft.fft(frame[0]))
        print(f"depth {depth:+d}: peak {true_peak:.0f}, mirror {mirror:.0f}, raw mirror ratio {raw[-depth % 512] / raw[depth % 512]:.2f}")
        assert true_peak > 700
        assert mirror * 100 < true_peak
        assert raw[-depth % 512] > 0.9 * raw[depth % 512]


def test_full_scale_saturates_inverse():
    sweep = np.arange(128)[:, None]
    sample = np.arange(512)[None, :]
    band = (sample >= 160) & (sample < 352)
    frame = np.clip(np.round(band * 150000 * np.cos(2 * np.pi * (sweep / 128 + 180 * sample / 512))), -32768, 32767)
    result = model.run_frames([frame.astype(np.int64)], UNIT_TABLE, 0, 32)[0]
    print(f"inverse clamps {result.inverse_clamps}")
    assert result.inverse_clamps > 0


def test_port_words():
    samples = np.arange(128 * 512).reshape(128, 512) - 32768
    words = model.frame_words(samples)
    assert len(words) == 32768
    assert words[0] == ((-32767 & 0xFFFF) << 16) | (-32768 & 0xFFFF)
    assert words[300] == (((512 + 89 - 32768) & 0xFFFF) << 16) | ((512 + 88 - 32768) & 0xFFFF)
    lanes = model.window_words(np.array([[-1, 2]]), np.array([[3, -32768]]))
    assert lanes.tolist() == [[0x0003FFFF, 0x80000002]]


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)

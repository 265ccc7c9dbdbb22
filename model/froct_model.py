# FROCT bit-true model

from dataclasses import dataclass

import numpy as np

SWEEPS = 128
SAMPLES = 512
PARTS = 8
ROWS = 64
FRAME_CYCLES = 32768
WINDOW_CYCLES = 8192

RADICES = {128: (2, 4, 4, 4), 64: (4, 4, 4), 8: (2, 2, 2)}
FORWARD_SHIFTS = (1, 2, 2, 2)
INVERSE_SHIFTS = (0, 0, 0, 0)
DEPTH_SHIFTS = (2, 2, 2)
COMBINE_SHIFTS = (1, 1, 1)


def sat16(value):
    return np.clip(value, -32768, 32767)


def _count_clamps(stats, value, place=None):
    """Count values beyond the 16-bit range, in total and per place and rail."""
    if stats is None:
        return
    high = int(np.count_nonzero(value > 32767))
    low = int(np.count_nonzero(value < -32768))
    stats["clamped"] = stats.get("clamped", 0) + high + low
    if place is not None:
        stats[(place, "high")] = stats.get((place, "high"), 0) + high
        stats[(place, "low")] = stats.get((place, "low"), 0) + low


# Cosine table and twiddles

def cos_table():
    angle = 2.0 * np.pi * np.arange(129) / 512.0
    scaled = 16384.0 * np.cos(angle)
    return (np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)).astype(np.int64)


C = cos_table()


def w512(e):
    e = np.asarray(e, dtype=np.int64)
    quarter = e // 128
    r = e % 128
    near = C[r]
    far = C[128 - r]
    re = np.choose(quarter, [near, -far, -near, far])
    im = np.choose(quarter, [-far, -near, far, near])
    return re, im


W512_RE, W512_IM = w512(np.arange(512))


def twiddle_multiply(xr, xi, wr, wi, stats=None, place=None):
    re = (xr * wr - xi * wi + (1 << 13)) >> 14
    im = (xr * wi + xi * wr + (1 << 13)) >> 14
    _count_clamps(stats, re, place)
    _count_clamps(stats, im, place)
    return sat16(re), sat16(im)


# Transform engine

def _butterfly(ar, ai, radix):
    if radix == 2:
        br = [ar[..., 0, :] + ar[..., 1, :], ar[..., 0, :] - ar[..., 1, :]]
        bi = [ai[..., 0, :] + ai[..., 1, :], ai[..., 0, :] - ai[..., 1, :]]
        return np.stack(br, axis=-2), np.stack(bi, axis=-2)

    a0r, a1r, a2r, a3r = (ar[..., j, :] for j in range(4))
    a0i, a1i, a2i, a3i = (ai[..., j, :] for j in range(4))

    # Multiply by -j or +j as an exchange of parts
    br = [a0r + a1r + a2r + a3r,
          a0r + a1i - a2r - a3i,
          a0r - a1r + a2r - a3r,
          a0r - a1i - a2r + a3i]
    bi = [a0i + a1i + a2i + a3i,
          a0i - a1r - a2i + a3r,
          a0i - a1i + a2i - a3i,
          a0i + a1r - a2i - a3r]
    return np.stack(br, axis=-2), np.stack(bi, axis=-2)


def dif_transform(xr, xi, shifts, stats=None):
    """Forward DIF kernel on the last axis, natural order in, position order out.

    Clamps are counted per stage, named by its block length L (stage 16 works
    on blocks of 16 points), for the butterfly and for the twiddle multiply.
    """
    xr = np.asarray(xr, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)
    points = xr.shape[-1]
    radices = RADICES[points]
    lead = xr.shape[:-1]
    length = points

    for stage, (radix, shift) in enumerate(zip(radices, shifts)):
        span = length // radix
        blocks = points // length
        ar = xr.reshape(lead + (blocks, radix, span))
        ai = xi.reshape(lead + (blocks, radix, span))
        br, bi = _butterfly(ar, ai, radix)

        # Scale each output of the butterfly
        if shift > 0:
            br = (br + (1 << (shift - 1))) >> shift
            bi = (bi + (1 << (shift - 1))) >> shift
        _count_clamps(stats, br, f"stage {length} butterfly")
        _count_clamps(stats, bi, f"stage {length} butterfly")
        br = sat16(br)
        bi = sat16(bi)

        # Rotate by W_L^(n k) between stages
        if stage < len(radices) - 1:
            exponent = (np.arange(radix)[:, None] * np.arange(span)[None, :] * (512 // length)) % 512
            br, bi = twiddle_multiply(br, bi, W512_RE[exponent], W512_IM[exponent], stats, f"stage {length} twiddle")

        xr = br.reshape(lead + (points,))
        xi = bi.reshape(lead + (points,))
        length = span

    return xr, xi


def position_bins(points):
    """Bin held by each output position (mixed-radix digit reversal)."""
    radices = RADICES[points]
    bins = np.zeros(points, dtype=np.int64)
    for position in range(points):
        rest = position
        weight = points
        place = 1
        for radix in radices:
            weight //= radix
            bins[position] += (rest // weight) * place
            rest %= weight
            place *= radix
    return bins


def bin_positions(points):
    return np.argsort(position_bins(points))


def forward128(samples, stats=None):
    samples = np.asarray(samples, dtype=np.int64)
    return dif_transform(samples, np.zeros_like(samples), FORWARD_SHIFTS, stats)


def inverse128(xr, xi, stats=None):
    yi, yr = dif_transform(xi, xr, INVERSE_SHIFTS, stats)
    return yr, yi


def depth64(xr, xi, stats=None):
    return dif_transform(xr, xi, DEPTH_SHIFTS, stats)


def rev4(n):
    n = np.asarray(n)
    return n // 16 + 4 * ((n // 4) % 4) + 16 * (n % 4)


def bitrev3(t):
    t = np.asarray(t)
    return ((t & 1) << 2) | (t & 2) | ((t >> 2) & 1)


# Sideband

def sideband_keep(carrier):
    k = np.arange(128)
    return (((k - carrier + 32) % 128) < 64) & (k >= 1) & (k <= 63)


def sideband_mask(xr, xi, carrier):
    """Mask bin-ordered spectra (last axis is the bin)."""
    keep = sideband_keep(carrier)
    return np.where(keep, xr, 0), np.where(keep, xi, 0)


def sideband_moments(xr, xi):
    """(M0, M1) over bins 1..63 of every bin-ordered spectrum given."""
    xr = np.asarray(xr, dtype=np.int64)[..., 1:64]
    xi = np.asarray(xi, dtype=np.int64)[..., 1:64]
    energy = (xr * xr + xi * xi) >> 16
    k = np.arange(1, 64)
    return int(energy.sum()), int((energy * k).sum())


# Dispersion

def unpack_table(words):
    words = np.asarray(words, dtype=np.int64)
    cos14 = (words >> 14) & 0x3FFF
    sin14 = words & 0x3FFF
    cos14 = np.where(cos14 >= 0x2000, cos14 - 0x4000, cos14)
    sin14 = np.where(sin14 >= 0x2000, sin14 - 0x4000, sin14)
    return cos14, sin14


def pack_table(cos14, sin14):
    return ((np.asarray(cos14, dtype=np.int64) & 0x3FFF) << 14) | (np.asarray(sin14, dtype=np.int64) & 0x3FFF)


def dispersion_multiply(xr, xi, pc, ps, stats=None):
    re = (xr * pc - xi * ps + (1 << 12)) >> 13
    im = (xr * ps + xi * pc + (1 << 12)) >> 13
    _count_clamps(stats, re, "dispersion")
    _count_clamps(stats, im, "dispersion")
    return sat16(re), sat16(im)


# Depth twiddle and combine

def depth_twiddle(zr, zi, part, stats=None):
    """Rotate position-ordered depth outputs of partition part by W512^(p q)."""
    exponent = (part * position_bins(64)) % 512
    return twiddle_multiply(zr, zi, W512_RE[exponent], W512_IM[exponent], stats, "depth twiddle")


def combine(zr, zi, stats=None):
    """8-point combine over the last axis (p = 0..7), lanes r = 0..7 out."""
    yr, yi = dif_transform(zr, zi, COMBINE_SHIFTS, stats)
    lane_order = bin_positions(8)
    return yr[..., lane_order], yi[..., lane_order]


# Carrier merge

def carrier_estimate(s0, s1):
    return (2 * s1 + s0) // (2 * s0)


def next_carrier(track, carrier_init, carrier, s0, s1):
    if not track:
        return carrier_init
    if s0 == 0:
        return carrier
    return carrier_estimate(s0, s1)


# Frame pipeline

@dataclass
class FrameResult:
    carrier: int
    carrier_register: int
    s0: int
    s1: int
    m0: list
    m1: list
    window_re: np.ndarray
    window_im: np.ndarray
    forward_clamps: int
    inverse_clamps: int
    part_clamps: list
    combine_clamps: dict


def _partition_stats(part_stats, transform, stats, part):
    """File a transform's clamp counts under (transform, place, rail) for one partition."""
    for key, count in stats.items():
        if key != "clamped":
            place, rail = key
            part_stats[part][(transform, place, rail)] = count


def process_frame(samples, table, carrier):
    """One frame of 128 x 512 samples -> moments, the 8,192 x 8 window and clamp counts."""
    samples = np.asarray(samples, dtype=np.int64)
    natural = bin_positions(128)
    rows = samples.T
    part_stats = [{} for part in range(PARTS)]
    totals = {"forward": 0, "inverse": 0}

    # Run the lateral transform of every spectral row, partition by partition
    fr = np.zeros((SAMPLES, SWEEPS), dtype=np.int64)
    fi = np.zeros((SAMPLES, SWEEPS), dtype=np.int64)
    for part in range(PARTS):
        stats = {}
        part_re, part_im = forward128(rows[part::PARTS], stats)
        fr[part::PARTS] = part_re[:, natural]
        fi[part::PARTS] = part_im[:, natural]
        totals["forward"] += stats.get("clamped", 0)
        _partition_stats(part_stats, "forward", stats, part)

    # Sum the moments per partition
    m0 = []
    m1 = []
    for part in range(PARTS):
        moment0, moment1 = sideband_moments(fr[part::PARTS], fi[part::PARTS])
        m0.append(moment0)
        m1.append(moment1)

    # Mask, return to sweeps, correct dispersion
    mr, mi = sideband_mask(fr, fi, carrier)
    pc, ps = unpack_table(table)
    dr = np.zeros((SAMPLES, SWEEPS), dtype=np.int64)
    di = np.zeros((SAMPLES, SWEEPS), dtype=np.int64)
    for part in range(PARTS):
        stats = {}
        yr, yi = inverse128(mr[part::PARTS], mi[part::PARTS], stats)
        totals["inverse"] += stats.get("clamped", 0)
        _partition_stats(part_stats, "inverse", stats, part)
        stats = {}
        dr[part::PARTS], di[part::PARTS] = dispersion_multiply(yr[:, natural], yi[:, natural], pc[part::PARTS, None],
                                                               ps[part::PARTS, None], stats)
        _partition_stats(part_stats, "row", stats, part)

    # Gather v_m = row 8m + p at sweep s as (part, sweep, m)
    vr = dr.reshape(ROWS, PARTS, SWEEPS).transpose(1, 2, 0)
    vi = di.reshape(ROWS, PARTS, SWEEPS).transpose(1, 2, 0)

    # Run the depth transform and twiddle in every partition
    zr = np.zeros_like(vr)
    zi = np.zeros_like(vi)
    for part in range(PARTS):
        stats = {}
        depth_re, depth_im = depth64(vr[part], vi[part], stats)
        _partition_stats(part_stats, "depth", stats, part)
        stats = {}
        zr[part], zi[part] = depth_twiddle(depth_re, depth_im, part, stats)
        _partition_stats(part_stats, "depth", stats, part)

    # Combine across partitions; cycle n of line s is depth position n
    combine_stats = {}
    xr, xi = combine(zr.transpose(1, 2, 0), zi.transpose(1, 2, 0), combine_stats)
    combine_stats.pop("clamped", None)
    window_re = xr.reshape(WINDOW_CYCLES, PARTS)
    window_im = xi.reshape(WINDOW_CYCLES, PARTS)
    clamps = (totals["forward"], totals["inverse"], part_stats, combine_stats)
    return m0, m1, window_re, window_im, clamps


def run_frames(frames, table, ctrl, carrier_init, carrier_writes=None, frame_tables=None):
    """Run frames in order after a core reset.

    carrier_writes[f] is the CARRIER_INIT value written while idle before
    frame f (None for no write). frame_tables[f] replaces table for frame f.
    """
    track = ctrl & 1
    init = carrier_init & 0x7F
    pending = None
    results = []

    for index, samples in enumerate(frames):
        if carrier_writes is not None and carrier_writes[index] is not None:
            init = carrier_writes[index] & 0x7F
        carrier = init if (pending is None or not track) else pending
        frame_table = table if frame_tables is None else frame_tables[index]

        m0, m1, window_re, window_im, clamps = process_frame(samples, frame_table, carrier)
        s0 = sum(m0)
        s1 = sum(m1)
        pending = next_carrier(track, init, carrier, s0, s1)
        results.append(FrameResult(carrier, pending, s0, s1, m0, m1, window_re, window_im, *clamps))

    return results


# Port words

def frame_words(samples):
    """smp_data of the frame's 32,768 cycles."""
    pairs = (np.asarray(samples, dtype=np.int64) & 0xFFFF).reshape(SWEEPS, SAMPLES // 2, 2)
    return (pairs[..., 0] | (pairs[..., 1] << 16)).reshape(FRAME_CYCLES)


def window_profiles(window_re, window_im):
    """Window back to depth profiles X[s, q + 64 r], complex, shape (128, 512)."""
    profiles = np.zeros((SWEEPS, SAMPLES), dtype=complex)
    q = rev4(np.arange(ROWS))
    lanes = (window_re + 1j * window_im).reshape(SWEEPS, ROWS, PARTS)
    for r in range(PARTS):
        profiles[:, q + ROWS * r] = lanes[:, :, r]
    return profiles


def window_words(window_re, window_im):
    """32-bit lane words (imaginary part high), shape (8192, 8)."""
    return (window_re & 0xFFFF) | ((window_im & 0xFFFF) << 16)

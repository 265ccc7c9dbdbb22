#!/usr/bin/env python3
"""Transform engine unit test"""
import argparse
import math
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("XF_BUILD", ROOT / "build" / "unit" / "xf_engine"))
SOURCES = [
    "rtl/common/froct_cos_pkg.sv",
    "rtl/part/xf_pkg.sv",
    "rtl/part/xf_delay.sv",
    "rtl/part/xf_pulse_delay.sv",
    "rtl/part/xf_desc_read.sv",
    "rtl/part/xf_cmul.sv",
    "rtl/part/xf_stage_r2.sv",
    "rtl/part/xf_stage_r4.sv",
    "rtl/part/xf_stage_last.sv",
    "rtl/part/xf_engine.sv",
]
BENCH = "tests/unit/xf_engine/xf_engine_tb.sv"
MULTIPLIER_BENCH = "tests/unit/xf_engine/xf_cmul_tb.sv"
W16_EXPONENTS = (0, 1, 2, 3, 4, 6, 9)

# Transform kinds: points, inverse, stage shifts
KINDS = {
    "forward": (128, False, (1, 2, 2, 2)),
    "inverse": (128, True, (0, 0, 0, 0)),
    "depth": (64, False, (2, 2, 2)),
    "inverse64": (64, True, (0, 0, 0)),
}

sys.path.insert(0, str(ROOT / "model"))
try:
    import numpy as np
    import froct_model
except ImportError:
    froct_model = None


# Straightforward implementation of the stage rules, one value at a time

def cosine_table():
    table = []
    for i in range(129):
        value = 16384.0 * math.cos(2.0 * math.pi * i / 512.0)
        table.append(int(math.copysign(math.floor(abs(value) + 0.5), value)))
    return table


COS = cosine_table()


def twiddle(e):
    quadrant, r = divmod(e % 512, 128)
    near, far = COS[r], COS[128 - r]
    return [(near, -far), (-far, -near), (-near, far), (far, near)][quadrant]


def sat16(value):
    return max(-32768, min(32767, value))


def scale(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return sat16(value)


def rotate(value, e):
    wr, wi = twiddle(e)
    xr, xi = value
    return (sat16((xr * wr - xi * wi + 8192) >> 14), sat16((xr * wi + xi * wr + 8192) >> 14))


def butterfly(a, radix):
    if radix == 2:
        return [(a[0][0] + a[1][0], a[0][1] + a[1][1]), (a[0][0] - a[1][0], a[0][1] - a[1][1])]
    out = []
    for k in range(4):
        re, im = 0, 0
        for j in range(4):
            # Multiply a_j by (-j)^(j k)
            turn = (j * k) % 4
            ar, ai = a[j]
            re += [ar, ai, -ar, -ai][turn]
            im += [ai, -ar, -ai, ar][turn]
        out.append((re, im))
    return out


def own_transform(values, shifts):
    points = len(values)
    radices = (2, 4, 4, 4) if points == 128 else (4, 4, 4)
    x = list(values)
    length = points
    for stage, (radix, shift) in enumerate(zip(radices, shifts)):
        span = length // radix
        y = [None] * points
        for base in range(0, points, length):
            for n in range(span):
                b = butterfly([x[base + n + j * span] for j in range(radix)], radix)
                for k in range(radix):
                    value = (scale(b[k][0], shift), scale(b[k][1], shift))
                    if stage < len(radices) - 1:
                        value = rotate(value, n * k * (512 // length))
                    y[base + k * span + n] = value
        x = y
        length = span
    return x


def model_transform(values, shifts):
    re = np.array([v[0] for v in values], dtype=np.int64)
    im = np.array([v[1] for v in values], dtype=np.int64)
    yr, yi = froct_model.dif_transform(re, im, shifts)
    return [(int(a), int(b)) for a, b in zip(yr, yi)]


def engine_reference(kind, values, transform):
    points, inverse, shifts = KINDS[kind]
    if inverse:
        values = [(im, re) for re, im in values]
    result = transform(values, shifts)
    if inverse:
        result = [(im, re) for re, im in result]
    return result


# Test data

def make_data(rng, points, style):
    if style == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(points)]
    if style == "small":
        return [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(points)]
    if style == "real":
        return [(rng.randint(-32768, 32767), 0) for _ in range(points)]
    if style == "impulse":
        values = [(0, 0)] * points
        values[rng.randrange(points)] = (rng.choice([32767, -32768, 12345]), rng.choice([0, 32767, -32768]))
        return values
    if style == "tone":
        bin_number = rng.randrange(points)
        amplitude = rng.choice([32767, 20000, 3000])
        return [(sat16(round(amplitude * math.cos(2 * math.pi * bin_number * n / points))),
                 sat16(round(amplitude * math.sin(2 * math.pi * bin_number * n / points)))) for n in range(points)]
    if style == "extreme":
        return [(rng.choice([32767, -32768]), rng.choice([32767, -32768])) for _ in range(points)]
    if style == "constant":
        value = (rng.choice([32767, -32768]), rng.choice([32767, -32768]))
        return [value] * points
    raise ValueError(style)


STYLES = ["random", "random", "small", "real", "impulse", "tone", "extreme", "constant"]


def make_sequence(rng, count, idle_chance):
    sequence = []
    for index in range(count):
        kind = rng.choice(["forward", "forward", "inverse", "inverse", "depth", "depth", "inverse64"])
        points = KINDS[kind][0]
        idle = 0
        if rng.random() < idle_chance:
            idle = rng.choice([1, 2, 3, 5, 7, 13, 31, 33, 63, 90, 200])
        sequence.append({"kind": kind, "tag": rng.randrange(4), "idle": idle,
                         "data": make_data(rng, points, rng.choice(STYLES))})
    return sequence


def write_stimulus(path, sequence, lanes, rng):
    lines = []
    for index, item in enumerate(sequence):
        item["beat"] = len(lines)
        for _ in range(item["idle"]):
            lines.append(f"0 {rng.randint(0, 1)} {rng.randint(0, 1)} {rng.randint(0, 1)} {rng.randint(0, 3)} "
                         + "".join(f"{rng.getrandbits(32):08x}" for _ in range(lanes)))
        points, inverse, _ = KINDS[item["kind"]]
        data = item["data"]
        for beat in range(points // lanes):
            words = []
            for lane in reversed(range(lanes)):
                re, im = data[beat * lanes + lane]
                words.append(f"{(im & 0xffff):04x}{(re & 0xffff):04x}")
            lines.append(f"1 {int(beat == 0)} {int(points == 64)} {int(inverse)} {item['tag']} " + "".join(words))
    path.write_text(f"{len(lines)}\n" + "\n".join(lines) + "\n")


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def read_result(path, lanes):
    firsts, beats, errors, latency = [], [], None, None
    for line in path.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "R":
            # Keep only what follows a reset
            firsts, beats = [], []
        elif fields[0] == "L":
            latency = int(fields[2])
        elif fields[0] == "I":
            firsts.append(int(fields[1]))
        elif fields[0] == "O":
            step, valid, first, tag, size64, inverse = (int(v) for v in fields[1:7])
            word = int(fields[7], 16)
            values = []
            for lane in range(lanes):
                lane_word = (word >> (32 * lane)) & 0xffffffff
                values.append((signed16(lane_word & 0xffff), signed16(lane_word >> 16)))
            beats.append({"step": step, "valid": valid, "first": first, "tag": tag,
                          "size64": size64, "inverse": inverse, "values": values})
        elif fields[0] == "E":
            errors = int(fields[1])
    return latency, firsts, beats, errors


def check(sequence, expected, latency, firsts, beats, lanes, log):
    problems = []
    if len(firsts) != len(sequence):
        problems.append(f"{len(firsts)} first beats fed for {len(sequence)} transforms")

    # Group the output beats by transform
    groups = []
    for beat in beats:
        if beat["first"]:
            groups.append([])
        if not beat["valid"]:
            problems.append(f"out_first without out_valid at step {beat['step']}")
            continue
        if not groups:
            problems.append(f"valid beat before any out_first at step {beat['step']}")
            continue
        groups[-1].append(beat)
    if len(groups) != len(sequence):
        problems.append(f"{len(groups)} transforms out for {len(sequence)} in")

    for index, (item, group) in enumerate(zip(sequence, groups)):
        points, inverse, _ = KINDS[item["kind"]]
        name = f"transform {index} ({item['kind']}, tag {item['tag']})"
        if len(group) != points // lanes:
            problems.append(f"{name}: {len(group)} beats out, {points // lanes} expected")
            continue
        if group[0]["step"] - firsts[index] != latency:
            problems.append(f"{name}: out_first {group[0]['step'] - firsts[index]} steps after in_first, "
                            f"latency {latency}")
        steps = [beat["step"] for beat in group]
        if steps != list(range(steps[0], steps[0] + len(steps))):
            problems.append(f"{name}: output beats not consecutive")
        for beat in group:
            if (beat["tag"], beat["size64"], beat["inverse"]) != (item["tag"], int(points == 64), int(inverse)):
                problems.append(f"{name}: marks {beat['tag']} {beat['size64']} {beat['inverse']} at step {beat['step']}")
                break
        got = [value for beat in group for value in beat["values"]]
        wrong = [p for p in range(points) if got[p] != expected[index][p]]
        if wrong:
            p = wrong[0]
            problems.append(f"{name}: {len(wrong)} positions differ, first {p}: got {got[p]}, "
                            f"expected {expected[index][p]}")
    for line in problems[:20]:
        log(f"  MISMATCH {line}")
    return len(problems)


def build(name, top, bench, parameters, log):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    command = (["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal"] + parameters
               + ["--top-module", top, "--Mdir", str(folder), "-o", top]
               + [str(ROOT / s) for s in SOURCES] + [str(ROOT / bench)])
    log(f"build {name} in {folder}")
    run = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        log(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit(f"build of {name} failed")
    return folder / top


# Twiddle multipliers alone, with every exponent and rounding ties

def factor(base, m):
    return twiddle((m * (512 // base)) % 512)


def multiply(value, w):
    wr, wi = w
    xr, xi = value
    return (sat16((xr * wr - xi * wi + 8192) >> 14), sat16((xr * wi + xi * wr + 8192) >> 14))


def tie_operands(rng, w, count):
    # Operands whose exact product parts lie within 3/16384 of half an LSB
    found = {"real": [], "imag": []}
    wr, wi = w
    for _ in range(400000):
        xr, xi = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        for part, exact in (("real", xr * wr - xi * wi), ("imag", xr * wi + xi * wr)):
            if abs(exact % 16384 - 8192) <= 3 and len(found[part]) < count:
                found[part].append((xr, xi))
        if len(found["real"]) == count and len(found["imag"]) == count:
            break
    return found["real"] + found["imag"]


def multiplier_test(rng, log, corrupt):
    binary = build("vl_cmul", "xf_cmul_tb", MULTIPLIER_BENCH, [], log)
    extremes = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767), (0, 0),
                (-32768, 0), (0, -32768), (1, -1), (-1, -1)]
    items = []
    for m in range(64):
        values = list(extremes)
        values += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(24)]
        values += tie_operands(rng, factor(128, m), 4) + tie_operands(rng, factor(64, m), 4)
        if m % 16 in W16_EXPONENTS:
            values += tie_operands(rng, factor(16, m % 16), 4)
        for value in values:
            items.append((m, value, rng.random() < 0.2, rng.getrandbits(32)))
    stimulus = binary.parent / "stim.txt"
    result = binary.parent / "result.txt"
    stimulus.write_text(f"{len(items)}\n" + "".join(
        f"{m} {((v[1] & 0xffff) << 16) | (v[0] & 0xffff):08x} {int(a)} {d:08x}\n" for m, v, a, d in items))
    run = subprocess.run([str(binary), f"+stim={stimulus}", f"+out={result}"], capture_output=True,
                         text=True, timeout=600)
    if run.returncode != 0 or not result.exists():
        log(run.stdout[-2000:] + run.stderr[-2000:])
        return 1

    lines = [line.split() for line in result.read_text().split("\n") if line]
    general, narrow = int(lines[0][1]), int(lines[0][2])
    outputs = {int(f[1]): [int(word, 16) for word in f[2:6]] for f in lines[1:] if f[0] == "O"}

    def unpack(word):
        return (signed16(word & 0xffff), signed16(word >> 16))

    problems = 0
    ties = 0
    for index, (m, value, alternate, data) in enumerate(items):
        expected128 = multiply(value, factor(128, m))
        expected64 = multiply(value, factor(64, m))
        if corrupt and index == 7:
            expected64 = (expected64[0] ^ 1, expected64[1])
        got = {
            "W128 out": (unpack(outputs[index + general][0]), unpack(data) if alternate else expected128),
            "W128 early": (unpack(outputs[index + general - 1][1]), expected128),
            "W64": (unpack(outputs[index + general][2]), expected64),
        }
        if m % 16 in W16_EXPONENTS:
            got["W16"] = (unpack(outputs[index + narrow][3]), multiply(value, factor(16, m % 16)))
        for name, (actual, expected) in got.items():
            if actual != expected:
                problems += 1
                if problems <= 10:
                    log(f"  MISMATCH {name} m={m} x={value}: got {actual}, expected {expected}")
        wr, wi = factor(64, m)
        ties += abs((value[0] * wr - value[1] * wi) % 16384 - 8192) <= 3
    log(f"multipliers: {len(items)} operands over 64 exponents, {ties} near W64 rounding ties: "
        + ("PASS" if problems == 0 else f"FAIL ({problems})"))
    return int(problems != 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 4])
    parser.add_argument("--transforms", type=int, default=60)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected value to see the check fail")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    if froct_model is None:
        raise SystemExit("cannot import model/froct_model.py and numpy")

    failures = multiplier_test(random.Random(args.seed), log, args.corrupt)
    for lanes in args.lanes:
        binary = build(f"vl_lanes{lanes}", "xf_engine_tb", BENCH, [f"-GLANES={lanes}"], log)
        runs = [("back to back", 0.1, 0, False), ("idle beats", 0.5, 0, False), ("step gaps", 0.3, 35, False),
                ("reset in traffic", 0.2, 20, True)]
        for run_index, (title, idle_chance, gap, reset) in enumerate(runs):
            seed = args.seed * 100 + lanes * 10 + run_index
            rng = random.Random(seed)
            sequence = make_sequence(rng, args.transforms, idle_chance)

            # Reference from the model; the own implementation must agree with it
            expected = []
            disagree = 0
            for item in sequence:
                model_values = engine_reference(item["kind"], item["data"], model_transform)
                own_values = engine_reference(item["kind"], item["data"], own_transform)
                if model_values != own_values:
                    disagree += 1
                expected.append(model_values)
            if disagree:
                log(f"  MODEL {disagree} transforms differ between model/froct_model.py and the own rules")
                failures += 1

            folder = binary.parent
            stimulus = folder / f"stim_{run_index}.txt"
            result = folder / f"result_{run_index}.txt"
            write_stimulus(stimulus, sequence, lanes, rng)
            options = [f"+stim={stimulus}", f"+out={result}", f"+seed={seed}", f"+gap={gap}"]
            if reset:
                # Reset while earlier transforms are still in the pipeline
                kept = len(sequence) // 2
                options.append(f"+reset_beat={sequence[kept]['beat']}")
                sequence = sequence[kept:]
                expected = expected[kept:]
            if args.corrupt:
                re, im = expected[0][5]
                expected[0][5] = (re ^ 1, im)
            run = subprocess.run([str(binary)] + options, capture_output=True, text=True, timeout=600)
            (folder / f"run_{run_index}.log").write_text(run.stdout + run.stderr)
            if run.returncode != 0 or not result.exists():
                log(run.stdout[-2000:] + run.stderr[-2000:])
                log(f"LANES={lanes} {title}: FAIL (simulation did not finish)")
                failures += 1
                continue
            latency, firsts, beats, errors = read_result(result, lanes)
            problems = check(sequence, expected, latency, firsts, beats, lanes, log)
            if errors is None or errors or "Assertion failed" in run.stdout + run.stderr:
                log(run.stdout[-2000:])
                problems += 1
            kinds = {kind: sum(item["kind"] == kind for item in sequence) for kind in KINDS}
            verdict = "PASS" if problems == 0 else "FAIL"
            log(f"LANES={lanes} {title}: {len(sequence)} transforms {kinds}, {len(beats)} output beats, "
                f"latency {latency}: {verdict}")
            failures += problems != 0

    print("xf_engine unit test:", "PASS" if failures == 0 else f"FAIL ({failures})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

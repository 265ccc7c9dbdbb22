#!/usr/bin/env python3
"""Proof that the reset value of xf_pulse_delay's counter never reaches its output.

The top's mutant 103 (runs/mutants.rst) inverts bit 3 of the value that the
reset gives ``remaining`` in rtl/part/xf_pulse_delay.sv. This script writes a
copy of the module in which the reset loads any value at all into
``remaining`` (a free input of the miter at every reset edge), and proves
with SymbiYosys (abc pdr, unbounded) that the copy's output equals the
design's in every cycle after the first reset edge, for every DELAY given.
Two control copies must fail the same proof: one in which the reset sets
``busy`` instead of clearing it, and one in which a pulse loads the free
value. The script fails if a proof gives another verdict, or if an edit
does not apply to exactly one place in the source.

    python3 tests/formal/pulse_delay_reset.py --out build/formal [--delays 1-64,96] [--jobs 4]
"""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl/part/xf_pulse_delay.sv"
MITER = ROOT / "tests/formal/pulse_delay_miter.sv"

# The design's check on its inputs becomes an assumption in the design's copy.
ASSUME = ("single_pending: assert property", "single_pending: assume property")

# Every copy takes a free value at a port of its own, which the miter leaves to the prover.
PORT = ("  input  logic pulse_in,\n", "  input  logic pulse_in,\n  input  logic [15:0] reset_free,\n")

# Each case: the edits of the changed copy and the verdict that the proof must give.
CASES = {
    "any_reset_value": {
        "edits": [("remaining <= '0;", "remaining <= reset_free[WIDTH-1:0];")],
        "expect": "PASS",
    },
    "control_load_free": {
        "edits": [("remaining <= WIDTH'(DELAY - 1);", "remaining <= reset_free[WIDTH-1:0];")],
        "expect": "FAIL",
    },
    "control_busy_set": {
        "edits": [("busy <= 1'b0;", "busy <= 1'b1;")],
        "expect": "FAIL",
    },
}


def edit_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"pulse_delay_reset: '{old}' occurs {count} times in {SOURCE.name} ({what}), expected once")
    return text.replace(old, new)


def parse_delays(spec):
    delays = []
    for part in spec.split(","):
        if "-" in part:
            low, high = (int(x) for x in part.split("-"))
            delays.extend(range(low, high + 1))
        else:
            delays.append(int(part))
    return delays


def prove(folder, case, delay):
    name = f"{case}_d{delay}"
    sby = folder / f"{name}.sby"
    sby.write_text(f"""[options]
mode prove

[engines]
abc pdr

[script]
read_slang design.sv copy.sv pulse_delay_miter.sv --top pulse_delay_miter -G DELAY={delay}
prep -top pulse_delay_miter

[files]
design.sv
{case}/copy.sv
{MITER}
""")
    run = subprocess.run(["sby", "-f", sby.name], cwd=folder, capture_output=True, text=True, timeout=600)
    (folder / f"{name}.log").write_text(run.stdout + run.stderr)
    status = folder / name / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    return case, delay, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--delays", default="1-64,96")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    folder = pathlib.Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    text = SOURCE.read_text()
    (folder / "design.sv").write_text(edit_once(text, *ASSUME, "design copy"))
    for case, spec in CASES.items():
        copy = edit_once(text, "module xf_pulse_delay ", "module xf_pulse_delay_copy ", case)
        copy = edit_once(copy, PORT[0], PORT[1], case)
        for old, new in spec["edits"]:
            copy = edit_once(copy, old, new, case)
        (folder / case).mkdir(exist_ok=True)
        (folder / case / "copy.sv").write_text(copy)

    delays = parse_delays(args.delays)
    jobs = [(case, delay) for case in CASES for delay in delays]
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for case, delay, verdict in pool.map(lambda job: prove(folder, *job), jobs):
            expect = CASES[case]["expect"]
            if verdict != expect:
                failures.append(f"{case} DELAY={delay}: {verdict}, expected {expect}")
    expected = ", ".join(f"{case} {spec['expect']}" for case, spec in CASES.items())
    for line in failures:
        print(f"pulse_delay_reset: {line}")
    print(f"pulse_delay_reset: {len(jobs) - len(failures)} of {len(jobs)} proofs gave the expected verdict "
          f"({expected}; DELAY {args.delays})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation"""
import argparse
import os
import random
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Liberty files of the cell models, as flow/scripts/setup.tcl lists them
FLAVOURS = ("RVT", "LVT", "SLVT")
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))

# Models that Liberty does not give
# Yosys leaves out the clock gate, whose Liberty function is a state table.
MODELS = ("ICGx1_ASAP7_75t_R.sv", "fakeram_256x128.sv", "fakeram7_64x28.sv")

# Control ports in shift mode
# Test mode hands rst_n and ring_rst_n straight to the registers, so both are held
# inactive. The ring clock runs in phase with the core clock, because no chain
# mixes the two.
HELD = {
    "clk": "clk",
    "ring_clk": "clk",
    "rst_n": "1'b1",
    "ring_rst_n": "1'b1",
    "scan_en": "1'b1",
    "test_mode": "1'b1",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
}

SNAPSHOTS = 16

# Compile the model without optimization
# The simulation takes seconds, while optimizing the generated C++ takes minutes.
COMPILER = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


class CheckError(Exception):
    pass


def say(message):
    print(f"scan shift: {message}", flush=True)


def arguments():
    setting = os.environ.get
    parser = argparse.ArgumentParser(description="Shift every scan chain through the gate-level netlist.")
    parser.add_argument("--level", choices=("part", "top", "both"), default=setting("SCAN_LEVEL", "both"))
    parser.add_argument("--part-netlist", default=setting("SCAN_PART_NETLIST", "build/part/6_final.v"),
                        help="partition netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("--part-chains", default=setting("SCAN_PART_CHAINS", "build/part/scan_chains.txt"))
    parser.add_argument("--top-netlist", default=setting("SCAN_TOP_NETLIST", "build/top/6_final.v"),
                        help="top netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("--top-chains", default=setting("SCAN_TOP_CHAINS", "build/top/scan_chains.txt"))
    parser.add_argument("--work", default=setting("SCAN_WORK", "build/scan_shift"))
    parser.add_argument("--jobs", type=int, default=int(setting("SCAN_JOBS", "2")))
    parser.add_argument("--timeout", type=int, default=int(setting("SCAN_TIMEOUT", "3600")),
                        help="seconds allowed for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def run_tool(name, command, folder, timeout, cwd=None, env=None):
    """Run one tool with its output in a log, and return its run time."""
    log = folder / f"{name}.log"
    say(f"{name}: running {Path(str(command[0])).name}, log {log}")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen([str(part) for part in command], cwd=cwd, env=env, stdout=output,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"{name}: cannot start {command[0]} ({error})")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{name}: no result after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    say(f"{name}: {seconds:.0f} s, largest tool process so far {peak:.0f} MB")
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{name}: exit status {status}, see {log}\n" + "\n".join(tail))
    return seconds


# Inputs

def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def netlist(source, name, args, work):
    """Use a netlist as given, or write one from a database."""
    source = need(source, "netlist")
    if source.suffix != ".odb":
        return source
    target = work / f"{name}.v"
    env = dict(os.environ, SCAN_DB=str(source.resolve()), SCAN_NETLIST=str(target))
    run_tool(f"{name}_netlist", ["openroad", "-threads", args.jobs, "-no_splash", "-exit",
                                 HERE / "write_netlist.tcl"], work, args.timeout, env=env)
    return need(target, "written netlist")


def read_chains(path):
    """Chains of a chain list, as {number: [flop, ...]} from scan_in to scan_out."""
    chains = {}
    lengths = {}
    current = None
    for line in need(path, "chain list").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) in \S+ out \S+ clock \S+ length (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = []
            lengths[current] = int(header.group(2))
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip())
        else:
            raise CheckError(f"{path}: cannot read line '{line}'")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for number, flops in chains.items():
        if lengths[number] != len(flops):
            raise CheckError(f"{path}: chain {number} gives length {lengths[number]} but lists {len(flops)} flops")
    return chains


def module_ports(path, module):
    """Ports of one module of a netlist, as [(direction, width, name)]."""
    ports = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;", line)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, width, name))
            elif re.match(r"\s*(wire|assign|endmodule)\b", line):
                break
    if not ports:
        raise CheckError(f"{path}: no module {module} with ports")
    return ports


def partition_instances(path, module):
    """Partition instances of the top netlist, as {name: index}."""
    instances = {}
    with open(path) as text:
        for line in text:
            match = re.match(rf"\s*{re.escape(module)}\s+\\?(\S+)\s*\(", line)
            if match:
                index = re.fullmatch(r"u_part(\d+)", match.group(1))
                if not index:
                    raise CheckError(f"{path}: partition instance {match.group(1)} is not named u_partN")
                instances[match.group(1)] = int(index.group(1))
    if not instances:
        raise CheckError(f"{path}: no {module} instance")
    return instances


# Bench

def plain_name(odb_name):
    return re.sub(r"\\(.)", r"\1", odb_name)


def verilog_name(odb_name):
    """Verilog identifier of a flat database name, escaped where needed."""
    plain = plain_name(odb_name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def dut_instance(module, ports, chains):
    scan = {name: width for _, width, name in ports if name in ("scan_in", "scan_out")}
    if scan.get("scan_in") != chains or scan.get("scan_out") != chains:
        raise CheckError(f"{module} has scan ports {scan}, and the chain lists give {chains} chains")
    connections = []
    for direction, width, name in ports:
        if name in HELD:
            connections.append(f"    .{name}({HELD[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    return f"{module} dut (\n" + ",\n".join(connections) + "\n  );"


def state_writes(traced):
    """One $fwrite of every QN along each traced chain."""
    lines = []
    for number, flops in traced.items():
        bits = ",\n      ".join(f"dut.{verilog_name(flop)}.QN" for flop in flops)
        lines.append(f'$fwrite(states, "%0d {number} %b\\n", cycle, {{\n      {bits}}});')
    return "\n    ".join(lines) if lines else "// no traced chain"


def write_bench(folder, module, ports, chains, traced, cycles, snapshots):
    text = (HERE / "scan_shift_tb.sv").read_text()
    values = {
        "@CHAINS@": str(chains),
        "@CYCLES@": str(cycles),
        "@DUT@": dut_instance(module, ports, chains),
        "@STATES@": state_writes(traced),
        "@SNAPSHOT@": "cycle inside {" + ", ".join(str(cycle) for cycle in snapshots) + "}",
    }
    for marker, value in values.items():
        if marker not in text:
            raise CheckError(f"bench template has no {marker}")
        text = text.replace(marker, value)
    bench = folder / "scan_shift_tb.sv"
    bench.write_text("// generated by tools/scan_shift/scan_shift.py from tools/scan_shift/scan_shift_tb.sv\n" + text)
    return bench


def cell_models(args, work):
    """Functional models of the standard cells, from Liberty."""
    target = work / "cells.v"
    files = []
    for flavour in FLAVOURS:
        for group, date in GROUPS:
            files.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib.gz")
        files.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
    for file in files:
        need(file, "Liberty file")
    if target.is_file() and target.stat().st_mtime > max(file.stat().st_mtime for file in files):
        return target
    script = "; ".join([f"read_liberty -ignore_miss_func {file}" for file in files] +
                       [f"write_verilog -noattr {target}"])
    run_tool("cell_models", ["yosys", "-q", "-p", script], work, args.timeout)
    return need(target, "cell models")


def clock_gate_models(folder, netlists):
    """Every other size and flavour of the clock gate that the netlists use, as the modelled one.

    Repair may resize the gates (ICGx5_ASAP7_75t_SL in run t10), and each size
    and flavour has the same pins and function.
    """
    modelled = "ICGx1_ASAP7_75t_R"
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text()))
    target = folder / "clock_gates.v"
    lines = ["// generated by tools/scan_shift/scan_shift.py: clock gates of other sizes and flavours"]
    for name in sorted(used - {modelled}):
        lines.append(f"module {name} (input ENA, input SE, input CLK, output GCLK);")
        lines.append(f"  {modelled} gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));")
        lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return target


# Simulation and checks

def pattern(seed, chain, cycles):
    generator = random.Random(seed * 1000 + chain)
    return [generator.getrandbits(1) for _ in range(cycles)]


def stream_delay(observed, sent, cycles):
    """Length and inversion under which at least 64 output bits match the input, or None."""
    for delay in range(1, cycles - 63):
        for parity in (0, 1):
            if all(observed[cycle] == sent[cycle - delay] ^ parity for cycle in range(delay, cycles + 1)):
                return delay, parity
    return None


def simulate(level, module, netlists, ports, chains, traced, args, work, blocks=()):
    """Shift a pattern through every chain, and compare outputs and flop states with it.

    chains maps each scan_in bit to (owner, length). traced maps a chain to its flops,
    named from the netlist's top, for the chains whose flop states are compared.
    """
    folder = work / level
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        raise CheckError(f"{level}: the chain lists cover scan_in {sorted(chains)}, not 0 to {count - 1}")
    longest = max(length for _, length in chains.values())
    cycles = 2 * longest + 16
    snapshots = sorted({longest + (cycles - longest) * step // SNAPSHOTS for step in range(SNAPSHOTS)} | {cycles})
    say(f"{level}: {count} chains, longest {longest} flops, {cycles} shift cycles")

    # Write the stimulus
    sent = {chain: pattern(args.seed, chain, cycles) for chain in range(count)}
    digits = (count + 3) // 4
    with open(folder / "stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            word = sum(sent[chain][cycle] << chain for chain in range(count))
            stimulus.write(f"{word:0{digits}x}\n")

    # Build the bench
    bench = write_bench(folder, module, ports, count, traced, cycles, snapshots)
    models = [need(ROOT / "tb" / "models" / name, "model") for name in MODELS]
    sources = [bench, cell_models(args, work), *models, clock_gate_models(folder, netlists), *netlists]

    # Verilate each repeated block once
    hierarchy = []
    if blocks:
        config = folder / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
        hierarchy = ["--hierarchical", config]

    command = ["verilator", "--binary", "-j", args.jobs, "--top-module", "scan_shift_tb", "-o", "scan_shift_tb",
               "--Mdir", folder / "obj", "--timescale", "1ns/100ps", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", *COMPILER, *hierarchy, *sources]
    build_seconds = run_tool(f"{level}_verilator", command, folder, args.timeout)
    run_seconds = run_tool(f"{level}_simulation", [folder / "obj" / "scan_shift_tb"], folder, args.timeout,
                           cwd=folder)

    # Compare the outputs
    # The first length samples of a chain show its state from before the shift.
    lines = need(folder / "observed.hex", "simulation output").read_text().split()
    if len(lines) != cycles + 1:
        raise CheckError(f"{level}: the simulation wrote {len(lines)} of {cycles + 1} output samples")
    words = [int(line, 16) for line in lines]
    results = {}
    for chain, (owner, length) in sorted(chains.items()):
        observed = [(word >> chain) & 1 for word in words]
        mismatches = [cycle for cycle in range(length, cycles + 1)
                      if observed[cycle] != sent[chain][cycle - length] ^ (length & 1)]
        note = ""
        if mismatches:
            seen = stream_delay(observed, sent[chain], cycles)
            note = f"first mismatch at cycle {mismatches[0]}, output fits " + (
                f"a length of {seen[0]}" + (" with an extra inversion" if seen[1] != seen[0] & 1 else "")
                if seen else "no chain length")
        results[chain] = {"owner": owner, "length": length, "checked": cycles + 1 - length,
                          "mismatches": len(mismatches), "states": 0, "wrong": 0, "notes": [note] if note else []}

    # Compare the flop states
    # After a given cycle, flop i of a chain holds the bit sent i cycles earlier, inverted i times.
    lines = need(folder / "states.txt", "simulation states").read_text().splitlines()
    if len(lines) != len(snapshots) * len(traced):
        raise CheckError(f"{level}: the simulation wrote {len(lines)} of {len(snapshots) * len(traced)} state lines")
    wrong_flops = {}
    for line in lines:
        cycle, chain, bits = line.split()
        cycle, chain = int(cycle), int(chain)
        flops = traced[chain]
        if len(bits) != len(flops):
            raise CheckError(f"{level}: state line of chain {chain} has {len(bits)} bits for {len(flops)} flops")
        result = results[chain]
        for position, flop in enumerate(flops, start=1):
            result["states"] += 1
            if int(bits[position - 1]) != sent[chain][cycle - position] ^ (position & 1):
                result["wrong"] += 1
                wrong_flops.setdefault(chain, {}).setdefault(position, flop)
    for chain, flops in wrong_flops.items():
        listed = ", ".join(f"{position} ({plain_name(flop)})" for position, flop in sorted(flops.items())[:4])
        more = f" and {len(flops) - 4} more" if len(flops) > 4 else ""
        results[chain]["notes"].append(f"{len(flops)} flops hold wrong bits: {listed}{more}")

    return {"level": level, "chains": results, "cycles": cycles, "snapshots": len(snapshots),
            "build": build_seconds, "run": run_seconds}


def report(outcome, lines):
    level = outcome["level"]
    lines.append(f"{level}: {len(outcome['chains'])} chains, {outcome['cycles']} shift cycles, "
                 f"{outcome['snapshots']} state snapshots, build {outcome['build']:.0f} s, "
                 f"simulation {outcome['run']:.0f} s")
    lines.append(f"{'chain':>5}  {'owner':<12} {'length':>6} {'checked':>7} {'mismatch':>8} "
                 f"{'states':>6} {'wrong':>5}  note")
    failed = []
    for chain, result in outcome["chains"].items():
        lines.append(f"{chain:>5}  {result['owner']:<12} {result['length']:>6} {result['checked']:>7} "
                     f"{result['mismatches']:>8} {result['states']:>6} {result['wrong']:>5}  "
                     f"{'; '.join(result['notes'])}".rstrip())
        if result["mismatches"] or result["wrong"]:
            failed.append(chain)
    lines.append(f"{level}: " + (f"FAIL on chains {', '.join(map(str, failed))}" if failed else "PASS"))
    return not failed


def main():
    args = arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    passed = True
    try:
        part_chains = read_chains(args.part_chains)
        part_netlist = netlist(args.part_netlist, "part", args, work)
        part_ports = module_ports(part_netlist, "froct_part")

        # Check the partition alone, with every flop traced
        if args.level in ("part", "both"):
            chains = {chain: ("froct_part", len(flops)) for chain, flops in part_chains.items()}
            outcome = simulate("part", "froct_part", [part_netlist], part_ports, chains, part_chains, args, work)
            passed &= report(outcome, lines)

        # Check the top with the partition netlist in every instance
        # A partition's chains are checked at the top's ports, and the top's own flops are traced.
        if args.level in ("top", "both"):
            top_chains = read_chains(args.top_chains)
            top_netlist = netlist(args.top_netlist, "top", args, work)
            top_ports = module_ports(top_netlist, "froct")
            instances = partition_instances(top_netlist, "froct_part")
            width = max(part_chains) + 1
            chains = {}
            for name, index in sorted(instances.items(), key=lambda item: item[1]):
                for chain, flops in part_chains.items():
                    chains[width * index + chain] = (f"{name}/{chain}", len(flops))
            for chain, flops in top_chains.items():
                if chain in chains:
                    raise CheckError(f"top chain {chain} is also a partition chain ({chains[chain][0]})")
                chains[chain] = ("froct", len(flops))
            say(f"top: {len(instances)} partition instances, {len(chains)} chains")
            outcome = simulate("top", "froct", [top_netlist, part_netlist], top_ports, chains, top_chains, args,
                               work, blocks=("froct_part",))
            passed &= report(outcome, lines)
    except CheckError as error:
        print(f"scan shift: ERROR {error}", file=sys.stderr, flush=True)
        return 2

    (work / "scan_shift.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"report in {work / 'scan_shift.rpt'}")
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

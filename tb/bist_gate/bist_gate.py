#!/usr/bin/env python3
"""Memory BIST through the TAP on the routed netlists."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BENCH = [HERE / "chip_tap.sv", HERE / "bist_gate_tb.sv"]
CLOCK_GATE_MODEL = ROOT / "tb" / "scan" / "sg13g2_slgcp_1.v"

CELL_LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = "sg13g2_sram/verilog"

SRAMS = {
    "even": ("RM_IHPSG13_1P_64x64_c2_bm_bist", 64),
    "odd": ("RM_IHPSG13_1P_64x64_c2_bm_bist", 64),
    "reorder": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 64),
}
SRAM_ORDER = ["even", "odd", "reorder"]
PARTITIONS = [f"u_ant{antenna}" for antenna in range(4)]

JOBS = 2
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 900


class CheckError(Exception):
    pass


def say(line, log=None):
    print(line, flush=True)
    if log:
        log.write(line + "\n")
        log.flush()


def run(command, log, cwd=None, timeout=BUILD_TIMEOUT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def modules(text):
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)


def instances(text):
    """Cell, instance name pairs of a structural netlist."""
    found = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", flags=re.M)
    for match in pattern.finditer(text):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append((match.group(1), match.group(2)))
    return found


def read_netlists(top_path, partition_path, log):
    """The two routed netlists, checked to be cells, SRAMs and the partition only."""
    top_raw = top_path.read_bytes()
    partition_raw = partition_path.read_bytes()
    top_text = strip_comments(top_raw.decode())
    partition_text = strip_comments(partition_raw.decode())
    if modules(top_text) != ["rxfe_top"]:
        raise CheckError(f"{top_path} must define rxfe_top alone, it defines {', '.join(modules(top_text))}")
    if modules(partition_text) != ["rxfe_antenna"]:
        raise CheckError(f"{partition_path} must define rxfe_antenna alone, "
                         f"it defines {', '.join(modules(partition_text))}")

    top_cells = instances(top_text)
    partitions = sorted(name for cell, name in top_cells if cell == "rxfe_antenna")
    if partitions != PARTITIONS:
        raise CheckError(f"the top instantiates rxfe_antenna as {', '.join(partitions) or 'nothing'}")
    partition_cells = instances(partition_text)
    for cell, name in top_cells + partition_cells:
        if not (cell.startswith("sg13g2_") or cell.startswith("RM_IHPSG13_") or cell == "rxfe_antenna"):
            raise CheckError(f"{name} is a {cell}, which is neither a kit cell, an SRAM nor the partition")
    if any(cell.startswith("RM_IHPSG13_") for cell, _ in top_cells):
        raise CheckError("the top netlist holds an SRAM of its own")
    for path, module, cells, raw in ((top_path, "rxfe_top", top_cells, top_raw),
                                     (partition_path, "rxfe_antenna", partition_cells, partition_raw)):
        say(f"{module:12} {path}, {len(cells)} instances, sha256 {hashlib.sha256(raw).hexdigest()[:12]}", log)

    # Each SRAM by the wrapper name in its instance path
    srams = {}
    for cell, name in partition_cells:
        if not cell.startswith("RM_IHPSG13_"):
            continue
        roles = [role for role in SRAMS if f"{role}_sram" in name]
        if len(roles) != 1:
            raise CheckError(f"SRAM {name} ({cell}) belongs to none of the even, odd and reorder wrappers")
        role = roles[0]
        if cell != SRAMS[role][0]:
            raise CheckError(f"the {role} SRAM {name} is a {cell}, not a {SRAMS[role][0]}")
        if role in srams:
            raise CheckError(f"two {role} SRAMs, {srams[role]} and {name}")
        srams[role] = name
    if sorted(srams) != sorted(SRAMS):
        raise CheckError(f"the partition holds the SRAMs {', '.join(sorted(srams)) or 'none'}")
    return srams


def parse_fault(text):
    try:
        antenna, role, bit, value = text.split(":")
        antenna, bit, value = int(antenna), int(bit), int(value)
    except ValueError:
        raise CheckError(f"fault {text} is not ANTENNA:SRAM:BIT:VALUE")
    if antenna not in range(4) or role not in SRAMS or bit not in range(SRAMS[role][1]) or value not in (0, 1):
        raise CheckError(f"fault {text} names no SRAM output bit")
    return antenna, role, bit, value


def fingerprint(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        status = path.stat()
        digest.update(f"{path.resolve()} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def build(args, out, log):
    """Cell models, fault statement and the Verilator model, unless nothing changed."""
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / CELL_LIBERTY
    sram_models = [kit / SRAM_MODELS / f"{SRAMS[role][0]}.v" for role in ("even", "reorder")]
    sram_models.append(kit / SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    netlists = [args.top, args.partition]
    for path in netlists + [liberty, CLOCK_GATE_MODEL] + sram_models + BENCH:
        if not path.is_file():
            raise CheckError(f"{path} not found")

    srams = read_netlists(args.top, args.partition, log)
    antenna, role, bit, value = parse_fault(args.fault)
    for name in SRAM_ORDER:
        say(f"SRAM {name:8} {srams[name]} ({SRAMS[name][0]})", log)

    # Fault statement for the bench
    target = f"u_dut.u_ant{antenna}.{srams[role]} .A_DOUT[{bit}]"
    say(f"fault u_ant{antenna}.{srams[role]} A_DOUT[{bit}] stuck at {value}, "
        f"fail bit {3 * antenna + SRAM_ORDER.index(role)}", log)
    (out / "fault.svh").write_text(
        f'      $display("fault on u_ant{antenna} {role} SRAM: A_DOUT[{bit}] forced to {value}");\n'
        f"      force {target} = 1'b{value};\n")

    binary = out / "obj" / "Vbist_gate_tb"
    stamp = out / "build.stamp"
    key = fingerprint(netlists + [liberty, CLOCK_GATE_MODEL, Path(__file__)] + sram_models + BENCH, args.fault)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        say("model up to date, not rebuilt", log)
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    started = time.time()

    # Cell models from the kit's Liberty, plus the clock gate that it leaves out
    cells = out / "sg13g2_cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    if run(["yosys", "-q", "-p", script], out / "cells.log") != 0:
        raise CheckError(f"yosys did not write the cell models, see {out / 'cells.log'}")

    # The scoped DFG pass takes minutes on the flat top for little gain, as in the scan bench
    command = ["verilator", "--binary", "-j", str(JOBS), "--build-jobs", str(JOBS),
               "-fno-dfg-scoped", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "bist_gate_tb", "--Mdir", str(out / "obj"), f"-I{out}"]
    command += [str(path) for path in BENCH + netlists + [cells, CLOCK_GATE_MODEL] + sram_models]
    status = run(command, out / "build.log")
    if status != 0 or not binary.is_file():
        tail = (out / "build.log").read_text().strip().splitlines()[-15:]
        raise CheckError(f"verilator failed (exit {status}), see {out / 'build.log'}:\n" + "\n".join(tail))
    stamp.write_text(key)
    return binary, time.time() - started


def simulate(binary, out, name, fault, expected, log):
    """One run of the bench, judged from its own lines."""
    plusargs = [f"+expect={expected:03x}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    if fault:
        plusargs.append("+fault")
    run_log = out / f"{name}.log"
    started = time.time()
    status = run([str(binary)] + plusargs, run_log, cwd=out, timeout=RUN_TIMEOUT)
    elapsed = time.time() - started
    lines = run_log.read_text().splitlines()
    for line in lines:
        if re.match(r"(ERROR|fault|fail |done seen|u_ant|status|Capture-IR|BIST_GATE|simulated)", line):
            say(f"  {line}", log)

    problems = []
    if status != 0:
        problems.append(f"the simulation ended with exit {status}")
    if "BIST_GATE PASS" not in lines:
        verdicts = [line for line in lines if line.startswith("BIST_GATE")]
        problems.append(verdicts[0] if verdicts else "the bench gave no verdict")
    read = [line for line in lines if line.startswith("fail bits ")]
    wanted = f"fail bits 0x{expected:03x}, expected 0x{expected:03x}, done 1"
    if read != [wanted]:
        problems.append(f"read {read[0] if read else 'no fail bits'}, the run expects 0x{expected:03x} with done 1")
    result = "FAIL" if problems else "PASS"
    say(f"run {name}: {result} in {elapsed:.1f} s" + (f"  {'; '.join(problems)}" if problems else ""), log)
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="routed rxfe_top netlist")
    parser.add_argument("--partition", type=Path, required=True, help="routed rxfe_antenna netlist")
    parser.add_argument("--fault", default="2:odd:37:1", help="ANTENNA:SRAM:BIT:VALUE stuck at the SRAM's A_DOUT")
    parser.add_argument("--runs", default="good,fault",
                        help="good, fault, and fault-clean (the fault judged as a good run, which must fail)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    log = open(out / "bist_gate.log", "w")
    started = time.time()
    runs = args.runs.split(",")

    try:
        if not runs or any(name not in ("good", "fault", "fault-clean") for name in runs):
            raise CheckError(f"unknown run in {args.runs}")
        binary, built = build(args, out, log)
        if built:
            say(f"model built in {built:.0f} s", log)
    except CheckError as error:
        say(f"FAIL {error}", log)
        say(f"bist-gate: 0 passed, {len(runs)} failed", log)
        return 1

    antenna, role, _, _ = parse_fault(args.fault)
    fault_bit = 1 << (3 * antenna + SRAM_ORDER.index(role))
    passed = failed = 0
    for name in runs:
        fault = name != "good"
        expected = fault_bit if name == "fault" else 0
        if simulate(binary, out, name, fault, expected, log):
            passed += 1
        else:
            failed += 1
    say(f"bist-gate: {passed} passed, {failed} failed in {time.time() - started:.0f} s", log)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 5
SEEDS = (1, 2)

failures = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    failures.append(message)


def finish(started):
    seconds = time.time() - started
    if failures:
        print(f"scan-shift: FAIL ({len(failures)} failures, {seconds:.0f} s)")
        sys.exit(1)
    print(f"scan-shift: PASS ({seconds:.0f} s)")
    sys.exit(0)


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    return result.returncode


# NETLIST PARSING
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]:(){},.;=])")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        yield match.group(1)
        position = match.end()


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def expression(self):
        """Reads a net, a bit, a constant or a concatenation, and returns the name of a net or bit."""
        item = self.take()
        if item == "{":
            depth = 1
            while depth:
                part = self.take()
                depth += {"{": 1, "}": -1}.get(part, 0)
            return None
        if item[0].isdigit():
            return None
        name = item
        if self.peek() == "[":
            self.take()
            bit = self.take()
            if self.peek() == ":":
                self.take()
                self.take()
                self.take("]")
                return None
            self.take("]")
            name = f"{item}[{bit}]"
        return name


def read_netlist(path, top):
    reader = Reader(open(path).read())
    instances = {}
    assigns = {}
    while reader.peek() is not None:
        if reader.take() == "module" and reader.peek() == top:
            break
    else:
        raise ValueError(f"no module {top}")
    reader.skip_to(";")
    while True:
        item = reader.take()
        if item == "endmodule":
            return instances, assigns
        if item in ("input", "output", "inout", "wire", "supply0", "supply1"):
            reader.skip_to(";")
        elif item == "assign":
            left = reader.expression()
            reader.take("=")
            right = reader.expression()
            reader.take(";")
            if left is not None:
                assigns[left] = right
        else:
            master = item
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                if reader.peek() != ")":
                    pins[pin] = reader.expression()
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            instances[name] = (master, pins)


def read_directions(paths):
    """Pin directions of every model module, from ANSI and plain port lists."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            ports = directions.setdefault(module, {})
            for direction, name in re.findall(
                    r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?(?:\s*\[[^\]]*\])?\s+(\w+)", body):
                ports[name] = direction
    return directions


# CHAIN TRACE
# Each chain is followed back from its scan output, through buffers and
# inverters, register by register along the scan inputs.
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")


def trace(chain, instances, assigns, drivers):
    net = f"scan_out[{chain}]"
    registers = []
    buffers = 0
    inverted = False
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return list(reversed(registers)), buffers, inverted, None
        if net is None:
            return registers, buffers, inverted, "an open scan input"
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return registers, buffers, inverted, f"{net}, another chain's input"
        if net in seen:
            return registers, buffers, inverted, f"a loop through {net}"
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return registers, buffers, inverted, f"net {net}, which nothing drives"
        name = drivers[net]
        master, pins = instances[name]
        if "SCD" in pins or master.startswith("sg13g2_sdf"):
            registers.append(name)
            net = pins.get("SCD")
            continue
        match = PASS_CELLS.match(master)
        if not match:
            return registers, buffers, inverted, f"{name} ({master}), which is no buffer or register"
        buffers += 1
        if match.group(1) == "inv":
            inverted = not inverted
        net = pins.get("A")


def stitched_lengths(log):
    lengths = {}
    for line in open(log):
        if not line.startswith("scan chain "):
            continue
        match = re.fullmatch(r"scan chain (\d+) on (\w+): (\d+) registers", line.strip())
        if not match:
            fail(f"cannot read '{line.strip()}' in {log}")
            continue
        lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--log", required=True, help="global placement log that reports the stitched chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # INPUTS
    pdk = os.environ.get("PDK_ROOT", "")
    liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sram_models = [f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    bench = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
    clock_gate = os.path.join(ROOT, "tests/cells/sg13g2_slgcp_1.sv")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [args.odb, args.log, liberty, bench, clock_gate] + sram_models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if failures:
        finish(started)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # NETLIST AND MODELS
    netlist = os.path.join(work, "netlist.v")
    env = dict(os.environ, SCAN_ODB=os.path.abspath(args.odb), SCAN_NETLIST=netlist)
    if run(["openroad", "-exit", "-no_init", "scripts/scan_netlist.tcl"], f"{work}/netlist.log", env) \
            or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist, see {work}/netlist.log")
        finish(started)
    for line in open(f"{work}/netlist.log"):
        if line.startswith("netlist:"):
            print(line.strip())

    cells = os.path.join(work, "cells.v")
    env = dict(os.environ, TMPDIR="/tmp")
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
           f"{work}/cells.log", env) or not os.path.isfile(cells):
        fail(f"yosys could not write cell models from {liberty}, see {work}/cells.log")
        finish(started)

    # TRACE
    try:
        instances, assigns = read_netlist(netlist, "moab_mud")
    except ValueError as error:
        fail(f"{netlist}: {error}")
        finish(started)
    directions = read_directions([cells, clock_gate] + sram_models)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"{name} is a {master}, which has no model")
            continue
        for pin, net in pins.items():
            if net is not None and directions[master].get(pin) == "output":
                drivers[net] = name
    scan_registers = sum(1 for master, pins in instances.values() if master.startswith("sg13g2_sdf"))

    stitched = stitched_lengths(args.log)
    lengths = {}
    inverted = {}
    chained = 0
    for chain in range(CHAINS):
        registers, buffers, inverted[chain], problem = trace(chain, instances, assigns, drivers)
        clock, length = stitched.get(chain, (None, None))
        if length is None:
            fail(f"chain {chain}: {args.log} does not report it")
        if problem:
            fail(f"chain {chain}: the trace back from scan_out[{chain}] stops after {len(registers)} registers, "
                 f"at {problem}")
            lengths[chain] = length
            continue
        chained += len(registers)
        lengths[chain] = len(registers) if length is None else length
        plural = "" if buffers == 1 else "s"
        print(f"chain {chain}: {len(registers)} registers and {buffers} buffer{plural} in the netlist, "
              f"{length} stitched on {clock}{', inverted' if inverted[chain] else ''}")
        if length is not None and length != len(registers):
            fail(f"chain {chain}: the netlist holds {len(registers)} registers, placement stitched {length}")
    if chained != scan_registers and not failures:
        fail(f"{scan_registers - chained} of {scan_registers} scan registers are on no chain")
    if any(length is None for length in lengths.values()):
        finish(started)

    # BUILD
    binary = os.path.join(work, "obj", "scan_shift")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
               "--top-module", "scan_shift_tb", "--Mdir", f"{work}/obj", "-o", "scan_shift",
               bench, clock_gate, cells] + sram_models + [netlist]
    building = time.time()
    if run(command, f"{work}/build.log") or not os.path.isfile(binary):
        fail(f"verilator could not build the netlist, see {work}/build.log")
        finish(started)
    print(f"build: {time.time() - building:.0f} s")

    # SHIFT
    # Verilator has two states, so each run starts from another random state.
    # A bit that depends on the start, which would be X in four states, then
    # differs from the pattern in at least one run.
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+invert{chain}" for chain in range(CHAINS) if inverted[chain]]
    for seed in SEEDS:
        log = f"{work}/shift_seed{seed}.log"
        status = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + plusargs, log)
        lines = [line.rstrip() for line in open(log)]
        verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
        for line in lines:
            if line.startswith("FAIL "):
                fail(f"seed {seed}: {line[5:]}")
            elif line.startswith("chain ") and seed == SEEDS[0]:
                print(line)
        if status or verdicts != ["SCAN SHIFT PASS"]:
            if not any(line.startswith("FAIL ") for line in lines):
                fail(f"seed {seed}: the simulation ended without a verdict, see {log}")
            else:
                print(f"seed {seed}: {verdicts[-1] if verdicts else 'no verdict'}")
        else:
            print(f"seed {seed}: SCAN SHIFT PASS")
    finish(started)


if __name__ == "__main__":
    main()

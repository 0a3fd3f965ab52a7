#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist in Icarus Verilog."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(PROJECT, "tests/scan/scan_shift_tb.sv")
CLOCK_GATE_MODEL = os.path.join(PROJECT, "tb/cells/ICGx1_ASAP7_75t_L.sv")
MACRO_MODELS = os.path.join(PROJECT, "rtl/macros")

LIBERTY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
LIBERTY_FLAVORS = ["LVT", "RVT", "SLVT"]

# Ports that the bench drives itself
BENCH_PORTS = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n",
               "scan_en", "test_mode", "scan_in", "scan_out"]

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.DOTALL)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected 'module', found '{word}'")
            if self.top is not None:
                raise NetlistError(f"more than one module ({self.top}, {self.peek()}), the netlist is not flat")
            self.top = self.take()
            self.skip_to(";")
            self.parse_items()
        del self.tokens
        if self.top is None:
            raise NetlistError("no module")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        word = self.tokens[self.position]
        self.position += 1
        if expected is not None and word != expected:
            raise NetlistError(f"expected '{expected}', found '{word}' in module {self.top}")
        return word

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_items(self):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                bits = self.parse_range()
                for name in self.parse_names():
                    self.ports[name] = (word, bits)
                    if bits:
                        self.ranges[name] = bits
            elif word in ("wire", "tri", "reg", "supply0", "supply1"):
                bits = self.parse_range()
                for name in self.parse_names():
                    if bits:
                        self.ranges[name] = bits
            elif word == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.parse_instance(word)

    def parse_names(self):
        names = []
        while True:
            names.append(self.take())
            if self.take() == ";":
                return names

    def parse_instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"instance {name} of {cell} has an unnamed connection")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def skip_balanced(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def parse_expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        if "'" in word:
            width = int(word.split("'")[0] or 1)
            return [word] if width == 1 else ["constant"] * width
        bits = self.ranges.get(word)
        if self.peek() == "[" and self.tokens[self.position + 2] == ":":
            bits = self.parse_range()
        elif self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{word}[{index}]"]
        if bits is None:
            return [word]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{word}[{i}]" for i in range(msb, lsb + step, step)]


# Cell models

def build_cell_models(liberty_dir, build):
    files = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*")))
            if len(found) != 1:
                raise NetlistError(f"expected one {group} {flavor} SS Liberty file in {liberty_dir}, found {len(found)}")
            files.append(found[0])

    # The clock gate's Liberty view has no function, so Yosys skips it and
    # the project's own model stands in.
    models = os.path.join(build, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {f}; " for f in files) + f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise NetlistError("yosys could not build the cell models: " + result.stderr.strip()[-300:])
    return models


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))


def write_missing_models(netlist, known, path):
    used = defaultdict(list)
    for cell, name, pins in netlist.instances:
        used[cell].append(pins)
    lines = []
    for cell in sorted(set(used) - known):
        if cell.startswith("ICG"):
            lines += [f"module {cell} (output GCLK, input ENA, input SE, input CLK);",
                      # 'cell' is a keyword of SystemVerilog's configurations
                      "  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                      "endmodule"]
        elif all(not pins for pins in used[cell]):
            lines += [f"module {cell};", "endmodule"]
        else:
            raise NetlistError(f"no simulation model for cell {cell}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Chain trace

def trace_chains(netlist, chains):
    buffers = {}
    flops = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(netlist.instances):
        if "SI" in pins and "SE" in pins:
            output = "QN" if "QN" in pins else "Q"
            flops[index] = (pins.get(output, [None])[0], 1 if output == "QN" else 0)
            if pins["SI"]:
                loads[pins["SI"][0]].append(("flop", index))
        elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pins.get("A") and pins.get("Y"):
            buffers[index] = (pins["Y"][0], 1 if "INV" in cell else 0)
            loads[pins["A"][0]].append(("buffer", index))
    for left, right in netlist.assigns:
        loads[right].append(("assign", left))
    outputs = {f"scan_out[{i}]": i for i in range(chains)}

    # Scan flops and scan_out ports reached from a net through buffers and
    # inverters, with the inversion on the way
    def reach(start):
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], invert))
            for kind, item in loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", item, invert))
                elif kind == "buffer":
                    stack.append((buffers[item][0], invert ^ buffers[item][1]))
                else:
                    stack.append((item, invert))
        return found

    traced = []
    failures = {}
    owner = {}
    for chain in range(chains):
        members = []
        invert = 0
        source = f"scan_in[{chain}]"
        net = source
        while True:
            found = reach(net)
            if len(found) != 1:
                what = "no scan flop and no scan_out" if not found else f"{len(found)} scan inputs or outputs"
                failures[chain] = f"{source} reaches {what}"
                break
            kind, item, step = found[0]
            invert ^= step
            if kind == "port":
                if item != chain:
                    failures[chain] = f"ends at scan_out[{item}]"
                elif not members:
                    failures[chain] = "has no flop"
                break
            if item in owner:
                failures[chain] = f"reaches {netlist.instances[item][1]}, already on chain {owner[item]}"
                break
            owner[item] = chain
            members.append(item)
            net, flop_invert = flops[item]
            invert ^= flop_invert
            source = f"flop {len(members)} ({netlist.instances[item][1]})"
        traced.append((members, invert))

    unchained = [netlist.instances[i][1] for i in flops if i not in owner]
    return traced, failures, unchained, len(flops)


# Bench files

def write_bench_includes(netlist, traced, failures, build):
    chains = len(traced)
    checked = [len(m) if c not in failures else 0 for c, (m, _) in enumerate(traced)]
    lines = [f"localparam int CHAINS = {chains};",
             f"localparam int LONGEST = {max(checked)};",
             "",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {c}: return {length};" for c, length in enumerate(checked)]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic logic chain_invert(input int chain);",
              "  case (chain)"]
    lines += [f"    {c}: return 1'b{invert};" for c, (_, invert) in enumerate(traced)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction"]
    with open(os.path.join(build, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    missing = [p for p in BENCH_PORTS if p not in netlist.ports]
    if missing:
        raise NetlistError("the netlist has no port " + ", ".join(missing))
    for port in ("scan_in", "scan_out"):
        bits = netlist.ports[port][1]
        if bits is None or abs(bits[0] - bits[1]) + 1 != chains or min(bits) != 0:
            raise NetlistError(f"{port} is not [{chains - 1}:0]")
    connections = []
    for port, (direction, bits) in netlist.ports.items():
        if port in BENCH_PORTS:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    text = f"{netlist.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n"
    with open(os.path.join(build, "scan_dut.svh"), "w") as handle:
        handle.write(text)


def write_chain_list(netlist, traced, failures, path):
    with open(path, "w") as handle:
        handle.write("chain flops inverted first last status\n")
        for chain, (members, invert) in enumerate(traced):
            first = netlist.instances[members[0]][1] if members else "-"
            last = netlist.instances[members[-1]][1] if members else "-"
            status = failures.get(chain, "traced").replace(" ", "_")
            handle.write(f"{chain} {len(members)} {invert} {first} {last} {status}\n")


# Compile and simulate

def run(command, log, limit):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def check(args):
    start = time.time()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "scan_shift.log")
    open(log, "w").close()
    failures = {}
    problems = []
    flop_count = 0
    chains = 0

    def verdict():
        for chain in sorted(failures):
            print(f"scan: chain {chain}: {failures[chain]}")
        for problem in problems:
            print(f"scan: {problem}")
        if failures:
            first = min(failures)
            if len(failures) == 1:
                line = f"SCAN FAIL chain {first}: {failures[first]}"
            else:
                line = "SCAN FAIL chains " + " ".join(str(c) for c in sorted(failures)) + f": {len(failures)} of {chains} chains broken"
        elif problems:
            line = f"SCAN FAIL {problems[0]}"
        else:
            line = f"SCAN PASS {chains} chains {flop_count} flops"
        with open(log, "a") as handle:
            handle.write(line + "\n")
        print(line)
        return 0 if line.startswith("SCAN PASS") else 1

    if not os.path.isfile(args.netlist):
        problems.append(f"no netlist {args.netlist}")
        return verdict()

    # Netlist and chains
    try:
        netlist = Netlist(args.netlist)
        bits = netlist.ports.get("scan_in", ("input", None))[1]
        if bits is None:
            raise NetlistError("the netlist has no scan_in bus")
        chains = abs(bits[0] - bits[1]) + 1
        traced, failures, unchained, scan_flops = trace_chains(netlist, chains)
        flop_count = sum(len(m) for m, _ in traced)
        if unchained:
            problems.append(f"{len(unchained)} of {scan_flops} scan flops are on no chain, {unchained[0]} first")
        write_chain_list(netlist, traced, failures, os.path.join(build, "chains.txt"))
        write_bench_includes(netlist, traced, failures, build)
        print(f"scan: {args.netlist}: {chains} chains, {flop_count} of {scan_flops} scan flops traced "
              f"({time.time() - start:.0f} s)")

        models = build_cell_models(args.liberty, build)
        known = module_names(models) | module_names(CLOCK_GATE_MODEL)
        macros = sorted(glob.glob(os.path.join(MACRO_MODELS, "*.sv")))
        for path in macros:
            known |= module_names(path)
        extra = os.path.join(build, "extra_cells.v")
        write_missing_models(netlist, known, extra)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        problems.append(str(error))
        return verdict()
    del netlist

    if all(len(m) == 0 or c in failures for c, (m, _) in enumerate(traced)):
        problems.append("no chain traced, nothing to simulate")
        return verdict()

    # Compile
    image = os.path.join(build, "scan_shift.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "scan_shift_tb", "-I", build, "-o", image,
               models, extra, CLOCK_GATE_MODEL] + macros + [args.netlist, BENCH]
    code = run(command, log, args.timeout)
    if code is None:
        problems.append(f"compile time-out after {args.timeout} s")
        return verdict()
    if code != 0:
        problems.append(f"compile error, see {log}")
        return verdict()
    compiled = time.time()

    # Simulate
    code = run(["vvp", "-n", image], log, args.timeout)
    if code is None:
        problems.append(f"simulation time-out after {args.timeout} s")
        return verdict()
    print(f"scan: trace and compile {compiled - start:.0f} s, simulation {time.time() - compiled:.0f} s, log {log}")
    with open(log) as handle:
        text = handle.read()
    simulated = {c for c, (m, _) in enumerate(traced) if m and c not in failures}
    reported = set()
    for chain, status, detail in re.findall(r"^chain (\d+): (pass|FAIL), (.*)$", text, re.MULTILINE):
        chain = int(chain)
        reported.add(chain)
        if status == "FAIL":
            failures[chain] = detail
    if reported != simulated:
        problems.append(f"the bench reported {len(reported)} of {len(simulated)} chains")
    if code != 0 or not re.search(r"^SHIFT DONE$", text, re.MULTILINE):
        problems.append(f"the simulation ended without finishing, vvp exit code {code}")
    return verdict()


# Broken copy for the self-test

def break_chain(args):
    netlist = Netlist(args.netlist)
    bits = netlist.ports["scan_in"][1]
    traced, failures, _, _ = trace_chains(netlist, abs(bits[0] - bits[1]) + 1)
    members = traced[args.chain][0]
    if args.chain in failures or not members:
        sys.exit(f"chain {args.chain} does not trace in {args.netlist}")
    cell, name, _ = netlist.instances[members[len(members) // 2]]
    with open(args.netlist) as handle:
        text = handle.read()
    instance = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"(?=[\s(])\s*\(", text)
    pin = re.compile(r"\." + args.pin + r"\(([^()]*)\)")
    connection = pin.search(text, instance.end(), text.index(";", instance.end()))
    text = text[:connection.start()] + f".{args.pin}(1'b0)" + text[connection.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {args.pin} of {name} (flop {len(members) // 2 + 1} of {len(members)} on chain {args.chain}) "
          f"tied low, was {connection.group(1).strip()}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run_check = commands.add_parser("check")
    run_check.add_argument("netlist")
    run_check.add_argument("--build", default="build/scan")
    run_check.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    run_check.add_argument("--timeout", type=int, default=300)
    run_break = commands.add_parser("break")
    run_break.add_argument("netlist")
    run_break.add_argument("out")
    run_break.add_argument("--chain", type=int, required=True)
    run_break.add_argument("--pin", choices=["SI", "SE"], required=True)
    args = parser.parse_args()
    if args.command == "check":
        sys.exit(check(args))
    break_chain(args)


if __name__ == "__main__":
    main()

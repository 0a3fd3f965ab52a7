#!/usr/bin/env python3
"""Power at TT of a placed database on the bench's workload run.

With --signoff, sign-off's own power/instances.tsv of the database is broken
down the same way instead, with no simulation of our own."""

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict

from scan_shift import (CLOCK_GATE_MODEL, MACRO_MODELS, PROJECT, Netlist, NetlistError, build_cell_models,
                        module_names, write_missing_models)

DUMP = os.path.join(PROJECT, "tests/power/activity_dump.sv")
LIMITS = os.path.join(PROJECT, "signoff/iommu.limits.toml")
TCL = os.path.join(PROJECT, "scripts/power_estimate.tcl")
KINDS_TCL = os.path.join(PROJECT, "scripts/power_kinds.tcl")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4"]
KINDS = ["clock_tree", "clock_gate", "flop", "combinational"]


class PowerError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=PROJECT, **options).returncode
    return code


def digest(command, paths):
    result = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        with open(path, "rb") as handle:
            result.update(path.encode() + b"\0" + handle.read())
    return result.hexdigest()


def stripped(name):
    return name.replace("\\", "")


# Netlist and simulation

def write_netlist(args, out):
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {args.db}\nwrite_verilog {out}/netlist.v\n")
    if run(OPENROAD + [script], os.path.join(out, "netlist.log")) != 0:
        raise PowerError(f"could not write the netlist of {args.db}, see {out}/netlist.log")
    return os.path.join(out, "netlist.v")


def simulate(args, out, netlist):
    models = build_cell_models(args.liberty, out)
    macros = sorted(glob.glob(os.path.join(MACRO_MODELS, "*.sv")))
    known = module_names(models) | module_names(CLOCK_GATE_MODEL)
    for path in macros:
        known |= module_names(path)
    extra = os.path.join(out, "extra_cells.v")
    write_missing_models(Netlist(netlist), known, extra)

    sources = [models, extra, CLOCK_GATE_MODEL] + macros + [netlist] + args.bench + [DUMP]
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", args.top,
               "-Mdir", os.path.join(out, "obj")] + sources

    # The same sources reuse the last build
    binary = os.path.join(out, "obj", "V" + args.top)
    stamp = os.path.join(out, "obj", "sources.sha256")
    signature = digest(command, sources)
    started = time.time()
    if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == signature):
        if os.path.exists(stamp):
            os.remove(stamp)
        if run(command, os.path.join(out, "build.log")) != 0:
            raise PowerError(f"Verilator could not build the gate-level bench, see {out}/build.log")
        with open(stamp, "w") as handle:
            handle.write(signature)
    compiled = time.time()

    # A run passes as in the bench's own make target
    vcd = os.path.join(out, "activity.vcd")
    log = os.path.join(out, "workload.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    code = run([binary] + args.plusargs + [f"+power_vcd={vcd}"], log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    last = [line for line in lines if not line.startswith(("- ", "DUMP END "))][-1:]
    failed = [line for line in lines if any(word in line for word in ("BENCH FAIL", "%Error", "Assertion failed"))]
    if code != 0 or last != ["BENCH PASS"] or failed:
        raise PowerError(f"the workload run on the netlist did not pass (exit code {code}), see {log}")
    if not os.path.exists(vcd):
        raise PowerError(f"the workload run wrote no {vcd}")

    # A complete file reaches within 1 ns of the end of the run, since the
    # clocks toggle every 0.6 ns.
    end = [int(line.split()[2]) for line in lines if line.startswith("DUMP END ")]
    with open(vcd, "rb") as handle:
        handle.seek(max(0, os.path.getsize(vcd) - 65536))
        times = [int(line[1:]) for line in handle.read().split(b"\n") if re.fullmatch(rb"#\d+", line)]
    run_end = end[0] if len(end) == 1 else None
    vcd_end = times[-1] if times else None
    if run_end is None or vcd_end is None or not 0 <= run_end - vcd_end < 1000:
        raise PowerError(f"{vcd} is incomplete: its last time is {vcd_end} ps, the run ended at {run_end} ps")
    return vcd, compiled - started, time.time() - compiled


# Breakdown

def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                fields[key] = float(fields[key]) * 1e3
            fields["instance"] = stripped(fields["instance"])
            rows.append(fields)
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def output_pins(files):
    outputs = defaultdict(set)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
            ports = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", module.group(2))
            outputs[module.group(1)].update(ports)
    return outputs


# Cells without a unit in their name (most combinational cells and the
# resizer's buffers) take the unit that most of their loads belong to.
def units(netlist, outputs):
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(netlist.instances):
        for pin, bits in pins.items():
            if pin not in outputs.get(cell, ()):
                for bit in bits:
                    loads[bit].append(index)
    for port, (direction, bits) in netlist.ports.items():
        if direction == "output":
            names = [f"{port}[{i}]" for i in range(min(bits), max(bits) + 1)] if bits else [port]
            for bit in names:
                loads[bit].append("ports")

    found = {}
    sinks = []
    for index, (cell, name, pins) in enumerate(netlist.instances):
        name = stripped(name)
        if "." in name:
            found[index] = name.split(".")[0]
        driven = [bit for pin, bits in pins.items() if pin in outputs.get(cell, ()) for bit in bits]
        sinks.append([load for bit in driven for load in loads.get(bit, [])])

    opened = set()
    for start in range(len(netlist.instances)):
        stack = [start]
        while stack:
            index = stack[-1]
            if index in found:
                stack.pop()
            elif index not in opened:
                opened.add(index)
                stack.extend(s for s in sinks[index] if s != "ports" and s not in found and s not in opened)
            else:
                stack.pop()
                votes = Counter("ports" if s == "ports" else found.get(s) for s in sinks[index])
                votes.pop(None, None)
                found[index] = votes.most_common(1)[0][0] if votes else "top"
    return {stripped(name): found[i] for i, (_, name, _) in enumerate(netlist.instances)}


def summary(args, out, netlist, notes):
    rows = read_instances(os.path.join(out, "instances.tsv"))
    with open(LIMITS, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    lines = []

    def add(text=""):
        lines.append(text)

    def sums(items):
        return [sum(r[k] for r in items) for k in ("internal_w", "switching_w", "leakage_w", "total_w")]

    macros = [r for r in rows if r["kind"] == "macro"]
    missing = sorted({r["cell"] for r in macros} - set(macro_mw))
    if missing:
        raise PowerError("no fixed power in the limits for " + ", ".join(missing))
    fixed = sum(macro_mw[r["cell"]] for r in macros)
    liberty = sums(rows)[3]
    if args.signoff:
        add(f"Sign-off power at TT ({args.signoff}) of {args.source}, written {args.written}")
    else:
        add(f"Power estimate at TT, placement parasitics: {args.source}, written {args.written}")
    lines.extend(notes)
    add(f"total          {liberty + fixed:8.2f} mW")
    add(f"  Liberty      {liberty:8.2f} mW")
    add(f"  fixed macro  {fixed:8.2f} mW ({len(macros)} macros)")

    # Groups as sign-off reports them
    by_kind = {kind: [r for r in rows if r["kind"] == kind] for kind in ["macro"] + KINDS}
    add()
    add("group          mW")
    add(f"macros        {sums(macros)[3] + fixed:7.2f}  (Liberty {sums(macros)[3]:.2f} + fixed {fixed:.2f})")
    add(f"clock         {sums(by_kind['clock_tree'] + by_kind['clock_gate'])[3]:7.2f}")
    add(f"sequential    {sums(by_kind['flop'])[3]:7.2f}")
    add(f"combinational {sums(by_kind['combinational'])[3]:7.2f}")
    add(f"leakage       {sums(rows)[2]:7.2f}  (all cells, included above)")

    table = "{:<34} {:>6} {:>9} {:>9} {:>9} {:>9}"
    add()
    add(table.format("SRAM macro", "", "internal", "switching", "leakage", "total mW"))
    for r in sorted(macros, key=lambda r: r["instance"]):
        add(table.format(r["instance"], "", *(f"{v:.3f}" for v in sums([r]))) + f"  + {macro_mw[r['cell']]} fixed")
    add()
    add(table.format("kind", "cells", "internal", "switching", "leakage", "total mW"))
    for kind in ["macro"] + KINDS:
        add(table.format(kind, len(by_kind[kind]), *(f"{v:.3f}" for v in sums(by_kind[kind]))))

    # Flops and combinational logic by unit
    cells = Netlist(netlist)
    models = [os.path.join(out, "cells.v"), os.path.join(out, "extra_cells.v"), CLOCK_GATE_MODEL]
    unit = units(cells, output_pins(models + glob.glob(os.path.join(MACRO_MODELS, "*.sv"))))
    by_unit = defaultdict(lambda: defaultdict(list))
    for r in rows:
        if r["kind"] in ("flop", "combinational"):
            if r["instance"] not in unit:
                raise PowerError(f"instance {r['instance']} of the power table is not in {netlist}")
            by_unit[unit[r["instance"]]][r["kind"]].append(r)
    add()
    add("{:<16} {:>6} {:>9} {:>6} {:>9}".format("unit", "flops", "flops mW", "comb", "comb mW"))
    for name in sorted(by_unit, key=lambda u: -sum(r["total_w"] for k in by_unit[u].values() for r in k)):
        flops = by_unit[name]["flop"]
        logic = by_unit[name]["combinational"]
        add("{:<16} {:>6} {:>9.3f} {:>6} {:>9.3f}".format(name, len(flops), sums(flops)[3], len(logic), sums(logic)[3]))
    return "\n".join(lines)


# Sign-off's table joined with the kind of each instance, as our own
# estimate sorts them
def signoff_breakdown(args, out, netlist):
    build_cell_models(args.liberty, out)
    known = module_names(os.path.join(out, "cells.v")) | module_names(CLOCK_GATE_MODEL)
    for path in glob.glob(os.path.join(MACRO_MODELS, "*.sv")):
        known |= module_names(path)
    write_missing_models(Netlist(netlist), known, os.path.join(out, "extra_cells.v"))

    environment = dict(os.environ, POWER_DB=args.db, POWER_SDC=args.sdc, POWER_OUT=out)
    if run(OPENROAD + [KINDS_TCL], os.path.join(out, "kinds.log"), env=environment) != 0:
        raise PowerError(f"the instance kinds could not be written, see {out}/kinds.log")
    kinds = {}
    with open(os.path.join(out, "kinds.tsv")) as handle:
        for line in handle:
            name, kind = line.rstrip("\n").split("\t")
            kinds[stripped(name)] = kind

    with open(args.signoff) as source, open(os.path.join(out, "instances.tsv"), "w") as target:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise PowerError(f"{args.signoff} does not begin with the columns instance and cell")
        target.write("\t".join(header[:2] + ["kind"] + header[2:]) + "\n")
        count = 0
        for line in source:
            fields = line.rstrip("\n").split("\t")
            name = stripped(fields[0])
            if name not in kinds:
                raise PowerError(f"instance {name} of {args.signoff} is not in {args.source}")
            target.write("\t".join(fields[:2] + [kinds[name]] + fields[2:]) + "\n")
            count += 1
    if count == 0:
        raise PowerError(f"{args.signoff} lists no instance")
    notes = [f"{count} instances of sign-off's table"]
    physical = [r for r in read_instances(os.path.join(out, "instances.tsv")) if r["kind"] == "physical"]
    if physical:
        notes.append("{} cells without Liberty timing (taps, fill) draw {:.3f} mW".format(
            len(physical), sum(r["total_w"] for r in physical)))
    return summary(args, out, netlist, notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="iommu_tb/dut")
    parser.add_argument("--top", default="iommu_tb")
    parser.add_argument("--bench", nargs="+")
    parser.add_argument("--plusargs", nargs="+")
    parser.add_argument("--signoff", help="sign-off's power/instances.tsv of the same database")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty", default=os.path.join(flow, "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    if not args.signoff and not (args.bench and args.plusargs):
        parser.error("--bench and --plusargs are needed without --signoff")
    args.db = os.path.abspath(args.db)
    args.sdc = os.path.abspath(args.sdc)
    args.bench = [os.path.abspath(b) for b in args.bench or []]
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for name in ("summary.txt", "power.rpt", "instances.tsv", "annotation.rpt", "unannotated.rpt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    for path in (args.db, args.sdc) + ((args.signoff,) if args.signoff else ()):
        if not os.path.isfile(path):
            print(f"POWER FAIL no file {path}")
            return 1

    # Every step reads one copy of the database, because the flow may write
    # it again meanwhile.
    steps = []
    try:
        started = time.time()
        args.source = args.db
        args.written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(args.source)))
        args.db = os.path.join(out, "power.odb")
        shutil.copyfile(args.source, args.db)
        shutil.copyfile(args.sdc, os.path.join(out, "power.sdc"))
        args.sdc = os.path.join(out, "power.sdc")
        netlist = write_netlist(args, out)
        steps.append(("netlist", time.time() - started))

        if args.signoff:
            text = signoff_breakdown(args, out, netlist)
            print(text)
            with open(os.path.join(out, "summary.txt"), "w") as handle:
                handle.write(text + "\n")
            return 0

        vcd, compile_seconds, run_seconds = simulate(args, out, netlist)
        steps += [("compile", compile_seconds), ("simulation", run_seconds)]

        started = time.time()
        environment = dict(os.environ, POWER_DB=args.db, POWER_SDC=args.sdc, POWER_VCD=vcd, POWER_OUT=out,
                           POWER_SCOPE=args.scope)
        code = run(OPENROAD + [TCL], os.path.join(out, "power.log"), env=environment)
        with open(os.path.join(out, "power.log")) as handle:
            log = handle.read()
        for line in log.splitlines():
            if line.startswith("POWER FAIL"):
                print(line)
        if code != 0:
            raise PowerError(f"OpenROAD stopped with exit code {code}, see {out}/power.log")
        steps.append(("power", time.time() - started))

        started = time.time()
        notes = [line for line in log.splitlines() if line.startswith(("clocks ", "annotated "))]
        text = summary(args, out, netlist, notes)
        steps.append(("breakdown", time.time() - started))
    except (PowerError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"POWER FAIL {error}")
        return 1

    text += "\n\nstep        seconds\n" + "\n".join(f"{name:<11} {seconds:7.0f}" for name, seconds in steps)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

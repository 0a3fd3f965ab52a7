#!/usr/bin/env python3
"""ECO targets: cells added or moved, macros, unchanged places and the clock tree."""

import re
import argparse
import sys


def flavourless(master):
    """The master's name without its threshold flavour (ASAP7: _ASAP7_75t_L, _R, _SL)."""
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)

def read_snapshot(path):
    cells = {}
    clock_cells = set()
    clock_nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not fields[0]:
                continue
            if fields[0] == "inst":
                _, name, master, x, y, orient, status, kind = fields
                cells[name] = (master, int(x), int(y), orient, status, kind)
            elif fields[0] == "clock_cell":
                clock_cells.add(fields[1])
            elif fields[0] == "clock_net":
                clock_nets[fields[1]] = (fields[2], set(fields[3:]))
    if not cells:
        sys.exit(f"eco_targets: {path} holds no cells")
    return cells, clock_cells, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="snapshot of the start database")
    parser.add_argument("final", help="snapshot of the ECO database")
    parser.add_argument("--limit", type=float, default=1.0, help="cells added or moved, percent of the start's")
    arguments = parser.parse_args()

    start, start_clock_cells, start_clock_nets = read_snapshot(arguments.start)
    final, _, final_clock_nets = read_snapshot(arguments.final)
    failures = []

    # Fill cells are removed and placed again around the change
    counted = {n for n, c in start.items() if c[5] != "fill"}
    added = sorted(n for n, c in final.items() if c[5] != "fill" and n not in start)
    removed = sorted(n for n in counted if n not in final)
    moved = sorted(n for n in counted if n in final and start[n][1:4] != final[n][1:4])
    changed = sorted(n for n in counted if n in final and start[n][0] != final[n][0])
    # A threshold swap keeps the footprint: the master differs only in the
    # flavour suffix (_L, _R, _SL). It counts as a changed cell; any other
    # change of master is a finding.
    swapped = [n for n in changed if flavourless(start[n][0]) == flavourless(final[n][0])]
    resized = [n for n in changed if n not in swapped]
    touched = len(added) + len(moved) + len(swapped)
    limit = arguments.limit / 100 * len(counted)
    share = 100 * touched / len(counted)
    print(f"start cells {len(counted)}, added {len(added)}, moved {len(moved)}, "
          f"threshold swaps {len(swapped)}, removed {len(removed)}, resized {len(resized)}")
    print(f"added, moved or swapped: {touched} ({share:.2f}% of the start's, limit {arguments.limit}%)")
    if touched > limit:
        failures.append(f"{touched} cells added, moved or swapped, over {arguments.limit}% "
                        f"of {len(counted)} ({limit:.0f})")
    for name in swapped:
        print(f"threshold swap {name}: {start[name][0]} to {final[name][0]}")

    for name in moved:
        kind = "macro" if start[name][5] == "macro" else "cell"
        failures.append(f"{kind} {name} moved from {start[name][1:4]} to {final[name][1:4]}")
    for name in resized:
        failures.append(f"cell {name} changed from {start[name][0]} to {final[name][0]}")

    # Clock tree: its cells stay, and every sink stays on its net. New
    # sinks must be added cells.
    for name in sorted(start_clock_cells):
        if name not in final:
            failures.append(f"clock cell {name} was removed")
    for net, (driver, sinks) in sorted(start_clock_nets.items()):
        if net not in final_clock_nets:
            failures.append(f"clock net {net} is gone from the tree")
            continue
        final_driver, final_sinks = final_clock_nets[net]
        if final_driver != driver:
            failures.append(f"clock net {net} is driven by {final_driver}, was {driver}")
        for sink in sorted(sinks - final_sinks):
            if sink.split("/")[0] in final:
                failures.append(f"clock sink {sink} left {net}")
        for sink in sorted(final_sinks - sinks):
            if sink.split("/")[0] not in added:
                failures.append(f"clock sink {sink} joined {net}")
            else:
                print(f"new clock sink {sink} on {net}")
    for net in sorted(set(final_clock_nets) - set(start_clock_nets)):
        failures.append(f"new clock net {net}")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... {len(failures) - 50} more")
    if failures:
        print(f"ECO TARGETS FAIL: {len(failures)} findings")
        sys.exit(1)
    print("ECO TARGETS PASS")


if __name__ == "__main__":
    main()

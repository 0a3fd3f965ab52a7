#!/usr/bin/env python3
"""Parasitics of an edited database: the start's SPEF with the touched nets
taken from an estimate.

The ECO stage times its edits with the start database's extracted
parasitics for every net that the patch left as it was. A net whose pins
the patch changed must not keep the start's values, and a net missing from
the SPEF counts as a bare pin load. Nor can the estimate simply stay under
a SPEF read over it: with two corners loaded, the ECO stage's read_spef
-corner left the touched nets without wires (its timing read +68.8 ps
where a session with one corner read -26.0 ps on the same database). So
the touched nets' sections of the estimate (estimate_parasitics -spef_file)
replace theirs in a copy of the start SPEF, converted to its units.

usage: spef_splice.py START.spef ESTIMATE.spef NETS.txt OUT.spef
NETS.txt holds one net name a line. The script fails if a listed net is in
neither file, or if a unit is not one it knows.
"""

import sys

SCALE = {"FS": 1e-15, "PS": 1e-12, "NS": 1e-9, "US": 1e-6,
         "FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if words and words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in SCALE:
                    sys.exit(f"spef_splice: {path}: unknown unit line '{line.strip()}'")
                found[words[0]] = float(words[1]) * SCALE[words[2].upper()]
            if line.startswith("*D_NET"):
                break
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in found:
            sys.exit(f"spef_splice: {path}: no {key}")
    return found


def sections(path, wanted):
    """The D_NET sections of the wanted nets, by plain name."""
    names = {}
    result = {}
    in_map = False
    current = None
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if stripped[:1] == "*" and stripped[1:2].isdigit():
                    key, _, name = stripped.partition(" ")
                    names[key] = name.strip()
                    continue
                if stripped:
                    in_map = False
            if stripped.startswith("*D_NET"):
                field = stripped.split()[1]
                name = plain(names.get(field, field))
                current = name if name in wanted else None
                if current is not None:
                    result[current] = []
            if current is not None:
                result[current].append(line)
                if stripped.startswith("*END"):
                    current = None
    return names, result


def convert(lines, c_factor, r_factor):
    out = []
    part = None
    for line in lines:
        words = line.split()
        if not words:
            out.append(line)
            continue
        if words[0] == "*D_NET":
            out.append(f"*D_NET {words[1]} {float(words[2]) * c_factor:.6g}\n")
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            part = words[0]
            out.append(line)
            continue
        if part == "*CAP":
            words[-1] = f"{float(words[-1]) * c_factor:.6g}"
            out.append(" ".join(words) + "\n")
        elif part == "*RES":
            words[-1] = f"{float(words[-1]) * r_factor:.6g}"
            out.append(" ".join(words) + "\n")
        elif part == "*INDUC":
            sys.exit("spef_splice: the estimate has inductance, which this script does not convert")
        else:
            out.append(line)
    return out


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    start, estimate, listing, target = sys.argv[1:]
    wanted = {plain(line.strip()) for line in open(listing) if line.strip()}
    if not wanted:
        sys.exit("spef_splice: the net list is empty")
    start_units = units(start)
    estimate_units = units(estimate)
    c_factor = estimate_units["*C_UNIT"] / start_units["*C_UNIT"]
    r_factor = estimate_units["*R_UNIT"] / start_units["*R_UNIT"]
    _, estimated = sections(estimate, wanted)
    names, _ = sections(start, set())
    dropped = set()
    skipping = False
    with open(start) as spef, open(target, "w") as out:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                field = stripped.split()[1]
                name = plain(names.get(field, field))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
                    continue
            if skipping:
                if stripped.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
        for name in sorted(estimated):
            out.write("\n")
            out.writelines(convert(estimated[name], c_factor, r_factor))
    missing = sorted(wanted - set(estimated))
    print(f"spef_splice: {len(wanted)} touched nets: {len(dropped)} taken out of the start's SPEF, "
          f"{len(estimated)} put in from the estimate (C x{c_factor:g}, R x{r_factor:g})")
    if missing:
        for name in missing[:5]:
            print(f"  not in the estimate: {name}")
        sys.exit(f"spef_splice: {len(missing)} touched nets have no estimate")


if __name__ == "__main__":
    main()

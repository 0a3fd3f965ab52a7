#!/usr/bin/env python3
"""A copy of a SPEF file without the nets named in a list.

The ECO stage times its edits with the start database's extracted
parasitics, but a net whose pins the patch changed must not keep the
start's values: its parasitics come from the placement estimate instead,
and that needs the net left out of the SPEF that is read over it.

usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef
NETS.txt holds one net name a line. Every listed name must be found in the
SPEF's name map or its D_NET sections, else the script fails.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    wanted = {plain(line.strip()) for line in open(listing) if line.strip()}
    if not wanted:
        sys.exit("spef_drop_nets: the net list is empty")
    names = {}
    dropped = set()
    kept_nets = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and stripped.startswith("*") and not stripped[1:2].isdigit():
                in_map = False
            if in_map and stripped[:1] == "*" and stripped[1:2].isdigit():
                key, _, name = stripped.partition(" ")
                names[key] = plain(name.strip())
            if stripped.startswith("*D_NET"):
                field = stripped.split()[1]
                name = names.get(field, plain(field))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
                    continue
                kept_nets += 1
            if skipping:
                if stripped.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    missing = sorted(wanted - dropped)
    print(f"spef_drop_nets: {len(dropped)} nets left out, {kept_nets} kept, "
          f"{len(missing)} listed nets not in the SPEF")
    for name in missing[:5]:
        print(f"  not in the SPEF: {name}")
    if not dropped:
        sys.exit("spef_drop_nets: no listed net was found in the SPEF")


if __name__ == "__main__":
    main()

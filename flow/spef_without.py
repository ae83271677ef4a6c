#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_without.py           a SPEF file without the named nets
# ----------------------------------------------------------------------
"""Copy a SPEF file, leaving out the *D_NET sections of the nets named in a list (one name a
line, as the database spells it). The ECO reads the copy over the placement estimate, so that
the nets it has changed keep the estimate instead of the routed values of their old wires.

usage: spef_without.py IN.spef NAMES.txt OUT.spef
"""
import sys


def unescape(name):
    """A SPEF name with its escapes removed, as the database spells it."""
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            escaped = True
        else:
            out.append(char)
    return "".join(out)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, names_file, target = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    index = {}
    dropped = 0
    found = set()
    section = None
    skipping = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = unescape(index.get(key, key))
                skipping = name in wanted
                if skipping:
                    dropped += 1
                    found.add(name)
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                index[key] = name
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = len(wanted - found)
    print(f"spef_without: {dropped} nets left out of {len(wanted)} named, {missing} not in the SPEF")


if __name__ == "__main__":
    main()

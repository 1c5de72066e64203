#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the nets named in a list.

Usage: spef_without_nets.py NETS_FILE IN.spef OUT.spef

NETS_FILE holds one net name a line, as the database names it. Names are compared without their escape
backslashes, since the SPEF escapes brackets and dots that the database may hold plain. A listed net that the
file lacks has no wires in it to leave out; the count of those is printed. The copy fails if no listed net was
found at all, which would mean that the names were not understood.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.stderr.write(__doc__)
        return 2
    nets_file, source, target = argv[1:]
    with open(nets_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    drop = set()
    found = set()
    in_map = False
    with open(source) as src, open(target, "w") as out:
        skipping = False
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*PORTS"):
                in_map = False
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match and plain(match.group(2)) in wanted:
                    drop.add(match.group(1))
                    found.add(plain(match.group(2)))
            if line.startswith("*D_NET"):
                name = line.split()[1]
                if name in drop or plain(name) in wanted:
                    skipping = True
                    if name not in drop:
                        found.add(plain(name))
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    missing = len(wanted - found)
    if wanted and not found:
        sys.stderr.write("spef_without_nets: none of %d nets found in %s\n" % (len(wanted), source))
        return 1
    print("spef_without_nets: %d nets left out of %s, %d listed nets not in the file"
          % (len(found), target, missing))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

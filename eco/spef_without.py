#!/usr/bin/env python3
# ----------------------------------------------------------------
# spef_without.py  SPEF copy without the named nets
# ----------------------------------------------------------------
"""Usage: spef_without.py IN.spef NETS.txt OUT.spef

Copies IN.spef without the D_NET sections of the nets listed in NETS.txt,
one name a line, so that the timer keeps its own estimate for those.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    try:
        dropped = {plain(line.strip()) for line in open(listing) if line.strip()}
        indexes, skipping, count = set(), False, 0
        with open(source) as spef, open(target, "w") as out:
            in_map = False
            for line in spef:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        if plain(parts[1].strip()) in dropped:
                            indexes.add(parts[0])
                    else:
                        in_map = False
                if line.startswith("*D_NET "):
                    skipping = line.split()[1] in indexes or plain(line.split()[1]) in dropped
                    count += skipping
                if not skipping:
                    out.write(line)
                if skipping and line.startswith("*END"):
                    skipping = False
    except OSError as error:
        sys.exit("spef_without.py: %s" % error)
    print("spef_without.py: %d of %d nets left out" % (count, len(dropped)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------
# stamp.py  Content stamp of a stage's inputs
# ----------------------------------------------------------------
"""Usage: stamp.py STAMP FILE... [-- WORD...]

STAMP is rewritten only when the contents of the files or the words change.
"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    stamp, args = sys.argv[1], sys.argv[2:]
    words = []
    if "--" in args:
        at = args.index("--")
        args, words = args[:at], args[at + 1:]

    lines = []
    for path in args:
        if not os.path.isfile(path):
            sys.exit("stamp.py: no file %s" % path)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append("%s  %s" % (digest.hexdigest(), path))
    for word in words:
        lines.append("word  %s" % word)
    text = "\n".join(lines) + "\n"

    if os.path.isfile(stamp) and open(stamp).read() == text:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main()

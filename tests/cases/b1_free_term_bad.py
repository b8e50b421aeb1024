#!/usr/bin/env python3
# ----------------------------------------------------------------
# b1_free_term_bad.py  Deliberate test bug for the free-term proof
# ----------------------------------------------------------------
"""Usage: b1_free_term_bad.py GOOD BAD

Deliberate test bug, never to be applied to the design: in a candidate
command unit of eco/b1_free_term.py, the overlap term also marks the
other slot rejected. The free-term proof must find it different.
"""

import sys

OLD = "          if (prep_reject & (prep_slot == 1'(s))) begin\n"
NEW = ("          if ((prep_reject & (prep_slot == 1'(s)))\n"
       "              | (prep_last & range_overlap & (prep_slot != 1'(s)))) begin\n")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    count = text.count(OLD)
    if count != 1:
        sys.exit("b1_free_term_bad.py: %s holds %d copies of the reject update, not one" % (sys.argv[1], count))
    if "range_overlap     = term_in;" not in text:
        sys.exit("b1_free_term_bad.py: %s takes no free term" % sys.argv[1])
    with open(sys.argv[2], "w") as bad:
        bad.write(text.replace(OLD, NEW))
    print("b1_free_term_bad.py: %s marks the other slot rejected" % sys.argv[2])


if __name__ == "__main__":
    main()

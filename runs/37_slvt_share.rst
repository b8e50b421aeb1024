.. ----------------------------------------------------------------
.. 37_slvt_share.rst  SLVT share of the six final layouts
.. ----------------------------------------------------------------

====================================================
Run 37: SLVT share of the six released final layouts
====================================================

The SLVT share had been checked only on the placed DEF, where
``DONT_USE`` still bars every SLVT cell, so that check always read 0. The
clock tree stage then builds the trunk and the leaf trees from SLVT
buffers, and the final stage fills with SLVT fill and decap among the
others, so no check saw the share of a layout that was signed off. The
hand-off table gave D0 and D1 the placement figure of 0%.

``flow/check_flavors.py`` now reads a final DEF's cells and applies the
placement check's rule, SLVT at most 25% of the standard cells without
taps, fill and decap. It also holds the share with taps, fill and decap
counted to the same limit, since SLVT decap leaks too. ``make flavors``
runs it on each level's final layout inside that level's own checks, so
``make signoff`` stops on a share over the limit, and ``make flavors-bad``
plants one cell over 25% in each of the two counts and expects each
refused.

Run 37 ran in the project's checkout. ``make final b0 b1 fast d0 d1``
first built all six levels from RTL to GDS at commit ``d913147``, whose
flow equals that of ``6fc13b3`` (14 min 51 s at eight threads), and every
final DEF came out byte for byte as released
(A0 ``5f5ad3c2``, B0 ``43e72bac``, B1 ``747fd0ee``, fast grade
``0e0d87c1``, D0 ``2cde9110``, D1 ``0393ff33``). The flavour check and its
bad inputs then ran on each level at ``6fc13b3`` (70 s in all): ``make flavors
flavors-bad`` for A0, the same targets with B0's and B1's final DEF and
check folder as their own-check recipes pass them, and ``make
fast-flavors fast-flavors-bad``, ``d0-flavors d0-flavors-bad`` and
``d1-flavors d1-flavors-bad``. The table below gives the results.

=========== ============ ============ ============ ========================
Level       RVT          LVT          SLVT         Share, with fill and
                                                   decap in brackets
=========== ============ ============ ============ ========================
A0          74,557       4,562        772          0.97% (0.98%)
B0          74,971       4,562        772          0.96% (0.98%)
B1          75,164       4,648        772          0.96% (0.98%)
Fast grade  79,221       11,182       876          0.96% (0.94%)
D0          81,754       5,789        657          0.74% (0.69%)
D1          81,754       5,789        657          0.74% (0.69%)
=========== ============ ============ ============ ========================

Every SLVT logic cell is a clock buffer (BUFx4f to BUFx16f and BUFx8). A0's
report reads::

    check_flavors.py: build/ymir_hzb/final/ymir_hzb.def: RVT 74557, LVT 4562, SLVT 772 cells
    check_flavors.py: SLVT 772 of 79891 cells (0.97%), at most 25%
    check_flavors.py: with taps, fill and decap: SLVT 2136 of 218328 cells (0.98%), at most 25%
    check_flavors.py: SLVT share met

and its bad inputs were refused as they must be::

    check_flavors.py: FAULT SLVT 19973 of 79891 cells (25.00%), at most 25%
    check_flavors.py: FAULT with taps, fill and decap: SLVT 54583 of 218328 cells (25.00%), at most 25%

The table below compares the figures that the documents gave before with
those of this run.

=========== ========================== =====================
Level       Before                     Run 37, final layout
=========== ========================== =====================
A0          0.97% (netlist count)      0.97%
B0, B1      same as A0                 0.96%
Fast grade  0.96% (netlist count)      0.96%
D0, D1      0% (placement)             0.74%
=========== ========================== =====================

No other check ran. The layouts are those of release run 36, so its
sign-offs stand, and the new targets' place in ``make signoff-a0``,
``signoff-b0``, ``signoff-b1``, ``signoff-fast``, ``signoff-d0`` and
``signoff-d1`` was seen with ``make -n`` only. CI keeps the placement
check and does not build a final layout, so it does not run
``flavors``.

CI (``sh .ci/run`` with an empty home folder) passed on clean clones of
``eea9574`` in 765 s and of ``6598c8b`` in 736 s. In both, the early
sign-off on B1's synthesized netlist, with sign-off 1.6d, still finds no
path for the two scan false paths, so the pending row
``early/ymir_hzb_b1:exceptions:paths`` stays open.

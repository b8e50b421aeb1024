.. ----------------------------------------------------------------
.. d1.rst  D1 stepping: metal-only fix on D0's spare cells
.. ----------------------------------------------------------------

=====================
Ymir-HZB D1 stepping
=====================

1 Design
========

D1 (level ``ymir_hzb_d1``) is the first stepping of D0 with frozen base
layers. Every cell, tap and fill of D0's routed layout and every M1 shape
stay, and only V1 and the layers above it change, so the stepping costs new
masks from V1 up and none below. It makes two changes in the register block.
STATUS bit 4 (REJECTED) becomes a sticky flag that tells software that a
descriptor was rejected, which ERRORS alone can't, since ERRORS counts a
command with any of status bits 6 to 4. ID reads 0x485A4202, so that software
can tell D1 from D0, B1 and earlier, where bit 4 reads 0. Every other
behavior, the ports, the pins and their order, the clocks, the modes and the
throughput are D0's.

The RTL change is ``eco/d1_rtl.patch``, applied to a copy after B1's patch.
The bench and model changes are ``eco/d1_tb.patch`` and
``eco/d1_model.patch``, applied after B1's locked bench parts, with D1's case
files in ``tests/cases/d1``. D0 and every earlier level build exactly as
released. The sign-off configuration ``signoff/ymir_hzb_d1.toml`` includes
D0's locked limits and D0's feed points, since the grid does not change.

2 Function
==========

2.1 Rejection flag
------------------

The flag is set when a completion whose status has bit 6 set is accepted on
``rop_done`` (``rop_done_valid`` and ``rop_done_ready`` high at one rising
edge of ``core_clk``). A completion that waits with ``rop_done_ready`` low
does not set it, and neither does a completion with a read or write error
alone (status bit 4 or 5). The flag is cleared by core reset and by a write
to CONTROL with bit 0 set, which also clears the six counters. A write to
CONTROL with bit 0 at 0 leaves it. Ring reset does not change it.

The flag moves at the clock edges at which ERRORS moves. For a completion
accepted at the edge that ends core cycle t, ERRORS counts and the flag is
set at the edge that ends cycle t + 3, so both read the new value from cycle
t + 4. A clear acts on both at the edge after the cycle in which the register
block performs the write. When a clear and a rejection's count fall on one
edge, the clear wins, as for every counter (interface, section 6): the
rejection is lost from the flag as from ERRORS. After any mix of rejected
completions and clears, STATUS bit 4 is therefore 1 exactly when ERRORS has
counted a rejected completion since the last clear or core reset.

The rules are given in the table below.

=============================================== ===============================
Event                                           STATUS bit 4 afterwards
=============================================== ===============================
Core reset                                      0, also in the first cycle after
                                                the reset ends
Rejected completion held by ``rop_done_ready``  Unchanged while it waits
Rejected completion accepted                    1 from the fourth cycle after
Completion with status bit 4 or 5 alone         Unchanged
CONTROL write, bit 0 set                        0
CONTROL write, bit 0 clear                      Unchanged
Clear and rejection counted at one edge         0, and ERRORS 0
Ring reset                                      Unchanged
=============================================== ===============================

2.2 Identification
------------------

ID reads 0x485A4202. Only bits 1:0 differ from D0 and B1 (0x485A4201).

3 RTL change
============

The flag and a delay line of three stages are written as registers without
reset on the ungated core clock, because they are spare flops of D0's layout,
which have no reset pin and hang on the ungated clock. Reset, clear and hold
are logic in front of D:

* ``reject_delay`` shifts status bit 6 of the completion on offer
  (``rop_done_status[6]``, a register output of the command unit) by one
  stage a cycle.
* ``rejected`` loads ``~(rst | count_reset) & (rejected | (count_up[1] &
  reject_delay[2]))``, where ``count_up[1]`` is the registered ERRORS
  increment and ``count_reset`` the registered counter clear.

Every term of the set and clear comes from a register of D0, so the flag's
flop is no port register and its clock arrival is not bound by the port
window. The STATUS read mux gains bit 4 and the ID constant changes. The
register block gains one input, ``done_reject``, which the top connects to
``rop_done_status[6]``.

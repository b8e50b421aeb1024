.. ----------------------------------------------------------------
.. 01_first_synthesis.rst  Cell count and the evaluator lanes
.. ----------------------------------------------------------------

===================================
Run 1: first synthesis of the RTL
===================================

The whole RTL was synthesized at SS with the flow's script at commit
``fdf530f``, first with the planned two evaluator lanes and then with one.

=========== ======== ========== ===================================
EVAL_LANES  Cells    Registers  Synthesis worst slack (estimate)
=========== ======== ========== ===================================
2           69,556   20,972     -46.5 ps
1           62,570   19,164     -59.2 ps
=========== ======== ========== ===================================

One lane comes nearer to the planned 50,000 cells, so ``EVAL_LANES`` is 1.
A two-plane tile then takes two cycles, which the throughput limits allow.
Registers dominate: the write combiner holds 4,400, the fetch unit 4,065,
the AXI4 port 2,894, the reducer 2,503 and the evaluator 1,886. The
evaluator is 13 stages deep, because an FP32 addition at SS takes six
stages of nine or ten gate levels.

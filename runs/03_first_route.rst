.. ----------------------------------------------------------------
.. 03_first_route.rst  First routed layout and its sign-off slack
.. ----------------------------------------------------------------

=====================================
Run 3: first routed layout
=====================================

The RTL of ``d7350f1`` was taken through the flow of ``dffe587``: outline
486 x 81 um sized from the measured area, port registers set beside their
pins, a clock trunk from the west port with balanced taps, repair of setup
at SS and hold at FF after the SDC is read again.

============ ============= ============ =========== ======== ========
Stage        WNS / TNS     Hold (FF)    Cells       Util.    Time
============ ============= ============ =========== ======== ========
placement    -24.4 / -373  --           74,741      49.9%    27 s
clock tree   +25.7 / 0     +5.6         81,893      52.6%    52 s
route        +51.2 / 0     +8.4         --          --       80 s
fill         +50.3 / 0     +8.3         83,422      52.9%    17 s
============ ============= ============ =========== ======== ========

The sign-off command's slack and electrical checks
(``--only slack,electrical``) passed on this layout::

  PASS  slack        42 of 42 items passed
        setup/func/SS  0.06384 ns, u_merge.sum3[35] to u_merge.row_value[34]
        hold           0.00827 ns at FF
  PASS  electrical   13 of 13 items passed
        slew/func/SS   0 pins over; worst 0.1178 ns (at most 0.15)

The clock reaches the port registers within -4.1 to +9.3 ps of their mean
arrival at SS (limit 30 ps), but the mean insertion delay is 400 ps against
the 300 ps budget of the plan. The west port to the strip's middle costs
about 250 ps. The tag-to-line-bank address path has +89 ps after
extraction. Hold repair added 5,670 buffers (3.5% of cell area), mostly on
the input port registers, whose hold check meets a 0 ps minimum input delay
at the mean arrival with 5% OCV on a 400 ps tree.

Two earlier sign-off attempts failed and changed the flow: the scan enable
had 995 pins over 150 ps because repair skips nets held by case analysis,
and the first flop of each chain missed shift hold by up to 72 ps. The scan
enable is now freed while repair buffers it, and each ``scan_in`` passes
delay buffers before its first flop.

Not clean: the router stopped after five rounds with 2,288 markers, 2,272 of
them at the pins of the four turned line banks (shorts and spacing on M4
against the banks' supply pins and obstructions). The global route had no
overflow. The upright tags and row store route clean.

Placement on the trial outline
==============================

1. Cause
--------

The first placement of the full netlist used the trial core of the plan,
2.80 mm by 2.32 mm. Scan replacement took every flop from dfxtp to
sdfxtp, and the timing-driven placement buffered the fanout that synthesis
leaves to the layout, so the cell area grew from 0.393 mm2 in synthesis to
0.566 mm2 once placed. The report after detailed placement reads::

    cell_area              565574 um2
    tap_area                63659 um2
    macro_area            2479581 um2
    core_area             6496494 um2
    utilization             47.85 %

Utilization was already over the 46% target before the clock tree, hold
buffers and timing repair, which add to it.

2. Fix
------

The core was sized from the measured area. Placed cells, taps and macros
cover 3.109 mm2, and about 0.05 mm2 is allowed for the clock tree and the
repairs still to come, so 3.16 mm2 at 46% needs a core of 6.87 mm2. The
core keeps the aspect of the trial outline and becomes 2.88 mm by
2.385 mm (aspect 1.21). The SRAM positions, channels, fences and feed
points follow from the settings and moved with it.

The table compares the two outlines at a placement density of 0.55.

============== ============= ============= =========== ============
Core           core_clk WNS  ing_clk WNS   Cell area   Utilization
============== ============= ============= =========== ============
2.80 x 2.32 mm +0.746 ns     +2.716 ns     0.566 mm2   47.85%
2.88 x 2.385   +0.178 ns     +1.966 ns     0.567 mm2   45.35%
============== ============= ============= =========== ============

3. Open
-------

The outline must be fixed again at RTL freeze, from the area after the
clock tree and repair. If the channel count is lowered to come nearer
36,000 cells, the core shrinks with it. The clock tree, hold repair and
routing were not run, so the allowance of 0.05 mm2 is unchecked.

Clock trunk and taps
====================

1. Cause
--------

The first tree had the trunk and upper levels built by script from
clkbuf_16 repeaters, one tap buffer for each of nine east cells and the
tree builder below the taps. The project's clock script failed it at
every corner::

    core_clk   ss_100C_1v60  insertion 6.386 ns  skew 3.452 ns  port 0.506 ns
    FAIL core_clk ss_100C_1v60 insertion 6.386 ns over 3.5

Two causes were read from the arrivals at ss. Each clkbuf_16 took 0.4 to
1.1 ns, because the hub and the trunk drove stars of 2 to 3 mm and their
slews reached 0.9 ns. The 20 register clock gates sat where the placer put
them, at size 1 and up to 600 um from their registers, and the builder
went four or five levels deep behind them (up to 1.9 ns from GCLK).

2. Fix
------

The trunk takes clkinv_16 in pairs along every path, and no cell drives
much over 1.2 mm of wire. Each gate is moved to the centroid of its
registers and sized to sdlclkp_4, and takes the clock one level above the
taps. After the builder, every tap and gate whose registers see the clock
early gets clkbuf_8 pads in front (0.2 ns each at ss), so that each group
arrives near the mean of all registers.

The table gives the tree at ss on placement estimates.

================================ ============ ========= ============
Tree                             Insertion    Skew      Port spread
================================ ============ ========= ============
clkbuf_16 trunk, gates in place  6.386 ns     3.452 ns  0.506 ns
clkinv_16 trunk, gates moved     3.807 ns     1.441 ns  0.457 ns
finer east grid, pads            3.473 ns     0.609 ns  0.034 ns
================================ ============ ========= ============

3. Budget per level
-------------------

On the last tree the trunk (pin to the output of the hub) took 1.50 ns at
ss, the east branch and tap 0.95 ns and the builder's leaves 0.35 to
0.50 ns, against the budget of 2.1, 0.5 and 0.45 ns. The branch level is
over its share because the branch and the tap are two stages, and the
trunk is under it.

Clock gate copies
=================

1. Cause
--------

After the ingress fence took its input logic, the register groups behind
the clock gates arrived last at ss. A gate of 96 or 128 registers spread
over 600 um or more, and the tree builder went three or four levels deep
behind it, 1.0 to 1.4 ns from GCLK, while the taps' trees took 0.3 to
0.5 ns. Trees of their own below the gates, one tap a cell of registers,
made it worse (4.4 ns), since the gate then drove the long wires itself.

2. Fix
------

Each gate is copied into every 300 um cell of a grid over its registers,
with the same GATE and SCE nets, and each copy stands at the centroid of
the registers of its cell. The 20 gates became 74. Equivalence checking
proves the copied netlist against the RTL.

The table gives the tree at ss on placement estimates, on the same
placement.

========================================= ============ ========= =========
Gates                                     Insertion    Skew      Mean
========================================= ============ ========= =========
moved and sized, one tree each            3.860 ns     0.654 ns  3.196 ns
one tap a cell behind each gate           4.447 ns     1.443 ns  3.332 ns
copies as sinks of the nearest tap        4.336 ns     1.475 ns  3.298 ns
copies fed from two branches at the hub   3.613 ns     0.436 ns  3.219 ns
========================================= ============ ========= =========

3. Open
-------

On the routed layout the tree has 3.817 ns of insertion at ss, over the
limit of 3.5 ns. The latest groups are gate copies of 40 to 90 registers
(3.40 to 3.48 ns mean), fed from one branch of 52 copies. Four branches
of a quarter each gave 3.563 ns and 0.288 ns of skew on estimates, and are
not in this layout.

Release run of both revisions
=============================

1. Run
------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
339e203, which holds the cleared open list and the figures recorded from
run signoff_04, on 8 threads. It rebuilt both revisions from the RTL to
GDS and their hand-off views, ran the own clock-tree, floorplan, view and
equivalence checks, the sign-off command with the release bars on the base
configuration, the scan flush and four-state reset checks, the sign-off
command with the release bars on the ECO configuration, and the ECO's own
checks and their bad cases. The layout matched that of signoff_04 figure
for figure.

2. Verdicts
-----------

The sign-off's last lines::

    SIGNOFF PASS ajman_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

Frozen, rebuilt, levels and faults have nothing to judge here: the base
configuration freezes nothing (the ECO's frozen check passed: clock tree,
logic, outline, pins, pin order, met5 and via4 unchanged), no rebuilt view is listed, the block holds no
hardened partition, and the project lists no fault of its own.

3. Figures
----------

The main figures of the release are the following.

===================================== ========================= =========================
Item                                  Base revision             ECO revision
===================================== ========================= =========================
setup, func, ss                       +1.045 ns                 +1.045 ns
hold, worst over modes and corners    +0.046 ns (ff)            +0.093 ns
SPI-4.2 output setup at its budget    met (5.1 ns)              +3.518 ns (6.7 ns)
mutants caught                        28 of 30, 17 of 20        same bench
utilization                           46.18 %                   46.18 %
power on the workload, tt             149.9 mW                  150.0 mW
core_clk insertion, skew at ss (own)  3.221, 0.576 ns           3.221, 0.576 ns
cells changed by the ECO              n/a                       107 of 1,500, no flop
===================================== ========================= =========================

Every own check passed: clock tree at every corner and mode on both
revisions, scan flush (12 chains, 7,117 flops), four-state reset on the RTL
and both netlists, the routed floorplan (46.18 %, and the north pins of the
ECO), the view checks, the equivalence of the synthesized netlist with the
RTL, and the ECO's clock-frozen and disturbance checks with their bad
cases.

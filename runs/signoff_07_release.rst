Release 1.1: whole run and release run of both revisions
========================================================

1. Runs
-------

The whole run signoff_06 was ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 4d03038, which holds the clock gates, the gate-aware
clock tree and the ECO's clock wire blockages, on 8 threads in 97 minutes.
It rebuilt both revisions from the RTL to GDS and their hand-off views, ran
the own clock-tree, floorplan, view and equivalence checks, the sign-off
command on both configurations, the scan flush and four-state reset checks,
and the ECO's own checks with their bad cases. Every check passed, and the
figures of both revisions were written to the record of the run table,
which commit cd2cbb3 holds.

The release run signoff_07 was ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit cd2cbb3, on 8 threads, in 92 minutes, with the
same steps under the release bars. Its layouts matched those of signoff_06
figure for figure. The checkout stood beside the locked copies, so the lock
check compared them.

2. Verdicts
-----------

The sign-off's last lines of the release run::

    SIGNOFF PASS ajman_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

Frozen, rebuilt, levels and faults have nothing to judge here: the base
configuration freezes nothing (the ECO's frozen check passed: clock tree,
logic, outline, pins, pin order, met5 and via4 unchanged), no rebuilt view
is listed, the block holds no hardened partition, and the project lists no
fault of its own. The lock and record checks passed on both revisions, and
the power goal of at most 125 mW passed at 115.4 mW on both.

3. Figures
----------

The main figures of release 1.1 are the following, with those of release
1.0 (signoff_05) for comparison.

===================================== =============== =============== ===============
Item                                  Base 1.0        Base 1.1        ECO 1.1
===================================== =============== =============== ===============
power on the workload, tt             149.9 mW        115.4 mW        115.4 mW
setup, func, ss                       +1.045 ns       +1.451 ns       +1.450 ns
hold, worst over modes and corners    +0.046 ns       +0.079 ns       +0.079 ns
SPI-4.2 output setup at 6.7 ns        n/a             n/a             +3.516 ns
core_clk insertion, skew at ss (own)  3.221, 0.576 ns 3.205, 0.480 ns 3.205, 0.480 ns
port registers from their mean (own)  0.160 ns        0.221 ns        0.221 ns
clock pin slew at tt                  121 ps          125 ps          125 ps
IR drop, VPWR and VGND                0.42, 0.41 %    0.33, 0.32 %    0.33, 0.32 %
utilization                           46.18 %         45.91 %         45.91 %
logic cells, flops                    35,925, 7,117   36,131, 7,135   same netlist
mutants caught                        28/30, 17/20    27/30, 17/20    same bench
lines, branches                       100, 99.47 %    100, 99.47 %    same bench
cells changed by the ECO              n/a             n/a             96, no flop
===================================== =============== =============== ===============

The ECO added 2 cells, moved 79 and resized 25 (96 counted once), and left
the clock tree unchanged cell by cell and wire by wire (972 ``core_clk``
tree cells, 973 nets). Every own check passed: the clock tree at every
corner and mode on both revisions, the scan flush (12 chains, 7,135 flops,
at most 647 a chain), the four-state reset on the RTL and both netlists,
the routed floorplan (45.91 %, and the north pins of the ECO), the view
checks, the equivalence of the synthesized netlist with the RTL, and the
ECO's clock-frozen and disturbance checks with their bad cases.

4. Unchecked
------------

The figures that rest on the SRAMs (power, IR drop, paths through the
macros) come from their typical-only views and are estimates. Survivors 9
and 109 stay in the mutant draw (runs/verif_02_survivors_power.rst).

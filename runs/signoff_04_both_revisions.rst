Whole sign-off of both revisions from a clean checkout
======================================================

1. Run
------

``make signoff`` ran on a clean checkout of commit 0fd1b3e on 8 threads:
synthesis, every layout stage of the base revision, its GDS and hand-off
views, the ECO revision from the routed base with its GDS and views, then
the own clock-tree, floorplan and view checks, the netlist's equivalence
with the RTL, the sign-off command on the base configuration, the scan
flush and four-state reset checks, the sign-off command on the ECO
configuration and the ECO's own checks. The layout stages took about
5 minutes, the base sign-off 34 minutes (DRC 33 of them).

2. Base revision
----------------

The sign-off's last line for the base revision::

    SIGNOFF FAIL ajman_agg (not signed off): 24 passed; failed: routing, antenna, drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every failure is of the bookkeeping, not of the layout: each failing item
of routing, antenna, drc, slack and electrical reads ``nothing fails under
the pending row ...: remove the row``, and record compares with the figures
of signoff_03, whose outline and hold were those of the old layout
(``hold_slack_ns 0.045673, recorded as -0.94303``). The open list was
cleared and the figures renewed for the next run. The main figures are
listed below.

===================================== ========================= =========================
Item                                  signoff_03                signoff_04
===================================== ========================= =========================
setup, func, ss                       +1.311 ns                 +1.045 ns
hold, func and shift, ss / tt / ff    +0.325 / n/a / +0.083 ns  +0.393 / +0.136 / +0.046 ns
hold, shift                           -0.943 ns                 met at every corner
slew pins over 0.75 ns, ss            546                       0 (worst 0.611 ns, u_tag addr0)
router markers, DRC, antenna nets     12, m4.2 and npc.2 x4, 1  0, 0, 0
LVS, equivalence, gate simulation     pass                      pass
IR drop VPWR / VGND                   0.42 %                    0.42 / 0.41 %
power on the workload, tt             147.7 mW                  149.9 mW
clock pin slew, tt                    126 ps                    121 ps
port registers from the mean, ss      0.177 ns                  0.164 ns (ing_clk)
core_clk insertion, skew, ss (own)    3.844, 0.732 ns           3.221, 0.576 ns
utilization, core                     44.25 %, 2880 x 2385 um   46.18 %, 2830 x 2342 um
die area                              6.98 mm2                  6.738 mm2
cells after layout                    52,683                    55,940
===================================== ========================= =========================

The own checks passed: the clock-tree check at every corner and mode
(insertion 3.221 / 1.801 / 1.221 ns and skew 0.576 / 0.324 / 0.220 ns at
ss / tt / ff), the routed floorplan check (46.18 %), the scan flush (12
chains, at most 645 flops, 7,117 flops), the four-state reset check on the
RTL and the netlist, the view checks with their bad inputs, and the
equivalence of the synthesized netlist with the RTL.

3. ECO revision
---------------

The sign-off's last line for the ECO revision::

    SIGNOFF FAIL ajman_agg_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Record failed because ``runs/signoff.csv`` held no row for the ECO
configuration yet; every other check passed, among them frozen (clock tree,
logic, outline, pins, pin order, met5 and via4 unchanged), equivalence with
the synthesized netlist, LVS, DRC, routing, antennas, electrical and slack
at the ECO budgets. The ECO's own checks passed as well.

===================================== =================================================
Item                                  ECO revision, signoff_04
===================================== =================================================
SPI-4.2 output setup at 6.7 ns, ss    +3.518 ns (spi_tdat[19])
setup, hold over both modes           +1.045 ns, +0.046 ns (ff)
cells added, moved, resized (own)     9 (8 of them antenna diodes), 72, 30: 107 of
                                      1,500, no sequential cell added
cells added, moved, resized (frozen)  1, 72, 30; 197 nets rerouted
clock tree (own check)                every tree cell with its master and place, and
                                      every tree net's wires, as in the base
insertion, skew at ss (own)           3.221 ns, 0.576 ns, as in the base
floorplan with the pins north         pass: bits ascending west to east
scan flush, four-state reset          pass on the ECO netlist
===================================== =================================================

4. Next
-------

The open list was cleared, and the figures of both configurations were
recorded with ``--record`` on this run's build, for the bench, size,
placement, routing, power, slack and exception checks. The release run is
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
commit that holds them (signoff_05).

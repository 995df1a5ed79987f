Whole sign-off run from a clean checkout
========================================

1. Run
------

``make signoff`` ran on a clean checkout of commit 41dbf09: synthesis, every
layout stage, the GDS merge and the hand-off views, then the sign-off
command and the project's own checks, in 35 minutes on 8 threads. It is the
first whole run on the scripts as committed, with the repairs that
signoff_02 tried on a partial run. The sign-off's last line::

    SIGNOFF FAIL ajman_agg (not signed off): 22 passed; failed: clocks, record; open: routing, antenna, drc, slack, electrical

The two failures are of the open list, not of the layout: the clocks check
now passes (clock pin slew 126 ps at tt), so its pending row had to go, and
the recorded setup slack of the first run moved by more than 2 % of the
period.

2. Figures
----------

The table compares the first whole run with this one.

==================================== ===================== =====================
Item                                 signoff_02            signoff_03
==================================== ===================== =====================
setup, func, ss / tt / ff            +1.598 / +4.375 /     +1.311 / +4.305 /
                                     +4.826 ns             +4.799 ns
hold, func, ss / ff                  +0.321 / +0.087 ns    +0.325 / +0.083 ns
hold, shift, ss                      -1.007 ns, 9 ends     -0.943 ns, 8 ends
output hold, shift, ss               met                   -0.253 ns, scan_out[10]
slew pins over 0.75 ns, ss           794, worst 11.37 ns   546, worst 1.653 ns
clock pin slew at tt                 259.86 ps             126 ps, passed
router markers (sign-off's checker)  13                    12
KLayout DRC                          m4.2 x2, npc.2 x3     m4.2 x1, npc.2 x4
antenna nets                         6                     1
IR drop                              0.42 %                0.42 %
power on the workload                148.0 mW              147.7 mW
utilization                          44.18 %               44.25 %
core_clk insertion, skew at ss (own) 3.817, 0.667 ns       3.844, 0.732 ns
==================================== ===================== =====================

The own clock-tree check, on the kit's extraction rules at every corner and
mode, fails at ss on insertion (3.844 ns at a register of u_reg_file behind a
clock-gate copy) and on skew (0.732 ns, from u_data_7's clock pin to that
register). The flow's own report on the platform's rules gave 3.746 and
0.580 ns for the same layout. The scan flush (12 chains, 7,117 flops) and the
four-state reset check (RTL and netlist) passed. LVS, equivalence, the RTL
comparison, gate simulation, crossings, grid, IR drop and power passed.

3. Open
-------

Every miss stands in signoff/pending with its figure. The next steps are a
grid change at the top edge of the first SRAM row (routing and m4.2), shift
hold repair with one corner loaded per session, slew repair on the global
routes, and a four-branch feed of the clock-gate copies, which reached
3.563 ns insertion on estimates in a trial copy.

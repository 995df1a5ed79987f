Whole sign-off run on the routed layout
=======================================

1. Result
---------

The whole run on the layout of route_02 (density 0.50, ingress fence with
its input logic, gate copies) passed the function, logic, grid, placement,
macros, power, IR drop (0.42%), LVS, constraint and exception checks.
Slack, electrical, clocks, routing, antenna and DRC failed, and the run
wrote the first row of runs/signoff.csv. The sign-off's own lines::

    SIGNOFF FAIL ajman_agg (not signed off): 23 passed; failed: slack, clocks, electrical, record; open: routing, antenna, drc
    fail rule/m4.2: 2 of 'm4.2 : min. m4 spacing : 0.3um' at (1651.74, 622.34) in ajman_agg, (565.74, 622.33) in ajman_agg
    fail slew/func/ss_100C_1v60: 794 pins over; worst u_reg_file.g_cal_group[6].u_cal_gate.u_cell/SCE 11.37 ns (at most 0.75)
    fail hold/shift/ss_100C_1v60: -1.007 ns (at least 0), scan_in[5] to u_reg_file.g_cal_group[6].g_entry[15].cal_q[0]$_DFFE_PP_/SCD
    fail slew/func/tt_025C_1v80: 259.86 ps (at most 150), u_ing_fifo.storage[1][33]$_DFFE_PP_/CLK; 994 of 7117 pins over

2. Diagnosis and fix
--------------------

The gate copies put 74 loads on each test enable and enable net, and no
repair of slew and load ran after the tree, so those nets were never
buffered. The flow now runs that repair after the tree and again on the
global routes.

The tree builder legalizes its own cells, so the leaf buffers of the
ingress fence stood outside it, up to 150 um from their loads, in the
write channel of the SRAM array, and drove slews of 260 ps at tt. The
flow now moves every tree buffer whose loads lie in a fence back to their
centroid, inside the fence, and the builder aims at 0.25 ns at the sinks
(ss).

Setup repair on the global routes keeps every buffer, so that it leaves
the hold buffers of the shift paths in place.

The table compares the whole run with a run of the timing, electrical,
clock, antenna and routing checks after these changes.

================================== ===================== =====================
Item                               Whole run             After the changes
================================== ===================== =====================
slew, func ss (pins over, worst)   794, 11.37 ns         546, 1.653 ns
capacitance, func ss               1 pin                 none
clock pin slew at tt               994 pins, 259.86 ps   passed
hold, shift ss                     -1.007 ns, 9 ends     -0.943 ns, 8 ends
output hold, shift ss              met                   -0.253 ns, scan_out[10]
antenna                            6 nets                1 net
router violations                  6                     6
insertion at ss (own check)        3.817 ns              3.746 ns
================================== ===================== =====================

The sign-off puts the mean core_clk arrival at 3.443 ns at ss, against
3.215 ns from the flow's own check on the platform's extraction rules, so
the own check reads the tree about 0.23 ns early at ss.

3. Open
-------

The shift hold misses run from scan_in[5] into the first register of its
chain and from one chain's last register to scan_out[10]. The flow's own
hold repair in shift mode reports them met, so the two sessions do not see
the same check yet. The DRC of the later layout and every check outside
the five were not run on it.

ECO revision on the routed base
===============================

1. Runs
-------

The ECO ran on two routed base layouts, each copied before use, on 4
threads. Run eco_01 took the base with the core at 2880 x 2385 um and the
clock tree of run signoff_03. Run eco_02 took a later base with the core at
2830.4 x 2341.9 um (45.98 % utilization), the layout that the base closure
had routed at the time, which is not yet the closed base. On both the pins
landed over the port register fence, 9 met2 tracks (4.14 um) apart::

    eco: 70 port registers in fence spi_port_registers, x 2540.500 to 2840.500
    eco: 70 pins on the north edge from x 2547.710 to 2833.370 at 4.140 um
    eco: 71 port cells under their pins
    eco: repair may change 139 cells and 140 nets

The first ECO step took 12 to 15 s, the detailed route with its antenna rounds
5 to 47 s, fill and writing 2 s and the GDS merge 19 s. The router added no
violation on either base. On eco_01 it kept the base revision's 6 spacing
markers at the top edge of u_data_0 and u_data_1, and the 6 antenna nets of
that base. On eco_02 it ended with no violation and no antenna net.

2. Slew on the moved port nets
------------------------------

The first eco_02 layout failed the sign-off's electrical check on two ECO
nets. The port buffers of spi_tdat[27] and spi_tdat[30] had moved about 380
um north of the inverters that drive them, and the sign-off read 0.863 ns and
0.773 ns of slew at the buffer inputs at ss, over the 0.75 ns limit::

    output19617/A     0.750000    0.862504   -0.112504 (VIOLATED)
    output19621/A     0.750000    0.772510   -0.022510 (VIOLATED)

The ECO's repair had judged these nets on global-route estimates, which gave
0.576 ns, and an extraction of the routed net by the corner's rules gave
0.733 ns. The repair now keeps 40 % of the slew limit and 20 % of the load
limit in hand. It then resized 33 cells in place of 18 and added 6 in place
of 3, and the two nets left the list. The 66 pins that still break the slew
limit at ss lie on no changed cell and on no net of one. They belong to the
base layout (repair buffers in the west region, clock gate inputs and delay
pads of the tree).

3. Budgets
----------

The SPI-4.2 slack at the ECO budgets, 6.7 ns out and 6.4 ns in, was taken by
the ECO's report step on the base and ECO layouts of eco_02, each extracted
with its corner's rules. The base layout, with its pins on the east edge,
already met the new budgets, and the ECO kept them.

===================  ==========  ==========  ======  ==================
Path, check          Base        ECO         Corner  ECO worst end
===================  ==========  ==========  ======  ==================
Outputs, setup       +3.521 ns   +3.411 ns   ss      spi_tdat[32]
Inputs, setup        +4.206 ns   +4.107 ns   ss      tstat_q[1]
Outputs, hold        +0.246 ns   +0.264 ns   ff      spi_tdat[14]
Inputs, hold         +0.127 ns   +0.172 ns   ff      tstat_q[0]
===================  ==========  ==========  ======  ==================

The sign-off's timing of the eco_02 layout gave +3.542 ns of output setup
slack at spi_tdat[32] at ss and met every setup, hold and pulse width item in
both modes. The 70 SPI-4.2 port registers lie within 0.203 ns of the mean
arrival at ss.

4. Checks
---------

The project's checks on eco_02 gave the following.

=============================  ======  ===============================================
Check                          Result  Figure
=============================  ======  ===============================================
Clock frozen                   PASS    core_clk 590 tree cells (69 gates), ing_clk 51,
                                       ring_clk 5, all unchanged
Disturbance                    PASS    113 standard cells changed (limit 1,500): 11
                                       added, 77 moved, 33 resized; no sequential
                                       cell added; macros and grid as in the base
Floorplan, SPI-4.2 pins north  PASS    pin sides and bit order, fences, ECO band at
                                       0.28 %
Scan flush                     PASS    12 chains, 7,117 flops
Four-state reset               PASS    no control output unknown after reset
Clock tree                     FAIL    core_clk insertion 3.899 ns and skew 0.802 ns
                                       at ss, from the base tree; SPI-4.2 port
                                       registers 0.228 ns from the mean
Bad inputs                     PASS    4 clock, 3 disturbance and 2 floorplan cases
                                       fail as their headers say
=============================  ======  ===============================================

The disturbance check counts the 5 antenna diodes that the router added, and
the sign-off's frozen figures leave them out (cells_added=6, cells_moved=76).

The partial sign-off of the ECO configuration on eco_02 ran equiv, rtl,
frozen, the timing group, placement, routing and antenna. All passed but
electrical::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 66 pins over; worst load_slew28213/A 1.28 ns

5. Legalization beside older base cells
---------------------------------------

Run eco_03 repeated eco_02 on the same base routed again 19 minutes later,
with a flow whose legalization pads ``and2_0`` cells as well as tie cells.
That base was placed before the padding, so the ECO's legalization check
failed on base cells, and with the padding still set, the repair moved 91
cells that it was told to leave::

    [WARNING DPL-0011] Padding check failed (119).
    Error: eco_place.tcl, 184 repair changed 91 held cells, such as _31924_

The ECO now sets the padding only around its own legalization, takes it off
before repair, runs the repair without cell moves, and checks the placement
once, after fill, as the base flow does. eco_03 then gave the figures of
eco_02 (112 cells changed, 10 added, 77 moved, 33 resized), and the ECO's own
hand-off views were built and passed their checks, with the 6.7 ns and 6.4 ns
budgets in their constraints. Its partial sign-off passed the same 13 checks
as eco_02, with +3.578 ns of output setup slack at spi_tdat[28] at ss. Its
electrical check failed on 59 pins at ss, all of them delay pads and clock
gate inputs of the base tree::

    fail slew/func/ss_100C_1v60: 59 pins over; worst clock_pad_91_021159/A 0.9946 ns (at most 0.75)

6. Configuration faults found on the way
----------------------------------------

A first configuration lacked the base revision's scan entry, so the
equivalence checks compared the scan outputs and the scan paths of every
register, and failed on 7,115 registers. The entry was added, with the base
revision's crossings, macro pins and power workload, and both checks passed.

A first file of the ECO's budgets was named as a targets file. The sign-off
takes included files whose names end in ``.limits.toml`` ahead of all others,
so the base revision's 5.1 ns entry for ``spi_*`` bound first, and the base
constraints passed against the ECO configuration. With the file renamed to a
limits file ahead of the base limits, the same run failed as it must::

    fail input_delay/func: spi_tstat[0], spi_tstat[1]: [0, 5.1] ns ... (min at most 0, max at least 6.4)
    fail output_delay/func: spi_tctl[0], spi_tctl[1], spi_tctl[2] and 65 more: [0, 5.1] ns ... (max at least 6.7)

7. Not run
----------

The whole sign-off, DRC, LVS, power and IR drop were not run on either ECO
layout, and neither base is the closed one. The project's own equivalence job
ended undecided on the routed netlist of eco_01, because the clock gate copies
of the tree have no partner in the RTL. That job has only served the placed
netlist, and the sign-off's equiv and rtl checks above are the proof.

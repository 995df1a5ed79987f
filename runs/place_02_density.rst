Placement density
=================

1. Cause
--------

On the larger core, at a target density of 0.55, the core clock kept only
0.178 ns of slack after detailed placement. The worst paths run from the scheduler's
tag read pointers into the FIFO manager's SRAM write enables, and through
the 64-way offer check of the scheduler::

    Startpoint: u_burst_sched.tag_rd_q[1][2]$_DFFE_PP_
    Endpoint:   u_fifo_mgr.dwr_en[4]$_DFF_P_          0.178 slack (MET)
    Startpoint: u_burst_sched.act_ch_q[0]$_DFFE_PP_
    Endpoint:   u_burst_sched.act_check_q[5]$_DFF_P_   0.233 slack (MET)

Standard cells fill only about 10% of the free core, so at 0.55 the
placer spreads the egress logic over a wide area and these paths pick up
wire delay.

2. Fix
------

The density was swept at the same outline, with one placement each. A
density of 0.65 gave the best core clock slack and was kept.

The table gives the slack after detailed placement.

======== ============= ============= ===========
Density  core_clk WNS  ing_clk WNS   Cell area
======== ============= ============= ===========
0.55     +0.178 ns     +1.966 ns     0.567 mm2
0.65     +0.512 ns     +2.069 ns     0.560 mm2
======== ============= ============= ===========

At 0.65, two further seeds of the timing-driven placement gave +0.255 and
+0.474 ns, so a draw moves the slack by about 0.3 ns, and a single run
at each density decides little more than the order of the two.

3. Open
-------

The paths above leave little margin for the clock tree, and their logic
depth, not the placement, sets them. They are reported for the RTL.

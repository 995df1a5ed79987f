Clock tree to the insertion and skew limits
===========================================

1. Cause
--------

On the core of 2830 um by 2340 um, the tree of cts_02 failed the project's
clock check at ss in both modes. The layout was built from commit 41d52d1 with
``make place``, ``make cts`` and ``make final`` in the build folder
/var/cache/ajman_agg/h_clock, and checked with ``make clock-check``::

    ss_100C_1v60   func   core_clk     5797    18     3.087     3.957   0.871   3.480     70   -0.232  FAIL insertion,skew
    FAIL ss_100C_1v60 func core_clk: insertion 3.957 ns at u_reg_file.g_channel_group[1].g_entry[11].g_built.mb2_q[1]$_DFFE_PP_/CLK, over 3.5 ns

The arrivals along the latest path gave three causes. The inverter that fed
the 62 gate copies of the east half drove 3.4 mm of route, took 1.07 ns and
left a slew of 1.07 ns, so the copy behind it took 0.61 ns. Copies of 40 to 96
registers got two builder levels below them (0.77 ns). The second trunk
inverter drove the hub, the SPI branch and both gate feeds over a 2.1 mm star
(0.55 ns, slew 0.64 ns), so that the hub took 0.67 ns. The skew came from the
delay pads, which were set on placement estimates. Those read the branch nets
0.25 to 0.37 ns early, and the west taps least of all.

2. Fix
------

The farthest sinks lost levels, and no cell on their path got a larger drive.

* The root stands at the pin, and the west and column branches leave it
  through buffers, whose input is a fifth of an inverter's load.
* Two inverters at the turn of the trunk share the hubs, split west and east,
  and neither drives more than two of them.
* Each gate is copied once for every group of at most 20 of its registers
  within 250 um, and each copy drives one leaf buffer beside it, in place of
  the builder's tree. The 20 gates became 184. Gate branches (buffers, about
  eight copies each) and three gate hubs (inverters, by clusters of branches)
  feed them. A gated register passes as many cells as one behind an east tap.
* The SPI-4.2 port registers take an inverter tap on the nearest east column.
* The pads bring every tap and gate group to within 0.2 ns of the latest one
  at ss, in place of the mean.
* Only the trunk and branch nets that span 600 um or more take the wide rule.
* The trunk cells in the south fence join its group before the builder, which
  had pushed them about 90 um north, out of the fence.
* The flow's clock report extracts with the kit's rules for each corner and
  leaves out the OCV derates, as the clock check does, and adds the table of
  levels below. It had read 0.08 ns less than the check on the platform's
  rules.

The trials below led there, each on the same placement. The tree column gives
the latest group on placement estimates at the end of the tree step.

==============================================  ========  ==============================
Trial                                           Tree      Routed layout
==============================================  ========  ==============================
Both gate hubs on the hub's turn inverter       3.08 ns   3.361 ns, skew 0.545 ns,
                                                          routed in 989 s
A turn inverter of its own for three gate hubs  3.02 ns   stopped in detailed routing
                                                          twice, 38 and 900 violations
                                                          left
One inverter pair more on the gated path        3.23 to   not routed
(a gate root over five to eight hubs)           3.64 ns
Hubs split west and east over two turn          2.99 ns   3.147 ns, skew 0.479 ns,
inverters (kept)                                          routed in 154 s
==============================================  ========  ==============================

In a probe of eight router iterations on the stalled trial, 1,200 of the 1,510
markers lay at the west mouth of the channel between the second and third rows
of SRAMs (x 280 to 340 um, y 1,170 to 1,220 um), mostly on repair buffers and
the signal nets through them. Only 51 markers touched a clock net, most of
them leaves of ``ing_clk`` and of the west taps that pass there.

3. Results
----------

The layout of this run was rebuilt from the floorplan on with the scripts as
they now stand (``make final`` and ``make clock-check``, 4 threads), in the same
build folder. The clock check gave, for every corner and mode::

    ss_100C_1v60   func   core_clk     5797    18     2.668     3.147   0.479   2.964     70   +0.037  ok
    tt_025C_1v80   func   core_clk     5797    18     1.482     1.771   0.289   1.655     70   +0.035  ok
    ff_n40C_1v95   func   core_clk     5797    18     0.999     1.202   0.202   1.116     70   +0.027  ok
    clock tree check: PASS

The shift mode gives the same lines. The ``ing_clk`` and ``ring_clk`` port
registers lie within 0.095 ns and 0.001 ns of their means.

The tree's levels at ss before and after are compared below, from the
flow's clock report on each routed database (kit extraction, no derates).

==========================  ===========  ===========  ================  ================
Level                       Cells        Cells        Arrival (ns)      Arrival (ns)
                            before       after        before            after
==========================  ===========  ===========  ================  ================
Port driver and pin wire    -            -            0.146             0.102
Trunk                       3            4            0.460 - 1.361     0.342 - 1.154
West and column branches    5            5            0.741 - 1.640     0.723 - 1.335
East branches and SPI       9            7            1.827 - 2.691     1.814 - 2.384
Gate feeds, hubs, branches  2            26           2.158 - 2.528     1.606 - 2.310
Taps                        33           33           2.346 - 3.514     1.791 - 3.031
Gate copies                 74           184          2.654 - 3.615     2.409 - 2.763
Delay pads                  67           95           1.583 - 3.342     1.264 - 2.859
Builder above leaves        46           8            2.722 - 3.568     2.164 - 2.613
Leaves                      349          398          3.086 - 3.952     2.667 - 3.139
Register and SRAM pins      5815         5815         3.087 - 3.957     2.668 - 3.147
==========================  ===========  ===========  ================  ================

The stage delays (wire and cell) at ss were 0.31 to 0.55 ns on the trunk
before and 0.24 to 0.48 ns after, 0.80 to 1.17 ns on the gate feeds before and
0.38 to 0.61 ns on the gate hubs and branches after, and 0.27 to 0.92 ns at
the gate copies before and 0.30 to 0.40 ns after.

The rest of the layout is compared in the table below.

=====================================  ====================  ====================
Item                                   Before                After
=====================================  ====================  ====================
Setup, func, ss (flow's final report)  +1.092 ns             +1.245 ns
Hold, func, ss / tt / ff               +0.286 / +0.133 /     +0.431 / +0.190 /
                                       +0.087 ns             +0.103 ns
Setup, sign-off's slack check          +1.011 ns             +1.405 ns
Hold, shift, ss (sign-off)             -0.913 ns, 11 ends    -0.529 ns, 9 ends
Pins over 0.75 ns slew, ss             1,179                 1,161
Clock pin slew at tt (sign-off)        not measured          123 ps
Cells                                  52,683                53,020
Cell area                              486,313 um2           490,537 um2
Detailed routing                       123 s                 154 s
=====================================  ====================  ====================

The sign-off command ran ``--only slack,electrical,clocks`` on the after layout
and ``--only slack,electrical`` on the before one. The clocks check passed,
22 of 22 items, with a clock pin slew of 123 ps at tt and the port registers
within 0.162 ns of the mean. Functional setup and hold passed at every corner
on both, and hold in shift mode and the slew limit fail as the open list
states. On the after layout ``--only equiv,structure`` passed too.

The tree has 815 instances on clock paths: 518 named ``clock_*`` (trunk,
branches, hubs, taps, gate copies, gate leaves and pads), the 20 gates of
``u_reg_file`` and 277 builder cells named ``clkbuf_*``, of which 222 serve
``core_clk``.

4. Open
-------

Sign-off's electrical check also fails the port buffer item on the after
layout, at ``scan_out[11]``, whose gate drives the port directly from
placement on. On the before layout a hold buffer from the repair after the tree
there hid it. The pads are still set on placement estimates, which read the
latest sinks 0.16 ns early. The stalled trial shows that detailed routing at
the channel mouth is close to its limit, so that other repair buffers there
can stall it again.

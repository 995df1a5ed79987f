Power grid at the SRAM edges, npc.2 and SRAM pin antennas
=========================================================

1. Runs
-------

Two layouts were built from commit 41d52d1 (core 2830 um by 2340 um) on 4
threads, and each was judged by a partial sign-off run of routing, drc,
antenna, grid and ir, and by the placement check. The first is the committed
flow, the second (grid_01) carries the changes of section 3. Two trial
layouts then took the changes apart: placement padding alone, and every
change but the layer limit on the SRAM clock nets. The own clock-tree check
ran on all four.

2. Causes
---------

**Grid at the SRAM edges.** On the old outline the met4 core straps ended on
a met5 ground strap 0.28 um above the read pins of ``u_data_0`` and
``u_data_1``, which left 12 router markers and one m4.2. On the new outline
neither recurs, but the same pattern moved to the south edges of ``u_data_6``
and ``u_data_7``, whose read pins face south in MX, and of ``u_tag``. A met5
ground strap straddles each of these edges, and 54 met4 straps (41 and 13)
run up to it and end 0.02 um inside the macro outline, too short an overlap
for a via::

    [WARNING PDN-0110] No via inserted between met4 and met5 at (1434.1700, 1791.6800) - (1435.7700, 1792.2800) on VGND

The strap ends lie 0.95 um beside ``dout1[19]`` of ``u_data_7``, 1.57 um
beside ``dout1[11]`` of ``u_data_6`` and 1.79 um beside ``dout0[1]`` of
``u_tag``. The router found a way in this time.

**npc.2.** KLayout reported five markers::

    npc.2 : min. npc spacing, should be manually merged if less than : 0.27um
    at (2425.20, 1454.10), (189.90, 1303.98), (2681.88, 1426.90) and 2 more

Each marker lies on the shared side of a ``sky130_fd_sc_hd__and2_0`` and its
neighbour (``o21ai_0`` three times, ``clkbuf_1`` and ``buf_1`` once each). The
npc of ``and2_0`` steps back 0.16 um from its left side between 1.345 um and
1.90 um of cell height (its right side when flipped), while the neighbour's
npc reaches the shared side over part of that height. The notch of 0.16 um is
under the 0.27 um of the rule. Of the masters in the layout, only ``and2_0``
and ``conb_1`` have npc within 0.27 um of a side without touching it, and
``conb_1`` was already padded.

**Antenna.** The sign-off check failed one net that the flow's own check
passed::

    clknet_leaf_10_clock_tap_east_2_0_net on met4 at u_data_5.u_macro/clk1 (ratio 986.80, at most 400.00)

The net runs 35 um of met4 along the east edge of ``u_data_5`` before it
drops to the pin. The flow's check credited the driver's diffusion and
allowed a ratio of 3236, while the sign-off check allowed 400. A trial diode
beside the pin raised the sign-off's via3 limit from 6 to 21.65, but left the
met4 limit at 400, so no diode can mend such a net.

**Gate area.** The run-time SRAM LEF copies gave every input 0.06 um2, with
no source.

3. Fix
------

The grid stage builds one SRAM grid for each instance. The core straps stop
at the 10 um halo on every side that carries signal pins, found from the
placed pin shapes, and the met5 straps still cross each macro and drop onto
the met4 sides of its ring. The stage now reports the nearest supply shape
to the SRAM pins on their layer. The feed points did not change, so the
committed list still matches.

Placement pads ``and2_0`` by one site on each side, as it already padded the
tie cell, in the detailed placement and in every later legalization.

The SRAM LEF copies take each input's gate area from the macro layout (poly
over diffusion on the pin's net, 0.600 um2 at register inputs and 0.222 um2
at clock inputs, as in the kit's netlist), less the largest share of the
antenna ratio that the macro's own wiring takes on any layer. The entered
values lie between 0.094 and 0.540 um2. The nets into the SRAM clock pins
are routed below the layer of their lowest SRAM clock pin and meet it by its
via stub alone. The antenna rounds after detailed routing stop once the count
no longer falls.

4. Figures
----------

The table compares the two layouts.

================================  ======================  ======================
Item                              41d52d1                 grid_01
================================  ======================  ======================
router markers (sign-off)         0                       0
KLayout DRC                       npc.2 x5                0
antenna nets (sign-off)           1                       0
antenna nets (flow's check)       0                       0
grid check                        passed                  passed
IR drop VPWR                      7.59 mV, 0.42 %         7.69 mV, 0.43 %
IR drop VGND                      7.39 mV, 0.41 %         7.48 mV, 0.42 %
nearest supply shape to a pin     0.95 um                 9.68 um
PDN-0110 places                   56                      2
setup ss / tt / ff                +1.092 / +4.364 /       +1.089 / +4.446 /
                                  +4.796 ns               +4.834 ns
hold ss / ff                      +0.286 / +0.087 ns      +0.276 / +0.088 ns
cells, utilization                52,683, 45.74 %         53,396, 45.81 %
================================  ======================  ======================

The two PDN-0110 warnings left are at the south corners of the ring of
``u_tag``, where a met5 strap overlaps the ring's met4 ends by 0.18 um. The
ring has vias at every other crossing.

The clock tree moves with any change of placement. The own clock check at
ss gave the figures below for the four layouts.

================================  ================  ==============
Layout                            Insertion (ns)    Skew (ns)
================================  ================  ==============
41d52d1                           3.957             0.871
padding alone                     4.006             0.894
all but the clock net layers      4.044             0.929
grid_01                           4.018             0.919
================================  ================  ==============

The latest register is in ``u_reg_file`` behind a clock-gate copy in every
case, and the earliest sink is ``u_data_4`` ``clk1``. Limiting the layers of
the SRAM clock nets moved their pins by -0.086 to +0.020 ns against the
layout without the limit. The trial without the limit also passed the
sign-off antenna check, so the limit guards against a layout like that of
41d52d1 rather than mending one that failed here.

5. Open
-------

The pending rows for routing, drc and antenna no longer match anything and
are removed. The whole sign-off, timing, LVS and equivalence were not
run on grid_01. The clock tree still misses its limits at ss. The antenna
rounds after detailed routing did not run in grid_01, because the router's
own repair left no violation, so the new stop rule was not exercised.

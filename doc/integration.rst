.. ----------------------------------------------------------------------
.. integration.rst : Ajman-AGG hand-off to chip integration
.. ----------------------------------------------------------------------

================================
Ajman-AGG Integration Notes
================================

.. sectnum::

Block
=====

Ajman-AGG is delivered as one hard block, ``ajman_agg``, in sky130hd. It
takes the UTOPIA/POS-PHY Level 3 receive bus from the SONET mapper on its
west edge and drives the SPI-4.2 interface to the network processor's PHY.
Two revisions are delivered. The base revision has the SPI-4.2 pins on the
north part of the east edge. The ECO revision moves them to the north edge
and meets the tighter SPI-4.2 budgets, and it keeps the outline, the clock
tree, the SRAM placement, the power grid and every other pin of the base
revision.

The figures below come from the whole run signoff_09 of commit 78960aa
(``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, both
revisions at both speed grades), unless a table names another run. The pin
positions are those of run signoff_04, which releases 1.1 and 1.2 keep. The hand-off sets are built by ``make views`` and
``make eco-views`` from the routed database of each revision.

Outline and pins
================

Outline and layers
------------------

The die is 2850.62 um wide and 2363.68 um high, with its origin at the
southwest corner. Signals of the block use met1 to met4, and the power grid
uses met4 and met5. The abstract blocks every layer over the whole die, so
the top routes around the block and reaches its pins at the edges. Signal
pins on the west and east edges are met3 shapes of 0.80 um by 0.30 um, and
those on the south edge are met2 shapes of 0.14 um by 0.49 um, each touching
the die edge.

Base revision
-------------

The pin map of the base revision is given below, as measured on the layout
of run signoff_04. Each position is the centre of the pin along its edge, x on the
south edge and y on the west and east edges. The bits of every bus ascend
from west to east on the south edge and from south to north on the west and
east edges.

=====================================================  ======  =====  ==================
Pins                                                   Edge    Layer  Position (um)
=====================================================  ======  =====  ==================
``core_clk``                                           south   met2   x 14.95
``scan_in[11:0]``                                      south   met2   x 47.15 to 72.45
``scan_out[11:0]``                                     south   met2   x 1404.15 to 1429.45
``ing_rst_n``                                          south   met2   x 1926.25
``test_mode``                                          south   met2   x 2025.15
``scan_en``                                            south   met2   x 2061.95
``ring_clk``, ``ring_fout``, ``ring_fin``              south   met2   x 2101.05 to 2105.65
``ring_din[7:0]``                                      south   met2   x 2107.95 to 2124.05
``ring_dout[7:0]``                                     south   met2   x 2126.35 to 2142.45
``core_rst_n``, ``ring_rst_n``                         south   met2   x 2144.75, 2147.05
``ing_enb_n``, ``ing_prty``, ``ing_val``, ``ing_sel``  west    met3   y 883.66 to 889.78
``ing_addr[5:0]``                                      west    met3   y 1146.82 to 1157.02
``ing_clk``                                            west    met3   y 1183.54
``ing_sop``                                            west    met3   y 1216.18
``ing_data[31:0]``                                     west    met3   y 1254.94 to 1318.18
``ing_mod[1:0]``                                       west    met3   y 1361.02 to 1363.06
``ing_err``, ``ing_pav``, ``ing_eop``                  west    met3   y 1477.30 to 1481.38
``spi_tdat[63:0]``                                     east    met3   y 2054.62 to 2183.14
``spi_tctl[3:0]``                                      east    met3   y 2185.18 to 2191.30
``spi_tstat[1:0]``                                     east    met3   y 2193.34 to 2195.38
=====================================================  ======  =====  ==================

Pins listed together in one row stand in the order given, from west to east
or from south to north. The SPI-4.2 pins sit at a pitch of 2.04 um, beside
the fence of their output and status registers.

ECO revision
------------

The ECO revision places ``spi_tstat``, ``spi_tctl`` and ``spi_tdat`` on the
north edge, in that order from west to east, with the bits of each bus
ascending from west to east, and keeps every other pin where the base
revision has it. The pins stand on met2, 4.14 um apart, over the fence of the
SPI-4.2 port registers in the northeast corner, as measured on the ECO layout
of run signoff_04. The reasons for the order are given in the Ajman-AGG
Specification, section ECO revision.

=====================  ======  =====  ==========================
Pins                   Edge    Layer  Position (um)
=====================  ======  =====  ==========================
``spi_tstat[1:0]``     north   met2   x 2547.71 to 2551.85
``spi_tctl[3:0]``      north   met2   x 2555.99 to 2568.41
``spi_tdat[63:0]``     north   met2   x 2572.55 to 2833.37
=====================  ======  =====  ==========================

Each pin is 0.14 um by 0.49 um and touches the north die edge at
y 2363.68 um. Bit 0 of each bus is its westernmost pin.

Clocks
======

The block has three clock pins, and the clocks are mutually asynchronous.
The top must route each one from its own source and time the block with
propagated clocks, because the timing views count every arc from the pin.

============  ===============================  ==========  ==============================
Pin           Clock of                         Period      Edge
============  ===============================  ==========  ==============================
``core_clk``  core, from the chip's clock      12.800 ns   south, at the southwest corner
              generator
``ing_clk``   ingress bus                      12.860 ns   west
``ring_clk``  register ring                    50.000 ns   south
============  ===============================  ==========  ==============================

In scan shift every clock pin carries the 20 MHz shift clock.

The insertion delay of each clock at each corner is given below, from the
project's clock-tree check of run signoff_09 in functional mode, with
parasitics extracted by the kit's rules for each corner and without
derates. The check counts from the input of the
``sky130_fd_sc_hd__clkbuf_8`` that the constraints place at every clock
pin, over every register and SRAM clock pin. The ECO revision keeps the tree
unchanged, cell by cell and wire by wire, so its figures are the same.

============  =============  ==========  ==========  ==========  ==========
Clock         Corner         Earliest    Latest      Mean        Skew
============  =============  ==========  ==========  ==========  ==========
``core_clk``  ss_100C_1v60   2.652 ns    3.184 ns    2.989 ns    0.532 ns
``core_clk``  tt_025C_1v80   1.457 ns    1.799 ns    1.665 ns    0.341 ns
``core_clk``  ff_n40C_1v95   0.981 ns    1.221 ns    1.121 ns    0.240 ns
``ing_clk``   ss_100C_1v60   1.665 ns    1.987 ns    1.847 ns    0.322 ns
``ing_clk``   tt_025C_1v80   0.921 ns    1.082 ns    1.014 ns    0.161 ns
``ing_clk``   ff_n40C_1v95   0.609 ns    0.707 ns    0.665 ns    0.097 ns
``ring_clk``  ss_100C_1v60   1.558 ns    1.677 ns    1.642 ns    0.119 ns
``ring_clk``  tt_025C_1v80   0.867 ns    0.939 ns    0.915 ns    0.071 ns
``ring_clk``  ff_n40C_1v95   0.571 ns    0.622 ns    0.606 ns    0.051 ns
============  =============  ==========  ==========  ==========  ==========

The ``core_clk`` insertion and skew lie within the specification's 3.5 ns
and 0.7 ns at every corner. The port registers lie within 0.135 ns of their
clock's mean at every corner (``ing_clk`` at ss, +0.135 ns). The SRAM clock
pins are behind the clock gates of their ports and are counted among the
sinks.

The timing views carry the same trees from the pin, as minimum and maximum
clock tree paths. They leave out the ``clkbuf_8`` of the constraints, whose
place the top's own driver takes, so they read somewhat under the table
above.

The port budgets count from the mean arrival over all registers of the
clock (the column Mean above), as the constraints set them, and not from the
port registers alone, whose mean lies within 0.2 ns of it. The top balances
its registers that exchange data with the block against that mean, not
against the block's latest sink.

Port budgets
============

Each budget below is the part of the period that the top may use outside
the block. It counts from the clock edge at the mean arrival over all
registers of the clock (section 3), and a minimum of 0 ns holds for every
input and output. The block meets the remainder with every input driven by
``sky130_fd_sc_hd__buf_4``, every clock by ``sky130_fd_sc_hd__clkbuf_8``
and 20 fF on every output. The budgets are those of the Ajman-AGG Interface
Specification, section 1.2.

============================  ============  ==========  ==========  ==============
Ports                         Clock         Base in     Base out    ECO
============================  ============  ==========  ==========  ==============
``ing_*``                     ``ing_clk``   5.1 ns      5.1 ns      unchanged
``spi_tstat``                 ``core_clk``  5.1 ns      none        6.4 ns in
``spi_tdat``, ``spi_tctl``    ``core_clk``  none        5.1 ns      6.7 ns out
``ring_*``                    ``ring_clk``  20 ns       20 ns       unchanged
every port, scan shift        as above      20 ns       20 ns       unchanged
============================  ============  ==========  ==========  ==============

In scan shift each ``scan_in`` and ``scan_out`` pin is timed against the
clock of its own chain only (section 7). The reset pins and ``test_mode``
are asynchronous or static, and carry no budget.

The hand-off views of each revision carry the clock-to-output of every
output at their own corner, written one corner a session.

Power
=====

The block has one supply, ``VPWR`` (1.8 V nominal, 1.60 V to 1.95 V over
the corners), and one ground, ``VGND``. Both are brought out as met5 stubs of 4.0 um by 1.6 um at the ends of the block's
horizontal met5 straps, on the west and on the east edge. The top must join
every stub with a met5 strap of its own, because the block is fed at these
points alone.

========  ===========================  =================================  ===========
Net       Stubs                        Centres (um)                       Pitch
========  ===========================  =================================  ===========
``VPWR``  86 on each of west and east  y 38.08 to 2350.08                 27.2 um
``VGND``  86 on each of west and east  y 24.48 to 2336.48                 27.2 um
========  ===========================  =================================  ===========

The SRAMs take their ``vccd1`` and ``vssd1`` from the same nets inside the
block. The static IR drop measured by run signoff_09, with each SRAM taken at
8 mW and ideal supplies at the stubs of each net, is 0.33 % of the supply on
``VPWR`` and 0.32 % on ``VGND`` at the worst point (at ``u_data_5``) at
78.125 MHz, and 0.35 % and 0.34 % at 100 MHz,
against the specification's 3 %. The drop of the chip's grid up to the stubs
adds to the block's own, so the top must keep its share within the chip's
budget. The same run measured 117.9 mW at 78.125 MHz and 125.7 mW at 100 MHz
at tt on the sustained workload (115.4 mW at release 1.1, 149.9 mW at
release 1.0, before the SRAM port gates). Both figures rest on
the SRAMs' typical view and a fixed macro power, so they are estimates.

Resets
======

The block has one reset pin per clock domain, each active low and
asynchronous at the pin. Every domain samples its pin through a two-stage
synchronizer and uses the result as a synchronous reset, so that assertion
and release both take effect 2 to 3 cycles of the domain clock after the pin
changes. In the core the synchronized reset passes one more register stage
on its way to each unit, so the core reset takes effect 3 to 4 core cycles
after the pin changes. The rules that the top must keep are the following.

* Every clock must run during every reset, because the minimum lengths are
  counted in cycles of the domains that the reset clears.
* Each reset must stay asserted for at least its minimum below, also when
  the resets are asserted together, in any order and with any overlap.
* No port accepts a transfer while the logic behind it is in reset.

==============  ======================  ==========  ==============================================
Pin             Domain                  Minimum     Outputs during the reset
==============  ======================  ==========  ==============================================
``core_rst_n``  ``core_clk``            1.0 us      four idle SPI-4.2 control words on ``spi_tdat``
                                                    and ``spi_tctl`` from the 4th or 5th
                                                    ``core_clk`` edge after the pin falls, and
                                                    ``ing_enb_n`` = 1, ``ing_sel`` = 0 and
                                                    ``ing_addr`` = 0 from the 3rd or 4th
                                                    ``ing_clk`` edge after the reset takes effect
``ing_rst_n``   ``ing_clk``             1.5 us      ``ing_enb_n`` = 1, ``ing_sel`` = 0 and
                                                    ``ing_addr`` = 0 from the 3rd or 4th
                                                    ``ing_clk`` edge after the pin falls
``ring_rst_n``  ``ring_clk``            0.5 us      ``ring_dout`` = 0 and ``ring_fout`` = 0 from
                                                    the 3rd or 4th ``ring_clk`` edge after the pin
                                                    falls
==============  ======================  ==========  ==============================================

What each reset clears and what the ports do after it are given in the
Ajman-AGG Specification, sections 2.3 to 2.6, and the Ajman-AGG Interface
Specification, section 8. In test mode the reset pins bypass the
synchronizers. The ingress and ring pins then drive their domain resets
directly, and the core pin drives the core reset stages, which are scan flops.

Test
====

Every flop is a scan flop, and the chains are stitched by location in the
layout. Each chain holds flops of one clock domain only and never ends on the
first stage of a synchronizer. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The chains of run signoff_09 are listed below.

===========  ============  ==============
Chains       Clock         Flops a chain
===========  ============  ==============
0 to 3       ``core_clk``  675
4            ``core_clk``  676
5 to 7       ``core_clk``  675
8            ``core_clk``  676
9            ``ing_clk``   628
10           ``ing_clk``   629
11           ``ring_clk``  63
===========  ============  ==============

The test controls take the values below in each mode. The top must hold
``test_mode`` and ``scan_en`` at 0 in functional operation.

================  ==========  ==============================================
Signal            Function    Scan shift
================  ==========  ==============================================
``test_mode``     0           1, every clock gate open and the reset pins
                              past their synchronizers
``scan_en``       0           1
reset pins        as needed   1 for the whole shift
clock pins        own clock   20 MHz shift clock
``scan_out``      0           chain data
================  ==========  ==============================================

Each ``scan_out`` pin is gated by ``scan_en`` inside the block, so it is
constant 0 in functional mode and its functional timing view has no arc.

Timing views
============

Each revision is handed off as the set of files below, in its own folder.
The base revision's set is built by ``make views`` into
``build/handoff``. The files are named after the block in both revisions.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``ajman_agg.gds``                  layout, with the pin shapes also on the drawing datatype
``ajman_agg.lef``                  abstract, every layer blocked over the die
``ajman_agg_<corner>.lib``         timing model of the functional mode, one for each corner
``ajman_agg.v``                    routed netlist, without taps and fill
``ajman_agg_<corner>.spef``        parasitics of the routed layout, one for each corner
``ajman_agg_<mode>.sdc``           constraints of each mode (func, shift), as read on the
                                   routed layout, with ``core_clk`` at 10.0 ns
``ajman_agg_func_78.sdc``          constraints of the func mode of the 78.125 MHz grade,
                                   with ``core_clk`` at 12.8 ns
=================================  ==========================================================

The timing models rest on the items below, and a figure that the top
derives from them is only as good as the weakest of these.

* Each model is written in a session that holds its own corner alone,
  because a session with several corners gave the fast view the slow
  corner's clock-to-output. It uses the kit's cell Liberty of that corner.
* The SRAMs have a typical view only, which serves every corner, so every
  delay through an SRAM is an estimate. Port arcs start and end at flops,
  and meet the SRAMs only through the load of their clock pins on the tree.
  The minimum period of each model covers the internal paths, the SRAM read
  paths among them, so it is an estimate as well.
* The parasitics are extracted from the routed layout with the kit's rules
  for the corner (maximum RC at ss, nominal at tt and minimum at ff) and the
  cut resistances of the flow's settings.
* The models are written from the block's constraints without their
  driving cells, so that the top's own drivers set the slew at the input
  and clock pins, and with propagated clocks.
* The models carry no derate. The top applies its own on-chip variation to
  the block's arcs.
* The models cover the functional mode. Scan shift is timed from the
  netlist, the SPEF and ``ajman_agg_shift.sdc``.
* The models hold no clock period, so one set serves both speed grades. The
  grade is chosen by the constraint file, ``ajman_agg_func.sdc`` for
  100 MHz or ``ajman_agg_func_78.sdc`` for 78.125 MHz, which differ only in
  the period of ``core_clk`` and the crossing bounds of one core period.

The constraint files are written on the routed layout with all three corners
loaded, with the driving cells and loads of the specification. Their port
delays name as reference the register whose clock arrival lies nearest its
clock's mean over the three corners.

View checks
===========

``make views`` checks every view it builds, and fails when one of them
fails. The checks on the views of run signoff_09 gave the results below.

=====================================================  ============================  ============================
Check                                                  Base revision                 ECO revision
=====================================================  ============================  ============================
abstract read back, class BLOCK, power and ground      pass                          pass
every pin of the abstract in each model, and no other  pass, 168 pins                pass, 168 pins
netlist, SPEF and SDC read together, every SDC file    pass                          pass
``core_clk`` to ``spi_tdat[0]``, view against layout   ss 4.6597 / 4.6590 ns,        ss 4.7668 / 4.7659 ns,
                                                       tt 2.5567 / 2.5567 ns,        tt 2.6000 / 2.5999 ns
                                                       ff 1.7061 / 1.7046 ns         ff 1.7334 / 1.7319 ns
clock-to-output falls from ss to tt to ff              pass                          pass
=====================================================  ============================  ============================

A model passes the comparison with the layout within 1 % or 10 ps,
whichever is larger. Each check is seen failing on the bad inputs in
``tests/cases`` by ``make views-check-cases``.

The ECO revision's views are built by the same rules by ``make eco-views``,
with its routed database, netlist and GDS, into ``build/eco/handoff``, with
its SPI-4.2 budgets of 6.7 ns and 6.4 ns in its constraint files.

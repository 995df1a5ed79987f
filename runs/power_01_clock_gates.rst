Workload power by clock gating
==============================

1. Cause
--------

The power check of the release 1.0 run (signoff_05, workload, func,
tt_025C_1v80) gave 149.9 mW against the goal of 125 mW. Its instance report
splits as follows.

==========================  ==========
Group                       Power (mW)
==========================  ==========
SRAMs, fixed 8 mW each      72.0
SRAMs, clock pins           37.6
Registers                   16.9
Clock tree cells            14.8
Other logic and wires       8.2
Clock gates                 0.4
==========================  ==========

Each data macro drew 4.34 mW on its two clock pins and the tag macro
2.94 mW, the same in every macro whatever its traffic, because the view
charges 13.8 pJ (9.4 pJ for the tag macro) at every edge of ``clk0`` and
``clk1`` and every port saw every core edge. In the workload at most one
data macro writes and one pair reads in a cycle.

The scan flops draw about 3.1 uW each at 78.125 MHz whatever their data,
almost all of it at the clock pin. The groups that load rarely and were not
gated are listed below with their release 1.0 figures.

=================================  =========  =====  ==========  =================================
Group                              Clock      Flops  Power (mW)  Loads
=================================  =========  =====  ==========  =================================
Scheduler read pointers and head   core_clk   1,000  3.11        a row event or a tag of the
tags (``u_burst_sched``)                                         channel
FIFO manager write pointers and    core_clk   750    2.34        a word or a tag of the channel
state (``u_fifo_mgr``)
Ingress FIFO storage               ing_clk    720    2.29        one entry of 16 a cycle
Credit table                       core_clk   400    1.24        a commit, a charge or a clear
Read capture                       core_clk   256    0.84        a row read of the pair
Register file (gated since 1.0)    core_clk   1,955  0.29        a ring write
=================================  =========  =====  ==========  =================================

2. Changes
----------

* Each SRAM port has a clock gate in its wrapper, enabled by the registered
  select that drives its chip select, or by that select one cycle late. The
  late select came from the review of the change (DR-27): the macro registers
  its chip select at the edge and keeps its word line and sense enable on
  while its clock is low, so a port stopped right after an access stayed
  selected inside the macro. Each access now ends with a deselected edge, and
  every port is clocked deselected in reset.
* The credit table is gated in groups of four channels (13 gates) and the
  read capture registers by pair (4 gates). The scheduler's and the FIFO
  manager's per-channel state is not gated, because the project's formal
  proofs (``tag_limit``, ``channel_index`` and the two survivor proofs) read
  those modules on one clock. The ingress FIFO storage is not gated, because
  it is on the ``ing_clk`` tree, which the builder makes without balancing
  gated branches against the ingress port registers. Together they would
  save about 7 mW more.
* The clock tree stands each SRAM port gate beside its macro pin, just
  outside the halo, as a sink of the nearest tap, with no copy and no leaf.
  Gate branches over the SRAM array take the clock from the west and column
  inverters in place of a gate hub at the turn.
* The ECO keeps the cells that it re-places off the met1 wires of the clock
  nets by placement blockages around each legalization.

3. Runs
-------

Each run rebuilt the layout from synthesis in the checkout's build folder
(``build/``) with ``make final gds`` on 8 threads. The sign-off
command ran ``--only power,clocks,slack,electrical`` (and ``antenna,routing``
from the second run on), and the project's clock check ran on each layout.

The first layout (RTL of commit 29efd42, SRAM gates on the select alone, the
tree before the array branches) drew 114.5 mW but failed the slew limit at
the input of ``clock_gates_0`` (0.769 ns at ss). The k-means had set a gate
hub at x 227 um for the capture gates beside the SRAM pairs, fed from the
turn of the trunk 2 mm east. Its insertion was 3.433 ns at ss, with 232
delay pads. Hanging those branches from the west and column inverters
(commit 8389eec) brought the insertion to 3.187 ns and the pads to 89, and
the layout drew 113.3 mW.

With the late select (commit e49f728) the layout drew 115.4 mW. Detailed
routing took 595 s in place of 53 s and ended with no violation. Global
routing gave the tightest area at the east edge of the array (x 1711 to
1739 um, y 1587 to 1615 um, 123 % of the tracks), at the mouth of a row
channel that holds capture registers of pair 2, a gate copy and its leaf.

The first ECO of the gated base failed the clock frozen check::

    FAIL core_clk: net clknet_leaf_2_clock_tap_spi_net wires differ from the base: met1 46 shapes in (2661.330, 2054.790) (2697.670, 2076.550), was 42 shapes in (2661.330, 2054.790) (2697.670, 2076.550)

A new slew buffer (``load_slew29173``) had been legalized under a met1 leaf
wire of the SPI-4.2 tap, and the router jogged the wire to reach the
buffer's pins. Marking the clock nets dont_touch for detailed routing did
not stop the jog. The blockages did: the ECO then added 2 cells, moved 79
and resized 25, and the clock frozen and disturbance checks passed.

4. Results
----------

The power of the kept layout is compared with release 1.0 below, from the
sign-off's power check and its instance report.

==========================  ===========  ===========  ===========
Group (mW)                  Release 1.0  Select only  Kept
==========================  ===========  ===========  ===========
Total                       149.9        113.3        115.4
SRAMs, fixed                72.0         72.0         72.0
SRAMs, clock pins           37.6         3.9          6.3
Registers                   16.9         14.9         15.0
Clock tree cells            14.8         12.9         12.5
Other logic and wires       8.2          8.9          8.9
Clock gates                 0.4          0.6          0.6
==========================  ===========  ===========  ===========

By SRAM, the clock pin power fell as follows. Pair 3 holds only channels 48
and 49, so its macros see little traffic.

===============  ===========  ===========
Macro (mW)       Release 1.0  Kept
===============  ===========  ===========
``u_data_0``     4.34         1.00
``u_data_1``     4.34         0.99
``u_data_2``     4.34         0.99
``u_data_3``     4.34         0.98
``u_data_4``     4.34         1.00
``u_data_5``     4.34         0.98
``u_data_6``     4.33         0.15
``u_data_7``     4.33         0.15
``u_tag``        2.94         0.09
===============  ===========  ===========

Each change gave the following. The late select took back 2.4 mW of the
SRAM gates' 33.8 mW, and the 18 late-select flops draw 0.06 mW.

===================================  ============
Change                               Saving (mW)
===================================  ============
SRAM port gates with late select     31.3
Credit table gates                   1.2
Read capture gates                   0.7
Clock tree cells behind the gates    2.3
Clock gate cells (cost)              -0.3
Other logic and wires (cost)         -0.7
===================================  ============

The tree's levels at ss are compared below, from the flow's clock report on
each routed database (kit extraction, no derates).

==========================  =====  =====  ===============  ===============
Level                       Cells  Cells  Arrival (ns)     Arrival (ns)
                            1.0    kept   1.0              kept
==========================  =====  =====  ===============  ===============
Trunk                       4      4      0.341 - 1.158    0.341 - 1.157
West and column branches    5      5      0.725 - 1.334    0.730 - 1.711
East branches               7      7      1.832 - 2.412    1.827 - 2.387
Gate hubs and branches      25     49     1.649 - 2.306    1.385 - 2.371
Taps                        34     30     1.722 - 3.054    1.829 - 3.048
Gate copies and SRAM gates  170    264    2.486 - 2.782    2.487 - 3.197
Delay pads                  70     91     1.269 - 2.892    1.275 - 2.854
Builder above leaves        11     8      2.165 - 2.647    2.148 - 2.887
Leaves                      516    514    2.641 - 3.208    2.506 - 3.202
==========================  =====  =====  ===============  ===============

The project's clock check on the kept layout gave, in functional mode (the
shift mode gives the same lines)::

    ss_100C_1v60   func   core_clk     5815    18     2.725     3.205   0.480   2.975     70   -0.083  ok
    tt_025C_1v80   func   core_clk     5815    18     1.486     1.793   0.307   1.652     70   -0.035  ok
    ff_n40C_1v95   func   core_clk     5815    18     0.990     1.210   0.221   1.111     70   -0.015  ok
    clock tree check: PASS

The sign-off command's lines on the kept layout were::

    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        36 of 36 items passed, 338 s
    PASS  routing      6 of 6 items passed, 434 s
    PASS  clocks       22 of 22 items passed, 508 s
    PASS  power        5 of 5 items passed, 514 s
            pass total: 115.4 mW on the run test=workload, mode func, corner tt_025C_1v80

Setup was +1.451 ns (func, ss), hold +0.079 ns (ff) and the clock pin slew
125 ps at tt. The routed utilization was 45.91 %. Synthesis gave 36,131
logic cells with 7,135 flops and 55 clock gates. On the RTL with the gates
on the select alone, ``--only design,bench,coverage,mutants,gatesim,equiv,size``
passed: lines 100 %, branches 99.20 %, mutants 27 of 30 and 17 of 20.

5. Unchecked
------------

The power figures rest on the SRAMs' typical view and a fixed macro power,
so they are estimates. No simulation of the macro's own circuit was run: the
held select of DR-27 was read from the kit's macro netlist and the effect
counted in the macro's Verilog model, which acts only at clock edges. The
whole sign-off of the kept layout is the release run.

Outline and routing of the 64-channel die
=========================================

1. First placement and the outline
----------------------------------

The derivative's synthesis (``make DIE=64 synth``) gave 44,832 logic
cells, 8,643 registers and 58 clock gates, with an estimate that met the
10 ns layout clock by 0.20 ns. Its first placement used the plan's outline,
a core of 2890 um by 2390 um, and every other setting of the 50-channel
die. The report after detailed placement reads::

    core_clk             -0.645     -100.639        408
    ing_clk               3.105        0.000          0
    cell_area              578457 um2
    tap_area                70529 um2
    macro_area            2479581 um2
    core_area             6910074 um2
    utilization             45.28 %

On the 50-channel die the same stage placed 486,623 um2 of cells and the
routed layout held 526,166 um2 (46.34 % of 6,628,524 um2, less macros and
taps), 1.081 times as much. The same growth at 64 channels gives 625,480
um2 of routed cells. Taps take 1.02 % of the core, so the core for 46 %
is (2,479,581 + 625,480) / (0.46 - 0.0102) = 6.90 mm2, which the plan's
2890 um by 2390 um (aspect 1.21, the 50-channel die's) already gives. The
die, with the core margins of 10.12 um and 10.88 um, is 2910.2 um by
2411.8 um, 7.02 mm2 against the goal of 7.1 mm2. The routed layout of the
kept run below came out at 46.11 %, inside the window of 45.5 to 46.5 %.

The worst placed paths run from the EOP-abort walk's state in
``u_fifo_mgr`` (``walk_active``, ``walk_ch``) to the 64 write pointers
``wr_q`` and from the scheduler's tag reads to ``offer_check_q``. Both are
64-way selects or decodes, and both lie in the logic north of the tag SRAM.

2. Routing runs
---------------

The first layout routed globally without overflow, but 9 % of the die
asked for more than detailed routing can fill (up to 135 % near
(289.8, 1214.4) um, 3,716 tracks over 115 %), against 5 % and 1,031 tracks
on the 50-channel die. Detailed routing did not converge: after three
antenna rounds it left 992 faults, about 520 between x = 1900 and 2100 um
and y = 1800 and 2000 um, north of the tag SRAM where the scheduler and
credit table sit, and about 440 at the mouth of the middle write channel
on the east edge of the ingress region (x = 200 to 400 um, y = 1100 to
1300 um). Extraction then refused the layout (RCX-0577).

The placements keep the southeast quarter nearly empty. Timing-driven
placement pulls the egress logic towards the tag SRAM, the SPI-4.2 pins
in the northeast and the register file's readers, as on the 50-channel
die, whose record on the register file shows that fencing it southeast
stretched every field into the 50-way selects and cost 4,900 buffers. The
runs below therefore kept the units where the data flow puts them and
relieved the two crowded places instead. Each started from the same
synthesis; the first five were trials in copies of the flow.

============================================= ========= ============ ====== =============== ==========
Run                                           Hot spot  Over 115 %   Short  Detailed route  Setup ss
                                                        (tracks)     edges                  (ns)
============================================= ========= ============ ====== =============== ==========
first layout (fence 1000 um, adjustment 0)    135 %     3,716        0      992 left        n/a
placement density 0.45                        253 %     n/a          1,872  not run         n/a
fence 1200 um, 200 um kept free east of the   373 %     32,844       2,902  stopped         n/a
read channel mouths
core 3040 um by 2270 um, fence 1200 um        n/a       n/a          0      1,506, stopped  n/a
fence 1200 um                                 135 %     8,133        0      0 in 887 s      n/a
fence 1200 um, adjustment 0.30                137 %     1,848        0      410, stopped    n/a
fence 1200 um, adjustment 0.15 (kept)         132 %     884          0      0 in 255 s      +0.538
============================================= ========= ============ ====== =============== ==========

A lower placement density pushed logic into the channel between the array
and the tag SRAM, and a blockage in front of the read channel mouths
pressed it against the tag SRAM's west edge. A wider, lower core spread
the east logic but did not route. The taller ingress fence cleared the
write channel's mouth, as 800 um to 1000 um did on the 50-channel die.
Holding back 15 % of every layer's capacity in global routing then spread
the routes of the 64-way selects, and detailed routing closed in seven
passes. An adjustment of 0.30 put the global hot spot back at the write
channel's mouth and still held 410 faults when it was stopped.

3. Decision
-----------

The 64-channel die keeps the plan's outline, 2890 um by 2390 um, the
50-channel die's placement density and unit placement, an ingress fence
1200 um high and a global-routing adjustment of 0.15. These values, the
outline and the feed points of the grid are the die's own settings; every
stage script is shared. The kept trial's routed layout had setup slack of
+0.538 ns at ss at 10 ns, hold slack of +0.106 ns at ff and 66,861 cells.
The layout that make builds from the committed settings is the same.

4. Clock tree, repair and power
-------------------------------

The kept layout failed three checks. Sign-off's electrical check found the
input of a buffer that the second repair round had placed north of the tag
SRAM at 1.033 ns of slew at ss (limit 0.75 ns), on a net routed round the
crowded logic. A third repair round on the extraction of the second cleared
it, and the electrical check then passed all 19 items.

The clock check found an insertion of 3.531 ns at ss, over 3.5 ns, at the
write port clock of ``u_data_4``. On the even grid of east taps the crowded
north gave single taps up to 400 sinks, the latest tap group arrived at
3.341 ns before the delay pads, and the pads brought every other group up
to it. With taps that take equal shares of the east sinks the latest group
arrived at 3.210 ns, and the insertion met its limit, but the SPI-4.2 output
registers then arrived 1 to 2 ps after the mean arrival of ``core_clk`` at
ss, against the rule that they arrive no later.

Sign-off's power goal failed at 100 MHz, 135.99 mW against 135 mW, and the
same layout took 126.48 mW at 78.125 MHz against 125 mW. The tree's 386
delay pads (``clkbuf_8``) took 4.1 mW and its 44 gate leaves (``clkbuf_16``)
1.9 mW at 100 MHz, where the 50-channel die needs 121 pads. Smaller cells
for both cut the power and, with the pad window of the 50-channel die,
also brought the SPI-4.2 output registers ahead of the mean. The runs
below changed the tree only, on the kept placement.

=============================================== ========= ====== ============== =========== =============
Run                                             Insertion Skew   SPI-4.2 output Power at    Clock check
                                                ss (ns)   ss     registers      78.125 MHz
                                                          (ns)   from the mean  (mW)
=============================================== ========= ====== ============== =========== =============
even tap grid (6 x 5)                           3.531     0.588  n/a            n/a         fail
even grid of 6 x 7 taps                         3.644     0.700  n/a            n/a         fail
even grid, pad window 0.25 ns                   3.467     0.588  n/a            n/a         pass (1)
taps by equal sink counts                       3.422     0.599  +0.002 ns      n/a         fail
equal counts, pad window 0.15 ns                3.409     0.522  +0.001 ns      126.48      fail
equal counts, pad window 0.10 ns                3.583     0.693  n/a            n/a         fail
equal counts, SPI-4.2 tap on the hub            3.613     0.671  n/a            n/a         fail
equal counts, ``clkbuf_4`` pads                 3.478     0.620  earlier        n/a (2)     pass
equal counts, ``clkbuf_4`` pads, leaves of at   3.573     0.678  n/a            n/a         fail
most ``clkbuf_8``
equal counts, ``clkbuf_4`` pads, ``clkbuf_8``   3.433     0.584  earlier        124.73      pass
gate leaves
equal counts, ``clkbuf_2`` pads, ``clkbuf_8``   3.404     0.625  0.034 earlier  124.24      pass
gate leaves (first kept)
equal counts, ``clkbuf_2`` pads, ``clkbuf_8``   3.432     0.657  0.037 earlier  124.27 (3)  pass
gate leaves, ``clkbuf_16`` where wider than
150 um (kept)
=============================================== ========= ====== ============== =========== =============

(1) The flow's clock report only; the project's clock check with its SPI-4.2
rule was not run on that layout. (2) 134.16 mW at 100 MHz. (3) 133.59 mW at
100 MHz. Runs with an
even grid of 7 x 6 taps, a pad window of 0.30 ns and ``clkbuf_2`` pads
alone were stopped or failed the check and are left out. A smaller pad
window raises the mean but, at 0.10 ns, its pads pushed the insertion over
the limit, and a tap on the hub itself loaded the hub and made every east
column later.

The first kept tree failed sign-off's clock pin slew at tt: 177.92 ps at
the registers of 16 gate leaves, against 150 ps (run signoff_10). A table of
every ``clkbuf_8`` gate leaf of that layout, from sign-off's layout and its
tt parasitics, set each leaf's worst clock pin slew beside its sink count and
the half perimeter of its registers and itself:

=====================  ======  ===============  =====================
Half perimeter (um)    Leaves  Mean slew (ps)   Worst slew (ps)
=====================  ======  ===============  =====================
under 50               28      29               42
50 to 100              60      79               104
100 to 150             86      101              135
150 to 200             53      122              176
200 to 250             48      132              178
=====================  ======  ===============  =====================

The slew follows the spread of a leaf's registers, so the leaves wider than
150 um (100 of the 275) keep the ``clkbuf_16`` of the 50-channel die, and the
narrower ones stay ``clkbuf_8``. The tree was built again from the kept
placement. Sign-off's clocks check then passed with 131.95 ps at tt
(``--only slack,clocks,electrical`` of ``ajman_agg_64_100``), and its power
check gave 124.27 mW at 78.125 MHz and 133.59 mW at 100 MHz (``--only
power``). A trial with the limit at 120 um (150 leaves widened) was stopped during
its first repair round, once the 150 um trial had passed; it was not
measured.

The same run failed the electrical check at both corners: one net at 1.32 ns
of slew at ss (limit 0.75 ns), from ``load_slew39737``, a buffer of the third
repair round, to ``load_slew39661`` 73 um north of it. Its route ran about
280 um west and 340 um north round the crowded logic north of ``u_tag``, with
three antenna diodes on it. These rounds ran with a slew margin of 20 %,
twice the 50-channel die's. A fourth round on the third's extraction began
with that net and five more pins over the limit, added or resized 7 cells and
routed 10 nets again. On the result every slew, load and fanout item of
the electrical check passed (the one item that failed was the open row of
the earlier layout, which then had nothing under it), with setup +0.490 ns and hold +0.091 ns at 100 MHz (``--only
slack,electrical``). That layout is kept: clkbuf_16 for the wide gate leaves,
four repair rounds and the 20 % slew margin.

5. Open
-------

The trials ran their stages on four threads. The committed flow, on eight,
gave final DEFs byte for byte those of the kept trials. Only the kept runs
went past detailed routing, so the other settings were judged on routing
or on the tree alone. The power at 100 MHz of the kept tree was not
measured in a trial; the derivative's sign-off runs give it.

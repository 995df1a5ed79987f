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

4. Open
-------

The trials ran their stages up to detailed routing on four threads. The
committed flow, on eight, gave a final DEF byte for byte that of the kept
trial. Only the kept run went past detailed routing, so the other
settings were judged on routing alone.

Whole sign-off runs of the 64-channel die
=========================================

1. Runs
-------

The derivative's layout was built by ``make DIE=64 final gds views`` from
commit 7bd9bc3 (the settings of run place_07, section 4), and the sign-off
command was run on both of its configurations, each whole and without
``--record``, side by side on six cores each. The 50-channel configurations
were not run again: their synthesized netlist, DEF, final netlist and ECO DEF
were compared byte for byte with release 1.2's after every change of the
shared scripts, and were the same. The verdict lines read::

    ajman_agg_64      SIGNOFF FAIL ajman_agg_64 (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
    ajman_agg_64_100  killed for want of memory after the grid check (section 5)

2. Items that failed
--------------------

The 78.125 MHz run failed three items::

    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 177.92 ps (at most 150),
            u_reg_file.g_channel_group[1].g_entry[11].g_built.mb2_q[0]$_SDFFE_PP0P_/CLK; 252 of 8643 pins over
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew38920/A 0.7524 ns (at most 0.75)
    ERROR record       0 of 1 items passed

The clock pins over 150 ps at tt are registers behind clock gates. Their
leaves were made ``clkbuf_8`` in place of ``clkbuf_16`` to meet the power
goal (run place_07, section 4), and the settings' own note that a gate leaf
of 20 registers within 250 um keeps its pins under 150 ps holds for the
larger cell only. The electrical item is a repair buffer's input net, 2 ps
over the slew limit on the sign-off's extraction, which the flow's third
repair round took as within its 10 % margin on its own.

Each stands in the list of open items with its figure and cause. The
record check fails in both runs because no run with ``--record`` has been
made for the derivative, and release 1.3 waits for it.

3. Figures
----------

The figures below are the sign-off's own, from the figure lines of the two
runs, with the project's clock and floorplan checks on the same layout.

The table gives the 78.125 MHz run's figures.

==============================  ==================  ==========================
Figure                          Limit or goal       ajman_agg_64
==============================  ==================  ==========================
power_mw                        at most 125         124.24
setup_slack_ns (ss, func)       at least 0         +2.949
hold_slack_ns                   at least 0         +0.085
die_area_um2                    at most 7,100,000   7,021,800
synth_cells                     at most 90,000      45,247
bench_ingress_accept_pct        100                 100
bench_status_to_burst_cycles    at most 12          10
bench_credit_wild_channels      none                0
==============================  ==================  ==========================

Every other check of the run passed, DRC, LVS, antennas, IR drop, routing,
gate-level simulation, coverage and mutants among them.

4. The project's own checks
---------------------------

On the same layout ``make DIE=64`` ran, and passed, the clock check
(insertion 3.404 ns, skew 0.625 ns at ss, SPI-4.2 output registers 0.034 ns
ahead of the mean, port registers within 0.124 ns), the routed floorplan
check (46.29 %, nine core chains of 804 to 805 flops, two ingress chains of
670 to 671, one ring chain of 63), the view checks with their bad cases,
the equivalence of the synthesized and placed netlists with the RTL at 64
channels, the scan flush through every chain and the four-state reset on
the RTL and the synthesized netlist. The test mode, ring reset, room flag
and gate tests at 64 channels ran on the same RTL in run verif_06, and the
bench's case in run verif_05. The equivalence tool left the final netlist
undecided (INCONCLUSIVE, exit 2) with three job settings, because it pairs
none of the tree's 235 clock gate copies; the sign-off's ``equiv`` and
``rtl`` checks, which passed, prove that netlist.

5. Open
-------

The 100 MHz run had passed lock, design, size, structure, equiv, crossings,
coverage, rtl, bench, placement and grid when the kernel killed it for want
of memory (exit 137), with the 78.125 MHz run and other jobs sharing the
machine's 47 GB; its other figures are not known for this layout. On the earlier layout with taps by equal sink counts and the
50-channel die's pad and gate leaf cells, a whole 100 MHz run passed its
clocks and electrical checks and failed only its power goal, 135.99 mW
against 135 mW, and its record check (setup +0.388 ns, hold +0.095 ns). A
trial with pads of ``clkbuf_4`` and the gate leaves of ``clkbuf_16`` gave
134.16 mW at 100 MHz and passed the project's clock check (run place_07), so
it is the next layout to sign, after its power at 78.125 MHz is measured.

The clock pin slew at tt and the one slew item at ss are open, and the
layout must be rebuilt and signed again for them. The power goal at
78.125 MHz is met by a small margin only, and the figure rests on the
SRAMs' typical view.

6. Afterwards
-------------

The next layout kept the ``clkbuf_2`` pads and ``clkbuf_8`` gate leaves and
gave the leaves wider than 150 um ``clkbuf_16`` (not the ``clkbuf_4`` pads of
the trial above), with a fourth repair round (run place_07, section 4). Its
record run passed both configurations (run signoff_11), and the two open
rows were taken out of the list of open items.

Release 1.2: whole run and release run at both speed grades
===========================================================

1. Whole run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
78960aa, with an empty build folder, in 104 minutes. It synthesized and
laid out the block at 10 ns, built the ECO revision from the routed base by
its script, ran the project's own checks, and then ran the sign-off command
on the four configurations, two at a time on six cores each. The commit holds
the RTL change of DR-42, the testbench's calendar model of DR-40 and the ECO
route that holds the clock wires (runs verif_03, verif_04 and eco_04).

The verdicts are below.

====================== ========== ======== ==================================
Configuration          Grade      Revision Verdict
====================== ========== ======== ==================================
ajman_agg              78.125 MHz base     SIGNOFF PASS (29 passed)
ajman_agg_100          100 MHz    base     SIGNOFF PASS (29 passed)
ajman_agg_eco          78.125 MHz ECO      SIGNOFF PASS (30 passed)
ajman_agg_100_eco      100 MHz    ECO      SIGNOFF PASS (30 passed)
====================== ========== ======== ==================================

The last lines of each report read as follows::

    SIGNOFF PASS ajman_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ajman_agg_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ajman_agg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ajman_agg_100_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote
the figures of all four configurations into runs/signoff.csv. Every own
check of the project passed (clock tree, routed floorplan, view cases,
netlist to RTL equivalence, scan flush, four-state reset, and the ECO's
clock frozen, disturbance, clock tree, scan flush, reset and floorplan
checks with their bad cases), and ``make signoff`` ended with status 0.

2. Figures
----------

The sign-off's figures of the two base configurations are these. The
netlist and layout are the same, so the area, clock and layout figures are
equal.

================================ ================ ================
Figure                           78.125 MHz       100 MHz
================================ ================ ================
setup slack, func, ss            +2.647 ns        +0.722 ns
hold slack, ff                   +0.082 ns        +0.082 ns
power on the workload, tt        117.91 mW        125.67 mW
clock power                      14.14 mW         17.52 mW
IR drop, VPWR / VGND             0.33 / 0.32 %    0.35 / 0.34 %
clock pin slew at tt             123 ps           123 ps
utilization                      46.34 %          46.34 %
logic cells at synthesis         37,250           37,250
coverage, lines and branches     100 %, 99.74 %   100 %, 99.74 %
mutants, general and control     27/30, 18/20     27/30, 18/20
================================ ================ ================

Against the candidate's run signoff_08, setup rose by 0.04 ns at 12.8 ns
and 0.15 ns at 10 ns, and power by 0.2 and 0.4 mW, with the layout rebuilt
from the changed netlist.

The project's clock check on the base layout read the figures below.

=============== ============ ========= ======================
Corner          Insertion    Skew      Worst port register
=============== ============ ========= ======================
ss_100C_1v60    3.184 ns     0.532 ns  +0.135 ns (ing_clk)
tt_025C_1v80    1.799 ns     0.341 ns  +0.066 ns (ing_clk)
ff_n40C_1v95    1.221 ns     0.240 ns  +0.041 ns (ing_clk)
=============== ============ ========= ======================

The SPI-4.2 output registers arrive at most 0.066 ns before the mean
``core_clk`` arrival at ss, and none after it.

3. ECO
------

The ECO script rebuilt the ECO revision from the routed base at 10 ns. It
added 2 cells, moved 76 and resized 23, with no flop and no clock cell, and
the disturbance check counts 98 cells changed, each once (limit 1,500). The
router left no violation and the first antenna check found none, so no
diode was added. Every one of the 1,098 clock tree nets was held as special
wiring while the router ran, and the project's clock frozen check passed::

  core_clk     1013       707    306    6095   1014   1014  unchanged
  ing_clk        70        70      0    1258     71     71  unchanged
  ring_clk       12        12      0      64     13     13  unchanged
  clock frozen check: PASS

The SPI-4.2 ports of the ECO at their budgets, from
``scripts/port_slack.tcl`` on the sign-off's extraction at ss of the same
layout, read::

    12.8 ns: port slack spi_tdat   output setup    3.189 ns  u_tx_framer.tdat_q[2]$_DFF_P_/Q to spi_tdat[2]
    12.8 ns: port slack spi_tctl   output setup    3.269 ns  u_tx_framer.tctl_q[2]$_DFF_P_/Q to spi_tctl[2]
    12.8 ns: port slack spi_tstat  input setup    4.418 ns  spi_tstat[1] to u_stat_rx.tstat_q[1]$_DFF_P_/D
    10.0 ns: port slack spi_tdat   output setup    0.389 ns  u_tx_framer.tdat_q[2]$_DFF_P_/Q to spi_tdat[2]
    10.0 ns: port slack spi_tctl   output setup    0.469 ns  u_tx_framer.tctl_q[2]$_DFF_P_/Q to spi_tctl[2]
    10.0 ns: port slack spi_tstat  input setup    1.618 ns  spi_tstat[1] to u_stat_rx.tstat_q[1]$_DFF_P_/D

The hold lines are +0.847 ns (``spi_tdat``), +0.915 ns (``spi_tctl``) and
+0.556 ns (``spi_tstat``) at ss in both grades. The output setup at 10 ns
is 0.46 ns less than in signoff_08 (+0.849 ns), from the ECO's repair on
the new base. These lines were read from
the extraction of a partial sign-off run of each ECO configuration on a
build whose base and ECO DEFs are byte for byte those of this run.

4. Release run
--------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
0d59f6e, which holds the record of section 1 in runs/signoff.csv, with an
empty build folder, from 20:48 to 22:25 UTC on 2026-12-26 (97 minutes), and
ended with status 0. It synthesized and laid out the block, built the ECO
revision, ran every own check of the project with its bad cases (all
passed), and then ran the sign-off command under the release bars on the
four configurations, two at a time on six cores each. The last lines of
each report read::

    SIGNOFF PASS ajman_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_100_eco: 31 passed; not applicable: rebuilt, levels, faults

====================== ========== ======== ============================ =======
Configuration          Grade      Revision Verdict, release bars        Minutes
====================== ========== ======== ============================ =======
ajman_agg              78.125 MHz base     SIGNOFF PASS (30 passed)     49
ajman_agg_100          100 MHz    base     SIGNOFF PASS (30 passed)     40
ajman_agg_eco          78.125 MHz ECO      SIGNOFF PASS (31 passed)     37
ajman_agg_100_eco      100 MHz    ECO      SIGNOFF PASS (31 passed)     37
====================== ========== ======== ============================ =======

Each run has one check more than in section 1: the record check, which
compared the run's figures with those recorded there and passed (18 of 18
items in each configuration). The figure lines of the four reports read::

    ajman_agg          power_mw=117.91 period_ns=12.8 setup_slack_ns=2.647   hold_slack_ns=0.082022
    ajman_agg_100      power_mw=125.67 period_ns=10   setup_slack_ns=0.72223 hold_slack_ns=0.082022
    ajman_agg_eco      power_mw=117.99 period_ns=12.8 setup_slack_ns=2.647   hold_slack_ns=0.087395
    ajman_agg_100_eco  power_mw=125.76 period_ns=10   setup_slack_ns=0.61883 hold_slack_ns=0.087395

The synthesized netlist, the base DEF, the ECO netlist and the ECO DEF of
this run are byte for byte those of the working build from which the
figures of sections 2 and 3 were read (compared with ``cmp``); the GDS files
differ in their header's date. ``scripts/port_slack.tcl`` on this run's own
extraction of the ECO at ss gave the same SPI-4.2 lines as section 3, at both
grades: outputs +3.189 / +0.389 ns (``spi_tdat[2]``), +3.269 / +0.469 ns
(``spi_tctl[2]``), inputs +4.418 / +1.618 ns (``spi_tstat[1]``), hold
+0.847, +0.915 and +0.556 ns.

An earlier attempt at this run, from a clean checkout of the same commit,
stopped 14 minutes in when the machine's disk filled with the build
folders of earlier runs (``OSError: [Errno 28] No space left on device``),
before any configuration was judged; those folders were removed before this
run.

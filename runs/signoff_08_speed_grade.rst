Whole run of the 100 MHz speed grade candidate
==============================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
9f9dbfa, with an empty build folder, on 8 threads, in 148 minutes. It
synthesized and laid out the block at 10 ns, built the ECO revision from the
routed base by its script, ran the sign-off command on the four
configurations one at a time, and ran the project's own checks. The run's
checkout took the fix of signoff/pending's ECO rows (commit b147e2d) before
its last configuration started, since the command refused a row of that
configuration whose reason was too short; nothing else of the checkout
changed during the run.

The verdicts are below.

====================== ========== ======== ==================================
Configuration          Grade      Revision Verdict
====================== ========== ======== ==================================
ajman_agg              78.125 MHz base     SIGNOFF PASS, 29 checks passed
ajman_agg_100          100 MHz    base     SIGNOFF OPEN (25 passed; open: bench, coverage, mutants, gatesim)
ajman_agg_eco          78.125 MHz ECO      SIGNOFF PASS (30 passed)
ajman_agg_100_eco      100 MHz    ECO      SIGNOFF OPEN (26 passed; open: bench, coverage, mutants, gatesim)
====================== ========== ======== ==================================

The last lines of each report read as follows::

    SIGNOFF PASS ajman_agg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ajman_agg_100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ajman_agg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ajman_agg_100_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote
the figures of all four configurations into runs/signoff.csv (committed
with this record). The project's own checks all passed except the ECO's
clock frozen check (section 3), so ``make signoff`` ended with exit status 2.

2. Figures
----------

The sign-off's figures of the two base configurations are these. The
netlist and layout are the same, so the area, clock and layout figures are
equal.

================================ ================ ================
Figure                           78.125 MHz       100 MHz
================================ ================ ================
setup slack, func, ss            +2.603 ns        +0.573 ns
hold slack, ff                   +0.074 ns        +0.074 ns
power on the workload, tt        117.72 mW        125.3 mW
clock power                      14.12 mW         17.48 mW
IR drop                          0.33 %           0.35 %
clock pin slew at tt             119 ps           119 ps
utilization                      46.17 %          46.17 %
logic cells at synthesis         37,345           37,345
coverage, lines and branches     100 %, 99.74 %   not measured
mutants, general and control     26/30, 18/20     not drawn
================================ ================ ================

The 78.125 MHz power of 117.7 mW lies 2.3 mW over release 1.1's 115.4 mW,
for the 262 flops of the reset stages and one-hot registers and the larger
cells of the 10 ns netlist.

The project's clock check on the base layout read the figures below.

=============== ============ ========= ======================
Corner          Insertion    Skew      Worst port register
=============== ============ ========= ======================
ss_100C_1v60    3.237 ns     0.554 ns  -0.231 ns (ing_clk)
tt_025C_1v80    1.800 ns     0.329 ns  -0.118 ns (ing_clk)
ff_n40C_1v95    1.227 ns     0.238 ns  -0.070 ns (ing_clk)
=============== ============ ========= ======================

The SPI-4.2 output registers arrive at most 0.084 ns before the mean
``core_clk`` arrival at ss, and none after it.

3. ECO
------

The ECO script rebuilt the ECO revision from the routed base at 10 ns. It
moved 74 cells and resized 13, with no flop and no clock cell, and the
router's antenna repair of the rerouted SPI-4.2 nets added 9 jumpers and 8
diodes; the disturbance check counts 90 cells changed, each once (limit
1,500). The sign-off's frozen check found 0 changes in the clock tree, logic,
outline, pins and met5, and the equivalence check proved the ECO netlist
equal to the synthesized netlist. The project's clock frozen check failed::

    FAIL core_clk: net clock_gates_1_5_net wires differ from the base: met2 37 shapes in (2584.970, 1734.170) (2760.230, 1862.010), was 33 shapes in (2584.970, 1734.170) (2760.230, 1862.010)
    clock frozen check: FAIL

Every clock tree instance keeps its master and place, which is what the
requirements' clock check asks, but the router moved one met2 wire of a
clock gate branch near two of its new diodes at (2699.74, 1773.44) and
(2699.74, 1792.48) um. Placement blockages over every clock wire on met1 and
met2 while the router runs were tried on the same base and left the same
wire moved, so that change was not kept. The item stands in signoff/pending
under the check's own name, and ``make signoff`` ends with a failure of the
own checks for this reason alone.

The SPI-4.2 ports of the ECO at their budgets, from
``scripts/port_slack.tcl`` on the sign-off's extraction at ss (runs e78 and
e100 of the same commit's layout), read::

    12.8 ns: port slack spi_tdat   output setup    3.649 ns  u_tx_framer.tdat_q[31]$_DFF_P_/Q to spi_tdat[31]
    12.8 ns: port slack spi_tctl   output setup    3.699 ns  u_tx_framer.tctl_q[2]$_DFF_P_/Q to spi_tctl[2]
    12.8 ns: port slack spi_tstat  input setup    4.200 ns  spi_tstat[1] to u_stat_rx.tstat_q[1]$_DFF_P_/D
    10.0 ns: port slack spi_tdat   output setup    0.849 ns  u_tx_framer.tdat_q[31]$_DFF_P_/Q to spi_tdat[31]
    10.0 ns: port slack spi_tctl   output setup    0.899 ns  u_tx_framer.tctl_q[2]$_DFF_P_/Q to spi_tctl[2]
    10.0 ns: port slack spi_tstat  input setup    1.400 ns  spi_tstat[1] to u_stat_rx.tstat_q[1]$_DFF_P_/D

The hold lines are +1.001 ns (``spi_tdat``), +1.184 ns (``spi_tctl``) and
+0.615 ns (``spi_tstat``) at ss in both grades.

4. Open
-------

The four rows of each 100 MHz configuration in signoff/pending stand on one
cause, the testbench's run test=fresh at 10 ns (runs/timing_01_speed_grade.rst,
section 4, and review DR-40). No release run was made: with those rows open,
the release bars cannot pass at 100 MHz.

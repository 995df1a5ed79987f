Release run of release 1.3
==========================

1. Run
------

The run was ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 458b4b0, which holds the record of run signoff_13 in
runs/signoff.csv and the sign-off target with its two lanes (commit
15c2674), with an empty build folder and an empty home folder, in a folder
beside the locked limits, and nothing else on the machine but a memory
sampler (section 1, below). The RTL, the
layout settings and the sign-off configurations are those of commit
36bf3bc, whose record run is runs/signoff_13_ingress_mend.rst; the commits
after it change documents, run records and the sign-off target only. It
started at 00:34 UTC on 2026-12-29::

    build of both dies and the ECO revision, own checks   00:34 to 01:48, all passed
    lane a  ajman_agg_64       SIGNOFF PASS, 30 passed, 90 min   01:48 to 03:18
            ajman_agg_64_100   SIGNOFF PASS, 30 passed, 91 min   03:18 to 04:50
            ajman_agg_100_eco  SIGNOFF PASS, 31 passed, 71 min   04:50 to 06:01
    lane b  ajman_agg          SIGNOFF PASS, 30 passed, 69 min   01:48 to 02:58
            ajman_agg_100      SIGNOFF PASS, 30 passed, 70 min   02:58 to 04:08
            ajman_agg_eco      SIGNOFF PASS, 31 passed, 79 min   04:08 to 05:28
    make exit 0 at 06:01 UTC, after 5 hours 26 minutes (read by strace on make)

The synthesized netlists of both dies, the ECO netlist, the databases and
DEFs of both dies after routing and of the ECO revision are byte for byte
those of the record run signoff_13 (compared with ``cmp``).

Lane a ran ``ajman_agg_64``, ``ajman_agg_64_100`` and ``ajman_agg_100_eco``
one after another, lane b ``ajman_agg``, ``ajman_agg_100`` and
``ajman_agg_eco``, each configuration on 6 cores; lane a took 252 minutes and
lane b 219. The machine's memory in
use, sampled every 30 seconds, peaked at 41.6 GiB of 47 GiB, with 5.5 GiB
still available, at 02:50, while ``ajman_agg`` and ``ajman_agg_64`` ran
side by side. The two lanes fitted where two 64-channel runs side by side
had not (runs/signoff_13_ingress_mend.rst, section 4), but the margin is
thin: any other large job on the same machine during the sign-off can make
the kernel kill a run.

2. Verdicts
-----------

The last lines of the six reports read::

    SIGNOFF PASS ajman_agg_64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_64_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_100_eco: 31 passed; not applicable: rebuilt, levels, faults

Each has the record check, which compared the run's figures with those of
run signoff_13 and passed (19 of 19 items in each of the six). The not-applicable checks are
frozen, rebuilt, levels and faults in the base configurations, and rebuilt,
levels and faults in the ECO configurations.

3. Figures
----------

Sign-off's figures of each configuration, from its report
(``report.json``), are those of run signoff_13::

    ajman_agg_64      power 123.50 mW  setup +2.817 ns  hold +0.058 ns
    ajman_agg_64_100  power 132.78 mW  setup +0.686 ns  hold +0.058 ns
    ajman_agg         power 120.52 mW  setup +1.734 ns  hold +0.100 ns
    ajman_agg_100     power 128.80 mW  setup +0.338 ns  hold +0.100 ns
    ajman_agg_eco     power 120.60 mW  setup +1.734 ns  hold +0.100 ns
    ajman_agg_100_eco power 128.89 mW  setup +0.338 ns  hold +0.100 ns

Setup is the func mode at ss, hold the worst over the corners (ff). The
utilization is 46.43 % on the 50-channel die and its ECO revision and
46.44 % on the 64-channel die, with no router violation.

The own checks of the run (routed floorplan and utilization, clock tree,
equivalence, scan flush and four-state reset, views and their cases, the
ECO's clock frozen, disturbance and trunk spacing checks, bench cases, test
mode, ring reset and room flag hold) passed, each with its bad case where
it has one, with the figures of runs/signoff_13_ingress_mend.rst, section 2.

The SPI-4.2 ports of the ECO revision at their budgets are those of
runs/signoff_13_ingress_mend.rst, section 4, on the same ECO DEF: output
setup +3.352 ns at 12.8 ns and +0.552 ns at 10 ns (``spi_tdat[6]``).

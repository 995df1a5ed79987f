Record run and release run of the ingress mend
==============================================

1. Run
------

The run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 36bf3bc (the RTL of the ingress mend of commit 26e693b, the layout
settings of run place_09, and ``signoff/pending`` with no open item), with
an empty home folder, in a folder beside the locked limits, and nothing else
on the machine but one partial sign-off run of run place_09 (electrical and
slack, until 05:43). It started at 05:37 UTC::

    build of both dies and the ECO revision                 05:37 to about 06:12
    own checks of both dies and the ECO                      to 06:45, all passed (section 2)
    ajman_agg_64        SIGNOFF PASS, 29 passed, 84 min      06:45 to 08:09
    ajman_agg_64_100    SIGNOFF PASS, 29 passed, 87 min      06:45 to 08:12
    ajman_agg           SIGNOFF PASS, 29 passed, 78 min      08:10 to 09:28
    ajman_agg_100       SIGNOFF PASS, 29 passed, 78 min      08:12 to 09:31
    ajman_agg_eco       SIGNOFF PASS, 30 passed, 72 min      09:28 to 10:40
    ajman_agg_100_eco   SIGNOFF PASS, 30 passed, 72 min      09:31 to 10:44
    make exit 0 at 10:44 UTC

Each configuration wrote its figures to runs/signoff.csv.

The not-applicable checks of the base configurations are frozen, rebuilt,
levels, faults and record (a run that records has no record to compare
with). The 50-channel DEF and the 64-channel DEF are byte for byte those
of the kept trials of run place_09.

2. Own checks
-------------

===================================  ===========  ==================================================
Check                                Die          Result
===================================  ===========  ==================================================
Routed floorplan, utilization        50, ECO, 64  PASS: 46.43 % (50 and ECO), 46.44 % (64),
                                                  window 45.5 to 46.5 %
Clock tree check and the flow's      50, ECO, 64  PASS: core_clk skew 0.610 ns (50) and 0.625 ns
clock report                                      (64) at ss, insertion 3.265 and 3.464 ns
Equivalence, synthesized netlist     50, 64       PASS
Equivalence, placed netlist          64           PASS
Equivalence, final netlist and case  64           PASS (EQUIVALENT, register by register), case fails
                                                  naming the changed cell
Scan flush, four-state reset         50, 64, ECO  PASS (12 chains; at most 676 and 805 flops)
View checks and cases                50, 64       PASS
Clock frozen, disturbance, trunk     ECO          PASS (ECO: 7 cells added, 78 moved, 25 resized;
spacing                                           1199 tree nets held as special wiring)
Bench cases                          64           PASS, each fails its run on its own message
Test mode, ring reset, room flag     64           PASS (room flag hold 12 of 12)
hold, clock gates
===================================  ===========  ==================================================

3. Figures
----------

Sign-off's figures of each configuration, from its report (``report.json``)::

    ajman_agg_64      power 123.50 mW  setup +2.817 ns  hold +0.058 ns  skew 0.540 ns  latency 3.088 ns
                      mutants 86.7 % (26 of 30), control 90 %  lines 99.82 %  branches 99.47 %
                      clock pin slew 130.79 ps  IR 0.34 %  utilization 46.44 %  DRC 0
    ajman_agg_64_100  power 132.78 mW  setup +0.686 ns  hold +0.058 ns  IR 0.36 %, else as above
    ajman_agg         power 120.52 mW  setup +1.734 ns  hold +0.100 ns  mutants 90 % (27 of 30), control 90 %
                      lines 100 %  branches 99.74 %  clock pin slew 124.60 ps  IR 0.32 %  utilization 46.43 %
    ajman_agg_100     power 128.80 mW  setup +0.338 ns  hold +0.100 ns  IR 0.34 %, else as above
    ajman_agg_eco     power 120.60 mW  setup +1.734 ns  hold +0.100 ns  utilization 46.43 %
    ajman_agg_100_eco power 128.89 mW  setup +0.338 ns  hold +0.100 ns

The sign-off's clock figures (skew 0.540 ns, latency 3.088 ns on the
64-channel die) come from its own clocks check; the project's clock check on
the same layout reads 0.625 ns of skew and 3.464 ns of insertion by its own
definition (section 2).

4. Release run
--------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
5d44f41, which holds the record of section 1 in runs/signoff.csv, with an
empty build folder and an empty home folder, in a folder beside the locked
limits, from 16:40 UTC on 2026-12-28, with nothing else on the machine but
two one-thread timing runs of ``scripts/port_slack.tcl`` (below) of about a
minute each during the own checks.
It built both dies and the ECO revision, and every own check of section 2
passed with its bad cases by 17:56. The synthesized netlists, the ECO
netlist and the DEFs of both dies and of the ECO revision are byte for byte
those of section 1 (compared with ``cmp``).

The sign-off target then started the two 64-channel runs side by side. At
71 minutes the machine's 47 GB ran out and the kernel killed the sign-off
command of ``ajman_agg_64`` (11 GB of its own, beside a DRC of 5 GB and a
timing run of 9 GB), after 19 of its checks had passed and before its
verdict; ``ajman_agg_64_100`` went on. In the record run the same pair had
fitted. Two more runs were tried as a third at once, each marked as the
kernel's first choice when memory runs out so that the two runs of the
target were safe: ``ajman_agg_64`` beside the two 50-channel base runs, and
``ajman_agg_100_eco`` beside ``ajman_agg_64`` and ``ajman_agg_eco``. The
kernel killed each (at 43 and 39 minutes), and the runs beside them went on.
The target's own queue was stopped at 20:06 by ending its make processes,
leaving its two runs in progress to finish, and the later runs were started
on the same build by the target's rule for one configuration (``make
signoff-config-NAME SIGNOFF_FLAGS=--release``), two at a time and never two
64-channel runs together. The whole run's ``make`` therefore did not end
with status 0. The sign-off target now runs in two lanes that keep the
64-channel runs apart (commit 15c2674). At 21:51 a second start of
``ajman_agg_100_eco``, from the script that ran the lane of
``ajman_agg_64``, came two seconds after the one made by hand; the sign-off
command refused it (another run was using the folder), and its redirect overwrote
the first lines of the log file in ``build/signoff_logs``, while the run's report
in ``build/signoff/ajman_agg_100_eco`` is whole.

::

    build of both dies and the ECO revision, own checks       16:40 to 17:56, all passed
    ajman_agg_64        killed by the kernel, out of memory   17:56 to 19:07, 19 checks passed
    ajman_agg_64_100    SIGNOFF PASS, 30 passed, 83 min       17:56 to 19:19
    ajman_agg           SIGNOFF PASS, 30 passed, 72 min       19:07 to 20:19
    ajman_agg_100       SIGNOFF PASS, 30 passed, 76 min       19:19 to 20:35
    ajman_agg_64        killed as a third run, out of memory  19:19 to 20:02
    ajman_agg_64        SIGNOFF PASS, 30 passed, 92 min       20:19 to 21:51
    ajman_agg_eco       SIGNOFF PASS, 31 passed, 71 min       20:35 to 21:46
    ajman_agg_100_eco   killed as a third run, out of memory  20:37 to 21:17
    ajman_agg_100_eco   started alone on 14 cores at 21:51, no verdict when this was written

The last lines of the reports that ended read::

    SIGNOFF PASS ajman_agg_64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_64_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ajman_agg_eco: 31 passed; not applicable: rebuilt, levels, faults

Each has one check more than in section 1, the record check, which
compared the run's figures with those recorded there and passed (19 of 19
items in each of the five). The figures are those of section 3.

The SPI-4.2 ports of the ECO revision at their budgets, from
``scripts/port_slack.tcl`` on the extraction at ss of section 1's
``ajman_agg_eco`` run (the same ECO DEF), read::

    12.8 ns: port slack spi_tdat   output setup    3.352 ns  u_tx_framer.tdat_q[6]$_DFF_P_/Q to spi_tdat[6]
    12.8 ns: port slack spi_tctl   output setup    3.885 ns  u_tx_framer.tctl_q[0]$_DFF_P_/Q to spi_tctl[0]
    12.8 ns: port slack spi_tstat  input setup    4.289 ns  spi_tstat[0] to u_stat_rx.tstat_q[0]$_DFF_P_/D
    10.0 ns: port slack spi_tdat   output setup    0.552 ns  u_tx_framer.tdat_q[6]$_DFF_P_/Q to spi_tdat[6]
    10.0 ns: port slack spi_tctl   output setup    1.085 ns  u_tx_framer.tctl_q[0]$_DFF_P_/Q to spi_tctl[0]
    10.0 ns: port slack spi_tstat  input setup    1.489 ns  spi_tstat[0] to u_stat_rx.tstat_q[0]$_DFF_P_/D

The hold lines are +0.884 ns (``spi_tdat``), +1.072 ns (``spi_tctl``) and
+0.641 ns (``spi_tstat``) at ss in both grades.

5. Open
-------

``ajman_agg_100_eco`` has no verdict under the release bars from this run:
at 22:39 every one of its checks but DRC had passed, and its DRC was still
running, so this run did not sign off release 1.3. The sign-off target with its two lanes
had not then made a whole release run that ends with status 0.
Both are closed by the later whole release run of commit 458b4b0
(runs/signoff_14_release.rst).

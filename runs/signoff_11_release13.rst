Release 1.3: record run of the 64-channel die
=============================================

1. Run
------

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 5ba0ec4, with an empty home folder, in a folder with no locked
limits beside it, so that each configuration's lock check read ``not
applicable`` (the lock check of the working copy passes with the four locked
limits files). It built both dies side by side, ran the project's own checks
of both dies side by side, and then started the sign-off command on the
configurations two at a time, the 64-channel ones first::

    build of both dies (synthesis, layout, GDS, hand-off views, ECO)   about 9 min
    own checks of both dies                                             about 8 min, all passed
    ajman_agg_64       --record   killed for want of memory (exit 137) after 40 min
    ajman_agg_64_100   --record   SIGNOFF PASS, 60 min
    ajman_agg_64       --record   again alone, on the same build (section 3)

The first ``ajman_agg_64`` run was killed by the kernel at 40 minutes, while
an equivalence job of the 50-channel final netlist ran beside the two runs
(section 4). That job was the cause: memory in use reached 48 GB with it,
against about 30 GB for the two runs alone. The run was started again alone
with ``signoff run -j 14 signoff/ajman_agg_64.toml --record`` in the same
clone, on the same build.

The make was stopped once the 64-channel runs were over, before the
50-channel configurations had finished. Their synthesized netlist, DEF, final
netlist and ECO DEF from this run were compared byte for byte with those of
release 1.2 and are the same, so their rows of ``runs/signoff.csv`` stay those
of release 1.2's record run (signoff_09), and the record of this run adds the
rows of ``ajman_agg_64`` and ``ajman_agg_64_100``.

The derivative's DEF and final netlist from this run are byte for byte those
of the kept layout trial (run place_07, section 4), which ran its stages on
four threads from the placement of the committed flow.

2. Own checks
-------------

Every own check of both dies passed in the run (the make's check step ended
with status 0): clock tree, routed floorplan, view checks and their cases,
equivalence of the synthesized netlist, scan flush, four-state reset, the ECO
checks and cases, and at 64 channels the equivalence of the placed netlist,
the bench's bad cases, test mode, ring reset, room flag hold and the clock
gates' unit tests. The final netlist's equivalence job at 64 channels was
added after commit 5ba0ec4 and was run on this build from the working copy:
EQUIVALENT, and its bad case failed naming the changed cell (tools/README.rst,
section 5).

The derivative's clock check read::

    core_clk   ss_100C_1v60     7257      3.432      2.775    0.657    3.181      0.046     70
    core_clk   tt_025C_1v80     7257      1.922      1.532    0.390    1.767      0.005     70
    core_clk   ff_n40C_1v95     7257      1.304      1.014    0.290    1.185      0.017     70
    ing_clk    ss_100C_1v60     1341      1.786      1.558    0.228    1.655      0.125     48

with the SPI-4.2 output registers 0.037 ns ahead of the mean arrival of
``core_clk`` at ss. The routed floorplan check read 46.34 % utilization and
9 core chains of 804 to 805 flops.

3. Verdicts and figures
-----------------------

::

    SIGNOFF PASS ajman_agg_64_100: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ajman_agg_64: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==============================  ==================  ==================  ==================
Figure                          Limit or goal       ajman_agg_64        ajman_agg_64_100
==============================  ==================  ==================  ==================
power_mw                        125 / 135           124.27              133.60
setup_slack_ns (ss, func)       at least 0          +2.611              +0.490
hold_slack_ns                   at least 0          +0.091              +0.091
clock pin slew at tt            at most 150 ps      131.95 ps           131.95 ps
IR drop, VPWR                   at most 3 %         0.343 %             0.363 %
die_area_um2                    at most 7,100,000   7,021,796           7,021,796
utilisation_pct                 46 within 0.5       46.34               46.34
synth_cells                     at most 90,000      45,247              45,247
bench_ingress_accept_pct        100                 100                 100
bench_status_to_burst_cycles    at most 12          10                  10
bench_credit_wild_channels      none                0                   0
lines / branches                at least 90 %       99.82 / 99.47 %     99.82 / 99.47 %
mutants, general / control      85 / 70 %           26/30, 18/20        27/30, 18/20
==============================  ==================  ==================  ==================

The mutant survivors of the 100 MHz run were 5, 21, 22, 95 and 100. Number
19, a survivor in run verif_07, ended ``hung`` in this run, on a machine
shared with another sign-off run; the proof ``hold_after_reset`` covers it as
before. The 78.125 MHz run's survivors were 5, 19, 21, 22, 95 and 100, those of run verif_07.

4. Memory
---------

Two 64-channel runs side by side on six cores each held up to about 30 GB.
One run alone on 14 cores held up to about 32 GB, since more of its tools
ran at once. The equivalence job that was run beside the first pair, on the
50-channel final netlist register by register with ``golden_x: free``, had no
verdict after 25 minutes and took the machine to 48 GB; it is not part of any
make target (tools/README.rst, section 5).

5. Release run
--------------

The release run was started from a clean clone of commit 2bbad09, which
holds this record, beside the locked limits so that each lock check compared
them, as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=3
SIGNOFF_CORES=4``: three configurations at a time, to end within the time
left. Both dies built again, and every own check of both dies passed, the
final netlist's equivalence job at 64 channels and its bad case among them.
With ``ajman_agg_64``, ``ajman_agg_64_100`` and ``ajman_agg`` side by side the
machine ran out of memory at about 48 GB, and the kernel killed the sign-off
process of ``ajman_agg_64`` after 37 minutes (exit 137). The make was then
stopped, with ``ajman_agg_100`` just started and the ECO configurations not
started, and the two runs in progress went on alone. Their verdicts, under
the release bars with the lock and record checks::

    SIGNOFF PASS ajman_agg_64_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ajman_agg (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The 50-channel run failed only its record check: the figure
``bench_credit_wild_channels``, which the bench prints since it was made
ready for 64 channels, was not in the record of release 1.2. The 50-channel
rows kept from release 1.2 (section 1) were thus not enough. Each of the
four 50-channel configurations was then run with ``--only bench --record``
in the release clone, on the same build (each ``PASS bench 17 of 17``, about
five minutes), which renews the bench figures of each: the record gained
``bench_credit_wild_channels`` = 0 for the four, and no other row changed.

``ajman_agg_64_100`` passed every check under the release bars, its record
check among them, with the figures of the record run (133.60 mW, setup
+0.490 ns, hold +0.091 ns). ``ajman_agg`` gave the figures of release 1.2
(117.91 mW, setup +2.647 ns).

So no release run of the six configurations has passed, and release 1.3 is
not made. Three at a time does not fit the machine; the make's default of
two at a time does, and takes about three hours for the six.

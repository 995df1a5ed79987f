Sign-off runs of the ingress mend
=================================

1. Run
------

The run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 3fe0094 (the RTL of the ingress mend, its tests, and the 50-channel
layout settings of run place_08), with an empty home folder, in a folder
beside the locked limits. It built both dies and the ECO revision side by
side (about 18 minutes) and ran the own checks of both dies side by side.
Those checks failed on three counts (section 2), so no record could be
made, and the make was stopped once they had ended. The six configurations
were then run from the same clone on the same build without ``--record``
(``make signoff-configs``), so each one's record check compares with the
figures of the earlier record, which belong to the RTL before the mend::

    build of both dies and the ECO revision                 about 18 min
    own checks of both dies                                  about 35 min, failed (section 2)
    ajman_agg_64       killed for want of memory after 73 min (19 checks had passed)
    ajman_agg_64_100   SIGNOFF FAIL: mutants, record (28 passed), 83 min
    ajman_agg          SIGNOFF FAIL: electrical, record (28 passed), 65 min
    ajman_agg_100      SIGNOFF FAIL: electrical, record (28 passed), about 67 min

``ajman_agg_64`` was killed by the kernel while the two 64-channel runs ran
beside a dry run of the landing checks and a layout trial: memory in use
reached the machine's 47 GB, about 11 GB of it in each sign-off run's own
process. The ECO configurations were not run: ``ajman_agg_eco`` was
stopped two minutes after its start, since the ECO route changed after this
build (run eco_05).

2. Own checks
-------------

===================================  ===========  ==================================================
Check                                Die          Result
===================================  ===========  ==================================================
Routed floorplan, utilization        50, ECO      FAIL: 46.61 %, window 45.5 to 46.5 % (run place_08)
Clock tree (flow's clock report)     64           FAIL: core_clk skew 0.774 ns at ss, at most 0.7 ns;
                                                  insertion 3.480 ns (run place_08, section 3)
Clock tree check                     50, ECO      FAIL: no port register found for spi_tdat[34]; the
                                                  search stopped at a bufinv_8, fixed after (5e81132)
Trunk spacing of the ECO             ECO          FAIL: 0.415 um on met3, rule 0.600 um; fixed after
                                                  (run eco_05)
Equivalence, synthesized netlist     50, 64       PASS
Equivalence, placed netlist          64           PASS
Equivalence, final netlist and case  64           PASS (EQUIVALENT, register by register), case fails
                                                  naming the changed cell
Scan flush, four-state reset         50, 64, ECO  PASS (12 chains; at most 676 and 805 flops)
View checks and cases                50, 64       PASS
Clock frozen, disturbance            ECO          PASS (the disturbance check on the later ECO
                                                  counts 432 cells)
Bench cases                          64           PASS, each of the three fails its run as it must,
                                                  the two new ones on the messages of run verif_08
Test mode, ring reset, room flag     64           PASS
hold, clock gates
===================================  ===========  ==================================================

With the two fixes made after this build, the clock tree check and the ECO
checks pass on it (run eco_05), save the floorplan check on the base's
utilization. signoff/pending lists the utilization of the 50-channel die and
the clock skew of the 64-channel die.

3. Sign-off runs
----------------

``ajman_agg_64_100`` ran every check. It failed two:

* mutants: 25 of 30 caught (83.3 %, at least 85 %); the draw in control
  logic passed. The RTL change gave a new draw, with two new survivors
  besides 19, 21 and 22 of release 1.3: number 4, ``tags_15_c`` stuck at 0 in
  the FIFO manager's ``tags_full``, and number 6, bit 4 of a constant in the
  poll mask ``'6'(c) >= index'``.
* record: setup slack 0.230 ns against the recorded 0.490 ns, wire length
  and excepted endpoints, as expected for a new netlist and layout.

After the run the bench gained ``test=poll_resume``, chained into the poll
run: with every channel empty it asserts a core reset 48 times at 12 poll
pointer positions and 4 clock phases, and checks that the polls go on from
the frozen pointer. On a bench built by hand from this run's mutated netlist
(compiled at -O0), it fails on mutant 6 (``poll of channel 58 after a core
reset, where the poll pointer was at channel 57``, 3 of 48 resets) and passes
with no mutant; the sign-off's mutant check was not run again. The same
change skips the training check in the cycles after a core reset starts, as
the bench's other egress checks already did, since a reset may cut a
training sequence before the idle words. No legal input was found that
reaches mutant 4: an EOP never meets 15 tags in use while the room flag and
the hold keep one segment of a channel in flight. The sign-off bench passed
with the new test at 50 channels (12.8 and 10 ns) and 64 channels (12.8 ns).

The other 28 checks passed: lock, design, size, structure, equiv, rtl,
bench, gatesim, coverage, crossings, lvs, drc, antenna, grid, ir, placement,
routing, parasitics, corners, slack, electrical, clocks, constrained,
exceptions, sdc, macros, power and goals. Its figures::

    synth_cells=45657 die_area_um2=7.0218e+06 cell_area_um2=6.4961e+05
    power_mw=132.46 period_ns=10 setup_slack_ns=0.23036 hold_slack_ns=0.056228

``ajman_agg_64`` had passed lock, design, size, structure, equiv, bench,
rtl, crossings, lvs, grid, antenna, placement, power, coverage, parasitics,
electrical, slack, corners and macros when it was killed. A run of the
power, clocks, electrical, slack, parasitics and corners checks alone on the
same layout (a DEF byte for byte the same, built earlier in the working
copy) had given::

    power_mw=123.25 period_ns=12.8 setup_slack_ns=2.8204 hold_slack_ns=0.056228

``ajman_agg`` (50 channels, 78.125 MHz) failed electrical and record, and
passed the other 28 checks, mutants among them (both draws). Five pins are
over the slew limit at ss and one at tt, the worst the data pin of the room
flag synchronizer of channel 0 (1.402 ns at ss, at most 0.75 ns) and a diode
on the same kind of net (1.105 ns), a room flag net routed round the mouth
of the middle write channel. The die takes two repair rounds with a 10 %
slew margin, where the 64-channel die needed four with 20 % for a net of the
same kind (review D64-6). The record check differs from release 1.2's
figures as a new layout must: cell area 543,920 um2 against 525,960 um2,
wire length 5.18 m against 4.45 m, power 120.67 mW against 117.91 mW and
setup slack 1.902 ns against 2.647 ns. Its figures::

    synth_cells=38315 die_area_um2=6.738e+06 cell_area_um2=5.4392e+05
    wire_length_um=5.1813e+06 power_mw=120.67 period_ns=12.8
    setup_slack_ns=1.9021 hold_slack_ns=0.096386

``ajman_agg_100`` failed electrical on the same pins and record (power
129.03 mW against 125.67 mW, cell area and wire length as above), and passed
the other 28 checks, mutants and drc among them. Its figures::

    power_mw=129.03 period_ns=10 setup_slack_ns=0.82223 hold_slack_ns=0.096386

signoff/pending lists the slew pins of both 50-channel configurations, the
64-channel mutant draw and the missing record.

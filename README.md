# Ajman-AGG

Ajman-AGG is the channel aggregator of a channelized OC-48 line card chip, between the
SONET mapper and the SPI-4.2 interface of the network processor. It polls up to 64 channel
addresses on a 32-bit UTOPIA/POS-PHY Level 3 receive bus at 77.76 MHz, keeps one 256-byte
FIFO per channel in eight 512x32 SRAMs, and sends SPI-4.2 bursts of four 16-bit words per
core cycle under the credit that the status channel grants. Watermarks, MaxBurst values and
the status calendar load over an 8-bit register ring at 20 MHz. The block is one flat level,
`ajman_agg`, in sky130hd, built with `CHANNELS` = 50. One die is sold in two speed grades,
with the core clock at 78.125 MHz (5.0 Gb/s on SPI-4.2) or 100 MHz (6.4 Gb/s); one netlist
and one layout per revision serve both. A second die, the 64-channel derivative, carries the
same RTL with `CHANNELS` = 64 at both grades, for line cards that map every channel of the
mapper (section "64-channel derivative die" of the specification).

![routed layout of the base revision](runs/signoff_09_layout.png)

Two revisions are delivered. The base revision has the SPI-4.2 pins on the north part of the
east edge. The ECO revision, made by script on the routed base database, moves them to the
north edge and meets output and input budgets of 6.7 ns and 6.4 ns; everything else is frozen.

**Release 1.3 is commit 458b4b0**: both dies with the ingress mend, both revisions of the
50-channel die, at both speed grades, signed off under the release bars. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of 458b4b0, with an empty build folder and an empty
home folder, built both dies and the ECO revision byte for byte as the record run signoff_13,
passed every own check of the project, ran the six configurations in its two lanes and ended
with status 0 after 5 hours 26 minutes (runs/signoff_14_release.rst). `signoff/pending` lists no item.

| Configuration | Grade | Die, revision | Release run of 458b4b0 | Record run signoff_13 of 36bf3bc |
|---|---|---|---|---|
| `ajman_agg_64` | 78.125 MHz | 64 channels | SIGNOFF PASS (30 passed), 90 min | SIGNOFF PASS (29 passed) |
| `ajman_agg_64_100` | 100 MHz | 64 channels | SIGNOFF PASS (30 passed), 91 min | SIGNOFF PASS (29 passed) |
| `ajman_agg` | 78.125 MHz | 50 channels | SIGNOFF PASS (30 passed), 69 min | SIGNOFF PASS (29 passed) |
| `ajman_agg_100` | 100 MHz | 50 channels | SIGNOFF PASS (30 passed), 70 min | SIGNOFF PASS (29 passed) |
| `ajman_agg_eco` | 78.125 MHz | 50 channels, ECO | SIGNOFF PASS (31 passed), 79 min | SIGNOFF PASS (30 passed) |
| `ajman_agg_100_eco` | 100 MHz | 50 channels, ECO | SIGNOFF PASS (31 passed), 71 min | SIGNOFF PASS (30 passed) |

The release run has one check more in each configuration, the record check, which compares
its figures with the recorded ones (not applicable in a run that records).

The record run signoff_13 (runs/signoff_13_ingress_mend.rst) was `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 36bf3bc, with an empty home folder, and `make`
ended with status 0 after 5 hours 7 minutes; its figures are in runs/signoff.csv.

An earlier release run, of commit 5d44f41, gave five of the six verdicts: with the two 64-channel
runs side by side it ran out of the machine's memory, and its make did not end with status 0
(runs/signoff_13_ingress_mend.rst, section 4). The two lanes of the sign-off target (commit
15c2674) come from it.

Release 1.2 is commit 0d59f6e, signed off under the release bars at both speed grades, with the
two ingress faults of review rows DR-43 and DR-44 in its RTL (runs/signoff_09_release.rst); release
1.1 (commit cd2cbb3, 78.125 MHz only) stays buildable from its commit (runs/signoff_07_release.rst).
The faults: a stray word one cycle before a selection was stored as the first word of its segment,
and a channel with a watermark of 1 to 3 words could stop for good after a packet that opens inside
a segment. The RTL of release 1.3 mends both on both dies (section "RTL freeze").

The layouts of the earlier sign-off run signoff_12 (commit 3fe0094) missed the 50-channel
utilization window, the 64-channel clock skew and the 50-channel slew limit; run place_09 gives
their causes and the settings that closed them. Release 1.3 as planned before the mend (record
run signoff_11, commit 5ba0ec4) carries the faults above and is not released.

## Targets and results

The figures of the first tables are release 1.2's: they come from the whole run signoff_09 of
commit 78960aa, and the release run of commit 0d59f6e gave the same sign-off figures
(runs/signoff_09_release.rst); releases 1.0 and 1.1 are in the release table below. The layouts
of the ingress mend (release 1.3, record run signoff_13) have a table of their own at the end
of this section.

| Target | Specification | Base revision, 78.125 MHz | Base revision, 100 MHz |
|---|---|---|---|
| Ingress acceptance, sustained workload | 100 % | 100.000 % | 100.000 % |
| Status to first burst, worst over all runs | at most 12 core cycles | 10 | 10 |
| Cells at synthesis (`CHANNELS` = 50) | about 36,000 (size check at most 72,000) | 37,250 logic cells, 7,397 flops, 55 clock gates | same netlist |
| Line and branch coverage | 90 % | 100 % and 99.74 % | 100 % and 99.74 % |
| Mutants caught | 85 % and 70 % | 27 of 30 (90 %), 18 of 20 (90 %) | 27 of 30 (90 %), 18 of 20 (90 %) |
| Power on the workload, tt | at most 125 mW (78.125 MHz), 135 mW (100 MHz) | 117.9 mW | 125.7 mW |
| Setup, func, ss_100C_1v60, 0.4 ns uncertainty, 5 % OCV | WNS >= 0 | +2.647 ns | +0.722 ns |
| Hold, func and shift, every corner | >= 0 | +0.082 ns (ff) | +0.082 ns (ff) |
| Slew, capacitance, fanout | no pin over | none over | none over |
| Core clock insertion, ss | at most 3.5 ns (3.25 ns built to) | 3.184 ns (1.799 tt, 1.221 ff) | same tree |
| Core clock skew, registers and SRAM pins behind their gates, ss | at most 0.7 ns | 0.532 ns (0.341 tt, 0.240 ff) | same tree |
| Port registers from their clock's mean arrival | within 0.4 ns | 0.135 ns at most (ing_clk, ss) | same tree |
| SPI-4.2 output registers against the mean `core_clk` arrival, ss | no later | 0.066 ns earlier at most | same tree |
| Clock pin slew at tt | at most 150 ps | 123 ps | 123 ps |
| Static IR drop, SRAMs at 8 mW | at most 3 % per rail | 0.33 % | 0.35 % |
| Router violations, DRC, antennas, LVS | none | none | none |
| Equivalence, crossings, gate simulation | pass | pass; synthesized netlist also proved equal to the RTL | pass |
| Utilization, outline | at most 46.5 %, aspect at most 1.5, die at most 6.75 mm2 | 46.34 %, core 2830 x 2342 um (1.21), die 6.738 mm2 | same layout |
| Signals on met1 to met4, power on met4 and met5 | as stated | as stated | same layout |
| Scan chains | at most 1,000 flops (900 planned) | 12 chains, at most 676 flops | same layout |

The ECO revision keeps every figure above that its frozen items fix (clock tree, grid,
outline, SRAMs, other pins), and adds the following. The SPI-4.2 lines come from
`scripts/port_slack.tcl` on the sign-off's extraction of the ECO at each grade.

| Target | Specification | ECO revision, 78.125 MHz | ECO revision, 100 MHz |
|---|---|---|---|
| SPI-4.2 outputs, 6.7 ns budget, setup at ss | WNS >= 0 | +3.189 ns (`spi_tdat[2]`), +3.269 ns (`spi_tctl[2]`) | +0.389 ns (`spi_tdat[2]`), +0.469 ns (`spi_tctl[2]`) |
| SPI-4.2 inputs, 6.4 ns budget, setup at ss | WNS >= 0 | +4.418 ns (`spi_tstat[1]`) | +1.618 ns (`spi_tstat[1]`) |
| Setup, func, ss / hold, ff | >= 0 | +2.647 ns / +0.087 ns | +0.619 ns / +0.087 ns |
| Power on the workload, tt | at most 125 mW / 135 mW | 118.0 mW | 125.8 mW |
| Standard cells added, moved or resized | at most 1,500, no flop added | 98 counted once (the script reports 2 added, 76 moved and 23 resized), no flop; disturbance check passes | same ECO |
| Clock tree unchanged | every instance, master and place | every instance and every wire of the 1,098 tree nets unchanged (the project's clock frozen check), sign-off `frozen` 0 changes | same ECO |
| Equivalence with the frozen RTL | proved | ECO netlist = synthesized netlist = RTL (sign-off `equiv`, `make equiv-synth`) | same ECO |
| SPI-4.2 pins | north edge, bits ascending west to east | spi_tstat, spi_tctl, spi_tdat from x 2547.71 to 2833.37 um | same ECO |

### 64-channel derivative die

The figures come from the record run signoff_11 of commit 5ba0ec4 (the two 64-channel
configurations) and the project's own checks in the same run (runs/signoff_11_release13.rst),
on the RTL before the ingress mend.

![routed layout of the 64-channel die](runs/signoff_11_derivative_layout.png)

| Target | Specification | 64 channels, 78.125 MHz | 64 channels, 100 MHz | 50 channels (release 1.2), 78.125 / 100 MHz |
|---|---|---|---|---|
| Ingress acceptance, sustained workload, 64 channels | 100 % | 100 % | 100 % | 100.000 % / 100.000 % |
| Status to first burst, worst over all runs | at most 12 core cycles | 10 | 10 | 10 / 10 |
| Cells at synthesis | at most 90,000 (64 ch), 72,000 (50 ch) | 44,832 logic cells, 8,643 flops, 58 clock gates | same netlist | 37,250, 7,397, 55 |
| Line and branch coverage | 90 % | 99.82 % and 99.47 % | 99.82 % and 99.47 % | 100 % and 99.74 % |
| Mutants caught | 85 % and 70 % | 26 of 30 (86.7 %), 18 of 20 (90 %) | 27 of 30 (90 %), 18 of 20 (90 %) | 27 of 30, 18 of 20 |
| Power on the workload, tt | at most 125 mW / 135 mW | 124.27 mW | 133.60 mW | 117.9 / 125.7 mW |
| Setup, func, ss / hold | >= 0 | +2.611 ns / +0.091 ns | +0.490 ns / +0.091 ns | +2.647 / +0.722 ns, +0.082 ns |
| Slew, capacitance, fanout | no pin over | none over | none over | none over |
| Clock pin slew at tt | at most 150 ps | 131.95 ps | 131.95 ps | 123 ps |
| Core clock insertion and skew, ss | at most 3.5 ns, 0.7 ns | 3.432 ns, 0.657 ns | same tree | 3.184 ns, 0.532 ns |
| SPI-4.2 output registers against the mean `core_clk` arrival, ss | no later | 0.037 ns earlier | same tree | 0.066 ns earlier |
| Port registers from their clock's mean arrival | within 0.4 ns | 0.125 ns at most (ing_clk, ss) | same tree | 0.135 ns |
| Static IR drop, SRAMs at 8 mW | at most 3 % per rail | 0.34 % | 0.36 % | 0.33 % / 0.35 % |
| DRC, LVS, antennas, routing | none | none | none | none |
| Utilization, outline | 46 % within 0.5, aspect at most 1.5, die at most 7.1 mm2 | 46.34 %, core 2890 x 2390 um (1.21), die 7.022 mm2 | same layout | 46.34 %, die 6.738 mm2 |
| Scan chains | at most 1,000 flops (900 planned) | 12 chains, at most 805 flops | same layout | at most 676 flops |
| Equivalence with the RTL at 64 channels | proved | synthesized, placed and final netlists by the project's jobs; sign-off `equiv` and `rtl` | same netlist | proved |

### Layouts of the ingress mend

The figures below come from the record run signoff_13 of commit 36bf3bc, each from its
configuration's sign-off report, and from the own checks of the same run
(runs/signoff_13_ingress_mend.rst). The clock rows are the project's clock check. The release
run of release 1.3 (runs/signoff_14_release.rst) gave the same sign-off figures, each
configuration with its record check passing.

![routed layout of the 50-channel die with the ingress mend](runs/signoff_13_layout.png)

| Target | Specification | 50 ch, 78.125 MHz | 50 ch, 100 MHz | 64 ch, 78.125 MHz | 64 ch, 100 MHz |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS (29 passed) | PASS (29 passed) | PASS (29 passed) | PASS (29 passed) |
| Cells at synthesis | at most 72,000 (50 ch), 90,000 (64 ch) | 37,969 logic cells, 7,397 flops | same netlist | 45,239 logic cells, 8,643 flops | same netlist |
| Mutants caught | 85 % and 70 % (26 of 30 for 64 ch) | 27 of 30 (90 %), control 90 % | 27 of 30, 90 % | 26 of 30 (86.7 %), control 90 % | 26 of 30, 90 % |
| Line and branch coverage | 90 % | 100 % and 99.74 % | same | 99.82 % and 99.47 % | same |
| Power on the workload, tt | at most 125 mW / 135 mW | 120.52 mW | 128.80 mW | 123.50 mW | 132.78 mW |
| Setup, func, ss / hold | >= 0 | +1.734 ns / +0.100 ns | +0.338 ns / +0.100 ns | +2.817 ns / +0.058 ns | +0.686 ns / +0.058 ns |
| Slew, capacitance, fanout | no pin over | none over | none over | none over | none over |
| Clock pin slew at tt | at most 150 ps | 124.60 ps | same tree | 130.79 ps | same tree |
| Core clock insertion and skew, ss | at most 3.5 ns, 0.7 ns | 3.265 ns, 0.610 ns | same tree | 3.464 ns, 0.625 ns | same tree |
| Static IR drop, SRAMs at 8 mW | at most 3 % per rail | 0.32 % | 0.34 % | 0.34 % | 0.36 % |
| Utilization | 46 % within 0.5 | 46.43 % | same layout | 46.44 % | same layout |
| DRC, LVS, antennas | none | none | none | none | none |

The ECO revision on the new base, from the same run: `ajman_agg_eco` and `ajman_agg_100_eco`
SIGNOFF PASS (30 passed each, the frozen check among them), 120.60 mW and 128.89 mW, setup
+1.734 ns and +0.338 ns, hold +0.100 ns, utilization 46.43 %; the ECO script added 7 cells,
moved 78 and resized 25, and its own report gives the SPI-4.2 outputs +0.489 ns of setup at ss
at 10 ns after repair (`spi_tdat[6]`). The project's clock frozen, disturbance and trunk spacing
checks pass on it.

![routed layout of the ECO revision with the ingress mend](runs/signoff_13_eco_layout.png)

## Status

Signed off: release 1.3 (commit 458b4b0), both dies with the ingress mend and both revisions of
the 50-channel die, at both speed grades, under the release bars (runs/signoff_14_release.rst).
Release 1.2 (commit 0d59f6e) was signed off under the release bars with the two ingress faults
of DR-43 and DR-44 in its RTL, and release 1.1 (commit cd2cbb3) at 78.125 MHz.

Closed: the specification with its speed grades, interface, integration notes and review
table (DR-1 to DR-42); the two protocol models (`make model`); the full-size RTL with
`CHANNELS` = 50; the self-checking testbench; the constraints by mode, from one source for both
grades; synthesis and layout at 10 ns, floorplan on the outline of release 1.1, scan,
placement, the clock tree built by level to its insertion budget, routing with repair on the
extraction, GDS merge and the hand-off views of both revisions with a func constraint file for
each grade; the ECO revision at 10 ns and its clock-tree and disturbance checks; the project's
own scan flush, four-state reset, clock-tree (with the SPI-4.2 output rule), floorplan, view
and test-mode checks, each seen failing on a bad input in `tests/cases/`; the clock gates'
unit tests (`make gates`); the room flag's age at every arbiter selection at both grades
(`make room-hold`); a ring read across a core reset at every edge of the handshake at both
grades and 38 clock phases (`make ring-reset`); the ECO's clock wires held as in the base, and
the trunk rule's spacing to every net the ECO reroutes (`make eco-trunk-spacing`).

Done for the 64-channel derivative, after release 1.2: the channel define and the derivative's
design descriptions; its locked limits and sign-off configurations at both grades; synthesis
and the layout from the shared scripts with the die's own settings (outline 2890 x 2390 um
derived from the placed and routed areas, a 1200 um ingress fence, 15 % of routing capacity
held back, taps by equal sink counts, small delay pads, `clkbuf_8` gate leaves with
`clkbuf_16` for the widest, four repair rounds with a 20 % slew margin); hand-off views in
`build/die64/handoff/`; the bench at 64 channels at both grades with review finding D64-1's
resets; the own checks, proofs and equivalence of the synthesized, placed and final netlists at
64 channels; the specification's section on the derivative and the review rows D64-1 to D64-7;
the record run of both 64-channel configurations, SIGNOFF PASS (runs/signoff_11_release13.rst).

Done after release 1.3's record, for the ingress mend: the two RTL fixes (DR-43, DR-44) with
the bench runs `test=stray_select` and `test=low_watermark` and their bad cases; the room rule in
the interface specification; the 50-channel layout settings for the crowded mouth of the middle
write channel; the ECO route held to the trunk rule's spacing; the clock tree check's port
search through inverting buffers; the corrections of the specification, interface and
integration notes on throughput, resets, training and the register map.

Done for the layouts of the ingress mend (run place_09): the setup repair on the global routes
of the 50-channel die held to 46.40 % of the core, its four repair rounds with a 20 % slew margin
and a fifth that only resizes drivers, and the 64-channel die's delay pads counted at the
`clkbuf_2`'s 0.16 ns; the bench's `test=poll_resume`, which catches the 64-channel survivor 6;
the record run signoff_13 (runs/signoff_13_ingress_mend.rst).

Done for release 1.3: the sign-off target in two lanes that keep the 64-channel runs apart
(commit 15c2674); the SPI-4.2 port slack of the ECO revision at its budgets; the whole release
run of commit 458b4b0, which ended with status 0 (runs/signoff_14_release.rst).

Open: no sign-off item.

Mutant survivors 3, 5, 19, 95 and 99 remain at both
grades of the 50-channel die, and 5, 19, 21, 22, 95 and 100 at both grades of the 64-channel
die (runs/verif_07_mutants_64.rst, where 22 and 100 are the 50-channel 3 and 99; the new proof
`tag_count_bit` covers 21, and the proof `tag_pointer_reset` takes the drawn channel of each die,
22 for survivor 100 at 64 channels; in the record run at 100 MHz number 19 ended `hung`).
Survivor 3 (one channel's bit of the scheduler's one-hot select of a head tag written
through) is observable but never reached by the bench's traffic; the k-induction proof
`tests/formal/onehot_select` and its bad case catch it. Survivors 5, 19, 95 and 99 are proved
unobservable by the SBY proofs in `tests/formal/` (`make formal`, outside CI). Survivor 9 is
now caught by the bench (runs/verif_04_calendar_model.rst).

Known weaknesses: packets of 1 to 4 bytes alone are accepted at about 50 % in both grades, and
packets of 5 to 12 bytes alone below 100 % at 78.125 MHz, where each status frame can cost the
egress 3 cycles (the specification's throughput section derives both); per-channel reads by a channel number of
50 to 63 would read x in the RTL, so the equivalence jobs take an x of the RTL as any value
(runs/equiv_01_channels50.rst), while the SBY proof `channel_index` shows that no such
number indexes a per-channel array and every bench run asserts it at the pins; the SRAMs
have a typical view only, so every figure that rests on them, the power among them, is an
estimate; the held select inside a stopped SRAM port (DR-27) was read from the kit's macro
netlist and no simulation of the macro's circuit was run; `test_mode` holds every clock gate
open in capture, so stuck-at faults on the gate enables cannot be tested (DR-33); the bench of release 1.2
misses a stimulus goal of `test=latency` at two of 40 seeds (no training became due 3 cycles
after a DIP-2; seed 1, which the sign-off runs, passes), which the bench after it closes by
running on until the goal is met (runs/verif_04_calendar_model.rst); the ring reset test runs 38 phases of the core clock against the ring clock,
with a core edge on a ring edge in 13 of them, in RTL only (no gate-level run, no proof of the
crossing); the ECO's router keeps only a layer's own spacing to the held clock wires, so the
ECO route widens their copies by the trunk rule's extra spacing while it runs and counts apart
the violations that the widened copies raise against supply wiring (runs/eco_05_trunk_rule.rst),
and the trunk spacing check (`make eco-trunk-spacing`) fails an ECO whose rerouted nets come
closer than 0.6 um; the stray-word test places its words only while one channel is selected
alone, one of its 24 cases also passes on the faulty arbiter, and no test shows that a watermark
of 0 holds a channel off (runs/verif_08_ingress_faults.rst).

Weaknesses of the derivative: at 50 channels the final netlist's equivalence job cannot run
(the equivalence tool pairs registers only without the x setting that 50 channels need), so the
50-channel final netlist rests on the sign-off's `equiv` and `rtl` checks, as in release 1.2;
on the layout of the ingress mend the power goal at 78.125 MHz is met by 1.50 mW and the clock
insertion by 0.036 ns (record run signoff_13); the fourth repair round mends
a net that the third routed round the crowded logic north of `u_tag`, and a later change there
may need another; at 64 channels `test=credit` leaves channel 63, which every frame sets again,
out of its check of held credit, and at 50 channels the reset runs never find the walk's last
channel (49) open, so a walk that stops one channel early passes the 50-channel bench
(runs/verif_05_bench_64.rst); the branch of `stat_rx` for a bad frame while hunting
(rtl/stat_rx.sv:181) is not covered at 64 channels; the proof `tag_limit` takes about 21
minutes at 64 channels (runs/verif_06_checks_64.rst).

## RTL freeze

The RTL was frozen at commit 2a5df72. The outline was fixed at the freeze from the routed
areas: 3.04 mm2 of standard cells, taps and macros over a core of 6.62 mm2. One change has
been made after the freeze, for release 1.1: clock gates on every SRAM port (with a
deselected edge after each access, finding DR-27) and on the credit table and read capture
registers. Its reason is the power report of release 1.0, which gave 149.9 mW against the
goal of 125 mW, 37.6 mW of it at the clock pins of SRAM ports that were not selected. The
change touches no port of the block, and the review table lists its findings as DR-27 to
DR-34.

A second change after the freeze, for release 1.2, closes the layout at 10 ns. Its reason is
the 10 ns timing of release 1.1's layout: WNS -1.349 ns with 1,472 endpoints failing, 780 of
them from the synchronized core reset, one net of thousands of loads, 508 from the FIFO
manager's one-cycle channel lookup and 140 in the scheduler (runs/timing_01_speed_grade.rst).
The core reset now reaches each core unit through a register stage of its own (18 flops), so
the core reset takes effect 3 to 4 core cycles after its pin where it took 2 to 3; the ingress
FIFO's read register also holds its channel one-hot; the scheduler holds the offered, active
and row event channels one-hot and selects their per-channel values by AND-OR; and each
reset's test-mode bypass is a kit multiplexer, since synthesis had built one with a consensus
term that kept the asynchronous pin in the functional cone. No port of the block changes and
no cycle moves at any port in operation. The review table lists the findings as DR-35 to
DR-42.

A third change after the freeze, also for release 1.2, fixes DR-42: the register file's read
buffer `acc_rdata` has no reset, so a ring read whose acknowledge the node takes across a core
reset returns the value read before the reset, and the buffer stays stable from the
acknowledge until the next request as the crossing requires (runs/verif_03_ring_read_reset.rst).
The testbench was changed after the freeze as well, for DR-40: it maps each status slot through
the calendar entry in force when the slot is on the pins, leaves a slot whose entry was written
during the slot open between the two channels, and gained a phase that loads one channel of a
credit gate group alone and a check that a cut fresh burst starts again at once
(runs/verif_04_calendar_model.rst). The ECO route now holds every clock tree net as it is in the
base (runs/eco_04_clock_wires.rst). After release 1.2, the bench's `test=latency` goes on
writing DATA_MAX_T values until its stimulus goal is met, which changes no run at seed 1
(runs/verif_04_calendar_model.rst).

After release 1.2, for the 64-channel derivative die, the top module takes its default
channel count from the define `AGG_CHANNELS`, 50 when it is not defined, because the sign-off
bench may not override a parameter and the derivative's design description must set 64. The
50-channel netlists and layouts are byte for byte those of release 1.2. The bench follows the
same define, compares channel numbers in seven bits where six read 64 as 0, reaches the states
that used unbuilt channel numbers at 50 another way at 64, prints the channels whose credit the
model left unchecked (`FIGURE credit_wild_channels`, 0 in every sign-off run), and at 64
channels opens channel 63 before each ingress reset and selects it first after it (review
D64-1, runs/verif_05_bench_64.rst). The own checks and proofs take the die's channel count
(runs/verif_06_checks_64.rst). The layout scripts are shared, and the two dies differ in their
settings only (`flow/die_50.tcl`, `flow/die_64.tcl`, runs/place_07_derivative_outline.rst).
The derivative's first whole run failed the clock pin slew at tt (178 ps behind `clkbuf_8` gate
leaves, review D64-5) and one slew pin at ss (a repair net routed round the crowded logic north
of `u_tag`, D64-6), so its gate leaves wider than 150 um keep `clkbuf_16` and it takes a fourth
repair round with a 20 % slew margin; the choice of leaf cell by spread is a shared script
change that leaves the 50-channel die's layout as it was, since its leaves are all `clkbuf_16`.
The final netlist's equivalence job now pairs registers and takes the tree's clock gate copies
(D64-7), which proves the derivative's final netlist. The proof `tag_pointer_reset` takes the
channel of each die's drawn mutant. `make signoff` builds the two dies side by side and runs
their own checks side by side, then the 64-channel sign-off runs first.

A fourth change after the freeze, for release 1.3, mends two ingress faults that the RTL of
releases 1.2 and 1.3 had on both dies (review rows DR-43 and DR-44, runs/verif_08_ingress_faults.rst).
The arbiter took a word that was on the pins one cycle before a selection as the first word of
that selection's segment, since it counted a selection decided in the word's own cycle; it now
counts only the selections outstanding at the pins in that cycle, so the word is discarded and
counted in `CNT_PROTO`. A channel with a watermark of 1 to 3 words stopped for good after a
packet that opened inside a segment; the room flag is now also set below a fill of 4 words for
every watermark but 0, as the interface specification states. No port changes, and the
bench gains the runs `test=stray_select` and `test=low_watermark` with a bad case for each. The
50-channel netlist and layout are no longer those of release 1.2: its layout takes an ingress
fence of 1100 um and holds back 15 % of the routing capacity, for the mouth of the middle write
channel (runs/place_08_ingress_mouth.rst), and the ECO route keeps its rerouted nets at the
clock trunk rule's spacing (runs/eco_05_trunk_rule.rst). The 50-channel die also bounds the
setup repair on the global routes at 46.40 % of the core and ends its repair after routing with
a round that only resizes, and the 64-channel die counts its delay pads at 0.16 ns
(runs/place_09_area_and_skew.rst); the 64-channel netlist is unchanged. No earlier ECO script or
patch is superseded, since the ECO revision's pin move is made by the same scripts on each new
base.

## Releases

The table gives each release and its figures. Each stays buildable from its commit.

| Item | Release 1.0 | Release 1.1 | Release 1.2, 78.125 MHz | Release 1.2, 100 MHz |
|---|---|---|---|---|
| Commit | 339e203 | cd2cbb3 | 0d59f6e | 0d59f6e |
| Base revision | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars |
| ECO revision | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars |
| Power on the workload, tt | 149.9 mW | 115.4 mW | 117.9 mW | 125.7 mW |
| Setup, func, ss / hold, ff | +1.045 ns / +0.046 ns | +1.451 ns / +0.079 ns | +2.647 ns / +0.082 ns | +0.722 ns / +0.082 ns |
| Core clock insertion and skew, ss | 3.221 ns, 0.576 ns | 3.205 ns, 0.480 ns | 3.184 ns, 0.532 ns | 3.184 ns, 0.532 ns |
| Logic cells, flops, clock gates | 35,925, 7,117, 20 | 36,131, 7,135, 55 | 37,250, 7,397, 55 | same netlist |
| Routed utilization | 46.18 % | 45.91 % | 46.34 % | same layout |
| ECO output setup at 6.7 ns | +3.518 ns | +3.516 ns | +3.189 ns | +0.389 ns |
| Run record | runs/signoff_05_release.rst | runs/signoff_07_release.rst | runs/signoff_09_release.rst | runs/signoff_09_release.rst |

| Item | Release 1.3, 50 ch, 78.125 MHz | 50 ch, 100 MHz | 64 ch, 78.125 MHz | 64 ch, 100 MHz |
|---|---|---|---|---|
| Commit | 458b4b0 | 458b4b0 | 458b4b0 | 458b4b0 |
| Base revision | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars |
| ECO revision | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | no ECO revision | no ECO revision |
| Power on the workload, tt | 120.5 mW | 128.8 mW | 123.5 mW | 132.8 mW |
| Setup, func, ss / hold, ff | +1.734 ns / +0.100 ns | +0.338 ns / +0.100 ns | +2.817 ns / +0.058 ns | +0.686 ns / +0.058 ns |
| Core clock insertion and skew, ss | 3.265 ns, 0.610 ns | same tree | 3.464 ns, 0.625 ns | same tree |
| Logic cells, flops, clock gates | 37,969, 7,397, 55 | same netlist | 45,239, 8,643, 58 | same netlist |
| Routed utilization | 46.43 % | same layout | 46.44 % | same layout |
| ECO output setup at 6.7 ns | +3.352 ns | +0.552 ns | no ECO revision | no ECO revision |
| Run record | runs/signoff_14_release.rst | runs/signoff_14_release.rst | runs/signoff_14_release.rst | runs/signoff_14_release.rst |

Release 1.3's record run is signoff_13 (commit 36bf3bc); its release run of commit 458b4b0
gave the same figures. Releases 1.0 and 1.1 are rebuilt by `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout, in about 75 and 92 minutes on 8 threads. Release 1.2's commit runs the
four configurations, two at a time (104 minutes for the whole run signoff_09, 97 for the
release run of release 1.2). From commit 5ba0ec4 on the same target builds both dies and runs
the six configurations, two at a time: in the record run signoff_11 the build and own checks
took about 17 minutes and each 64-channel run about an hour, and in signoff_13 the build took
about 35 minutes and the own checks about 33, the 64-channel runs 84 and 87 minutes and the
50-channel base runs 78 minutes each. From commit 15c2674 the six runs go in two lanes of three,
one run after another in each, so that the two 64-channel runs never run side by side. In
the release run of commit 458b4b0 the build and own checks took 74 minutes, lane a 252 and lane
b 219 (runs/signoff_14_release.rst). The hand-off views
land in `build/handoff/` (base) and `build/eco/handoff/` (ECO): GDS, LEF, Liberty per corner,
netlist, SPEF per corner, SDC per mode at 100 MHz and the func SDC of the 78.125 MHz grade.
The sign-off reports land in `build/signoff/NAME/` for each configuration. The integration
notes are in doc/integration.rst.

## Using the repository

The sign-off command `signoff` (installed on the machine) is a tool that the project needs;
only its verdict SIGNOFF PASS counts as signed off. The tools behind synthesis, layout,
simulation and equivalence checking, with their versions and the step each one runs, are
described in [tools/README.rst](tools/README.rst).

The sign-off configurations are `signoff/ajman_agg.toml` and `signoff/ajman_agg_eco.toml`
(78.125 MHz) and `signoff/ajman_agg_100.toml` and `signoff/ajman_agg_100_eco.toml` (100 MHz)
for the 50-channel die, and `signoff/ajman_agg_64.toml` (78.125 MHz) and
`signoff/ajman_agg_64_100.toml` (100 MHz) for the 64-channel die. All but the first read a
design description that `make grades` writes from design.json with the core period of the
grade and, for the derivative, the define `AGG_CHANNELS=64`. Every make target builds the
50-channel die into `build/` by default and the derivative into `build/die64/` with `DIE=64`
(`make DIE=64 final gds views`).

The test command, which CI runs on every landing:

    signoff run signoff/ajman_agg.toml --only lock,design,bench,coverage,mutants

CI also runs, at 50 channels, the bench at 10 ns and its failing cases, the flow through
placement with its checks, the equivalence of the placed netlist, the early sign-off on the
placed layout, and the room flag, clock gate, test mode, ring reset and own-check cases; at 64
channels it runs the lock check of the derivative's limits (within the lock group above) and
the bench at 12.8 ns. The derivative's layout, its own checks, its bench at 10 ns, coverage,
mutants and its bench case run in `make signoff`, outside CI, because CI already takes about
25 minutes against its aim of 20.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at ss_100C_1v60 into `build/synth/` |
| `make place` | floorplan, macros, pins, grid, taps, scan, placement into `build/pnr/` |
| `make ci-flow` | the flow through placement with its checks, as CI runs it |
| `make equiv-flow` | equivalence of the placed netlist with the RTL |
| `make own-checks` | scan flush, four-state reset and clock-tree checks |
| `make gates gates-cases` | unit tests of the clock gates of the SRAM ports and the credit table, and their failing cases |
| `make room-hold room-hold-cases` | the room flag's age at every arbiter selection at both grades, and its failing case |
| `make test-mode test-mode-cases` | the core reset from its pin in test mode, and its failing case |
| `make ring-reset ring-reset-cases` | a ring read across a core reset at both grades, and its failing case |
| `make bench-cases` | the bench's failing cases, each a patched copy of the RTL |
| `make grades` | the design descriptions of the 100 MHz grade and of the derivative at both grades, into `build/grades/` |
| `make formal formal-cases` | SBY proofs of mutant survivors and channel numbers (outside CI) |
| `make model` | the two protocol models (outside CI; needs the rumur package) |
| `make views` | hand-off views of the base revision into `build/handoff/` |
| `make eco eco-gds eco-views` | the ECO revision from the routed base, into `build/eco/` and `build/eco/handoff/` |
| `make eco-checks` | clock-tree, disturbance and trunk spacing checks of the ECO, and the base's own checks on it |
| `make DIE=64 TARGET` | any target above for the 64-channel die, into `build/die64/` |
| `make DIE=64 equiv-final equiv-final-case` | equivalence of the derivative's final netlist, register by register, and its failing case |
| `make signoff` | both dies and the ECO revision from a clean checkout, every own check, the sign-off command on the six configurations |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reference model, scan and reset benches |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages (OpenROAD Tcl) and their settings |
| `eco/` | the ECO revision's layout scripts, constraints and make targets |
| `tools/` | synthesis script and tool commands |
| `scripts/` | the project's own checks |
| `model/` | Murphi models |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that show each own check failing |

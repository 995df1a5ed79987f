# Ajman-AGG

Ajman-AGG is the channel aggregator of a channelized OC-48 line card chip, between the
SONET mapper and the SPI-4.2 interface of the network processor. It polls up to 64 channel
addresses on a 32-bit UTOPIA/POS-PHY Level 3 receive bus at 77.76 MHz, keeps one 256-byte
FIFO per channel in eight 512x32 SRAMs, and sends SPI-4.2 bursts of four 16-bit words per
78.125 MHz core cycle under the credit that the status channel grants. Watermarks, MaxBurst
values and the status calendar load over an 8-bit register ring at 20 MHz. The block is one
flat level, `ajman_agg`, in sky130hd, built with `CHANNELS` = 50.

![routed layout of the base revision](runs/signoff_07_layout.png)

Two revisions are delivered. The base revision has the SPI-4.2 pins on the north part of the
east edge. The ECO revision, made by script on the routed base database, moves them to the
north edge and meets output and input budgets of 6.7 ns and 6.4 ns; everything else is frozen.

**Release 1.1 is commit cd2cbb3.** `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of it rebuilt both revisions to GDS and gave `SIGNOFF PASS` for `ajman_agg` and
`SIGNOFF PASS` for `ajman_agg_eco` under the release bars, and every own check passed
(runs/signoff_07_release.rst). Later commits change only documents, run records and
pictures. Release 1.1 cuts the workload power from 149.9 mW to
115.4 mW, under the goal of 125 mW, by clock gates on the SRAM ports and two register
groups (runs/power_01_clock_gates.rst). Function, outline, pins and every other target are
those of release 1.0. Both revisions are signed off.

## Targets and results

The figures come from the release run signoff_07 (runs/signoff_07_release.rst), which
`make signoff SIGNOFF_FLAGS=--release` made from a clean checkout of commit cd2cbb3. Its
layouts match those of the whole run signoff_06 (commit 4d03038) figure for figure.

| Target | Specification | Measured, base revision | Run |
|---|---|---|---|
| Ingress acceptance, sustained workload | 100 % | 100.000 % | signoff_07, bench `test=workload` |
| Status to first burst, worst over all runs | at most 12 core cycles | 10 | signoff_07, bench |
| Cells at the first synthesis (`CHANNELS` = 50) | about 36,000 (size check at most 72,000) | 36,131 logic cells, 7,135 flops, 55 clock gates | signoff_07, `size` |
| Line and branch coverage | 90 % | 100 % and 99.47 % | signoff_07, `coverage` |
| Mutants caught | 85 % and 70 % | 27 of 30 (90 %), 17 of 20 (85 %) | signoff_07, `mutants` |
| Power on the workload, tt | at most 125 mW | 115.4 mW (149.9 mW at release 1.0) | signoff_07, `power` |
| Setup, func, ss_100C_1v60, 0.4 ns uncertainty, 5 % OCV | WNS >= 0 | +1.451 ns | signoff_07 |
| Hold, func and shift, every corner | >= 0 | +0.079 ns (ff), +0.158 ns (tt), +0.374 ns (ss) | signoff_07 |
| Slew, capacitance, fanout | no pin over | none over | signoff_07, `electrical` |
| Core clock insertion, ss | at most 3.5 ns (3.25 ns built to) | 3.205 ns (1.793 tt, 1.210 ff) | signoff_07, own clock-tree check |
| Core clock skew, registers and SRAM pins behind their gates, ss | at most 0.7 ns | 0.480 ns (0.307 tt, 0.221 ff) | signoff_07, own clock-tree check |
| Port registers from their clock's mean arrival | within 0.4 ns | 0.221 ns at most (ing_clk, ss) | signoff_07, own clock-tree check |
| Clock pin slew at tt | at most 150 ps | 125 ps | signoff_07, `clocks` |
| Static IR drop, SRAMs at 8 mW | at most 3 % per rail | 0.33 % VPWR, 0.32 % VGND | signoff_07, `ir` |
| Router violations, DRC, antennas, LVS | none | none | signoff_07 |
| Equivalence, crossings, gate simulation | pass | pass; synthesized netlist also proved equal to the RTL | signoff_07, `make equiv-synth` |
| Utilization, outline | 46 %, aspect at most 1.5, die at most 6.75 mm2 | 45.91 %, core 2830 x 2342 um (1.21), die 6.738 mm2 | signoff_07, floorplan check |
| Signals on met1 to met4, power on met4 and met5 | as stated | as stated | floorplan check |
| Scan chains | at most 1,000 flops (900 planned) | 12 chains, at most 647 flops | signoff_07, scan flush |

The ECO revision keeps every figure above that its frozen items fix (clock tree, grid,
outline, SRAMs, other pins), and adds the following.

| Target | Specification | Measured, ECO revision | Run |
|---|---|---|---|
| SPI-4.2 output budget 6.7 ns, setup at ss | WNS >= 0 | +3.516 ns (`spi_tctl[3]`) | signoff_07, ECO `slack` |
| SPI-4.2 input budget 6.4 ns, ss | WNS >= 0 | met, within the design WNS of +1.450 ns | signoff_07, ECO `slack` |
| Power on the workload, tt | at most 125 mW | 115.4 mW | signoff_07, ECO `power` |
| Standard cells added, moved or resized | at most 1,500, no flop added | 96 (2 added, 79 moved, 25 resized), no flop | signoff_07, disturbance check |
| Clock tree unchanged | every instance, master and place | unchanged, wires too (973 core_clk tree nets) | signoff_07, clock frozen check |
| Frozen clock tree, logic, outline, pins, met5 | unchanged | unchanged | signoff_07, ECO `frozen` |
| Equivalence with the frozen RTL | proved | ECO netlist = synthesized netlist = RTL | signoff_07, ECO `equiv` and `make equiv-synth` |
| SPI-4.2 pins | north edge, bits ascending west to east | spi_tstat, spi_tctl, spi_tdat from x 2547.71 to 2833.37 um | floorplan check with north pins |

## Status

Signed off: both revisions give SIGNOFF PASS under the release bars from a clean checkout,
and every own check passes.

Closed: the specification, interface, integration notes and review table (DR-1 to DR-34);
the two protocol models (`make model`); the full-size RTL with `CHANNELS` = 50; the
self-checking testbench; the constraints by mode, with each scan port timed against the
clock of its own chain; synthesis, floorplan at the 46 % outline, scan, placement, the clock
tree built by level to its insertion budget, routing with repair on the extraction,
GDS merge and the hand-off views of both revisions; the ECO revision and its clock-tree and
disturbance checks; the project's own scan flush, four-state reset, clock-tree, floorplan
and view checks, each seen failing on a bad input in `tests/cases/`; the clock gates of
release 1.1 with their unit tests (`make gates`); the room flag's age at every arbiter
selection, asserted over clock offsets and phases in a test beside the locked bench
(`make room-hold`).

Open: nothing in `signoff/pending`. Mutant survivors 5, 19, 95 and 99 are proved
unobservable by SBY proofs in `tests/formal/` (`make formal`, outside CI). Survivor 109 (the
offer hold after a payload control token) rests on an argument: an induction with about 25
supporting invariants closed with 4 tags a channel but gave no answer with the real 15
(runs/verif_02_survivors_power.rst). Survivor 9 (the credit table's load term of one
channel inverted) is new with the gates and can be reached: only a commit that touches one
channel of a group of four and none of the other three shows it, and the locked bench has
none. The unit test of the credit table catches it (`make gates-cases`), outside the
sign-off's count. The mutant check passes with both, so no open row can list them.

Known weaknesses: packets of 1 to 4 bytes alone are accepted at about 50 % (the
specification's throughput section derives it); per-channel reads by a channel number of
50 to 63 would read x in the RTL, so the equivalence jobs take an x of the RTL as any value
(runs/equiv_01_channels50.rst), while the SBY proof `channel_index` shows that no such
number indexes a per-channel array and every bench run asserts it at the pins; the RTL
comparison of the sign-off rests 2 of 22,014 compare points on random cycles; the SRAMs
have a typical view only, so every figure that rests on them, the power among them, is an
estimate; the held select inside a stopped SRAM port (DR-27) was read from the kit's macro
netlist and no simulation of the macro's circuit was run; `test_mode` holds every clock gate
open in capture, so stuck-at faults on the gate enables cannot be tested (DR-33).

## RTL freeze

The RTL was frozen at commit 2a5df72. The outline was fixed at the freeze from the routed
areas: 3.04 mm2 of standard cells, taps and macros over a core of 6.62 mm2. One change has
been made after the freeze, for release 1.1: clock gates on every SRAM port (with a
deselected edge after each access, finding DR-27) and on the credit table and read capture
registers. Its reason is the power report of release 1.0, which gave 149.9 mW against the
goal of 125 mW, 37.6 mW of it at the clock pins of SRAM ports that were not selected. The
change touches no port of the block, and the review table lists its findings as DR-27 to
DR-34.

## Releases

The table gives each release and its figures. Each stays buildable from its commit.

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Commit | 339e203 | cd2cbb3 |
| Base revision | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars |
| ECO revision | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars |
| Power on the workload, tt | 149.9 mW | 115.4 mW |
| Setup, func, ss / hold, ff | +1.045 ns / +0.046 ns | +1.451 ns / +0.079 ns |
| Core clock insertion and skew, ss | 3.221 ns, 0.576 ns | 3.205 ns, 0.480 ns |
| Logic cells, flops, clock gates | 35,925, 7,117, 20 | 36,131, 7,135, 55 |
| Routed utilization | 46.18 % | 45.91 % |
| ECO output setup at 6.7 ns | +3.518 ns | +3.516 ns |
| Run record | runs/signoff_05_release.rst | runs/signoff_07_release.rst |

Both are rebuilt by `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, in about
75 minutes (release 1.0) and 92 minutes (release 1.1) on 8 threads. The hand-off views land in `build/handoff/` (base) and
`build/eco/handoff/` (ECO): GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC
per mode. The sign-off reports land in `build/signoff/ajman_agg/` and
`build/signoff/ajman_agg_eco/`. The integration notes are in doc/integration.rst.

## Using the repository

The sign-off command `signoff` (installed on the machine) is a tool that the project needs;
only its verdict SIGNOFF PASS counts as signed off. The tools behind synthesis, layout,
simulation and equivalence checking, with their versions and the step each one runs, are
described in [tools/README.rst](tools/README.rst).

The test command, which CI runs on every landing together with the flow through placement:

    signoff run signoff/ajman_agg.toml --only lock,design,bench,coverage,mutants

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at ss_100C_1v60 into `build/synth/` |
| `make place` | floorplan, macros, pins, grid, taps, scan, placement into `build/pnr/` |
| `make ci-flow` | the flow through placement with its checks, as CI runs it |
| `make equiv-flow` | equivalence of the placed netlist with the RTL |
| `make own-checks` | scan flush, four-state reset and clock-tree checks |
| `make gates gates-cases` | unit tests of the clock gates of the SRAM ports and the credit table, and their failing cases |
| `make room-hold room-hold-cases` | the room flag's age at every arbiter selection, and its failing case |
| `make formal formal-cases` | SBY proofs of mutant survivors and channel numbers (outside CI) |
| `make model` | the two protocol models (outside CI; needs the rumur package) |
| `make views` | hand-off views of the base revision into `build/handoff/` |
| `make eco eco-gds eco-views` | the ECO revision from the routed base, into `build/eco/` and `build/eco/handoff/` |
| `make eco-checks` | clock-tree and disturbance checks of the ECO, and the base's own checks on it |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, every own check |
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

# Ajman-AGG

Ajman-AGG is the channel aggregator of a channelized OC-48 line card chip, between the
SONET mapper and the SPI-4.2 interface of the network processor. It polls up to 64 channel
addresses on a 32-bit UTOPIA/POS-PHY Level 3 receive bus at 77.76 MHz, keeps one 256-byte
FIFO per channel in eight 512x32 SRAMs, and sends SPI-4.2 bursts of four 16-bit words per
78.125 MHz core cycle under the credit that the status channel grants. Watermarks, MaxBurst
values and the status calendar load over an 8-bit register ring at 20 MHz. The block is one
flat level, `ajman_agg`, in sky130hd, built with `CHANNELS` = 50.

![routed layout of the base revision](runs/signoff_04_layout.png)

Two revisions are delivered. The base revision has the SPI-4.2 pins on the north part of the
east edge. The ECO revision, made by script on the routed base database, moves them to the
north edge and meets output and input budgets of 6.7 ns and 6.4 ns; everything else is frozen.

**Release 1.0 is commit 339e203.** `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of it rebuilt both revisions to GDS and gave `SIGNOFF PASS` for `ajman_agg` and
`SIGNOFF PASS` for `ajman_agg_eco` under the release bars, and every own check passed
(runs/signoff_05_release.rst). Later commits change only documents, run records, the scan
flush's bad-input case and the Makefile's defaults of the kit paths. Both revisions are signed off.

## Targets and results

The figures come from the release run signoff_05 (runs/signoff_05_release.rst), which
`make signoff SIGNOFF_FLAGS=--release` made from a clean checkout of commit 339e203. Its
layouts match those of the whole run signoff_04 (commit 0fd1b3e) figure for figure.

| Target | Specification | Measured, base revision | Run |
|---|---|---|---|
| Ingress acceptance, sustained workload | 100 % | 100.000 % | signoff_05, bench `test=workload` |
| Status to first burst, worst over all runs | at most 12 core cycles | 10 | signoff_05, bench |
| Cells at the first synthesis (`CHANNELS` = 50) | about 36,000 (size check at most 72,000) | 35,925 logic cells, 7,117 flops | signoff_05, `size` |
| Line and branch coverage | 90 % | 100 % and 99.47 % | signoff_05, `coverage` |
| Mutants caught | 85 % and 70 % | 28 of 30 (93.3 %), 17 of 20 (85 %) | signoff_05, `mutants` |
| Setup, func, ss_100C_1v60, 0.4 ns uncertainty, 5 % OCV | WNS >= 0 | +1.045 ns | signoff_05 |
| Hold, func and shift, every corner | >= 0 | +0.046 ns (ff), +0.136 ns (tt), +0.393 ns (ss) | signoff_05 |
| Slew, capacitance, fanout | no pin over | none over | signoff_05, `electrical` |
| Core clock insertion, ss | at most 3.5 ns | 3.221 ns (1.801 tt, 1.221 ff) | signoff_05, own clock-tree check |
| Core clock skew, registers and SRAM pins, ss | at most 0.7 ns | 0.576 ns (0.324 tt, 0.220 ff) | signoff_05, own clock-tree check |
| Port registers from their clock's mean arrival | within 0.4 ns | 0.160 ns at most (ing_clk, ss) | signoff_05, own clock-tree check |
| Clock pin slew at tt | at most 150 ps | 121 ps | signoff_05, `clocks` |
| Static IR drop, SRAMs at 8 mW | at most 3 % per rail | 0.42 % VPWR, 0.41 % VGND | signoff_05, `ir` |
| Power on the workload, tt | (recorded) | 149.9 mW | signoff_05, `power` |
| Router violations, DRC, antennas, LVS | none | none | signoff_05 |
| Equivalence, crossings, gate simulation | pass | pass; synthesized netlist also proved equal to the RTL | signoff_05, `make equiv-synth` |
| Utilization, outline | 46 %, aspect at most 1.5, die at most 6.75 mm2 | 46.18 %, core 2830 x 2342 um (1.21), die 6.738 mm2 | signoff_05, floorplan check |
| Signals on met1 to met4, power on met4 and met5 | as stated | as stated | floorplan check |
| Scan chains | at most 1,000 flops (900 planned) | 12 chains, at most 645 flops | signoff_05, scan flush |

The ECO revision keeps every figure above that its frozen items fix (clock tree, grid,
outline, SRAMs, other pins), and adds the following.

| Target | Specification | Measured, ECO revision | Run |
|---|---|---|---|
| SPI-4.2 output budget 6.7 ns, setup at ss | WNS >= 0 | +3.518 ns (`spi_tdat[19]`) | signoff_05, ECO `slack` |
| SPI-4.2 input budget 6.4 ns, ss | WNS >= 0 | met, within the design WNS of +1.045 ns | signoff_05, ECO `slack` |
| Standard cells added, moved or resized | at most 1,500, no flop added | 107 (9 added, 72 moved, 30 resized), no flop | signoff_05, disturbance check |
| Clock tree unchanged | every instance, master and place | unchanged, wires too (591 core_clk tree nets) | signoff_05, clock frozen check |
| Frozen clock tree, logic, outline, pins, met5 | unchanged | unchanged | signoff_05, ECO `frozen` |
| Equivalence with the frozen RTL | proved | ECO netlist = synthesized netlist = RTL | signoff_05, ECO `equiv` and `make equiv-synth` |
| SPI-4.2 pins | north edge, bits ascending west to east | spi_tstat, spi_tctl, spi_tdat from x 2547.71 to 2833.37 um | floorplan check with north pins |

## Status

Signed off: both revisions give SIGNOFF PASS under the release bars from a clean checkout,
and every own check passes.

Closed: the specification, interface, integration notes and review table (DR-1 to DR-26);
the two protocol models (`make model`); the full-size RTL with `CHANNELS` = 50; the
self-checking testbench; the constraints by mode, with each scan port timed against the
clock of its own chain; synthesis, floorplan at the 46 % outline, scan, placement, the clock
tree built by level to its insertion budget, routing with repair on the extraction,
GDS merge and the hand-off views of both revisions; the ECO revision and its clock-tree and
disturbance checks; the project's own scan flush, four-state reset, clock-tree, floorplan
and view checks, each seen failing on a bad input in `tests/cases/`.

Open: nothing in `signoff/pending`. Mutant survivors 5, 19 and 96 are proved unreachable by
SBY proofs in `tests/formal/` (`make formal`), and survivors 100 and 110 rest on an argument
without a proof (runs/verif_01_survivors_channels.rst).

Known weaknesses: packets of 1 to 4 bytes alone are accepted at about 50 % (the
specification's throughput section derives it); per-channel reads by a channel number of
50 to 63 would read x in the RTL, so the equivalence jobs take an x of the RTL as any value
(runs/equiv_01_channels50.rst), while the SBY proof `channel_index` shows that no such
number indexes a per-channel array and every bench run asserts it at the pins; the RTL comparison of the sign-off rests 2 of 21,942 compare
points on random cycles; the SRAMs have a typical view only, so every figure that rests on
them is an estimate.

## RTL freeze

The RTL is frozen at commit 2a5df72. After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and none has been made. The outline was fixed at
the freeze from the routed areas: 3.04 mm2 of standard cells, taps and macros over a core of
6.62 mm2.

## Release 1.0

| Item | Value |
|---|---|
| Commit | 339e203 |
| Base revision | SIGNOFF PASS, release bars |
| ECO revision | SIGNOFF PASS, release bars |
| Rebuild | `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, about 75 minutes on 8 threads |
| Views | `build/handoff/` (base) and `build/eco/handoff/` (ECO): GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| Sign-off reports | `build/signoff/ajman_agg/` and `build/signoff/ajman_agg_eco/` |
| Integration | doc/integration.rst |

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

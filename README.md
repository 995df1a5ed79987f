# Ajman-AGG

Ajman-AGG is the channel aggregator of a channelized OC-48 line card chip, between the
SONET mapper and the SPI-4.2 interface of the network processor. It polls up to 64 channel
addresses on a 32-bit UTOPIA/POS-PHY Level 3 receive bus at 77.76 MHz, keeps one 256-byte
FIFO per channel in eight 512x32 SRAMs, and sends SPI-4.2 bursts of four 16-bit words per
78.125 MHz core cycle under the credit that the status channel grants. Watermarks, MaxBurst
values and the status calendar load over an 8-bit register ring at 20 MHz. The block is one
flat level, `ajman_agg`, in sky130hd, built with `CHANNELS` = 50.

![routed layout](runs/signoff_03_layout.png)

The block is not signed off. The base revision has been carried to a routed layout, a GDS
and the hand-off views, and the whole sign-off run from a clean checkout ended SIGNOFF FAIL
with 22 checks passed; the misses
are listed under Status and in `signoff/pending`. The ECO revision has not been started.

## Targets and results

Figures come from the runs named in the last column. The layout figures come from the whole
sign-off run of runs/signoff_03_committed_flow.rst, which `make signoff` made from a clean
checkout of commit 41dbf09; the function figures are that run's too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress acceptance, sustained workload | 100 % | 100.000 % | bench `test=workload` |
| Status to first burst, worst over all runs | at most 12 core cycles | 10 | bench, all 12 runs |
| Cells at the first synthesis (`CHANNELS` = 50) | about 36,000 | 35,939 (7,117 flops) | `make synth` |
| Line and branch coverage | 90 % | 100 % and 99.5 % | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | sign-off `mutants` |
| Setup, func, ss_100C_1v60, 0.4 ns uncertainty, 5 % OCV | WNS >= 0 | +1.311 ns | signoff_03 |
| Hold, func, ss and ff | >= 0 | +0.325 ns ss, +0.083 ns ff | signoff_03 |
| Hold, shift, ss | >= 0 | **-0.943 ns**, scan_in[5]; **-0.253 ns** at scan_out[10] | signoff_03 |
| Slew, func, ss (limit 0.75 ns) | no pin over | **546 pins**, worst 1.653 ns | signoff_03 |
| Clock pin slew at tt | at most 150 ps | 126 ps | signoff_03 |
| Core clock insertion at ss | at most 3.5 ns | **3.844 ns** | own clock-tree check |
| Core clock skew, registers and SRAM pins | at most 0.7 ns | **0.732 ns** at ss | own clock-tree check |
| Port registers from mean clock arrival | within 0.4 ns | 0.177 ns at ss | own clock-tree check |
| Static IR drop, SRAMs at 8 mW | at most 3 % per rail | 0.42 % | signoff_03 |
| Power on the workload | (recorded) | 147.7 mW | signoff_03 |
| Router markers, DRC | none | **12 markers; m4.2 x1, npc.2 x4** | signoff_03 |
| Antenna | none | **1 net** | signoff_03 |
| LVS, equivalence, crossings, gate simulation | pass | pass | signoff_03 |
| Utilization, outline | 46 %, aspect at most 1.5 | 44.25 %, core 2.88 x 2.385 mm (1.21) | signoff_03 |
| Signals on met1 to met4, power on met4 and met5 | as stated | as stated | floorplan check |
| Scan chains | at most 1,000 flops (900 planned) | 12 chains, at most 645 flops | scan flush passes on the routed netlist |

## Status

Closed: the specification and interface documents, the review table, the two protocol models
(`make model`), the full-size RTL with `CHANNELS` = 50, the self-checking testbench (twelve
runs, both goals met), coverage and mutants, the constraints by mode, synthesis, the
floorplan, scan, placement, clock tree, routing, GDS merge and hand-off views, and the
project's own scan flush, four-state reset and clock-tree checks, each seen failing on a bad
input in `tests/cases/`.

Open, each in `signoff/pending` with its figure:

- hold in shift mode from `scan_in[5]` and at `scan_out[10]`, and 546 slew pins at ss;
- core clock insertion (3.844 ns) and skew (0.732 ns) over their limits at ss (a four-branch
  feed of the gate copies reached 3.563 ns on estimates in a trial, not yet in the flow);
- router spacing markers and m4.2 at the top edge of the first SRAM row, where met4 straps
  end on a met5 ground strap 0.28 um above the pins, and four npc.2 markers;
- one antenna net at an SRAM address pin;
- utilization is 44.18 % against 46 %: the outline for 46 % follows from the areas below
  and has not yet been applied to the floorplan;
- the ECO revision (north pins, 6.7 ns and 6.4 ns budgets) is not started.

Known weaknesses: packets of 1 to 4 bytes alone are accepted at about 50 % (the
specification's throughput section derives it); per-channel reads by a channel number of
50 to 63 read x in the RTL, so the equivalence jobs take an x of the RTL as any value
(runs/equiv_01_channels50.rst); the limits file sets `cells = 72000`, twice the planned
size, so the size check would pass a block far larger than planned.

## RTL freeze

The RTL is frozen at commit 2a5df72. None of the open items calls for an RTL change, and
after the freeze an RTL change needs a reason from a report, a review finding or a failing
test. The routed layout of signoff_03 measures 0.491 mm2 of standard cells, 0.070 mm2 of
taps and 2.480 mm2 of macros, 3.040 mm2 in all, so 46 % utilization needs a core of
6.61 mm2, for example 2.83 mm by 2.34 mm at the present aspect of 1.21. The repairs still
open (hold and slew buffers) will add to the cell area, so the outline is set from the next
whole run.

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
| `make signoff` | every stage from a clean checkout, then the whole sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reference model, scan and reset benches |
| `doc/` | specification, interface, review table, protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages (OpenROAD Tcl) and their settings |
| `tools/` | synthesis script and tool commands |
| `scripts/` | the project's own checks |
| `model/` | Murphi models |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that show each own check failing |

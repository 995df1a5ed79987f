Layout runs
===========

1. Run table
------------

Each run below starts from the synthesized netlist at full size (64
channels, 43,366 cells before layout, and 43,248 for the newer RTL of
place_05, and 35,939 at 50 channels from cts_01 on) and ends at the stage
named. Slack is
taken at ss_100C_1v60 with ideal clocks, 0.4 ns setup uncertainty, 5% OCV
and 10% on the SRAMs, from wire estimates after detailed placement. Hold,
global route overflow and DRC are not judged before the clock tree and
routing, and are marked n/a. Area is the standard cell area without taps,
and utilization counts cells, taps and macros over the core.

The table lists every run that decided something, in order. Rows from
the clock tree on give the routed slack at the worst corner from the
layout's own extraction, the worst hold at ff_n40C_1v95, and the router's
violation count.

======================= ========= ============= ============= ====== ======== ===== ======= ========= =======
Run                     Stage     core_clk WNS  ing_clk WNS   TNS    Hold     Over- DRC     Cell area Utiliz-
                                  (ns)          (ns)          (ns)            flow          (mm2)     ation
======================= ========= ============= ============= ====== ======== ===== ======= ========= =======
place_01 trial outline  placed    +0.746        +2.716        0.000  n/a      n/a   n/a     0.566     47.85%
place_01 larger outline placed    +0.178        +1.966        0.000  n/a      n/a   n/a     0.567     45.35%
place_02 density 0.65   placed    +0.512        +2.069        0.000  n/a      n/a   n/a     0.560     45.25%
place_03 ingress fence  placed    +0.669        +1.970        0.000  n/a      n/a   n/a     0.563     45.30%
place_04 checks         placed    +0.998        +2.144        0.000  n/a      n/a   n/a     0.552     45.14%
place_05 newer RTL      placed    +0.677        +2.398        0.000  n/a      n/a   n/a     0.556     45.19%
place_05 kept flow      placed    +1.067        +1.607        0.000  n/a      n/a   n/a     0.559     45.24%
cts_01 first tree       tree      n/a           n/a           n/a    n/a      n/a   n/a     n/a       n/a
route_01 fence, 0.65    global    n/a           n/a           n/a    n/a      137k  n/a     n/a       n/a
route_01 no fence       routed    n/a           n/a           n/a    n/a      0     6       0.501     n/a
route_02 fence, 0.65    routed    n/a           n/a           n/a    n/a      0     40,047  n/a       n/a
route_02 density 0.50   routed    +1.586        +2.278        0.000  +0.087   0     6       0.486     44.18%
signoff_02 repairs      routed    +1.276        n/a           0.000  +0.097   0     6       n/a       n/a
signoff_03 clean build  routed    +1.311        n/a           0.000  +0.083   0     12      0.491     44.25%
place_06 free reg file  placed    +0.983        +3.066        0.000  n/a      n/a   n/a     0.472     45.52%
place_06 reg file fence placed    +0.587        +3.254        0.000  n/a      n/a   n/a     0.502     45.98%
route_03 fence 800 um   stopped   n/a           n/a           n/a    n/a      643   597     n/a       n/a
route_03 fence 1000 um  routed    +0.857        n/a           0.000  +0.088   0     0       0.502     45.97%
route_03 density 0.40   routed    n/a           n/a           n/a    n/a      238   0       n/a       n/a
route_03 density 0.35   routed    +2.006        n/a           0.000  +0.078   0     0       0.542     46.90%
route_03 mouth blockage global    n/a           n/a           n/a    n/a      886   n/a     n/a       n/a
route_04 repair rounds  routed    +0.893        n/a           0.000  +0.092   0     0       0.502     46.20%
grid_01 SRAM edges      routed    +1.089        n/a           0.000  +0.088   0     0       n/a       45.81%
cts_03 tree by level    routed    +1.245        n/a           0.000  +0.103   0     0       n/a       n/a
signoff_04 base         routed    +1.045        n/a           0.000  +0.046   0     0       0.515     46.18%
signoff_04 ECO          ECO       +1.045        n/a           0.000  +0.093   0     0       0.516     46.18%
signoff_05 base release routed    +1.045        n/a           0.000  +0.046   0     0       0.515     46.18%
signoff_05 ECO release  ECO       +1.045        n/a           0.000  +0.093   0     0       0.516     46.18%
power_01 select gates   routed    +1.891        n/a           0.000  +0.097   n/a   n/a     0.497     n/a
power_01 array branches routed    +2.081        n/a           0.000  +0.095   n/a   n/a     n/a       n/a
power_01 late select    routed    +1.453        n/a           0.000  +0.073   1     0       0.498     45.91%
signoff_06 base         routed    +1.451        n/a           0.000  +0.079   1     0       0.498     45.91%
signoff_06 ECO          ECO       +1.450        n/a           0.000  +0.079   1     0       0.498     45.91%
signoff_07 base release routed    +1.451        n/a           0.000  +0.079   1     0       0.498     45.91%
signoff_07 ECO release  ECO       +1.450        n/a           0.000  +0.079   1     0       0.498     45.91%
timing_01 t0 at 10 ns   routed    -1.349        n/a           -671.4 +0.079   n/a   n/a     0.498     45.91%
timing_01 try1 10 ns    routed    +0.531        n/a           0.000  +0.090   n/a   n/a     0.518     46.22%
timing_01 g2 west tree  routed    +0.758        n/a           0.000  +0.088   17    0       0.529     46.39%
timing_01 g3 kit mux    routed    n/a           n/a           n/a    n/a      158   1,859   n/a       n/a
timing_01 g4 one-hot    routed    +0.333        n/a           0.000  +0.095   13    0       0.527     46.35%
timing_01 g5 port bufs  routed    +0.417        n/a           0.000  +0.088   1     0       0.515     46.17%
signoff_08 base 78 MHz  routed    +2.603        n/a           0.000  +0.074   1     0       0.515     46.17%
signoff_08 base 100 MHz routed    +0.573        n/a           0.000  +0.074   1     0       0.515     46.17%
signoff_08 ECO 78 MHz   ECO       +2.603        n/a           0.000  +0.074   n/a   0       0.515     46.17%
signoff_08 ECO 100 MHz  ECO       +0.573        n/a           0.000  +0.074   n/a   0       0.515     46.17%
eco_04 held clock wires ECO       n/a           n/a           n/a    n/a      n/a   0       n/a       n/a
signoff_09 base 78 MHz  routed    +2.647        n/a           0.000  +0.082   0     0       0.526     46.34%
signoff_09 base 100 MHz routed    +0.722        n/a           0.000  +0.082   0     0       0.526     46.34%
signoff_09 ECO 78 MHz   ECO       +2.647        n/a           0.000  +0.087   n/a   0       0.526     46.34%
signoff_09 ECO 100 MHz  ECO       +0.619        n/a           0.000  +0.087   n/a   0       0.526     46.34%
signoff_09 rel base 78  routed    +2.647        n/a           0.000  +0.082   0     0       0.526     46.34%
signoff_09 rel base 100 routed    +0.722        n/a           0.000  +0.082   0     0       0.526     46.34%
signoff_09 rel ECO 78   ECO       +2.647        n/a           0.000  +0.087   n/a   0       0.526     46.34%
signoff_09 rel ECO 100  ECO       +0.619        n/a           0.000  +0.087   n/a   0       0.526     46.34%
place_07 64 ch placed   placed    -0.645        +3.105        -100.6 n/a      n/a   n/a     0.578     45.28%
place_07 64 ch routed   routed    n/a           n/a           n/a    n/a      0     992     n/a       n/a
place_07 density 0.45   global    n/a           n/a           n/a    n/a      1,872 n/a     n/a       n/a
place_07 fence 1200 um  routed    n/a           n/a           n/a    n/a      0     0       n/a       n/a
place_07 adjust 0.15    routed    +0.538        n/a           0.000  +0.106   0     0       0.636     46.11%
place_07 wide leaves    routed    +0.460        n/a           0.000  +0.091   n/a   n/a     n/a       n/a
place_07 4 rounds       routed    +0.490        n/a           0.000  +0.091   n/a   n/a     n/a       n/a
signoff_11 64 ch 78 MHz routed    +2.611        n/a           0.000  +0.091   0     0       0.652     46.34%
signoff_11 64 ch 100    routed    +0.490        n/a           0.000  +0.091   0     0       0.652     46.34%
signoff_11 rel 64 100   routed    +0.490        n/a           0.000  +0.091   0     0       0.652     46.34%
place_08 50 ch 1000 um  global    -2.780        n/a           -162.6 n/a      41    n/a     n/a       46.39%
place_08 1000 um 0.15   global    -2.420        n/a           -120.2 n/a      n/a   n/a     n/a       46.29%
place_08 mouth kept out global    -1.280        n/a           -72.35 n/a      n/a   n/a     n/a       46.39%
place_08 1100 um 0      global    +0.770        n/a           0.000  n/a      n/a   n/a     n/a       46.59%
place_08 1100 um 0.08   global    +0.880        n/a           0.000  n/a      n/a   n/a     n/a       46.58%
place_08 1100 um 0.15   global    +0.730        n/a           0.000  n/a      n/a   n/a     n/a       46.58%
place_08 1200 um 0.15   routed    +0.241        n/a           0.000  +0.085   n/a   0       n/a       46.86%
place_08 64 ch wide 120 routed    +0.541        n/a           0.000  +0.089   n/a   0       n/a       n/a
place_08 64 ch pad 0.15 routed    +0.536        n/a           0.000  +0.091   n/a   0       n/a       n/a
signoff_12 64 ch 78 MHz routed    +2.820        n/a           0.000  +0.056   n/a   0       0.650     46.31%
signoff_12 64 ch 100    routed    +0.230        n/a           0.000  +0.056   n/a   0       0.650     46.31%
signoff_12 50 ch 78 MHz routed    +1.902        n/a           0.000  +0.096   n/a   0       0.544     46.61%
signoff_12 50 ch 100    routed    +0.822        n/a           0.000  +0.096   n/a   0       0.544     46.61%
place_09 cap 46.35      detailed  +0.050        n/a           0.000  n/a      n/a   n/a     n/a       46.36%
place_09 few cells      global    -0.890        n/a           n/a    n/a      n/a   n/a     n/a       46.38%
place_09 place pass 0.2 global    +0.080        n/a           n/a    n/a      n/a   n/a     n/a       n/a
place_09 place pass 0   global    -0.220        n/a           n/a    n/a      n/a   n/a     n/a       n/a
place_09 cap 46.40      routed    +0.358        n/a           0.000  +0.094   n/a   0       0.532     46.43%
place_09 resize round   routed    +0.358        n/a           0.000  +0.094   n/a   0       0.532     46.43%
place_09 64 ch pad 0.16 routed    +0.636        n/a           0.000  +0.090   n/a   0       0.659     46.44%
signoff_13 64 ch 78 MHz routed    +2.817        n/a           0.000  +0.058   n/a   0       0.659     46.44%
signoff_13 64 ch 100    routed    +0.686        n/a           0.000  +0.058   n/a   0       0.659     46.44%
signoff_13 50 ch 78 MHz routed    +1.734        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_13 50 ch 100    routed    +0.338        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_13 rel 64 78    routed    +2.817        n/a           0.000  +0.058   n/a   0       0.659     46.44%
signoff_13 rel 64 100   routed    +0.686        n/a           0.000  +0.058   n/a   0       0.659     46.44%
signoff_13 rel 50 78    routed    +1.734        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_13 rel 50 100   routed    +0.338        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_13 rel ECO 78   ECO       +1.734        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_14 rel 64 78    routed    +2.817        n/a           0.000  +0.058   n/a   0       0.659     46.44%
signoff_14 rel 64 100   routed    +0.686        n/a           0.000  +0.058   n/a   0       0.659     46.44%
signoff_14 rel 50 78    routed    +1.734        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_14 rel 50 100   routed    +0.338        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_14 rel ECO 78   ECO       +1.734        n/a           0.000  +0.100   n/a   0       0.532     46.43%
signoff_14 rel ECO 100  ECO       +0.338        n/a           0.000  +0.100   n/a   0       0.532     46.43%
======================= ========= ============= ============= ====== ======== ===== ======= ========= =======

DRC counts the router's violations, and overflow is in tracks after the
last round of global routing. The timing_01 rows give the slack at the 10 ns
period of the 100 MHz grade: t0 is release 1.1's layout timed by the sign-off
command, try1 and g2 the layout's own figures. The route_04 row gives the figures of a
partial sign-off run (setup at ss and hold over every corner) in place of
the layout's own. Runs that were stopped or judged at global routing give
the overflow before the router's last passes. The signoff_09 rel rows come from the release
run of commit 0d59f6e, on the same netlists and layouts as the whole run. The place_07 wide
leaves and 4 rounds rows give the sign-off's slack at the 10 ns period from partial runs
(``--only slack,clocks,electrical`` and ``--only slack,electrical``), and the signoff_11 rows
the record run's figures, and signoff_11 rel 64 100 the release-bar run of ``ajman_agg_64_100``
of commit 2bbad09. The place_08 global rows give the slack after the repair on the global routes
and the utilization after it, its routed rows the layout's own report at 10 ns. The signoff_12
rows give the sign-off's figures at each row's period; the 64 ch 78 MHz row comes from a run of
the power, slack and clock checks alone on the same layout, since the whole run was killed.
The place_09 rows give the layout's own slack at 10 ns: its global rows after the repair on the
global routes, the cap 46.35 row on the extraction after the shift-mode repair (the first
functional repair round was stopped), with the utilization of the stage after detailed routing
for the few cells row, and n/a where only the legalizer's count was read. The signoff_13 rows
give the record run's sign-off figures at each row's period, and its rel rows those of the
release run of commit 5d44f41, where ``ajman_agg_100_eco`` reached no verdict. The signoff_14 rows
give the sign-off figures of the whole release run of commit 458b4b0 (release 1.3).

2. Records
----------

The records below give the cause and the fix of each decision.

================================== ===============================================
Record                             Decision
================================== ===============================================
place_01_trial_outline.rst         Core grown from 2.80 x 2.32 mm to 2.88 x 2.385 mm
place_02_density.rst               Placement density 0.65 in place of 0.55
place_03_ingress_fence.rst         Ingress registers fenced in the west region
place_04_ci_checks.rst             Placed-design checks seen failing on bad inputs
place_05_legalization.rst          Fence groups, second repair, south fence
cts_01_trunk.rst                   Inverter trunk, gates moved, delay pads
route_01_ingress_fence.rst         Ingress fence takes its input logic
route_02_density.rst               Density 0.50, antenna repair after routing
cts_02_gate_copies.rst             Clock gates copied by 300 um cell
signoff_01_first_run.rst           Clock net and pad names
signoff_02_whole_run.rst           Whole run, then repairs for slew and clocks
signoff_03_committed_flow.rst      Whole run from a clean checkout
equiv_01_channels50.rst            x of the RTL taken as any value
place_06_register_file.rst         Register file left beside its readers
route_03_write_channel_mouth.rst   Ingress fence 1000 um high
route_04_repair_on_extraction.rst  Scan ports by chain clock, test ports, repair rounds
grid_01_sram_edges.rst             Straps stopped at SRAM halos, and2_0 padded
cts_03_tree_levels.rst             Tree rebuilt by level to the budget
eco_01_north_pins.rst              ECO revision on the routed base
verif_01_survivors_channels.rst    Better tests and proofs for mutant survivors
signoff_04_both_revisions.rst      Whole run of both revisions from a clean checkout
signoff_05_release.rst             Release run: SIGNOFF PASS on both revisions
power_01_clock_gates.rst           SRAM port gates with a late select, register gates
verif_02_survivors_power.rst       Survivor 99 proved, 9 and 109 listed, room flag test
signoff_07_release.rst             Release 1.1: whole run and release run, both PASS
timing_01_speed_grade.rst          RTL and tree changes for 10 ns, testbench race at 10 ns
signoff_08_speed_grade.rst         Whole run of the 100 MHz candidate, both grades
verif_03_ring_read_reset.rst       Read buffer without reset, ring read across a core reset
eco_04_clock_wires.rst             Clock tree nets held as special wiring in the ECO route
verif_04_calendar_model.rst        Testbench maps each slot through the calendar in force
signoff_09_release.rst             Release 1.2: whole run and release run at both grades
place_07_derivative_outline.rst    Outline, ingress fence and routing of the 64-channel die
verif_05_bench_64.rst              Testbench at 64 channels, D64-1 resets with channel 63
verif_06_checks_64.rst             Own checks and proofs at 64 channels
verif_07_mutants_64.rst            Coverage and mutant survivors at 64 channels
signoff_10_derivative.rst          Whole sign-off runs of the 64-channel die at both grades
signoff_11_release13.rst           Release 1.3 record: both 64-channel runs PASS
verif_08_ingress_faults.rst        Two ingress faults, tests stray_select, low_watermark
place_08_ingress_mouth.rst         Mouth of the middle write channel, 64-channel skew
place_09_area_and_skew.rst         Setup repair on global routes bounded at 46.40 %, 64-channel pads
                                   counted at 0.16 ns, four repair rounds on the 50-channel die
signoff_13_ingress_mend.rst        Release 1.3 record of the ingress mend and its release run
eco_05_trunk_rule.rst              ECO route held to the clock trunk rule's spacing
signoff_12_ingress_mend.rst        Sign-off runs of the ingress mend, not signed off
signoff_14_release.rst             Release 1.3: whole release run, both dies, two lanes
================================== ===============================================

The picture place_05_kept_flow.png shows the kept flow after detailed
placement, route_02_final_layout.png the routed layout of route_02,
signoff_03_layout.png the layout of the whole run from a clean checkout at
the old outline, signoff_04_layout.png and signoff_04_eco_layout.png
the base and ECO layouts of the whole run signoff_04, and
signoff_07_layout.png and signoff_07_eco_layout.png those of the release
1.1 run, and signoff_09_layout.png and signoff_09_eco_layout.png those of
the release 1.2 runs, signoff_10_derivative_layout.png the first whole
run's layout of the 64-channel die, signoff_11_derivative_layout.png its
layout in the record run of release 1.3, and signoff_12_layout.png the
50-channel layout of the ingress mend with its 1100 um ingress fence (each
written by the flow's picture stage, flow/picture.tcl).

Layout runs
===========

1. Run table
------------

Each run below starts from the synthesized netlist at full size (64
channels, 43,366 cells before layout, and 43,248 for the newer RTL of
place_05) and ends at the stage named. Slack is
taken at ss_100C_1v60 with ideal clocks, 0.4 ns setup uncertainty, 5% OCV
and 10% on the SRAMs, from wire estimates after detailed placement. Hold,
global route overflow and DRC are not judged before the clock tree and
routing, and are marked n/a. Area is the standard cell area without taps,
and utilization counts cells, taps and macros over the core.

The table lists every run that decided something, in order.

======================= ========= ============= ============= ====== ======== ===== ========= =======
Run                     Stage     core_clk WNS  ing_clk WNS   TNS    Hold     Over- Cell area Utiliz-
                                  (ns)          (ns)          (ns)            flow  (mm2)     ation
======================= ========= ============= ============= ====== ======== ===== ========= =======
place_01 trial outline  placed    +0.746        +2.716        0.000  n/a      n/a   0.566     47.85%
place_01 larger outline placed    +0.178        +1.966        0.000  n/a      n/a   0.567     45.35%
place_02 density 0.65   placed    +0.512        +2.069        0.000  n/a      n/a   0.560     45.25%
place_03 ingress fence  placed    +0.669        +1.970        0.000  n/a      n/a   0.563     45.30%
place_04 checks         placed    +0.998        +2.144        0.000  n/a      n/a   0.552     45.14%
place_05 newer RTL      placed    +0.677        +2.398        0.000  n/a      n/a   0.556     45.19%
place_05 kept flow      placed    +1.067        +1.607        0.000  n/a      n/a   0.559     45.24%
======================= ========= ============= ============= ====== ======== ===== ========= =======

DRC is n/a for every run, since none was routed.

2. Records
----------

The records below give the cause and the fix of each decision.

=============================== ===============================================
Record                          Decision
=============================== ===============================================
place_01_trial_outline.rst      Core grown from 2.80 x 2.32 mm to 2.88 x 2.385 mm
place_02_density.rst            Placement density 0.65 in place of 0.55
place_03_ingress_fence.rst      Ingress registers fenced in the west region
place_04_ci_checks.rst          Placed-design checks seen failing on bad inputs
place_05_legalization.rst       Fence groups, second repair, south fence
=============================== ===============================================

The picture place_05_kept_flow.png shows the kept flow after detailed
placement.

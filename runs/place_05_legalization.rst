Legalization, south fence and the kept flow
===========================================

1. Cause
--------

The RTL changed during these runs, so the flow was run on a synthesis of
the newer RTL (43,248 cells, with the ring reset seen by the core). One
seed of the timing-driven placement then missed the ingress clock::

    Startpoint: u_ing_fifo.g_ptr_sync[3].u_rd_sync.q$_DFF_P_
    Endpoint:   u_ing_fifo.storage[0][14]$_DFFE_PP_      -0.922 slack (VIOLATED)
         0.077    2.414    1.936    3.593 ^ _048363_/X (sky130_fd_sc_hd__xor2_1)

An xor2_1 drove 77 fF with a slew of 2.4 ns, against a limit of 0.75 ns
that repair had met one step earlier. After detailed placement about 200
nets broke the slew limit, by up to 3.1 ns. Legalization had moved 2,500
cells by more than 50 um, and up to 400 um, for two reasons:

- it keeps every cell that is not in a fence's group out of the fence, so
  the port buffers of the ingress pins, placed at the west core edge
  inside the ingress fence, were pushed 290 um east;
- repair had put buffers of nets that cross the SRAM array over the SRAMs,
  and the nearest free rows lay hundreds of microns away.

2. Fix
------

Before legalization, every cell that the placer put inside a fence joins
that fence's group, so that it stays. After legalization and the detailed
improvement, repair runs once more and a second legalization follows,
which moved no cell by more than 0.1 um. The placed design then has no
slew or capacitance miss.

The table gives the slew misses after detailed placement at the first
seed. The last two rows also had the south fence of section 3 in its
first form and the ingress read pointer synchronizers in the ingress
fence, which the first row lacked.

============================================ ============ =============
Flow                                         Slew misses  ing_clk WNS
============================================ ============ =============
Legalization as before                       about 200    +2.398 ns
Fence groups joined                          151          -0.659 ns
Fence groups joined, repair after legalizing 0            +1.176 ns
============================================ ============ =============

3. South fence
--------------

The ring node, the register handshake and the reset synchronizers were
then fenced in the strip below the SRAM array, by the ring and reset pins.
That cost slack on both clocks, so only the ring-side registers (the ring
node, the ring reset synchronizer, the ring side of the handshake and the
ring's view of the core reset) stayed in the strip. The core and ingress
reset synchronizers and the core side of the handshake are left beside
the logic that they serve.

The table gives the slack after detailed placement for three seeds.

========================================== ========================== ==========================
South fence                                core_clk WNS (ns)          ing_clk WNS (ns)
========================================== ========================== ==========================
None                                       +1.025, +0.960, +0.997     +2.488, +2.645, +2.330
Ring node, handshake, all reset syncs      +0.564, +0.867, +0.834     +1.176, +1.532, +1.469
Ring-side registers only (kept)            +1.067, +1.146, +0.670     +1.607, +2.181, +2.385
========================================== ========================== ==========================

4. Kept flow
------------

The kept flow was run by make ci-flow place in a scratch build folder, on
the newer netlist, in 41 s on 8 threads. Its placement is in
place_05_kept_flow.png, with the fences in grey and the soft blockages
hatched.

The table gives the figures of the kept flow.

================================ =================================
Figure                           Value
================================ =================================
core_clk WNS, TNS                +1.067 ns, 0.000 ns
ing_clk WNS, TNS                 +1.607 ns, 0.000 ns
ring_clk WNS                     +27.706 ns
Cells, without taps              63,208
Cell area                        0.559 mm2
Utilization                      45.24%
Scan chains                      9 core_clk (765 or 766 flops),
                                 2 ing_clk (670 or 671),
                                 1 ring_clk (63)
Scan enable leaf nets            706, at most 25 pins each
SRAM read pins within 150 um     256 of 256, farthest 103 um
Slew and capacitance misses      0
================================ =================================

The worst paths of each clock are::

    Startpoint: u_burst_sched.lead_q[0]$_DFF_P_
    Endpoint:   u_burst_sched.threshold_q[12]$_DFF_P_    1.067 slack (MET)
    Startpoint: u_room_sync.g_channel[1].u_sync.q$_DFF_P_
    Endpoint:   u_poll_arb.poll_ptr[2]$_DFFE_PP_         1.607 slack (MET)

The equivalence check of the flow (make equiv-flow) proved the placed
netlist, with the stitched chains, equal to the RTL. The early sign-off
run on the placed DEF gave SIGNOFF PARTIAL, its best verdict, with lock,
constrained, sdc, exceptions and placement passed.

5. Not checked
--------------

Three seeds are too few to tell the first and the last row of the fence
table apart. The clock tree, hold repair and routing were not run.

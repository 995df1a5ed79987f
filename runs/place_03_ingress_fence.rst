Ingress fence
=============

1. Cause
--------

Without guidance the placer drew the ingress receiver, the polling
arbiter, the room synchronizers and the ingress FIFO storage to the east,
next to the FIFO manager and scheduler, and left the west region empty.
The ingress pins are on the west edge, so every ingress port path and the
ing_clk tree would cross the SRAM array. The plan places this logic in the
region west of the array.

2. Fix
------

The registers of u_ing_rx, u_poll_arb and u_room_sync, and the storage and
write pointer of u_ing_fifo, are kept by an inclusive fence 800 um high in
the west region, level with the ingress pins (1,319 registers). Other cells
may still enter the fence. The SPI-4.2 port registers keep their own fence
of 300 um at the northeast corner.

The table compares three seeds of the timing-driven placement, each at a
density of 0.65.

======= ======================= ========================
Seed    core_clk WNS, no fence  core_clk WNS, fence
======= ======================= ========================
default +0.512 ns               +0.669 ns
2       +0.255 ns               +0.969 ns
3       +0.474 ns               +0.972 ns
======= ======================= ========================

The ingress clock met by 1.970 ns or more in every run with the fence.
The fence was kept. The worst core paths of the first seed are::

    Startpoint: u_burst_sched.offer_ch_q[2]$_DFF_P_
    Endpoint:   u_burst_sched.offer_check_q[5]$_DFF_P_   0.669 slack (MET)
    Startpoint: u_fifo_mgr.walk_active$_DFFE_PP_
    Endpoint:   u_fifo_mgr.wr_q[36][2]$_DFFE_PP_          0.670 slack (MET)

3. Open
-------

The clock tree, hold repair and routing were not run on this placement.

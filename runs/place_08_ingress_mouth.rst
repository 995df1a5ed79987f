Layout of the ingress mend, 50-channel die
==========================================

1. The crowded mouth
--------------------

The RTL of the ingress mend (commit 26e693b, review rows DR-43 and DR-44)
synthesizes to 37,969 logic cells at 50 channels, against 37,250 for
release 1.2. Built on release 1.2's settings (ingress fence 1000 um high,
no routing capacity held back), the layout packed the mouth of the middle
write channel, where the write bus of rows 1 and 2 and the room flags
leave the ingress region between ``u_data_2`` and ``u_data_4``. Global
routing reported::

    Tightest area (289.8, 1186.8) (317.4, 1214.4) um: 141% of what detailed
    routing can fill; 4.4% of the die is above 100%.

and the repair on the routes left the design at WNS -2.78 ns (TNS
-162.6 ns) at 10 ns, because the incremental routing of the repaired nets
detoured round the mouth. The cells there were mostly repair inverters and
buffers of the room flag nets (``u_fifo_mgr.room_all`` to
``u_room_sync``), of the ingress FIFO's read side and of the SRAM address
nets. Detailed routing ended clean after 37 minutes, against about 4 for
the 64-channel die, and the first repair round was still routing after
40 minutes more, when the run was stopped. The release 1.2 RTL on the same
settings read 121 % at its tightest area, north of ``u_tag``, and +0.67 ns
after the same repair.

2. Trials to global routing
---------------------------

Each trial below was built from the same synthesized netlist to global
routing, with 4 or 5 threads. The utilization counts cells, taps and macros
over the core after the clock tree (4_3) and after the repair on the
global routes (5_1). WNS is taken at ss before and after that repair.

===========================  ==========  ================  ===============  ==============
Fence height, held back      Tightest    Die above 100 %   WNS (ns)         Utilization
===========================  ==========  ================  ===============  ==============
1000 um, 0 (release 1.2)     141 %       4.4 %             -1.85 / -2.78    46.16 / 46.39
1000 um, 0.15                141 %       3.3 %             -2.46 / -2.42    46.16 / 46.29
1000 um, 0.15, mouth kept    129 %       5.5 %             -0.18 / -1.28    46.11 / 46.39
free of cells (40 um)
1100 um, 0                   119 %       2.8 %             +0.09 / +0.77    46.29 / 46.59
1100 um, 0.08                119 %       2.2 %             +0.04 / +0.88    46.29 / 46.58
1100 um, 0.15                117 %       1.4 %             +0.10 / +0.73    46.29 / 46.58
1200 um, 0.15                138 %       3.2 %             -1.57 / +0.13    46.49 / 46.83
===========================  ==========  ================  ===============  ==============

A taller fence spreads the ingress logic away from the mouth, and each
100 um costs about 0.13 points of utilization in repair buffers after the
clock tree. At 1200 um the tightest area moved east of ``u_data_5``. The
fence of 1100 um with 15 % of each layer held back was kept: detailed
routing ended clean in under 3 minutes, and the routed layout's flow
report gives +0.839 ns at ss and +0.085 ns at ff at 10 ns (record run
signoff_12). Its routed
utilization is 46.61 %, over the floorplan check's window of 45.5 to
46.5 %, and the check fails on it. The layouts of 1000 um cannot be
routed in the time of a sign-off build, and the 1200 um layout came out at
46.86 %.

A second form of the arbiter mend, with the ownership of the input
register's word held in a register of its own (``queue_kept`` of the
previous cycle, which equals ``queue_count`` less the selection in the
output register), was proved equal to commit 26e693b's form at its ports
and state by an unbounded proof of the two side by side (abc pdr). It gave
37,500 logic cells at 50 channels, and 46.06 % and 46.35 % utilization at
the fence of 1100 um, but its mouth read 135 % with WNS -1.55 ns after the
repair on the routes, and at 64 channels its first repair round stopped on
a padding check (DPL-0033) after detailed routing, on ``antbuf35445``,
``load_slew36166`` and ``ANTENNA_588``. It was not kept, since the
64-channel layout of commit 26e693b's form had been built and checked.

3. The 64-channel clock tree
----------------------------

The 64-channel layout of the ingress mend routes clean and meets timing
(+0.195 ns at ss and +0.089 ns at ff at 10 ns in the flow's report), but its
core clock reads 3.480 ns of insertion and 0.774 ns of skew at ss, against
3.432 ns and 0.657 ns on release 1.3's first record layout, so the flow's
clock report fails it (at most 0.7 ns). Four sinks arrive before 2.78 ns,
two capture registers of ``u_rd_path`` (2.706 ns and 2.774 ns) and the read
clock pins of ``u_data_1`` and ``u_data_3`` (2.736 ns and 2.778 ns), and 442
sinks after 3.40 ns, mostly in ``u_burst_sched`` and ``u_fifo_mgr``. Two
trials from the same netlist, each to the routed layout:

=====================================  =============  ==========  ==========
Setting                                Insertion, ss  Earliest    Skew
=====================================  =============  ==========  ==========
as built (wide leaves from 150 um)     3.480 ns       2.706 ns    0.774 ns
wide leaves from 120 um                3.451 ns       2.706 ns    0.745 ns
pad window 0.15 ns                     3.520 ns       2.718 ns    0.802 ns
=====================================  =============  ==========  ==========

Stronger leaves bring the late sinks in, but the early side is set by the
single sinks of the read path, which the pads, placed per tap and gate by
their mean arrival, do not reach.

4. Open
-------

The 50-channel die misses the floorplan check's utilization window by
0.11 points, about 7,300 um2, and the 64-channel die the clock skew by
0.074 ns. signoff/pending lists both. Release 1.2 met the window with
0.16 points to spare on the same outline. A power recovery on the global
routes (``repair_timing -recover_power``) was tried on the kept 50-channel
settings and taken back by the repair itself, having saved no area.

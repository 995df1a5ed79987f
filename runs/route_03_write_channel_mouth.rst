Congestion at the mouth of the middle write channel
===================================================

1. Cause
--------

On the new outline (core 2830 um by 2340 um) the first layout with the
test port repair did not converge in detailed routing: after ten
iterations and 12 minutes it still held 532 to 597 violations, 706 of 902
of them between x = 200 and 400 um and y = 1000 and 1400 um, and it was
stopped. Global routing had warned of the same place::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
    up to 148% near (289.8, 1186.8) um. With 2790 tracks over 115% and 35 gcell
    edges short of free tracks ...

The point lies at the east edge of the ingress region, in front of the
write channel between SRAM rows 1 and 2 (y = 1160 to 1233 um). The 117
nets of that channel's write pins (67 of them shared by two macros) leave
the ingress region there, and the ingress fence, 800 um high and centred
on the core, packed its logic into the same gcells. The runs before this
one had routed at the same floorplan in about 100 s, so the margin was
small, and a change of placement elsewhere took it away.

2. Runs
-------

Each run below was judged at global routing, and the first three were
routed in detail. All start from the same synthesis at 50 channels.

=================================== ========= ============ ====== ============ ========== ======
Run                                 Hot spot  Over 115 %   Short  Detailed     Setup ss   Cells
                                              (tracks)     edges  route        (ns)
=================================== ========= ============ ====== ============ ========== ======
ingress fence 800 um (stopped)      148 %     2790         35     not closed   n/a        n/a
ingress fence 1000 um (kept)        133 %     1733         0      0 in 98 s    +0.857     54,574
fence 1000 um, density 0.40         137 %     1167         0      0 in 87 s    n/a        n/a
fence 1000 um, density 0.35         119 %     n/a          0      0 in 23 s    +2.006     58,767
soft blockage 40 um over the mouth  135 %     5936         0      not run      n/a        n/a
=================================== ========= ============ ====== ============ ========== ======

A soft blockage over the mouth moved the hot spot to the east mouth of
the upper read channel, at (1932.0, 1738.8) um, and was dropped. At a
density of 0.35 the design routed fastest, but hold repair added 4,200
cells and the routed utilization reached 46.9 %, over the floorplan's
window of 45.5 to 46.5 %. The run at 0.40 stopped in the new repair stage
after detailed routing on a padding check: a resized cell kept the lock
that the stage puts on every present cell, and could not move off its
neighbour. The stage now unlocks resized cells.

3. Fix
------

The ingress fence is 1000 um high. Its registers and their input logic
spread over the taller region, and the mouth keeps room for the write bus.
The placement density stays at 0.50.

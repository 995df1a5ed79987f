Global route overflow at the ingress fence
==========================================

1. Cause
--------

The first global route of the placed design overflowed by 137,000 tracks
and did not converge::

    [INFO GRT-9038] Overflow: 136897 tracks on 42764 gcell edges, 18439 edges short of tracks.
    [INFO GRT-9011] Tightest area (317.4, 772.8) (345.0, 800.4) um: 404% of what detailed routing can fill

The congestion report put nearly all of it in the west region, in bands
just above and below the ingress fence. The placer keeps every cell that
is not in a fence's group out of the fence, so only the 1,318 fenced
registers stood inside, and the 3,869 cells of logic in front of them
were packed along the fence's edges::

    fence ingress_registers: group 1200, others 187; band above 1559; band below 2359

2. Fix
------

The fence now also takes the logic in front of each fenced register,
found by walking back from its D pin to the nearest registers, and the
whole ingress FIFO joins it (57,943 um2 of cells in 232,000 um2). Global
routing keeps its full capacity on every layer, since cuts of 0.45 on
met1 and 0.35 on met2 raised the overflow threefold.

The table gives the runs that decided it, each to global route.

================================ ========= ====== ===============
Run                              Density   Cuts   Overflow (tracks)
================================ ========= ====== ===============
registers fenced                 0.65      yes    137,000
registers fenced                 0.65      none   13,700
registers fenced, 1,400 um high  0.65      none   16,700
registers fenced                 0.45      none   8,700
no fence                         0.65      none   0
registers and input logic fenced 0.65      none   0
================================ ========= ====== ===============

Without a fence the ingress registers drifted to the east of the array,
away from their pins, so the fence was kept in its new form.

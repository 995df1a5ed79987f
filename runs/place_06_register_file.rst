Register file placement at the 46 % outline
===========================================

1. Cause
--------

At the outline of run signoff_03 the egress logic packed the northeast of
the core, north of the tag SRAM, while the southeast quarter stayed almost
empty. The core now shrinks to 2830 um by 2340 um (6.62 mm2), so the
question was whether the register file, whose writes come from the ring
pins on the south edge, should move into that empty quarter, nearer the
ring and the clock pin.

2. Runs
-------

Both runs start from the same synthesis at 50 channels and end after
detailed placement, with wire estimates and ideal clocks at ss_100C_1v60.
In the second, the 1,975 registers of ``u_reg_file`` were held in a fence
from the east edge of the array to the east core edge, between the south
edge region and the bottom of ``u_tag``.

============================== =============== ============== ========= ===========
Run                            core_clk WNS    ing_clk WNS    Cells     Utilization
============================== =============== ============== ========= ===========
register file free (kept)      +0.983 ns       +3.066 ns      52,246    45.52 %
register file fenced southeast +0.587 ns       +3.254 ns      57,161    45.98 %
============================== =============== ============== ========= ===========

The fenced registers crowded the north edge of their fence, as close as it
allowed to the scheduler, the credit table and the status receiver
(place_06_register_file_fence.png). Each field of the register file feeds
a 50-way multiplexer in one of those units, so the fence stretched every
such net, and repair added 4,900 buffers. The worst path of the kept run
runs from ``u_reg_file.data_max_t[0]`` through a chain of eleven full adders
to ``u_burst_sched.threshold_q[3]``, and is the one that lost most.

3. Decision
-----------

The register file stays free, beside its readers
(place_06_free_register_file.png). Global routing of the kept run has no
overflow; its most used cells (2 tracks over capacity before the last
passes) lie at x = 290 to 297 um, y = 1159 to 1208 um, on the east edge of
the ingress region, not north of ``u_tag``.

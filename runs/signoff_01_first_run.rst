First whole sign-off run
========================

1. Cause
--------

The first whole run on a routed layout (density 0.65, no ingress fence,
clock gates moved but not yet copied) ended with SIGNOFF FAIL. Every
check that reads the netlist written from the layout stopped on one
error, and every timing check on a SPEF syntax error::

    ERROR: Cannot add cell `\clock_column' because a signal with the same name was already created
    [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef line 29582, syntax error

The clock tree script gave each of its cells and the net that the cell
drives the same name, which Verilog does not allow. The pad buffers took
their names from the instance they pad, whose escaped brackets broke the
SPEF. The run also found 843 antenna nets and 10 spacing markers, and
passed placement, grid, macros and LVS, whose pending rows had to go.

2. Fix
------

Clock nets carry the suffix _net, and pads are numbered by group. The
antenna repair after detailed routing of route_02 followed from the same
run. The table lists what the run decided.

================ ================================ =============================
Check            First run                        Action
================ ================================ =============================
rtl, equiv, ...  netlist not readable             names of clock nets changed
timing checks    SPEF not readable                names of pad buffers changed
antenna          843 nets                         repair after detailed routing
routing, drc     10 markers, 4 of m4.2, 1 npc.2   listed as pending
lvs              passed                           pending row removed
================ ================================ =============================

3. Unchecked
------------

The timing, power and IR checks did not run on this layout.

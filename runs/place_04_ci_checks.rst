Placed-design checks
====================

1. Checks seen failing
----------------------

The CI flow runs the layout through detailed placement and then two
checks, flow/ci_checks.tcl on the placed database and
scripts/check_floorplan.py on the placed DEF. Each was run on bad inputs,
most made for the purpose, and each failed as it must.

The table lists the bad inputs and what the checks printed.

====================================== ==========================================================
Bad input                              Output
====================================== ==========================================================
SDC line naming a missing register     FAIL constraints: ... SDC query matches nothing:
                                       get_cells u_ring_node.no_such_register*
SDC without the SPI-4.2 port budgets   FAIL constraints: unconstrained endpoint spi_tctl[0]
                                       (and 70 more)
Newer SDC on the older netlist         Error: ajman_agg.sdc, 199 SDC query matches nothing:
                                       get_cells u_ring_sees_core.meta*
Tag SRAM turned to R90                 FAIL macro u_tag.u_macro: orientation R90
VPWR pin of one flop disconnected      FAIL supplies: 1 supply pins off their nets
Tag SRAM in W orientation (case)       FAIL macros
Flop within the SRAM halo (case)       FAIL keep-outs
SPI-4.2 pin on the west edge (case)    FAIL pin sides
Chain ending on a synchronizer (case)  FAIL scan chains
====================================== ==========================================================

The four cases are kept in tests/cases and run by make
check-floorplan-cases, which the CI flow includes.

2. Reset pins in the constraint check
-------------------------------------

The first version of the constraint check failed on the committed SDC::

    Warning: There are 3 unconstrained endpoints.
      u_core_reset.u_sync.meta$_DFF_P_/D
      u_ing_reset.u_sync.meta$_DFF_P_/D
      u_ring_reset.u_sync.meta$_DFF_P_/D

These are the first stages of the reset synchronizers. Their reset pins
are asynchronous and carry a set_max_delay with no input delay, which the
timer's setup check lists as unconstrained, and OpenROAD's check_setup
lists them too. The early sign-off run on the same placed DEF passed its
constrained check, with the note that these ports are timed by
set_max_delay alone. The check now accepts a listed endpoint when a max
delay path reaches it, and still fails on the SDC without the SPI-4.2
budgets above.

3. Patterns that match nothing
------------------------------

The newer SDC asks for {u_ing_sees_core.meta* u_ring_sees_core.meta*} in
one get_cells. On the older netlist the second pattern matched nothing,
the timer only warned, and the first version of the query check passed,
since the query as a whole was not empty. The check now tries every
pattern of a query on its own and stops the stage on the first that
matches nothing, as sign-off's sdc check does.

4. Checks on inner nets
-----------------------

After the scan enable root buffer was dropped (the placer had removed it
and rebuilt the tree in any case), the chain check failed on the kept
placement::

    FAIL scan chains
         chain 0: 0 scan loads after u_rd_path.capture_q[1][33]$_DFFE_PP_

The placer had put a bufinv_8 on that scan path, which neither the check
nor the stitch script took for an inverter. Both now follow bufinv,
clkinvlp and the delay buffers, and the chains pass.

5. Figures
----------

After these fixes, with the ingress fence, a density of 0.65 and scan_en
feeding every scan enable pin, make ci-flow ran in 35 s on 8 threads from a
clean build folder and gave the same report twice. The core clock kept
+0.998 ns and the ingress clock +2.144 ns, with 62,287 cells and 45.14%
utilization.

6. Not checked
--------------

The unconnected-supply check was shown with one pin only. The constraint
check runs in the functional mode alone, since the flow times that mode.
An early sign-off run on this placement before the scan enable change
passed lock, constrained, sdc, exceptions and placement. One after it
failed only sdc, because the SDC had meanwhile gained a query for
u_ring_sees_core, which that netlist predates.

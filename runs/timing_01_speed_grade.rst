Timing at 10 ns for the 100 MHz grade
=====================================

1. Release 1.1 at 10 ns
-----------------------

The routed database of release 1.1 (commit 316bb1e, closed at 12.8 ns) was
timed by the sign-off command at the 100 MHz grade
(``signoff run signoff/ajman_agg_100.toml --only timing``, run t0). Its setup
check at ss_100C_1v60 in func mode failed::

    fail setup/func/ss_100C_1v60: -1.3492 ns (at least 0), u_core_reset.u_sync.q$_DFF_P_/Q to clock_gate_4_5/GATE; 1472 of 14980 endpoints miss, by 671.4 ns in all

Every endpoint under +1.0 ns was listed by ``scripts/slack_endpoints.tcl`` on
the sign-off's own extraction and grouped by ``scripts/slack_groups.py``. The
failing endpoints fall into the groups below.

========================= ========================= ========= ========
Start unit                End unit                  Endpoints Worst
                                                              (ns)
========================= ========================= ========= ========
core reset synchronizer   u_reg_file                660       -1.244
u_ing_fifo                u_fifo_mgr                508       -1.145
core reset synchronizer   u_credit_tbl              78        -1.127
u_burst_sched             u_burst_sched             77        -1.294
u_burst_sched             u_fifo_mgr                59        -0.866
core reset synchronizer   u_burst_sched             23        -1.260
u_stat_rx                 u_stat_rx                 18        -0.360
u_fifo_mgr                u_fifo_mgr                15        -0.605
core reset synchronizer   credit table clock gates  12        -1.349
core reset synchronizer   u_tx_framer               8         -0.317
u_reg_cdc                 u_reg_file                7         -1.051
u_fifo_mgr                u_burst_sched             4         -1.065
========================= ========================= ========= ========

The worst path shows the cause of the largest group. The synchronized core
reset leaves ``u_core_reset.u_sync.q`` at 3.82 ns and passes 28 buffers and
inverters, which repair had sized for a 12.8 ns period, across the die to the
credit table's clock gate enables at 12.60 ns. The FIFO manager's group starts
at the ingress FIFO's read register, decodes the channel, selects that
channel's state out of 50 and writes the update back, all in one cycle. The
scheduler's group decodes ``offer_ch_q``, ``act_ch_q``, ``ev_ch_q`` and
``evd_ch_q`` into 50-way selects before the start decision, the offer check
and the read pointers that the FIFO manager's room flags use.

2. Changes
----------

All changes below went into one layout run, so the gain of each is read from
the groups that it removed.

* RTL, core reset stages. The synchronized core reset reaches each core unit
  through a flop of its own (18 in all). Every unit sees the reset one cycle
  later than before, in the same cycle as ``core_in_reset``. This removed the
  780 endpoints from the reset synchronizer.
* RTL, FIFO manager. The ingress FIFO's read register also holds the channel
  one-hot, so the lookup starts without a decoder. This removed the 508
  endpoints from ``u_ing_fifo``. The worst path of that kind is now +0.910 ns.
* RTL, scheduler. The offered, active and row event channels are held one-hot
  beside their numbers, and every per-channel value of those channels is an
  AND-OR select. This removed the scheduler's 140 endpoints.
* Synthesis and layout at 10 ns. The constraints take the core period from
  one setting, and make drives synthesis, every layout stage and the ECO with
  10.0 ns. The stat_rx, reg_cdc and fifo_mgr internal groups (40 endpoints,
  worst -1.051 ns) needed no RTL change and closed under repair at 10 ns.
* Clock tree. The first 10 ns layout (run try1) met setup and hold but failed
  the sign-off's slew check on the gate branches over the SRAM array::

      fail slew/func/ss_100C_1v60: 11 pins over; worst clock_gates_array_3/A 1.169 ns (at most 0.75), clock_gates_array_9/A 1.165 ns (at most 0.75)

  Clock gate copies now stood on both sides of the array's north half, and
  ``clock_column_3`` drove eight gate branches spread over 1.5 mm. Branches in
  the north-west now hang from a buffer of their own above the west branch
  (``clock_west_3``), and the two branches on the array's east edge from the
  gate hubs. Run g2 passed the electrical check at both grades.

No cycle changes at any port in operation, and the locked testbench's commit
timing, status-to-burst window and credit reads pass at 12.8 ns, as the
sign-off bench of the new RTL shows (17 of 17 runs). The core reset takes
effect one cycle later than before, so the SPI-4.2 outputs enter and leave
their reset state 3 to 4 core cycles after ``core_rst_n`` changes, where they
took 2 to 3 (the testbench allows 6). The ingress outputs and the ring see the
core reset as before, because ``core_in_reset`` did not move.

3. Result
---------

Run g2 (commit 4d25020's flow) timed by the sign-off command at both grades
(t2) passed every timing check: parasitics, corners, slack and electrical.
The table below gives the endpoints under +1.0 ns at 10 ns, ss, func.

=================== ========== ==========
Setup slack (ns)    Release    Run g2
                    1.1 (t0)
=================== ========== ==========
-1.5 to -1.0        44         0
-1.0 to -0.5        609        0
-0.5 to 0.0         819        0
0.0 to +0.5         467        0
+0.5 to +1.0        379        15
=================== ========== ==========

The worst setup paths of run g2 at 10 ns are these::

    Startpoint: u_burst_sched.rr_ptr_q[5]$_DFFE_PP_            Endpoint: u_burst_sched.offer_ch_q[5]$_DFF_P_    0.9068   slack (MET)
    Startpoint: u_ing_fifo.rd_entry_onehot[23]$_DFFE_PP_       Endpoint: u_fifo_mgr.wr_q[5][6]$_DFFE_PP_        0.9099   slack (MET)
    Startpoint: u_burst_sched.evd_valid_q$_DFF_P_              Endpoint: u_fifo_mgr.room_all[48]$_DFF_P_        0.9231   slack (MET)

The sign-off figures of t2 are setup +0.907 ns at ss and hold +0.084 ns at ff
(func). The project's clock check on the sign-off extraction read insertion
3.104 ns and skew 0.478 ns at ss over 6,077 registers and 18 SRAM pins, and
the SPI-4.2 output registers at most 0.029 ns before the mean. Utilization is
46.39 % on the outline of release 1.1 (46.22 % in try1). Global routing left
17 tracks of overflow that the router cleared, with no violation after
detailed routing.

The ECO was rebuilt from the g2 base by its script at 10 ns. It changed 120
cells, each counted once (its log gives 1 added, 77 moved and 93 resized,
since many cells were both moved and resized), with no flop, and its SPI-4.2 output setup slack at ss rose from +0.268 ns
after the pin move to +0.986 ns at the 6.7 ns budget. The clock frozen and
disturbance checks passed.

4. Found at 10 ns
-----------------

The sign-off bench at 10 ns fails one run, test=fresh, with both the new RTL
and the RTL of release 1.1 (a copy of commit 316bb1e gave the same error at
the same time)::

    fail run/test=fresh: BENCH FAIL 1 errors, first: block of channel 7 sent without credit

A trace of the run shows the cause. The drain of that test writes the
calendar back one ring write at a time while status frames run. The register
file took ``CAL[7]`` = 7 at 101,208 ns, after slot 7 of the frame (101,028 ns)
and before its DIP-2, and the frame was committed at 101,458 ns with channel
40 touched for slot 7, as the Ajman-AGG Interface Specification, section
"Requests that meet", states (a calendar write applies from the slot in the
cycle of the access). The testbench updates its calendar when byte 3 of the
ring frame returns (101,218 ns) and maps every slot of the frame through the
calendar at the DIP-2, so it set channel 7's credit to 0 from that slot's
SATISFIED value and failed the next block of channel 7. The testbench is
locked, so the run stands open in signoff/pending with this cause, with the
coverage and mutant checks at 10 ns that need it.

The mutant draw also moved with the RTL change. With the first form of the
change the general draw caught 25 of 30 (at least 26). Survivor 3 (one
channel's bit of the offer select of a head tag written through) is
observable but needs the offered channel and its first tag write in one
cycle, which the testbench's traffic never gives; the proof
``tests/formal/onehot_select`` and its bad case catch it. Survivor 14 was the
reset synchronizer's test-mode bypass, seen only with ``test_mode`` high;
``make test-mode`` and its bad case catch it. That bypass is now a kit
multiplexer (section 6 below), so the draw took another mutant in its
place, and the check passes with 26 of 30 (survivors 3, 5, 9 and 19).

6. Reset bypass as a kit multiplexer
------------------------------------

The first whole run of the 10 ns layout (commit 25d84bd) failed the
sign-off's crossings check::

    fail reset/core_rst_n: ring_rst_n to u_reg_cdc.read_data[0]: stage 1 of 2 (u_reg_cdc.read_data[0]) must feed one flip-flop of its own clock and nothing else

Synthesis at 10 ns had built the ring reset's test-mode bypass
(``test_mode ? rst_pin_n : rst_sync_n``) as one a222oi cell with the
consensus term ``rst_pin_n & rst_sync_n``. With ``test_mode`` held at 0 that
term changes nothing, but it keeps the asynchronous pin in the cone of every
ring register, which the structural check reads as a pin that enters the
domain without its synchronizer. The bypass of each reset is now an
instantiated ``sky130_fd_sc_hd__mux2_1`` in ``reset_sync``, which synthesis
keeps, and the floorplan stage sets the three of them dont_touch, so that
no repair rebuilds them.

5. Not checked here
-------------------

The figures of this record come from the sign-off command's timing group and
the project's own checks on runs g2 and its ECO, not from a whole sign-off
run. Power at 100 MHz was not measured in these runs.

7. The layout of the release candidate
--------------------------------------

With the kit multiplexers, the next layout (run g3, commit fac9e4f) overflowed
158 tracks at global routing, at the mouth of the middle write channel
(x 303 to 317 um, y 1152 to 1242 um, the place of runs/route_03), and the
router ended with 1,859 violations. The placement showed why the margin there
was gone. The FIFO manager's channel state (``wr_q``, 350 flops) stands in
the northeast cluster at x 2,061 to 2,356 um, while the ingress fence held the
new one-hot read register at x 214 to 288 um, so 50 one-hot nets crossed the
array from the west region beside the write bus. The one-hot register now
stays out of the ingress fence and is placed by its loads, so 6 channel bits
cross in its place (run g4: 13 tracks of overflow, 0 router violations).

Run g4 then failed the sign-off's electrical check on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The layout's ``buffer_ports`` leaves a port whose load is a dont_touch cell
(RSZ-0085 for all three reset pins), and repair had buffered the other two
for their wire. The reset pins now get their buffers one by one, as the test
ports do. Run g5 (commit 9f9dbfa) routed with 1 track of overflow at global
routing and 0 violations, at 46.17 % utilization, and passed the sign-off's
timing group and crossings check at 10 ns (t5). Its worst setup paths at
10 ns, ss, func are these::

    Startpoint: u_fifo_mgr.walk_active$_SDFFE_PP0P_    Endpoint: u_fifo_mgr.wr_q[19][6]$_SDFFE_PP0P_    0.5725   slack (MET)
    Startpoint: u_fifo_mgr.walk_active$_SDFFE_PP0P_    Endpoint: u_fifo_mgr.wr_q[22][6]$_SDFFE_PP0P_    0.5898   slack (MET)
    Startpoint: u_stat_rx.entry_q[4]$_DFFE_PP_         Endpoint: u_stat_rx.stage_q[42]$_DFFE_PP_        0.6027   slack (MET)

and 353 endpoints lie under +1.0 ns, none under +0.5 ns. The project's clock
check read insertion 3.237 ns and skew 0.554 ns at ss on run g5. The whole
sign-off of commit 9f9dbfa is recorded in runs/signoff_08.

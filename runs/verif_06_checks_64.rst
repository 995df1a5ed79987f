Own checks at 64 channels
=========================

The derivative die builds the same RTL with ``AGG_CHANNELS=64``, and
``make DIE=64`` hands that define to the simulator and Verilator runs of the
own checks. Two testbenches and every proof still fixed the channel count
at 50: the credit table's gate test had its own ``CHANNELS = 50``, the room
flag test took the count from the top-level testbench's package, and each
SBY script read its modules with ``-G CHANNELS=50``. The proofs also
compared channel numbers in six bits (``ch < 6'(CHANNELS)``). At 64
channels ``6'(64)`` is 0, so the index assertions of ``channel_index`` and
``onehot_select`` can never hold, and the assumption of ``tag_limit`` on the
watched channel can never be met. The unchanged scripts, read with
``-G CHANNELS=64`` on scratch copies, gave::

  channel_index arb:  Assert failed in poll_arb: channel_index.sv:67.7-67.40, step 1
  tag_limit:          Assumptions are unsatisfiable! ... DONE (ERROR, rc=16)

1. Changes
----------

The credit gate test and the room flag test take ``CHANNELS`` from
``AGG_CHANNELS`` and fall back to 50 without it. The gate test builds the
credit table alone, without the top module that holds the define's fallback,
so it needs its own. The room flag test's declaration hides the package's
``CHANNELS``, and the test fails when the block's room vector has another
width. The gate test's random charges now stop at channel number 63, since
``CHANNELS + 5`` would wrap into channels 0 to 5 at 64 channels. At 50
channels the bound is 55 as before.

Every SBY script has a task for each die (``die50`` and ``die64``, or
``sched_die64``, ``proof_die64`` and so on), which differ only in the
``-G CHANNELS`` of their ``read_slang`` line. ``make formal`` and
``make formal-cases`` run the tasks of the die given by ``DIE``. The checkers
compare every channel number in seven bits.

The scan flush prints the longest chain of each clock domain and fails when a
chain of the stitch report holds more than 1,000 flops, the specification's
limit (section Test). The limit is checked on the report whatever the simulation
gives. The stitcher itself stops at the planned 900.

2. Channel count in each check
------------------------------

The table below gives, for each check, what depends on the channel count.
Every check runs on the RTL or netlist of the die that ``DIE`` selects.

=====================  ============  ==========================================================
Check                  Depends       Reason
=====================  ============  ==========================================================
reset-x, RTL           no            Checks only that the control outputs are known after the
                                     resets at their minimum lengths (1.0, 1.5 and 0.5 us). The
                                     specification derives the 1.5 us ingress minimum from the
                                     walk over 64 channels already.
reset-x, netlist       no            The same testbench on the die's synthesized netlist.
scan-flush             no            Lengths come from the stitch report and the chains from
                                     the netlist. The testbench has 12 chains at both dies
                                     (``SCAN_CHAINS``).
test-mode              no            Reads only the framer's outputs in core reset and the
                                     training after it. The status input never syncs.
ring-reset             no            Writes and reads ``WM[0]``, whose reset value (0x20) does
                                     not depend on the channel count. Both logs match line for
                                     line at 50 and 64 channels.
room-hold              yes           Selections, watermark writes, the status frame (64 slots
                                     plus framing and DIP-2) and traffic cover every channel.
gates, SRAM ports      no            The wrappers have no channel parameter and the same SRAMs
                                     are used at both dies.
gates, credit table    yes           The table is built with ``CHANNELS`` (16 gate groups at
                                     64 channels, 13 at 50).
formal, all five       yes           Each reads its modules with the channel count.
=====================  ============  ==========================================================

3. Results
----------

Every target was run at 50 channels on commit b69668f as it stands and again
with these changes, and at 64 channels with these changes, each in a build
folder of its own (``make DIE=64 BUILD=... TARGET``). The 64-channel netlists
were the derivative's synthesized netlist and its placed netlist with the
stitch report. The scan flush, its cases and the four-state reset were run
again on the derivative's final netlist once it was built, and passed with
the same figures. At 50 channels the logs before and after the change are the
same line for line, once paths, wall times and the line numbers of the
testbenches are set aside. The only other differences are the three new
lines of the scan flush and the new bad case.

==================  ==============  ==============  =============================================
Target              50, before      50, after       64
==================  ==============  ==============  =============================================
reset-x-rtl         PASS            PASS            PASS, 424 / 426 / 106 samples, none unknown
reset-x-netlist     PASS            PASS            PASS, the same counts
test-mode           PASS            PASS            PASS, 114 cycles with training
ring-reset          PASS, 38 runs   PASS, 38 runs   PASS, 38 runs
room-hold           PASS, 24 runs   PASS, 24 runs   PASS, 24 runs
gates               PASS, 6 runs    PASS, 6 runs    PASS, 6 runs
scan-flush          PASS            PASS            PASS, 12 chains, 8,643 flops
formal              PASS, 7 tasks   PASS, 7 tasks   PASS, 7 tasks
==================  ==============  ==============  =============================================

The room flag test gives the same least margins at both channel counts (12
core edges at a 2 ns aperture and 11 at 12.7 ns with the 12.8 ns core, 18 and
16 with the 10 ns core). Its first run checks 1,088 selections at 64 channels
against 1,010 at 50. The credit table's gates are open in 6.0 % of the group
cycles at 64 channels (seed 1) against 6.7 % at 50.

4. Scan chains
--------------

The derivative's stitch report gives nine core chains, two ingress chains and
one ring chain. The scan flush passes every chain, on two successive builds
of the placed netlist and on the final netlist, all with the same stitch
report::

  scan flush: longest core_clk chain 805 flops (chain 2)
  scan flush: longest ing_clk chain 671 flops (chain 10)
  scan flush: longest ring_clk chain 63 flops (chain 11)
  scan flush: PASS, 12 chains, 8643 flops

The table below compares the domains of the two dies.

==========  ======  ===============  ======  ===============
Domain      50 channels              64 channels
----------  -----------------------  -----------------------
            Flops   Longest chain    Flops   Longest chain
==========  ======  ===============  ======  ===============
core_clk    6,077   676 (chain 4)    7,239   805 (chain 2)
ing_clk     1,257   629 (chain 10)   1,341   671 (chain 10)
ring_clk    63      63 (chain 11)    63      63 (chain 11)
==========  ======  ===============  ======  ===============

The ingress domain gains 84 flops, three times the 28 room-flag synchronizer
flops that the derivative's plan counts, and the core domain gains 1,162
where the plan has about 1,200. Every chain stays below the planned 900.

5. Bad cases
------------

Each bad case fails at both channel counts, on the error that its header
names. The table gives the new case and the failures at 64 channels that
differ from those at 50.

=========================================  ==============================================================
Case                                       Failure at 64 channels
=========================================  ==============================================================
``scan_chains_bad_long.rpt`` (new)         ``scan flush: FAIL chain 4 holds 1001 flops, over the limit of
                                           1000``, at 50 and 64 channels
``room_hold_bad_short_hold.patch``         channel 60 selected in ingress cycle 4120, 7 cycles after its
                                           segment, in both simulators
``scan_flush_bad_swap.txt``                chains 0 and 1 of the placed netlist (804 flops each)
``gates_bad_*.patch``, five cases          each on its named error, as at 50 channels
``reset_x_bad_ing_addr.patch``             ``ing_addr``
``test_mode_bad_core_reset.patch``         no training word
``ring_reset_bad_rdata_reset.patch``       every one of the 38 runs, as at 50 channels
formal, four cases                         each proof fails as at 50 channels (see section 6)
=========================================  ==============================================================

The new report is shaped as the derivative's plan, with core chain 4 at 1,001
flops. Its simulation fails too, because the netlist's chains are shorter,
and the case requires the line of the limit.

6. Proofs
---------

The proofs were run with two processes a proof, on a machine shared with
layout runs. The table gives the status and wall time of each task.

==================  ================  ================  ================
Proof               50, before        50, after         64
==================  ================  ================  ================
channel_index       PASS, 3 / 59 s    PASS, 2 / 57 s    PASS, 2 / 11 s
hold_after_reset    PASS, 3 s         PASS, 2 s         PASS, 3 s
onehot_select       PASS, 84 s        PASS, 86 s        PASS, 131 s
tag_limit           PASS, 1,013 s     PASS, 937 s       PASS, 1,279 s
tag_pointer_reset   PASS, 88 / 187 s  PASS, 62 / 144 s  PASS, 97 / 252 s
==================  ================  ================  ================

The two times of ``channel_index`` are its tasks ``arb`` and ``sched``, and
those of ``tag_pointer_reset`` its bounded trace and its induction. At 50
channels the status lines and the failed assertions of the bad cases are the
same before and after the change, except for the line numbers of
``channel_index.sv``.

At 64 channels ``channel_index`` states that no per-channel read is out of
range: the offered, active and event channels of the scheduler, and the poll
pointer, the polled channel and the selected channel of the arbiter, are
each below 64. Every six-bit number names a built channel, so the proof now
holds by the widths alone and no RTL can fail it. Its bad case, a poll
pointer that counts on past the last channel, is the RTL itself at 64
channels, because the pointer wraps after 63 by its width, and it is run at
50 channels only. The other four bad cases fail at 64 channels as at 50::

  tag_limit_bad_blind:               Assert failed in fifo_mgr: tag_limit.sv:207
  hold_after_reset_bad_pav:          Assert failed in poll_arb: hold_after_reset.sv:34
  onehot_select_bad_offer_through:   Assert failed in burst_sched: onehot_select.sv:115
  tag_pointer_reset_bad_short_reset: trace FAIL, induction ERROR

A failing bad case also shows that the assumptions of its proof can be met at
64 channels.

7. Not run or not checked
-------------------------

* ``tag_limit`` took 21 minutes at 64 channels, over the 15 minutes aimed
  at. On the same machine it took 16 minutes at 50 channels, where the
  record "Mutant survivors and checks of release 1.1" (section 5) gives
  451 s.
* The induction task of ``tag_pointer_reset_bad_short_reset`` ends with an
  engine error at both channel counts, and the case passes on its bounded
  trace alone, as it did before.
* The header of ``scan_flush_bad_swap.txt`` gives 644 flops for chains 0 and 1,
  which neither die has now (675 at 50 channels, 804 at 64).
* The scan flush does not check that a chain never ends on the first stage of
  a synchronizer. The stitcher enforces that rule.
* The four-state reset and test mode benches run at the 12.8 ns core period
  only, at both dies, as before.
* CI runs the checks and their cases at 50 channels only. The 64-channel runs
  and every proof are run by hand.

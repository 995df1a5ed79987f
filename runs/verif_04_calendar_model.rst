verif_04: the testbench's calendar model
========================================

At the 10 ns core period the testbench's run ``test=fresh`` failed on the RTL
of release 1.1 and of the release 1.2 candidate (DR-40)::

  ERROR 102008.10 ns: block of channel 7 sent without credit

The drain of the run rewrote CAL[7] in the register file at 101,208 ns, after
slot 7 of a frame was on the pins (101,028 ns) and before that frame's DIP-2.
The receiver counted slot 7 for channel 40, as the interface specification's
table of requests that meet states (a calendar write applies from the slot in
the cycle of the access). The bench mapped every slot of the frame through the
calendar as it stood at the DIP-2, so it set channel 7's credit to 0 and
failed its next block. It failed 2 of 60 seeds at 10 ns and none at 12.8 ns.

Change
------

The change is ``git diff cd2cbb3 -- tb/ajman_agg_tb.sv tb/agg_ref_pkg.sv``
(release 1.1's bench against this one). It holds the model below and added
tests. No existing check, tolerance, bound or run length was eased.

* Each calendar slot is mapped through the entry in force when the slot is on
  the pins.
* The cycle of the register access is not visible at the pins. It lies
  between byte 3 of the ring write entering the node and the node being free
  again, 16 ring cycles after byte 0. A slot whose entry has a write with
  that window over the slot, with two core cycles of margin for the
  receiver's staging, may count for the old or the new channel.
* Such a slot leaves its channels' credit open. The credit model then holds up
  to 8 candidate values for each such channel, and any value beyond that, and
  a check passes when one candidate passes it, until a later commit or a loss
  of sync sets the credit again. The block-without-credit check takes the
  highest candidate, and the early-end, work-conserving and starvation checks
  the lowest. A channel that may or may not be fresh ends its latency watch
  unchecked. Where the candidates agree, every check is exact as before.
* Each run prints ``FIGURE calendar_unchecked_slots`` with the number of such
  slots in committed frames.

Added tests:

* ``test=fresh`` ends with a phase in which each group of four channels that
  shares a gate of the credit table keeps one calendar entry, for its first to
  fourth channel in turn, while its other entries name unbuilt channels. Every
  commit then loads one channel of a group alone, and the entries move while
  frames run. The run grows from 205 us to 360 us of simulated time. This
  catches mutant survivor 9 (the load term of channel 15 inverted), which only
  the credit table's unit test caught before::

    channel 15 has credit 8 and data, but the link is idle

* A burst that a commit cuts, whose channel is fresh in that commit and still
  has credit and stored data, must start again in the same cycle
  (specification section 5, Restart). ``test=latency`` must see at least 20
  such restarts, and saw 37 to 145 over seeds 1 to 5 at both periods. This
  catches mutant 90 (``cut_fresh_q`` inverted), which survived the first
  draw at 10 ns.

Bad case
--------

``tests/cases/bench_bad_calendar_at_dip2.patch`` makes the RTL's receiver
stage each slot by its entry and map the frame through the calendar at the
DIP-2, which is the old bench's model. ``make bench-cases`` applies it to a
copy of the RTL and requires ``test=fresh`` to fail::

  ERROR 150883.10 ns: channel 3 has credit 4 and data, but the link is idle

Before the group phase existed the patch passed every run at seed 1 at both
periods. With it, the patch failed all 40 runs of seeds 1 to 20 at both
periods.

Results
-------

``test=fresh`` was run over seeds 1 to 60 at each core period on the
simulator build that the sign-off uses (Verilator).

==========  ========  =====================================
Period      Failures  Unchecked slots per run (min / max / total)
==========  ========  =====================================
12.8 ns     0 of 60   246 / 250 / 14,903
10.0 ns     0 of 60   319 / 319 / 19,140
==========  ========  =====================================

At 10 ns the ring period is exactly five core cycles, so the count does not
change with the seed. The sweep was run twice, on the bench before its last
edit and on the committed bench (commit 1317079), with the same figures.

The sign-off's checks with the final bench:

==========================  ===========================  ===========================
Check                       12.8 ns                      10 ns
==========================  ===========================  ===========================
bench                       PASS, 17 items               PASS, 17 items
mutants, all modules        27 of 30 (90 %)              27 of 30 (90 %)
mutants, control logic      18 of 20 (90 %)              18 of 20 (90 %)
coverage, lines / branches  100 % / 99.735 %             100 % / 99.735 %
==========================  ===========================  ===========================

The survivors at both periods are 3, 5, 19, 95 and 99, each with its proof in
``tests/formal/``. Before this change the draw at 12.8 ns caught 26 of 30 and
18 of 20, and no draw could be made at 10 ns.

Not covered
-----------

All twelve runs were also run over seeds 1 to 10 at both periods (240 runs).
One failed: ``test=latency`` at 10 ns with seed 6, on a stimulus goal of the
run, not on a check of the design::

  ERROR 206428.90 ns: no training became due 3 cycles after a DIP-2

The bench of the release 1.2 candidate fails the same seed the same way. The
sign-off runs seed 1, which passes. The gate-level runs of the new bench were
left to the whole run.

Stimulus goal of test=latency
-----------------------------

After release 1.2 the run's stimulus was changed, not its goal: it writes 14
random DATA_MAX_T values as before and then goes on, up to 40, until a
training has become due at every cycle of the status frame after its DIP-2.
A seed whose first 14 values cover the frame draws nothing more and runs
exactly as before. ``test=latency`` was run over seeds 1 to 20 at both
periods on the four-state simulator, with the bench before and after, and
with the bench after also on the simulator build that the sign-off uses,
which gave the same counts in every run:

==========  ===============  ===============  ===========================
Period      Bench before     Bench after      Runs that changed
==========  ===============  ===============  ===========================
12.8 ns     19 of 20 pass    20 of 20 pass    seed 20 (5,194 bursts in
            (seed 20 fails                    place of 2,360)
            on the goal)
10.0 ns     19 of 20 pass    20 of 20 pass    seed 6 (2,615 bursts in
            (seed 6 fails)                    place of 2,371)
==========  ===============  ===============  ===========================

Every other run gave the same burst, training and frame counts as before,
seed 1 among them, so the sign-off's bench, coverage and mutant runs at seed 1
are those of release 1.2.

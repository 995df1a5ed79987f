Testbench at 64 channels
========================

The 64-channel die carries the RTL of release 1.2 with ``CHANNELS`` = 64,
which reaches the RTL through the define ``AGG_CHANNELS``. The testbench now
takes its channel count from the same define, with the same fallback to 50,
so one bench serves both dies. It still checks the count at the start of
every run: ``WM[CHANNELS - 1]`` must read its reset value 32, and below 64
channels ``WM[CHANNELS]`` must read 0.

Before the change the bench of release 1.2, built with ``AGG_CHANNELS=64``,
failed all twelve runs at 12.8 ns on the four-state simulator within
2.3 us, when the block polled a channel that the bench took as not built::

  ERROR 2285.45 ns: poll of channel 50

Change
------

The change is ``git diff 0d59f6e -- tb/`` (release 1.2's bench against this
one). Besides the stimulus change of ``test=latency`` made after release 1.2
(verif_04), it holds only what 64 channels need and the added test and figure
below. No check, tolerance, bound or run length was eased, and every run at
50 channels is unchanged at seed 1.

* The channel count is ``AGG_CHANNELS``, or 50 without the define.
* The check that every poll names a built channel compared ``ing_addr``
  with ``6'(CHANNELS)``, which is 0 at 64 channels. It now compares in 7 bits.
* ``test=credit`` holds a large credit in every channel while frames run
  over a calendar of unbuilt channel numbers. With all 64 numbers built, the
  calendar holds only channel 63 instead, which stays STARVING, so every
  frame sets its credit again while the other 63 channels keep theirs and
  spend it block by block. Channel 63 is left out of the spending check. The
  writes and reads of unbuilt registers have nothing to do at 64 channels.
* ``test=ring`` writes and reads ``WM``, ``MB1`` and ``MB2`` of channel 63 as
  unmapped addresses only where channel 63 is not built.
* ``test=fresh`` ends with the phase in which every commit loads one channel
  of each credit gate group alone. At 50 channels the other entries of each
  group name unbuilt channels. At 64 channels the calendar is cut to 16
  entries, one per group, repeated twice, so that the frame period is 34
  slots and meets the frame bounds of the Ajman-AGG Specification, section
  Training. The length changes only out of sync, so the frames stop until
  sync is lost before the phase and again after it, when the reset calendar
  is written back. A frame in which a write lands between the two
  repetitions of its entry can load two channels of that group.
* Every run prints ``FIGURE credit_wild_channels``, the number of channels
  whose credit model reached its fallback to any value at least once.
* The ingress reset runs keep channel 63 open at every ingress reset at 64
  channels, as described below.

Results
-------

The sign-off's bench group was run on each configuration
(``signoff run CONFIG --only bench -j 4``), which builds the bench with the
simulator build that the sign-off uses and runs seed 1. Every run passed.
The times are the simulator's wall time of each run.

=====================  =============  =============  =============  =============
Run                    50 ch 12.8 ns  50 ch 10 ns    64 ch 12.8 ns  64 ch 10 ns
=====================  =============  =============  =============  =============
test=workload          PASS 1.02 s    PASS 1.04 s    PASS 1.24 s    PASS 1.21 s
test=latency           PASS 0.52 s    PASS 0.71 s    PASS 0.75 s    PASS 0.95 s
test=status_err        PASS 0.50 s    PASS 0.50 s    PASS 0.75 s    PASS 0.63 s
test=ingress_err       PASS 0.67 s    PASS 0.83 s    PASS 0.74 s    PASS 0.90 s
test=credit            PASS 3.43 s    PASS 3.25 s    PASS 3.96 s    PASS 3.67 s
test=watermark         PASS 0.94 s    PASS 1.22 s    PASS 0.75 s    PASS 0.85 s
test=ring              PASS 2.39 s    PASS 2.87 s    PASS 2.81 s    PASS 3.39 s
test=reset_alone       PASS 0.53 s    PASS 0.64 s    PASS 0.60 s    PASS 0.70 s
test=ing_reset_abort   PASS 0.46 s    PASS 0.61 s    PASS 0.52 s    PASS 0.77 s
test=reset_all         PASS 0.46 s    PASS 0.70 s    PASS 0.69 s    PASS 0.72 s
test=poll              PASS 0.69 s    PASS 0.62 s    PASS 0.70 s    PASS 0.76 s
test=fresh             PASS 0.85 s    PASS 0.97 s    PASS 0.81 s    PASS 0.93 s
All runs (sign-off)    12.4 s         13.6 s         14.3 s         15.5 s
=====================  =============  =============  =============  =============

All runs stay within the sign-off's 40 s. The figures of the same runs are
below. The acceptance figure comes from ``test=workload``, with every
channel active and 64-byte bursts, and the latency is the worst over the
twelve runs.

===============================  =======  =======  =======  =======
Figure                           50 ch    50 ch    64 ch    64 ch
                                 12.8 ns  10 ns    12.8 ns  10 ns
===============================  =======  =======  =======  =======
ingress_accept_pct               100.000  100.000  100.000  100.000
status_to_burst_cycles (worst)   10       10       10       10
calendar_unchecked_slots (most)  247      319      249      315
credit_wild_channels (most)      0        0        0        0
===============================  =======  =======  =======  =======

The same twelve runs were made at both periods on the four-state simulator,
at 50 and 64 channels, with the same verdicts and figures.

The logs of all twelve runs at 50 channels at both periods were compared
with those of the bench before the change, on both simulators. The only
line of the bench that differs is the added ``FIGURE credit_wild_channels 0``.
The simulators' own messages differ only in the source line of ``$finish``
and, on the four-state simulator, in the form of one file path in a warning.

Credit fallback
---------------

Where calendar writes leave a channel's credit open over more than eight
candidate values, the credit model takes any value for that channel until
a commit sets it, and the channel's credit goes unchecked until then. No run
reached this fallback. ``credit_wild_channels`` is 0 in all 48 runs above,
so the sign-off runs, which run seed 1, never leave a channel's credit
unchecked this way. ``test=fresh``, which has the most open slots, was also
run over seeds 2 to 11 at both dies and both periods on the four-state
simulator, and gave 0 in all 40 runs. With the candidate limit set to one in
a scratch copy of the model, ``test=fresh`` at 64 channels gave 63, so the
figure counts.

Ingress reset with channel 63 open
----------------------------------

At 50 channels channels 50 to 63 are never open, so the EOP-abort walk's
last channel was never tested with an open packet (design review finding
D64-1). At 64 channels the three ingress reset runs now do this at every
ingress reset, each at the specification's minimum length of 1.5 us:
``test=ing_reset_abort`` (20 resets) and ``test=reset_alone`` (3) with the
ingress reset alone, and ``test=reset_all`` (16) with all three resets
together. Before each reset channel 63 gets a 256-byte packet of which only
the first segment is sent, so the reset finds it open. During the reset the
mapper gives up the rest of that packet and queues a new one, and only
channel 63 offers data until the first selection after the release. That
selection must be channel 63, with the SOP of the new packet, and the open
packet must leave with EOP abort. At 50 channels none of this runs.

Each run prints its count at 64 channels::

  NOTE channel 63 open at 20 ingress resets and selected first after 20

The bad case ``tests/cases/bench_bad_walk_64.patch`` ends the walk at
channel 62. Built with ``AGG_CHANNELS=64`` as the sign-off builds the bench,
and on the four-state simulator, it fails ``test=ing_reset_abort`` and
``test=reset_alone`` at both periods::

  ERROR 17430.30 ns: channel 63: aborted packet of 164 bytes matches no expected packet (2 pending)

The packet is channel 63's open prefix merged with the new packet, because
the reset left channel 63 open. ``test=reset_all`` passes on the bad case,
because the core reset of each round clears the open-packet vector, so no
abort is owed there. The stimulus checks were also seen to fail once each
on the four-state simulator, in scratch copies of the bench: with channel
63's packet shorter than one segment, with every channel offering data after
the release, and with the frames left running where ``test=fresh`` waits
for the loss of sync::

  ERROR 91482.41 ns: channel 63 has no open packet before the ingress reset
  ERROR 15376.93 ns: first selection after the ingress reset is channel 0, not 63
  ERROR 200751.90 ns: status receiver model still in SYNC with the frames stopped

The calendar case of verif_04 (``bench_bad_calendar_at_dip2.patch``), which
at 50 channels only the group phase of ``test=fresh`` catches, is caught at
64 channels by the short calendar phase. On the four-state simulator it
passes ``test=fresh`` at both periods with that phase taken out, and fails
with it::

  ERROR 201251.10 ns: block of channel 9 sent without credit

Not covered
-----------

* At 50 channels the walk's last built channel (49) is never open at an
  ingress reset either. The bad case above, built at 50 channels, passes all
  three reset runs at 12.8 ns on the four-state simulator. The 50-channel runs were kept as they are.
* At 64 channels channel 63 does not hold a large credit through many frames
  in ``test=credit``, because it is the channel that the calendar names.
* ``make bench-cases`` lists only the two cases of the 50-channel die and
  builds them with the die's define. At 64 channels both still fail their
  runs on the four-state simulator, but on other errors than their headers name
  (``block of channel 9 sent without credit`` and
  ``channel 23: good packet of 6 bytes matches no expected packet``), because
  a payload channel number plus 14 names a built channel there. The new case
  is not yet in that list.
* The gate-level runs, coverage and mutants of the new bench were not run.

Mutant survivors and channel numbers that are not built
========================================================

1. Cause
--------

The mutant check of the last sign-off left seven survivors, 90.0 % of the
general draw and 80.0 % of the control draw caught. Two of them showed real
gaps in the testbench. Survivor 27 (``has_data`` of channel 14 taken as true
while its head tag is being read) needs a channel that is alone eligible
right after its own burst, with a second packet end stored, and no run had
one channel with short packets behind each other. Survivor 97 (bit 7 of the
credit of channel 17 lost) needs a credit above 128 blocks on that channel,
and only channel 0 ever had one. Both mutants act on one channel only, so a
test on a single chosen channel does not kill them.

The equivalence jobs take an x of the RTL as any value, because a channel
number from 50 to 63 would read outside the per-channel arrays. No run
checked that such a number is never formed, and no run gave the block
register addresses or calendar entries of such numbers while traffic ran.

2. Tests
--------

Two phases were added to the credit run, and two assertions to every run.

* Every channel in turn is the only one with credit, with 14 packets of 1 to
  8 bytes stored, so that each burst ends in a single-row block and the next
  head tag is still in flight when the channel could be offered again. The
  bench's rule that a payload control word is followed by data catches the
  early grant.
* Every channel gets a MaxBurst1 from 129 to 190 blocks from one frame, and
  the calendar then holds only the numbers 50 to 63. The frames stay good,
  no channel is touched again, and each channel must spend exactly its
  credit on its traffic, 7,975 blocks in all. During that traffic the ring
  writes ``WM``, ``MB1`` and ``MB2`` of channels 50 to 63 and reads them back
  as 0, reads the calendar back, and the registers of the built channels are
  read back unchanged afterwards.
* ``ingress_channel_built`` holds ``ing_addr`` below ``CHANNELS`` in every
  ingress cycle, and ``spi_channel_built`` the ADR of every payload control
  word, from the first reset on, in both simulators.

The interface specification now has a subsection on channel numbers that are
not built, with the outcome of each register and calendar access.

Each kill was shown on a scratch copy of the RTL with the mutation applied
(channel 14 and channel 17 only, as the sign-off applies them): the credit
run fails with ``payload control word for channel 14 not followed by data``
and ``channel 17 has had credit and data for 1500 cycles without a burst``,
and passes on the RTL as it is.

3. Survivors that no input reaches
----------------------------------

Survivors 5 and 96 change the tag clause of rule 4 and the room flag of
channel 22 in the cycle in which its tag is written. The SBY proof
``tag_limit`` (smtbmc with z3, k-induction of depth 4) takes the FIFO
manager alone, with a watched channel that may be any of the 50, and the
rest of the block as assumptions: legal watermarks, reads only of stored
data, segments that end at EOP or at the 16th word, and a new segment only
after a room flag computed at least two cycles after the previous segment
ended, which is what the 16-cycle hold covers (specification, section 4).
It proves that rule 4 never applies, that no word follows a tag of its own
channel in the next cycle, and that a room flag computed with a tag pending
falls in that blind window. Survivor 5 then changes nothing, and survivor 96
changes only a room flag that reaches the arbiter while the channel is held.
The hold timing across the clocks is the specification's argument, not part
of the proof.

Survivor 19 sets stage 13 of the hold release line during an ingress reset.
The SBY proof ``hold_after_reset`` shows that no channel is held in the three
cycles after a reset of any length, and that release falls in the second.
Survivor 100 keeps the tag read pointer of channel 8 through the first cycle
of a core reset only, which a reset of two cycles or more overwrites. The
minimum core reset is 1.0 us. Survivor 110 drops the offer hold after a
payload control token. That hold matters only when the first block of a
burst fails its check, which is itself a burst without data, and the bench
fails every run in which one occurs. No proof was written for 100 and 110.

4. Runs and figures
-------------------

The sign-off command ran with ``--only bench,coverage,mutants`` on the
working tree, and every run passed on the RTL in both simulators. Its mutant
check ends::

    PASS  mutants      2 of 2 items passed, 1069 s
            note: survivor 5 (all): rtl/fifo_mgr.sv:205: u_fifo_mgr.tags_15_c stuck at 0 ...
            note: survivor 19 (all): bit 0 of a constant inverted in 'memwr_v2', ...
            note: survivor 96 (control): rtl/fifo_mgr.sv:101: u_fifo_mgr.tags_14[22] inverted
            note: survivor 100 (control): rtl/burst_sched.sv:517: u_burst_sched.rst_n stuck at 1 ...
            note: survivor 110 (control): rtl/burst_sched.sv:436: the value after ...

``make formal`` proved all four tasks in 7.6 minutes (``tag_limit`` 406 s,
``channel_index`` 46 s, ``hold_after_reset`` 2 s), and ``make formal-cases``
saw each of its three patched copies fail its proof.

The table compares the last sign-off's mutant check with this one.

================================  ======================  ======================
Item                              before                  after
================================  ======================  ======================
general draw caught               27 of 30, 90.0 %        28 of 30, 93.3 %
control draw caught               16 of 20, 80.0 %        17 of 20, 85.0 %
survivors                         5, 19, 27, 96, 97,      5, 19, 96, 100, 110
                                  100, 110
lines, branches                   100.0 %, 99.47 %        100.0 %, 99.47 %
bench time, 12 runs (sign-off)    7.4 s                   7.6 s
================================  ======================  ======================

5. Unchecked
------------

The hold covering the room flag path is argued from the clock periods and
not proved. Inside the block, the channel numbers that index per-channel
arrays are proved below ``CHANNELS`` by the SBY proof ``channel_index``, but
the bench cannot reach them and sees only those that reach the pins. The
proofs and their failing cases run outside CI.

Two ingress faults and their tests
==================================

Two faults in the RTL of releases 1.2 and 1.3 were shown by directed
input sequences at the pins. Both dies had them at both grades.

* A word with no selection outstanding, on the pins one ingress cycle
  before a selection, was taken as the first word of that selection's
  segment. The arbiter attributed the word in its input register with
  ``queue_count``, which already counts a selection decided in the word's
  own cycle, although that selection reaches the pins one cycle later. A
  stray word with EOP was stored as a one-word packet sent with EOP abort,
  ended the segment and freed the selection, so the real packet's words were
  then discarded as words without a selection. A stray word without EOP
  shifted the segment by one word.
* A channel with a watermark of 1 to 3 words stopped for good after a packet
  that opened inside a segment (a missing SOP, then an SOP on the sixth
  word). The 11 words stored from the SOP gave two blocks, and the 3 that
  were left kept the room flag at 0 (fill 3 against ``WM`` = 1 to 3) while
  the scheduler waits for 4 words or a packet end, so the channel was
  neither selected nor granted again.

Change
------

Commit 26e693b changes the RTL. The arbiter's segment tracking, word
counter and no-selection flag use ``queue_count`` less a selection in the
output register (``word_owned``), the count of selections outstanding at the
pins in the word's cycle. The room flag is also set below a fill of 4 words
for every non-zero watermark. The interface specification states the
resulting room rule in its section on polls and selections.

The testbench gains two tests. The sign-off takes at most twelve bench runs
and design.json already named twelve, so each new test runs after an
existing one in the same run (``+test=poll,stray_select`` and
``+test=watermark,low_watermark``), after putting WM, MB1 and MB2 back to
their reset values and clearing the counters and their model. Each also runs
alone, which is how the bench cases call it.

* ``test=stray_select`` arms a stray word on one channel while nothing else
  is in flight, then gives that channel a packet. When the mapper model
  answers the channel's poll in cycle t, it places the stray word on the
  pins in cycle t + 1, t + 2 or t + 3, that is 3, 2 or 1 cycles before the
  selection, and the bench checks that the selection is on the pins in
  cycle t + 4. Four kinds of stray word (SOP, EOP, ``ing_mod`` = 1 and bad
  parity as in the failing case; SOP and bad parity; EOP alone; neither) at
  each of the three leads precede a 12-byte and a 100-byte packet, 24 cases
  on channels of their own. Every packet must leave whole, ``CNT_PROTO``
  must equal the number of stray words and ``CNT_PARITY`` those with bad
  parity.
* ``test=low_watermark`` sets ``WM`` to 1, 2 and 3 on channels 2,
  ``CHANNELS / 2`` and ``CHANNELS - 1`` in turn, with every other setting at
  reset, every frame STARVING and the receiver in SYNC. Each channel gets a
  30-word packet whose first word lacks SOP and whose sixth word has SOP,
  then a good 64-byte packet. Both packets must leave within 4000 core
  cycles, and ``CNT_PROTO`` must rise by exactly one per channel (rule 3 on
  word 0, rule 2 on words 1 to 4).
* ``settle_check`` in ``test=watermark`` compares the fill with the
  watermark that the room flag uses, 4 for a watermark of 1 to 3.

The pin timing of the stray case was read in a four-state simulator trace
at 50 channels: poll of channel 1 in cycle 978, PAV in 979, the stray word
in 981, the selection in 982 with the stray word in the input register and
``word_nosel`` = 1, and the segment from cycle 984.

Bench cases
-----------

Two cases in ``tests/cases/`` each restore the code of one fault on a copy
of the RTL, and ``make bench-cases`` must see the named run fail on the
named message. Both run at 50 and at 64 channels.

=========================  =========================  ===================================================
Case                       Run                        Message on the faulty RTL
=========================  =========================  ===================================================
bench_bad_stray_select     ``test=stray_select``      channel 1: packet of 12 bytes not delivered whole
                                                      after a stray word at lead 1
bench_bad_low_watermark    ``test=low_watermark``     channel 2 stopped at a watermark of 1, 0 of 2
                                                      packets delivered in 4000 cycles with 3 words
                                                      stored
=========================  =========================  ===================================================

On the faulty arbiter the stray run also reports an aborted packet of
4 bytes that matches no expected packet, and stops at 25 errors. Each case
fails only its own test, and the other tests pass with either fault.

Results
-------

``signoff run CONFIG --only bench -j 4`` on commit c32dde9's bench with the
mended RTL passed every run at 50 channels at 12.8 ns and 10 ns and at
64 channels at 12.8 ns (12 of 12 runs each; 16.4 s, 17.4 s and 18.9 s of
simulation for all runs). ``make bench-cases`` passed at 50 channels. At
64 channels the three cases were run one at a time
(``make DIE=64 bench-cases BENCH_CASES=...``), each failing as it must; the
single command and the 64-channel bench at 10 ns run in ``make signoff``.
Coverage and mutants were not run here; they run in the sign-off.

Not covered
-----------

* Stray words are placed only while one channel is selected alone with
  nothing else in flight. Stray words under load are not tested.
* One of the 24 stray cases (no SOP, no EOP, 12-byte packet, lead 1) also
  passes on the faulty arbiter; the other lead-1 cases fail there.
* ``test=low_watermark`` does not check the fill bound under traffic at
  watermarks of 1 to 3, and no test shows that a watermark of 0 holds a
  channel off.

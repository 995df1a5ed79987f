Mutant survivors and checks of release 1.1
==========================================

1. Survivors
------------

The mutant check of the whole run signoff_06 (RTL of release 1.1) caught 27
of 30 in the general draw and 17 of 20 in the control draw, and left six
survivors. Four are those of release 1.0 under new numbers (5, 19, 95, 99,
109 were 5, 19, 96, 100, 110). One is new with the clock gates::

    note: survivor 9 (all): rtl/credit_tbl.sv:47: 'clear_all || (commit && commit_touched[c])' inverted, in the logic of u_credit_tbl.load

The check applies a mutant inside a loop to one channel. With the term
inverted, that channel's load request is high in almost every cycle, which
only opens its group's gate more often, and low in a clear or a commit that
touches it. The group's gate then stays closed only if a commit touches
that channel and none of the other three channels of its group, and none is
charged. The locked bench never commits to one channel of a group alone, so
the mutant survives it. The input is legal, so no proof can close it. The
unit test of the credit table (``make gates``) commits to each channel
alone, and its bad case ``gates_bad_load_one_channel`` applies this mutant
to channel 5 and fails::

    cycle 94: credit of channel 5 is 0, 57 expected

That test has its own top, so it does not count in the sign-off's draw. The
mutant check passes (90 % and 85 % against 85 % and 70 %), and an open row
under a passing check is refused by the sign-off command, so survivor 9 is
listed in the README and here.

2. Survivor 99, proved
----------------------

Survivor 99 (release 1.0 number 100) keeps the tag read pointer of channel 8
through a core reset cycle when a row event for that channel arrives in it.
The SBY proof ``tag_pointer_reset`` runs the scheduler and the FIFO manager
twice on the same free inputs from a start of zeros, the second scheduler
with the mutant, and asserts that every output of the two pairs is equal in
every cycle. The FIFO manager is in the pair because it is the only reader
of ``tag_rd_all``. The induction (smtbmc with z3, depth 2) asserts every
register equal to its twin, except channel 8's pointer while the reset is
low and the FIFO manager's unreset ``last_two`` in the cycle after a reset,
which its reader ``last_advance`` ignores. The only assumption is that a core
reset lasts two cycles or more. It holds in functional mode, where the
internal reset comes from the two-stage synchronizer and the pin's minimum
of 1.0 us is about 78 core cycles. In test mode the pin drives the reset
directly, and that case is not covered. The mutated copy is made from the
RTL by a text substitution at run time, which stops the proof when its
pattern is missing. A bounded run of 8 cycles fails at step 7 when the reset
rule is dropped (``make formal-cases``).

3. Survivor 109, not proved
---------------------------

Survivor 109 (release 1.0 number 110) never sets the offer hold after a
payload control token. The hold matters only when the first block of the new
burst fails its check. The invariant tried states that whenever the hold is
set for a watched channel, the sequencer is busy, so the hold never changes a
start. Its base case passed to depth 6. The induction needed about 25
supporting invariants (sequencer flags, the event and read pipelines, the
eligibility mask, the block checks, the prefetch in flight, and the stored
tags as a queue of 16) and closed at depth 2 with 4 tags a channel and 4
channels. With the real bound of 15 tags, z3 and yices gave no answer in 5
to 8 minutes at 4 channels, and z3 ran past 20 minutes at 50 channels. PDR
did not converge. No proof ships, and the survivor rests on the argument of
runs/verif_01_survivors_channels.rst.

4. Room flag age
----------------

The hold that covers the room flag path across the clocks was argued and is
now asserted in a test beside the locked bench (``make room-hold``). It runs
the whole block for 20,000 ingress cycles in eight runs, with both clocks at
0 or +-100 ppm, random start phases, and a capture aperture of 2 ns (12.7 ns,
nearly a cycle, in two runs) within which a synchronizer is taken to resolve
late. For every selection of a channel after an earlier segment of it, the
test finds the core edge that computed the room flag behind the selection and
the core edge that wrote the segment's last word, through a model of the
ingress FIFO, and requires the flag to be at least two edges newer. Each run
checks about 950 to 1,000 selections. The least margin was 12 core edges at
2 ns and 11 at 12.7 ns. A copy with the hold cut to 2 cycles fails in both
simulators (``make room-hold-cases``)::

    ROOM-HOLD ERROR at 39095.040 ns: channel 0 selected in ingress cycle 3040, 7 cycles after its segment, on a room flag from core edge 3052; its last word was written at edge 3051 (3051 with late pointer capture), so the flag must come from edge 3053 or later

On scratch copies, a hold of 3 failed every run, 4 passed at 2 ns and failed
at 12.7 ns, and 5 passed every run.

5. Runs
-------

``make formal`` proved every task in 10 min 55 s on two processes a task
(``tag_limit`` 451 s, ``tag_pointer_reset`` 61 s bounded and 158 s
induction, ``channel_index`` 42 s, ``hold_after_reset`` 2 s), and
``make formal-cases`` saw each of its four patched copies fail. ``make gates``
passed 6 runs in 10 s and ``make gates-cases`` saw five bad cases fail;
``make room-hold`` passed 16 runs in 30 s and its case failed in both
simulators.

6. Unchecked
------------

The room flag test covers no reset during traffic, no core clock slower
than the ingress clock beyond 100 ppm, no jitter and no other channel count.
The reset proof covers functional mode only. The proofs and their cases run
outside CI; the gate and room flag tests and their cases run in CI.

Mutants and coverage at 64 channels
===================================

The 64-channel die builds the RTL of release 1.2 with ``AGG_CHANNELS=64``.
The sign-off's coverage and mutant groups were run on both of its
configurations, with the testbench at 64 channels (run verif_05) and the
working tree of commit 135b045::

  signoff run -j 4 signoff/ajman_agg_64.toml --only coverage,mutants --out DIR
  signoff run -j 4 signoff/ajman_agg_64_100.toml --only coverage,mutants --out DIR

The two runs were made one after the other. Each took about 19 minutes, and
each ended with ``SIGNOFF PARTIAL``, as a run with ``--only`` must. Both
checks passed at both periods. The run at 12.8 ns reported::

  PASS  coverage     3 of 3 items passed, 403 s
  PASS  mutants      2 of 2 items passed, 1109 s

1. Figures
----------

The table compares both periods of the 64-channel die with the 50-channel
die. The 50-channel figures are those of the whole run signoff_09, with the
testbench of release 1.2, and were not run again here.

==============================  ====================  ====================  ====================
Item                            50 ch, both periods   64 ch, 12.8 ns        64 ch, 10 ns
==============================  ====================  ====================  ====================
lines                           100 %                 99.82 %, 1104 of      99.82 %, 1104 of
                                                      1106                  1106
branches                        99.74 %               99.47 %, 376 of 378   99.47 %, 376 of 378
general draw caught             27 of 30, 90.0 %      26 of 30, 86.7 %      26 of 30, 86.7 %
control draw caught             18 of 20, 90.0 %      18 of 20, 90.0 %      18 of 20, 90.0 %
proved equal by the check       3 and 1               3 and 1               3 and 1
survivors                       3, 5, 19, 95, 99      5, 19, 21, 22, 95,    5, 19, 21, 22, 95,
                                                      100                   100
coverage check time             not run               403 s                 740 s
mutant check time               not run               1109 s                1142 s
==============================  ====================  ====================  ====================

Both checks pass against their bars (90 % for lines and branches, 85 % and
70 % for the draws). The general draw has no room left, since one more
survivor would leave 25 of 30 (83.3 %).

Both periods draw the same 50 mutants from the same mutated netlist, and
every verdict is the same. Only the run that catches a mutant differs. The
draw at 64 channels holds one mutant that has no counterpart at 50 channels
(number 21, on channel 55), so the numbers after it move by one. Survivor 3
of the 50-channel die is now 22, and survivor 99 is now 100. The machine was
shared with other runs, so the check times of the two periods are not
comparable.

2. Coverage
-----------

The uncovered items are the same at both periods::

  rtl/burst_sched.sv:715   burst_sched   else   end else if (train_count_q != 16'hffff) begin
  rtl/stat_rx.sv:181       stat_rx       else   end else if (frame_good) begin

The first is the saturation of the training counter, which was also
uncovered at 50 channels. The second, with lines 189 and 190 below it, is
new. It is the HUNT row of the interface specification's synchronization
table for a bad frame, in which the good count returns to 0. The per-run
coverage files show that at 50 channels only ``test=status_err`` reached it,
once, and at 64 channels no run does. The run sends its bad frames from
SYNC, four at most in a row, and the receiver leaves SYNC at the fourth, so
it plans no bad frame in HUNT. The one hit at 50 channels was a chance of its
random slot values.

The item needs a directed step in ``test=status_err``. With the receiver in
HUNT, the bench sends a good frame, then a frame with correct framing and a
wrong DIP-2, and then good frames. ``STATUS`` bit 0 must stay 0 and no
credit may be committed until the second good frame after the bad one, and
sync must then be reached at that frame. The testbench was not changed here.

3. Survivors
------------

The survivors are the same at both periods. The table gives each change as
the check reports it, its number on the 50-channel die and its disposition.

======  =======  ==================================================  ======  ==============================
Number  Draw     Change                                              50 ch   Disposition
======  =======  ==================================================  ======  ==============================
5       general  rtl/fifo_mgr.sv:206: ``tags_15_c`` stuck at 0 in    5       no output changes,
                 ``tag_same ? tags_14_c : tags_15_c`` (tags_full)            ``tag_limit``
19      general  bit 0 of a constant inverted in the reset write     19      no output changes,
                 of ``u_poll_arb.release_valid`` (stage 13)                  ``hold_after_reset``
21      general  rtl/burst_sched.sv:640: bit 0 of ``tags_used[55]``  none    no output changes,
                 stuck at 1 in the fold of ``ev_used``                       ``tag_count_bit`` (new)
22      general  rtl/burst_sched.sv:311: ``offer_onehot_q[30]``      3       caught by ``onehot_select``
                 stuck at 0 in the write-through select                      and its bad case
95      control  rtl/fifo_mgr.sv:102: ``tags_14[22]`` inverted       95      no output changes,
                                                                             ``tag_limit``
100     control  rtl/burst_sched.sv:584: ``rst_n`` stuck at 1 in     99      no output changes,
                 the clear of ``tag_rd_q``, channel 22                       ``tag_pointer_reset``, task
                                                                             ``die64`` (channel 22)
======  =======  ==================================================  ======  ==============================

Survivors 5, 19 and 95 are the same mutants as at 50 channels. The proof
``tag_limit`` watches any built channel, so its task ``die64`` covers
survivor 95 on channel 22 and survivor 5, which does not depend on a
channel. The proof ``hold_after_reset`` holds every channel's hold clear
for three cycles after an ingress reset, which covers the release in stage
13. Both tasks pass at 64 channels.

Survivor 100 keeps the tag read pointer of channel 22 through a core reset
cycle in which a row event for that channel arrives. The mutated netlist
applies it to ``tag_rd_q[22]``, where the 50-channel draw applied it to
``tag_rd_q[8]``. The proof ``tag_pointer_reset`` builds its kept copy for
channel 8 only, so its task ``die64`` passes but does not cover the mutant as
drawn. A scratch copy of the proof with channel 22 in the substitution and
``KEPT=22`` passed both its tasks at 64 channels (trace of 8 cycles and the
induction, 4 minutes). The kept channel is now a setting of each task: 8 for
``die50`` and 22 for ``die64``. On that proof all four tasks passed (sby,
``proof_die50``, ``trace_die50``, ``proof_die64``, ``trace_die64``, about
two minutes with two jobs), and its bad case, a core reset of a single
cycle, failed the trace of ``die64`` at 64 channels, as it must (its
induction ended in a solver error while writing the trace, after the
induction had failed). Survivor 100 thus rests on the proof's task
``die64``.

Survivor 22 is survivor 3 of the 50-channel die. Its disposition does not
change at 64 channels. The task ``die64`` of ``onehot_select`` proves that the
offer's write-through select equals the indexed read, and the bad case
``onehot_select_bad_offer_through``, which is this mutant, fails it at
``onehot_select.sv:115``. That proof catches the mutant. It does not show
that no output changes. The write-through select matters in the first block
only when the offered channel's first tag is written in the cycle of the
start. The start needs ``has_data_q`` from the cycle before, which with no
tag stored needs 4 words in the FIFO, so that tag's word is at least 4 words
past the read pointer. A channel whose last tag is being consumed is in a row
event and cannot start. The mutant can then change only the code and offset
fields of the first row, with ``tok_final`` low, and the framer reads neither
field in a row that does not end a packet. A scratch pair of the FIFO manager
and the scheduler, with the mutant on channel 30 and the prefetch return
modeled as ``rd_path`` gives it, found no difference at the outputs of
either unit in the first 10 cycles from a reset, with the code compared only
in rows that end a packet. A bounded run is not a proof. No stimulus that
would kill the mutant is known.

Survivor 21 is new. The scheduler folds the tag counts of the row event's
channel into ``ev_used``, and only ``ev_used >= 5'd2`` reads the result. That
compare does not depend on bit 0, so forcing bit 0 of one channel's term to 1
changes no register. The new SBY proof ``tag_count_bit`` runs the scheduler
twice on the same free inputs from a start of zeros. The second copy takes
bit 0 of ``ev_used`` from a free input in every cycle. The proof asserts
that every output and every register of the two copies are equal, and it
holds at 64 and at 50 channels. It therefore covers any mutant confined to
that bit, on any channel. The copy is made from the RTL by a text
substitution at run time, and the proof stops with an error when the
pattern is missing. The bad case ``tag_count_bit_bad_prefetch_three`` starts
the prefetch from three stored tags, a compare that reads bit 0, and fails
at step 5 of the base case::

  Assert failed in tag_count_bit_pair: tag_count_bit.sv:137.5-137.34

4. Proofs
---------

``make formal`` and ``make formal-cases`` were run at each die into a
scratch folder (``make DIE=64 FORMAL_DIR=... formal formal-cases``), with two
processes a proof and the two dies side by side. Every task passed. The
table gives the wall time of each task, on a machine shared with other runs.

====================  ==================  ==================
Proof                 50 channels         64 channels
====================  ==================  ==================
channel_index         PASS, 3 / 64 s      PASS, 3 / 13 s
tag_limit             PASS, 951 s         PASS, 1,500 s
hold_after_reset      PASS, 3 s           PASS, 5 s
tag_pointer_reset     PASS, 72 / 168 s    PASS, 117 / 302 s
onehot_select         PASS, 90 s          PASS, 145 s
tag_count_bit (new)   PASS, 100 s         PASS, 119 s
All proofs            23 min              35 min
====================  ==================  ==================

The two times of ``channel_index`` are its tasks ``arb`` and ``sched``, and
those of ``tag_pointer_reset`` its bounded trace and its induction.
``make formal-cases`` saw every case fail its proof, six at 50 channels and
five at 64, where the case of the poll wrap is not run. The target took 5
minutes at each die. The new case failed in 55 s at 50 channels and in 53 s
at 64. The other cases fail at the same assertions as in run verif_06.

5. Not run or not checked
-------------------------

* Coverage and mutants at 50 channels were not run again with the testbench
  at 64 channels. Their figures come from signoff_09.
* Survivor 100 is proved for channel 22 only in a scratch copy of
  ``tag_pointer_reset``. The committed proof still builds its copy for
  channel 8.
* Survivor 22 is neither killed by the testbench nor proved harmless. The
  argument above rests on reading the RTL and on a bounded run of 10 cycles.
* The HUNT branch of ``stat_rx`` for a bad frame is not reached at 64
  channels, and no run checks that a bad frame in HUNT stops the sync.
* ``tag_limit`` took 25 minutes at 64 channels on the shared machine.
* The gate-level runs of the testbench at 64 channels were not part of these
  runs. The proofs and their cases run outside CI.

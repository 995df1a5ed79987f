.. ----------------------------------------------------------------------
.. protocol_models.rst : Murphi models of credit and bursts
.. ----------------------------------------------------------------------

=========================================
Ajman-AGG protocol models
=========================================

1. Models
=========

The credit rules of SPI-4.2, the order of bursts and packet ends per
channel, and the scheduler pipeline that reads and writes the credit table
are model-checked with two Murphi models before the status, credit and
scheduler RTL is written. Both run with Rumur at the smallest size at which
two channels compete for the link and a status frame meets a burst in
progress.

The two models and the configurations that are run are listed below.

======================= ================================ ==============================================
Case                    Source                           Configuration
======================= ================================ ==============================================
``messages``            ``model/spi4_messages.m``        two channels, receiver FIFO not modelled
``receiver``            ``model/spi4_messages.m``        one channel, receiver FIFO of 3 x MaxBurst1
``pipeline``            ``model/burst_pipeline.m``       two channels, cycle by cycle
======================= ================================ ==============================================

``make model`` generates each verifier, compiles it with ``-O2 -mcx16``,
runs it with 8 threads and a limit of 300 s, and fails on any error, any
coverage point not reached, or a run that does not finish. It first reruns
every counterexample of section 5 with the rule that it broke restored, and
fails unless the same error is reported. Generated files and logs are
written to ``build/model``. The target is not part of CI.

2. Message model
================

2.1 Design
----------

``spi4_messages.m`` has three agents joined by two ordered links. The
network processor builds status frames from its own FIFO fill and sends
them on the status link, one frame in flight. The block commits a good
frame to its credit table, holds words per channel, and sends payload
control words, data and idle or training control words on the data link.
The receiver in the network processor checks every item that arrives and
drains its FIFO at any time. Every step is one message sent or received,
so commits fall between any two items that the block sends.

The status receiver follows the specification. Two good frames in a row
give SYNC and the second is committed. In SYNC a good frame is committed
and replaces the credit of every channel (STARVING gives MaxBurst1, HUNGRY
MaxBurst2, SATISFIED 0). Bad frames leave the credit as it is, and a run of
bad frames loses sync and clears all credit. Out of SYNC the block sends
only training.

A burst is started for a channel with credit and a ready block. Its first
block is charged and checked together with the payload control word. Each
later block is checked for the burst limit, credit, a pending cut and a
ready block, and charged when it starts. A commit that leaves any channel
STARVING or HUNGRY while a burst is active cuts that burst at its next
block boundary. The EOP status of a burst is carried by the next control
word of any kind.

2.2 Checks
----------

The receiver treats every item that its state does not expect as an error.
The errors below end a run.

=============================================== ===================================================
Error                                           Raised when
=============================================== ===================================================
data word outside a burst                       data arrives after an idle or training word
payload control word not followed by data       a control word follows a payload control word
data word after a packet end in one burst       a burst goes on past the last word of a packet
EOP on a word that does not end a packet        EOP status follows a word that is not a packet end
packet end lost                                 a burst ends on a packet end without EOP status
EOP in a control word that follows no data      EOP status with no burst before it
burst without EOP is not a whole number of      a burst ends without EOP inside a block
blocks
SOP inside an open packet                       SOP=1 for a channel whose packet has not ended
burst without SOP outside a packet              SOP=0 for a channel with no open packet
word lost, duplicated or out of order           the word sequence number of a channel skips
receiver FIFO overflow                          a block arrives at a full receiver FIFO
credit overspent                                a block is charged with no credit left
=============================================== ===================================================

Two liveness properties are proved: from every reachable state a state
can be reached in which every word has left the block, and one in which the
receiver FIFO is empty. A data word and a packet end that are held forever
with credit available would break the first.

2.3 Receiver FIFO
-----------------

In the ``receiver`` configuration the network processor reports STARVING
only when its FIFO has room for MaxBurst1 blocks plus two further grants
of MaxBurst1, and HUNGRY for MaxBurst2 plus two grants. Its FIFO holds
3 x MaxBurst1 blocks. The model only lets the processor build a frame when
no block charged before the last two commits is still on the data link.
This stands for the timing of the design, in which every block has left the
block within the status-to-burst bound after its charge, well inside the
frame period of at least 24 cycles.

2.4 Left out
------------

A data item stands for one 16-byte block, so partial blocks and lane
placement are not modelled. Each channel holds one word in the
``messages`` configuration and two in ``receiver``. Sync is lost after two
bad frames instead of four, and training in SYNC is left out, because to
the receiver a training sequence is one more control word. The fresh
restriction, the round robin and all cycle timing are left to the pipeline
model. Word sequence numbers are kept modulo 2, which still shows a lost,
repeated or swapped word.

3. Pipeline model
=================

3.1 Design
----------

``burst_pipeline.m`` advances the whole scheduler by one core cycle per
rule. Each cycle takes three inputs chosen freely: one ingress word or
none (a plain word or a packet end for either channel), one status event
or none (a good frame with a status per channel, a bad DIP-2 or a loss of
sync), and whether training is due. Every register is computed from the
values visible in the cycle, as in the RTL.

The model holds these tables and registers:

* per channel, the FIFO words and packet ends, the tags, the fill and the
  tags in use, with the same write-side rules as the FIFO manager (one
  word per cycle, packets start at even words, a pad word after an even
  packet end);
* the head tag cache with write-through and the tag prefetch, whose
  request is registered in the consuming cycle, read from the tag SRAM in
  the next one and loaded into the cache in the cycle after;
* the credit table with commit, clear on sync loss, block-by-block charge
  and the rule that a charge meeting a commit is taken from the new value;
* the eligibility register, the offer register with round robin and the
  fresh restriction, the mask of the active channel, the stale offers of
  cycles 1 and 2 after a commit with fresh channels, and the cut;
* the sequencer with CTRL, ROW, TRAIN and IDLE tokens, the block start
  check, final blocks of one or two rows, the burst limit, training only
  in the window that the specification allows, and training back to back
  out of SYNC.

The status receiver is reduced to its outputs. A DIP-2 slot can come once
at least 6 cycles have passed since the previous one, and never while a
training sequence started in SYNC is running, which is how the
slots-to-DIP-2 condition behaves. A calendar status may also leave a
channel untouched, so that a channel keeps old credit through a frame.

3.2 Checks
----------

The errors below end a run.

=============================================== ===================================================
Error                                           Raised when
=============================================== ===================================================
word read before it was written, or read twice  a row reads an empty FIFO word
packet end missed                               a row reads a packet end as a plain word
packet end read as a plain word                 the final word of a final row is not a packet end
word skipped                                    the read pointer moves past a stored word
head cache differs from the head tag            a final block is planned from a wrong cache
tag behind the read pointer                     a tag or the cache points at a word already read
prefetch result without a waiting tag           a prefetch loads a cache that is valid or unused
credit overspent                                a block is charged with credit 0 visible
payload control word not followed by data       the first block start after a CTRL is refused
status-to-burst bound missed                    section 3.3
data and credit but no burst                    10 cycles in SYNC with a channel that has data
                                                and credit and no CTRL or ROW token
=============================================== ===================================================

3.3 Status-to-burst bound
-------------------------

Cycle 0 is the cycle in which the DIP-2 slot of a committed frame is in
the input register. A fresh channel counts for the bound when it has
credit in cycle 1 and has data in cycles 1 and 2, where having data is the
scheduler's own rule (a full block stored, or a packet end with the head
tag in the cache). For every frame with such a channel, the CTRL token of a
burst of one of them must be visible by cycle 4, which puts its payload
control word on ``spi_tdat`` in cycle 9 and its first data word in cycle
10. Requiring data in cycle 2 as well keeps out words that the burst in
progress still reads in cycle 1.

3.4 Left out
------------

Each channel holds 6 words and 2 tags, and a burst is at most 2 blocks.
MaxBurst1 is 2 and MaxBurst2 is 1. Training lasts 2 cycles and DIP-2 slots
can be as close as 6 cycles, which allows every spacing that a frame period
of 24 or more gives. Pointers are kept relative to each read pointer, so
pointer wrap, SRAM addresses and the read and framer pipelines after the
token register are not modelled. The status receiver's framing and DIP-2
arithmetic, FIFO and tag overflow, the EOP abort walk and resets are left
to the testbench.

4. Runs
=======

The runs below were made with Rumur 2025.02.02 on 8 threads. State counts
are those of a complete search, and times are wall-clock seconds of the
verifier alone.

================ ============ ============== ======== ===========================
Case             States       Rules fired    Time, s  Result
================ ============ ============== ======== ===========================
``messages``     10,067,664   42,142,304     138      no error, liveness proved
``receiver``     355,006      1,420,268      4        no error, liveness proved
``pipeline``     5,477,829    103,303,060    134      no error, every cover point hit
================ ============ ============== ======== ===========================

5. Counterexamples and decisions
================================

Each counterexample found is listed with the rule that removed it. The
rule is in the specification, and the case named in the table reruns the
model with the old rule under ``make model``.

========================= ================================================= ==================================================
Case                      Counterexample                                    Decision
========================= ================================================= ==================================================
``ce_first_block``        A frame is committed between a payload control    No commit may fall between the check of a payload
                          word and its first block. The block start check   control word and that of its first block. The
                          sees the cut, and a control word follows the      pipeline gets this from the rule of
                          payload control word with no data.                ``ce_start_at_commit``.
``ce_start_at_commit``    The sequencer takes an offer in cycle 0. The      No burst starts in a cycle in which the credit
                          commit (or a sync loss) rewrites the credit at    table is written by a commit or cleared by a loss
                          the end of that cycle, and the first block start  of sync.
                          in cycle 1 sees credit 0 or the cut.
``ce_mask_after``         A fresh channel's burst ends in cycle 0. The two  The channel is masked only while its own burst is
                          mask cycles after the burst keep it out of the    active. The start of a burst checks the credit and
                          eligibility of cycles 2 and 3, and its next CTRL  data visible in that cycle, so a stale offer can't
                          is in cycle 5.                                    overspend (no error without the mask).
``ce_cut_masked``         The active burst belongs to the fresh channel and Once a cut is pending, the active channel is not
                          ends in cycle 1. The eligibility computed in      masked in the eligibility.
                          cycle 1 still masks it as active, so it is
                          eligible only from cycle 3.
``ce_restriction``        The eligibility visible in cycle 1 was computed   The restriction ends for want of an eligible fresh
                          from the old credit and holds no fresh channel,   channel only from cycle 2 on.
                          so the restriction ends. In cycle 3 the offer
                          goes to an untouched channel with old credit.
``ce_reserve``            A receiver that keeps room for only one grant     The receiver must keep room for two grants beyond
                          overflows: blocks charged under the two latest    the one it reports, 3 x MaxBurst1 blocks per
                          statuses are still arriving when it builds a      channel, given that a block leaves within the
                          STARVING slot.                                    bound after its charge.
========================= ================================================= ==================================================

Three more points had to be decided to write the checks.

A block charged in the cycle of a commit counts against the status before
the commit, because it was decided before the new status took effect. The
credit table still takes that charge from the new value, which is
conservative.

For a HUNGRY channel with MaxBurst2 of one block, a block charged in the
commit cycle uses up the new credit. The first search showed that such a
frame can't meet the bound, since no credit is left for a burst. The bound
is therefore counted only for fresh channels that have credit in cycle 1,
as section 3.3 states.

A packet end written in the cycle in which the channel's last tag is
consumed goes into the cache by write-through, and this takes precedence
over the cache clear of the consumption. The tag count that decides the
write-through already counts the consumption of that cycle.

6. Testbench scenarios
======================

Each counterexample gives a testbench scenario. The status frame is placed
so that its DIP-2 slot reaches the input register in the cycle named, and
the run fails on a payload control word with no data after it, or on a
status-to-burst figure above 12.

========================== ==========================================================
Case                       Scenario
========================== ==========================================================
``ce_first_block``         DIP-2 of a frame with a fresh channel in the cycle of a
                           CTRL and in the cycle after it, while another channel is
                           granted
``ce_start_at_commit``     DIP-2 of a frame that sets a granted channel SATISFIED in
                           the cycle its burst would start, and the fourth bad frame
                           (sync loss) in that cycle
``ce_mask_after``          a fresh channel with more data whose burst ends with EOP,
                           by credit or by the burst limit 0, 1 or 2 cycles before
                           the DIP-2
``ce_cut_masked``          a channel bursting when a frame turns it from HUNGRY to
                           STARVING
``ce_restriction``         a calendar without one channel, which keeps old credit
                           and data, the round-robin pointer on it, and a frame that
                           makes another channel fresh from credit 0
``ce_reserve``             the network processor model with a FIFO of 3 x MaxBurst1
                           blocks per channel, STARVING every frame and full
                           channels, with no overflow
========================== ==========================================================

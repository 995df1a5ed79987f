.. ----------------------------------------------------------------------
.. specification.rst : Ajman-AGG block specification
.. ----------------------------------------------------------------------

========================
Ajman-AGG Specification
========================

.. sectnum::

Design
======

Ajman-AGG is the channel aggregator of a channelized OC-48 line card chip.
It sits between the SONET mapper and the SPI-4.2 interface of the network
processor. Packets and cells from up to 64 channels arrive on a 32-bit
UTOPIA/POS-PHY Level 3 receive bus at 77.76 MHz. Each channel is stored in a
256-byte FIFO of its own, and the data leaves as SPI-4.2 bursts of four 16-bit
words per core cycle, under credit that the network processor grants per
channel on the SPI-4.2 status channel. Watermarks, MaxBurst values and the
status calendar are loaded over a daisy-chained 8-bit register ring at 20 MHz.
The block is implemented flat as one level, ``ajman_agg``, in sky130hd. It is
delivered in two speed grades of one die, with the core clock at 78.125 MHz or
at 100 MHz (section 16).

In normal operation the polling arbiter polls one channel address per ingress
cycle and selects a channel whose mapper FIFO has data and whose own FIFO has
room under its watermark (section 3.4). Each selection brings one segment of
at most 64 bytes. Words cross into the core clock through a 16-entry
asynchronous FIFO, and the FIFO manager writes them into the channel's FIFO
in the data SRAMs and records every packet end as a tag. The status receiver checks each status frame and,
at a good DIP-2, sets the credit of every channel that the frame reports. The
burst scheduler grants round robin among the channels that have both data and
credit, and the transmit framer sends each burst with its control words and
DIP-4, and a training sequence at least every DATA_MAX_T cycles.

The main parameters are listed below. The ports, the cycle-level protocols and
the registers are specified in the Ajman-AGG Interface Specification.

=========================  ==============  ====================================
Parameter                  Value           Note
=========================  ==============  ====================================
``CHANNELS``               50              48 to 64 accepted, nearest 36,000 cells
Core clock                 78.125 MHz      or 100 MHz in the faster grade
``SCAN_CHAINS``            12              set at the first synthesis
Channel FIFO               256 bytes       64 words of 32 bits
Packet-end tags            16              per channel
Burst length               64 bytes        at most, four 16-byte blocks
Credit unit                16 bytes        one block
Ingress acceptance         100 %           one word per ingress cycle, packets of
                                           13 bytes or more (section 8)
Pending selections         3               behind the segment in progress
Status to burst            12 cycles       at most, core cycles
=========================  ==============  ====================================

Channels numbered ``CHANNELS`` or above are never polled, selected or granted,
and their per-channel state is not built. Channel numbers are 6 bits wide
everywhere.

The planned size is about 36,000 cells. Synthesis at 50 channels gave 35,939
logic cells at the first synthesis, 36,131 with the clock gates of release 1.1
(7,135 flops and 55 clock gates), 37,345 at 10 ns with the core reset
stages and one-hot registers of the release 1.2 candidate (7,397 flops and 55
clock gates, run signoff_08), and 37,250 with the read buffer without reset
of release 1.2 (run signoff_09). The specification's ``cells`` limit of 72,000 is the
ceiling of the size check and not the planned size. It is set at twice the
plan because the synthesis settings alone move the count by about half.

Clocks and resets
=================

Clocks
------

The three clocks are mutually asynchronous. Each one runs the logic below.
The core clock has one period for each speed grade (section 16), and the other
two are the same in both grades.

============  ============  ============  ============================================
Clock         Period        Frequency     Logic
============  ============  ============  ============================================
``core_clk``  12.800 ns or  78.125 MHz    FIFO manager, SRAMs, status receiver, credit
              10.000 ns     or 100 MHz    table, scheduler, read path, framer,
                                          register file, core side of the register
                                          handshake
``ing_clk``   12.860 ns     77.76 MHz     ingress receiver, polling arbiter, write side
                                          of the ingress FIFO, room flag synchronizers
``ring_clk``  50.000 ns     20 MHz        ring node, ring side of the register
                                          handshake
============  ============  ============  ============================================

Every clock must run during every reset, because the reset lengths below are
counted in clock cycles of the domains that they clear.

Reset synchronization
---------------------

Each reset pin is active low and may change at any time. Its domain samples the
pin through a two-stage synchronizer and uses the result as a synchronous
reset. In the ingress and ring domains the synchronizer drives the domain
reset, so both assertion and release take effect 2 to 3 cycles of the domain
clock after the pin changes. No flop has an asynchronous set or clear, so no
flop changes in mid-cycle and no pointer sees its enable drop during a clock
edge. Port outputs go to their idle values through their D inputs. Data-path
registers (data, addresses and the ring holding register) have no reset.

In the core the synchronized reset (the output of ``u_core_reset``) reaches
each unit through a register stage of its own, because a single reset net to
every core unit does not meet the 100 MHz period. The units with a stage are
listed below, one flop each.

* the read side of the ingress FIFO and the FIFO manager
* each of the nine SRAM wrappers (eight data, one tag)
* the status receiver, the credit table and the burst scheduler
* the read path and the transmit framer
* the core side of the register handshake and the register file

The 18 stages are ordinary flops without reset. Every core unit therefore
enters and leaves reset in the same cycle, one cycle after the synchronizer,
and core reset assertion and release take effect 3 to 4 core cycles after the
pin changes.

The domains also see each other's reset state. The core and the ingress domains
each register their internal reset state in a flop. The core's flop
(``core_in_reset``) changes in the same cycle as the reset stages, and the
ingress and ring domains sample it through synchronizers of their own
(``ing_sees_core_rst`` and ``ring_sees_core_rst``), so neither sees the core
reset begin or end before the core units do. The core samples the ingress
domain's flop in the same way (``core_sees_ing_rst``). The core needs no view
of the ring reset, because the register handshake request simply drops.

In test mode (``test_mode`` = 1) every synchronizer is bypassed. The ingress
and ring reset pins then drive their domain resets directly, and the core reset
pin drives the core reset stages. The stages are scan flops like every other
flop, so scan controls the reset of every core unit.

Minimum reset lengths
---------------------

Each reset must stay asserted for at least the time below. The time covers the
synchronizer of its own domain, the other domains seeing it, and every flush
or handshake that it must complete. The same minimum holds when the resets are
asserted together, in any order and with any overlap. Core cycles are counted
at 78.125 MHz, where they are longest, so the minimums hold in both grades.

==============  ==========  ======================================================
Reset           Minimum     Longest chain that it must cover
==============  ==========  ======================================================
``core_rst_n``  1.0 us      4 core cycles to assert (51 ns), then the ring
                            seeing the acknowledge drop through its synchronizer
                            (3 ring cycles, 150 ns), about 0.20 us in all
``ing_rst_n``   1.5 us      3 ingress cycles to assert (39 ns), 3 core cycles
                            for the core to see it (38 ns), then the FIFO flush
                            and the EOP-abort walk over 64 channels (66 core
                            cycles, 845 ns), about 0.92 us in all
``ring_rst_n``  0.5 us      3 ring cycles to assert (150 ns), 3 core cycles for
                            the core to see the request drop and lower the
                            acknowledge (38 ns), and 3 ring cycles for the ring
                            to see it low (150 ns), about 0.34 us in all
==============  ==========  ======================================================

Each minimum carries at least 0.16 us of margin over its chain.

Core reset alone
----------------

A core reset returns every core unit to its reset state. All data stored in
the channel FIFOs is lost, the credit table is cleared, the status receiver
returns to HUNT, the register file returns to its reset values, and the framer
output register loads four idle control words at the first ``core_clk`` edge
after the reset takes effect. A burst on the wire at that moment ends without
EOP, and the framer then sends training until the status receiver is in SYNC
again.

While the ingress domain sees the core reset, the polling arbiter makes no
selection, issues no poll that takes effect and holds ``ing_enb_n`` high. The
rest of the ingress domain keeps working: holds are released on time, segments
are tracked, PAV answers to polls already issued are taken, and the outstanding
selections are kept, as are the mapper's. The core's read side of the
ingress FIFO flushes continuously by setting its read pointer to the
synchronized write pointer. When the core reset ends, words that arrive in the
middle of a packet are dropped until the next SOP of their channel, because no
packet is open after the reset.

The ring node rejects commands while it sees the core reset, and after the
reset until an access that waited for it has completed its handshake. The core
units leave reset 3 to 4 core cycles after ``core_rst_n`` rises, perform the
access in the next cycle and raise the acknowledge in the one after, at most
6 core cycles (76.8 ns) after the rise and so before the third rising edge of
``ring_clk``.
The node sees the acknowledge 2 to 3 ring cycles later and lowers the request
at the next edge, by the sixth. The core lowers the acknowledge 2 to 4 core
cycles (at most 51.2 ns) after that, before the eighth edge, and the node sees
it low 2 to 3 ring cycles later, by the tenth. The node therefore accepts
commands again from the tenth ring cycle after ``core_rst_n`` rises, and its
own view of the core reset ends by the fourth. At 100 MHz the chain ends by the
ninth edge.

Ingress reset alone
-------------------

An ingress reset clears the ingress domain, which holds the PAV and hold
vectors, the outstanding selections and the ingress receiver. Its outputs go
idle (``ing_enb_n`` = 1, ``ing_sel`` = 0, ``ing_addr`` = 0), and the mapper
drops its current and pending selections. The write pointer of the ingress FIFO
is not cleared, because the core samples it. It is cleared only while the core
is in reset as well.

The core, seeing the ingress reset, flushes the ingress FIFO continuously and
runs the EOP-abort walk once. The walk visits channels 0 to ``CHANNELS`` - 1 in
order, one per core cycle, starting when ``core_sees_ing_rst`` is first 1, and
the read side of the ingress FIFO stalls while it runs. For every channel
with an open packet it writes one filler word (``32'h0``) at the channel's
write pointer and an abort tag that points at it, closes the packet and drops
that channel's words until its next SOP. The walk is not restarted during the
same reset. The room flags are held at 0 while the core sees the ingress reset
and while the walk runs. The open-packet vector is cleared only by a core reset.
Egress keeps sending stored data throughout, so every packet that was open
leaves with EOP abort, and no packet leaves short and marked good.

Ring reset alone
----------------

A ring reset clears the ring node, which holds the request flag, the
acknowledge synchronizer and the forwarding registers, and drives
``ring_dout`` = 0 and ``ring_fout`` = 0. The ring's holding register for the
address, data and direction has no reset. A register write in flight therefore
either completes with its own address and data or does not happen, and no
register changes otherwise. The synchronizer releases the node at the second
or third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and its input
register loads at the next edge. A byte on ``ring_din`` from the third ring
cycle after the rise is therefore forwarded, on ``ring_dout`` two cycles later,
a byte in the second cycle may be lost, and earlier bytes are lost.

Data flow and FIFO organization
===============================

Ingress path
------------

The ingress receiver registers every bus input and checks odd parity on every
valid word. Each word is written into the ingress FIFO in the cycle in which it
is in the input register, as a 45-bit entry that holds the data (32 bits), the
channel (6), SOP, EOP, the modulo (2), the packet error flag from ``ing_err``,
the parity error flag and the no-selection flag (``nosel``). A word that
arrives with no selection outstanding crosses the FIFO with ``nosel`` set, and
the core counts it in ``CNT_PROTO`` and never stores it. The ingress FIFO has
16 entries of flops without reset and Gray-coded 5-bit pointers. Its read side
delivers at most one word per core cycle to the FIFO manager, and the FIFO
manager takes one word in every core cycle for any sequence of channels. The
read register holds the channel both as a number and decoded one-hot
(``rd_entry_onehot``), so the FIFO manager's one-cycle channel lookup and
update start without a decoder. Because the core clock is faster than the
ingress clock, the FIFO holds no backlog in normal traffic, and ``ing_enb_n``
rises only at 12 entries.

Channel FIFOs
-------------

Each channel owns 64 words of 32 bits in the data SRAMs. The write pointer
``wr[c]`` and the read pointer ``rd[c]`` are 7 bits wide (a 6-bit word index
and a wrap bit), so the fill ``wr[c] - rd[c]`` ranges from 0 to 64 words. Every
packet starts at an even word index. After an EOP word at an even index the
write pointer skips one word, and that pad word is never written or read. An
SRAM row of two words therefore never holds two packets, and the read path
needs no lane realignment. The FIFO manager's rules for dropping and aborting
packets are given in the interface specification, section 2.5.

Packet-end tags
---------------

Each channel has 16 tags in the tag SRAM, with 5-bit write and read pointers
``tag_wr[c]`` and ``tag_rd[c]``. A tag is written at every packet end and
records where and how the packet ends. Its 8 bits are coded as follows.

=========  ======  ===========================================================
Bits       Value   Meaning
=========  ======  ===========================================================
``[7:6]``  ``00``  normal EOP, all 4 bytes of the last word valid
``[7:6]``  ``01``  normal EOP, partial last word, whose valid byte count (1 to
                   3) is written into its bits 7:0 in place of the unused last
                   byte
``[7:6]``  ``10``  EOP abort (errored packet, parity error, overflow or reset
                   abort). A partial last word carries its byte count as with
                   ``01``.
``[7:6]``  ``11``  never written
``[5:0]``  index   word index of the packet's last word
=========  ======  ===========================================================

The head tag of each channel is kept in a per-channel register, so the
scheduler knows where the next packet ends when it plans a burst. The EOP word
is counted in the write pointer in the cycle in which its tag is written, and
the tag write pointer advances one cycle later. A tag written while the channel
has no other tag goes straight into the head register, and the scheduler's
block check takes it from the tag write in that same cycle. When a
burst consumes the head tag and a second tag is stored, the next one is read
from the tag SRAM and arrives two cycles later. A channel whose head register is
waiting for that read is not eligible for a grant.

Watermark and room flag
-----------------------

The room flag of a channel follows the rule of the interface specification,
section 2.1, on the fill ``wr[c] - rd[c]`` and on ``tags_used = tag_wr[c] -
tag_rd[c]``. It is registered in the core, crosses to the ingress clock
through a synchronizer per channel, and is forced to 0 during a core reset,
while the core sees an ingress reset, and during the EOP-abort walk. A
watermark of 1 to 3 words admits fills below 4, so a channel that holds part
of a block and no packet end can still take the words that make it eligible
for a burst.

The largest legal watermark is 48 words (192 bytes). A channel is selected
only while its flag is set, which means a fill of at most ``max(WM, 4) - 1``
words when the flag was computed (47 words at WM = 48), and reads only lower
the fill after that. The hold (section 4) keeps every other segment of the
channel out until this one shows in the flag. One segment adds at most 16
word positions, pad included, because packets start at even indices and every
segment but the last of a packet is 16 words long. The fill therefore stays at
or below ``max(WM, 4) - 1 + 16`` words, 63 at WM = 48, which leaves the one
word that an EOP-abort filler needs. The same argument keeps
``tags_used`` at or below 15 after a segment, and the 16th tag is kept for the
abort. Watermark values of 49 to 63 are accepted by the register, but can then
overflow the FIFO, and an overflow aborts the packet.

Polling arbiter and hold
========================

The polling arbiter makes one decision per ingress cycle from registered room,
PAV and hold vectors to a registered poll or selection. The candidates for a
selection are the channels with PAV, room and no hold. A selection is made when
there is a candidate, fewer than 4 selections are outstanding, and the ingress
domain is running. A segment whose last word is in the input register frees its
place in that same cycle. Up to three selections, for different channels,
therefore wait behind the segment in progress. The selected channel is the
first candidate at or after the select pointer. Its hold is set and its PAV is
cleared.

Three pending selections are needed to keep one-word segments back to back
while candidates with PAV set are waiting. When the last word of a segment is on the pins in cycle u, the selection that
takes its place is on the pins in cycle u + 2 and brings its first word in
cycle u + 4 at the earliest, so the words of cycles u + 1 to u + 3 must come
from selections already made.

When no selection is made, the arbiter polls the first channel at or after the
poll pointer that has room, no hold and no PAV, or the poll pointer itself when
no channel qualifies. A PAV answer updates the channel's PAV only if the
channel's hold was clear both when the poll was issued and when the answer
arrives. An answer to a poll issued during a hold is ignored, and the channel
is polled again after its hold ends.

The hold of a channel is cleared at the end of cycle T + 16 (``HOLD_CYCLES`` =
16), where T is the ingress cycle in which the last word of its segment is in
the input register, so the next selection of that channel is decided in cycle
T + 17 at the earliest. The delay must cover the path from that word to the
synchronized room flag, listed below.

=========================================================  ==========================
Step                                                       Cycles
=========================================================  ==========================
FIFO write at the end of the input register cycle          1 ingress
Gray pointer synchronizer into the core                    up to 3 core
FIFO read register, word handling, write pointer update    2 core
Room flag register                                         1 core
Room flag synchronizer into the ingress domain             up to 3 ingress
Total (4 ingress + 6 core cycles, 128 ns)                  10 ingress
=========================================================  ==========================

The remaining 6 cycles cover a word of backlog in the ingress FIFO and leave a
margin. The test beside the testbench (``make room-hold``) asserts at
every selection of a channel that its room flag was computed at least two
core cycles after the previous segment's last word was written, with both
clocks 100 ppm either way and random phases. Its least margin was 11 core
cycles, and a hold of 5 cycles was the shortest that passed every run.

Credit
======

The credit table holds one 8-bit credit per channel, counted in 16-byte blocks.
Credit is 0 after reset, and a loss of status synchronization clears every
channel's credit.

The rules below use visible cycles. A register is visible in cycle n when its
output holds the value during cycle n. Cycle 0 is the cycle in which the DIP-2
slot of a frame is in the status input register.

* Commit. A good frame writes the credit table at the end of cycle 0, and the
  new credit is visible in cycle 1. Every channel that the frame's calendar
  slots touched gets MaxBurst1 (``MB1[c]``) for STARVING, MaxBurst2 (``MB2[c]``)
  for HUNGRY and 0 for SATISFIED. Untouched channels keep their credit.
* Charge. The scheduler charges one block in the cycle in which it issues the
  first row of a block. A burst is charged block by block as it is sent.
* Commit and charge on one entry in one cycle. The credit becomes the new value
  minus 1, and never goes below 0.
* No refund exists, so a credit never exceeds the MaxBurst value that set it.
* Row events. The scheduler applies each row to the channel's read pointer,
  tag read pointer, SOP flag and head register one cycle after it issues the
  row. A tag is consumed at the first row of the final block.
* Mask. The channel of the active burst and a channel whose row event is not
  yet applied are masked from eligibility.
* Fresh restriction. A commit passes the vector of channels that it made
  STARVING or HUNGRY (``fresh``). While any of them is eligible, the offer is
  chosen only among them. The restriction ends when a burst starts from it or
  a cut channel restarts, when
  none of them is eligible any more, or when the next commit replaces it.
* Cut. A commit with a fresh channel ends the active burst at its next block
  boundary. The block in progress is completed and no new block starts.
* Restart. When the channel of the cut burst is itself one of the fresh
  channels and still has credit and data at the block boundary, its next burst
  starts there at once, without SOP, because the mask keeps the active channel
  out of the offer. A frame whose only fresh channel is the one being cut
  therefore still meets the bound. The round-robin pointer moves past the
  channel on a restart, as on any burst start.
* Stale offers. After a commit with a fresh channel, the offers visible in
  cycles 1 and 2 were computed from the old credit and are not used. The offer
  is also not used in the cycle after a payload control token.
* Burst start. Before a burst starts, the scheduler checks again that its
  channel has credit and data and no row event pending, because a commit may
  have zeroed the credit since the offer was made. No burst starts or restarts
  while a DIP-2 slot is in the input register, because the commit at the end of
  that cycle can withdraw the credit of the first block.
* First block. The first block of a burst skips the credit test and the cut,
  because the start checked both, so a payload control word is always followed
  by data. Every later block is tested as in the interface specification,
  section 3.3.

Egress pipeline and the status-to-burst bound
=============================================

The network processor sizes its FIFOs on a bound of 12 core cycles from the
DIP-2 slot of a status frame to the first word of the first burst that the
frame grants. The egress path is pipelined against that bound as follows, for
the first burst granted under a frame.

=====  ================================================================
Cycle  Stage
=====  ================================================================
-1     DIP-2 slot on the ``spi_tstat`` pins
0      DIP-2 in the input register, compared, commit at the end of the
       cycle
1      new credit and fresh vector visible, eligibility computed
2      eligibility register, round-robin offer computed one-hot
3      offer register, credit and data checked again
4      payload control token in the sequencer register
5      SRAM port 1 select and address registers (``csb1``, ``addr1``)
6      macro read at the rising edge, data after the falling edge
7      pair capture registers
8      row register (4:1 by pair), framer lanes and DIP-4 computed
9      output register, payload control word on ``spi_tdat``
10     first data word of the burst on ``spi_tdat``
=====  ================================================================

The payload control word is on the pins 10 cycles after the DIP-2 slot, and
the first data word 11 cycles after it, so the bound keeps 1 cycle of margin
to the data and 2 to the control word. The figure
``status_to_burst_cycles`` is counted to the payload control word, for every
committed frame that has a fresh channel with data. A channel counts as having
data for this figure only if it has 4 unread words, or a complete packet, that
rows already issued have not claimed.

The bound holds under load for three reasons. A burst in progress is cut at
its next block boundary, and the block in progress needs at most one more row,
whose token is visible in cycle 2 or 3, so the sequencer is free for the
payload control token in cycle 4. A cut channel that is itself fresh restarts
at the boundary (section 5). A training sequence never starts where it could
delay a grant (section 7).

Every token takes the same pipeline whatever its type, so a token visible in
cycle t leaves on the pins in cycle t + 5. The interface specification,
section 4.4, gives the resulting timing at the pins.

The round robin returns its winner one-hot. The scheduler holds the offered
channel, the active channel and the row event one-hot (``offer_onehot_q``,
``act_onehot_q`` and ``ev_onehot_q``) beside their channel numbers
(``offer_ch_q``, ``act_ch_q`` and ``ev_ch_q``), and the copy of the row event
one cycle later one-hot only (``evd_onehot_q``). An offer without a request
names channel 0 in both forms. Every per-channel value of the offered or the
active channel is selected by an AND-OR with the one-hot register, with no
multiplexer on the channel number, and no cycle of the pipeline above changes.

Training
========

The framer sends a training sequence of one idle control word, ALPHA
repetitions of 10 training control words and 10 training data words, and 3
idle control words of pad. A training sequence takes ``T_train = 5 * ALPHA + 1``
core cycles, which is 6 cycles for the reset value ALPHA = 1. The word format
is given in the interface specification, section 3.6.

The status receiver gives the number of cycles until the next DIP-2 slot is in
the input register (``slots_to_dip2``), from the length of the previous frame.
It reads 511 in HUNT while no good frame is counted, and saturates at 511.
A training sequence starts only when the sequencer is free (no burst active, or
a burst ending at this block boundary) and ``slots_to_dip2 >= T_train``, in
SYNC and out of it. A training can end in the cycle in which the DIP-2 slot is
in the input register, so its last cycle is on ``spi_tdat`` at most 6 cycles
after the DIP-2 slot is on ``spi_tstat``, and never later.

A counter ``train_count`` counts core cycles since the last training started.
Training is due when ``train_count >= DATA_MAX_T - LEAD``, with
``LEAD = P + 24`` cycles, where P is the frame period measured between the last
two DIP-2 slots (``L * M + 2`` in SYNC, for calendar length L and repetitions
M). In SYNC a training starts only when it is due and both of the following
hold as well:

* at least 4 cycles have passed since the last DIP-2 slot was in the input
  register,
* no fresh channel of the last commit is eligible.

Once started, a training sequence runs on consecutive cycles and nothing
interrupts it. While the status receiver is not in SYNC, from reset until SYNC
and after a loss of synchronization, no burst starts and the framer sends
training sequences back to back wherever they fit before the next DIP-2 slot.
After the first good frame in HUNT, this leaves idle cycles before the DIP-2
slot that can bring SYNC.

The configuration must meet the two bounds below, which the testbench assumes.

* ``P >= 24`` and ``T_train <= P - 14``. After a DIP-2, a fresh burst can hold
  the sequencer until cycle 12, so the window from cycle 13 to the next DIP-2
  must hold a training with a cycle to spare. The lower bound on P keeps a frame
  longer than the grant pipeline and one full burst together (cycles 0 to 13).
* ``DATA_MAX_T = 0`` (training only when out of sync) or
  ``DATA_MAX_T >= P + 24``. A due training waits less than P + 14 cycles for
  its window, which is less than LEAD, so every training starts no later than
  DATA_MAX_T cycles after the one before.

The smallest frame period for each ALPHA follows from the first bound.

=====  ===========  ================
ALPHA  T_train      Smallest P
=====  ===========  ================
1      6 cycles     24 slots
2      11 cycles    25 slots
4      21 cycles    35 slots
8      41 cycles    55 slots
10     51 cycles    65 slots
15     76 cycles    90 slots
=====  ===========  ================

A training can start ``DATA_MAX_T - P - 24`` cycles after the one before, so
training takes at most ``T_train`` cycles in every ``DATA_MAX_T - P - 24``.
With the reset calendar (L = CH, M = 1, P = CH + 2) ALPHA may be 1 to 7 at
50 channels (P = 52) and 1 to 10 at 64 channels (P = 66). The reset value of
DATA_MAX_T is 4096 cycles (52.4 us at 78.125 MHz, 41.0 us at 100 MHz), and
training then takes at most 6 of every 4020 cycles at 50 channels and 6 of
every 4006 at 64 channels.

Throughput
==========

The block must accept one ingress word in every ingress cycle with all channels
active and the network processor granting credit. The ingress bus carries one
word per 12.86 ns, and egress spends core cycles of 12.80 ns in the 78.125 MHz
grade, so the core has 1.0047 cycles for every ingress word. The 100 MHz grade
gives 1.286 cycles.

The egress needs ``1 + ceil(w / 2)`` core cycles for a packet of w words (one
cycle for the payload control word and one per SRAM row), and a packet longer
than 16 words needs one such burst per 64 bytes. A full burst of 64 bytes
takes 9 core cycles for 16 ingress words. Each status frame can cost the
egress up to 3 more cycles, because no burst starts while its DIP-2 slot is in
the input register and the offers of the two cycles after a commit with a
fresh channel are not used (section 5). A cut adds one payload control word,
but only where the sequencer was busy in cycle 0, so the cost stays within
3 cycles. Training takes at most ``T_train`` cycles in every
``DATA_MAX_T - P - 24`` (section 7). For a frame
period of P cycles, acceptance is therefore 100 % where

::

   (ceil(w / 16) + ceil(w / 2)) / w <= 1.0047 * (1 - 3 / P - T_train / (DATA_MAX_T - P - 24))

in the 78.125 MHz grade, with 1.286 in place of 1.0047 at 100 MHz. Packets of
4 words or more need at most 0.80 cycles per word (4 cycles for 5 words). At
the reset training settings (ALPHA = 1, DATA_MAX_T = 4096) the right side is
at least 0.877 at 78.125 MHz for every frame period that section 7 allows
(P >= 24), and 0.945 with the reset calendar (P = 52 at 50 channels). In the
78.125 MHz grade acceptance is therefore 100 % for packets of 13 bytes or
more, and for any mix of them, with any legal calendar at the reset training
settings, and with other training settings while
``3 / P + T_train / (DATA_MAX_T - P - 24) <= 0.20``. Packets of 5 to 12 bytes need one
cycle per word, which the 0.47 % margin cannot hold against the frames, so a
stream of them alone is accepted below 100 %. In the 100 MHz grade the right
side is at least 1.12 at the reset training settings, so acceptance is 100 %
for packets of 5 bytes or more, where packets of 2 words take every selection
that the arbiter can make.

Packets of 1 to 4 bytes are a stated limitation. Each is one word and a
segment of its own. A selection clears the channel's PAV, only the answer to
a poll sets it again, and a selection takes the place of that cycle's poll,
so in a steady stream at most every second ingress cycle can select. A stream
of such packets alone is therefore accepted at about 50 % in both grades. A
mix that contains them keeps 100 % while its segments average at least
2 words and its packets meet the egress bound above, summed over the mix.

The figure ``ingress_accept_pct`` is the number of accepted ingress words over
the number of ingress cycles in the steady window of the workload run, in
percent, and must be at least 100.

Memories
========

The block has nine SRAM macros, listed below. Each port of every macro is
clocked by ``core_clk`` through a clock gate of its own, described in the
section on power.

============================  =====================================  ================================
Instance                      Macro                                  Use
============================  =====================================  ================================
``u_data_0`` to ``u_data_7``  ``sky130_sram_2kbyte_1rw1r_32x512_8``  channel FIFOs, four 64-bit pairs
``u_tag``                     ``sky130_sram_1kbyte_1rw1r_8x1024_8``  16 packet-end tags per channel
============================  =====================================  ================================

Pair p holds channels 16p to 16p + 15, with even words in ``u_data_{2p}`` and
odd words in ``u_data_{2p+1}``, so one read returns a 64-bit row. For channel c
and word index i the mapping is as follows.

==============  ===================================
Item            Value
==============  ===================================
Data SRAM       ``u_data_s``, ``s = {c[5:4], i[0]}``
Data address    ``{c[3:0], i[5:1]}`` (9 bits)
Row bits        ``[63:32]`` even word, ``[31:0]`` odd word
Tag address     ``{c[5:0], t[3:0]}`` for tag slot t (10 bits)
==============  ===================================

Port 0 of every macro only writes, with every mask bit set, and port 1 only
reads. The fill counts a word from the cycle in which its SRAM write is
applied, and a row reaches the read port two cycles after the scheduler issues
it, so a word is never read in the cycle in which it is written. The write side
sees a freed row one cycle after the row is read, so a new word never reaches a
macro address in the cycle in which that address is read. The port 1 select
and address are registered, and the macros give read data after the falling
edge of the read cycle. Each pair's 64 bits are captured at the next rising
edge by a capture register placed beside the pair, only when that pair was
read, and a 4:1 multiplexer by pair then loads the row register. The tag read
for the head register uses port 1 of ``u_tag`` in the same way.

The macros have only a typical Liberty view. They are timed with a 10 % derate,
and every figure that rests on them is an estimate.

The view limits the slew at every address and mask pin to 0.04 ns, which is
also the largest input slew of its timing tables, so the limit marks the end
of the characterization and not a limit of the circuit. The fastest driver
of the kit at ss_100C_1v60, ``clkinv_16``, gives 0.024 ns into the pin's own
6.89 fF from a 10 ps input, and 0.054 ns to 0.059 ns into 10.7 fF from a
0.22 ns input (its Liberty tables). Holding the 197 pins to 0.04 ns would
need such an inverter beside every pin, with a sharp input of its own. The
pins are therefore held to the design limit of 0.75 ns, and the macros'
delays at those slews are extrapolated from their tables, as estimates.

Power
=====

Budget
------

The block must draw at most 125 mW in the 78.125 MHz grade and at most 135 mW
in the 100 MHz grade, on the workload run at tt_025C_1v80, with every SRAM
counted at its fixed 8 mW (the same figure that the IR-drop analysis takes)
plus the internal power that its Liberty view gives on its clock pins. The
figure is measured on the routed netlist with extracted parasitics, on the
activity of the workload run of the testbench. The SRAMs have only a typical
Liberty view, which charges a fixed energy for each clock edge, so the figure
is an estimate.

Release 1.0 drew 149.9 mW in that run at 78.125 MHz, split as follows.

==========================  ==========  ===========================================
Group                       Power (mW)  Content
==========================  ==========  ===========================================
SRAMs, fixed                72.0        9 macros at 8 mW
SRAMs, clock pins           37.6        every ``clk0`` and ``clk1`` edge, selected
                                        or not
Clock network               13.4        tree cells and clock wires
Registers                   16.9        7,117 scan flops
Logic                       10.0        combinational cells and signal wires
Leakage                     0.15
==========================  ==========  ===========================================

Each edge at a clock pin of a 512x32 macro costs 13.8 pJ in its view, and
9.4 pJ at the 1024x8 macro, whether the port is selected or not. In the
workload at most one data macro writes and one pair reads in a cycle, so
most of the 37.6 mW was spent on ports that were not selected.

SRAM port gates
---------------

Each port of every macro has a clock gate in its wrapper, enabled by the
same registered select that drives the port's chip select (``dwr_en``,
``twr_en``, ``csb_q`` of the read path and the tag read enable), or by that
select one cycle late. The macro registers its chip select at the rising
edge and drives its word line, write driver and sense enable from the
inverted clock while that register holds the port selected. A port whose
clock stopped low right after a selected edge would therefore keep its word
line on. Each access is followed by one deselected edge, which clears the
macro's select register, and the late select is reset to 1, so every port is
clocked deselected throughout reset and starts from a known state. A port
thus sees an edge in each selected cycle and in the cycle after it.

The select and the late select are register outputs, so the enable reaches
the gate one full cycle before the edge that it passes, and no path of more
than one cycle is added. Read data leaves the macro after the falling edge
of the read cycle and is captured at the next rising edge, as before. In
shift and capture mode the test enable opens every gate.

Register gates
--------------

Registers that rarely load are gated by group through the same clock-gate
wrapper, where the flops that a gate stops outweigh the gate and its share
of the tree. The gated groups are listed below.

===============================  =======  =====  ====================================
Group                            Flops    Gates  Enable
===============================  =======  =====  ====================================
Register file, 16 entries        1,868    20     a ring write to the group, or reset
SRAM ports                       macros   18     the port's registered select, or
                                                 that select one cycle late
Credit table, four channels      400      13     a commit that touches one of the
                                                 four, a charge to one of them, a
                                                 credit clear, or reset
Read capture, one pair           256      4      a row read of the pair in the
                                                 previous cycle
===============================  =======  =====  ====================================

The other per-channel state is not gated. The FIFO manager's write pointers
and the scheduler's read pointers and head tags are read by the project's
formal proofs on one clock, and the ingress FIFO's storage is on the
``ing_clk`` tree, whose builder does not balance gated branches against the
port registers. Their figures are given in run power_01.

Floorplan
=========

Outline
-------

The outline is a rectangle of aspect at most 1.5:1 at 46 % utilization,
counted as the area of standard cells, taps and macros over the core. The
macros cover 2.48 mm2 (eight data macros of 683.1 um by 416.54 um and the tag
macro of 455.3 um by 446.46 um). The routed layout of run signoff_03 held
0.491 mm2 of standard cells and 0.070 mm2 of taps, so the three together
need 3.04 mm2, and 46 % of it is a core of 6.61 mm2. The core is 2.83 mm wide
and 2.34 mm high (6.62 mm2, aspect 1.21), with a margin of 10.12 um by
10.88 um to the die (6.73 mm2). The limit on the die area is the
specification's goal of 6.75 mm2.

The floorplan check holds the routed layout to 46 % within half a point,
without fill cells, and the placed design to between 38 % and 46.5 %, since
the clock tree and repair add area after placement.

Macro array and regions
-----------------------

The eight data macros stand in two columns of four rows, about 1.37 mm by
1.67 mm without channels, and each row holds one pair, pair 0 to the south.
The rows alternate between R0 and MX from the south, so that the read ports of
rows 1 and 2, and of rows 3 and 4, face common read channels, and the write
ports face the write channels between rows 2 and 3 and along the south and
north of the array. No macro is rotated by 90 degrees, because its met3 and met4
pins would then lie across their layers' preferred directions. The array sits
west of the centre.

The units are placed by region as follows.

==========================  ======================================================
Region                      Contents
==========================  ======================================================
West of the array           ingress receiver, polling arbiter, ingress FIFO,
                            write side of the FIFO manager
East of the array           pair capture registers, convergence, DIP-4, framer,
                            status receiver, credit table, scheduler, ``u_tag``
South edge                  ring node, register handshake, reset synchronizers,
                            test ports
Beside its readers          register file, north of ``u_tag``
Northeast, within 300 um    SPI-4.2 output and status input registers
==========================  ======================================================

Each pair's read pins get their capture registers or a buffer within about
150 um, because ``dout1`` drives at most 27.6 fF.

The ingress registers and their input logic are held in a region along the
west edge, 1100 um high and centred on the core. The write bus of rows 1
and 2 leaves the ingress region through the mouth of the middle write
channel, and a region of 800 um packed its logic into that mouth until
global routing asked for 148 % of the tracks there (run route_03). At
1000 um the room flags' repair buffers crowded the same mouth to 141 %, and
detailed routing took 37 minutes. At 1100 um, with global routing holding
back 15 % of each signal layer, the mouth stays at 117 % (run place_08).

The egress units sit between the two read channels and the SPI-4.2 pins,
north of ``u_tag``, which leaves the southeast quarter of the core almost
empty. The register file stays beside its readers there, because each of
its per-channel and calendar fields feeds a 50-way multiplexer in the
scheduler, the credit table or the status receiver. Fenced into the
southeast quarter, nearer the ring pins and the clock pin, its registers
crowded the fence's north edge, timing on ``core_clk`` fell from +0.983 ns
to +0.587 ns after placement and repair added 4,900 cells (run place_06).
Global routing shows no overflow north of ``u_tag``, and its most used
cells lie at the east edge of the ingress region.

The setup repair on the global routes may fill at most 46.40 % of the core,
the top of the floorplan window less 0.1 points for the buffers of the
repair after detailed routing. Unbounded, it sized up cells on paths that
had met and took the routed layout to 46.61 %; bounded, the routed layout
reads 46.43 % with +0.358 ns of setup at ss at 10 ns (run place_09). Four
rounds of repair on the extraction after detailed routing follow, with a
20 % slew margin, because the room flag nets routed round the mouth of the
middle write channel can get longer than a round foresaw. A fifth round adds
no buffer: the driver of each net still over its slew limit on the
extraction takes the strongest cell of its function, so that the last
round leaves no net that was judged on estimates alone.

Pins
----

The pins are placed by edge as follows.

=============================================  =======================================
Pins                                           Edge
=============================================  =======================================
``ing_*``, ``ing_clk``                         west
``spi_tdat``, ``spi_tctl``, ``spi_tstat``      north half of the east edge in the base
                                               revision, north edge after the ECO
``ring_*``, ``ring_clk``, ``scan_*``,          south
``test_mode``
``core_rst_n``, ``ing_rst_n``, ``ring_rst_n``  south
``core_clk``                                   southwest corner
=============================================  =======================================

The ECO revision moves the SPI-4.2 data, control and status pins to the north
edge, bits ascending from west to east, and leaves every other pin, the clock
tree, the SRAM placement, the power grid and the outline unchanged. A band of
about 100 um along the north edge, east of the array, is kept at low placement
density in the base revision, so that the port buffers of the north pins
fit there, and the top 100 um of each rerouted net runs through it.

Clock tree
==========

Structure
---------

The ``core_clk`` pin is at the southwest corner, while most of its loads lie
east and north of the array. About 5,500 of the 5,815 register and SRAM clock
pins sit in the east region (x 1,740 to 2,840 um, y 1,000 to 2,350 um), which
holds the egress units, the SPI-4.2 port registers in the northeast corner and
the register file along the east edge. The farthest sinks are about 5 mm of
route from the pin. The stock tree builder costs 0.75 to 1.1 ns/mm at ss on
such a crossing, so the upper levels are built by script and the builder is
left only the leaf clusters below the taps.

The trunk runs east along the south edge below the array and turns north below
the east region. Two inverters at the turn share its loads: one feeds the east
hub and the gate hub of the watermark registers, the other the two gate hubs
along the east edge. The hub drives six column branches, each of which drives the
taps of a column of a six by five grid over the east region. The west and
column branches leave the root through buffers and serve the SRAM clock pins
on both sides of each column of the array and the few registers beside them.

Each clock gate is copied once for every group of at most 20 of its registers
within 250 um, with the same enable and test enable, and each copy drives one
leaf buffer beside it. Gate branches feed about eight copies each, and gate
hubs feed the branches of one cluster. A gated register therefore passes the
same number of cells from the pin as a register behind an east tap, and every
path passes an even number of inverters.

The gate branches whose copies lie over the SRAM array (the read capture
registers beside their pairs, and any gated register west of the array's
east edge) take the clock from the nearest inverter of the west and column
branches instead of a gate hub, which would feed them from the turn 2 mm
away. Each SRAM port gate drives only its macro pin. It stands beside that
pin, just outside the halo, and joins the nearest tap as a sink, with no
copy and no leaf, so the pin passes the gate in place of a builder leaf.

The cells of the tree of run power_01 are listed below by level. The ECO's
clock check finds them by these names.

.. table:: Cells of the core_clk tree

   ======================  ==================================  =====  =============================
   Level                   Names                               Cells  Cell
   ======================  ==================================  =====  =============================
   Trunk                   ``clock_root``, ``clock_trunk``,    4      ``clkinv_16``
                           ``clock_trunk_2``,
                           ``clock_trunk_3``
   West and column         ``clock_west``, ``clock_west_2``,   5      ``clkbuf_16``, then
   branches                ``clock_column`` to                        ``clkinv_16``
                           ``clock_column_3``
   East branches           ``clock_hub``, ``clock_east_N``     7      ``clkinv_16``
   Gate hubs               ``clock_gates_H``                   3      ``clkinv_16``
   Gate branches           ``clock_gates_H_B``                 21     ``clkbuf_16``
   Taps                    ``clock_tap_*``                     31     ``clkinv_16`` in the east,
                                                                      else ``clkbuf_16``
   Gate branches, array    ``clock_gates_array_B``             9      ``clkbuf_16``
   Gate copies             the 37 register gates,              222    ``sdlclkp_4``
                           ``clock_gate_G_N``
   SRAM port gates         ``u_data_N.u_wr_gate``,             18     ``sdlclkp_4``
                           ``u_data_N.u_rd_gate``, and those
                           of ``u_tag``
   Gate leaves             ``clock_gate_leaf_G_N``             222    ``clkbuf_16``
   Delay pads              ``clock_pad_*``                     89     ``clkbuf_8``
   Builder cells           ``clkbuf_*`` below the taps         190    ``clkbuf_4`` to ``clkbuf_16``
   ======================  ==================================  =====  =============================

Nets that span 600 um or more run on met3 and met4 at twice the width and
spacing. The ``ing_clk`` and ``ring_clk`` trees are left to the builder.

Insertion budget
----------------

The insertion delay of ``core_clk`` is budgeted by level at ss_100C_1v60 as
follows. Each delay is read from the slow Liberty tables of the kit for the
cell, its input slew and its load. The loads take the floorplan's wire lengths
at 0.20 fF/um for the wide trunk nets and 0.25 fF/um for the others, which is
what the kit's maximum extraction rules gave on the routed tree, together with
the input pins of the cells below.

.. table:: Insertion budget of core_clk at ss_100C_1v60

   ==================  ========================================  ============  ===========
   Level               Cell and load                             Liberty (ns)  Budget (ns)
   ==================  ========================================  ============  ===========
   Port driver         ``clkbuf_8`` of the SDC, 20 um to the     0.10          0.10
                       root
   Trunk               root, 1.1 mm and 3 cells                  0.30          1.30
                       column channel, 1.4 mm and 2 inverters    0.41
                       turn, 1.85 mm and 2 inverters             0.53
   Branch, east        hub, 0.9 mm and 6 inverters               0.53          1.10
                       column, 0.9 mm and 5 inverters            0.50
   Tap                 ``clkinv_16``, 0.3 mm and 8 leaves        0.30          0.35
   Leaf                ``clkbuf_16``, 0.2 mm and 30 registers    0.37          0.40
   Total, east                                                   3.04          3.25
   Branch, gates       gate hub, 1.0 mm and 8 branches           0.43          1.00
                       gate branch, 0.4 mm and 11 copies         0.47
   Gate copy           ``sdlclkp_4`` into its leaf               0.38          0.40
   Leaf, gated         ``clkbuf_16``, 0.2 mm and 20 registers    0.31          0.35
   Total, gated                                                  2.93          3.15
   ==================  ========================================  ============  ===========

The budgets leave about 0.2 ns over the Liberty sums for the wires' own
resistance and for longer routes than the floorplan's, so that the tree is
built to 3.3 ns at most against the limit below. The farthest sinks set the
insertion, so their paths carry no delay pads and no more cells than the
trunk, two branch levels, a tap or gate copy, and a leaf.

Near sinks reach their taps up to 1 ns earlier. After the builder, every tap
and gate copy whose registers arrive more than 0.2 ns before the latest group,
on placement estimates at ss, gets a chain of ``clkbuf_8`` pads (0.2 ns each)
in front. The skew is then the pad window, half a pad, the spread inside a
group and the error of the estimates, about 0.6 ns.

Limits and measured figures
---------------------------

The insertion delay must stay at or below 3.5 ns and the skew at or below
0.7 ns at every corner and mode, counting every register and SRAM clock pin,
behind its gate where it has one. The port registers (SPI-4.2, ingress and
ring) must arrive within 0.4 ns of their clock's mean arrival, because sign-off
holds them to 0.5 ns and the ECO freezes the tree. The SPI-4.2 output
registers stay in their fence by the pins, and at ss their clock must arrive
no later than the mean arrival of ``core_clk``, because an early clock adds to
the output room, which the ECO budget leaves at 3.3 ns in the 100 MHz grade
(section 16). Clock pins must keep a slew of at most 150 ps at tt and the
design's 0.75 ns everywhere.

The project's clock check measured the routed layout of run cts_03 on the
kit's extraction rules, without OCV derates, as follows. The shift mode gives
the same figures as the functional mode.

.. table:: core_clk tree of run cts_03

   ==============  ==============  =========  ===================
   Corner          Insertion (ns)  Skew (ns)  Port registers (ns)
   ==============  ==============  =========  ===================
   ss_100C_1v60    3.147           0.479      +0.037
   tt_025C_1v80    1.771           0.289      +0.035
   ff_n40C_1v95    1.202           0.202      +0.027
   ==============  ==============  =========  ===================

The latest sinks are registers of ``u_burst_sched`` behind an east tap, and the
earliest are the SRAM clock pins in the column channel. The sign-off's clocks
check gives a clock pin slew of 123 ps at tt.

On the layout of the whole run signoff_04, with the grid and routing
changes of the same closure, the check measured an insertion of 3.221 ns,
1.801 ns and 1.221 ns and a skew of 0.576 ns, 0.324 ns and 0.220 ns at ss,
tt and ff, with the port registers within 0.160 ns of their clock's mean.
The sign-off's clocks check gave a clock pin slew of 121 ps at tt.

With the clock gates of release 1.1 (runs power_01 and signoff_06), the
check measured an insertion of 3.205 ns, 1.793 ns and 1.210 ns and a skew of
0.480 ns, 0.307 ns and 0.221 ns at ss, tt and ff, counting the 18 SRAM clock
pins behind their gates, with the port registers within 0.221 ns of their
clock's mean (``ing_clk`` at ss). The latest sinks are registers of
``u_burst_sched`` behind an east tap, and the sign-off's clocks check gave a
clock pin slew of 125 ps at tt.

On the layout of the ingress mend (record run signoff_13), the check measured
an insertion of 3.265 ns, 1.807 ns and 1.220 ns and a skew of 0.610 ns,
0.341 ns and 0.235 ns at ss, tt and ff, with the port registers within
0.263 ns of their clock's mean (``ing_clk`` at ss) and the SPI-4.2 output
registers ahead of the mean of ``core_clk``; the sign-off's clocks check gave
a clock pin slew of 125 ps at tt.

Power grid
==========

The grid uses met1 rails on every cell row, vertical met4 straps and
horizontal met5 straps. Signals route on met1 to met4 only, and met5 carries
supply alone. The straps are sized by stage in the flow settings as follows.

=====  ===========  ======  ========  ========  ===================================
Layer  Direction    Width   Pitch     Offset    Use
=====  ===========  ======  ========  ========  ===================================
met1   horizontal   0.48    row       row       rails of ``VPWR`` and ``VGND``
met4   vertical     1.60    27.14     13.57     core straps, one pair per pitch
met5   horizontal   1.60    27.20     13.60     straps across the die and the SRAMs
=====  ===========  ======  ========  ========  ===================================

All figures are in micrometres. The met5 straps run to the west and east die
edges, where the chip's straps continue. Each strap end carries a 4 um pin,
and those pins are the feed points of the IR-drop analysis (86 for each
rail). The grid stage writes the list of feed points, and stops when it
differs from the committed copy that sign-off reads.

SRAM edges
----------

Every SRAM keeps its own supply ring (``vccd1`` and ``vssd1`` on met3 and
met4, inside the macro outline). The met5 straps cross each macro and drop
onto the met4 sides of its ring, which lie at least 22 um from the nearest
met4 signal pin of the data macro and 58 um from that of the tag macro. No other
grid shape reaches the ring.

The core met4 straps stop at the macro halo of 10 um on each side of a
macro that carries signal pins. The grid stage finds those sides from the
placed pin shapes of each instance, so that the mirrored rows get the same
keep-out on the edge that their pins face. Both macros have pins on all four
sides, and every side gets the halo. No cell row lies inside the halo, so
no rail needs a strap there. The grid stage reports the distance from each
SRAM signal pin to the nearest supply wire or via on the pin's layer. On
the 2830 um by 2340 um core it is 9.68 um or more at every macro (run
grid_01). Without the keep-out, met4 straps ran up to the met5 straps that
straddle some macro edges and ended beside the pins there.

Static IR drop
--------------

The static IR drop must stay at or below 3 % of the supply on each rail, with
every SRAM taken at 8 mW. The block is one level, so the whole budget is spent
inside it. Run grid_01 measured the drop in the table below, with the power
of the workload and the 172 feed points.

=====  =========  ==========
Rail   Drop (mV)  Drop (%)
=====  =========  ==========
VPWR   7.69       0.43
VGND   7.48       0.42
=====  =========  ==========

The figures rest on the typical-only SRAM model and a fixed macro power, so
they are estimates.

SRAM pin antennas
-----------------

The kit's SRAM LEF views carry no antenna data, so the flow reads run-time
copies that give each input pin an ``ANTENNAGATEAREA``. The copies are made
from the macro layouts at the start of the layout flow. For each input pin
the net under the pin is traced through the macro's metal, vias, local
interconnect and contacts. The gate area is the poly over diffusion on that
net, and it agrees with the transistor sizes of the kit's SPICE netlist of
each macro.

The macro's own wiring from the pin to its gates is not in its LEF, so the
top-level check cannot add it to the routed wire. For each layer, the
wiring's side area is divided by the layer's antenna ratio (400 on met1 to
met4, 75 on li1, and the cut ratios on vias). The largest of these shares is
subtracted from the gate area, and the remainder is entered. The check then
passes a net only if wire inside and outside the macro together stay within
the ratio on every layer. The values by pin class are given in the table
below.

=========================  ======================  ==============  ==================
Macro                      Inputs                  Gate (um2)      Entered (um2)
=========================  ======================  ==============  ==================
32x512 data macro          ``din0``, ``wmask0``    0.600           0.540
32x512 data macro          ``addr0``, ``addr1``    0.600           0.314 to 0.540
32x512 data macro          ``csb0``, ``csb1``,     0.600           0.537 to 0.540
                           ``web0``
32x512 data macro          ``clk0``, ``clk1``      0.222           0.097, 0.138
8x1024 tag macro           data, address, selects  0.600           0.377 to 0.540
8x1024 tag macro           ``clk0``, ``clk1``      0.222           0.094
=========================  ======================  ==============  ==================

The clock inputs have the smallest areas, so a few tens of micrometres of
wire on the pin's own layer exceed the ratio. The sign-off check gave no
credit for a diode or driver diffusion there on one such net, where the
check of the layout tool did. The nets into SRAM clock pins are therefore
routed below the layer of their lowest SRAM clock pin (met1 to met3 for a
met4 pin, met1 and met2 for a met3 pin), and meet each pin through its via
stub alone.

Test
====

Every flop is a scan flop. Each chain stays within one clock domain, holds at
most 900 flops, which keeps a margin to the limit of 1,000, and never ends on
the first stage of a synchronizer. The number of chains is ``SCAN_CHAINS``,
12 by default, and is set at the first synthesis. Flops are swapped for scan
flops after the floorplan and stitched by location after a first global
placement.

The clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells whose test enable is
``scan_en`` or ``test_mode``. The register file has one gate per group of 16
per-channel or calendar registers (20 gates at 64 channels), each enabled by a
write to its group and also during reset, so that the synchronous reset reaches
the gated flops. The credit table's gates open in reset for the same reason.
The SRAM port gates open throughout reset through their late selects. The
read capture registers have no reset, and their gates follow their selects
alone. The other settings and the counters are not
gated. In shift
mode ``test_mode`` and ``scan_en`` are 1, all three clock pins carry a 20 MHz
shift clock, and the resets are held inactive. The RTL ties ``scan_out`` to 0,
and the chains are stitched in the flow. Each scan output is gated by
``scan_en``, so it is constant 0 in functional mode and needs no timing
exception there.

ECO revision
============

The ECO revision moves the SPI-4.2 data, control and status pins to the north
edge of the die, for the customer's new ball map, and meets the tighter SPI-4.2
budgets there. It is made by a script on the routed database of the base
revision. The RTL, the base constraints and the base layout scripts are not
changed, so the base revision is rebuilt exactly as before and both revisions
are delivered.

Pins
----

The 70 pins ``spi_tstat[1:0]``, ``spi_tctl[3:0]`` and ``spi_tdat[63:0]`` stand
on met2 along the north edge, over the fence of the SPI-4.2 port registers in
the northeast corner. The script takes the fence from the database, as the
region of the group that holds the port registers, and spreads the pins evenly
over its width on whole met2 tracks, clear of the corner by the core margin.
On the base layouts of runs eco_01 and eco_02 the fence is 300 um wide, and
the pins stand 9 tracks (4.14 um) apart, over the 2 um minimum of the base
pins.

The pins are ordered from west to east as follows. The positions are those of
the eco_03 layout.

==========  ====================  ======================
Position    Pins                  x (um)
==========  ====================  ======================
0 to 1      ``spi_tstat[0:1]``    2547.71 to 2551.85
2 to 5      ``spi_tctl[0:3]``     2555.99 to 2568.41
6 to 69     ``spi_tdat[0:63]``    2572.55 to 2833.37
==========  ====================  ======================

The bits of each bus ascend from west to east, as the top level asks, and each
group stands in one run of pins. At the SPI-4.2 PHY the status pins belong to a
clock group of their own, so they stand at one end of the row, apart from the
data and control pins, which leave together in every cycle. Beyond these two
rules the order is free for the block, and it does not follow the port
registers. Those stay at the south edge of their fence (y 2053.6 to 2072.6 um),
where the east pins of the base revision drew them, in no bit order from west
to east. The order is kept because the pin script and the floorplan check use
it, and no timing or routing result asks for another.

The order has two costs. The control bits stand between the status pins and
the data bus, not beside the words that they mark, at the distances below
(eco_03).

===============  =====================================  ================
Control bit      Word that it marks                     Distance
===============  =====================================  ================
``spi_tctl[3]``  word 0, ``spi_tdat[63:48]``            203 to 265 um
``spi_tctl[2]``  word 1, ``spi_tdat[47:32]``            141 to 203 um
``spi_tctl[1]``  word 2, ``spi_tdat[31:16]``            79 to 141 um
``spi_tctl[0]``  word 3, ``spi_tdat[15:0]``             17 to 79 um
===============  =====================================  ================

The status input registers sit in the east of the fence (``tstat_q[0]`` at
x 2783.46 um), so ``spi_tstat[0]`` is 545.6 um from its register (235.8 um
across and 309.8 um up), where the east end of the row would give about
360 um. The moved paths keep +3.411 ns (outputs) and +4.107 ns (inputs) of
setup slack at ss on eco_02, so neither cost calls for another order. An order
with each control bit beside its word would also keep every bus ascending,
should a later revision need it.

Budgets
-------

The SPI-4.2 budgets of the ECO revision are listed below. They count from the
mean arrival of ``core_clk`` at the registers, as in the base revision, and
every other budget is unchanged.

=======================================  ======  ===========  ===========
Ports                                    Dir     Base         ECO
=======================================  ======  ===========  ===========
``spi_tdat``, ``spi_tctl``               out     5.1 ns       6.7 ns
``spi_tstat``                            in      5.1 ns       6.4 ns
=======================================  ======  ===========  ===========

In the 78.125 MHz grade the period less the 0.4 ns of setup uncertainty and
less the budget leaves 5.7 ns for an output path and 6.0 ns for an input path,
but the clock arrivals at the two ends of a path move these figures. The
constraints take one register clock pin as the mean arrival, which on eco_02 is
``u_reg_file.g_channel_group[0].g_entry[13].g_built.mb2_q[3]`` at 3.543 ns
before derating at ss. The port registers receive the clock about 0.29 ns
earlier, which gives time to an output path and takes it from an input path.
The 5 % derate makes the later of the two clock paths longer and the earlier
one shorter, which costs 0.340 ns in either direction, and the output path
gets back the 0.135 ns of reconvergence pessimism on the common part of the
tree. An input path also pays the setup time of its register. The table below
derives both rooms at ss from the worst path of each direction on eco_02.

=======================================  ==================  ==================
Term (ns)                                ``spi_tdat[32]``    ``spi_tstat[1]``
=======================================  ==================  ==================
Period less setup uncertainty            12.400              12.400
Budget                                   -6.700              -6.400
Port register against the reference      +0.288              -0.285
Derate on the two clock paths            -0.340              -0.340
Reconvergence pessimism removed          +0.135              0.000
Setup time of the port register                              -0.462
Room inside the block                    5.783               4.913
=======================================  ==================  ==================

The output path takes 2.371 ns from the register's clock pin to the port, of
which 0.759 ns is clock to output, and leaves +3.411 ns of slack. The input
path takes 0.805 ns and leaves +4.107 ns.

The port registers stay where the base revision placed them. On eco_03 a
register is 301.5 to 553.9 um from its pin, counted across and up (mean
393.2 um), against 47.9 to 429.7 um (mean 235.0 um) in the base. The rise
alone is 290.8 to 309.8 um, and 62 of the 70 registers rise more than 300 um.
The band of low placement density under the north edge spans y 2252.8 to
2352.8 um and holds the port buffers and the top 100 um of each rise. The rows
of the registers end at y 2075.4 um, so at least 177 um of every rise runs south
of the band, through the fence at the density of the base revision. The router
added no violation there on eco_02 or eco_03, and the slack above covers the
longer routes, so the registers were not moved.

The ECO constraints set the two budget values and then read the base
constraints, which take the values as settings, so that both revisions share
one set of constraints.

Frozen and allowed changes
--------------------------

The table below lists what the ECO must keep from the base revision, what it
may change, and the check that holds it to that.

==================================  ==================================================
Item                                Check
==================================  ==================================================
Clock tree: every buffer,           clock frozen script (master, place, orientation,
inverter, clock gate and copy,      and the loads and wires of each tree net),
and the delay pads                  sign-off frozen clock tree
Spacing of the clock trunk rule     trunk spacing script (each wire, patch and via
to every net the ECO reroutes       pad of a changed net against the rule's spacing)
SRAM placement                      disturbance script (macros as in the base)
Power grid                          disturbance script (supply nets as written),
                                    sign-off frozen met5 and via4
Outline                             sign-off frozen outline
Every pin but the 70 SPI-4.2 pins   sign-off frozen pins and pin order, with the
                                    SPI-4.2 pins excepted
At most 1,500 standard cells        disturbance script
added, moved or resized
No flop added                       disturbance script (no new sequential cell)
Function: only sizes and buffers    sign-off frozen logic, equivalence with the
change                              synthesized netlist and the RTL
==================================  ==================================================

The disturbance count compares every standard cell of the two layouts by
name. A cell counts once whether it was added, moved, resized or removed. Fill
cells are left out of the count, because they carry no logic and are removed
and placed again around every legalization, so every ECO changes many of them.
The script reports the fill cells that differ as a figure of its own beside the
count. On eco_03 the count is 112, and 422 fill cells differ (225 added, 143
removed and 54 of another width at the same place), so even with fill the
figure of 534 is under the limit. Taps and antenna diodes count like any other
cell, so a diode that the antenna repair adds is part of the 1,500. A
sequential cell is one whose Liberty view has a flip-flop or latch group, and
the ECO must add none under any name.

The SPI-4.2 port registers could move, but they stay. Their clock pins and the
leaf wires of the tree then keep the places of the base revision, so the
arrival at the port registers, which the base revision holds within 0.4 ns of
the mean, is not disturbed. The clock frozen script compares every segment, via
and patch of each tree net with the base, so a clock net that the router
reroutes fails the check. The router holds the tree nets as special wiring,
which it spaces by each layer's own rule, so the trunk spacing script measures
every wire, patch and via pad of each net whose wiring the ECO changed against
every shape of the trunk and branch nets of the non-default rule, on each layer
where the rule sets a spacing (0.6 um on met3 and met4). A tapered end of a
trunk, which the router draws at the default rule, keeps the layer's own
spacing.

Method
------

The ECO runs as three layout steps after the base revision's final step, and
writes its database, DEF, netlist and GDS beside the base ones.

#. The routed base database is read and its fill cells removed. The 70 pins
   move to their north positions, and the buffer on each pin's net moves to
   the top row under its pin. Every other cell is locked while the moved cells
   are legalized. The wires of every net on a moved cell or a moved pin are
   taken out, and an incremental global route gives them new routes.
#. Timing and design-rule repair then runs with every cell and net marked
   dont_touch except the port nets, the port buffers, the cells that drive
   them and their nets, and without the repair steps that change the clock
   tree. The design-rule repair keeps 40 % of the slew limit and 20 % of the
   load limit in hand, because the estimates on global routes read a long
   port net's slew about a third under the sign-off's extraction. New and
   resized cells are legalized with all other cells locked again, and their
   nets are routed globally. Each legalization keeps the free cells off the
   met1 wires of the clock nets within 100 um, by placement blockages that
   are removed again after it. On the first ECO of the gated base (run
   power_01) a new slew buffer landed under a leaf wire of the SPI-4.2 tap,
   and the router moved that wire aside to reach its pins, which the clock
   check rejects.
#. The detailed router routes the nets without wires, and the antenna check
   and diode repair run for up to five rounds as in the base revision. The
   router moves loaded wires aside to clear a track for a new route, whatever
   their wire type or dont_touch. In the ECO of run signoff_08 its first
   repair iteration moved a met2 wire of ``clock_gates_1_5_net`` to make room
   for a rerouted port net. Every clock tree net is therefore held while the
   router runs: its shapes are copied as special wiring, its own wire is
   detached, and after the last antenna round the copies are removed and the
   wire is attached again unchanged. The step stops if the last route reports
   a violation or an antenna is left. Other base nets can still be rerouted.
   Fill and the supply connections follow, and the GDS is merged as for the
   base revision.

The ECO netlist is proved equivalent to the synthesized netlist and to the
frozen RTL by the sign-off's equivalence checks. The ECO has a sign-off
configuration of its own, with the same locked limits, its own SPI-4.2 port
budgets ahead of them, and a frozen table against the base database. The
clock tree check, the scan flush, the four-state reset check and the floorplan
check of the base revision all run on the ECO's database or netlist as well,
the floorplan check with the SPI-4.2 pins on the north edge in the order above.

Speed grades
============

The block is made in two speed grades of one die, which differ only in the
frequency of ``core_clk``. Each revision has one netlist and one layout, and
the two grades are speed bins of it. The ingress clock (77.76 MHz), the ring
clock (20 MHz) and scan shift (20 MHz) are the same in both. The grades are
listed below.

=============================  ====================  ====================
Item                           78.125 MHz grade      100 MHz grade
=============================  ====================  ====================
``core_clk`` period            12.800 ns             10.000 ns
SPI-4.2 data rate per line     312.5 Mb/s            400 Mb/s
SPI-4.2 data rate, 16 lines    5.0 Gb/s              6.4 Gb/s
Power on the workload, tt      at most 125 mW        at most 135 mW
Netlist and layout             one per revision      the same
Pins and outline               section 11            the same
Utilization                    at most 46.5 %        the same
=============================  ====================  ====================

Synthesis and layout are run with the 10.000 ns period, and the 78.125 MHz
grade is signed off on the same netlist and layout with 12.800 ns. The cycle
timing at every port is the same in both grades, and no port gains a cycle.
The clock tree limits of section 12.3 hold in both grades, because the tree is
shared. The measured figures of the earlier sections come from layouts closed
at 12.800 ns.

Every term counted in core cycles is set by the 78.125 MHz grade, where the
core is only 0.47 % faster than the ingress. These terms are the depth of the
ingress FIFO and the 100 % acceptance (section 8), the room flag hold
(section 4) and the minimum reset lengths (section 2.3), and each holds with
more time to spare at 100 MHz. The status-to-burst bound (section 6) and
DATA_MAX_T are the same number of core cycles in both grades.

The port budgets are set in nanoseconds and do not change with the grade, so a
``core_clk`` port path has the period less its budget inside the block, before
the setup uncertainty and the clock terms that section 15.2 derives. The
SPI-4.2 ports of both revisions are listed below. The ingress ports keep
7.76 ns on ``ing_clk`` in both grades, and the ring budgets are on
``ring_clk``.

========  ==========================  ===  ======  ==================  ==================
Revision  Ports                       Dir  Budget  Inside, 78.125 MHz  Inside, 100 MHz
========  ==========================  ===  ======  ==================  ==================
base      ``spi_tdat``, ``spi_tctl``  out  5.1 ns  7.7 ns              4.9 ns
base      ``spi_tstat``               in   5.1 ns  7.7 ns              4.9 ns
ECO       ``spi_tdat``, ``spi_tctl``  out  6.7 ns  6.1 ns              3.3 ns
ECO       ``spi_tstat``               in   6.4 ns  6.4 ns              3.6 ns
========  ==========================  ===  ======  ==================  ==================

The ECO output path of the 100 MHz grade is the tightest. Less the 0.4 ns of
setup uncertainty it leaves 2.9 ns, and the clock of the output registers,
which arrives no later than the mean (section 12.3), can only add to that
room.

The constraints of both grades come from one SDC, which takes the core period
from the setting ``CORE_PERIOD_NS`` (12.8 or 10.0). Any other value stops the
constraints with an error, and nothing else in them differs between the
grades.

64-channel derivative die
=========================

A second die carries the block with ``CHANNELS`` = 64, for line cards that map
every channel of the mapper. It has the same RTL, SRAMs, clocks, modes, ports,
pin edges and budgets as the base revision of the 50-channel die, at both
speed grades, and no ECO revision. The SRAMs are already sized for 64 channels,
so the dies differ in their per-channel logic and their outline. The sign-off
bench may not override a parameter, so the channel count reaches the RTL as the
define ``AGG_CHANNELS`` in the die's design description, and the RTL's default
stays 50. The items of the derivative are listed below.

==========================  ======================================================
Item                        Derivative die
==========================  ======================================================
Channel define              ``AGG_CHANNELS`` = 64
Build folder                ``build/die64`` (``make DIE=64``)
Sign-off configurations     ``ajman_agg_64`` (78.125 MHz), ``ajman_agg_64_100``
                            (100 MHz)
Layout settings             shared stage settings and the die's own outline,
                            ingress fence, tap split, pad and gate leaf cells,
                            routing adjustment, repair rounds and slew
                            margin, and feed points
==========================  ======================================================

Size
----

Synthesis at 64 channels gives 44,832 logic cells, 8,643 registers and 58
clock gates, against 37,250, 7,397 and 55 at 50 channels. The register file
has 20 clock gates and the credit table 16.

Outline
-------

The first placement at 64 channels, on the plan's outline, held 578,457 um2 of
cells and 70,529 um2 of taps. On the 50-channel die the routed cells covered
1.081 times the area placed at that stage, and at 64 channels that gives
625,480 um2. With the taps at 1.02 % of the core and the 2.48 mm2 of macros,
46 % utilization needs a core of 6.90 mm2. The core is 2.89 mm wide and
2.39 mm high (6.91 mm2, aspect 1.21, that of the 50-channel die), and with the
same margins the die is 2910.2 um by 2411.8 um (7.02 mm2), under the goal of
7.1 mm2. The routed layout is held to 46 % within half a point by the same
floorplan check (run place_07).

Regions and pins
----------------

The macro array, the regions and the pins are derived from the outline by the
same scripts, so they keep the places of section 11 relative to the core. The
ingress region along the west edge is 1200 um high, where 1000 um left the
mouth of the middle write channel crowded at 64 channels. The egress units,
the credit table and the register file stay east of the array beside their
readers. Their 64-way selects grow, but the southeast quarter stays nearly
empty, because each per-channel field of the register file feeds a select in
the scheduler, the credit table or the status receiver, and fencing the file
south stretched every such net on the 50-channel die (run place_06). The
crowded logic north of ``u_tag`` is relieved instead by global routing that
holds back 15 % of each layer, as on the 50-channel die, which let detailed
routing close in seven passes (run place_07). The band of low density along the north edge east of
the array is kept, so that the ECO's pin move can be made on this die later.

The pins lie on the same edges as on the 50-channel die. Their positions on
the derivative's final layout are given below, in um along the edge.

===========================================  =========  ======================
Pins                                         Edge       Span
===========================================  =========  ======================
``spi_tdat``, ``spi_tctl``, ``spi_tstat``    east       2103.6 to 2244.3
``ing_*``, ``ing_clk``                       west       908.1 to 1006.1
``scan_in``                                  south      47.1 to 72.5
``scan_out``                                 south      1445.5 to 1470.8
resets, ``test_mode``, ``scan_en``,          south      2022.8 to 2075.8
``ring_*``, ``ring_clk``
``core_clk``                                 south      15.0
===========================================  =========  ======================

Clock tree
----------

The tree has the structure and limits of section 12, with four settings of
its own. The east taps take equal shares of the east sinks, column by column
and then row by row, because on an even grid over the east region the crowded
north gave single taps up to 400 sinks and the tree reached 3.53 ns at ss. The
tree needs about 390 delay pads, against 121 on the 50-channel die, so the pads
are ``clkbuf_2``, and the clock gates' leaves are ``clkbuf_8`` where a leaf's
registers span at most 150 um (half perimeter, leaf included) and
``clkbuf_16`` where they span more (100 of the 275 leaves). Smaller cells took
the workload's power from 126.5 mW to 124.2 mW at 78.125 MHz, and with all
leaves ``clkbuf_8`` the widest leaves' clock pins reached 178 ps at tt,
against 150 ps; the wide leaves brought that to 132 ps (run place_07). A
``clkbuf_2`` pad adds 0.16 ns at ss on the routed tree, so the pads are
counted at that delay; counted at the ``clkbuf_8``'s 0.20 ns, the chains in
front of the single capture registers of the read path came out a pad short
and set the skew to 0.774 ns (run place_09). The project's clock check on the
derivative's routed layout gave the figures below (run place_09), with the
SPI-4.2 output registers 0.073 to 0.083 ns ahead of the mean arrival of
``core_clk`` at ss.

.. table:: core_clk tree of the 64-channel die

   ==============  ==============  =========  ===================
   Corner          Insertion (ns)  Skew (ns)  Port registers (ns)
   ==============  ==============  =========  ===================
   ss_100C_1v60    3.464           0.625      0.084
   tt_025C_1v80    1.931           0.383      0.021
   ff_n40C_1v95    1.307           0.277      0.005
   ==============  ==============  =========  ===================

Repair after routing
--------------------

The derivative takes four rounds of repair on the extraction after detailed
routing, with a slew margin of 20 %, as the 50-channel die does before its
round of resizing alone. Buffers that a round places in the crowded logic north of
``u_tag`` can get input nets that detailed routing takes round that logic,
longer than the repair foresaw: one such net of the third round was routed
over about a millimetre for 73 um between its pins, at 1.32 ns of slew at ss,
and the fourth round mended it (run place_07).

Scan chains
-----------

The chains follow section 14. The ingress and ring domains gain few flops,
so nearly all of the new ones go to the core chains.

============  ========  ======  =====================
Domain        Flops     Chains  Longest chain (flops)
============  ========  ======  =====================
``core_clk``  7,239     9       805
``ing_clk``   1,341     2       671
``ring_clk``  63        1       63
============  ========  ======  =====================

Changes from the architecture plan
==================================

The design differs from the first architecture plan in four points.

* The plan charged each grant the largest cost of its burst and refunded the
  difference when the tag showed an earlier packet end. The head tag of each
  channel is now kept in a register, so a burst's exact length is known when
  it is planned, and credit is charged block by block as it is sent, with no
  refunds.
* Packets start at even word indices, with one pad word at most per packet,
  so SRAM rows never mix packets and the read path needs no realignment.
* The plan released each reset through a synchronizer but asserted it
  asynchronously. Every reset is now synchronized at assertion as well, and used
  as a synchronous reset within its domain.
* The plan allowed two selections pending behind the segment in progress.
  Three are allowed (section 4), because with two, two one-word segments in a
  row left an idle ingress cycle.

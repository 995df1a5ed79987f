.. ----------------------------------------------------------------------
.. interface.rst : Ajman-AGG ports, protocols and registers
.. ----------------------------------------------------------------------

==================================
Ajman-AGG Interface Specification
==================================

.. sectnum::

Ports
=====

Port list
---------

The top module ``ajman_agg`` has the parameters ``CHANNELS`` (50, legal 48 to
64, and 64 on the derivative die) and ``SCAN_CHAINS`` (12), and the ports
below. Every input except the clocks, the resets, ``test_mode`` and
``scan_en`` is registered in its clock domain before use, and every output
comes straight from a flop.

==============  ===  ===============  ============  ==============================================
Port            Dir  Width            Clock         Meaning
==============  ===  ===============  ============  ==============================================
``core_clk``    in   1                none          core clock, 78.125 or 100 MHz
``ing_clk``     in   1                none          ingress clock, 77.76 MHz
``ring_clk``    in   1                none          ring clock, 20 MHz
``core_rst_n``  in   1                none          core reset, active low
``ing_rst_n``   in   1                none          ingress reset, active low
``ring_rst_n``  in   1                none          ring reset, active low
``test_mode``   in   1                static        1 selects the reset pins in place of the
                                                    synchronized resets and enables the clock
                                                    gates
``scan_en``     in   1                static        scan shift enable
``scan_in``     in   ``SCAN_CHAINS``  shift         scan chain inputs
``scan_out``    out  ``SCAN_CHAINS``  shift         scan chain outputs, 0 while ``scan_en`` = 0
``ing_pav``     in   1                ``ing_clk``   packet available, answer to the previous poll
``ing_val``     in   1                ``ing_clk``   word valid
``ing_sop``     in   1                ``ing_clk``   first word of a packet
``ing_eop``     in   1                ``ing_clk``   last word of a packet
``ing_err``     in   1                ``ing_clk``   packet errored, meaningful with ``ing_eop``
``ing_mod``     in   2                ``ing_clk``   invalid bytes in the EOP word (0 to 3)
``ing_prty``    in   1                ``ing_clk``   odd parity over ``ing_data``
``ing_data``    in   32               ``ing_clk``   data, first byte in bits 31:24
``ing_addr``    out  6                ``ing_clk``   channel address of the poll or selection
``ing_sel``     out  1                ``ing_clk``   1 selects ``ing_addr``, 0 polls it
``ing_enb_n``   out  1                ``ing_clk``   0 allows a word in the next cycle
``spi_tdat``    out  64               ``core_clk``  four 16-bit SPI-4.2 words, word 0 in bits
                                                    63:48
``spi_tctl``    out  4                ``core_clk``  1 marks a control word, bit 3 for word 0
``spi_tstat``   in   2                ``core_clk``  SPI-4.2 status, one slot per cycle
``ring_din``    in   8                ``ring_clk``  ring byte in
``ring_fin``    in   1                ``ring_clk``  1 on byte 0 of a frame
``ring_dout``   out  8                ``ring_clk``  ring byte out
``ring_fout``   out  1                ``ring_clk``  1 on byte 0 of a forwarded frame
==============  ===  ===============  ============  ==============================================

Port timing
-----------

The budgets below are counted from the mean clock arrival over all
registers of the port's clock, and the port registers arrive within 0.4 ns
of that mean. Every input is driven by ``sky130_fd_sc_hd__buf_4`` (the clocks by
``clkbuf_8``), and every output carries 20 fF.

======================  ================  ==========  ==========  ======================
Ports                   Mode              Input       Output      ECO revision
======================  ================  ==========  ==========  ======================
``ing_*``               functional        5.1 ns      5.1 ns      unchanged
``spi_*``               functional        5.1 ns      5.1 ns      6.4 ns in, 6.7 ns out
``ring_*``              functional        20 ns       20 ns       unchanged
every port              shift             20 ns       20 ns       unchanged
======================  ================  ==========  ==========  ======================

Ingress
=======

The ingress is the receive side of a UTOPIA/POS-PHY Level 3 bus on
``ing_clk``. Cycles in this section are ingress cycles at the pins.

Polls and selections
--------------------

In every cycle the block drives ``ing_addr`` and ``ing_sel``. With
``ing_sel`` = 0 the cycle is a poll of ``ing_addr``. With ``ing_sel`` = 1 it
selects channel ``ing_addr``, and the selection takes the place of that cycle's
poll. The arbiter chooses as follows, from its PAV, hold and room vectors.

* A channel is a candidate when its PAV is set, its room flag is set and it is
  not held. If there is a candidate and fewer than 4 selections are
  outstanding, the first candidate at or after the select pointer is selected.
  Its hold is set, its PAV is cleared, it joins the queue of outstanding
  selections, and the select pointer moves to the channel after it.
* Otherwise the block polls the first channel at or after the poll pointer that
  has room, no hold and no PAV, or the poll pointer itself if no channel
  qualifies. The poll pointer moves to the channel after the one polled.
* While the ingress domain is in reset or sees the core in reset, the block
  drives ``ing_sel`` = 0 and ``ing_addr`` = 0, and the pointers do not move.
  During a core reset no poll takes effect, but holds are still released on
  time and answers to polls issued before the reset still update PAV.

The room flag of channel c is computed in the core from the fill of its
channel FIFO (words stored and not yet read, pad words included) and its tags
in use, counting a tag that is being written. It is set when the fill is below
``WM[c]``, or when ``WM[c]`` is not 0 and the fill is below 4 words, and in
both cases fewer than 15 tags are in use. A watermark of 0 therefore holds the
channel off. The flag is 0 during a core reset, while the core sees an ingress
reset and during the EOP-abort walk, and it reaches the arbiter through a
synchronizer. The Ajman-AGG Specification, section 3.4, derives the fill that
this rule allows.

At the pins, a selection is outstanding from the cycle in which it is on the
pins up to and including the cycle in which the last word of its segment is on
the pins. A selection is on the pins in a cycle only if fewer than four were
outstanding in the cycle before, so at most four are outstanding (the segment
in progress and three pending), and a segment whose last word is on the pins
in cycle u can be replaced by a selection on the pins in cycle u + 2. The
mapper must accept three selections pending behind the segment in progress.

A channel is held from its selection until the end of cycle u + 17, where u is
the cycle in which the last word of its segment is on the pins, so its next
selection is on the pins in cycle u + 19 at the earliest. The Ajman-AGG
Specification, section 4, derives this delay.

PAV answers
-----------

The mapper answers a poll on ``ing_pav`` in the next cycle. The timing is as
follows for a poll on the pins in cycle t.

=======  =================================================================
Cycle    Event
=======  =================================================================
t        poll of channel c on ``ing_addr`` with ``ing_sel`` = 0
t + 1    mapper drives the answer on ``ing_pav``
t + 2    answer in the input register, PAV of c updated at the end of
         the cycle
t + 4    earliest selection of c on the pins that the answer allows
=======  =================================================================

The answer updates the PAV of channel c only if c was not held when the poll
was issued and is not held in cycle t + 2. An answer to a poll issued during a
hold is ignored, so a channel is never selected on a PAV that was sampled
before its previous segment had arrived. The ``ing_pav`` value in the cycle
after a selection is ignored.

Segments and words
------------------

Each selection asks for one segment of the selected channel. The mapper sends
segments in selection order. The first word of a segment comes at the earliest
in the second cycle after its selection was on the pins, and after the last
word of the previous segment. Words may have gaps. A segment ends at its 16th
word or at a word with ``ing_eop`` = 1, whichever comes first, so a segment
never holds words of two packets.

A word is a cycle with ``ing_val`` = 1. Its fields have the meaning below.

==============  =================================================================
Signal          Rule
==============  =================================================================
``ing_sop``     1 on the first word of a packet
``ing_eop``     1 on the last word of a packet
``ing_mod``     number of invalid bytes in the EOP word, ignored on other words
                (valid bytes are the most significant, so ``ing_data[31:24]``
                always holds a valid byte)
``ing_err``     1 on the EOP word marks the packet errored, ignored on other
                words
``ing_prty``    odd parity, ``^{ing_prty, ing_data}`` = 1 on a good word
==============  =================================================================

Flow control
------------

The mapper may present a word in cycle t only if ``ing_enb_n`` was 0 on the
pins in cycle t - 1. The block drives ``ing_enb_n`` = 1 while the ingress
domain is in reset, while it sees the core in reset, and while the ingress FIFO
holds 12 or more words. In normal traffic the FIFO never reaches 12 words,
because the core reads one word per core cycle.

Packet handling
---------------

Each word of channel c is handled by the first rule below that applies. The
ingress domain marks a word for rule 1 when it enters the ingress FIFO, and
the core applies every rule. The channel state is the open flag (a packet
started and not yet ended), the drop flag (words are dropped until the next
SOP), the packet error flag, the fill of the channel FIFO and the number of
tags in use.

====  ======================================  ================================================  ================
Rule  Condition                               Action                                            Counter
====  ======================================  ================================================  ================
1     no selection outstanding when the word  word discarded                                    ``CNT_PROTO``
      arrives
2     drop flag set, no SOP                   word discarded                                    none
3     no packet open, no SOP                  word discarded, drop flag set                     ``CNT_PROTO``
4     fill of 63 or more before the word, or  word not stored and drop flag set. If a packet    ``CNT_OVERFLOW``
      an EOP word with 15 tags in use         is open, a filler word with an abort tag is
                                              written and the packet is closed. An SOP word
                                              that overflows opens no packet.
5     otherwise                               word stored                                       see below
====  ======================================  ================================================  ================

A word with SOP clears the drop flag before rules 3 to 5 are applied. A word
with SOP while a packet is open continues that packet and marks it errored, so
the merged packet leaves with EOP abort. A stored EOP word writes a tag. The
tag is an abort when the packet is marked errored (a parity error on any of
its words, or an SOP inside it) or when the EOP word has ``ing_err``, and
``CNT_ERRPKT`` counts that packet.

Rule 4 takes the fill with the channel's read pointer of the previous core
cycle, which can only make it stricter, and counts a tag being written in the
same cycle among the tags in use. Rule 4 never applies while every watermark is
48 words or less, because the room flag of section 2.1 then keeps the fill at
or below 63 words.

``CNT_PROTO`` counts every word under rule 1 and every word under rule 3,
which is one per drop start, because the words after it fall under rule 2 and
are not counted. ``CNT_OVERFLOW`` counts
every word under rule 4. ``CNT_PARITY`` counts every word with a parity error
that reaches the core, whichever rule applies to it, and words flushed from
the ingress FIFO by a reset are not counted.

An ingress reset closes every open packet with a filler word and an abort tag,
as the Ajman-AGG Specification, section 2.5, describes. These aborts are not
counted.

SPI-4.2 transmit data
=====================

The transmit side follows the SPI-4.2 specification with four 16-bit words per
core cycle. Cycles in this section are core cycles at the pins.

Lanes
-----

The four words of a cycle sit on ``spi_tdat`` and ``spi_tctl`` as below.

===========  ===================  ===============
Word         ``spi_tdat`` bits    ``spi_tctl`` bit
===========  ===================  ===============
0 (first)    63:48                3
1            47:32                2
2            31:16                1
3 (last)     15:0                 0
===========  ===================  ===============

A ``spi_tctl`` bit of 1 marks a control word and 0 a data word. A 32-bit
ingress word is sent as two data words, bits 31:16 first, so the first byte of
a packet is in bits 15:8 of its first data word. The even word of an SRAM row
goes to words 0 and 1 and the odd word to words 2 and 3.

Control words
-------------

A control word has the fields below.

========  ===========  ==========================================================
Bits      Field        Values
========  ===========  ==========================================================
15        type         1 payload control word, 0 idle or training control word
14:13     EOPS         ``00`` no EOP, ``01`` EOP abort, ``10`` EOP normal with 2
                       bytes valid, ``11`` EOP normal with 1 byte valid
12        SOP          1 when the burst starts a packet
11:4      ADR          channel number, bits 11:10 always 0
3:0       DIP-4        section 3.5
========  ===========  ==========================================================

An idle control word has type 0, SOP 0 and ADR 0. Its EOPS closes the burst
before it where needed. A payload control word always has EOPS ``00``, because
the end of the previous burst is closed in an earlier word.

Bursts
------

A burst is a payload control word followed by data words of one channel and
one packet. It starts with a cycle that holds three idle control words and the
payload control word in word 3, followed by up to 8 row cycles of 4 data words
each. Its data is sent in blocks of 16 bytes (2 rows), at most 4 blocks, so a
burst carries at most 64 bytes. A burst that ends the packet has EOP and may
end with a partial block. Every other burst carries a whole number of blocks
and ends without EOP, and the next burst of that channel has SOP = 0. Bursts of
one channel carry its packets in order, and its bytes in order.

A channel is eligible for a burst when all of the following hold:

* the status receiver is in SYNC,
* its credit is above 0,
* it is not masked (the channel of the active burst, and a channel whose
  last issued row is not yet applied to its pointers, which takes one cycle),
* it has data, which is a stored packet end whose tag is in the head register,
  or at least 4 stored words when no packet end is stored.

Eligible channels are granted round robin, starting after the channel of the
last burst started, a restart included, and subject to the fresh restriction
and the restart of a cut channel in the Ajman-AGG Specification, section 5. No
burst starts in the cycle in which a DIP-2 slot is in the status input
register, so no payload control word is on ``spi_tdat`` 7 cycles after a DIP-2
slot was on ``spi_tstat``. The first block of a burst skips the credit and cut
tests, because the start checked the credit, so a payload control word is
always followed by data. At the start of every later block the burst goes on
only if fewer than 4 blocks were sent, the channel's credit is above 0, no cut
is pending, and either the packet end lies within the next 4 words or at least
4 words are stored. Each block charges one unit of credit. Otherwise the burst
ends at that block boundary without EOP, and the next burst or an idle or
training cycle can start in the same cycle.

Packet ends
-----------

The last row of a packet carries m data words, where m depends on the number
of valid bytes vb of the packet's last 32-bit word and on whether that row holds
one or two 32-bit words. An aborted packet counts as vb = 4, so it goes out
with whole last words. A tag code of ``11`` is sent as an abort, and a byte
count of 0 in a code ``01`` word is taken as 4.

==========  ============================  ============================  =======
vb          m, row with one 32-bit word   m, row with two 32-bit words  EOPS
==========  ============================  ============================  =======
1           1                             3                             ``11``
2           1                             3                             ``10``
3           2                             4                             ``11``
4           2                             4                             ``10``
abort       2                             4                             ``01``
==========  ============================  ============================  =======

Words m to 3 of that cycle are idle control words, and word m carries the EOPS.
When m is 4, the EOPS goes into word 0 of the next cycle, which is always a
control word. The content of a byte after the last valid byte of a packet is
not defined. In an aborted packet, the bytes after the last byte that
``ing_mod`` marks valid are not defined. An aborted packet is sent with the
words stored for it, followed by a filler word of zeros where the abort came
from an overflow or an ingress reset.

DIP-4
-----

Every control word carries a DIP-4 over the words from the first data word
after the previous control word up to and including itself, with its own
bits 3:0 taken as ``1111``. The block computes it as follows, with ``p`` a
16-bit value.

::

   p = 16'h0000
   for each 16-bit word w, in wire order:
       p = {p[14:0], p[15]} ^ w
   DIP-4[3] = ^{p[15], p[11], p[7], p[3]}
   DIP-4[2] = ^{p[14], p[10], p[6], p[2]}
   DIP-4[1] = ^{p[13], p[9],  p[5], p[1]}
   DIP-4[0] = ^{p[12], p[8],  p[4], p[0]}

Training words are not covered. A training control word carries its fixed
``1111``, and the first control word after a training control word or a
training data word covers only itself. A control word that directly follows
another control word also covers only itself, so an idle control word with
EOPS ``00`` and no data before it is ``16'h000F``.

Training
--------

A training sequence takes ``T_train = 5 * ALPHA + 1`` cycles, which carry
``20 * ALPHA + 4`` words, four per cycle in wire order, numbered j from 0. Word
0 is an idle control word, which carries any pending EOPS and the DIP-4 over
the data before it. Words 1 to 20 times ALPHA repeat a pattern of 10 training
control words ``16'h0FFF`` (``spi_tctl`` = 1) and 10 training data words
``16'hF000`` (``spi_tctl`` = 0), so word j is a training control word when
``(j - 1) mod 20`` is below 10. The last 3 words are idle control words of pad
(``16'h000F`` each). ALPHA is the register of that name (0 is taken as 1),
latched when the sequence starts. The Ajman-AGG
Specification, section 7, gives the rule for placing training.

Idle and reset
--------------

A cycle with no burst and no training carries four idle control words, and
word 0 carries any pending EOPS. During a core reset the output register holds
four idle control words, ``spi_tdat`` = ``64'h000F_000F_000F_000F`` and
``spi_tctl`` = ``4'b1111``.

Example
-------

A 6-byte packet (bytes ``01`` to ``06``) on channel 5, starting a burst after
idle cycles, leaves in the two cycles below.

=======  =========================================  ==============
Cycle    ``spi_tdat`` (words 0 to 3)                ``spi_tctl``
=======  =========================================  ==============
n        ``000F 000F 000F 9053``                    ``1111``
n + 1    ``0102 0304 0506 4009``                    ``0001``
=======  =========================================  ==============

Word 3 of cycle n is the payload control word with SOP for channel 5. Word 3
of cycle n + 1 is an idle control word with EOPS ``10`` and the DIP-4 over the
three data words and itself.

SPI-4.2 status channel
======================

The status receiver takes one 2-bit slot per core cycle from ``spi_tstat``.

Frames and calendar
-------------------

A status frame is a framing slot ``11``, then N = L times M calendar slots,
then a DIP-2 slot, and frames follow back to back. L is the calendar length
(``CAL_LEN`` + 1, 1 to 128) and M the number of repetitions (``CAL_M`` + 1, 1
to 16). Calendar slot k, counted from 0, belongs to channel ``CAL[k mod L]``.
A slot for a channel numbered ``CHANNELS`` or above is covered by the DIP-2
and otherwise ignored. The slot values are as follows.

=========  ==========================================
Slot       Status
=========  ==========================================
``00``     STARVING
``01``     HUNGRY
``10``     SATISFIED
``11``     SATISFIED in a calendar slot in SYNC
=========  ==========================================

When a channel has several slots in a frame, its last slot counts. Slots count
only in the frame that holds them, because every DIP-2 slot, good or bad, ends
the frame's staging, so a bad frame sets no credit and leaves nothing for the
next one.

DIP-2
-----

With the calendar slots of a frame numbered s1 to sN in order, the expected
DIP-2 is

::

   DIP-2[1] = ~( ^{ s_k[1] for odd k } ^ ^{ s_k[0] for even k } )
   DIP-2[0] = ~( ^{ s_k[0] for odd k } ^ ^{ s_k[1] for even k } )

The framing slot and the DIP-2 slot are not covered. For example, the
calendar slots ``01 00 00 00`` give a DIP-2 of ``10``, and ``00 00 00 01``
give ``01``.

Synchronization
---------------

The receiver is in HUNT after a core reset. In HUNT it takes a slot ``11`` as
the framing slot of a candidate frame, and an ``11`` in a calendar slot starts
the candidate frame again at that slot, with the good count at 0. The receiver
therefore never locks one slot late on a frame whose DIP-2 is ``11``. A frame
is good when it starts with ``11`` where a framing slot is expected, its DIP-2
matches, and not all of its calendar slots are ``11``. A frame whose calendar
slots are all ``11`` is the network processor's request for training, and it is
bad in HUNT and in SYNC. The transitions at the DIP-2 slot of a frame are
listed below.

=====  ===================================  =============================================
State  Frame                                Outcome
=====  ===================================  =============================================
HUNT   first good frame                     the next frame must start in the next slot
HUNT   second good frame in a row           SYNC, and this frame is committed
HUNT   bad frame, or no ``11`` in the slot  good count 0, and the search for ``11`` goes
       after a good frame                   on from the next slot
SYNC   good frame                           commit, and bad count 0
SYNC   bad frame, first to third in a row   no commit, ``CNT_DIP2`` + 1
SYNC   fourth bad frame in a row            HUNT, ``CNT_DIP2`` + 1, ``CNT_SYNCLOSS`` + 1,
                                            and every credit is cleared
=====  ===================================  =============================================

In SYNC the receiver keeps the frame position and does not realign, so a bad
frame is counted once, at the slot where its DIP-2 is expected. ``STATUS``
bit 0 is 1 in SYNC. While the receiver is not in SYNC, no burst starts and the
framer sends training as the Ajman-AGG Specification, section 7, places it.

Commit timing at the pins
-------------------------

A committed frame sets the credit of every channel that its calendar slots
touched to ``MB1[c]`` (STARVING), ``MB2[c]`` (HUNGRY) or 0 (SATISFIED), in 16-byte
blocks. Other channels keep their credit. Counted from the cycle in which the
DIP-2 slot is on ``spi_tstat``, the timing at the pins is as below.

=========================================================  =========
Event                                                      Cycle
=========================================================  =========
DIP-2 slot on ``spi_tstat``                                0
earliest block charged to the new credit, first row on     6
``spi_tdat``
latest row granted on the credit before the frame          8
payload control word of the first burst granted under the  10
frame
first data word of that burst                              11
bound for the first word of that burst                     12
=========================================================  =========

A block whose first row leaves before cycle 6 was charged to the credit before
the frame. A block charged in the cycle of the commit takes its unit from the
new value. A block whose first row leaves in cycle 7 or earlier was granted on
the credit before the frame, even where it is charged to the new one, so data
on ``spi_tdat`` up to cycle 8 may have been sent under the previous frame's
credit. A credit check of the network processor must allow for this window.
The same timing applies to the clearing of every credit at a loss of
synchronization.

Configuration ring
==================

The ring is a daisy chain of 8-bit nodes on ``ring_clk``. The block is one node.

Frames
------

A frame is 4 consecutive bytes on ``ring_din``, with ``ring_fin`` = 1 on byte 0
and 0 on bytes 1 to 3. The bytes are as follows.

====  =======================  ==================================================
Byte  Bits                     Meaning
====  =======================  ==================================================
0     ``{op[1:0], hop[5:0]}``  op ``00`` empty, ``01`` write, ``10`` read, ``11``
                               executed, and hop the number of nodes still to
                               pass
1     ``address[15:8]``        register address, high byte
2     ``address[7:0]``         register address, low byte
3     ``data[7:0]``            write data, or read data on return
====  =======================  ==================================================

Node rules
----------

Every byte is forwarded on ``ring_dout`` and ``ring_fout`` one ring cycle after
it is in the node's input register, which is two cycles after it was on
``ring_din``, and a frame with op ``01`` or ``10`` is changed as follows.

* With hop not 0, byte 0 is forwarded with hop - 1 and the rest unchanged.
* With hop 0 while the node is busy, or while the ring domain sees the core
  in reset through its synchronizer, byte 0 is forwarded as ``8'h00`` (the
  command is rejected) and the rest unchanged.
* With hop 0 while the node is not busy, the command is executed and byte 0 is
  forwarded as ``8'hC0``. A write latches the address and the data when byte 3
  is in the input register and starts the access. A read latches the address,
  starts the access, and replaces byte 3 with the node's read-data register.

Frames with op ``00`` or ``11`` pass unchanged, and so do bytes with
``ring_fin`` = 0 that do not belong to a frame started by ``ring_fin`` = 1. A
byte with ``ring_fin`` = 1 always starts a new frame. A command whose frame is
cut short this way is not performed, although its byte 0 has already been
forwarded as executed.

Register access
---------------

The node passes each access to the core with a four-phase request and
acknowledge handshake. It raises the request when byte 3 of the command is in
its input register, for reads and writes. When the core first sees the request,
it copies the address, data and direction into its own registers, and it
performs the access one cycle later. A write updates the register, and a read
loads the register value into a read buffer, which changes only on reads. The
acknowledge rises together with the read data. The node then takes the read
buffer into its read-data register (for a read) and lowers the request, the
core lowers the acknowledge, and the node is no longer busy when it sees the
acknowledge low. The node is busy from the execution of a command until then.
A core reset while the request is up clears the acknowledge, and the access is
performed again after the reset. The read buffer has no reset and keeps its
value through a core reset until the next read. A read whose acknowledge the
node has already taken when the reset clears it therefore returns the value
read before the reset, and a read whose acknowledge the node has not taken
returns the value of the access performed again on the reset values. Either
way the read buffer is stable from the acknowledge until the next request.

Reads are posted. A read returns in byte 3 the data of the previous read
executed by this node, so a read of X followed by any read returns the value of
X, whatever writes come between. The read-data register is 0 after a ring
reset. A command is accepted when byte 0 of its frame reaches the node's input
register at least 16 ring cycles after byte 0 of the previous command executed
by this node, and neither during a core reset nor within 9 ring cycles after
``core_rst_n`` rises (cycles counted as in section 8). A command that comes
sooner may be rejected. The Ajman-AGG Specification, section 2.4, derives the
9 cycles from the handshake.

Registers
=========

The registers are 8 bits wide and addressed by byte. Reads of unmapped
addresses return 0 and writes to them are ignored. Unused bits read 0 and
ignore writes. Per-channel entries of channels numbered ``CHANNELS`` or above
behave as unmapped. In the reset values CH stands for ``CHANNELS`` (50 as
built). The map is as follows.

==================  =================  =====  ============  ======  ===============================================
Address             Name               Bits   Reset         Access  Use
==================  =================  =====  ============  ======  ===============================================
``0x000 + c``       ``WM[c]``          5:0    32            RW      watermark in 32-bit words, 48 at most, for
                                                                    the room flag of section 2.1
``0x040 + c``       ``MB1[c]``         7:0    8             RW      MaxBurst1 in 16-byte blocks (STARVING)
``0x080 + c``       ``MB2[c]``         7:0    4             RW      MaxBurst2 in 16-byte blocks (HUNGRY)
``0x100 + k``       ``CAL[k]``         5:0    k mod CH      RW      calendar entry k (0 to 127), channel number
``0x200``           ``CAL_LEN``        6:0    CH - 1        RW      calendar length L minus 1
``0x201``           ``CAL_M``          3:0    0             RW      calendar repetitions M minus 1
``0x202``           ``DATA_MAX_T_LO``  7:0    ``0x00``      RW      DATA_MAX_T bits 7:0
``0x203``           ``DATA_MAX_T_HI``  7:0    ``0x10``      RW      DATA_MAX_T bits 15:8, in core cycles
``0x204``           ``ALPHA``          3:0    1             RW      training repetitions, 0 taken as 1 but read
                                                                    back as written
``0x210``           ``CNT_PARITY``     7:0    0             RC      ingress words with a parity error that reach
                                                                    the core, discarded words included
``0x211``           ``CNT_ERRPKT``     7:0    0             RC      packets sent with EOP abort for ``ing_err``,
                                                                    parity or SOP inside a packet, counted at
                                                                    their stored EOP word, so a packet that an
                                                                    overflow filler closes is not counted
``0x212``           ``CNT_OVERFLOW``   7:0    0             RC      words under rule 4 of section 2.5 (overflow)
``0x213``           ``CNT_PROTO``      7:0    0             RC      words under rules 1 and 3 of section 2.5
``0x214``           ``CNT_DIP2``       7:0    0             RC      bad status frames in SYNC, the one that loses
                                                                    sync included
``0x215``           ``CNT_SYNCLOSS``   7:0    0             RC      losses of status synchronization
``0x216``           ``STATUS``         0      0             RO      1 while the status receiver is in SYNC
==================  =================  =====  ============  ======  ===============================================

RW registers are read and written. RO registers ignore writes. The RC counters
saturate at 255, and a write of any value clears them. No counter counts the
aborts of an ingress reset. The two halves of DATA_MAX_T are written
separately, and each write takes effect on its own. A DATA_MAX_T of 0 disables
the periodic training. The configuration must meet the
bounds on the frame period, ALPHA and DATA_MAX_T in the Ajman-AGG
Specification, section 7.

Channel numbers that are not built
----------------------------------

Channel numbers are 6 bits wide, so register addresses and calendar entries
can name channels ``CHANNELS`` to 63, which have no per-channel state. The
outcome of each such number is given below.

======================================  ====================================================
Number                                  Outcome
======================================  ====================================================
``WM[c]``, ``MB1[c]`` or ``MB2[c]``     the write is ignored, and no register of a built
written with c of ``CHANNELS`` or more  channel changes
The same addresses read                 the read returns 0
``CAL[k]`` written with a value of      the value is stored and reads back as written
``CHANNELS`` to 63
Calendar slot of such an entry          the slot is counted in the frame and in its DIP-2,
                                        and is otherwise ignored. It sets and clears no
                                        credit and makes no channel fresh, so a frame whose
                                        slots name no built channel leaves every credit as
                                        it was.
======================================  ====================================================

The block never forms such a number itself. Every poll and selection on
``ing_addr`` and the ADR field of every payload control word name a channel
below ``CHANNELS``.

Requests that meet
==================

The table below gives the outcome wherever two requests can meet on one
address or resource in the same cycle, or states that their order is free.

=================================================  ==============================================================
Requests                                           Outcome
=================================================  ==============================================================
Ring write to ``WM[c]`` against traffic of c       order free, the new value applies to the room flag from the
                                                   core cycle of the access
Ring write to ``MB1[c]`` or ``MB2[c]`` against a   order free, a commit uses the value in its cycle, and credit
commit or a burst                                  already set keeps its value
Ring write to ``CAL``, ``CAL_LEN`` or ``CAL_M``    order free, the new value applies from the slot in the cycle of
against status slots                               the access. A ``CAL`` entry costs nothing. A ``CAL_LEN`` or
                                                   ``CAL_M`` write that changes the frame length moves the end
                                                   of the frame in progress, because the receiver keeps its
                                                   frame position. Unless the network processor sends that
                                                   frame at the new length and the write takes effect before
                                                   its DIP-2 slot, the frames that follow are misaligned, SYNC
                                                   is lost at the fourth bad frame in a row (every credit
                                                   cleared), and the receiver then locks on the new frames in
                                                   HUNT
Ring write to ``DATA_MAX_T`` or ``ALPHA``          order free, the training in progress keeps its ALPHA
against training
Counter event against a clearing write             the write wins, and the counter is 0
Counter event against a read of that counter       the read returns the value before the event
Commit against a charge on one channel             the credit becomes the new value minus 1, not below 0
Commit against a burst start on old credit         the offers of the two cycles after the commit are not used,
                                                   and the start checks the credit again
Tag write against the head register prefetch of    a tag written when the channel has no other tag loads the
one channel                                        head register directly, and a prefetch reads only a tag
                                                   written in an earlier cycle
SRAM write against a read of the same word         never happens, because a word is read at the earliest in the
                                                   cycle after its write
Selection against a PAV answer for the same        the selection wins, PAV is cleared and the answer is ignored
channel
Ring command against a busy node                   the command is rejected (byte 0 returns as ``8'h00``)
Reset against a transfer                           section 8
=================================================  ==============================================================

Resets at the ports
===================

The ingress and SPI-4.2 ports accept no transfer while the logic behind them
is in reset, and the ring node holds a command for the core until a core reset
ends. The table gives each port's behaviour during a reset and when it ends.
Cycle k after a reset pin changes is the cycle of the port's clock that begins
at its kth rising edge after the change. The minimum lengths and the effect on
stored traffic are given in the Ajman-AGG Specification, section 2.

==============================  ==============================================  ==============================================
Port and reset                  During the reset                                After the reset
==============================  ==============================================  ==============================================
Ingress, ``ing_rst_n``          ``ing_enb_n`` = 1, ``ing_sel`` = 0 and          polls start again with every PAV and hold
                                ``ing_addr`` = 0, words are discarded, and the  clear and the poll and select pointers at
                                mapper drops its selections                     channel 0, and words need a new selection
Ingress, ``core_rst_n``         ``ing_enb_n`` = 1, ``ing_sel`` = 0 and          outstanding selections are served, and words
                                ``ing_addr`` = 0, selections are kept, and      of packets that started before are dropped
                                holds are released on time                      until SOP
SPI-4.2 data, ``core_rst_n``    four idle control words                         training, and no burst, until the receiver is
                                                                                in SYNC
SPI-4.2 status, ``core_rst_n``  slots are ignored                               the receiver starts in HUNT
Ring, ``ring_rst_n``            ``ring_dout`` = 0 and ``ring_fout`` = 0, and    a byte on ``ring_din`` from the third ring
                                bytes are lost                                  cycle after ``ring_rst_n`` rises is forwarded,
                                                                                on ``ring_dout`` two cycles later. A byte in
                                                                                the second cycle may be lost, and earlier
                                                                                bytes are lost
Ring, ``core_rst_n``            bytes are forwarded, a command to the node      the waiting access is performed again, on the
                                waits for the core, and later commands are      reset values, unless the node has taken its
                                rejected                                        acknowledge (see Register access)
==============================  ==============================================  ==============================================

A write whose request is still up when a core reset ends is applied again
after the reset. A write whose handshake completed before the reset is lost
with the other registers. A ring reset during an access leaves every register
either with the written value or unchanged.

Test mode
=========

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is 0.
In shift mode both are 1, every clock pin carries a 20 MHz shift clock, the
reset pins are held inactive, and ``scan_in`` and ``scan_out`` carry the
``SCAN_CHAINS`` chains. Each chain holds flops of one clock domain only.

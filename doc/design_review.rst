.. ----------------------------------------------------------------------
.. design_review.rst : design review findings and their fixes
.. ----------------------------------------------------------------------

=========================
Ajman-AGG Design Review
=========================

The table holds every fault found by working concrete cases through the
architecture plan, with its severity, the fix or the reason for none, and the
testbench run or project script that covers it. Rows DR-1 to DR-10 come from
the design review of the plan, and rows DR-11 to DR-15 from a second reading of
the credit, polling and reset cases. Row DR-16 is an architecture change that
the testbench found after the RTL was written, rows DR-17 to DR-26 come
from a review of the ECO plan against the requirements, and rows DR-27 to
DR-34 from a review of the clock gates of release 1.1 against the
requirements and the power section of the specification. The gates are an
RTL change after the freeze, made because the power check of release 1.0
gave 149.9 mW against the goal of 125 mW, 37.6 mW of it at the clock pins
of SRAM ports that were not selected. Cycles in the failing cases are
core cycles counted from the DIP-2 slot in the status input register, and
ingress cycles where the case is on the ingress bus. The review of the
100 MHz speed grade has a table of its own below.

+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| ID    | Failing case                         | Severity | Fix, or reason for none                  | Covered by             |
+=======+======================================+==========+==========================================+========================+
| DR-1  | A burst granted under the previous   | high     | A commit with a fresh channel cuts the   | runs workload,         |
|       | frame holds the link from cycle 8 to |          | burst in progress at its next block      | latency, fresh and     |
|       | 16, so the first burst under the new |          | boundary and restricts the next grant to | status_err             |
|       | frame starts 17 cycles after its     |          | the fresh channels. Training starts only |                        |
|       | DIP-2. A training due at cycles 8 to |          | in a window that cannot delay a grant,   |                        |
|       | 12, or a frame that credits two      |          | and ALPHA and DATA_MAX_T are bounded by  |                        |
|       | waiting channels, gives the same     |          | the frame period. Every run with traffic |                        |
|       | miss.                                |          | prints its worst figure.                 |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-2  | A segment ending in EOP is followed  | medium   | Up to two selections, for different      | runs workload and poll |
|       | by a one-word segment of the only    |          | channels, wait behind the segment in     |                        |
|       | pending selection, and one data      |          | progress. DR-16 raises this to three.    |                        |
|       | cycle is lost while 63 channels hold |          |                                          |                        |
|       | data.                                |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-3  | Channel 33, HUNGRY with MaxBurst2 of | medium   | The channel of the active burst and a    | run credit and the     |
|       | one block, is granted at cycle 3 and |          | channel whose row event is not yet       | pipeline protocol      |
|       | again at cycle 5 from an eligibility |          | applied are masked, credit is checked    | model                  |
|       | that still shows the old credit, so  |          | again at every burst start and block,    |                        |
|       | 32 bytes leave against 16 bytes of   |          | and each block is charged as it is sent. |                        |
|       | credit.                              |          | A commit that meets a charge sets the    |                        |
|       |                                      |          | new value minus 1.                       |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-4  | A channel held SATISFIED is selected | high     | A channel is held until its segment      | run watermark          |
|       | again while its first segment is     |          | shows in its room flag (16 ingress       |                        |
|       | still behind the synchronized room   |          | cycles). The largest legal watermark is  |                        |
|       | flag, so 80 words reach a 64-word    |          | derived as 48 words, and the room flag   |                        |
|       | FIFO. With 12-byte packets 18 tags   |          | clears at 15 of 16 tags.                 |                        |
|       | are needed against 16.               |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-5  | An ingress reset discards words of   | high     | An ingress reset closes every open       | runs ing_reset_abort   |
|       | two channels from the crossing. Only |          | packet with an EOP abort, from an        | and reset_alone        |
|       | one packet is aborted, and the other |          | open-packet vector that this reset does  |                        |
|       | leaves 8 bytes short with a normal   |          | not clear, and each channel drops words  |                        |
|       | EOP.                                 |          | until its next SOP. The minimum reset    |                        |
|       |                                      |          | length covers the abort walk.            |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-6  | An ingress reset clears the Gray     | high     | The FIFO storage and the ring holding    | runs reset_alone, ring |
|       | write pointer while the core samples |          | register have no reset, the write        | and reset_all          |
|       | it, and a ring reset clears the held |          | pointer is cleared only while both       |                        |
|       | address and data of a register write |          | domains are in reset, and the core       |                        |
|       | in flight.                           |          | flushes by moving its read pointer.      |                        |
|       |                                      |          | Outputs go idle through their D inputs.  |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-7  | From the southwest pin, the stock    | medium   | The trunk is built by script from        | own clock-tree check:  |
|       | tree builder's buffer spacing gives  |          | inverters about 1.2 mm apart on met3 and | 3.844 ns insertion,    |
|       | 4.1 to 5.0 ns of insertion at ss     |          | met4 with double width and spacing, with | 0.732 ns skew at ss in |
|       | against the cap of 3.5 ns.           |          | west and column branches near the pin    | signoff_03, listed as  |
|       |                                      |          | and leaf clusters of 300 um or less,     | open                   |
|       |                                      |          | against a budget per level.              |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-8  | Most sinks arrive at 2.9 ns and the  | medium   | Port registers are balanced to within    | sign-off's clocks      |
|       | SPI-4.2 registers at 3.55 ns, which  |          | 0.4 ns of their clock's mean arrival at  | check (passed in       |
|       | meets the skew limit but fails the   |          | every corner.                            | signoff_03) and the    |
|       | 0.5 ns that sign-off allows port     |          |                                          | own clock-tree check:  |
|       | registers from the mean.             |          |                                          | port registers within  |
|       |                                      |          |                                          | 0.177 ns of the mean   |
|       |                                      |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-9  | The limit of 72,000 cells lets the   | low      | No change. The limit is a ceiling at     | the run record of the  |
|       | size check pass 108,000 logic cells. |          | twice the planned 36,000 cells, because  | first synthesis        |
|       |                                      |          | synthesis settings alone move the count  |                        |
|       |                                      |          | by half. The planned size is held by the |                        |
|       |                                      |          | cell count at the first synthesis and by |                        |
|       |                                      |          | CHANNELS.                                |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-10 | A tree of 4.0 ns insertion and 0.9   | low      | No change in the limits. Sign-off's      | the own clock-tree     |
|       | ns skew would still pass sign-off.   |          | latency figure is the mean arrival and   | check at every corner  |
|       |                                      |          | its skew counts registers only, so the   | and mode, in make      |
|       |                                      |          | project's own script measures the latest | signoff; its miss in   |
|       |                                      |          | arrival and the skew over registers and  | signoff_03 is listed   |
|       |                                      |          | SRAM clock pins at every corner, and a   |                        |
|       |                                      |          | miss stands in signoff/pending.          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-11 | A refund after a status commit adds  | medium   | Already handled. Credit is charged block | run credit             |
|       | to the MaxBurst1 value that the      |          | by block as it is sent, and there are no |                        |
|       | commit set, so the channel holds     |          | refunds.                                 |                        |
|       | more credit than MaxBurst1.          |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-12 | A PAV answer to a poll issued while  | high     | PAV is cleared on selection, and answers | run poll               |
|       | a selection of that channel is       |          | to polls issued while the hold is set    |                        |
|       | pending reports the data that the    |          | are ignored.                             |                        |
|       | selection takes, and the channel is  |          |                                          |                        |
|       | then selected again with nothing to  |          |                                          |                        |
|       | send.                                |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-13 | After a cut, plain round robin       | high     | Every committed frame that sets credit   | runs fresh, latency    |
|       | grants a channel on old credit ahead |          | cuts the burst in progress at its next   | and workload           |
|       | of the channel that the new frame    |          | block boundary and restricts the next    |                        |
|       | made STARVING, so the first burst    |          | grant to that frame's fresh channels,    |                        |
|       | under that frame misses the bound.   |          | and round robin resumes after it.        |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-14 | A reset asserted asynchronously near | high     | Every reset is synchronized at assertion | runs reset_alone and   |
|       | a clock edge reaches some bits of    |          | and release and used as a synchronous    | reset_all              |
|       | the FIFO write pointer before the    |          | reset.                                   |                        |
|       | edge and others after it, so the     |          |                                          |                        |
|       | pointer and its Gray copy can take a |          |                                          |                        |
|       | value that the core reads as new     |          |                                          |                        |
|       | entries.                             |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-15 | An ingress reset finds an open       | high     | Each reset abort writes a filler word    | run ing_reset_abort    |
|       | packet whose stored words have all   |          | with its abort tag. The filler counts as |                        |
|       | been sent in bursts without EOP, so  |          | data and is kept in the watermark        |                        |
|       | no stored word is left to carry the  |          | margin.                                  |                        |
|       | EOP abort.                           |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-16 | With two pending selections, two     | medium   | Up to three selections, for different    | runs workload and poll |
|       | one-word segments in a row leave an  |          | channels, wait behind the segment in     |                        |
|       | idle ingress cycle. The replacement  |          | progress, and a segment frees its place  |                        |
|       | for a segment whose last word is on  |          | in the cycle in which its last word is   |                        |
|       | the pins in cycle u brings data from |          | in the input register. The mapper model  |                        |
|       | cycle u + 4 at the earliest, and the |          | accepts three pending selections.        |                        |
|       | workload run measured 99.845 %.      |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-17 | The ECO netlist was said to be       | medium   | The chain is proved in two steps: the    | make signoff           |
|       | proved equal to the frozen RTL, but  |          | sign-off's equivalence of the ECO        | (equiv-synth and the   |
|       | the RTL comparison proves 7,116 of   |          | netlist with the synthesized netlist,    | ECO sign-off's equiv)  |
|       | 7,117 registers and rests one on     |          | 7,117 of 7,117 registers, and the        |                        |
|       | random cycles, and the project's     |          | equivalence job of the synthesized       |                        |
|       | equivalence job on the routed ECO    |          | netlist with the RTL, which make signoff |                        |
|       | netlist ends undecided on the 46     |          | now runs.                                |                        |
|       | clock-gate copies.                   |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-18 | The open list held rows for the base | medium   | Every miss of the ECO sign-off stands in | the ECO sign-off in    |
|       | revision only, so a miss that the    |          | signoff/pending under its own rows, with | make signoff           |
|       | ECO inherits would end its sign-off  |          | its figure.                              |                        |
|       | in FAIL and not OPEN.                |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-19 | The integration notes, the README    | medium   | The integration notes give the ECO pin   | run eco_01_north_pins  |
|       | and the run table said that the ECO  |          | map from the ECO layout, and the README  | and the release run    |
|       | was not built, and the notes left    |          | and the run table name the ECO runs.     |                        |
|       | its pin table empty.                 |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-20 | The interface and the integration    | low      | The documents define the reference as    | sign-off clocks, own   |
|       | notes count the port budgets from    |          | the constraints do and give the port     | clock-tree check       |
|       | the mean arrival at the port         |          | registers' offset, which the clock check |                        |
|       | registers, while the constraints     |          | holds within 0.4 ns.                     |                        |
|       | take the mean over all core_clk      |          |                                          |                        |
|       | registers. At ss the port registers' |          |                                          |                        |
|       | mean lies 0.211 ns earlier (3.266    |          |                                          |                        |
|       | against 3.477 ns).                   |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-21 | The pin order says each control bit  | low      | The reasons are corrected and the order  | floorplan check with   |
|       | stands beside the data that it       |          | stays. Input setup is +4.107 ns at the   | north pins, eco-report |
|       | marks, but spi_tctl[3] stands 203 to |          | 6.4 ns budget.                           |                        |
|       | 265 um from word 0, and the status   |          |                                          |                        |
|       | pins at the west end lie 545.6 um    |          |                                          |                        |
|       | from their registers in the east of  |          |                                          |                        |
|       | the fence.                           |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-22 | The input room was given as 6.0 ns   | low      | Both rooms are derived again in the      | eco-report, sign-off   |
|       | less the derate, but at ss it is     |          | specification. The input path takes      | slack                  |
|       | 4.913 ns once the register offset    |          | 0.805 ns.                                |                        |
|       | (0.285 ns), the clock path derate    |          |                                          |                        |
|       | (0.34 ns) and the setup time count.  |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-23 | The routes were said to stay within  | low      | The specification gives the measured     | run eco_01_north_pins  |
|       | 300 um across and 300 um up and      |          | lengths. The router left no violation,   |                        |
|       | inside the 100 um band, but they are |          | and output setup is +3.411 ns.           |                        |
|       | 301.5 to 553.9 um long, 62 of 70     |          |                                          |                        |
|       | rise more than 300 um, and at least  |          |                                          |                        |
|       | 177 um of each runs below the band.  |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-24 | The cap counts standard cells, but   | low      | Fill stays out of the count, because it  | eco-checks             |
|       | the disturbance check leaves fill    |          | carries no logic and is removed and      |                        |
|       | out. On eco_03, 422 fill cells       |          | placed again around every legalization.  |                        |
|       | differ (534 cells with fill, 112     |          | The check reports it apart.              |                        |
|       | without).                            |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-25 | The router moved the wires of 9 base | low      | The clock-frozen check compares the      | eco-checks,            |
|       | nets that touch no changed cell, and |          | wiring of every tree net, and a bad case | eco-checks-cases       |
|       | the clock-frozen check compared no   |          | with one tree wire moved fails it.       |                        |
|       | wires, so a rerouted tree net would  |          |                                          |                        |
|       | pass unseen.                         |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-26 | Only the disturbance check holds the | low      | A bad case with one SRAM moved by a site | eco-checks-cases       |
|       | SRAM placement, and its test base    |          | fails the disturbance check.             |                        |
|       | had no macro, so that comparison was |          |                                          |                        |
|       | never seen to fail.                  |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-27 | A port whose gate passes only its    | high     | Each gate also opens in the cycle after  | make gates and         |
|       | selected edges stays selected inside |          | a selected one, by a register of the     | gates-cases (trailing  |
|       | the macro, which registers csb at    |          | select that is reset to 1, so each       | edge case)             |
|       | the edge and drives its word line,   |          | access ends with a deselected edge and   |                        |
|       | write driver and sense enable in the |          | every port is clocked deselected in      |                        |
|       | low clock phase while that register  |          | reset. This costs 18 flops and about 2   |                        |
|       | holds 0. In the workload, 687 writes |          | mW of SRAM clock power.                  |                        |
|       | went into a row held open by a       |          |                                          |                        |
|       | stopped read port, and 391 reads hit |          |                                          |                        |
|       | the word that a stopped write port   |          |                                          |                        |
|       | still drove.                         |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-28 | The power section claimed that no    | medium   | The section is rewritten for the late    | run power_01           |
|       | port is clocked in reset and that    |          | select, the held-data claim is dropped   |                        |
|       | the macros hold read data while      |          | since nothing uses it, and the figure is |                        |
|       | stopped, cited a run that did not    |          | marked as an estimate and measured in    |                        |
|       | exist yet, and did not mark the      |          | run power_01.                            |                        |
|       | figure as an estimate on             |          |                                          |                        |
|       | typical-only SRAM views.             |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-29 | Hold, setup, insertion and skew on   | low      | Measured on the routed layout of         | run power_01, make     |
|       | the new gate paths were unmeasured.  |          | power_01 by the sign-off's slack and     | clock-check            |
|       | The SRAM pins stand one sdlclkp_4    |          | clocks checks and the project's clock    |                        |
|       | later, and the register gates are    |          | check, every figure within its limit.    |                        |
|       | clocked about 0.7 ns before their    |          |                                          |                        |
|       | flops at ss.                         |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-30 | The credit table's group enable must | none     | It does. The gated groups match an       | make gates and         |
|       | cover every load: reset, clear,      |          | ungated reference in every cycle, over   | gates-cases (no charge |
|       | commit and charge.                   |          | every channel, clears, a mid-run reset   | and no reset cases)    |
|       |                                      |          | and a random start.                      |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-31 | The read capture registers kept      | low      | The enable is removed, and with it 256   | sign-off equiv and     |
|       | their enable inside the gated block, |          | multiplexers.                            | bench                  |
|       | which the gate already gives.        |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-32 | Synthesis warns of power-up x at 16  | low      | No change. The pins are read only after  | make reset-x           |
|       | SRAM pins, traced to the unreset     |          | reset, and the four-state reset check    |                        |
|       | act_ch_q, which the release 1.0      |          | passes on the RTL and the netlist.       |                        |
|       | synthesis did not report.            |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-33 | test_mode holds every gate open in   | low      | No change. It is the register file's     | README, known          |
|       | capture mode as well as in shift, so |          | convention, and the test enable stays    | weaknesses             |
|       | a stuck-at fault on an enable cannot |          | scan_en or test_mode. It is listed as a  |                        |
|       | be tested.                           |          | known weakness.                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-34 | The credit table's load term of one  | low      | The mutant survived the sign-off's draw  | make gates-cases       |
|       | channel inverted changes only a      |          | (survivor 9). A unit test of the table   | (one-channel load      |
|       | commit that touches that channel and |          | commits to each channel alone and        | case); bench           |
|       | none of the other three of its       |          | catches it. Since the bench change of    | test=fresh             |
|       | group, and the locked bench has no   |          | DR-40, test=fresh also loads one         |                        |
|       | such commit.                         |          | channel of each group alone and the      |                        |
|       |                                      |          | bench catches it (run verif_04).         |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+

Review of the 100 MHz speed grade
=================================

Rows DR-35 to DR-42 come from a review of the RTL change after the freeze
for the 100 MHz speed grade, against the requirements and the
specification's sections on clocks and resets, the egress pipeline, the
clock tree, power and speed grades. The change gives every core unit a
reset stage of its own and holds the channel of the ingress FIFO's read
register, and the scheduler's offered, active and row event channels,
one-hot as well as by number. It was made because the layout of release 1.1
missed setup at 10 ns by 1.349 ns (run timing_01).

Each case was worked through the RTL, and run where a run could show it.
The runs were the testbench of that time at both core periods, test=fresh over 60
seeds and the reset, ring and credit tests over 30, the one-hot proof with
its bad case, the test-mode, four-state reset, room flag hold and scan flush
checks, a timing run of the synthesized netlist on the grade's
constraints, the floorplan check of the routed 10 ns layout, and a directed
ring read across a core reset. Power at 100 MHz was not measured, and no
whole sign-off run was made.

+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| ID    | Failing case                         | Severity | Fix, or reason for none                  | Covered by             |
+=======+======================================+==========+==========================================+========================+
| DR-35 | Reset stages. With the core pin      | none     | It holds. A pin pulse shorter than a     | bench runs             |
|       | falling in cycle n, u_core_reset     |          | cycle is either missed or reaches every  | reset_alone,           |
|       | drives its output low from edge n+2, |          | unit as the same single cycle, below the | reset_all,             |
|       | the 18 stages and core_in_reset load |          | minimum of 1.0 us, whose chain (4 core   | ing_reset_abort, ring  |
|       | it at edge n+3, and every flop of    |          | cycles and 3 ring cycles, 0.20 us) still | and credit at both     |
|       | every core unit takes its reset      |          | covers the stage. A reset that begins as | periods, 30 seeds      |
|       | value at edge n+4, 3 to 4 cycles     |          | another ends keeps the pointer clearing  | each; make reset-x     |
|       | after the pin. Each unit stays in    |          | of DR-6, because only the units' own     |                        |
|       | reset for as many cycles as the      |          | entry and exit move, by one cycle.       |                        |
|       | synchronizer output is low, and the  |          |                                          |                        |
|       | ingress and ring domains see         |          |                                          |                        |
|       | core_in_reset 2 to 3 of their own    |          |                                          |                        |
|       | cycles later, at assertion and       |          |                                          |                        |
|       | release alike. No core logic reads   |          |                                          |                        |
|       | core_rst_n_int besides the stages    |          |                                          |                        |
|       | and core_in_reset.                   |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-36 | Test mode and shift. With test_mode  | none     | No change. The reset enters each flop    | make test-mode and     |
|       | at 1 the core pin drives the stages  |          | through its D input ahead of the scan    | test-mode-cases; scan  |
|       | and core_in_reset directly, so the   |          | multiplexer, and the test enable holds   | flush of the 10 ns     |
|       | units follow the pin one edge later  |          | every clock gate open, so shift does not | netlist (12 chains,    |
|       | and the framer output two. In shift  |          | see it. In capture the loaded stages set | 7,397 flops)           |
|       | the stages are scan flops like the   |          | the reset of each unit, which scan       |                        |
|       | others, so with the reset pins held  |          | therefore controls.                      |                        |
|       | inactive their outputs carry shift   |          |                                          |                        |
|       | data and toggle the synchronous      |          |                                          |                        |
|       | reset of every core unit.            |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-37 | Reset timing at the pins.            | low      | The specification and the integration    | sign-off bench, 12 of  |
|       | core_in_reset registered the         |          | notes give 3 to 4 cycles. Run timing_01  | 12 runs at 12.8 ns and |
|       | synchronizer output before the       |          | is to state that the SPI-4.2 outputs     | 11 of 12 at 10 ns      |
|       | change as well, so ing_enb_n, the    |          | enter and leave the reset state one      | (DR-40)                |
|       | poll outputs and the ring's          |          | cycle later. The commit timing and the   |                        |
|       | rejection of commands keep their     |          | status-to-burst window do not count from |                        |
|       | timing. The framer sends idle words  |          | a reset and keep their cycles (worst     |                        |
|       | from 3 to 4 cycles after the pin,    |          | figure 10).                              |                        |
|       | one cycle later than in release 1.1  |          |                                          |                        |
|       | (the testbench allows 6), and the    |          |                                          |                        |
|       | status receiver takes its first slot |          |                                          |                        |
|       | one cycle later, still no later than |          |                                          |                        |
|       | the first slot that the testbench    |          |                                          |                        |
|       | models. Run timing_01 states that no |          |                                          |                        |
|       | cycle changes at any port.           |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-38 | Crossings at 10 ns. The read         | none     | It holds in both grades. The room flag   | make room-hold at both |
|       | register's one-hot copy takes the    |          | hold keeps 16 core edges of margin at 10 | periods; sign-off      |
|       | FIFO word through the entry          |          | ns and 11 at 12.8 ns. The ingress FIFO   | crossings and          |
|       | multiplexer and a decoder, and must  |          | depth and the 100 % acceptance are set   | exceptions at both     |
|       | settle within two core periods of    |          | at 12.8 ns, and the one-hot register     | periods; workload run, |
|       | the write pointer synchronizer's     |          | adds no cycle to them.                   | 100.000 % at both      |
|       | first stage (20 ns).                 |          |                                          |                        |
|       | ``u_ing_fifo.rd_entry*`` matches its |          |                                          |                        |
|       | 50 flops beside the 45 of rd_entry,  |          |                                          |                        |
|       | so the path is bounded by one        |          |                                          |                        |
|       | ingress period (12.86 ns) with hold  |          |                                          |                        |
|       | dropped, and the synthesized netlist |          |                                          |                        |
|       | reaches it in 4.46 ns at ss. The     |          |                                          |                        |
|       | held ring command has the same       |          |                                          |                        |
|       | two-period rule against its bound of |          |                                          |                        |
|       | one core period (10.0 ns).           |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-39 | One-hot selects. Worked through      | none     | No change. The FIFO manager's one-hot    | make formal, proof     |
|       | reset (every register and number on  |          | channel loads with rd_entry on the same  | onehot_select          |
|       | channel 0), an offer without a       |          | pop from the same entry. Mutant survivor | (k-induction, smtbmc   |
|       | request (bit 0 forced, number 0),    |          | 3 (one channel's bit of the offer's      | z3), and its bad case, |
|       | start_go (the active pair copies the |          | write-through select) is missed by the   | which fails            |
|       | offer pair), restart_go (neither     |          | testbench and caught by the proof.       |                        |
|       | changes), a fresh cut (act_fresh_bit |          |                                          |                        |
|       | from act_onehot_q) and the row       |          |                                          |                        |
|       | events (both forms follow the active |          |                                          |                        |
|       | pair in every cycle). The channel    |          |                                          |                        |
|       | numbers still read (tok_ch_q,        |          |                                          |                        |
|       | tok_addr_q, trd_addr_q, charge_ch,   |          |                                          |                        |
|       | rr_ptr_q and the FIFO manager's SRAM |          |                                          |                        |
|       | addresses) load in the same cycle as |          |                                          |                        |
|       | their one-hot copy, so none is       |          |                                          |                        |
|       | stale.                               |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-40 | Calendar write during a frame, run   | medium   | None in the design, which applies a      | bench test=fresh, 60   |
|       | test=fresh at 10 ns, seed 1. Slot 7  |          | calendar write from the slot in the      | seeds at each period,  |
|       | of a frame is in the status input    |          | cycle of the access, as the interface    | no failure; the bad    |
|       | register at 101,028 ns and is        |          | specification's table of requests that   | case of the calendar   |
|       | counted for channel 40 (SATISFIED).  |          | meet states. The testbench was changed   | at the DIP-2 fails it  |
|       | The drain's ring write sets CAL[7] = |          | after the freeze: git diff cd2cbb3 --    | (make bench-cases)     |
|       | 7 in the register file at 101,208    |          | tb/ajman_agg_tb.sv tb/agg_ref_pkg.sv.    |                        |
|       | ns, and the frame commits at 101,458 |          | Each slot is mapped through the entry    |                        |
|       | ns with channel 7 untouched. The     |          | in force on the pins, and a slot whose   |                        |
|       | testbench takes the write into its   |          | entry had a ring write with its access   |                        |
|       | model when byte 3 returns (by        |          | window over the slot may count for       |                        |
|       | 101,218 ns) and maps every slot of   |          | either channel, whose credit is then     |                        |
|       | the frame at the DIP-2, so it sets   |          | held as a set of candidates until a      |                        |
|       | the credit of channel 7 to 0 and     |          | later commit sets it (run verif_04).     |                        |
|       | fails the next block of channel 7 at |          |                                          |                        |
|       | 102,008 ns.                          |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-41 | Layout at 10 ns (run timing_01).     | none     | Every figure is within its limit. The    | run timing_01;         |
|       | Hold is +0.084 ns at ff, the ECO     |          | utilization leaves 0.11 points (about    | floorplan check; clock |
|       | output setup +0.986 ns at the 6.7 ns |          | 7,300 um2) for later repair, and the     | check with its late    |
|       | budget, where release 1.1's +3.516   |          | power figures stay estimates until the   | SPI-4.2 rule; sign-off |
|       | ns less 2.8 ns gave about +0.7 ns,   |          | sign-off's power check runs at both      | power at both periods  |
|       | insertion 3.104 ns and skew 0.478 ns |          | periods.                                 |                        |
|       | at ss, the SPI-4.2 output registers  |          |                                          |                        |
|       | 0.029 ns before the mean, and        |          |                                          |                        |
|       | utilization 46.39 % on the fixed     |          |                                          |                        |
|       | outline. Power was not measured.     |          |                                          |                        |
|       | Release 1.1's 43.4 mW above the      |          |                                          |                        |
|       | fixed 72 mW, scaled by 1.28 and with |          |                                          |                        |
|       | 262 more flops, gives about 128 mW   |          |                                          |                        |
|       | at 100 MHz and 116 mW at 78.125 MHz. |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-42 | Ring read across a core reset. WM[0] | low      | Fixed after the freeze, with this row as | make ring-reset (every |
|       | is written with 0x15 and then read,  |          | its reason. acc_rdata, the read buffer,  | ring and core cycle of |
|       | and core_rst_n falls 10 ns after the |          | has no reset, so it holds from the       | the window, 1.0 us     |
|       | node's acknowledge synchronizer      |          | acknowledge until the next access across | resets, both core      |
|       | takes the acknowledge into its first |          | a core reset. A read whose acknowledge   | periods) and its bad   |
|       | stage. The core reset clears         |          | the node has taken returns the value     | case, which restores   |
|       | acc_rdata 30 to 40 ns later, and two |          | read before the reset, and one whose     | the reset and fails at |
|       | ring edges after that first stage    |          | acknowledge it has not taken returns the | 10 of 49 falls at      |
|       | the node loads its read-data         |          | access done again on reset values. The   | 12.8 ns, 12 of 60 at   |
|       | register from it and lowers the      |          | interface specification's Register       | 10 ns (run             |
|       | request. The next read returns 0x00, |          | access section and reset table state     | verif_03)              |
|       | neither 0x15 nor the reset value     |          | it.                                      |                        |
|       | 0x20 of the access done again that   |          |                                          |                        |
|       | the interface specification gives.   |          |                                          |                        |
|       | In the 10 ns grade a fall from about |          |                                          |                        |
|       | 30 ns before to 60 ns after that     |          |                                          |                        |
|       | edge does this, and the node can     |          |                                          |                        |
|       | also sample acc_rdata while it       |          |                                          |                        |
|       | changes.                             |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+

DR-42 was left open in release candidate 9f9dbfa, whose change was held to
what the timing report asked for. Its fix and the directed test came in the
next RTL change.


Review of the 64-channel derivative
===================================

The plan for the derivative die, with its links to the earlier sections, was
read against the requirements, and the three faults below were shown with
their failing cases. The fourth row is a fault of the project's own checks
that the derivative's first runs found, and the last three were found in
its sign-off runs and checks.

+--------+--------------------------------------+----------+------------------------------------------+------------------------+
| ID     | Failing case                         | Severity | Fix, or reason for none                  | Covered by             |
+========+======================================+==========+==========================================+========================+
| D64-1  | With a minimum ingress reset of 691  | medium   | None needed. The specification's minimum | bench at 64 channels:  |
|        | ns (a walk of 52 cycles), channel    |          | ingress reset of 1.5 us was derived from | test=ing_reset_abort,  |
|        | 63's abort would be written about    |          | the walk over 64 channels (66 core       | reset_alone and        |
|        | 870 ns after the reset's start,      |          | cycles). At 50 channels channels 50 to   | reset_all open channel |
|        | after the SOP of a new packet on     |          | 63 are never open, so the case is new to | 63 before every        |
|        | channel 63 selected at once after    |          | the derivative.                          | ingress reset and      |
|        | the release.                         |          |                                          | select it first after  |
|        |                                      |          |                                          | the release, at both   |
|        |                                      |          |                                          | periods; bad case      |
|        |                                      |          |                                          | bench_bad_walk_64 (run |
|        |                                      |          |                                          | verif_05)              |
+--------+--------------------------------------+----------+------------------------------------------+------------------------+
| D64-2  | Chains stay within one clock domain, | low      | The plan states the chain length by      | scan flush on the      |
|        | and the ingress and ring domains     |          | domain. The chains stay under the        | derivative, with the   |
|        | gain few flops, so nearly all new    |          | planned 900 and the limit of 1,000: 805  | longest chain of each  |
|        | flops go to the nine core chains,    |          | (core), 671 (ingress) and 63 (ring).     | domain and a bad case  |
|        | about 810 flops each rather than the |          |                                          | over 1,000 flops (run  |
|        | 740 of an even spread.               |          |                                          | verif_06)              |
+--------+--------------------------------------+----------+------------------------------------------+------------------------+
| D64-3  | At 46.5 % on a 7.1 mm2 die about     | low      | None. The cells limit is a ceiling on    | sign-off's die area    |
|        | 49,000 cells fit, so a netlist of    |          | gross size, and the die area goal with   | goal and the routed    |
|        | 89,000 cells passes the cells limit  |          | the project's utilization check holds    | floorplan check on the |
|        | while its die misses the goal by 1.4 |          | the area.                                | derivative             |
|        | mm2.                                 |          |                                          |                        |
+--------+--------------------------------------+----------+------------------------------------------+------------------------+
| D64-4  | Found in the derivative's checks.    | medium   | The comparisons are made in seven bits,  | make DIE=64 formal and |
|        | Every proof and the bench's ingress  |          | which gives the same result at 50        | the bench at 64        |
|        | assertion compared a channel number  |          | channels. The unchanged proofs at 64     | channels (runs         |
|        | with 6'(CHANNELS), which is 0 at 64  |          | failed or stopped with unsatisfiable     | verif_05 and verif_06) |
|        | channels, so the proofs' index       |          | assumptions.                             |                        |
|        | assertions could never hold and the  |          |                                          |                        |
|        | ingress assertion would fail every   |          |                                          |                        |
|        | poll.                                |          |                                          |                        |
+--------+--------------------------------------+----------+------------------------------------------+------------------------+
| D64-5  | Found in the derivative's sign-off   | medium   | A leaf whose registers span more than    | sign-off clocks and    |
|        | run. With every clock gate leaf a    |          | 150 um (half perimeter) keeps the        | power checks (runs     |
|        | clkbuf_8, chosen for the power goal, |          | clkbuf_16 of the 50-channel die: 132 ps  | place_07 and           |
|        | the clock pins of the 16 widest      |          | at tt, and the workload's power 124.3 mW | signoff_11)            |
|        | leaves reached 178 ps at tt, against |          | and 133.6 mW against 125 and 135.        |                        |
|        | 150 ps (252 pins over).              |          |                                          |                        |
+--------+--------------------------------------+----------+------------------------------------------+------------------------+
| D64-6  | Found in the derivative's sign-off   | medium   | A fourth repair round on the third's     | sign-off electrical    |
|        | run. A repair buffer that a late     |          | extraction, with a slew margin of 20 %   | check (runs place_07   |
|        | round places in the crowded logic    |          | on this die.                             | and signoff_11)        |
|        | north of u_tag can get an input net  |          |                                          |                        |
|        | that detailed routing takes round    |          |                                          |                        |
|        | that logic: 1.32 ns of slew at ss    |          |                                          |                        |
|        | after three rounds, against 0.75 ns. |          |                                          |                        |
+--------+--------------------------------------+----------+------------------------------------------+------------------------+
| D64-7  | Found in the derivative's checks.    | low      | The job compares register by register    | make DIE=64            |
|        | The equivalence job of the final     |          | and takes the copies of a gate to power  | equiv-final and its    |
|        | netlist, with free registers, paired |          | up alike; it proves the final netlist at | bad case, make DIE=64  |
|        | none of the clock tree's 235 clock   |          | 64 channels. At 50 channels the          | equiv-final-case       |
|        | gate copies and ended undecided.     |          | equivalence tool cannot pair registers   |                        |
|        |                                      |          | with the x setting that the job needs,   |                        |
|        |                                      |          | and the sign-off's equiv and rtl checks  |                        |
|        |                                      |          | stand.                                   |                        |
+--------+--------------------------------------+----------+------------------------------------------+------------------------+


Ingress faults after release 1.3
================================

The two rows below are faults of the released RTL that directed input
sequences at the pins showed on both dies. Both are fixed in the RTL, and
both layouts were built again from it.

+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| ID    | Failing case                         | Severity | Fix, or reason for none                  | Covered by             |
+=======+======================================+==========+==========================================+========================+
| DR-43 | Poll of channel c in ingress cycle   | high     | The arbiter attributes the word in its   | test=stray_select (24  |
|       | t, PAV in t + 1, a word with SOP,    |          | input register with the selections       | cases at leads of 1 to |
|       | EOP and a parity error in t + 3 and  |          | outstanding at the pins in that word's   | 3 cycles) and its bad  |
|       | the selection of c in t + 4. The     |          | cycle, the count less a selection in the | case at both dies (run |
|       | word was stored as a one-word packet |          | output register, so the word is          | verif_08)              |
|       | of c sent with EOP abort, ended the  |          | discarded and counted in CNT_PROTO.      |                        |
|       | segment, and c's real packet was     |          |                                          |                        |
|       | then discarded.                      |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+
| DR-44 | WM[c] = 1, 2 or 3 and a 30-word      | high     | The room flag is also set below a fill   | test=low_watermark and |
|       | packet whose first word lacks SOP    |          | of 4 words for every non-zero watermark, | its bad case at both   |
|       | and whose sixth has it. Eleven words |          | which keeps the fill within 63 words.    | dies (run verif_08)    |
|       | are stored, two blocks leave, and    |          | The interface specification states the   |                        |
|       | the 3 left keep the room flag at 0   |          | rule. A lower bound on WM would leave a  |                        |
|       | while the scheduler waits for 4      |          | hang on a legal register value.          |                        |
|       | words or a packet end, so the        |          |                                          |                        |
|       | channel stops until a reset.         |          |                                          |                        |
+-------+--------------------------------------+----------+------------------------------------------+------------------------+

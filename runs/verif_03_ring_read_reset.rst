verif_03: ring read across a core reset
=======================================

A ring read whose acknowledge the node takes close to a core reset returned
0x00 (DR-42). The core reset cleared the read buffer ``acc_rdata`` while the
acknowledge was in the node's synchronizer, and two ring edges later the node
loaded its read-data register from the cleared buffer. The interface
specification allows only the value read before the reset or the reset value
of the access performed again.

Cause and fix
-------------

The read buffer is data of the ring crossing. The crossing assumes that it is
stable from the acknowledge until the next request, and a reset breaks that.
The reset of ``acc_rdata`` in the register file was removed, so it keeps its
value until the next read. The four-state behaviour is unchanged at the pins,
because the node loads its read-data register only on the acknowledge of a
read, which is raised in the cycle that loads the buffer.

Test
----

``make ring-reset`` runs a directed testbench at each core period. A
reference trial records every core and ring edge from the ring edge that loads
byte 0 of the read to one ring cycle after the node is no longer busy. One
trial is then run for each gap between neighbouring edges, with the core
reset falling in it and held for exactly 1.0 us, the specification's minimum.
Each trial writes WM[0], reads it, and reads again after the reset. The second
read must return the written value or 0x20, every byte 0 must return 0xC0,
the ring outputs must never be unknown, and ``acc_rdata`` must be known and
unchanged since the acknowledge whenever the node samples it.

``make ring-reset-cases`` applies ``tests/cases/ring_reset_bad_rdata_reset.patch``,
which restores the reset, to a copy of the RTL. The table gives both runs, on
the simulator with two threads (2 s for both periods).

==========  ==========  ========================  ========================================
Period      Positions   RTL with the reset        RTL without the reset
==========  ==========  ========================  ========================================
12.8 ns     49          10 fail (falls +6.7 to    pass: 29 return the value before the
                        +101.35 ns after the      reset, 20 the reset value, 100 samples
                        request rises)            of acc_rdata checked
10.0 ns     60          12 fail (falls +16.7 to   pass: 34 and 26, 122 samples checked
                        +106.7 ns)
==========  ==========  ========================  ========================================

The first failing lines of the bad case::

  RING-RESET ERROR 142800.000 ns: position 20, fall 6.700 ns after the request:
    the read across the reset returned 00, not 16 (read before the reset) or 20 (reset value)
  RING-RESET ERROR ... position 26, fall 16.700 ns after the request: the read
    across the reset returned 00, not 1c ...

Each of these trials also fails the crossing check (``acc_rdata`` changed after
the acknowledge and the node sampled it).

Clock phases
------------

The first version of the bench ran one phase between the core and ring
clocks (the core's first edge 1.7 ns after time 0), at which no rising core
edge ever falls on a rising ring edge, so a sample of ``acc_rdata`` in the
same time step as a change was checked but never seen. The phase is now a
run argument (``+core_phase_ns=``), and ``make ring-reset`` runs 33 phases at
12.8 ns and 5 at 10 ns. A rising core edge lies at phase + period / 2 + k *
period and a rising ring edge at 25 ns + m * 50 ns: at 10 ns the phase 0.0
puts a core edge on every ring edge, and at 12.8 ns each phase of 0.2 ns + n
* 0.4 ns puts one on a ring edge once in 1600 ns, the 32 such phases moving
it over the handshake's window. The bench counts the coincident edges inside
the window, and the sweep fails at a period where no run has one. All 38 runs
pass, in 26 s on the simulator with two threads:

=======  ======  =========  ====================  ============  ======================
Period   Phases  Positions  Before / reset value  Node samples  Coincident edges
=======  ======  =========  ====================  ============  ======================
12.8 ns  33      48 to 54   27-29 / 19-25         98 to 110     1 in each of 12 phases
10.0 ns  5       50 to 60   29-34 / 21-26         102 to 122    11 at the phase 0.0
=======  ======  =========  ====================  ============  ======================

The bad case fails every one of the 38 runs on the data of the read across
the reset (8 to 12 reads a run) and on the crossing check; at 10 ns and the
phase 0.0 it fails 11 samples against 10 reads, one of them a sample in the
time step of a core edge. ``make ring-reset-cases`` also runs the sweep with
the phase 1.7 ns alone, which must fail on its missing coincident edges, and
does::

  ring reset at 12.8 ns: FAIL, no run put a core edge on a ring edge in the window

Not covered
-----------

No gate-level run and no proof of the crossing were made. The phases are
whole tenths of a nanosecond: a core edge a few picoseconds from a ring edge
is not run, which a zero-delay RTL simulation orders the same way as a
coincident or a separate edge.

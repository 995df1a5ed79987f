Shift constraints, test ports and repair on the extraction
==========================================================

1. Cause
--------

Run signoff_03 left three groups of misses that the layout's own timing
did not show: shift-mode hold at the scan inputs and outputs, 546 slew
misses at ss, and no buffer at some scan ports. Partial sign-off runs
(slack, electrical and clocks) on the new outline traced each to its
cause.

- Shift hold. The SDC timed every scan port against all three clocks.
  The worst path began at ``scan_in[5]``, clocked by ``ring_clk`` at
  0.78 ns, and ended at a ``core_clk`` register of ``u_reg_file`` whose
  clock arrived at 3.74 ns::

      Startpoint: scan_in[5] (input port clocked by ring_clk)
      Endpoint: u_reg_file.g_cal_group[6].g_entry[15].cal_q[0]$_DFFE_PP_
      -0.9430   slack (VIOLATED)

- Test nets. Functional mode holds ``scan_en``, ``test_mode`` and
  ``scan_in`` by case analysis, so repair took their nets for constants
  and left them alone, and buffer_ports skipped those ports. Sign-off
  times slews on them all the same: 1,168 pins over 0.75 ns at ss on the
  first routed layout of the new outline, nearly all ``SCE`` pins, and
  ``scan_in[9]``, ``scan_in[10]`` and ``scan_out[11]`` without a port
  buffer.
- Moved buffers. Repair on the global routes split long nets whose
  pieces were then routed round an SRAM halo: a ``buf_2`` at (328, 729) um
  drove 460 um of wire to (300, 1189) um, 0.16 pF and 1.28 ns at ss.
- Clock gate feed. The inverter that feeds the clock-gate copies drives
  59 pins at 0.99 ns at ss. This belongs to the clock tree (cts_03).

2. Fix
------

The SDC traces each scan port through its buffers to the first or last
register of its chain and times it against that register's clock alone.
Each test port gets a buffer at the port, and every electrical repair
lifts the case on the test inputs after a timing update. After detailed
routing the flow extracts both repair corners with the kit's rules and
cut resistances, as sign-off does, and repairs in three rounds, each on
the newest extraction with the present cells locked: shift-mode hold,
then slew, load and hold in functional mode, twice.

3. Figures
----------

The table gives sign-off's figures on the layouts of the new outline.

===================================== ============== ============ ============ ==========
Layout                                Slew pins, ss  Worst slew   Shift hold   Func hold
===================================== ============== ============ ============ ==========
signoff_03, old outline and SDC       546            1.653 ns     -0.943 ns    +0.083 ns
new SDC, test nets left by repair     1,168          1.37 ns      met          +0.101 ns
test ports repaired, one round        66             1.281 ns     -0.050 ns    +0.101 ns
three rounds (kept)                   59             0.995 ns     met          +0.092 ns
===================================== ============== ============ ============ ==========

In the kept layout every remaining slew miss lies on the clock gate feed.
Setup at ss is +0.893 ns. The round of shift-mode hold added 148
buffers, the two functional rounds 27 and 8 cells.

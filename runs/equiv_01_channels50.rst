Equivalence at 50 channels
==========================

1. Cause
--------

After ``CHANNELS`` went from 64 to 50, equivalence of the synthesized and of
the placed netlist with the RTL ended undecided after 600 s and 900 s, where
it had proved in under a minute at 64 channels. The report reads::

    diagnosis: points that differ, with registers paired by name or behaviour (163)
    diagnosis: suspect: u_burst_sched.fresh_pending_q[0]$_DFFE_PP_ ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The burst scheduler reads per-channel state by a 6-bit channel number (the
active burst, the offer, the row event). At 50 channels a number from 50 to
63 reads outside the per-channel arrays, which the RTL defines as x, and the
netlist gives some fixed value there. Such a number is never formed, since
the offer comes from a round robin over the built channels, but the search
has no invariant that shows it.

2. Diagnosis
------------

Three runs separated the causes. The same RTL synthesized at 64 channels
proved. At 50 channels, a trial copy of the scheduler whose channel reads
see all 64 numbers, the unbuilt ones as 0, cut the differing points from
163 to 1 (``u_burst_sched.head_q[13][7]``), still undecided. The job with
an x of the RTL taken as any value proved the unchanged netlist.

3. Fix
------

The equivalence jobs take an x of the RTL as any value. The trial copy of
the scheduler was not kept, so the RTL that the bench, coverage and
mutants had passed stayed as it was. The out-of-range reads remain a known
weakness of the RTL: a simulation that formed such a channel number would
read x.

============================== ============================ ==========
Job                            Result                       Time
============================== ============================ ==========
synthesized, 64 channels       EQUIVALENT                   about 60 s
synthesized, 50 channels       INCONCLUSIVE, 163 points     600 s
placed, 50 channels            INCONCLUSIVE, 163 points     600 s
synthesized, 50, padded reads  INCONCLUSIVE, 1 point        600 s
synthesized, 50, x as any      EQUIVALENT                   about 250 s
placed, 50, x as any           EQUIVALENT                   about 90 s
============================== ============================ ==========

eco_04: clock wires held during the ECO route
=============================================

The project's clock frozen check compares every clock tree instance and
every segment and via of each tree net between the base and the ECO. In the
ECO of the whole run signoff_08 it failed on one net::

  clock_gates_1_5_net  met2  37 shapes, base 33   box (2585, 1734) to (2760, 1862) um

Every clock tree instance kept its master and place, and the sign-off's
frozen check passed.

Cause
-----

The ECO route was run again on a copy of the signoff_08 base with the
unchanged scripts. It gave the same database, and the router's log reads::

  [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 52.
  [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 0.
  [INFO GRT-0012] Found 12 antenna violations.
  [INFO GRT-0302] Inserted 9 jumpers for 12 nets.

The wire was not moved by the antenna repair, as signoff/pending had said.
The route was stopped after each iteration on the placed ECO database. After
iteration 0 the wire was unchanged, with the antenna repair still run, and it
moved in iteration 1 with the antenna repair left out as well. After
iteration 0 the rerouted port net ``net19582`` ran a met2 line at x 2641.55 um
that shorted with base wires there::

  Short net:_06834_ net:net19582 (2641.48,1840.97)-(2641.62,1842.02) met2

Iteration 1 put ``net19582`` on x 2643.85 um between y 1841.0 and 1841.95 um,
and pushed ``clock_gates_1_5_net`` off that track with a jog to x 2644.31 um.
That jog is the change from 33 to 37 shapes. The net is not one of the 12
antenna nets, and the diodes went on other port nets. The antenna measures
(layer assignment of the north runs, buffers on the long nets, diodes at
placement) would therefore not remove the cause and were not tried.

Attempts
--------

The table lists every attempt. The first is the one recorded in
signoff/pending before this run.

===  ==========================================  ==============================================
Run  Change                                      Result
===  ==========================================  ==============================================
1    placement blockages over every clock met1   the same met2 wire moved; reverted
     and met2 wire while the router runs
2    every tree net held as special wiring, its  clock frozen check passes; 45 violations after
     own wire detached and attached again after  iteration 0, none after iteration 1; 9 antenna
     the antenna rounds (kept)                   nets, 7 jumpers, 4 diodes; 86 cells changed
3    as 2, with the held trunk copies widened    11 violations left while held, 849 antenna
     by the trunk rule's extra spacing           nets in round 1, 291 diodes, 911 nets changed;
                                                 reverted
===  ==========================================  ==============================================

Runs 2 and 3 were made on the signoff_08 base. The route of the kept method
is about 5 s on 6 threads. The stage now stops if the last route reports a
violation or an antenna is left. That stop was seen to fail once, on a scratch
copy of the placed ECO database with a met2 obstruction over the clock wire::

  Short net:clock_gates_1_5_net obstruction (2643.78,1845)-(2643.92,1850) met2

The copy is not kept as a test case.

Result on the new base
----------------------

The ECO was built again on the base of the RTL change for DR-42 (commit
247497d), at 10 ns. The own checks of the ECO read::

  eco: 1098 of 1098 clock tree nets held as special wiring
  eco: antenna round 1, 0 nets
  eco: 0 routing violations, 0 nets with antenna violations

  clock       cells repeaters  gates   sinks   nets  wired  verdict
  core_clk     1013       707    306    6095   1014   1014  unchanged
  ing_clk        70        70      0    1258     71     71  unchanged
  ring_clk       12        12      0      64     13     13  unchanged

  changed, counted once          98  limit 1500
  fill, not counted             528  added 254, removed 208, moved 0, resized 66

The clock frozen, disturbance, clock tree, scan flush, four-state reset and
north-edge floorplan checks of the ECO all pass. The SPI-4.2 slack at the ECO
budgets, on the layout's estimates at 10 ns and ss, is +0.419 ns at the
outputs (6.7 ns) and +1.619 ns at the inputs (6.4 ns). The sign-off figures
are in the record of the whole run.

Weakness
--------

A copy held as special wiring is spaced by the layer's own rule, not by the
trunk's non-default rule. On the signoff_08 base, one end of the met3 wire of
``net19537`` came 0.382 um corner to corner from the trunk
``clock_east_5_net`` at (2677.7, 2066.1) um. That is legal under the met3 rule
(the sign-off's DRC judges the kit's rules) but inside the trunk rule's 0.6 um.
There is no side-by-side run, so the trunk's coupling is not changed in any
measurable way. A scratch script, not kept in the project, measured the gap
between every met3 and met4 segment of the nets whose wiring the ECO changed
and the 35 trunk nets in the DEFs. On the signoff_08 base it found that one
end at 0.382 um. On the new base it found none within 0.6 um among the 232
changed nets.

That measurement is now the project's trunk spacing check
(``scripts/check_trunk_spacing.py``, ``make eco-trunk-spacing``, part of
``make eco-checks``). It takes every wire, patch and via pad of each net whose
wiring differs from the base, and every shape of the 35 nets of the rule
except their tapered ends (which DEF draws at the default rule), and fails a
shape closer than the rule's spacing on its layer. On the DEFs of the release
run of release 1.2 (commit 0d59f6e), after that run, it read::

    rule clock_trunk: spacing met1 0.140 um, met2 0.140 um, met3 0.600 um, met4 0.600 um
    nets of the rule: 35, 1162 shapes on those layers (535 tapered shapes at the default rule left out)
    nets the ECO changed or added: 232, 9169 shapes on those layers
    nearest on met3: 0.705 um, net _09375_ to clock_hub_net at (2717.995, 1585.660) um
    nearest on met4: 0.700 um, net net16856 to clock_gates_1_net at (2530.470, 1626.850) um
    trunk spacing check: PASS

Given the base DEF as the ECO, against the check cases' base DEF, which holds
none of its nets, so that every one of the 55,363 routed nets counts as added, it reads 0.600 um on met3 and on met4:
the router keeps the rule exactly where it routes the nets itself. Its bad
cases in tests/cases (a wire and a via pad inside the rule, a trunk without
its taper, a DEF without the rule and a via that no view defines) each fail
it under ``make eco-checks-cases``, which CI runs. The ECO itself still
holds the copies at the layer's spacing while it routes; the check stops a
later ECO whose router comes closer, and does not keep it away.

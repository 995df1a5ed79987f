ECO route under the trunk rule
==============================

On the base layout of the ingress mend (record build of commit 3fe0094),
the ECO's rerouted SPI-4.2 nets came within 0.415 um of the east tap net on
met3, under the clock trunk rule's 0.600 um, and the trunk spacing check
failed::

    nearest on met3: 0.415 um, net net20997 to clock_east_5_net at (2704.425, 2065.965) um
    FAIL net net20997 on met3 at (2704.425, 2065.965) um is 0.415 um from clock_east_5_net, under the rule's 0.600 um

The ECO route holds every clock tree net as a special copy of its wires
(run eco_04), and the router keeps only the layer's own spacing to special
wiring. Release 1.2's ECO met the rule by its layout alone (0.705 um at the
nearest).

Change
------

Each shape of the special copy of a net under a non-default rule is now
widened on every side by what the rule's spacing adds to the layer's own
(0.3 um on met3 and met4 for the trunk rule, 348 shapes), so the router
keeps rerouted nets the rule's spacing away. The copies are removed after
routing and every clock wire goes back as in the base, as before. The
widened copies come within the layer's spacing of some supply wires and of
their own nets' other shapes, which the router reports (19 violations, each
between clock nets and supply nets only). Those are counted apart and do not
fail the ECO route, since they are not in the layout; a violation with any
other net still fails it.

Result on the same base, ECO alone (``make eco``, ``make -k eco-checks``):

=============================  ==================  ==================
Check                          ECO before          ECO with the rule
=============================  ==================  ==================
Trunk spacing, met3 nearest    0.415 um (FAIL)     0.600 um (PASS)
Trunk spacing, met4 nearest    0.765 um            0.600 um
Clock frozen                   PASS                PASS
Disturbance, changed cells     (not rerun)         432 of 1500, PASS
Clock tree check               FAIL (tracing)      PASS
=============================  ==================  ==================

The clock tree check's failure before was the port register search, which
stopped at an inverting buffer (fixed in the check). The floorplan check of
the ECO fails on the base's utilization (46.61 %, run place_08). The
router's antenna check counted one net in each of its five rounds with the
widened copies in place, and the check after the copies were removed found
none. The sign-off runs of the ECO configurations in signoff_12 ran on the
ECO before this change.

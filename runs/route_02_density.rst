Detailed routing in the east region
===================================

1. Cause
--------

With the ingress logic in its fence, the east logic sat compact at a
placement density of 0.65. Global routing found no overflow, but detailed
routing stopped with 40,047 violations, nearly all shorts and spacing
faults between x = 1,800 and 2,700 um and y = 300 to 900 um::

    [WARNING DRT-9910] 40047 violations are left after 6 rounds; this layout does not close.

After routing, 843 nets also broke the antenna rule, mostly long met3 runs
from the ingress and SPI-4.2 pins to their input buffers, although the
repair on the global routes had left none::

    ing_data[0] on met3 at input16470/A (ratio 1029.01, at most 400.00)

2. Fix
------

The placement density is 0.50. Detailed routing then ends with six
violations, and the antenna check runs after it, with a diode repair and
another detailed route for each round that finds a violation.

The table compares the two densities on the same flow.

========= ============ ============ ============ ============
Density   Overflow     Violations   Setup ss     Hold ff
========= ============ ============ ============ ============
0.65      0            40,047       n/a          n/a
0.50      0            6            +1.586 ns    +0.087 ns
========= ============ ============ ============ ============

The antenna rounds went from 727 nets to 7 and 6. A density of 0.55 left
2,913 violations after its fourth pass and was stopped.

3. Open
-------

The six violations lie at the read pins of u_data_0 and u_data_1 along the
top edge of the first SRAM row. A met5 ground strap runs 0.28 um above that
edge, and the met4 straps that drop onto it end over dout1[9], dout1[4],
dout1[6], dout1[17], dout1[30] and addr1[0], so those pins have no clean
way out. A reseeded route left the same six.

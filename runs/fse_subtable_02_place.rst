..
   --------------------------------------------------------------------------
   fse_subtable_02_place.rst : port buffers ahead of placement repair
   --------------------------------------------------------------------------

====================================
fse_subtable run 02: placement
====================================

1. Cause
========

The first placement missed setup by 29.5 ps at SS. Every request input
drove its input register and, across the whole block, its own feed-through
output on one net of 38 fF, so the BUFx4 of the constraints took 121 ps
and left a 281 ps slew at the register::

     2   38.13  151.26  121.31  783.31 ^ req_in_key[1] (in)
                280.90    0.00  783.31 ^ in_key[1]_reg/D (SDFHx1_ASAP7_75t_L)
                                -29.46   slack (VIOLATED)

``repair_design`` does not buffer a port's own net, and the 252
feed-throughs had no cell between their two ports.

2. Fix
======

``buffer_ports`` puts a BUFx4 after every input and before every output
ahead of ``repair_design``. Each feed-through then runs from an input
buffer to an output buffer, and the input register hangs on the input
buffer. Sign-off asks for a buffer at every port that switches in any case.

3. Results
==========

Both runs start from the same floorplan and grid, with ideal clocks, 5%
OCV, 25 ps setup uncertainty, scan flops and clock gates. The figures
compare as follows.

=====================  ==========  ===============
Item                   No buffers  Port buffers
=====================  ==========  ===============
Setup WNS (ps)         -29.5       -1.0
Setup TNS (ps)         -2,047.6    -2.2
Hold WNS (ps, ideal)   12.2        12.2
Standard cells         9,115       9,450
Cell area (um2)        1,191.6     1,232.7
Utilization            53.4%       53.6%
SLVT share             3.3%        6.1%
=====================  ==========  ===============

The placed goal (WNS no worse than 5% of the period, -42 ps) is met with
room. The two scan chains hold 539 flops each.

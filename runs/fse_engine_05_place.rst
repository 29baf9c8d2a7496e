..
   --------------------------------------------------------------------------
   fse_engine_05_place.rst : engine top placed with scan on the abstract
   --------------------------------------------------------------------------

====================================
fse_engine run 05: placement
====================================

1. Cause
========

This run places the top on the partition's floorplan abstract, with scan
flops swapped and stitched, the RTL's clock gates, 5% OCV, 10% on the
SRAMs and 25 ps of setup uncertainty, clocks ideal. The partition has no
Liberty yet, so paths into and out of it are not timed.

The core clock meets 840 ps at SS. The APB clock does not, on the read
path from ``paddr`` to ``prdata``, which is combinational in the RTL::

    5000.0 5000.0 v input external delay
       3.1 5003.1 v paddr[6] (in)
      ...
                  5286.4   data arrival time
    -5000.0 4975.0   output external delay
                  -306.7   slack (VIOLATED)

With 5,000 ps outside on each side and 25 ps of uncertainty, that path
has -25 ps before its first gate, so placement cannot close it.

2. Fix
======

None in the flow. The APB response must come from registers loaded in the
setup phase of the access (``psel`` high, ``penable`` low), which keeps
the zero-wait-state reads of ID and STATUS. Repair spends its SLVT cells
on this path to no effect.

3. Results
==========

The two placements differ in the power grid only (run 04), which the
routability-driven placer sees. They compare as follows.

===============================  ==============  ==============
Item                             First grid      Second grid
===============================  ==============  ==============
Standard cells                   36,006          35,796
Scan flops                       6,428           6,428
SLVT share                       0.6%            1.0%
Cell area (um2)                  5,770.8         5,687.4
Utilization, top's region        37.3%           36.8%
Setup WNS, clk, SS (ps)          0.0             +1.7
Setup WNS, pclk, SS (ps)         -311.4          -308.7
Setup TNS, SS (ps)               -10,310.4       -10,191.5
Hold WNS, FF, ideal (ps)         +0.3            -0.1
===============================  ==============  ==============

The scan chains hold 917 flops each on chains 0 to 5, 918 on chain 6
and 8 on chain 7 (pclk). The four reset synchronizer flops stay out, and
no chain ends on a synchronizer's first stage. The project's floorplan
check passes every rule (outline 855.79 x 159.22 um, channels 10.37 um
and 10.18 um south, SRAM pairs R180 and MX with 6.000 um channels, pins
south 238 and west 163, M6 bands blocked and clear, routing up to M7),
and the SLVT check passes at 1.0%. No slew, capacitance or fanout limit
is violated at SS. Clock tree, routing and the drop at the bumps were
not run.

..
   --------------------------------------------------------------------------
   fse_engine_02_synthesis.rst : ABC script of the engine top
   --------------------------------------------------------------------------

====================================
fse_engine run 02: synthesis
====================================

1. Cause
========

Timed at zero wire load after mapping with Yosys's default ABC script,
the engine top missed setup in the core domain by 63 ps. Every failing
core endpoint was a bit of the 32-bit statistics counters in the APB
registers, whose increment stayed a ripple chain of 18 OR3 gates::

     4   46.6  763.0 v _51634_/Y (OR3x1_ASAP7_75t_L)
     3   43.8  806.8 v _51635_/Y (OR3x1_ASAP7_75t_L)
     ...
          0.0  898.8 ^ u_apb_regs.lookups[31]_reg/D (DFFHQNx1_ASAP7_75t_L)
               -99.6   slack (VIOLATED)

Mapping the adders' carry logic to Kogge-Stone trees did not remove it,
since the increment reaches ABC as plain gates.

2. Fix
======

ABC runs ``flow/fse_engine/abc_speed.script``: structural choices, then
three rounds of SOP balancing (``&if -g``) and resynthesis before mapping,
with buffering and sizing at the end. The balancing rebuilds the increment
as a tree.

3. Results
==========

Both netlists come from the same RTL and were timed at SS with ideal clocks,
no wires, 5% OCV and 25 ps of setup uncertainty. They compare as follows.

===============================  ============  =============
Item                             Default ABC   Speed script
===============================  ============  =============
Cells                            33,615        35,760
Cell area with SRAMs (um2)       15,700        15,900
clk worst slack (ps)             -63           met
clk failing endpoints            9             0
pclk worst slack (ps)            -507          -438
Total negative slack (ps)        -16,888       -14,000
===============================  ============  =============

What remains is the APB read path. ``prdata``, ``pready`` and ``pslverr``
are decoded from ``paddr`` and ``psel`` in the same cycle, so a path from
an input with 5,000 ps outside to an output with 5,000 ps outside is left
no time in a 10,000 ps period. No mapping closes it: the response must
come from registers.

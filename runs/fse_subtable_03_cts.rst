..
   --------------------------------------------------------------------------
   fse_subtable_03_cts.rst : SRAM clock pins on the register tree
   --------------------------------------------------------------------------

====================================
fse_subtable run 03: clock tree
====================================

1. Cause
========

The SRAMs' clock pins are taken off the clock net before the tree is built
and joined to the register tree afterwards. In the first run each pin was
hung on the nearest leaf net of the ungated register tree, 16 to 40 um
away. A leaf buffer then drove a 25 fF SRAM pin beside its registers and
slowed to 92 ps, which late-clocked the input registers on that leaf::

     92.04  283.26 ^ clkbuf_leaf_50_clk_regs/Y (BUFx8_ASAP7_75t_L)
      2.19  285.44 ^ in_bucket[6]_reg/CLK (SDFHx1_ASAP7_75t_L)
                    -13.05   slack (VIOLATED)

2. Fix
======

Each SRAM gets a BUFx8 leaf of its own, 2 um south of its clock pin, driven
from the net that feeds the nearest register leaf. Its clock then arrives
with the registers' and loads no register leaf. A third run also built the
tree with ``-no_insertion_delay``, which lost 97 ps of setup at the clock
gates' enables and was dropped.

3. Results
==========

All three runs start from the same placement (setup WNS -1.0 ps) and repair
setup, then hold with a 10 ps margin, at SS and FF together. The figures
compare as follows.

=====================  ===========  ===========  ======================
Item                   Nearest      Own leaf     Own leaf,
                       leaf         buffer       ``-no_insertion_delay``
=====================  ===========  ===========  ======================
Setup WNS (ps)         -13.9        -1.1         -98.8
Setup TNS (ps)         -198.2       -4.9         -12,060.5
Hold WNS (ps)          -13.1        -21.1        10.1
Standard cells         10,632       10,400       10,449
Cell area (um2)        1,400.5      1,361.7      1,383.3
Utilization            54.3%        54.1%        54.2%
SLVT share             10.0%        7.1%         11.6%
=====================  ===========  ===========  ======================

4. Open points
==============

The tree builder puts the five clock gates on a tree of their own and
delays the register tree to balance it, but gated registers end about
70 ps earlier than the ungated ones (setup skew 213 ps at a gate's
enable). The input registers are therefore clocked late against the mean
arrival that the port budgets count from, and their hold with the 20 ps
minimum input delay cannot be repaired without breaking setup against the
662 ps maximum: hold repair added no buffer and left -21.1 ps.

Global routing has not passed yet, so detailed routing, fill, GDS and the
abstract views have not run. On the first clock-tree run it kept overflow
through nine extra iterations of about a minute each and was stopped. On
the second, three congestion iterations left the overflow listed below,
almost all of it over the south half of the SRAM row (y from 60 to 90 um),
where the write data, address and control nets of each pair climb into a
6 um channel.

========================  =======================  ==========================
Item                      Adjustment M2 0.5,       M2 0.3, M3 and M4 0.1,
                          others 0.3               M5 0.05, M6 0.1
========================  =======================  ==========================
Overflow, 3 iterations    9,064 (M5 5,392)         951 (M5 443)
Overflow, 30 more         not run                  not cleared
========================  =======================  ==========================

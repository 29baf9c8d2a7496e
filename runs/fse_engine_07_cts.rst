..
   --------------------------------------------------------------------------
   fse_engine_07_cts.rst : south trunk, partition taps and padded top tree
   --------------------------------------------------------------------------

====================================
fse_engine run 07: clock tree
====================================

1. Cause
========

The top's registers and the partitions' port registers must be clocked
within 20 ps of each other at SS at both ends of every bus segment. The
partitions have no Liberty yet, so the tree builder sees their clock pins
as plain pins and cannot balance against them, and it would put the eight
filter SRAMs on a macro tree of their own.

2. Fix
======

``flow/fse_engine/cts.tcl`` builds the clock in four steps:

* The SRAM and partition clock pins are taken off ``clk``, and the tree
  builder makes ordinary trees for the top's registers (``clk``) and the
  APB registers (``pclk``) from their ports.
* Each SRAM gets a BUFx8 leaf of its own beside its clock pin, driven from
  the net that feeds the nearest register leaf.
* A trunk of BUFx12 buffers runs from the ``clk`` port east along the
  middle of the south channel, one every 90 um at most, with a junction
  under each partition's clock pin. The junction drives a BUFx8 tap 2 um
  below the pin.
* Pad buffers (BUFx4, about 24 ps at SS) go ahead of the nearer taps until
  every tap is within half a pad of the farthest, and then ahead of the
  side that is early, the trunk or the top's tree, until the top's port
  registers are within half a pad of the partitions' port registers.

The partition's own latency from its pin to its input and result
registers is taken as 280 ps at SS, the mean of those registers in the
partition's clock-tree stage (267 to 294 ps), until its Liberty gives the
clock tree path. Without that Liberty the flow cannot time the registers
inside the partitions, so their arrivals below are the pin arrival plus
280 ps.

3. Results
==========

Arrivals at SS after repair, from ``build/fse_engine/reports/cts_clock.txt``,
are listed below.

===============================  ============  ===================
Point                            Pin (ps)      Port registers (ps)
===============================  ============  ===================
Top's launch and capture (276)   n/a           833.9 to 845.2
u_subtable0                      552.0         832.0
u_subtable1                      555.4         835.4
u_subtable2                      558.4         838.4
u_subtable3                      550.0         830.0
===============================  ============  ===================

Before padding, the taps arrived at 266, 368, 470 and 559 ps (about 50 ps
a trunk buffer with its 86 um span) and the top's port registers at
335 ps. The trunk took 24 pad buffers and the top's tree 21.

The stage compares with placement as follows.

===============================  ==============  ==============
Item                             Placed          Clock tree
===============================  ==============  ==============
Standard cells                   36,217          40,250
Cell area (um2)                  5,736.0         6,282.4
Utilization, top's region        36.2%           39.7%
SLVT share                       0.2%            2.7%
Setup WNS, SS (ps)               +0.3 (ideal)    -7.4
Setup TNS, SS (ps)               0.0             -17.1
Hold WNS, FF (ps)                +1.0 (ideal)    -4.6
===============================  ==============  ==============

4. Open points
==============

The stock tree leaves the registers behind the sequencer's request gates
about 100 ps later than the ungated ones (896 against 795 ps at SS), and
the gates' own clock pins earlier still, so the tree's setup skew reads
184 ps at a gate's enable. The mean that the port budgets count from falls
between the two groups, which cost the inputs on ungated registers 81 ps
before repair (``upd_valid`` to ``u_update_seq.ready_q_reg``). Repair
brought that to -2.7 ps, and the worst path left is into a filter SRAM
(-7.4 ps). The gated branches should be balanced in the tree itself, as
the partition's flow does.

Setup repair on the built tree takes about 4 s a move, so it is capped at
60 moves plus the final Vt pass. Hold repair left -4.6 ps on the update
port's registers.

The trunk and pads put about 840 ps of latency on both sides of every bus
segment with only the port's wire in common, so 5% OCV costs those paths
roughly 80 ps, which the partition's budgets do not carry. Branching the
top's tree off the trunk nearer the partitions would share more of it.
These paths, the clock slew at sign-off and the 280 ps assumption are not
checked until the partition's Liberty exists.

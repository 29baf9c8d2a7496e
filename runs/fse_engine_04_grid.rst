..
   --------------------------------------------------------------------------
   fse_engine_04_grid.rst : M5 and M6 straps around the reserved bands
   --------------------------------------------------------------------------

====================================
fse_engine run 04: power grid
====================================

1. Cause
========

The first placed engine was analysed for static drop with every M9 strap
fed, at SS and the tool's default activity. The worst cells sat in the
lowest reserved M6 band of the top's region, where no M6 strap may run::

    Net              : VDD
    Worstcase IR drop: 8.69e-02 V
    Percentage drop  : 13.80 %

The drop grew steadily from the M6 straps into the band (0.606 V at
y = 56 um, 0.549 V at y = 40 um), so the current crossed up to 22 um of
the 0.12 um M5 straps. Feeding the M9 straps at the bumps alone gave the
same figure, so the loss lies below M9.

2. Fix
======

The M5 straps are 0.312 um wide at the same 5.4 um pitch. Each free gap
between bands now holds five pairs of M6 straps instead of three, with
the outer pairs 0.3 um clear of the band edges, so no cell in a band is
more than about 10 um from an M6 strap.

3. Results
==========

Both grids carry the same netlist and floorplan. They compare as follows.

===============================  ==============  ==============
Item                             First grid      Second grid
===============================  ==============  ==============
M5 strap width (um)              0.120           0.312
M6 strap pairs per free gap      3               5
Power, default activity (mW)     96.3            91.5
VDD worst drop                   13.80%          5.04%
VSS worst drop                   13.49%          6.60%
VDD average drop (mV)            10.0            4.7
Reserved bands                   clear           clear
===============================  ==============  ==============

Both figures stay above the top's 2.5%. They use the tool's default
activity on every net at 840 ps, the SRAMs' own Liberty power (3.4 mW
each) and no current of the partitions, where sign-off takes the bench's
workload, 4 mW a SRAM and the bumps' feed points. The drop at sign-off's
sources and activity has not been measured yet.

..
   --------------------------------------------------------------------------
   ways_choice.rst : choice of the ways per bucket
   --------------------------------------------------------------------------

=================================
Olongapo-FSE choice of WAYS
=================================

1. Rule
=======

WAYS is the even value from 6 to 10 that brings the engine nearest its
planned size of 96,000 placed cells and 40 SRAMs, by the least sum of the two
relative errors. The SRAM count is 4 x WAYS + 8.

2. Counts
=========

The counts come from the first synthesis and placement of both levels at
eight ways (runs S02b and E05), and from the partition's synthesis at 6 and
10 ways with Yosys's generic mapping, scaled by the placed-to-generic ratio
of the eight-way partition (9,450 placed cells over 6,765 generic cells).
They are listed below.

=====  ===============  ==============  =========  =======  =====  ======
WAYS   Partition cells  Engine cells    Error      SRAMs    Error  Sum
=====  ===============  ==============  =========  =======  =====  ======
6      7,215 (est.)     64,656 (est.)   0.327      32       0.200  0.527
8      9,450            73,596          0.233      40       0.000  0.233
10     11,635 (est.)    82,336 (est.)   0.142      48       0.200  0.342
=====  ===============  ==============  =========  =======  =====  ======

The engine count is four partitions and the top's 35,796 placed cells. Eight
ways give the least sum and are kept. The engine is about 23% under the
planned cell count at eight ways, so its planned size is corrected to about
74,000 placed cells before the clock tree and hold repair, with no logic
added. The 6 and 10 way figures rest on generic synthesis and are estimates.

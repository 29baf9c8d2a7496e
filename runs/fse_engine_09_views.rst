..
   --------------------------------------------------------------------------
   fse_engine_09_views.rst : the top on the partition's routed views
   --------------------------------------------------------------------------

=========================================
fse_engine run 09: on the partition views
=========================================

1. Cause
========

Up to run 08 the top was placed on the partition's floorplan abstract, with
the partition as a black box for timing, so no path into or out of a
partition was timed. Run S05e wrote the routed partition's LEF and its
Liberty at each corner, one corner a session, with the clock path to the
port registers (``max_clock_tree_path`` 294.5 ps at SS).

2. Fix
======

The whole top flow ran again, from synthesis, on copies of the S05e views
(``ENGINE_PART_DIR`` pointed at them, so that the partition's next run could
not change them underneath). The clock tree stage read the partition's
latency from its Liberty instead of the assumed 280 ps. Detailed routing ran
on eight threads.

3. Results
==========

===============================  ==========  ==========  ==========
Item                             Placement   Clock tree  Global
                                                         route,
                                                         repaired
===============================  ==========  ==========  ==========
Setup WNS (ps)                   -72.4       -139.0      -314.1
Setup TNS (ps)                   -72.4       n/a         -25,790.8
Hold WNS (ps)                    +0.2        +4.4        -1.3
Standard cells                   36,545      40,369      40,512
Cell area (um2)                  5,785.9     n/a         6,324.2
Utilization, top's region        37.2%       n/a         40.7%
SLVT share                       0.2%        n/a         2.2%
===============================  ==========  ==========  ==========

Global routing ended with no overflow (11.84% of the resources used). The
clock tree padded the trunk's taps to within 8 ps of each other (557.3 to
566.9 ps at SS) and the top's root by 21 buffers, so that the top's bus
registers (858.4 ps) and the partitions' port registers (847.6 ps) met, and
took 2,155 hold buffers. The flow's own drop estimate at placement, with
every top strap as a source, read 7.87% on VDD and 10.0% on VSS.

The paths that newly fail are each one cause:

- ``u_subtable3/scan_out[1]`` to ``g_filter[3].u_bank.write_word[39]_reg``
  (-72.4 ps placed, -314.1 ps routed globally): chain 1 takes the second
  segment of the serpentine, whose first flop stands about 700 um west of
  the partition pin that feeds it. The flow leaves ``scan_en`` free, so this
  shift path is held to the functional period.
- ``part_rst_n_reg`` to ``u_subtable3/rst_n`` (-139.0 ps at the tree): one
  register drives the reset of all four partitions, from the top's region
  to the far end of the strip.
- ``upd_valid`` to ``u_update_seq.new_flow[*]_reg`` and
  ``u_update_hash.key[*]_reg`` (-107 to -199 ps): the capturing registers on
  ungated leaves were clocked about 100 ps ahead of the mean arrival of the
  port registers, which the port budgets count from, while others on the
  same inputs, behind the sequencer's clock gates, came after it. Hold repair
  put an HB4xp67 (about 200 ps at SS) on the shared net.
- The drop estimate's worst cells lie in the sequencer's cells of the top's
  region (x 40 to 80 um, y 20 to 60 um), where the rails reach an M5 strap
  only every 5.4 um.

Detailed routing's first pass took 13 minutes on eight threads and left
18,789 markers (mostly M2 end-of-line keep-outs and M3 shorts, as in run 08);
the run was stopped in its second pass to start run 10 with the fixes below.

4. Open points
==============

Fixes taken into run 10: chains 0 and 1 share the two east-most segments
flop by flop, so both start beside ``u_subtable3``; the reset's second
station is one register a partition, kept apart in synthesis; leaves of the
top's own port registers that lead their mean by more than half a pad buffer
are padded, one buffer a round; M5 straps every 2.7 um. The tree builder's
level balancing across clock gates was tried for the gated-leaf lag and
dropped (run 10). In a trial placement with the first and
last of these (scratch build, S05e views) setup was +0.4 ps and the drop
estimate 3.9% on VDD.

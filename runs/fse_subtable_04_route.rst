..
   --------------------------------------------------------------------------
   fse_subtable_04_route.rst : per-pair pending write, routing and views
   --------------------------------------------------------------------------

====================================
fse_subtable run 04: routing
====================================

1. Cause
========

The netlist of run 03 held one pending-write register. The four pairs'
write buffers are equal, so synthesis merged them into the copy loaded from
the first pair's stage register, and its 128-bit word went to the write
multiplexer and the two forwarding multiplexers of every pair. Each channel
mouth had to pass that word on top of the 139-bit stage input, the way
results, control and clocks, against about 290 vertical tracks (166 on M3
and about 125 on M5, less the straps). The overflow sat in the channels of
the two middle pairs and on M5 over their SRAMs between 60 and 90 um, where
the middle M6 band leaves only the channel to climb in.

The partition's RTL now keeps the pending write in each pair, each behind
its own clock gate. The gates are separate instances, so synthesis keeps the
four copies. A pair's pending word, stage copy, key compare and forwarding
multiplexers are then placed in its channel, and only the stage register's
inputs (139 nets), the way results and a few control nets cross the mouth.

2. Fix
======

The flow was run again from synthesis on that RTL, with these changes:

* Global routing in the route stage uses its own adjustments (M2 0.3, M3
  0.15, M4 0.1, M5 and M6 0.05). The placer keeps the larger ones.
* Nets that global routing takes over the SRAMs come out much longer than
  placement estimated (one compare net of 20 fF, 326 ps slew), so the route
  stage repairs design, setup and hold on global-route parasitics, with
  incremental global routes after each legalisation.
* The clock stage measures each gated branch against the port registers and
  puts buffers ahead of a gate whose registers end more than half a buffer
  early. With a pending copy in each pair the eight gated branches end within
  23 ps of the port registers, and one buffer went in (ahead of the stage
  gate of pair 3, 9.1 ps early before, 17.8 ps late after).
* Fill uses plain filler cells only, since decap cells after routing can
  break spacing to the wires over them.
* The Liberty views are named after the corners (slow, typical, fast).

3. Results
==========

All figures are from the flow's own reports at SS (setup) and SS with FF
(hold), with 5% OCV.

=====================  ==========  ==========  ==========  ==========
Item                   Run 03      Placed      Clock tree  Global
                       clock tree                          route
=====================  ==========  ==========  ==========  ==========
Setup WNS (ps)         -1.1        0.1         -25.7       -70.7
Setup TNS (ps)         -4.9        0.0         -37.9       -8,777.6
Hold WNS (ps)          -21.1       2.9         7.6         10.0
Overflow               951         not run     not run     0
Cell area (um2)        1,361.7     1,329.7     1,525.4     1,553.0
Standard cells         10,400      9,324       10,731      10,962
Utilization            54.1%       54.0%       54.8%       54.9%
=====================  ==========  ==========  ==========  ==========

The global-route column is after the repair on global routes. Before it,
setup read -195.9 ps (TNS -39,311.4 ps) and hold -9.4 ps. Global routing
ended without overflow::

    Total          2012341        378793           18.82%             0 /  0 /  0

Detailed routing started from that database. Its violations fell from
6,751 after the first pass to 79 after the thirteenth, nearly all M4 shorts
and end-of-line keep-outs::

    Viol/Layer          M2     M3     M4     M5
    Metal Spacing        2      1      6      1
    Short                0      0     66      3
    eolKeepOut           0      0     12      0

4. Open points
==============

The setup misses at global route are on the paths from the free scan_en
port to the scan enables, which the flow times at the 840 ps clock with a
100 ps budget. Sign-off holds scan_en at its mode's value, so they are not
sign-off paths. The first functional miss after the tree is from
req_in_target[0] into in_target_reg (-25.7 ps): in_target_reg and in_op_reg
hang on a leaf that ends about 60 ps before the reference register, so the
662 ps input budget leaves too little time. In the first tree of this
netlist the registers spread over about 90 ps at SS (263 to 354 ps), the
way result registers in the channels being the latest.

The delay step of the gated branches is set to 15 ps, and one BUFx4 ahead
of a gate measured 25 to 27 ps at SS.

Detailed routing had not ended when this record was written, so the
location of the residual M4 shorts, the routed timing, fill, GDS, the
abstract views and sign-off are not in this record.

..
   --------------------------------------------------------------------------
   fse_engine_11_trial.rst : top to global route, three tries
   --------------------------------------------------------------------------

================================================
fse_engine run 11: three tries to global routing
================================================

1. Cause
========

Run E10 left four layout causes at the top. Twenty south pins on M5 stood
beside the M5 straps, which reach the die's edge, and each was a spacing
marker. Flat timing found the partitions' registers 30 to 56 ps ahead of
the top's at the fast corner, because the trunk was balanced on the
Liberty's clock tree path, which is the latest register's (318.7 ps at the
slow corner on S08) and not the mean that the port budgets and the port
registers follow (252.8 ps). Routing took hold from 5 ps of margin to
-23.0 ps. Two sign-off checks failed on the RTL side (gatesim and rtl),
and the shift-mode resets carried budgets that filled the whole period.

2. Fix
======

- The pin placer leaves out every M5 strap at the south edge, with a track
  on either side (120 straps).
- The partition's abstract writes its mean clock latency at each corner,
  and the trunk is balanced on it.
- The repair on global routes keeps 20 ps of hold margin.
- RTL: both reset stations are cleared by the core reset, and the
  sequencer's ``place`` is a packed array (README, RTL freeze).

The trial ran on commit 1a3ea6c with the RTL of the freeze, and the first
try on commit d77e9f3 with the two RTL changes, both with
``ENGINE_PART_DIR=build/part_s08`` (the S08 views, with their mean latency
written by the abstract stage of commit 1a3ea6c).

3. Results
==========

The trial balanced the trunk as planned::

    cts: 276 top port registers, partition latency 252.8 ps
    cts: balance round 1, top port registers 808.5 ps, partition port registers 811.1 ps
    cts: u_subtable3 reset register at 844.7 ps, partition registers at 817.8 ps

In the first try the asynchronous clear drew the reset stations away from
their partitions, and the far one ended 116 ps of wire from its pin::

    cts: u_subtable3 reset register at 1238.9 ps, partition registers at 830.6 ps
    1605.5   data arrival time   (part_rst_n[3]_reg to u_subtable3/rst_n)
    -269.3   slack (VIOLATED)

=====================  ===========  ===========  ===========  ===========
Item                   Trial, CTS   Trial,       First try,   First try,
                                    global route CTS          global route
=====================  ===========  ===========  ===========  ===========
Setup WNS, slow (ps)   -16.0        -18.8        -269.3       -464.6
Setup TNS, slow (ps)   -208.9       -1,460.1     -27,922.8    -42,616.9
Hold WNS, fast (ps)    -12.9        -14.6        -2.8         -127.7
Cells                  40,816       44,267       41,083       44,835
=====================  ===========  ===========  ===========  ===========

The hold repair on global routes found 3,830 endpoints inside its 20 ps
margin in the trial and inserted 11 buffers before it stopped
(RSZ-0064), so the margin brought no hold at that stage. The first try
was stopped before detailed routing. Its placement stage now fixes each
station in the row below its partition's ``rst_n`` pin (commit 045d339).

A second try from placement on the S09 views (commit 045d339, with
``ENGINE_PART_DIR=build/part_s09``, the snapshot of S09's views) placed
the stations right and balanced them with their partitions::

    cts: u_subtable3 reset register at 796.8 ps, partition registers at 793.1 ps
    cts: balance round 2, top port registers 809.5 ps, partition port registers 815.2 ps

=====================  ============  ============
Item                   Second try,   Second try,
                       CTS           global route
=====================  ============  ============
Setup WNS, slow (ps)   -58.4         -161.4
Setup TNS, slow (ps)   -4,067.7      -15,982.5
Hold WNS, fast (ps)    1.6           5.3
Cells                  40,681        43,982
=====================  ============  ============

Its worst paths on global routes show three causes, none of them in the
bus segments::

    u_subtable3/scan_out[1] to result_lanes[10]_reg/SI   -161.4   (scan hop of about 700 um, five rebuffers)
    lkp_valid to port_key[47]_reg/D                      -138.9   (two HB4xp67 hold cells, 150 and 172 ps)
    upd_valid to u_update_hash.key[94]_reg/D             -137.6

The input budgets count from a register under a clock gate
(``u_update_seq.entry_key[1155]``, 891 ps), which came out about 120 ps
later than the ungated port registers on global routes, though the tree
stage had them at the mean. The clock gates (ICGx1) drive their subtrees'
roots weakly, which the tree stage's estimate underrates. The run was
still in detailed routing when this round ended and is not recorded
further.

4. Open points
==============

- The scan stitching joins u_subtable3's chain to a register in the top's
  region, about 700 um away.
- Gated subtrees arrive about 100 ps later on global routes than at the
  tree stage: stronger clock gates, or the port padding redone on global
  routes.
- Hold repair with 20 ps of margin put slow hold cells on input paths that
  then missed setup.

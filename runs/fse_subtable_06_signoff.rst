..
   --------------------------------------------------------------------------
   fse_subtable_06_signoff.rst : feed-throughs, port leaves and a longer route
   --------------------------------------------------------------------------

==================================================
fse_subtable run 06: feed-throughs and port leaves
==================================================

1. Cause
========

The sign-off of run S05e left the partition open on six checks. Three had a
cause in the flow that could be named from the reports:

- electrical: 200 ports met logic with no buffer. They are the 100
  feed-throughs (the upper request buckets and targets, and the result lanes
  of the partitions upstream), which the RTL joins port to port and which
  ``buffer_ports`` leaves alone.
- clocks: ``rsp_out_lanes[0]_reg`` was clocked 80.6 ps ahead of the mean at
  SS. The stage that pads early leaves looked at the input registers only.
- routing: the detailed route was capped at five passes and stopped at 171
  markers, still falling.

2. Fix
======

- Placement gives each feed-through a BUFx4 beside each of its two pins, so
  that both ports meet a buffer (100 feed-throughs found and buffered).
- The clock tree stage pads the leaves of all port registers, the input
  registers and the result lanes, one buffer a round. In this run the target
  was the mean of the port registers; it is the mean of all registers from
  run S07 on, as the budgets count from that.
- Clusters of the tree are at most 30 um across.
- Detailed routing runs up to 30 passes.

The run was made at commit 64f507f with ``make subtable-abstract`` on eight
threads.

3. Results
==========

=====================  =========  =========  =========  =========
Item                   Placement  Clock      Detailed   Final
                                  tree       route
=====================  =========  =========  =========  =========
Setup WNS (ps)         -0.1       -1.4       -84.0      -71.3
Setup TNS (ps)         -0.1       -3.5       -6,193.1   -1,779.1
Hold WNS (ps)          +2.0       +9.4       +10.0      +7.5
Standard cells         9,367      10,278     10,726     10,726
Utilization            54.0%      54.5%      54.8%      54.8%
SLVT share             5.4%       6.6%       9.3%       9.3%
=====================  =========  =========  =========  =========

The detailed-route column is timed on global-route parasitics, the final
one on the flow's extraction. The router's markers fell from 5,927 after
the first pass to 53 after the thirteenth and 22 after the thirtieth, in 57
minutes. The LEF written from the routed block is byte for byte the one of
run S05e.

``signoff run signoff/fse_subtable.toml``, whole, gave SIGNOFF FAIL with 21
checks passing. The one failure is ``ir``, which now passes (0.44% on VDD,
0.43% on VSS, against 0.5%) under a pending row that had to go. Open:

=============  ============================================================
Check          Figure
=============  ============================================================
routing        22 rule markers: 17 M4 shorts, 4 M2 and 1 M4 spacing, at the
               SRAM pin edges in the M6 bands; 7 shorts to a supply
lvs            2 shorts, each joining a supply to two signal nets
slack          setup -71.3 ps at SS (``pending_bucket[5]`` to ``hit`` in
               pair 2, through a BUFx24 with 73 loads); output -29.5 ps on
               the result feed-through ``rsp_in_lanes[19]`` to
               ``rsp_out_lanes[50]``; hold -11.4 ps at SS on ``scan_in[0]``
clocks         port-register skew 44.4 ps at SS against 42 ps (was 80.6);
               clock-pin slew 144.5 ps at TT against 60 ps, 43 of 1,498 pins,
               on a leaf whose buffer stands 40 um from its registers in a
               pair's channel
electrical     slew 336.8 ps at SS against 320 ps on the enable of two clock
               gates; the port-buffer item passes
=============  ============================================================

Excerpt of the clock-slew finding, from the final database: the leaf
``clknet_4_11__leaf_g_pair[2].gated_clk`` has its BUFx12 at (106.5, 62.2) um,
below the SRAM row, and its nine registers at y = 100.8 to 109.2 um in the
channel of pair 2.

4. Open points
==============

Taken into run S07: each leaf buffer farther than 10 um from its registers'
centre is moved there before legalization; port leaves are padded against
the mean of all registers; a timing ECO stage on the routed database
(repair of slew, setup with a 10 ps margin and hold on extracted
parasitics, the changed nets routed again) between routing and the final
views.

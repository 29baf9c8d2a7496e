..
   --------------------------------------------------------------------------
   fse_engine_24_gates.rst : the top's clock gates in clusters of 30 um
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 24: clock-gate clusters on the top's tree
=====================================================================

1. Cause
========

The clock-tree check across levels on E21 with S14b read 74.6 ps of clock
slew at TT at two top clock pins, against 60 ps: the clock gates
``u_update_seq.g_entry[3].u_hash_gate.u_icg/CLK`` and
``g_filter[2].u_bank.u_write_gate.u_icg/CLK``. Both hang on
``clknet_leaf_6_clk``, whose BUFx8 leaf buffer drives four gates: the write
gates of ``g_filter[0]`` to ``[2]`` and the hash gate of ``g_entry[3]``,
over a span of 126.9 um (half-perimeter of the net's pins in E19's tree,
which E21 shares). The tree stage's log gives the cause: the builder takes
the 28 clock gates for macro sinks (CTS-0011, "Clock net clk for macros has
28 sinks", the SRAMs and partitions being off the net by then) and
clusters them "in groups of up to 4 and with maximum cluster diameter of
324.0 um" (CTS-0029). Trial E22 had moved the gates to clones of that
buffer after routing, which clocked them 33 ps earlier and broke hold.

2. Fix
======

The tree stage holds the gate clusters to 30 um
(``-macro_clustering_max_diameter 30``), as the partition holds its
register clusters. A first try with ``-sink_clustering_max_diameter 30``
left ``clknet_leaf_6_clk`` as it was: that option acts on the register
sinks only.

3. Run
======

The tree stage of commit 09a4fee (the cts change alone on E21's flow) on
E19's placement (the same synthesis, floorplan, grid and placement keys as
E21, on S14b's views), 8 threads on CPUs 7 to 14, then the global route and
detailed route stages as the flow has them.

Tree: 9 gate clusters (E19: 7). Nets that drive a clock gate and span more
than 40 um: ``clknet_leaf_7_clk`` (2 gates, 40.6 um) and ``delaynet_0_clk``
(2 gates, 98.7 um), against four in E19 (``clknet_leaf_0_clk`` 53.1 um,
``clknet_leaf_3_clk`` 49.3, ``clknet_leaf_6_clk`` 126.9, ``delaynet_0_clk``
43.4). Slew at the 28 clock-gate CLK pins at SS on placement parasitics,
read by a probe script on each tree stage's database:

=====================================================  ===========  ===========
Pin (worst four)                                        E19 ps       E24 ps
=====================================================  ===========  ===========
g_filter[2].u_bank.u_write_gate.u_icg/CLK               71.0         48.5
u_update_seq.g_entry[3].u_hash_gate.u_icg/CLK           70.5         under 23.7
g_filter[0].u_bank.u_write_gate.u_icg/CLK               70.4         34.1
g_filter[1].u_bank.u_write_gate.u_icg/CLK               66.8         31.5
g_filter[3].u_bank.u_write_gate.u_icg/CLK               under 37.1   56.4
=====================================================  ===========  ===========

Stage figures (the flow's reports; SS setup, FF hold):

==============  ========  ==========  ========  =======  ============
Stage           WNS ps    TNS ps      Hold ps   Cells    E19 WNS/hold
==============  ========  ==========  ========  =======  ============
cts             -6.7      -162.2      2.2       40,562   -4.9 / -23.5
global route    -3.1      -3.1        -5.2      41,049   -2.9 / -3.4
==============  ========  ==========  ========  =======  ============

The detailed route ended at 0 markers after 11 iterations (23,595, 7,273,
6,747, 703, 156, 40, 20, 17, 15, 14, 14, 0). On the extracted routed top,
before and after the final stage's first ECO round (the stage's reports):

===================  ========  ==========  ========
Final stage          WNS ps    TNS ps      Hold ps
===================  ========  ==========  ========
E24, before ECO      -47.9     -671.7      -12.8
E24, after ECO       -36.7     -192.5      -2.6
E19, before ECO      -50.8     -396.9      -10.3
E19, after ECO       -39.1     -169.0      -2.5
===================  ========  ==========  ========

The final stage was still in its patches when the session's runs were
stopped, so E24 has no sign-off and no clock-tree check across levels: its
figures at the clock gates after routing are not known. E24 is built on
S14b's views and the three bands, which the flow no longer builds (run
S17); the cts change goes on in the flow, and its figures after routing
come with the next whole top.

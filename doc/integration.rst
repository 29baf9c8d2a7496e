..
   --------------------------------------------------------------------------
   integration.rst : notes for chip integration
   --------------------------------------------------------------------------

==================================
Olongapo-FSE integration notes
==================================

1. Deliverables
===============

The engine is handed over as a top level, ``fse_engine``, with its partition,
``fse_subtable``, already placed four times inside it. The views are built by
``make handoff`` into ``build/handoff`` and are listed below.

=====================  ==============================================  ==========================
View                   Content                                         Built from
=====================  ==============================================  ==========================
GDS                    ``fse_engine.gds``, ``fse_subtable.gds``        final databases
LEF                    ``fse_subtable.lef``                            the partition's abstract
Liberty                ``fse_subtable`` at SS, TT and FF               the partition's abstract
Verilog netlist        ``fse_engine.v``, ``fse_subtable.v``            sign-off's final netlists
SPEF                   one file per corner and level                   sign-off's extraction
SDC                    ``fse_engine.sdc``, ``fse_subtable.sdc``        ``constraints/``
=====================  ==============================================  ==========================

The top's own LEF and Liberty are not built yet.

2. Placement
============

The engine is placed as one block in R0 or MX. Its west edge faces the parser
and carries the lookup pins, and its south edge carries the update, APB,
clock, reset and test pins. The east edge borders the next engine and has no
pins. Layers M1 to M7 are the engine's. M8 and M9 carry the engine's supply
mesh and may be shared with the chip's mesh at the same pitch.

A third of M6 is left free for the chip's descriptor buses, in three
horizontal bands of equal height, each a ninth of the partition's height and
centred in one of its thirds. No shape of the engine lies on M6 inside them.

3. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous. Port budgets are counted from the mean
clock arrival at the engine's registers (those inside the partitions aside),
so the chip's clock tree must present the external launch and capture
registers at that arrival. The insertion delay from ``clk`` to that mean is
given in the README's table of results for each corner.

``rst_n`` and ``presetn`` may be asserted at any time and are released
synchronously inside the engine. Each must be held for its minimum length,
which the specification gives.

4. Test
=======

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 and 1
pass through the four partitions before the top's own flip-flops, chains 2 to
6 are the top's core flip-flops and chain 7 is the APB domain. During shift
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. The scan
flip-flops have only an inverted output, so a chain can invert between cells.
The chain lengths and inversions are printed by the scan flush check.

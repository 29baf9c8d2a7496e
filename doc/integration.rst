..
   --------------------------------------------------------------------------
   integration.rst : views and rules for chip integration
   --------------------------------------------------------------------------

==================================
Olongapo-FSE integration notes
==================================

1. Design
=========

The engine is handed over as one hard block, ``fse_engine``, a strip of
855.792 x 159.216 um. Its partition, ``fse_subtable`` (162.000 x
149.040 um), is placed four times inside it as ``u_subtable0`` to
``u_subtable3``, west to east, and its GDS is merged into the engine's. The
chip places the engine and sees no partition, but the partition's views are
handed over too, for flat timing and for checks that look inside the block.

Figures marked with a run name were measured on the run named, mostly run
E27 of the top (built on the partition views of run S20) and run S20 of
the partition. The column "Release" of each such table is filled from the release
run's own hand-off and sign-off reports, and until then the run figures
stand.

2. Views
========

``make handoff`` writes every view of both levels into
``build/handoff/fse_subtable`` and ``build/handoff/fse_engine``, with a
``SHA256SUMS`` file over all of them. It reads the signed-off databases and
the sign-off's own netlists and extraction, which ``make signoff`` leaves
in place, and builds none of them. A missing input stops it with the file's
name, and so does a top that was built on partition views other than the
ones handed over.

The views of each level (LEVEL is ``fse_engine`` or ``fse_subtable``) are
listed below.

===================================  ==================================================  ================================================
File                                 Use                                                 Made from
===================================  ==================================================  ================================================
``LEVEL.gds``                        layout for the chip's stream-out and checks          the final database, with the partition merged
``LEVEL.lef``                        abstract for placement and routing                   the final database, by ``write_abstract_lef``
``LEVEL_SS.lib``, ``_TT``, ``_FF``   timing model at each corner                          the final database and the sign-off extraction
``LEVEL.v``                          netlist for flat timing, equivalence and LVS         the sign-off's netlist, without physical cells
``LEVEL_SS.spef``, ``_TT``, ``_FF``  parasitics at each extraction corner                 the sign-off's extraction, copied unchanged
``LEVEL_func.sdc``, ``_shift.sdc``   constraints of each mode, for the level alone       OpenSTA ``write_sdc``, see below
``fse_engine_SS.clock``, ...         clock insertion delay at each corner (section 5)     the top's Liberty session
===================================  ==================================================  ================================================

Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, because with several corners every view gets the slow
clock-to-output. The constraints are read without ``set_driving_cell`` for
these views, since ``write_timing_model`` would count the clock port's
driver into every arc. The top is timed in its views with the partition's
Liberty at the same corner. The LEF of the top covers every layer it uses,
except M6 inside the reserved bands of section 3.3, and it is not written
when a routed point of the engine lies in them.

The SDC of each mode is written by OpenSTA after it has read the sign-off's
netlist, its extraction at the three corners and the project's constraints
in that mode. The reference register of every port budget is thereby fixed
to the one nearest the mean clock arrival at all three corners, and the file
needs no script of the project. Times are in ps and capacitances in fF, as
in the kit's Liberty. The SDC holds the driving cell and load of section 6,
so the chip replaces them with its own when it times the block in place.
Read back by OpenSTA at SS with the hand-off's own netlist and extraction
(``scripts/handoff_readback.tcl``, views of run E27 with S20), the func SDC
gives the partition setup +1.7 ps and hold +22.2 ps (its sign-off at SS:
+0.8 ps and +21.7 ps) and the engine, with the partition's SS Liberty,
setup +5.2 ps and hold +12.8 ps (its sign-off at SS: the same). The 0.9 ps
of the partition's setup lie between the hand-off SDC and the sign-off's
own reading of the constraints; the cause was not traced.

3. Placement
============

3.1 Outline and layers
----------------------

The engine is placed in R0 or MX. Layers M1 to M7 belong to the engine,
apart from the bands of section 3.3. M8 and M9 carry its supply mesh, straps
1.6 um wide at an 8 um pitch in both layers, which the chip's mesh can share
at the same pitch. M7 runs vertically in this kit, so no chip wire crosses
the engine east to west except in the M6 bands.

3.2 Pins
--------

The signal pins lie on two edges, on M4 along the west edge and on M5 along
the south edge, all within the top's region (x below 162 um). The east edge
borders the next engine and the north edge has no pins. The pins by edge
are listed below with their span in run E27 (its abstract, written by
``make handoff``). The LEF gives every pin's
place.

=======  =====  ========================================================  =====  ==============
Edge     Layer  Ports                                                     Pins   Span, um
=======  =====  ========================================================  =====  ==============
west     M4     ``lkp_valid``, ``lkp_key``, ``lkp_tag``                   121    y 55.1 to 73.1
west     M4     ``res_valid``, ``res_tag``, ``res_hit``,                  42     y 13.2 to 55.5
                ``res_screened``, ``res_state``, ``res_flow``
south    M5     ``upd_valid``, ``upd_op``, ``upd_key``, ``upd_state``     130    x 139.5 to 161.0
                ``upd_flow``
south    M5     ``upd_ready``, ``sts_valid``, ``sts_code``                5      x 38.2 to 140.0
south    M5     ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``   83     x 1.6 to 32.7
                ``pwrite``, ``pwdata``, ``prdata``, ``pready``,
                ``pslverr``
south    M5     ``clk``, ``rst_n``                                        2      x 21.0 and 28.8
south    M5     ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``     18     x 5.5 to 160.9
=======  =====  ========================================================  =====  ==============

The supply pins of the LEF are the ends of the supply straps at the die's
edges, on M1 to M9. The engine is fed from above through the bumps of
section 4.

3.3 Reserved M6 bands
---------------------

A third of M6 is left to the chip's descriptor buses, in seven horizontal
bands at the same heights in every partition: one of a ninth of the
partition's height, centred at a sixth of it, over the partition's logic
and pins, and six of a 27th, one centred in each sixth of its SRAM row. The
bands run the whole length of the engine, over every partition, channel and
the top's region, and no shape of the engine lies on M6 inside them. They
are listed below in the engine's coordinates and in those of each partition
(placed at y = 10.176 um), as the flow at this commit builds them (runs S20, S24 and E27). A track counts where an M6 wire 32
nm wide on the kit's grid (pitch 64 nm, offset 16 nm from the engine's
origin) keeps 32 nm from the band's edge: 765 tracks in all, counted from
the band edges below.

====  ==================  =======================  ======  ======  ==========
Band  Engine, y in um     Partition, y in um       Height  Tracks  Release
====  ==================  =======================  ======  ======  ==========
1     26.736 to 43.296    16.560 to 33.120         16.56   257     open
2     78.376 to 83.896    68.200 to 73.720         5.52    84      open
3     92.376 to 97.896    82.200 to 87.720         5.52    85      open
4     106.376 to 111.896  96.200 to 101.720        5.52    85      open
5     120.376 to 125.896  110.200 to 115.720       5.52    85      open
6     134.376 to 139.896  124.200 to 129.720       5.52    84      open
7     148.376 to 153.896  138.200 to 143.720       5.52    85      open
====  ==================  =======================  ======  ======  ==========

The chip's M6 tracks must fall on the engine's. In R0 the engine's origin
is therefore placed on a multiple of 64 nm in y, and in MX 48 nm above one,
because the engine's height is not a whole number of tracks. In MX the
bands lie at the mirrored heights, which the LEF gives. Run E27 has no
routed point of its own on M6 inside the seven bands (run E10 had 22 in its
three, in the top's region). The release run must have none, and ``make
handoff`` writes no LEF otherwise.

4. Power
========

The supplies are fed at bumps of 16 um on a 50 um grid for each rail. VDD
bumps stand at x = 12.5 + 50i um and y = 12.5 + 50j um, and VSS bumps half
a pitch further in both directions, at x = 37.5 + 50i um and y = 37.5 + 50j
um, in the engine's coordinates. Run E10 has 51 bumps of each rail. Each
bump feeds the M9 straps of its net under its pad, and the chip's bumps
must land on the same points.

The static drop at the workload's power (run E27, TT, 342.0 mW in all, of
which 66.52 mW in each partition) is listed below. The top's figure is the
worst node of its own cells in the sign-off's analysis fed at the bumps
(``make ir-cells``). The sign-off itself reads 5.35% (VDD) and 4.90% (VSS)
at one point of a partition's supply pins, where its analysis draws the
partition's whole current, which is a limit of that analysis and not of the
grid.

========  =================  =================  =========  ==========
Net       Partition (S20)    Top (E27)          Sum        Release
========  =================  =================  =========  ==========
VDD       0.286%             1.010%             1.296%     open
VSS       0.199%             1.378%             1.577%     open
========  =================  =================  =========  ==========

5. Clocks
=========

``clk`` and ``pclk`` are asynchronous. Port budgets count from the mean
clock arrival at the top's own registers (those inside the partitions
aside), so the chip's tree must present its launch and capture registers of
these ports at that arrival. The insertion delay from the ``clk`` pin at
the top's 6,425 registers is given below for run E27, with the sign-off's
extraction and the ``BUFx4_ASAP7_75t_R`` that the constraints put on the
pin (``make clock-tree``). The hand-off's ``.clock`` files give it from an
ideal edge at the pin.

======  ==========  ========  ========  ======  ==========
Corner  Mean, ps    Earliest  Latest    Spread  Release
======  ==========  ========  ========  ======  ==========
SS      787.3       748.2     853.1     104.9   open
TT      583.0       556.3     634.6     78.3    open
FF      463.1       443.6     506.0     62.4    open
======  ==========  ========  ========  ======  ==========

Every register on a port path is clocked within 42 ps (5% of the period) of
the mean at every corner (the sign-off's ``clocks`` check of run E27, 14.4 ps
at worst). ``pclk`` reaches its 47 registers 58.9 ps after the pin at SS in
run E27 (driving cell included, ``make clock-tree``), within 1.5 ps of one
another.

6. Port timing
==============

The budgets below hold in both modes unless a mode is named. An input delay
is the time after the clock edge at the reference register by which the
chip brings the signal to the pin, and an output delay is the time that the
chip keeps after the pin before the next capturing edge. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Setup
uncertainty is 25 ps, hold uncertainty 8 ps, and the derates are 5% early
and late (10% on the SRAMs).

=========================================================================  ====  =====  ========  =======  ===================
Ports                                                                      Dir   Clock  Max, ps   Min, ps  Note
=========================================================================  ====  =====  ========  =======  ===================
``lkp_valid``, ``lkp_key``, ``lkp_tag``                                    in    clk    336       0
``res_*``                                                                  out   clk    378       0
``upd_valid``, ``upd_op``, ``upd_key``, ``upd_state``, ``upd_flow``        in    clk    420       0
``upd_ready``, ``sts_valid``, ``sts_code``                                 out   clk    420       0
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``                   in    pclk   5,000     0
``prdata``, ``pready``, ``pslverr``                                        out   pclk   5,000     0
``scan_in[6:0]``                                                           in    clk    420       0        5,000 in shift
``scan_out[6:0]``                                                          out   clk    420       0        5,000 in shift
``scan_in[7]``                                                             in    pclk   420       0        5,000 in shift
``scan_out[7]``                                                            out   pclk   420       0        5,000 in shift
``rst_n``, ``presetn``                                                     in    none   840       no hold  to the synchronizers
``scan_en``, ``test_mode``                                                 in    none   static    static   set by the mode
=========================================================================  ====  =====  ========  =======  ===================

The modes differ as listed below.

======  ==========  ==========  ===========  =============  ===================
Mode    ``clk``     ``pclk``    ``scan_en``  ``test_mode``  Resets
======  ==========  ==========  ===========  =============  ===================
func    840 ps      10 ns       0            0              through synchronizers
shift   10 ns       10 ns       1            1              held at 1
======  ==========  ==========  ===========  =============  ===================

In shift both clocks are timed as one 10 ns clock with coincident rising
edges. The worst output slack of run E27 from its sign-off is listed below,
in ps, over the 89 outputs (``timing/MODE/CORNER/sta.tsv`` of the sign-off).
Inputs end at registers and are counted in the level's setup and hold
figures.

======  ======  ===========  ===========  ==========
Mode    Corner  Setup        Hold         Release
======  ======  ===========  ===========  ==========
func    SS      81.5         104.5        open
func    TT      162.6        70.5         open
func    FF      207.7        50.8         open
shift   SS      4,695.9      104.5        open
shift   TT      4,770.6      70.5         open
shift   FF      4,813.0      50.8         open
======  ======  ===========  ===========  ==========

Run E10 missed setup in shift from ``presetn`` to ``prdata`` with
``test_mode`` at 1 (-307.3 ps at SS); every output of run E27 meets in
both modes.

7. Resets
=========

Each domain has one reset, asserted low at any time and released through a
two-flop synchronizer inside the engine. The wire from each reset pin to its
synchronizer is bounded to 840 ps. The chip's reset sequence is listed
below.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Both clocks run. ``scan_en`` and ``test_mode`` are 0.
2     ``rst_n`` is held low for at least 4 ``clk`` cycles and ``presetn`` for
      at least 4 ``pclk`` cycles. ``upd_ready``, ``res_valid``,
      ``sts_valid`` and ``pready`` are 0 from the moment their reset falls.
3     ``rst_n`` rises in cycle r. Lookups from cycle r + 2 are accepted, and
      screened while the tables are cleared.
4     ``upd_ready`` rises in cycle r + 266. STATUS.READY follows two to three
      ``pclk`` cycles later.
5     The APB port is ordinary from the third ``pclk`` cycle after
      ``presetn`` rises.
====  ==========================================================================

8. Test
=======

The engine has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 and 1 pass through the four partitions, west to east, before the
top's own flip-flops, chains 2 to 6 hold the top's other core flip-flops and
chain 7 is the APB domain. Every flip-flop is scanned except the four of the
two reset synchronizers and, on run E27, the five reset station registers
(``part_rst_n[0..3]_reg`` and ``part_rst_n_stage1_reg``), which are
cleared asynchronously and have no scan twin in the kit (open). The RTL now
clears the stations synchronously, and its synthesis maps them to flops with
a scan twin, but the top has not been rebuilt on it. The chain lengths are listed below, from the scan flush of run E27 with
S20 (``make checks``), with 749 cells in each partition chain.

=====  =====  =========  =========  =====  ==========
Chain  Clock  Partition  Top        Cells  Release
=====  =====  =========  =========  =====  ==========
0      clk    4 x 749    917        3,913  open
1      clk    4 x 749    916        3,912  open
2      clk    none       917        917    open
3      clk    none       917        917    open
4      clk    none       917        917    open
5      clk    none       917        917    open
6      clk    none       917        917    open
7      pclk   none       45         45     open
=====  =====  =========  =========  =====  ==========

A test is run as listed below.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     ``rst_n`` and ``presetn`` are 1 and stay 1 throughout.
2     ``test_mode`` and ``scan_en`` go to 1. The clock gates open and the reset
      pins drive the domains directly, past the synchronizers.
3     Both clocks run at 10 ns with coincident rising edges. A pattern is
      shifted in for as many cycles as the longest chain has cells.
4     The response of each chain appears at ``scan_out[k]`` after as many
      cycles as it has cells.
====  ==========================================================================

The scan flip-flops have only an inverted output, so a chain can invert
between cells. The scan flush check gives each chain's length, inversion and
first known output (each partition chain is inverted from end to end in run
S08). Only the shift mode is constrained, so capture with ``scan_en`` at 0
and the reset bypass of ``test_mode`` are timed in no mode.

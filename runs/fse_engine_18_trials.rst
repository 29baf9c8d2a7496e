..
   --------------------------------------------------------------------------
   fse_engine_18_trials.rst : trials of the top's repair and clock tree
   --------------------------------------------------------------------------

==================================================================
fse_engine run 18: trials at global route and at the clock tree
==================================================================

1. Causes
=========

Run E17's sign-off misses setup on 9 endpoints. The worst,
``bus_key[20]_reg`` (-20.9 ps), was -16.2 ps already in E16s: a BUFx10
(``place3018``) drives 57 loads, and its far pins see 257 ps of slew and
85 ps of wire, under the 320 ps limit that the global-route stage's
``repair_design`` (10% slew margin) keeps. That stage repairs setup at the
worst endpoint alone (``-repair_tns 0``): on E16 it found 481 endpoints
that missed and left its WNS at -10.8 ps, and the router took it to
-41.0 ps.

The clock-tree check reads 78.6 ps of slew at TT at the top's first clock
pin (``clk_pad_955846/A``), at the end of a 141 um wire from the ``clk``
port, and up to 76.7 ps at clock gates on a leaf net spread over 40 to
60 um. The tree builder repairs only wires beyond the Liberty's limits
(173 um).

2. Trials
=========

Both ran on E17's stages (S13's views), 8 threads on CPUs 7 to 14.

=====  ========  ============================================================
Trial  Commit    Outcome
=====  ========  ============================================================
E18a   c5fc0f3   Global route: ``repair_design`` at a 40% slew margin (231
                 buffers in 123 nets), then setup repair of every violating
                 endpoint with 20 ps to spare. Setup went from -105.3 ps
                 (886 endpoints) to +1.4 ps, with 52 buffers and 1,288
                 cells resized. The hold repair after it had not ended its
                 first iteration after 50 minutes (E16's took seconds), so
                 the trial was stopped and the change taken back (665960f)
E18c   d9e307f   Clock tree: wires beyond 60 um get BUFx8 repeaters after
                 the builder, as in the partition. Four repeaters went in.
                 The tree stage ended at setup -4.9 ps and hold -23.5 ps at
                 FF (E17's tree: -1.5 and -24.6 ps)
=====  ========  ============================================================

The clock-tree check on the trees with placement parasitics
(``make flat-estimate`` and ``make clock-tree FLAT_SOURCE=estimated``,
S13's tree for the partition) gives at TT:

======================================  ===========  ===========
Item                                    E17's tree   E18c's tree
======================================  ===========  ===========
Worst top pin (ps)                      194.1        78.1
Worst top pin                           clk port's   trunk span
                                        first pad    (``clk_trunk_8/A``)
Top pins over 60 ps                     24           19
======================================  ===========  ===========

The placement estimate takes clock wires at the platform's 51 ohm/um, so
the trunk's 90 um spans read 64 to 78 ps here, against under 60 ps in
E17's extraction. The port's wire (194.1 ps in this estimate, 78.6 ps in
E17's extraction) no longer appears among the worst pins. Whether the clock
gates' pins meet can be read only on a routed top.

E18c's tree was then taken through global routing (``make
engine-global-route``, 8 threads on CPUs 0 to 6): no congested edge, setup
-18.9 ps at SS with a TNS of -1,256.6 ps, hold 0.0 ps at FF, 44,170 cells.
Its hold repair placed 46 buffers and took 35 minutes, where E16's placed
one, gave up at -16.4 ps and took seconds (E16 at global route: setup
-10.8 ps, TNS -71.4 ps). The tree is not the better start for routing on
these figures.

A third trial, E18f (commit 7c57e86), ran the final stage again on E16's
routed top (E17's inputs, S13's views), by the make rule's own command,
since the tree stage of that commit already carries E18c. Its patch keeps
the wires of nets of more than 8 pins around the patch's cells, always
routes again the net of a pin without access point, and gives the routed
patch a second ECO session's swaps:

=====================  ==========  ==========
Item (flow's report)   E17 final   E18f final
=====================  ==========  ==========
Nets routed again      1,324       1,162
Patch route (try 2)    39 min      37 min
Router markers         0           0
Second ECO swaps       n/a         45
Setup WNS at SS (ps)   -22.2       -28.5
Setup TNS at SS (ps)   -110.3      -41.1
Endpoints missing      9           2
Hold WNS at FF (ps)    +4.7        +5.3
=====================  ==========  ==========

The update inputs' paths now meet. Both endpoints left, ``bus_key[20]_reg``
(-28.5 ps) and ``bus_key[2]_reg`` (-12.6 ps), end behind ``place3018``, the
BUFx10 with 57 loads (262 ps of slew and 87 ps of wire at the far pin), on
paths whose cells are SLVT already. E18f was not streamed or signed off.

The last trial, E18g (commit 6ae5b95), is E18f with one more step in the
patch: a net of 24 loads or more on a path that misses setup keeps the
loads that such paths reach, and the rest go behind a BUFx12f beside its
driver. Two nets were split (``place4652``, 30 loads, and ``place3018``,
57 loads). In the flow's final report setup is -20.0 ps at SS on 5
endpoints (TNS -67.9 ps) and hold +5.2 ps at FF, with 0 router markers.
Every miss ends at a ``bus_key`` register, and the worst now reaches
``bus_key[20]_reg`` through the split buffer of ``place3018`` (55 loads,
58.9 fF): the paths that missed had been found one per endpoint, and the
one that misses after routing passes another load of that net. E18g was
not streamed or signed off, and its step was taken back (0e07a1f), so the
final stage is E18f's.

3. Not done
===========

E18c has not gone through detailed routing, and the top has not been
built on the partition's S14b views. The setup of the global-route stage
needs a repair that reaches every endpoint within the run's time; E18a's
hold repair did not end. The request's launch logic (``bus_key``, behind
``place3018``) needs its fanout split by the global-route stage's repair
rather than in the patch, which sees only one path per endpoint.

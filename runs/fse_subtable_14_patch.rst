..
   --------------------------------------------------------------------------
   fse_subtable_14_patch.rst : clock slew of the partition's repeaters
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 14: clock repeaters resized in the patch stage
=====================================================================

1. Cause
========

The clock-tree check across levels holds every pin of the tree to 60 ps
of slew at TT. On run E17 with S13 three pins in each partition were over
it, at the loads of two repeaters that ``repair_clock_nets`` had put on long
clock wires in the tree stage::

     u_subtable0/wire4039/A                  71.8   (behind wire4040, BUFx4f)
     u_subtable0/wire4041/A                  68.7   (behind max_length4042, BUFx6f)
     u_subtable0/clkbuf_leaf_11_clk_regs/A   66.6   (behind wire4040)

The partition's own sign-off passes ``clocks``, which judges the registers'
clock pins.

2. Tries
========

=====  ========  ============================================================
Run    Commit    Outcome
=====  ========  ============================================================
S14    (none)    Every repeater of the tree stage took BUFx8. The route
                 stage then stopped in its clock balance on global routes:
                 ``estimate_parasitics`` after a gate's delay buffer failed
                 with GRT-0232 (congestion) and EST-0104, where S13 had
                 passed. The change was taken out before it was committed
S14b   c63e638   The patch stage, on the ECO's extraction of the routed
                 block, gives each buffer that drives a clock net with a
                 load over 66 ps of slew at SS the tree's BUFx12 (60 ps at
                 TT is about 72 ps at SS on these nets). Only the patch,
                 final and abstract stages ran again, from S13's build
=====  ========  ============================================================

The patch of S14b resized two buffers::

    patch: wire4040 (BUFx4f_ASAP7_75t_SL) drives net3886 at 86.2 ps at SS, takes BUFx12_ASAP7_75t_L
    patch: max_length4042 (BUFx6f_ASAP7_75t_SL) drives net3888 at 84.0 ps at SS, takes BUFx12_ASAP7_75t_L
    patch: 3 cells new or resized
    patch: 0 markers after routing

3. Results
==========

``signoff run signoff/fse_subtable.toml --out build/signoff/fse_subtable_s14b
-j 7`` (signoff 1.6d, CPUs 0 to 6): SIGNOFF PASS, 29 checks pass, record
included. The clock-tree check was run on E17's top with the S14b partition
(``make clock-tree`` with the S14b sign-off in place of S13's).

============================================  ==========  ==========
Item                                          S13         S14b
============================================  ==========  ==========
Sign-off setup at SS (ps)                     +2.4        +2.2
Sign-off hold (ps)                            +4.6        +4.7
Power (mW)                                    66.77       66.77
Worst clock slew in a partition, TT (ps)      71.8        59.1
Partition pins over 60 ps at TT               3           0
Mean clock latency at SS (ps)                 269.9       269.7
Mean clock latency at TT (ps)                 201.1       201.2
Mean clock latency at FF (ps)                 162.0       162.2
============================================  ==========  ==========

The LEF is unchanged; the Liberty views and the latency moved by 0.2 ps,
so the top must be built again on S14b's views for its levels check. Run
E17 was built on S13's, and its sign-off stands for those views only.

4. Not done
===========

The top has not been built on S14b. The worst pin of the partition is
0.9 ps under the limit at TT (``wire4041/A``, now behind a BUFx12).

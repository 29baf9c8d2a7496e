..
   --------------------------------------------------------------------------
   fse_engine_29_s24.rst : the top on S24's views, unfinished
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 29: the top on S24's views, with the reset stations
=====================================================================

1. Purpose
==========

E29 is the first top built on the RTL whose reset stations are cleared
synchronously (commit 9893040), and on the views of the partition of
record, S24. It is to replace E27, which was built on S20's views, and
to close the top's floorplan check, which failed on E27 on the five
station flops without scan.

2. Run
======

``make engine-final`` in the clean clone of S24 (commit e8138b1), 14
threads on CPUs 1 to 14. The top's synthesis had run at 00:34 UTC beside the
partition (its key does not read the partition's views), and the stages
from the floorplan on started at 04:36 UTC, after S24's abstract and
sign-off. The stages are compared with E27 below (SS, 5% OCV; the flow's
own reports).

==================  ====================  ====================
Stage               E27                   E29
==================  ====================  ====================
place               n/a                   0.5 / 0.0 / -0.1
cts                 -8.9 / -50.4 / -0.3   -9.9 / -92.8 / 0.0
global route        -56.9 / -7,067.9      -61.6 / -14,310.1
                    / -9.4                / -4.8
after repair        7.8 / 0.0 / -8.1      -24.7 / -1,212.8
                                          / -24.5
cells after cts     40,388                40,954
cells after repair  40,900                41,427
SLVT after cts      2.4%                  2.7%
SLVT after repair   4.4%                  6.0%
==================  ====================  ====================

The figures are setup WNS / TNS / hold WNS in ps. The place stage swapped
6,468 flops for scan flops, five more than E27: the five reset station
registers are now DFFHQNx1 in synthesis and take a scan twin like every
other flop of the top. In the tree stage's repair the worst endpoint
before repair was ``part_rst_n[3]_reg/D`` at -83.3 ps, the station of the far
partition, whose synchronous clear comes from the core reset synchronizer
(``u_core_reset.stage2_reg``, clocked at 847.9 ps at SS against 799.3 to
808.6 ps at the stations). The repair met that path and left the worst
setup on ``u_apb_regs.hits[31]_reg`` (-9.9 ps).

The repair on global routes (the stage ended at 05:30 UTC, no congested
edge) left E29 well short of E27. Setup is worst inside the filter bank of
the east filter pair, ``g_filter[3].u_bank.forward_reg`` to its
``write_word`` registers (-24.7 ps and -23.8 ps), and hold at FF on the
update port's input ``upd_valid`` into the update sequencer and hash
registers (-24.5 ps on ``u_update_seq.new_op[0]_reg``). Neither path was
near its limit on E27, and their cause was not looked into: the stage ran
out of the session's time. By the project's rule the detailed route should
not have started on these figures. The flow started it, and it was stopped
at 05:37 UTC, so E29 has no routed database and no sign-off.

3. Checks
=========

``make check-floorplan-engine ENGINE_CHECK_DB=build/fse_engine/placed.odb``
passes every rule on E29's placed database: 6,468 scan flops with the four
reset synchronizer flops left out, 8 chains (918, 917, 917, 918, 917,
918, 918 and 45 flops), the seven bands clear, channels of 10.37 um. On E27
the scan rule failed on the five station flops.

4. Next
=======

Before the detailed route, the two classes above must be understood on
E29's global-route database: the filter bank's ``forward`` fanout at the
east pair, and the update inputs' hold against the clock latency of their
capture registers, compared with E27's tree (E29's tree stage put the top's
port registers at 793.6 ps and the partitions' at 789.5 ps at SS).

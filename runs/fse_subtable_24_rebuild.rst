..
   --------------------------------------------------------------------------
   fse_subtable_24_rebuild.rst : partition rebuilt on a new machine
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 24: main's partition flow rebuilt on a new machine
=====================================================================

1. Run
======

``make subtable-final subtable-abstract`` in a clean clone of commit
753d3c9 with an empty build folder, 7 threads on CPUs 0 to 6, 00:34 to
04:29 UTC, on a machine other than that of S23 (15 cores, Intel Xeon at
2.00 GHz). The flow is S23's, since no flow, constraint or RTL file of the
partition changed between commit cf7f026 (S23) and 753d3c9. The clone was
moved on to commit e8138b1, which changes ``signoff.mk`` alone, before the
sign-off.

2. Result
=========

The stages compare with S23 below (setup WNS / TNS / hold WNS in ps, SS, 5%
OCV, the flow's own reports). The route stage's figures are those of its
repair on global routes.

=============  ====================  ====================
Stage          S23                   S24
=============  ====================  ====================
route          -3.6 / -6.3 / -0.5    -3.6 / -6.3 / -0.5
eco            3.1 / 0.0 / -2.3      3.2 / 0.0 / -1.3
patch          3.1 / 0.0 / 17.6      3.2 / 0.0 / 18.1
final          3.1 / 0.0 / 17.6      3.2 / 0.0 / 18.0
DR iterations  26                    22
first DR pass  8,557 violations      8,697 violations
cells          11,865                11,864
=============  ====================  ====================

The global part of the route stage repeats S23's figures, and the
detailed route differs from its first iteration. A second route stage from
S24's tree database, run beside it at 7 threads on CPUs 8 to 14, wrote a
global-route database with the same SHA-256 as S24's and gave the same
8,697 violations in its first detailed iteration, where it was stopped.
The flow therefore repeats on one machine at one thread count, and the
detailed router's result differs between the two machines. S23's global
route database was not kept, so whether its guides already differed was
not checked.

The patch stage found no net over the slew limit (S23 buffered the scan
enable's four far loads), took ``max_length3902`` from BUFx3 SL to BUFx10 R
(80.0 ps to 51.3 ps at SS, arrival +1.4 ps), and trimmed the bus leaves
from 264.4 to 286.8 ps to 264.4 to 282.3 ps against a mean of 280.8 ps.
The lane-0 leaf below ``max_length3902`` is still the early one.

The stages took far longer than on S23's machine: the route stage 2 h 41
min (41 min to the global-route database, then the detailed route from
01:29 to 03:28 UTC at 1 to 25 min an iteration), the patch stage about
50 min, most of it in its reroute (8 iterations of up to 13 min). S23's
whole flow took 1 h 29 min.

3. Sign-off
===========

``signoff run signoff/fse_subtable.toml -j 14 --record`` (signoff 1.6d,
6.5 min): **SIGNOFF PASS**, 28 checks pass.

==========================  ==========  ==========
Figure                      S23         S24
==========================  ==========  ==========
setup at SS, ps             +3.1        +3.2
hold at FF, ps              +17.6       +18.0
port-register skew, ps      18.2        18.0
clock slew at TT, ps        52.1        49.5
static drop, VDD / VSS      0.28%       0.28% / 0.19%
power at TT, mW             66.60       66.60
cell area, um2              1,689.1     1,688.9
==========================  ==========  ==========

The worst setup path is the result feed-through ``rsp_in_lanes[75]`` to
``rsp_out_lanes[106]``, and the worst internal path +4.4 ps
(``pending_bucket[1]_reg`` to ``hit_reg`` in way 0 of pair 0). Hold is worst
at FF on the request inputs into their capture registers.

The project's own checks of the partition on the final database and
netlist (``make check-floorplan-subtable check-vt-subtable
check-reset-subtable check-scan-subtable OUTLINE_FROZEN=1``) pass:
utilization 55.5%, SLVT 3.9%, seven bands clear, two chains of 749 scan
flops flushed, every control output known after reset.

4. Decision
===========

S24 takes S23's place as the partition of record, and its figures replace
S23's in ``runs/signoff.csv``, because it is the partition that main's flow
builds on this machine and the top is being built on its views (run E29).

Not done: bus skew across levels, which needs the top on S24's views; the
port rebudget.

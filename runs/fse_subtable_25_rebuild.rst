..
   --------------------------------------------------------------------------
   fse_subtable_25_rebuild.rst : partition rebuilt, repeats S23
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 25: main's partition flow on a new machine
=====================================================================

1. Run
======

``make subtable-abstract`` in a clean clone of commit 44f5f8d with an empty
build folder, 7 threads on CPUs 0 to 6, 17:53 to 19:36 UTC, on a new machine
(15 cores, AMD EPYC). No flow, constraint or RTL file of the partition
changed since S23 (commit cf7f026). The clone was moved on to commit
b22700c, which changes the top's RTL and documents alone, before the
sign-off.

2. Result
=========

The stages compare with S23 and S24 below (setup WNS / TNS / hold WNS in
ps, SS, 5% OCV, the flow's own reports).

=============  ====================  ====================  ====================
Stage          S23                   S24                   S25
=============  ====================  ====================  ====================
route          -3.6 / -6.3 / -0.5    -3.6 / -6.3 / -0.5    -3.6 / -6.3 / -0.5
eco            3.1 / 0.0 / -2.3      3.2 / 0.0 / -1.3      3.1 / 0.0 / -2.3
patch          3.1 / 0.0 / 17.6      3.2 / 0.0 / 18.1      3.1 / 0.0 / 17.6
final          3.1 / 0.0 / 17.6      3.2 / 0.0 / 18.0      3.1 / 0.0 / 17.6
DR iterations  26                    22                    26
first DR pass  8,557 violations      8,697 violations      8,557 violations
cells          11,865                11,864                11,865
=============  ====================  ====================  ====================

S25 gives S23's figures at every stage, where S24, on another machine, had
differed from the first detailed-route iteration on. The detailed router's
result therefore follows the machine, and this machine gives S23's layout
as far as the figures show (no database of S23 was kept to compare). The
whole flow took 1 h 43 min, the detailed route about 55 min of it.

3. Sign-off
===========

``signoff run signoff/fse_subtable.toml -j 2 --record`` (signoff 1.6d,
23.5 min on CPUs 0 and 1 beside the top's stages): **SIGNOFF PASS**, 28
checks pass.

==========================  ==========  ==========  ==========
Figure                      S23         S24         S25
==========================  ==========  ==========  ==========
setup at SS, ps             +3.1        +3.2        +3.1
hold at FF, ps              +17.6       +18.0       +17.6
port-register skew, ps      18.2        18.0        18.2
clock slew at TT, ps        52.1        49.5        52.1
static drop, VDD            0.28%       0.28%       0.28%
power at TT, mW             66.60       66.60       66.60
cell area, um2              1,689.1     1,688.9     1,689.1
==========================  ==========  ==========  ==========

4. Decision
===========

S25 is the partition of record, and its figures replace S24's in
``runs/signoff.csv``, because the top of this machine is built on its views.
It has S23's figures, so the documents that quote S23 for the partition
hold for S25.

Not done: bus skew across levels and the port rebudget.

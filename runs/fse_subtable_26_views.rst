..
   --------------------------------------------------------------------------
   fse_subtable_26_views.rst : partition rebuilt, views on the input edge
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 26: rebuilt, with timing views on the input edge
=====================================================================

1. Run
======

``make subtable-abstract`` from an empty build folder on a new machine
(15 cores), 7 threads, 01:13 to 03:14 UTC, at commit 03b5c90. No flow,
constraint or RTL file of the partition had changed since S23. The abstract
stage was then run again at commit 830d273 (03:15 to 03:16 UTC), which
writes the timing views on the input edge (section 3).

2. Result
=========

The stages compare with S24 and S25 below (setup WNS / TNS / hold WNS in
ps, SS, 5% OCV, the flow's own reports).

=============  ====================  ====================  ====================
Stage          S24                   S25                   S26
=============  ====================  ====================  ====================
route          -3.6 / -6.3 / -0.5    -3.6 / -6.3 / -0.5    -3.6 / -6.3 / -0.5
eco            3.2 / 0.0 / -1.3      3.1 / 0.0 / -2.3      3.2 / 0.0 / -1.3
patch          3.2 / 0.0 / 18.1      3.1 / 0.0 / 17.6      3.2 / 0.0 / 18.1
final          3.2 / 0.0 / 18.0      3.1 / 0.0 / 17.6      3.2 / 0.0 / 18.0
first DR pass  8,697 violations      8,557 violations      8,697 violations
cells          11,864                11,865                11,864
=============  ====================  ====================  ====================

S26 repeats S24's figures at every stage, as S25 repeated S23's, so the
detailed router's result follows the machine. The flow took 2 h 1 min.

3. Timing views on the input edge
=================================

``write_timing_model`` gives each arc for the one input transition of its
session. The views were written at an ideal edge, so the top read each
partition's input buffer at its fastest: on E30d a BUFx2 in the top drove
u_subtable0's pin with a 77 ps edge, and flat timing found that buffer
24.9 ps slower than the view had it. The abstract stage now writes each
corner's view at 0, 40 and 120 ps in three sessions, and
``flow/fse_subtable/view_slew.py`` merges them. Every table that differs
between the three gets the input transition as its first index:
``input_net_transition`` for delay and transition tables,
``constrained_pin_transition`` for setup and hold. 1,584 tables of each
corner's view changed, and the clock pin keeps its ideal edge. On the
partition's global-route database the feed-through of ``req_in_key[78]``
took 9.3 ps more at a 30 ps edge than at an ideal one.

The views still carry no OCV. ``write_timing_model`` ignores
``set_timing_derate`` (a session with the clock's late derate at 0.95 gave
the same view to the last digit), so a check at a partition pin is read
from nominal delays. The top's constraints take the missing share as
uncertainty at the partition clock pins (``fse_engine_31_views.rst``).

4. Sign-off
===========

``signoff run signoff/fse_subtable.toml -j 2 --record`` at commit 830d273
(signoff 1.6d, 55 min on CPU 0 beside the top's stages): **SIGNOFF PASS**,
28 checks pass.

==========================  ==========  ==========  ==========
Figure                      S24         S25         S26
==========================  ==========  ==========  ==========
setup at SS, ps             +3.2        +3.1        +3.2
hold at FF, ps              +18.0       +17.6       +18.0
port-register skew, ps      18.0        18.2        18.0
clock slew at TT, ps        49.5        52.1        49.5
static drop, VDD            0.28%       0.28%       0.28%
power at TT, mW             66.60       66.60       66.60
cell area, um2              1,688.9     1,689.1     1,688.9
==========================  ==========  ==========  ==========

S26 is the partition of record, and its figures replace S25's in
``runs/signoff.csv``. The top of record, E30e, was built on S25's views and
is not rebuilt on this machine.

Not done: bus skew across levels and the port rebudget.

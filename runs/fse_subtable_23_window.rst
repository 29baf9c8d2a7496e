..
   --------------------------------------------------------------------------
   fse_subtable_23_window.rst : partition with the bus window, from empty
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 23: the bus-register window from an empty folder
=====================================================================

1. Run
======

``make signoff`` in a clean clone of commit cf7f026 with an empty build
folder, the partition at 7 threads on CPUs 0 to 6, 22:05 to 23:34 UTC. The
flow is S20's with two changes, both from the trials of record
``fse_subtable_21_window.rst``:

- the route stage's clock balance gives the 168 bus registers (request
  capture and the own result lane's launch) leaves of their own, whose
  cells are chosen by measured arrival (commit ea7dc2a, trial S21a);
- the patch stage buffers only the loads over the slew limit where a net
  has some under it, repairs clock slew with the cell that meets 66 ps at
  SS with the least change of arrival, and then trims the bus leaves by
  cell choice on the routed extraction (commit 6b7d0fb, trial S21d).

2. Result
=========

The tree stage's database is identical to that of S21b (same SHA-256).
The detailed route differs from S21b's from its first iteration (8,557
violations against 8,678) and reached 0 markers after 26 iterations. The
stages compare with S21d, which ran the same patch stage on S21b's routed
database (setup WNS / TNS / hold WNS in ps, SS, 5% OCV, the flow's own
reports):

=============  ====================  ====================
Stage          S21d                  S23
=============  ====================  ====================
route          -3.6 / -6.3 / -0.5    -3.6 / -6.3 / -0.5
eco            3.1 / 0.0 / -1.9      3.1 / 0.0 / -2.3
patch          n/a                   3.1 / 0.0 / 17.6
final          3.1 / 0.0 / 17.9      3.1 / 0.0 / 17.6
slew pins      0                     0
bus registers  24.1 ps                21.7 ps
=============  ====================  ====================

The patch stage gave the scan enable's 4 far loads on ``net716`` a buffer of
their own, took ``max_length3902`` from BUFx3 SL to BUFx10 R (80.1 ps to
51.2 ps at SS, arrival at its loads +1.4 ps) and trimmed the bus leaves
(264.4 to 284.8 ps against a mean of 280.9 ps before, 264.4 to 282.1 ps
after). The bus registers lie 269.3 to 291.0 ps at SS on the final
extraction (S20: 253.8 to 292.4 ps). The result lane's leaf is still the
early one, below ``max_length3902``.

3. Sign-off
===========

``signoff run signoff/fse_subtable.toml --record`` on S23's build (own
output folder, 1 thread): **SIGNOFF PASS**, 28 checks pass.

==========================  ==========  ==========
Figure                      S20         S23
==========================  ==========  ==========
setup at SS, ps             +0.8        +3.1
hold at FF, ps              +7.0        +17.6
port-register skew, ps      26.4        18.2
clock slew, ps              48.8        52.1
static drop, VDD            0.29%       0.28%
power at TT, mW             66.52       66.60
cell area, um2              1,687.5     1,689.1
==========================  ==========  ==========

S23 is adopted as the partition of record: it is the first partition
built whole by main's flow from an empty folder that is signed off, and
its figures are in ``runs/signoff.csv``.

4. Not done
===========

The bus registers were measured on the flow's extraction. Bus skew across
levels needs the top built on S23's views (run E29) and the top's own
window, which is not on main. The port rebudget was not part of this run.

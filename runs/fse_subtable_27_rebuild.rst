..
   --------------------------------------------------------------------------
   fse_subtable_27_rebuild.rst : partition rebuilt for the top of run E32
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 27: S26's flow rebuilt on a new machine
=====================================================================

1. Run
======

``make subtable-final`` and ``make subtable-abstract`` from an empty build
folder on a new machine (15 cores, Intel Xeon at 2.0 GHz), 7 threads, at
commit 6edd84c, whose partition flow, constraints and RTL are S26's (commit
830d273). The flow ran from 14:58 to 18:47 UTC (3 h 49 min: the route stage
2 h 41 min, the patch stage 53 min) and the abstract stage from 18:56 to
19:00 UTC. The partition's databases of S26 were not on this machine, and
the top of run E32 (``fse_engine_32_views.rst``) is built on S27's views.

2. Result
=========

Setup WNS / TNS / hold WNS in ps, SS, 5% OCV, the flow's own reports.

=============  ====================  ====================
Stage          S26                   S27
=============  ====================  ====================
route          -3.6 / -6.3 / -0.5    -3.6 / -6.3 / -0.5
eco            3.2 / 0.0 / -1.3      3.2 / 0.0 / -1.3
patch          3.2 / 0.0 / 18.1      3.2 / 0.0 / 18.1
final          3.2 / 0.0 / 18.0      3.2 / 0.0 / 18.0
first DR pass  8,697 violations      8,697 violations
cells          11,864                11,864
=============  ====================  ====================

S27 repeats S26's figures at every stage, as S26 repeated S24's and S25
repeated S23's.

3. Sign-off
===========

``signoff run signoff/fse_subtable.toml -j 2 --record`` at commit 1671300
(signoff 1.6d, on CPU 0 beside the top's stages, 19:00 to 20:20 UTC):
**SIGNOFF PASS**, 28 checks pass. Setup +3.2 ps at SS, hold +18.0 ps at FF,
port-register skew 18.0 ps, clock slew 49.5 ps at TT, drop 0.28% VDD,
66.60 mW, 1,688.9 um2 of cells: S26's figures, and ``runs/signoff.csv``
is unchanged by the record.

..
   --------------------------------------------------------------------------
   fse_subtable_22_clean.rst : the partition's flow from an empty folder
   --------------------------------------------------------------------------

===================================================
fse_subtable run 22: the flow from an empty folder
===================================================

1. Run
======

``make signoff`` in a clean clone of commit 68a8241 with an empty build
folder, the partition at 7 threads on CPUs 0 to 6, 20:15 to 21:31 UTC. The
partition's flow at 68a8241 is that of run S20 (commit eef960a), with no
change to any partition script, constraint or setting since. The top's
flow started on S22's views at 21:31 and was stopped at 22:12, in its
detailed route, once the partition's result was known.

2. Result
=========

S22 does not repeat S20. Up to the tree stage the databases are identical
(``cts.odb`` has the same SHA-256). The route stage's reports agree to the
printed digit (after repair: -2.8 ps, -5.0 ps, +5.3 ps, 11,854 cells), but
its first repair already reads a TNS 0.1 ps apart (-1,837.6 ps against
-1,837.5 ps), the global route hands the detailed router 130,084 guides
against 130,088, and from there the two layouts differ. The stages compare
as follows (the flow's own reports, SS, 5% OCV).

=============  ==================  ==================
Stage          S20                 S22
=============  ==================  ==================
route          -2.8 / -5.0 / 5.3   -2.8 / -5.0 / 5.3
routing marks  1                   3
eco            3.1 / 0.0 / 7.0     3.1 / 0.0 / 6.0
patch          -14.2 / -99.6       -15.5 / -111.8
trim           1.7 / 0.0 / 7.0     -1.7 / -1.7 / 6.1
slew pins      0                   4
=============  ==================  ==================

Each entry is setup WNS / TNS / hold WNS in ps. ``signoff run
signoff/fse_subtable.toml --only slack`` on S22's build (own output folder,
1 thread): setup -0.6 ps at SS on ``req_in_key[95]`` into
``in_key[95]_reg`` (S20's worst path, +0.8 ps there), hold +6.1 ps. The
four slew pins are the scan enable's loads on ``net716`` that run S21b
left over the limit, with a BUFx12f at the net's driver
(``patch_buffer5839``). The rest of the sign-off was not run.

3. Cause and fix
================

The route stage is not bit-exact between runs at the same thread count,
so a run of the flow can land a few ps either side of the figures of the
run recorded before it. S20 had 0.8 ps of setup and S21b had 4 slew pins.
The flow therefore needs margin at the stages after routing, which the
patch stage of trial S21d adds: a buffer of their own for the loads over
the slew limit, and a clock slew repair that keeps the bus window (record
``fse_subtable_21_window.rst``). With the route stage's bus window these
are on main since commit 6b7d0fb, and run S23 builds them from an empty
folder.

4. Not done
===========

No whole sign-off of S22, and no top on it past the start of its detailed
route.

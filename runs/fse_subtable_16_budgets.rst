..
   --------------------------------------------------------------------------
   fse_subtable_16_budgets.rst : the partition's flow on the new port budgets
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 16: the whole partition on the new port budgets
=====================================================================

1. Purpose
==========

The partition's port budgets were rebudgeted from flat timing after its
layout of run S14b was built (run S15b signed that layout off on them), and
no stage of the partition had run on the new constraints, which every stage
reads. S16 is the partition's whole flow on them, with the flow otherwise
S14b's, so that the next top can be built on a partition made by the flow
as it stands.

2. Run
======

``make subtable-final subtable-abstract`` in a clean build folder at commit
a1822e9 (the partition's flow and constraints as on main), 8 threads on
CPUs 0 to 6, about two and a half hours to the abstract. Stage figures (the
flow's own reports, SS setup and FF hold):

=========  ========  ========  ========  =======  ======  =====
Stage      WNS ps    TNS ps    Hold ps   Cells    Util    SLVT
=========  ========  ========  ========  =======  ======  =====
place      0.1       0.0       2.0       9,623    54.4%   1.4%
cts        -7.0      -17.5     6.1       10,420   54.9%   2.6%
route      -46.8     -69.1     1.0       11,932   55.5%   3.1%
eco        3.2       0.0       7.8       11,932   55.5%   4.1%
patch      3.2       0.0       2.5       11,932   55.5%   4.1%
final      3.2       0.0       3.2       11,932   55.5%   4.1%
=========  ========  ========  ========  =======  ======  =====

Up to the tree the figures are run S13's (cts: -7.0 ps, -17.5 ps, +6.1 ps).
The detailed route ended at 24 markers after 30 iterations, and the patch
stage's route at 20, all of them M4 shorts at SRAM pin edges: 10 between a
signal and VDD or VSS and 10 between a signal and an SRAM's obstruction, on
the nets ``g_pair[0].g_way[0].u_way.read_data[79]`` and ``[80]``,
``g_pair[2].g_way[0].u_way.read_data[98]``,
``g_pair[2].g_way[0].u_way.u_sram.write_data[125]`` and five nets that the
flow named (``net2703``, ``net2799``, ``net2841``, ``net3031``, ``net4541``). S13 and
S14b routed to 0 markers with the same keep-outs at the pin edges.

3. Sign-off
===========

``signoff run signoff/fse_subtable.toml -j 12`` on S16's views (CPUs 0 to
13, output in that build folder only, no record): SIGNOFF FAIL, 27 checks
pass, among them slack (setup +3.2 ps at SS, hold +3.2 ps), electrical,
clocks and drc; routing fails on the 20 M4 shorts (9 shorts to VDD or VSS
by its own trace, the first at 17.772, 73.788 um on V4) and lvs on 2 shorts
that join VDD to four signal nets. Power at the workload 66.79 mW (S14b:
66.77 mW). S16 is not adopted: the partition of record stays S14b's
layout with S15b's sign-off, and the top stays on S14b's views.

4. Next
=======

The shorts are of the class that the pin-edge keep-outs of run S13 closed
(signal wires on M4 at an SRAM's pin edge). Their cause in S16 was not
traced: the stages up to the tree repeat S13's figures, so the difference
lies in the global-route stage's repair on the new budgets and what the
router made of it. The next partition run looks there first, judged at the
route stage.

..
   --------------------------------------------------------------------------
   fse_engine_28_window_trial.rst : the top's bus registers in one window
   --------------------------------------------------------------------------

=====================================================================
fse_engine trial 28: the top's bus registers in one window
=====================================================================

1. Purpose
==========

The plan holds the registers at both ends of every bus between the top and
a partition within 20 ps of each other at SS. On E27 with S20 the bus skew
is 24.5 to 61.8 ps (``make clock-tree``). On the top's side the request
launch registers (``bus_*_reg``) spread 39.6 ps in flat timing, in two groups
of leaves (767 to 784 ps and 796 to 807 ps), because the tree stage balances
the mean of the top's port registers against the partitions' and leaves
their spread to the tree builder. Trial E28 gives those registers a window
of their own at the tree stage.

2. Change
=========

A section "Bus registers" of the tree stage runs ahead of the balance of
the top against the partitions. It groups the top's registers at the
partition pins (request launch and result capture, 276) by leaf net and
brings each leaf to their median arrival at SS:

- a leaf more than half a pad step (12 ps) early gets a pad buffer ahead of
  its leaf buffer;
- a leaf 5 to 12 ps off either way steps its pad, and then its leaf buffer,
  one threshold-voltage flavour (4 to 7 ps a step);
- a leaf still late with both cells at SLVT has its registers moved to the
  nearest leaf on time, and an emptied leaf is removed with its dummy loads.

Leaves may now carry the tree builder's dummy loads and DFF registers, which
40 of the 49 bus leaves do. The balance against the partitions then runs
unchanged. The change is commit 58291c3 (branch
``trial-top-bus-window``), ``flow/fse_engine/cts.tcl`` only; it is not on
main.

3. Results
==========

The trial ran the tree stage and global route on E27's placement in a
worktree, 8 threads on CPUs 1 to 8. Its baseline tree stage, run the same
way, reproduced E27's key and figures. Arrivals are at SS, on placement
estimates at the tree stage and on global routes after it.

===================================  ===============  ===============
Figure                               E27              E28 trial
===================================  ===============  ===============
tree: request launch, ps             788.6 to 831.7   779.0 to 787.6
tree: result capture, ps             805.6 to 816.2   783.2 to 787.2
tree: spread of all 276, ps          43.1             8.6
tree: top against partitions, ps     803.5 / 811.4    783.5 / 787.7
tree: setup WNS / TNS, ps            -8.9 / -50.4     -5.9 / -49.9
tree: hold WNS at FF, ps             -0.3             1.1
global route: spread of all, ps      44.1             16.3
global route after repair: WNS, ps   7.8              4.6
global route after repair: hold, ps  -8.1             -3.4
cells after repair                   40,900           40,872
===================================  ===============  ===============

The pass added 6 pads and made 22 flavour steps, and moved the 6
registers of ``clkbuf_leaf_119`` to a leaf on time. On global routes the
result capture leaves came out about 5 ps later than the request launch
leaves, relative to the tree stage (E27 drifts the same way), so the
window widened from 8.6 to 16.3 ps. A trim of the same kind on global-route
estimates would be needed to hold it there.

4. Not done
===========

No detailed route, extraction or sign-off was run, and the partitions'
side was not changed in this trial (see ``fse_subtable_21_window.rst``).
The trial's baseline at global route is E27's database, not a rerun. The
window on both sides still has to be aligned: the top's registers sat
4.2 ps ahead of the partitions' port registers at the tree stage.

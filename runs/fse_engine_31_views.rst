..
   --------------------------------------------------------------------------
   fse_engine_31_views.rst : the top on input-edge views, to global route
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 31: the top on S26's views, to global route
=====================================================================

1. Purpose
==========

Flat timing failed on E30e with S25 at three request endpoints of
``u_subtable3`` (``in_key[78]_reg`` -19.3 ps at SS), where the top's
sign-off read the same path at +3.0 ps. The top times each partition by its
Liberty view, and two things in the views made that reading optimistic:

- every input arc was written for an ideal input edge, while the top drove
  ``u_subtable0``'s request pins with edges of 77 ps and more;
- every setup and hold check at a pin was written from nominal delays,
  without the 5% derates of the partition's own clock tree and input path.

S26 writes its views on the input edge (``fse_subtable_26_views.rst``), and
commit 6edd84c adds the missing OCV as uncertainty at the partition clock
pins. E31 runs the top on those views to global route and compares its own
timing with flat timing there. The database of E30e is not on this machine,
so every later top stage must be run again.

2. Runs
=======

Both runs are ``make engine-global-route`` at 14 threads on CPUs 1 to 14,
on the present RTL (commit ab847eb) and S26's views.

- E31a, commit 830d273: views on the input edge, 03:16 to 03:52 UTC.
- E31b, commit 6edd84c: E31a's floorplan and grid, then placement, tree
  and global route again with the partition pin uncertainty. It was
  stopped with its machine before its global route ended, and gave no
  figures; run E32 (``fse_engine_32_views.rst``) is the same commit's
  flow from an empty folder.

E31a's stages read as below (setup WNS / TNS / hold WNS in ps, the flow's
own reports, SS and FF).

==============  ==========================  =======
Stage           E31a                        Cells
==============  ==========================  =======
place           0.1 / 0.0 / 0.2             42,143
cts             -31.2 / -1,840 / -17.0      46,106
global route    1.0 / 0.0 / -33.5           46,562
==============  ==========================  =======

The global route had no overflow; 6,936.9 um2 of cells, SLVT 3.9%, 479,910
um of wire. The hold miss at global route is ``upd_valid`` into the update
sequencer at FF, which the final stage repairs on the extraction, as in E30c.

3. Flat timing at global route
==============================

Flat timing was read with the top's netlist and placement parasitics from
``make flat-estimate`` and the partition's own netlist and extraction
(``build/fse_subtable/final.v`` and ``final.spef``), at SS in func. The top's
own reading comes from a session on the same database, its views and the
same estimate. The first flat estimate of E31a put ``u_subtable3``'s clock
tap 200 ps late and failed the result from it at -106.6 ps, because
``scripts/flat_estimate.tcl`` took the platform's clock wire figure
(51 ohm/um) where both levels' flows estimate clock wires on M5; commit
703171a sets M5, after which the result reads +36.9 ps.

The far request, ``bus_key[60]_reg`` into ``u_subtable3/in_key[60]_reg``:

======================================  ==========
Reading (SS, func)                      Slack ps
======================================  ==========
top's own timing, E31a's constraints    +49.3
top's own timing, commit 6edd84c        +32.3
flat, estimated parasitics              +39.9
======================================  ==========

The second row is E31a's database read with the constraints of commit
6edd84c; it was not placed again with them.

The arrival at ``u_subtable3``'s pin agrees within 2 ps between the two
readings, so the input-edge tables carry the top's slow edge (194 ps at
``u_subtable0``'s pin here) through all four partitions as flat timing
does. The check at the pin was 11.1 ps optimistic in E31a: flat timing
reads the partition's capture clock 5% early and its input path 5% late,
and the view, written from nominal delays, does neither. ``write_timing_model``
ignores ``set_timing_derate`` (a view written with the clock's late derate
at 0.95 came out the same), so the share is added in the top's constraints.

4. Not done
===========

No detailed route, final stage, post-route ECO or sign-off of E31 was run,
so ``make flat-timing``, ``make clock-tree``, ``make bus-segments``,
``make checks`` and ``make handoff`` have not run on a routed layout of the
present RTL with S26. The restated test_mode rule of ``make bus-segments``
(commit 03b5c90) was run on the synthesized top with the partition's
global-route estimate: it passes, and fails on the two bad copies of its
self-test. The request's launch in the top is still weak: a BUFx2 drives
25 fF of wire into ``u_subtable0`` with a 194 ps edge, and the
post-route stage of commit 016afe6 resizes that way only after the route.
The views keep an ideal edge at the clock pin, which left the clock-to-output
of ``u_subtable3``'s result about 5.7 ps optimistic at SS in E31a.

..
   --------------------------------------------------------------------------
   fse_subtable_10_route.rst : feed-through repeaters, band edges
   --------------------------------------------------------------------------

=======================================================
fse_subtable run 10: feed-through repeaters, band edges
=======================================================

1. Cause
========

Run S09 left three layout causes. Its result feed-throughs ran 158 um of
M4 behind one BUFx12f and took 160 ps, 25.9 ps over their budget. Its
repair on global routes kept no slew margin, and 29 pins came out of
routing above the 320 ps limit (449 ps at worst). Its channel blockage,
2 um beyond each band, emptied the band edges of cells, so the SRAM pins'
nets crossed the middle band to reach their logic, and the router's
markers rose from 10 (S08) to 29.

2. Fix
======

- A repeater (BUFx12f) halfway along each feed-through, whose two wires
  keep the clock's layers, M4 to M6.
- Slew and capacitance margins of 20 in the repair on global routes.
- No channel blockage beyond the bands.

The run was made at commit 86c7fa3 with ``make subtable-abstract`` on
eight threads.

3. Results
==========

=====================  ==========  ==========
Item                   S09         S10
=====================  ==========  ==========
Congested edges        8           3
Setup WNS, global      -38.1       -62.7
repair (ps)
Setup TNS (ps)         -189.7      -1,782.0
Hold WNS (ps)          +21.4       +1.5
Standard cells         12,450      12,078
Router markers         29          10
=====================  ==========  ==========

The detailed route ended after 40 minutes with 10 markers (M4: 6 shorts
and 1 spacing, M2: 3 spacing), against 29 in S09. The stage then stopped
in its post-processing: the route script had been edited while the run
read it (``route.tcl, 95 wrong # args``), and the routed database was
not written. The setup on global routes is worse than S09's because the
input budgets count from a register under a clock gate that came out
about 100 ps later on global routes than at the tree::

    632.00  988.48 v input external delay   (reference pending_word[102], 356 ps)
     90.19 1117.19 v rebuffer3922/Y (BUFx6f_ASAP7_75t_SL)
    1094.73 ^ in_key[4]_reg/CLK             (254 ps)
                -62.70   slack (VIOLATED)

A detailed route of the same global-route database was started again
with ``make subtable-detail-route`` at commit b1ccdeb; nothing of it was
signed off.

4. Open points
==============

- The detailed route, ECO, views and a whole sign-off of this run.
- Gated subtrees that arrive later on global routes than at the tree.
- The last markers at the SRAM pin edges in the middle band.
- Port registers that trail the mean (S09: 43 ps at FF).

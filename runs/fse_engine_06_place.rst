..
   --------------------------------------------------------------------------
   fse_engine_06_place.rst : placement on the two-cycle sequencer RTL
   --------------------------------------------------------------------------

====================================
fse_engine run 06: placement
====================================

1. Cause
========

The top's RTL changed after run 05. The update sequencer's decision takes
two cycles, and the APB response comes from registers (``data_q``,
``ready_q``, ``error_q``) loaded in the setup phase or when the
acknowledge returns. The flow was run again from synthesis on that RTL,
still on the partition's floorplan abstract and without its Liberty.

The core clock met, but the APB clock failed on 32 endpoints, every one a
bit of ``u_apb_regs.data_q``. Their paths start at the core's
``snapshot`` registers, which the constraints bounded only towards the APB
outputs. With the response registered, the snapshot reaches ``data_q``
instead and was timed as a synchronous path from ``clk`` to ``pclk``::

    Startpoint: u_apb_regs.snapshot[0]_reg (clocked by clk)
    Endpoint: u_apb_regs.data_q[0]_reg (clocked by pclk)
       0.0 99960.0   clock clk (rise edge)
                      ...
                      -151.7   slack (VIOLATED)

The old exception from the snapshot to ``prdata`` no longer matched any
path.

2. Fix
======

The snapshot is loaded one core cycle before the acknowledge, and
``data_q`` takes it only after the acknowledge has passed its two-flop
synchronizer, two APB periods later at the least. The SDC now bounds the
snapshot to ``data_q`` to one APB period with ``-ignore_clock_latency`` and
takes the hold check off the same paths, in place of the bound to the
outputs. Repair no longer spends SLVT cells on these paths.

3. Results
==========

Both placements use the same netlist and floorplan, with ideal clocks, 5%
OCV and 25 ps of setup uncertainty at SS. They compare as follows.

===============================  ==============  ==============
Item                             Old exception   New exception
===============================  ==============  ==============
Standard cells                   36,317          36,217
Scan flops                       6,465           6,465
SLVT share                       0.4%            0.2%
Cell area (um2)                  5,743.2         5,736.0
Utilization, top's region        36.3%           36.2%
Setup WNS, clk, SS (ps)          +0.3            +0.3
Setup WNS, pclk, SS (ps)         -151.7          met
Setup TNS, SS (ps)               -3,677.3        0.0
Hold WNS, FF, ideal (ps)         +0.3            +1.0
===============================  ==============  ==============

The worst core path now runs from the sequencer's claim registers to the
request launch registers, 20 cells deep with a 22-load enable fanout::

    u_update_seq.claims_way[6]_reg/QN  65.4
    _52871_ NAND2, OR5, AND5, AND4, OR4, OR3, OA21, OAI21       437.2
    place2874 to place2844, four BUFx6f on the launch select    603.0
    NAND2, OA211, AO21, AO221, OA21                             791.8
    bus_key[93]_reg/D                                  slack     +0.3

The path has no margin for the clock tree or routing. The APB chain
(chain 7) now holds 45 flops, with the registered response. Clock tree,
routing and the partition's paths were not judged in this run.

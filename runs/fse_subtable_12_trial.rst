..
   --------------------------------------------------------------------------
   fse_subtable_12_trial.rst : feed-through drivers beside their pins
   --------------------------------------------------------------------------

===========================================================
fse_subtable run 12: feed-through drivers beside their pins
===========================================================

1. Cause
========

In run S11 the driver of a result lane's feed-through sat about 100 um
from its input pin, where repair had left it, and the pin's 23 fF wire
cost 68 ps on global routes. In flat timing the moved leaf buffers of the
partition's tree saw up to 245.9 ps of clock slew at TT at their inputs.

2. Fix
======

- Each driver of a port-to-port path goes beside its input pin.
- ``repair_clock_nets`` after the leaf moves.

The run was made at commit 5ece0d6 with ``make subtable-route`` on eight
threads, as a trial to global routing. It was stopped in detailed routing
at the end of the session's runs, and nothing of it was signed off.

3. Results
==========

The table compares the flow's figures with run S11 at the same stages.

=====================  ==========  ==========  ==========  ==========
Item                   S11 place   S12 place   S11 repair  S12 repair
=====================  ==========  ==========  ==========  ==========
Setup WNS (ps)         -12.4       +0.1        -21.1       -4.0
Setup TNS (ps)         -36.5       0.0         -145.3      -9.3
Hold WNS (ps)          +2.0        +2.0        +15.5       -24.1
Congested edges        n/a         n/a         3           0
Standard cells         9,627       9,626       11,973      11,957
=====================  ==========  ==========  ==========  ==========

With its driver beside the pin, a request bit now reaches its input
register fast enough to miss hold against the register's late clock::

     20.00  314.80 v input external delay     (reference valid_reg)
     25.82  351.86 v input3253/Y (BUFx12f_ASAP7_75t_L)
      8.14  360.00 v in_flow[17]_reg/D
    366.29 ^ in_flow[17]_reg/CLK              (three pad buffers)
            -24.09   slack (VIOLATED)

The clock balance put three pad buffers ahead of the input registers'
leaf, and hold repair at 40 ps of margin left the miss. Whether setup
protection or room stopped it was not traced. ``repair_clock_nets`` used its own maximum wire
length of 173 um, from the Liberty's slew limit, and added no repeater.

4. Open points
==============

- Hold at the input registers once the feed-through drivers sit at their
  pins: a balance target for port registers at the reference, or hold
  cells placed ahead of the input registers only.
- A clock wire limit for the 60 ps of the clock-tree check (60 um, set
  after this run and not yet run).

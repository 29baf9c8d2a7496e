..
   --------------------------------------------------------------------------
   fse_engine_03_constraints.rst : port delays of the engine in both modes
   --------------------------------------------------------------------------

====================================
fse_engine run 03: constraints
====================================

1. Cause
========

The early sign-off run (``signoff run signoff/fse_engine.toml --early``)
read the first engine SDC on the synthesized netlist. That SDC gave the
functional ports their budgets in both modes, and the scan ports a budget
of their own. The limits give budgets for the functional ports in func
alone, and none for the scan ports or the resets, so every other delay
failed::

    fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives
      input_ns (the SDC has [0, 0.42] ns as written at SS)
    fail input_delay/shift: lkp_key[0], lkp_key[100], lkp_key[101] and 118
      more: no [[timing.port]] gives input_ns

A second SDC set delays only where the limits give a budget. The check of
constrained paths then failed instead, since it wants a delay on every
port in every mode::

    fail input_delay/shift: 267 inputs have no set_input_delay
    fail output_delay/shift: 47 outputs have no set_output_delay

2. Fix
======

The SDC keeps a delay on every port in both modes: the functional budgets
unchanged in shift, 420 ps on the scan ports in func and 5,000 ps in shift,
and 5,000 ps on ``rst_n`` and ``presetn`` in shift, where the tester drives
the domains' resets. The configuration must then list these budgets as
``[[timing.port]]`` entries of the shift mode and of the scan ports, which
the locked limits leave open.

3. Results
==========

The early runs compare as follows. The third used a copy of the
configuration with those entries added.

=================  ==============  ================  =====================
Check              Budgets in      Budgets where     Every port, entries
                   both modes      limits give one   added
=================  ==============  ================  =====================
lock               pass            pass              pass
sdc                17 of 21        20 of 21          21 of 21
constrained        12 of 12        9 of 12           12 of 12
exceptions         3 of 3          3 of 3            3 of 3
=================  ==============  ================  =====================

The 16 exceptions cover 924 endpoints. The netlist's scan chains are not
stitched, so its scan outputs' drivers were not judged there. The same
copy of the configuration also passes the early run on the placed
database, whose chains are stitched, taps included. Paths into the
partitions, which have no Liberty yet, were judged in neither.

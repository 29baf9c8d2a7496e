..
   --------------------------------------------------------------------------
   fse_subtable_15_budgets.rst : the partition's port budgets from flat timing
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 15: sign-off of run S14b on budgets from flat timing
=====================================================================

1. Cause
========

Flat timing of run E17 (top) with run S13 (partition), the sign-offs'
extraction, mode func, disagreed with three of the partition's port
budgets (specification, section 8):

- the own result lane (``rsp_out_lanes`` bits 0 to 30) left its register
  231.3 to 235.5 ps after the mean clock arrival at the four positions,
  against the 230 ps that its output delay (585 ps) allows;
- the reset reached each position 3.6 to 5.5 ps after the mean at FF, and
  the request reached ``u_subtable0`` 16.4 ps after it, under the 20 ps
  floor (``-min``) that the partition's hold is signed off against.

Flat hold met both (reset +52.8 ps, request +22.1 ps at FF).

2. Budgets
==========

No layout was rebuilt: both sign-offs below judge run S14b's layout and
views (``build/fse_subtable``), with ``signoff run
signoff/fse_subtable.toml -j 7`` on CPUs 0 to 6.

=====  ========  =============================================================
Try    Commit    Budgets and outcome
=====  ========  =============================================================
S15a   81de025   Own lane 240 ps (output delay 575 ps), ``rsp_in_lanes`` 580 ps
                 (240 + 2 x 170), pass lanes 65 ps (840 - 25 - 580 - 170: the
                 feed-through's bound stays 170 ps), floor 0 ps on ``rst_n``
                 and on ``req_in_*``. SIGNOFF FAIL: hold -15.3 ps at SS,
                 -9.4 ps at FF, ``req_in_bucket[6]`` and ``[1]`` into
                 ``in_bucket[*]_reg/D`` (8 to 14 endpoints of 4,108, all
                 request capture registers); record failed on that hold.
S15b   30a167f   As S15a with the request's floor back at 20 ps. SIGNOFF PASS,
                 29 checks: setup +2.2 ps, hold +4.7 ps (both S14b's figures)
=====  ========  =============================================================

The request's floor of 0 ps would need hold padding on the request inputs
inside the partition, which changes its views and therefore the top; the
budget stays at 20 ps, and the top must deliver the request at least 20 ps
after the mean. In E17 it delivered it 16.4 ps after the mean at
``u_subtable0``. That disagreement is open until a top meets it in flat
timing (specification, section 8).

The flat-timing script's budget lines (``scripts/flat_timing.tcl``) carry
the new budgets and a floor for each group.

3. Not done
===========

The partition's flow has not been run on the new constraints. Its stages
read the constraints, so ``make`` rebuilds the partition from them; a
rebuild can differ from S14b's layout.

..
   --------------------------------------------------------------------------
   runs.rst : table of flow runs
   --------------------------------------------------------------------------

======================
Olongapo-FSE flow runs
======================

1. Runs
=======

Every flow run that decided something is listed below, in order, with the
stage it reached and its figures at that stage. Timing is at SS with 5% OCV
and 25 ps setup uncertainty, after the stage's own repair. Records of the
runs are in the files named in the last column.

=====  ============  ==========  ========  ==========  ========  ========  =====  ==========  =======  ======  ===================================
Run    Level         Stage       WNS ps    TNS ps      Hold ps   Overflow  DRC    Area um2    Cells    Util    Record
=====  ============  ==========  ========  ==========  ========  ========  =====  ==========  =======  ======  ===================================
S01a   fse_subtable  floorplan   n/a       n/a         n/a       n/a       n/a    n/a         n/a      n/a     ``fse_subtable_01_floorplan.rst``
S01b   fse_subtable  floorplan   n/a       n/a         n/a       n/a       n/a    n/a         n/a      n/a     ``fse_subtable_01_floorplan.rst``
S02a   fse_subtable  place       -29.5     -2,047.6    12.2      n/a       n/a    1,191.6     9,115    53.4%   ``fse_subtable_02_place.rst``
S02b   fse_subtable  place       -1.0      -2.2        12.2      n/a       n/a    1,232.7     9,450    53.6%   ``fse_subtable_02_place.rst``
S03a   fse_subtable  cts         -13.9     -198.2      -13.1     no fit    n/a    1,400.5     10,632   54.3%   ``fse_subtable_03_cts.rst``
S03b   fse_subtable  cts         -1.1      -4.9        -21.1     9,064     n/a    1,361.7     10,400   54.1%   ``fse_subtable_03_cts.rst``
S03c   fse_subtable  cts         -98.8     -12,060.5   10.1      n/a       n/a    1,383.3     10,449   54.2%   ``fse_subtable_03_cts.rst``
=====  ============  ==========  ========  ==========  ========  ========  =====  ==========  =======  ======  ===================================

Area is the standard-cell area without fill, taps or macros. Utilization is
standard cells, taps and SRAMs over the core area. "n/a" marks a figure that
the stage does not produce.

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

=====  ============  ==========  ========  ==========  ========  ========  =====  ==========  =======  ======  ======================================
Run    Level         Stage       WNS ps    TNS ps      Hold ps   Overflow  DRC    Area um2    Cells    Util    Record
=====  ============  ==========  ========  ==========  ========  ========  =====  ==========  =======  ======  ======================================
S01a   fse_subtable  floorplan   n/a       n/a         n/a       n/a       n/a    n/a         n/a      n/a     ``fse_subtable_01_floorplan.rst``
S01b   fse_subtable  floorplan   n/a       n/a         n/a       n/a       n/a    n/a         n/a      n/a     ``fse_subtable_01_floorplan.rst``
S02a   fse_subtable  place       -29.5     -2,047.6    12.2      n/a       n/a    1,191.6     9,115    53.4%   ``fse_subtable_02_place.rst``
S02b   fse_subtable  place       -1.0      -2.2        12.2      n/a       n/a    1,232.7     9,450    53.6%   ``fse_subtable_02_place.rst``
S03a   fse_subtable  cts         -13.9     -198.2      -13.1     no fit    n/a    1,400.5     10,632   54.3%   ``fse_subtable_03_cts.rst``
S03b   fse_subtable  cts         -1.1      -4.9        -21.1     9,064     n/a    1,361.7     10,400   54.1%   ``fse_subtable_03_cts.rst``
S03c   fse_subtable  cts         -98.8     -12,060.5   10.1      n/a       n/a    1,383.3     10,449   54.2%   ``fse_subtable_03_cts.rst``
S04a   fse_subtable  place       0.1       0.0         2.9       n/a       n/a    1,329.7     9,324    54.0%   ``fse_subtable_04_route.rst``
S04b   fse_subtable  cts         -25.7     -37.9       7.6       n/a       n/a    1,525.4     10,731   54.8%   ``fse_subtable_04_route.rst``
S04c   fse_subtable  groute      -195.9    -39,311.4   -9.4      0         n/a    1,525.4     10,731   54.8%   ``fse_subtable_04_route.rst``
S04d   fse_subtable  groute      -70.7     -8,777.6    10.0      0         79     1,553.0     10,962   54.9%   ``fse_subtable_04_route.rst``
S05a   fse_subtable  groute      -39.4     -824.2      10.1      1         117    1,553.1     10,892   54.9%   ``fse_subtable_05_detail_route.rst``
S05b   fse_subtable  place       -0.8      -0.8        2.1       n/a       n/a    1,302.8     9,177    53.9%   ``fse_subtable_05_detail_route.rst``
S05c   fse_subtable  cts         -21.1     -23.7       1.2       n/a       n/a    1,459.7     10,174   54.5%   ``fse_subtable_05_detail_route.rst``
S05d   fse_subtable  groute      -37.8     -613.4      10.1      5         n/a    1,494.9     10,445   54.7%   ``fse_subtable_05_detail_route.rst``
S05e   fse_subtable  final       -30.1     -60.5       5.3       5         171    1,494.9     10,445   54.7%   ``fse_subtable_05_detail_route.rst``
S06a   fse_subtable  place       -0.1      -0.1        2.0       n/a       n/a    n/a         9,367    54.0%   ``fse_subtable_06_signoff.rst``
S06b   fse_subtable  cts         -1.4      -3.5        9.4       n/a       n/a    n/a         10,278   54.5%   ``fse_subtable_06_signoff.rst``
S06c   fse_subtable  final       -71.3     -1,779.1    7.5       4         22     1,528.1     10,726   54.8%   ``fse_subtable_06_signoff.rst``
S07a   fse_subtable  cts         -0.8      -0.8        10.1      n/a       n/a    n/a         10,219   54.5%   ``fse_subtable_07_eco.rst``
S07b   fse_subtable  final       -54.5     -329.6      -27.6     6         23     1,522.5     10,726   54.8%   ``fse_subtable_07_eco.rst``
S08    fse_subtable  final       -51.3     -376.0      8.3       4         10     1,636.2     11,786   55.3%   ``fse_subtable_08_signoff.rst``
S09    fse_subtable  final       -25.9     -249.4      23.0      8         29     1,697.5     12,450   55.5%   ``fse_subtable_09_signoff.rst``
S10    fse_subtable  groute      -62.7     -1,782.0    1.5       3         10     n/a         12,078   55.5%   ``fse_subtable_10_route.rst``
S11a   fse_subtable  groute      -44.6     n/a         n/a       2         n/a    n/a         11,884   55.4%   ``fse_subtable_11_signoff.rst``
S11b   fse_subtable  cts         -12.4     -36.4       10.0      n/a       n/a    n/a         10,426   54.9%   ``fse_subtable_11_signoff.rst``
S11c   fse_subtable  groute      -21.1     -145.3      15.5      3         n/a    n/a         11,973   55.5%   ``fse_subtable_11_signoff.rst``
S11d   fse_subtable  final       0.2       0.0         10.7      3         9      1,695.2     11,973   55.5%   ``fse_subtable_11_signoff.rst``
S12    fse_subtable  groute      -4.0      -9.3        -24.1     0         n/a    n/a         11,957   55.5%   ``fse_subtable_12_trial.rst``
S13a   fse_subtable  cts         -7.0      -17.5       6.1       n/a       n/a    n/a         10,422   54.9%   ``fse_subtable_13_signoff.rst``
S13b   fse_subtable  groute      -58.1     -123.2      -5.5      3         n/a    n/a         11,939   55.5%   ``fse_subtable_13_signoff.rst``
S13c   fse_subtable  final       2.4       0.0         4.6       3         0      1,687.7     11,940   55.5%   ``fse_subtable_13_signoff.rst``
S14b   fse_subtable  final       2.2       0.0         4.7       n/a       0      1,687.9     11,940   55.5%   ``fse_subtable_14_patch.rst``
S15a   fse_subtable  signoff     2.2       0.0         -15.3     n/a       0      1,687.9     11,940   55.5%   ``fse_subtable_15_budgets.rst``
S15b   fse_subtable  signoff     2.2       0.0         4.7       n/a       0      1,687.9     11,940   55.5%   ``fse_subtable_15_budgets.rst``
S16    fse_subtable  final       3.2       0.0         3.2       n/a       20     1,686.5     11,932   55.5%   ``fse_subtable_16_budgets.rst``
S17a   fse_subtable  route       n/a       n/a         n/a       n/a       181    n/a         n/a      n/a     ``fse_subtable_17_bands.rst``
S17b   fse_subtable  route       n/a       n/a         n/a       n/a       246    n/a         n/a      n/a     ``fse_subtable_17_bands.rst``
S17c   fse_subtable  route       n/a       n/a         n/a       n/a       53     n/a         n/a      n/a     ``fse_subtable_17_bands.rst``
S17d   fse_subtable  groute      n/a       n/a         n/a       20        n/a    n/a         n/a      n/a     ``fse_subtable_17_bands.rst``
S17e   fse_subtable  final       -15.8     -62.6       19.5      0         0      1,693.8     11,890   55.5%   ``fse_subtable_17_bands.rst``
S18    fse_subtable  final       -5.9      -19.8       25.9      0         0      1,691.4     11,905   55.5%   ``fse_subtable_18_trial.rst``
S19    fse_subtable  final       -6.0      -6.0        17.0      0         0      1,688.0     11,860   55.5%   ``fse_subtable_19_pads.rst``
S20    fse_subtable  final       0.8       0.0         7.0       0         0      1,687.5     11,854   55.5%   ``fse_subtable_19_pads.rst``
S21a   fse_subtable  groute      -3.6      -6.3        -0.5      n/a       n/a    n/a         11,863   n/a     ``fse_subtable_21_window.rst``
S21b   fse_subtable  final       3.1       0.0         17.9      0         0      1,689.1     11,865   55.5%   ``fse_subtable_21_window.rst``
S21c   fse_subtable  final       3.1       0.0         16.0      n/a       0      n/a         11,869   55.5%   ``fse_subtable_21_window.rst``
S21d   fse_subtable  final       3.1       0.0         17.9      0         0      1,689.1     11,865   55.5%   ``fse_subtable_21_window.rst``
S22    fse_subtable  final       -0.6      -0.6        6.1       0         0      n/a         11,855   55.5%   ``fse_subtable_22_clean.rst``
S23    fse_subtable  final       3.1       0.0         17.6      0         0      1,689.1     11,865   55.5%   ``fse_subtable_23_window.rst``
S24    fse_subtable  final       3.2       0.0         18.0      0         0      1,688.9     11,864   55.5%   ``fse_subtable_24_rebuild.rst``
S25    fse_subtable  final       3.1       0.0         17.6      0         0      1,689.1     11,865   55.5%   ``fse_subtable_25_rebuild.rst``
S26    fse_subtable  final       3.2       0.0         18.0      0         0      1,688.9     11,864   55.5%   ``fse_subtable_26_views.rst``
S27    fse_subtable  final       3.2       0.0         18.0      0         0      1,688.9     11,864   55.5%   ``fse_subtable_27_rebuild.rst``
E01a   fse_engine    floorplan   n/a       n/a         n/a       n/a       n/a    n/a         n/a      n/a     ``fse_engine_01_floorplan.rst``
E01b   fse_engine    floorplan   n/a       n/a         n/a       n/a       n/a    n/a         n/a      n/a     ``fse_engine_01_floorplan.rst``
E02a   fse_engine    synth       -507.0    -16,888.0   n/a       n/a       n/a    n/a         33,615   n/a     ``fse_engine_02_synthesis.rst``
E02b   fse_engine    synth       -438.0    -14,000.0   n/a       n/a       n/a    n/a         35,760   n/a     ``fse_engine_02_synthesis.rst``
E04a   fse_engine    place       -311.4    -10,310.4   0.3       n/a       n/a    5,496.9     36,006   84.1%   ``fse_engine_04_grid.rst``
E04b   fse_engine    place       -308.7    -10,191.5   -0.1      n/a       n/a    5,413.5     35,796   84.1%   ``fse_engine_04_grid.rst``
E05    fse_engine    place       -308.7    -10,191.5   -0.1      n/a       n/a    5,413.5     35,796   84.1%   ``fse_engine_05_place.rst``
E06a   fse_engine    place       -151.7    -3,677.3    0.3       n/a       n/a    5,743.2     36,317   36.3%   ``fse_engine_06_place.rst``
E06b   fse_engine    place       0.3       0.0         1.0       n/a       n/a    5,736.0     36,217   36.2%   ``fse_engine_06_place.rst``
E07    fse_engine    cts         -7.4      -17.1       -4.6      n/a       n/a    6,282.4     40,250   39.7%   ``fse_engine_07_cts.rst``
E08a   fse_engine    groute      -49.2     -4,389.7    -7.4      0         n/a    6,282.4     40,250   39.7%   ``fse_engine_08_route.rst``
E08b   fse_engine    groute      -14.4     -321.7      -7.4      0         n/a    6,298.0     40,392   39.8%   ``fse_engine_08_route.rst``
E08c   fse_engine    droute      n/a       n/a         n/a       0         15280  6,298.0     40,392   39.8%   ``fse_engine_08_route.rst``
E09a   fse_engine    place       -72.4     -72.4       0.2       n/a       n/a    5,785.9     36,545   37.2%   ``fse_engine_09_views.rst``
E09b   fse_engine    cts         -139.0    n/a         4.4       n/a       n/a    6,309.0     40,369   n/a     ``fse_engine_09_views.rst``
E09c   fse_engine    groute      -314.1    -25,790.8   -1.3      0         n/a    6,324.2     40,512   40.7%   ``fse_engine_09_views.rst``
E09d   fse_engine    droute      n/a       n/a         n/a       0         18789  6,324.2     40,512   40.7%   ``fse_engine_09_views.rst``
E10a   fse_engine    place       0.1       0.0         0.2       n/a       n/a    5,729.1     36,517   36.5%   ``fse_engine_10_route.rst``
E10b   fse_engine    cts         -8.5      -264.9      -10.0     n/a       n/a    6,281.9     40,628   40.1%   ``fse_engine_10_route.rst``
E10c   fse_engine    groute      -18.6     -687.1      -4.1      0         n/a    6,296.8     40,777   40.2%   ``fse_engine_10_route.rst``
E10d   fse_engine    final       -46.5     n/a         -23.0     0         46     6,296.8     40,777   40.2%   ``fse_engine_10_route.rst``
E11a   fse_engine    cts         -16.0     -208.9      -12.9     n/a       n/a    6,363.2     40,816   40.6%   ``fse_engine_11_trial.rst``
E11b   fse_engine    groute      -18.8     -1,460.1    -14.6     0         n/a    6,715.8     44,267   42.9%   ``fse_engine_11_trial.rst``
E11c   fse_engine    cts         -269.3    -27,922.8   -2.8      n/a       n/a    6,415.3     41,083   40.6%   ``fse_engine_11_trial.rst``
E11d   fse_engine    groute      -464.6    -42,616.9   -127.7    0         n/a    6,798.2     44,835   43.1%   ``fse_engine_11_trial.rst``
E11e   fse_engine    cts         -58.4     -4,067.7    1.6       n/a       n/a    6,378.3     40,681   40.5%   ``fse_engine_11_trial.rst``
E11f   fse_engine    groute      -161.4    -15,982.5   5.3       0         n/a    6,715.2     43,982   42.7%   ``fse_engine_11_trial.rst``
E12a   fse_engine    cts         -8.5      -370.0      2.2       n/a       n/a    6,352.4     40,413   40.4%   ``fse_engine_12_route.rst``
E12b   fse_engine    groute      -9.4      -174.3      -1.5      0         n/a    6,725.5     44,067   42.8%   ``fse_engine_12_route.rst``
E12c   fse_engine    final       -23.7     n/a         -3.9      0         63     6,451.6     44,067   42.8%   ``fse_engine_12_route.rst``
E13a   fse_engine    cts         -7.4      -17.5       -24.9     n/a       n/a    6,348.6     40,397   40.3%   ``fse_engine_13_route.rst``
E13b   fse_engine    groute      -13.1     -81.6       -28.1     0         n/a    6,716.2     43,997   42.7%   ``fse_engine_13_route.rst``
E13c   fse_engine    final       -27.8     n/a         -35.1     0         11     6,442.3     43,997   42.7%   ``fse_engine_13_route.rst``
E14    fse_engine    groute      -12.4     -812.5      7.5       0         n/a    6,725.6     44,065   42.7%   ``fse_engine_13_route.rst``
E15    fse_engine    groute      -21.8     -1,065.1    -3.0      0         n/a    n/a         44,139   42.7%   ``fse_engine_13_route.rst``
E16a   fse_engine    groute      -10.8     -71.4       -16.4     0         n/a    6,729.9     44,134   42.7%   ``fse_engine_16_route.rst``
E16b   fse_engine    droute      -41.0     -566.4      -16.5     n/a       0      6,729.9     44,134   42.7%   ``fse_engine_16_route.rst``
E16s   fse_engine    final       -20.1     n/a         -6.7      n/a       0      6,729.9     44,134   42.7%   ``fse_engine_16_route.rst``
E17    fse_engine    final       -20.9     -114.2      6.1       n/a       0      6,733.7     44,183   42.7%   ``fse_engine_17_patch.rst``
E18a   fse_engine    groute      1.4       n/a         -41.9     0         n/a    n/a         n/a      n/a     ``fse_engine_18_trials.rst``
E18c   fse_engine    cts         -4.9      -25.7       -23.5     n/a       n/a    n/a         40,495   n/a     ``fse_engine_18_trials.rst``
E18d   fse_engine    groute      -18.9     -1,256.6    0.0       0         n/a    6,733.9     44,170   42.7%   ``fse_engine_18_trials.rst``
E18f   fse_engine    final       -28.5     -41.1       5.3       n/a       0      n/a         44,183   n/a     ``fse_engine_18_trials.rst``
E18g   fse_engine    final       -20.0     -67.9       5.2       n/a       0      n/a         44,185   n/a     ``fse_engine_18_trials.rst``
E19a   fse_engine    groute      -2.9      -2.9        -3.4      0         n/a    6,405.1     40,931   40.6%   ``fse_engine_19_route.rst``
E19b   fse_engine    final       -24.8     -24.8       3.7       n/a       0      n/a         41,082   n/a     ``fse_engine_19_route.rst``
E20a   fse_engine    groute      -16.6     -44.6       -22.3     0         n/a    6,437.5     41,203   40.8%   ``fse_engine_19_route.rst``
E21    fse_engine    final       6.5       0.0         3.9       n/a       0      n/a         41,085   n/a     ``fse_engine_21_patch.rst``
E22    fse_engine    final       6.0       0.0         -22.0     n/a       0      n/a         41,088   n/a     ``fse_engine_21_patch.rst``
E23a   fse_engine    groute      -7.3      -22.7       -17.5     0         n/a    6,660.0     43,783   43.4%   ``fse_engine_21_patch.rst``
E23b   fse_engine    route       n/a       n/a         n/a       n/a       2      n/a         43,783   n/a     ``fse_engine_21_patch.rst``
E24a   fse_engine    groute      -3.1      -3.1        -5.2      0         n/a    6,418.0     41,049   40.7%   ``fse_engine_24_gates.rst``
E24b   fse_engine    route       n/a       n/a         n/a       n/a       0      n/a         41,049   n/a     ``fse_engine_24_gates.rst``
E25a   fse_engine    groute      -76.0     -4,349.3    -2.2      0         n/a    n/a         n/a      n/a     ``fse_engine_25_trial.rst``
E25b   fse_engine    route       n/a       n/a         n/a       n/a       0      n/a         n/a      n/a     ``fse_engine_25_trial.rst``
E26a   fse_engine    groute      4.9       0.0         0.6       0         n/a    6,401.6     40,842   40.6%   ``fse_engine_26_s20.rst``
E26b   fse_engine    groute      7.8       0.0         -8.1      0         n/a    6,404.8     40,900   40.6%   ``fse_engine_26_s20.rst``
E26c   fse_engine    final       -23.0     -33.2       2.8       n/a       0      n/a         40,998   n/a     ``fse_engine_26_s20.rst``
E27    fse_engine    final       5.2       0.0         4.5       n/a       0      n/a         40,998   n/a     ``fse_engine_27_si.rst``
E28a   fse_engine    groute      4.6       0.0         -3.4      0         n/a    n/a         40,872   n/a     ``fse_engine_28_window_trial.rst``
E29    fse_engine    groute      -24.7     -1,212.8    -24.5     0         n/a    6,434.5     41,427   n/a     ``fse_engine_29_s24.rst``
E30a   fse_engine    groute      -20.7     -47.0       -2.1      0         n/a    n/a         41,428   n/a     ``fse_engine_30_mends.rst``
E30b   fse_engine    groute      -42.8     -845.4      -9.9      0         n/a    n/a         40,869   n/a     ``fse_engine_30_mends.rst``
E30c   fse_engine    groute      -2.5      -2.5        -15.5     0         n/a    6,970.1     46,936   n/a     ``fse_engine_30_mends.rst``
E30d   fse_engine    final       0.2       0.0         4.3       n/a       0      6,712.9     47,118   n/a     ``fse_engine_30_mends.rst``
E30e   fse_engine    final       3.0       0.0         2.3       n/a       0      6,734.2     47,124   n/a     ``fse_engine_30_mends.rst``
E31a   fse_engine    groute      1.0       0.0         -33.5     0         n/a    6,936.9     46,562   n/a     ``fse_engine_31_views.rst``
E32    fse_engine    groute      -36.3     -1,808.8    -24.0     0         n/a    7,005.3     47,318   n/a     ``fse_engine_32_views.rst``
=====  ============  ==========  ========  ==========  ========  ========  =====  ==========  =======  ======  ======================================

The DRC counts of S04d, S05a and S05e are the detailed router's own counts
when it stopped, not sign-off figures, and S05e's overflow is that of its
global route. E02 is at zero wire load, and in E04 and E05 the WNS is that
of ``pclk`` (the combinational APB read path, since registered), while ``clk``
closed at +1.7 ps. The top's utilization up to E05 is over the whole core
with the partitions as macros, and from E06 on that of its own region (about
84.5% over the whole core). E08c's DRC count is the router's, when it was
stopped 30% into its second pass. E10d's WNS and hold are the sign-off's
(SS), its DRC count the router's last. E11a and E11b are the trial on the
frozen RTL, E11c and E11d the first try with the reset stations' clear, E11e and E11f
the second try on the S09 views. E12c's WNS and hold are the sign-off's
(SS setup, FF hold) with the scan hop's false path in func (-26.0 ps
without it), its DRC count the sign-off's routing markers. S10's DRC count is the detailed router's
last, from a run whose database was not written. S11a is the fourth try of
S11 (before the port-to-port repeaters), S11b to S11d the sixth; S11d's WNS
and hold are the sign-off's (SS), its DRC count the sign-off's routing
markers. S13c and E13c give the sign-off's WNS and hold (SS), and their
routing markers; E13c's hold is at SS (-31.2 ps at FF). E14 is the trial of
the E13 flow on the views of run S13, stopped in detailed routing, and E15
the same with M7 closed over every band, taken to global routing. E16a
starts from E15's tree; E16b gives the routed top's figures on its own
extraction before the ECO; E16s is the final stage with the swaps alone,
and its WNS, hold (FF) and routing markers are the sign-off's. S14b is S13's build with its patch stage
run again, and its WNS, hold and routing markers are the sign-off's. E17 is the
final stage with the patch routed; its WNS, TNS (the sum over the 9
endpoints that miss), hold (FF) and routing markers are the sign-off's.
E18a was stopped in its hold repair: its WNS is after the setup repair and
its hold before the hold repair. E18d is E18c's tree taken through global
routing. E18f and E18g are trials of the final stage on E16's routed
top; their figures are the flow's own, not the sign-off's. S15a and S15b are sign-offs
of S14b's layout on new port budgets (worst hold at any corner), with no
layout rebuilt. E19a is the whole top on S14b's views at global route,
after its repair; E19b its final stage, whose WNS, TNS, hold (FF), area
and routing markers are the sign-off's. E20a is E19's tree through
global routing with the signal layers' RC scaled by 1.1 each, a trial. E21 is
E19's routed patch with the final stage's second patch (clones of heavy
buffers on the paths short of setup); its WNS, hold (FF) and routing
markers are the sign-off's. E22 is E21 with three clock sinks
moved to clones of their leaf buffer, a trial; its figures are the flow's. S16 is the
partition's whole flow on the new budgets; its WNS, hold and routing
markers are the sign-off's. E23a and E23b are a trial of the restructured
request select (branch select-restructure) at global route with scaled RC
and after detailed routing (the router's own count). S17a to S17d are
trials on S16's databases: S17a to S17c the detailed router's own counts
where they were stopped, S17d its global route's congested edges when the
stage stopped. S17e is the partition's flow with the seven descriptor
bands; its WNS, TNS and hold are its final stage's and its routing markers
the sign-off's. S18 is S17e's flow with its three misses mended; its WNS,
TNS, hold and routing markers are the sign-off's. E24a and E24b are a trial of the top's clock gates in 30 um
clusters on E19's placement, at global route after repair and after
detailed routing (the router's own count). S19 is S18's flow with the pads
judged on placement estimates and the trim stage; its figures are its final
stage's and its routing markers the router's own count (not signed off).
E25a and E25b are the top's flow on S18's views with the seven bands, a
trial, at global route after repair and after detailed routing (the
router's own count); its cell count and area were not read before its
build folder was lost. S20 is S19's flow with the pads judged on the first
global route; its WNS, hold, area and routing markers are the sign-off's
(SIGNOFF PASS). E26a is the top's flow on the
partition's floorplan LEF alone (black-box partitions), a trial, at global
route after repair; E26b and E26c are the top's flow on S20's views at
global route after repair and after its final stage, whose WNS, TNS, hold
(FF) and routing markers are the sign-off's (SIGNOFF FAIL on setup in func,
two scan inputs). E27 is the top's flow of commit 84d68e1, which times SI
for setup in the flow, on S20's views; its figures are the sign-off's
(SIGNOFF OPEN on the drop's ``tool:`` row alone, the top of record).
S21a and E28a are trials of a window for the bus registers of each level,
at global route after repair, on S20's and E27's placement (S21a at 1
thread); S21b is the partition's whole flow with that window, whose figures
are the sign-off's (SIGNOFF FAIL on 4 slew pins); S21c and S21d rerun its
patch stage with a trim of the bus leaves on the routed extraction, S21c's
figures the final stage's and S21d's the sign-off's (SIGNOFF PASS); none of
these flows is on main. S22 is main's flow of S20 built from an empty
folder, whose WNS, TNS and hold are the sign-off's slack check alone. S23
is main's flow with the bus window of S21a and the patch stage of S21d,
built from an empty folder; its figures are the sign-off's (SIGNOFF PASS).
S24 is the same flow built from an empty folder on another machine, whose
detailed route differs from S23's; its figures are the sign-off's (SIGNOFF
PASS, the partition of E29). E29 is the top on S24's views with the reset
station RTL, after repair on global routes; it was stopped in its detailed
route. S25 is main's partition flow built from an empty folder on
a later machine; its figures are the sign-off's (SIGNOFF PASS, the partition of
E30e). E30a to E30c are the top on the mended RTL and S25's views at global
route after repair, E30b and E30c with the RTL changes of commits f26172d and
ab847eb. E30d is E30c's final stage with the first form of the post-route
ECO stage (register names and the final route's short), E30e the same with
its second form (drive and hold at the partitions' ports); their WNS, TNS,
hold (FF), area and routing markers are the sign-off's (SIGNOFF OPEN on the
drop's ``tool:`` row alone), and their area is the sign-off's cell area.
E30e is the top of record; flat timing fails on it (three request endpoints
of u_subtable3, -19.3 ps at worst). S26 is main's partition flow built from an
empty folder on another machine, with its timing views on the input edge
(commit 830d273); its figures are the sign-off's (SIGNOFF PASS, the
partition of record). E31a is the top on S26's views at global route after
repair. S27 is S26's flow built again from an empty folder on a new machine,
with S26's figures; its figures are the sign-off's (SIGNOFF PASS). E32 is
the top on S27's views with the partition pin uncertainty of commit
6edd84c, at global route after repair.

Area is the standard-cell area without fill, taps or macros. Utilization is
standard cells, taps and SRAMs over the core area. "n/a" marks a figure that
the stage does not produce.

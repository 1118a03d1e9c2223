Parasitic correlation of the slice's ECO stage with sign-off
============================================================

The slice's ECO stage, like the top's, repairs on the router's own
extraction, and sign-off extracts the final slice again with the open
extractor. The two were compared on the release 1.1 slice, the layout of
commit a6bdd1b from the build of clean-checkout run 5, in the way that the
top's record (Parasitic correlation of the ECO stage with sign-off,
Measurement) describes. The slice's sessions free ``scan_en`` and
``scan_mode`` for timing and slew alike, as its ECO stage does. Sign-off's
functional table holds both, so the 9,122 endpoints that only they reach are
left out of the comparison with its report. Commands, with ``R`` and ``PNR``
as in the top's record:

.. code-block:: text

   for corner in SS FF; do
     for parasitics in extract $R/signoff/l2_slice/parasitics/$corner.spef; do
       name=$([ $parasitics = extract ] && echo flow || echo signoff)
       LEVEL=l2_slice CORNER=$corner PARASITICS=$parasitics LAYOUT=$R/l2_slice/final/final.odb \
         OUTPUT=build/correlation/l2_slice/${corner}_$name \
         $PNR -no_splash -exit -threads 4 scripts/rc_correlation.tcl
     done
   done
   python3 scripts/rc_correlation.py --def $R/l2_slice/final/final.def \
     --flow build/correlation/l2_slice/SS_flow --signoff build/correlation/l2_slice/SS_signoff \
     --other-corner build/correlation/l2_slice/FF_flow build/correlation/l2_slice/FF_signoff \
     --flow-spef build/correlation/l2_slice/SS_flow.spef --signoff-spef $R/signoff/l2_slice/parasitics/SS.spef \
     --rules /opt/orfs/flow/platforms/asap7/rcx_patterns.rules \
     --signoff-timing $R/signoff/l2_slice/timing/func/SS/sta.tsv --output build/correlation/l2_slice/SS

The FF comparison is the same with the corners swapped and ``--checks hold``.
Every table below was written by the script (commit ad87440).

Results
-------

Slow corner:

============================================================ ====== =============== ===== =====
figure                                                       median 90th percentile worst least
============================================================ ====== =============== ===== =====
slew ratio, sign-off / flow                                  1.001  1.019           1.059 0.882
slew difference, ps                                          +0.3   +3.6            +9.1  -24.2
net resistance ratio, sign-off / flow                        1.008  1.017           1.023 1.005
net capacitance ratio, sign-off / flow                       0.978  1.005           1.045 0.844
net capacitance ratio, all 773 nets from 10 fF               0.969  1.014           1.217 0.833
slew ratio, all 11686 nets from 40 ps                        0.978  0.996           1.199 0.860
slew ratio, all 4118 nets from 80 ps                         0.975  1.005           1.145 0.860
slew ratio, larger of two corners, all 11686 nets from 40 ps 0.978  0.996           1.199 0.860
setup slack, flow - sign-off parasitics, ps                  -5.3   -1.0            +0.4  -18.6
setup slack, flow - sign-off's report, ps                    -10.3  -0.0            +1.1  -23.2
hold slack, flow - sign-off parasitics, ps                   +0.4   +1.7            +3.9  -8.4
hold slack, flow - sign-off's report, ps                     +0.4   +1.6            +3.9  -8.2
============================================================ ====== =============== ===== =====

Fast corner:

============================================================ ====== =============== ===== =====
figure                                                       median 90th percentile worst least
============================================================ ====== =============== ===== =====
slew ratio, sign-off / flow                                  1.006  1.026           1.171 0.889
slew difference, ps                                          +0.9   +3.7            +12.7 -14.2
net resistance ratio, sign-off / flow                        1.007  1.016           1.026 1.003
net capacitance ratio, sign-off / flow                       0.971  1.000           1.026 0.835
net capacitance ratio, all 773 nets from 10 fF               0.969  1.014           1.217 0.833
slew ratio, all 3750 nets from 40 ps                         0.981  1.019           1.225 0.870
slew ratio, all 234 nets from 80 ps                          1.006  1.028           1.171 0.889
slew ratio, larger of two corners, all 11686 nets from 40 ps 0.978  0.996           1.199 0.860
hold slack, flow - sign-off parasitics, ps                   +0.4   +0.9            +2.2  -0.4
hold slack, flow - sign-off's report, ps                     +0.4   +0.9            +1.5  -2.7
============================================================ ====== =============== ===== =====

The slice agrees more closely than the top. The worst slews, 401.3 and
387.9 ps, are at the data inputs of ``u_data_array.g_way[7].u_ram.u_macro``
and agree within 1%.
Resistance per um equals the rules' figures on every layer in both
extractions:

===== ====== ======= ========== ====== ======= ================ ============ =======
layer R unit rules R sign-off R flow R R ratio sign-off C aF/um flow C aF/um C ratio
===== ====== ======= ========== ====== ======= ================ ============ =======
M2    ohm/um 29.7    29.69      29.72  0.999   223.8            254.3        0.880
M3    ohm/um 31.3    31.29      31.28  1.001   135.7            152.8        0.889
M4    ohm/um 18.0    18.03      18.03  1.000   154.0            163.3        0.943
M5    ohm/um 19.0    18.99      18.99  1.000   155.5            165.0        0.942
M6    ohm/um 11.9    11.90      11.87  1.002   134.4            133.6        1.006
V1    ohm            17.58      17.19  1.023
V2    ohm            17.81      16.97  1.049
V3    ohm            17.68      17.04  1.037
V4    ohm            12.21      11.68  1.046
V5    ohm            12.16      11.68  1.041
===== ====== ======= ========== ====== ======= ================ ============ =======

Margins
-------

The slice's ECO stage repaired slew and load with no margin. Taking each net's
larger slew of the two corners, the ratio reaches 1.199 over every net from
40 ps, which needs 16.6%, and the wire capacitance ratio reaches 1.217 over
every net from 10 fF, which needs 17.8%. ``flow/l2_slice/eco.tcl`` now runs
``repair_design`` with 20% of each limit in hand for both (``eco_slew_margin``).
On the 200 worst endpoints of each check, sign-off's reported setup slack
lies at most 1.1 ps below the flow's, and its hold slack at most 3.9 ps at SS
and 1.5 ps at FF, all within the 10 ps that the stage repairs to, so those
margins stay.

On the release build the slice's ECO stage found no violation
(``eco: setup 73.1 ps, hold 9.3 ps, 0 slew and 0 load violations``) and
passed the routed slice on unchanged, so the margin would not have acted
there, and the changed stage was not run.

Tables
------

The endpoints where the flow reads most above sign-off's report, among the
200 worst of each check. Setup at SS:

================================================== ======= ====================== ==================== =========
endpoint                                           flow ps sign-off parasitics ps sign-off's report ps offset ps
================================================== ======= ====================== ==================== =========
``u_capacity.walk_active$_SDFFE_PP0P_/D``          +118.9  +118.5                 +117.7               +1.1
``u_capacity.walk_count[4]$_SDFFE_PP0P_/D``        +128.1  +128.0                 +127.3               +0.8
``u_capacity.walk_count[6]$_SDFFE_PP0P_/D``        +126.6  +126.5                 +125.8               +0.7
``u_capacity.walk_count[7]$_SDFFE_PP0P_/D``        +127.8  +127.8                 +127.1               +0.7
``u_capacity.walk_count[8]$_SDFFE_PP0P_/D``        +119.8  +119.8                 +119.1               +0.6
``u_capacity.walk_count[5]$_SDFFE_PP0P_/D``        +123.9  +123.9                 +123.3               +0.6
``u_capacity.walk_count[2]$_SDFFE_PP0P_/D``        +119.7  +119.9                 +119.2               +0.5
``u_capacity.window_hits_upper[1]$_SDFFE_PP0P_/D`` +138.3  +138.9                 +137.8               +0.5
``u_capacity.window_hits_upper[2]$_SDFFE_PP0P_/D`` +139.2  +139.8                 +138.8               +0.4
``u_capacity.walk_all$_SDFFE_PP0P_/D``             +160.3  +160.0                 +159.9               +0.4
================================================== ======= ====================== ==================== =========

Hold at SS:

============================================================ ======= ====================== ==================== =========
endpoint                                                     flow ps sign-off parasitics ps sign-off's report ps offset ps
============================================================ ======= ====================== ==================== =========
``u_data_array.g_lb[0].data_q[3]$_DFF_P_/SI``                +45.5   +41.6                  +41.6                +3.9
``u_data_array.g_wbuf[1].entry_q[105]$_DFF_P_/SI``           +48.1   +44.9                  +44.9                +3.2
``u_data_array.g_lb[0].data_q[59]$_DFF_P_/SI``               +45.7   +42.6                  +42.6                +3.1
``u_data_array.g_lb[0].data_q[117]$_DFF_P_/SI``              +47.5   +44.6                  +44.5                +2.9
``u_data_array.g_wbuf[0].entry_q[116]$_DFF_P_/SI``           +45.9   +43.0                  +43.0                +2.8
``u_data_array.g_wbuf[2].entry_q[47]$_DFF_P_/SI``            +46.4   +43.7                  +43.7                +2.7
``u_way_pred.g_changes.g_set[6].changes_q[0]$_SDFF_PP0_/SI`` +46.7   +44.3                  +44.3                +2.3
``u_data_array.g_lb[0].data_q[7]$_DFF_P_/SI``                +40.6   +38.3                  +38.4                +2.2
``u_way_pred.g_set[24].plru_q[3]$_SDFF_PP0_/SI``             +47.0   +44.7                  +44.8                +2.2
``u_way_pred.g_set[31].plru_q[0]$_SDFF_PP0_/SI``             +46.5   +44.4                  +44.3                +2.1
============================================================ ======= ====================== ==================== =========

Hold at FF:

============================================================= ======= ====================== ==================== =========
endpoint                                                      flow ps sign-off parasitics ps sign-off's report ps offset ps
============================================================= ======= ====================== ==================== =========
``u_way_pred.g_set[63].plru_q[0]$_SDFF_PP0_/SI``              +13.2   +11.7                  +11.7                +1.5
``u_data_array.g_lb[11].data_q[46]$_DFF_P_/SI``               +14.8   +13.3                  +13.3                +1.5
``u_data_array.g_wbuf[1].entry_q[105]$_DFF_P_/SI``            +14.8   +13.3                  +13.3                +1.5
``u_way_pred.g_changes.g_set[30].changes_q[0]$_SDFF_PP0_/SI`` +14.0   +12.5                  +12.5                +1.5
``u_data_array.g_wbuf[10].entry_q[114]$_DFF_P_/SI``           +14.0   +12.7                  +12.6                +1.3
``u_way_pred.g_set[42].awake_q[6]$_SDFF_PP0_/SI``             +14.3   +12.9                  +12.9                +1.3
``u_data_array.g_wbuf[8].entry_q[26]$_DFF_P_/SI``             +14.4   +13.2                  +13.2                +1.2
``u_way_pred.g_set[58].plru_q[6]$_SDFF_PP0_/SI``              +14.0   +12.8                  +12.8                +1.2
``u_way_pred.g_set[24].plru_q[3]$_SDFF_PP0_/SI``              +11.8   +10.6                  +10.6                +1.1
``u_way_pred.g_changes.g_set[40].changes_q[0]$_SDFF_PP0_/SI`` +14.4   +13.3                  +13.3                +1.1
============================================================= ======= ====================== ==================== =========

The 200 nets with sign-off's worst load pin slew at SS (resistance and
capacitance as sign-off's over the flow's):

=========== ================================================== =========== ======= ===== ========= ============================= =========== ==========
net         load                                               sign-off ps flow ps ratio length um layers (% of length)          R ohm (s/f) C fF (s/f)
=========== ================================================== =========== ======= ===== ========= ============================= =========== ==========
``net1718`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[114]`` 401.3       398.6   1.007 220       M6:65 M5:14 M3:13 M4:8        4234/4198   28.7/29.4
``net4695`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[14]``  387.9       384.6   1.008 216       M6:71 M3:17 M5:9              4055/4025   27.1/27.7
``net4007`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[69]``  336.8       333.4   1.010 203       M6:76 M5:13 M3:8              3596/3564   27.5/28.0
``net3495`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[9]``   322.7       320.1   1.008 203       M6:76 M5:14 M3:8              3597/3565   25.1/25.5
``net4733`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[98]``  317.7       315.4   1.007 192       M6:80 M3:17                   3476/3449   23.5/24.1
``net4966`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[111]`` 309.5       306.5   1.010 193       M6:74 M3:13 M4:8 M5:6         3449/3423   22.8/23.1
``net4005`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[63]``  302.1       300.0   1.007 199       M6:77 M5:15                   3342/3314   25.1/25.5
``net1508`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[85]``  301.7       300.9   1.003 204       M6:76 M5:16 M3:7              3445/3418   23.7/24.5
``net4852`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[105]`` 301.4       299.4   1.007 206       M6:73 M3:14 M5:9              3572/3552   22.2/22.5
``net3782`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[7]``   301.0       303.4   0.992 225       M6:79 M5:20                   3334/3314   24.2/25.8
``net4696`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[23]``  297.5       291.5   1.021 209       M6:74 M5:24                   3251/3230   29.6/29.9
``net4699`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[71]``  297.2       298.1   0.997 203       M6:76 M5:19                   3295/3270   27.0/28.3
``net3501`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[21]``  293.7       294.3   0.998 186       M6:76 M3:9 M4:9 M5:6          3121/3099   24.8/26.0
``net3787`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[16]``  290.1       289.5   1.002 187       M6:82 M3:9 M5:8               3224/3196   25.2/26.4
``net4690`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[117]`` 288.9       285.8   1.011 196       M6:78 M5:12 M3:8              3308/3282   25.5/26.0
``net4654`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[27]``  287.9       291.5   0.988 190       M6:79 M3:16                   3366/3342   20.2/21.9
``net4710`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[41]``  284.8       283.8   1.004 193       M6:79 M3:11 M5:7              3208/3188   23.7/24.5
``net5003`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[30]``  283.2       282.0   1.005 185       M6:77 M3:13 M4:8              3140/3120   22.2/23.0
``net1480`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[81]``  282.3       281.0   1.005 200       M6:72 M5:19 M4:7              3298/3273   25.8/26.5
``net3905`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[86]``  281.2       280.2   1.003 187       M6:81 M3:15                   3196/3175   21.3/22.0
``net3510`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[52]``  280.5       283.6   0.989 218       M6:73 M5:26                   3301/3283   23.3/25.2
``net4681`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[79]``  279.6       279.1   1.002 192       M6:74 M5:11 M4:8 M3:6         3181/3159   25.6/26.9
``net3903`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[82]``  279.4       277.8   1.006 187       M6:76 M5:9 M4:8 M3:6          3089/3066   23.5/24.1
``net3497`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[13]``  278.7       277.2   1.005 185       M6:77 M3:12 M4:8              3202/3179   20.3/20.6
``net4743`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[17]``  276.9       275.9   1.004 184       M6:77 M3:15 M4:8              3245/3222   20.4/20.9
``net4741`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[5]``   276.1       273.0   1.011 207       M6:75 M5:21                   3218/3197   25.4/25.7
``net8589`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[56]``  271.8       268.1   1.014 179       M6:86 M5:7                    2878/2852   25.5/25.9
``net4844`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[29]``  268.6       268.1   1.002 188       M6:76 M5:8 M4:8 M3:8          3079/3059   22.0/22.6
``net4712`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[93]``  266.1       266.1   1.000 187       M6:82 M5:9 M3:6               3109/3083   20.8/21.5
``net5029`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[28]``  263.8       262.1   1.007 184       M6:83 M3:13                   3067/3046   19.9/20.2
``net3882`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[25]``  262.8       261.3   1.006 184       M6:82 M3:14                   3118/3097   20.0/20.3
``net1529`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[88]``  258.2       255.6   1.010 190       M6:82 M5:16                   2911/2888   23.8/24.3
``net4665`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[55]``  257.7       252.4   1.021 196       M6:87 M5:10                   2861/2842   28.0/28.2
``net4683`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[83]``  254.8       250.7   1.016 195       M6:79 M5:19                   2948/2928   27.2/27.6
``net4662`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[46]``  254.2       255.5   0.995 203       M6:86 M5:13                   3060/3036   23.8/25.2
``net3982`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[24]``  252.7       255.2   0.990 184       M6:84 M5:8 M3:6               2921/2900   21.3/22.7
``net4016`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[121]`` 247.9       246.4   1.006 185       M6:81 M5:13                   2845/2824   21.1/21.5
``net4655`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[31]``  247.8       246.1   1.007 185       M6:82 M5:14                   2766/2747   24.0/24.7
``net4659`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[40]``  245.8       244.1   1.007 175       M6:81 M4:8 M3:6               2846/2823   22.6/23.4
``net1725`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[115]`` 238.5       234.1   1.019 176       M6:98                         2406/2389   28.7/28.8
``net4684`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[84]``  237.3       240.0   0.989 184       M6:83 M5:10                   2801/2784   19.8/21.0
``net1550`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[91]``  237.2       234.4   1.012 174       M6:99                         2361/2345   20.4/20.4
``net4732`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[87]``  236.6       238.5   0.992 177       M6:98                         2409/2392   20.4/21.3
``net4693`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[37]``  236.5       233.1   1.014 198       M6:85 M5:12                   2967/2945   25.1/25.6
``net3509`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[48]``  235.1       238.1   0.987 172       M6:83 M3:9 M4:8               2772/2754   18.2/19.5
``net3789`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[26]``  234.0       232.3   1.007 186       M6:82 M5:16                   2722/2706   20.9/21.2
``net4663`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[47]``  232.4       231.8   1.003 201       M6:86 M5:13                   2884/2867   20.5/21.0
``net3895`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[42]``  231.5       229.7   1.008 174       M6:88 M5:9                    2642/2620   22.0/22.5
``net1129`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[32]``  229.1       228.7   1.002 177       M6:98                         2428/2410   18.7/18.9
``net4959`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[120]`` 228.9       233.0   0.982 175       M6:99                         2364/2348   18.4/20.0
``net4735`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[102]`` 228.2       228.1   1.000 175       M6:99                         2370/2353   18.4/18.7
``net4700`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[108]`` 227.5       229.8   0.990 175       M6:99                         2365/2349   18.2/19.2
``net4749`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[104]`` 227.5       229.9   0.989 175       M6:99                         2365/2349   18.2/19.2
``net4373`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[45]``  227.2       225.6   1.007 171       M6:89 M3:8                    2604/2588   20.4/20.6
``net4740`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[125]`` 226.2       225.1   1.005 174       M6:99                         2363/2347   18.0/17.8
``net4744`` ``load_slew8801/A``                                224.6       218.0   1.030 111       M3:40 M6:33 M5:14 M4:12       2755/2739   18.6/18.8
``net3893`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[38]``  224.2       222.5   1.008 172       M6:89 M5:9                    2479/2460   23.5/23.7
``net4711`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[64]``  219.6       215.9   1.017 195       M6:89 M5:9                    2810/2791   24.0/24.2
``net3894`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[39]``  218.5       216.9   1.007 173       M6:89 M5:8                    2537/2519   21.6/21.7
``net4677`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[68]``  216.3       216.2   1.000 194       M6:89 M5:10                   2793/2774   22.9/23.9
``net4703`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[73]``  215.5       212.9   1.012 171       M6:90 M5:8                    2441/2424   19.8/19.8
``net1213`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[44]``  214.7       212.7   1.009 172       M6:90 M5:8                    2471/2452   19.7/19.7
``net3525`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[116]`` 214.1       210.3   1.018 156       M6:98                         2166/2150   27.0/27.3
``net4658`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[36]``  213.1       214.9   0.992 170       M6:89 M5:8                    2440/2422   20.2/21.6
``net4714`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[101]`` 209.6       208.4   1.006 170       M6:90 M5:8                    2425/2409   19.2/19.6
``net4689`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[103]`` 207.1       206.6   1.003 170       M6:90                         2475/2458   17.6/17.7
``net1543`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[90]``  206.1       204.3   1.009 175       M6:98                         2376/2360   19.5/19.4
``net1452`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[77]``  203.2       200.7   1.012 171       M6:89 M5:7                    2438/2422   24.2/24.2
``net5703`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[61]``  203.0       201.6   1.007 174       M6:99                         2361/2345   18.9/18.8
``net8574`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[57]``  202.4       200.9   1.008 112       M6:73 M4:16 M2:6              1868/1853   15.2/15.3
``_10678_`` ``rebuffer180/A``                                  201.2       212.8   0.946 57        M3:72 M5:17 M4:8              2560/2522   9.5/10.3
``net4653`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[20]``  199.6       199.0   1.003 161       M6:87 M4:10                   2392/2373   21.0/21.4
``net4964`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[67]``  199.6       195.4   1.021 183       M6:83 M5:14                   2681/2664   24.9/25.3
``net934``  ``load_slew8780/A``                                199.2       200.4   0.994 98        M3:40 M6:37 M4:16 M5:7        2436/2419   11.3/11.9
``net6054`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[112]`` 197.1       193.7   1.018 184       M6:94                         2622/2602   22.2/22.4
``net4737`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[113]`` 195.2       196.8   0.992 158       M6:97                         2181/2165   21.0/22.1
``net1288`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[54]``  195.1       192.8   1.012 157       M6:97                         2209/2192   20.4/20.5
``net4728`` ``load_slew8799/A``                                193.0       194.4   0.993 111       M3:42 M6:34 M5:12 M4:11       2867/2847   15.0/15.7
``net5147`` ``_24731_/C1``                                     192.9       210.2   0.918 90        M2:37 M4:29 M6:19 M5:9 M3:6   3585/3520   19.7/21.8
``net3784`` ``load_slew8786/A``                                192.1       192.1   1.000 107       M6:44 M3:41 M5:11             2737/2715   14.9/15.3
``net8585`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[19]``  191.3       192.2   0.995 111       M6:86 M4:12                   1605/1593   13.6/14.1
``net8575`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[94]``  191.1       191.2   0.999 112       M6:65 M4:32                   1734/1724   13.2/13.5
``net4001`` ``load_slew8789/A``                                190.8       191.4   0.997 112       M3:47 M6:42 M5:6              2980/2958   13.9/14.4
``net8567`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[96]``  190.7       190.2   1.003 109       M6:76 M4:22                   1637/1626   13.3/13.5
``net6057`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[92]``  190.3       186.7   1.019 183       M6:94                         2529/2512   22.2/22.4
``net4748`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[62]``  189.6       189.5   1.001 185       M6:83 M5:15                   2766/2746   23.5/24.9
``net784``  ``_24430_/B2``                                     189.6       185.1   1.024 43        M6:71 M5:9 M2:8 M4:6 M3:6     995/983     10.3/10.1
``net4706`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[97]``  188.7       186.9   1.010 156       M6:98                         2168/2152   18.6/18.9
``net8581`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[1]``   188.3       190.2   0.990 112       M6:65 M4:33                   1820/1806   12.5/13.1
``net8580`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[2]``   188.0       189.9   0.990 113       M6:64 M4:32                   1812/1800   12.3/12.9
``net3622`` ``_24831_/C1``                                     187.4       199.7   0.939 87        M2:35 M4:30 M6:25 M5:5        3133/3079   19.6/21.2
``net8583`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[18]``  187.3       187.2   1.000 108       M6:88 M4:12                   1544/1532   13.0/13.3
``net8572`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[0]``   186.4       186.4   1.000 108       M6:88 M4:12                   1548/1537   13.2/13.2
``_14186_`` ``u_data_array.hit_q[7]$_DFFE_PP_/D``              186.1       180.3   1.032 48        M6:65 M4:34                   860/853     11.4/11.1
``net4676`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[66]``  185.1       184.1   1.006 170       M6:90 M5:6                    2478/2460   18.2/18.1
``net4678`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[70]``  184.2       182.5   1.009 165       M6:93                         2339/2322   19.4/19.7
``net3618`` ``_24815_/C1``                                     184.0       202.5   0.909 87        M2:44 M4:28 M6:17 M3:8        3599/3536   18.9/21.0
``_03464_`` ``_24555_/A2``                                     183.6       192.4   0.954 40        M4:41 M2:27 M3:23 M5:9        1504/1482   8.9/9.5
``net8579`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[59]``  182.7       183.2   0.998 108       M6:88 M4:12                   1540/1529   12.2/12.5
``net8568`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[15]``  182.3       182.0   1.002 108       M6:88 M4:12                   1540/1529   12.1/12.2
``net6065`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[75]``  182.2       183.2   0.994 172       M6:88 M5:7                    2523/2506   21.3/22.0
``_13645_`` ``_24856_/A1``                                     181.8       179.1   1.015 43        M6:51 M4:19 M5:16 M2:12       1033/1020   10.3/10.2
``_13490_`` ``_24699_/C1``                                     181.7       205.9   0.882 86        M2:56 M4:23 M3:12 M6:7        3884/3817   17.5/20.2
``net3582`` ``_24659_/C1``                                     181.0       175.0   1.035 85        M6:86 M5:7 M4:5               1532/1514   21.0/20.6
``net8570`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[11]``  180.3       179.6   1.004 108       M6:88 M2:7 M4:5               1666/1654   11.0/11.0
``net8573`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[53]``  180.2       180.0   1.002 108       M6:88 M2:7 M4:5               1663/1650   11.0/11.1
``net4702`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[51]``  180.2       179.9   1.002 156       M6:98                         2138/2122   16.1/16.6
``_03296_`` ``_24355_/B2``                                     180.2       176.9   1.019 37        M6:64 M4:17 M3:13 M2:6        997/982     8.7/8.6
``net4664`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[50]``  180.0       179.6   1.002 156       M6:98                         2149/2133   16.2/16.4
``net8588`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[74]``  180.0       179.6   1.002 108       M6:88 M4:12                   1548/1537   11.4/11.6
``_03510_`` ``rebuffer883/A``                                  180.0       180.8   0.995 39        M6:44 M5:39 M3:10             1054/1039   9.1/9.2
``net8577`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[8]``   179.9       182.2   0.987 108       M6:88 M2:7 M4:5               1665/1653   11.0/11.6
``net8571`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[12]``  179.9       182.5   0.985 108       M6:88 M2:7 M4:5               1665/1653   11.0/11.7
``net8584`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[10]``  179.7       178.8   1.005 108       M6:88 M2:7 M4:5               1667/1655   11.0/10.9
``net8566`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[89]``  179.2       178.4   1.005 108       M6:88 M4:12                   1540/1529   11.4/11.4
``net8582`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[3]``   178.8       178.6   1.001 108       M6:88 M4:12                   1540/1529   11.3/11.4
``_02538_`` ``_24444_/A2``                                     178.3       185.2   0.963 40        M4:57 M2:22 M6:12 M5:6        1414/1390   8.6/9.1
``net6059`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[106]`` 177.8       176.3   1.008 178       M6:96                         2491/2472   20.2/20.4
``_03393_`` ``_24783_/B2``                                     177.8       179.2   0.992 38        M6:42 M5:28 M3:18 M4:11       1157/1139   8.6/8.7
``net1588`` ``load_slew8783/A``                                177.5       177.8   0.998 101       M6:47 M3:26 M5:24             2241/2226   15.3/15.7
``net4679`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[72]``  177.4       175.4   1.012 164       M6:93                         2302/2285   18.7/18.7
``_10470_`` ``_21766_/B1``                                     176.8       173.8   1.018 43        M4:77 M2:18                   1057/1051   10.2/10.2
``net6069`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[58]``  176.7       173.1   1.021 162       M6:81 M4:16                   2336/2323   25.7/26.1
``net8586`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[110]`` 176.7       176.9   0.999 108       M6:88 M4:12                   1542/1531   10.8/11.0
``net8587`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[34]``  176.7       176.8   0.999 108       M6:88 M4:12                   1542/1531   10.8/11.0
``net8565`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[80]``  176.6       179.2   0.985 108       M6:88 M4:12                   1542/1531   10.8/11.5
``net8563`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[4]``   176.6       179.3   0.984 108       M6:88 M4:12                   1542/1531   10.8/11.6
``net8569`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[35]``  176.5       176.3   1.001 108       M6:88 M4:12                   1540/1529   10.8/10.9
``net8576`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[33]``  176.4       176.8   0.998 108       M6:88 M4:12                   1540/1529   10.8/11.0
``net8578`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[49]``  176.2       175.8   1.002 108       M6:88 M4:12                   1540/1529   10.8/10.8
``net4623`` ``_24643_/A2``                                     175.6       179.8   0.977 46        M6:51 M5:35 M3:8              1349/1327   9.1/9.4
``_13597_`` ``_24808_/A1``                                     175.3       172.8   1.014 44        M6:93 M4:7                    692/687     9.9/9.9
``net3607`` ``_24763_/C1``                                     175.0       194.1   0.902 86        M2:53 M4:25 M6:12 M3:9        3773/3706   17.0/19.2
``_03320_`` ``rebuffer797/A``                                  174.6       174.9   0.998 46        M6:33 M5:33 M4:28             1249/1230   8.8/8.8
``_03928_`` ``_25754_/B2``                                     174.3       179.5   0.971 34        M5:73 M3:13 M4:9              1176/1159   7.7/8.1
``_03940_`` ``_22075_/A``                                      174.2       178.1   0.978 30        M3:50 M5:39 M2:7              1178/1162   6.5/6.8
``_13437_`` ``_24648_/A1``                                     173.8       167.5   1.038 41        M6:91 M4:6                    679/673     9.8/9.4
``_13517_`` ``_24728_/A1``                                     173.2       169.7   1.021 44        M6:84 M5:10                   783/775     9.7/9.5
``net807``  ``_24505_/B2``                                     172.7       175.8   0.982 45        M6:73 M5:18 M4:7              1146/1126   9.8/10.0
``_03509_`` ``_24735_/A2``                                     172.7       174.1   0.992 38        M5:45 M6:41 M3:9              1062/1046   8.2/8.3
``net4609`` ``_24495_/B2``                                     172.7       174.0   0.992 41        M6:72 M5:14 M4:7              932/920     9.8/9.9
``net3615`` ``_24803_/C1``                                     172.5       186.6   0.924 82        M2:52 M4:36 M6:7              2772/2742   18.3/20.2
``net1587`` ``rebuffer1581/A``                                 172.2       180.7   0.953 53        M5:63 M3:19 M4:12             1764/1738   10.4/11.0
``net6056`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[126]`` 171.7       170.7   1.006 178       M6:97                         2442/2424   18.5/18.7
``net3581`` ``_24655_/C1``                                     171.6       189.8   0.904 83        M2:74 M6:18                   2817/2791   18.5/20.7
``net4621`` ``_24510_/A2``                                     171.5       176.6   0.971 42        M4:38 M6:30 M2:17 M3:13       1408/1386   9.1/9.5
``net3625`` ``_24843_/C1``                                     171.2       180.4   0.949 87        M2:42 M6:32 M4:16 M3:7        3089/3041   18.7/19.8
``net4947`` ``load_slew8803/A``                                170.9       167.3   1.021 104       M5:51 M6:37 M4:12             1913/1903   15.2/15.7
``_02551_`` ``_24509_/A2``                                     170.5       173.1   0.985 37        M6:51 M2:33 M4:12             1168/1151   8.1/8.3
``_13505_`` ``_24716_/A1``                                     170.4       176.6   0.965 44        M4:40 M6:37 M2:19             1101/1089   9.6/10.0
``net6064`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[100]`` 170.3       167.4   1.017 175       M6:98                         2380/2364   20.7/20.4
``_03501_`` ``_24703_/A2``                                     170.2       175.2   0.971 39        M6:44 M5:29 M3:18 M4:7        1075/1060   8.1/8.5
``_03462_`` ``rebuffer870/A``                                  170.1       172.7   0.985 38        M6:38 M5:36 M4:15 M3:8        1112/1095   8.4/8.6
``_04024_`` ``_22344_/A``                                      170.1       176.6   0.964 41        M3:38 M5:24 M6:17 M4:13 M2:7  1608/1583   7.9/8.4
``_03338_`` ``_24563_/B2``                                     170.1       174.9   0.973 40        M6:27 M5:19 M4:19 M3:18 M2:17 1346/1324   8.1/8.4
``_13477_`` ``_24688_/A1``                                     170.1       165.0   1.031 39        M6:76 M5:18 M2:5              763/754     9.6/9.3
``_03496_`` ``_24683_/B2``                                     169.7       173.4   0.979 37        M6:36 M3:29 M5:25 M4:8        1231/1212   7.9/8.2
``net4750`` ``load_slew8802/A``                                169.7       172.1   0.986 107       M6:36 M3:26 M5:24 M4:13       2438/2423   13.1/13.7
``_03381_`` ``_24735_/B2``                                     169.6       174.4   0.972 46        M5:35 M6:34 M3:18 M4:9        1252/1236   8.0/8.3
``net3584`` ``_24667_/C1``                                     169.2       170.7   0.991 88        M6:69 M4:13 M5:10 M2:7        2070/2038   19.2/19.5
``_10377_`` ``rebuffer4959/A``                                 168.9       175.2   0.964 44        M5:70 M3:23                   1305/1291   9.0/9.5
``net774``  ``_24385_/B2``                                     168.6       166.5   1.012 39        M6:70 M5:25                   899/886     9.5/9.4
``_02554_`` ``_24524_/A2``                                     168.5       167.9   1.004 39        M6:66 M2:13 M4:13 M5:7        1096/1077   7.9/7.9
``net3934`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[124]`` 168.4       170.4   0.988 177       M6:98                         2399/2383   18.3/19.3
``net794``  ``_24465_/B2``                                     168.4       177.3   0.950 46        M2:36 M6:32 M4:15 M3:11 M5:6  1661/1634   8.9/9.6
``_13465_`` ``_24676_/A1``                                     167.8       168.2   0.998 46        M6:88 M3:6 M5:5               802/795     9.4/9.5
``_02566_`` ``_24578_/A2``                                     167.7       170.7   0.982 34        M6:63 M2:19 M4:10 M3:6        999/984     8.0/8.2
``_13513_`` ``_24724_/A1``                                     167.4       162.4   1.031 43        M6:88 M4:11                   697/691     9.4/9.1
``_13429_`` ``_24640_/A1``                                     167.4       160.3   1.044 37        M6:69 M4:18 M5:13             696/690     9.4/9.0
``_04113_`` ``_22641_/A``                                      166.7       174.8   0.953 28        M3:40 M5:39 M2:16             1214/1193   5.6/6.2
``_04093_`` ``_22576_/A``                                      166.4       173.0   0.961 28        M5:57 M3:18 M6:13 M2:8        1114/1095   6.0/6.5
``net769``  ``_24370_/B2``                                     166.1       167.3   0.992 42        M6:58 M5:16 M4:16 M3:9        1057/1042   9.3/9.4
``net3606`` ``_24759_/C1``                                     166.0       163.9   1.013 84        M6:77 M5:8 M3:8               1764/1742   19.2/19.1
``net6076`` ``u_data_array.g_way[7].u_ram.u_macro/wd_in[127]`` 165.9       165.2   1.005 175       M6:98                         2382/2366   18.1/18.3
``net4010`` ``load_slew8791/A``                                165.6       163.8   1.011 101       M6:48 M5:38 M3:12             1986/1974   14.1/14.4
``net3571`` ``_24595_/C1``                                     165.6       174.4   0.949 82        M2:36 M6:35 M4:15 M5:8 M3:6   2617/2580   17.8/19.0
``_03470_`` ``_24579_/B2``                                     165.4       174.3   0.949 38        M5:34 M4:28 M2:22 M6:8 M3:8   1425/1400   7.7/8.4
``_11014_`` ``_22287_/A1``                                     165.4       173.5   0.953 42        M5:61 M3:34                   1456/1436   9.2/9.8
``_11225_`` ``_22478_/A1``                                     165.3       173.5   0.953 41        M5:58 M3:33                   1488/1467   9.1/9.6
``_03955_`` ``_22153_/A``                                      165.3       172.9   0.956 34        M5:47 M3:27 M4:18 M2:7        1382/1359   7.1/7.6
``_02548_`` ``_24494_/A2``                                     165.2       160.9   1.027 35        M6:81 M4:15                   815/802     7.8/7.5
``net3623`` ``_24835_/C1``                                     165.2       163.0   1.014 91        M6:85 M5:11                   1765/1741   19.0/18.9
``_13489_`` ``_24700_/A1``                                     165.1       158.3   1.043 39        M6:86 M4:13                   649/643     9.3/8.9
``_13354_`` ``_24563_/C1``                                     165.1       172.0   0.960 85        M6:44 M2:29 M4:13 M5:8        2506/2472   18.0/18.8
``_04157_`` ``_22728_/A``                                      164.9       170.0   0.970 26        M5:61 M3:17 M4:10 M6:7 M2:5   1035/1016   5.5/5.9
``_10348_`` ``rebuffer1550/A``                                 164.8       171.2   0.963 48        M3:62 M5:31                   1787/1768   9.5/9.9
``_03929_`` ``_25769_/A2``                                     164.7       171.7   0.959 34        M5:78 M4:10 M3:6 M2:5         1086/1072   7.5/8.0
``net3577`` ``_24631_/C1``                                     164.6       158.9   1.036 82        M6:88 M4:6                    1407/1392   19.2/18.6
``_02658_`` ``_24364_/B2``                                     164.6       171.4   0.960 38        M6:40 M2:26 M4:24 M5:8        1075/1062   7.8/8.3
``net3612`` ``_24787_/C1``                                     164.6       171.5   0.960 83        M6:42 M2:29 M4:24             2473/2436   18.2/19.2
``_13461_`` ``_24672_/A1``                                     164.4       164.5   1.000 44        M4:37 M6:26 M5:24 M2:8 M3:5   1097/1085   9.1/9.2
``_02642_`` ``_24882_/A2``                                     164.4       174.8   0.941 40        M2:40 M4:24 M6:23 M3:13       1609/1582   7.6/8.3
``net3631`` ``_24875_/C1``                                     164.4       155.2   1.059 75        M6:79 M4:10 M2:9              1377/1366   18.9/18.4
``_13504_`` ``u_data_array.g_lb[0].data_q[84]$_DFF_P_/D``      164.2       171.4   0.958 26        M3:53 M4:31 M2:16             1479/1449   3.6/4.3
``net381``  ``_24514_/B2``                                     164.1       162.7   1.008 43        M6:71 M4:22                   1015/1001   8.7/8.7
``net3570`` ``_24591_/C1``                                     163.9       171.0   0.958 79        M2:38 M4:29 M6:28             2459/2428   17.3/18.5
``_13784_`` ``_27334_/A2``                                     163.6       169.6   0.965 33        M5:46 M3:30 M2:12 M6:10       1333/1311   6.1/6.5
``net866``  ``_24525_/A2``                                     163.6       163.7   0.999 36        M4:56 M6:25 M3:11 M2:6        1025/1011   8.8/8.8
``_13488_`` ``u_data_array.g_lb[4].data_q[80]$_DFF_P_/D``      163.4       171.4   0.953 26        M3:47 M4:19 M5:17 M2:17       1481/1447   3.9/4.6
``net3594`` ``_24711_/C1``                                     163.4       172.5   0.947 77        M2:51 M6:34 M4:7 M3:6         2400/2374   17.3/18.8
=========== ================================================== =========== ======= ===== ========= ============================= =========== ==========

==============
Table of runs
==============

Every run that decided something is listed in this table, newest last. WNS
and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 10% on the memories. Hold is read with ideal clocks before the
clock tree. Figures that rest on the typical-only memory views are estimates.
Each run's record is named in the last column. Sign-off rows give the
sign-off's own worst slacks over every mode and corner and its synthesis
cell count; route rows give the flow's figures and the cells after
routing. Global route rows (gl. route) give the flow's figures at that stage,
and ECO rows the hold that the scan-mode ECO stage reads at FF under the
shift mode's constraints, with the cells after it.

===  ========  ==========  ======  ==========  =========  ========  =========  ====  ============  =================================
Run  Level     Stage       LANES   WNS (ps)    TNS (ps)   Hold      Overflow   DRC   Cells         Record
===  ========  ==========  ======  ==========  =========  ========  =========  ====  ============  =================================
1    sbu_part  synthesis   8       n/a         n/a        n/a       n/a        n/a   114,040       flow_first_synthesis.rst
2    sbu       synthesis   8       n/a         n/a        n/a       n/a        n/a   97,603        flow_first_synthesis.rst
3    sbu_part  synthesis   4       n/a         n/a        n/a       n/a        n/a   79,841        flow_first_synthesis.rst
4    sbu       synthesis   4       n/a         n/a        n/a       n/a        n/a   71,044        flow_first_synthesis.rst
5    sbu_part  placement   4       -19.0       -246.4     -6.7      n/a        n/a   87,268        flow_first_placement.rst
6    sbu       placement   4       -185.9      -5,225.0   25.4      n/a        n/a   93,648        flow_first_placement.rst
7    sbu       placement   4       -119.6      -1,961.4   14.2      n/a        n/a   90,787        top_revision_placement.rst
8    sbu       placement   4       -8.6        -21.6      15.0      n/a        n/a   93,850        top_revision_placement.rst
9    sbu_part  route       4       8.3         0.0        8.8       6 edges    3     94,526        partition_first_route.rst
10   sbu_part  route       4       16.9        0.0        8.0       42 edges   0     93,691        partition_first_route.rst
11   sbu_part  sign-off    4       -233.3      n/a        -23.6     n/a        0     79,744        partition_first_signoff.rst
12   sbu_part  route       4       13.6        0.0        10.2      24 edges   0     95,984        partition_first_signoff.rst
13   sbu_part  sign-off    4       20.9        n/a        1.8       n/a        0     79,737        partition_first_signoff.rst
14   sbu       route       4       5.8 (est.)  0.0        8.2       271 edges  32    106,234       top_first_route.rst
15   sbu       sign-off    4       see record  n/a        see rec.  n/a        32    71,438        top_first_signoff.rst
16   sbu_part  route       4       12.9        0.0        8.5       14 edges   0     95,019        top_clean_route.rst
17   sbu       route       4       25.9        0.0        5.9       19 edges   0     106,632       top_clean_route.rst
18   sbu_part  sign-off    4       21.1        n/a        8.6       n/a        1     79,737        partition_third_signoff.rst
19   sbu       sign-off    4       143.8       n/a        17.8      n/a        n/a   71,694        top_second_signoff.rst
20   sbu       route       4       19.6        0.0        10.4      3 edges    0     106,265       top_grid_ir.rst
21   sbu       sign-off    4       34.3        n/a        10.8      n/a        5     71,541        top_third_signoff.rst
22   sbu_part  route       4       15.3        0.0        8.0       14 edges   0     95,019        partition_signed_off.rst
23   sbu_part  sign-off    4       21.3        n/a        7.2       n/a        0     79,737        partition_signed_off.rst
24   sbu       route       4       18.0        0.0        10.8      2 edges    0     105,830       top_fourth_signoff.rst
25   sbu       sign-off    4       21.6        n/a        10.1      n/a        0     71,541        top_fourth_signoff.rst
26   sbu_part  route       4       6.4         0.0        5.5       5 edges    0     96,150        partition_pin_band.rst
27   sbu       route       4       28.0        0.0        9.9       52 edges   0     105,408       partition_pin_band.rst
28   sbu_part  sign-off    4       12.7        n/a        -8.6      n/a        0     79,737        partition_pin_band.rst
29   sbu_part  sign-off    4       19.1        n/a        8.0       n/a        0     79,737        partition_pin_band.rst
30   sbu_part  route       4       8.6         0.0        9.1       2 edges    0     96,321        partition_pin_band.rst
31   sbu_part  sign-off    4       15.0        n/a        8.7       n/a        0     79,737        partition_pin_band.rst
32   sbu       route       4       28.3        0.0        10.2      0 edges    0     104,493       partition_pin_band.rst
33   sbu       sign-off    4       stopped     n/a        stopped   n/a        n/a   71,541        clean_signoff.rst
34   both      make        4       stopped     n/a        stopped   n/a        n/a   n/a           clean_signoff.rst
35   sbu_part  sign-off    4       15.0        n/a        8.7       n/a        0     79,737        clean_signoff.rst
36   sbu_part  release     4       15.0        n/a        8.7       n/a        0     79,737        clean_signoff.rst
37   sbu       sign-off    4       46.1        n/a        10.6      n/a        0     71,541        clean_signoff.rst
38   sbu       release     4       46.1        n/a        10.6      n/a        0     71,541        clean_signoff.rst
39   sbu       route       4       not kept    not kept   not kept  not kept   n/a   not kept      repair_after_release.rst
40   sbu       route       4       0.0         0.0        9.5       1 edge     0     106,654       repair_after_release.rst
41   sbu_part  sign-off    4       stopped     n/a        stopped   n/a        n/a   79,737        repair_after_release.rst
42   sbu       route       4       -5.7        -9.9       9.8       1 edge     0     106,880       repair_after_release.rst
43   sbu_part  sign-off    4       15.0        n/a        8.7       n/a        0     79,737        repair_after_release.rst
44   sbu       sign-off    4       -0.1        n/a        3.6       n/a        0     72,249        repair_after_release.rst
45   sbu       route       4       0.0         0.0        7.6       1 edge     0     106,656       repair_after_release.rst
46   sbu       slack only  4       0.0         n/a        9.5       n/a        n/a   n/a           repair_after_release.rst
47   sbu       route       4       -0.2        -0.2       -0.3      n/a        0     107,673       repair_after_release.rst
48   sbu       route       4       -9.2        -27.2      10.0      3 edges    0     107,665       repair_after_release.rst
49   sbu       gl. route   4       -42.4       -483.5     11.6      1 edge     n/a   107,198       repair_after_release.rst
50   sbu       gl. route   4       -43.0       -497.0     10.0      1 edge     n/a   106,254       repair_after_release.rst
51   sbu       route       4       0.0         0.0        10.2      1 edge     0     105,924       repair_after_release.rst
52   sbu_part  sign-off    4       15.0        n/a        8.7       n/a        0     79,737        repair_after_release.rst
53   sbu       ECO         4       n/a         n/a        11.5      n/a        0     106,547       repair_after_release.rst
54   sbu       ECO         4       n/a         n/a        11.5      n/a        0     106,547       repair_after_release.rst
55   sbu       sign-off    4       0.0         n/a        11.2      n/a        0     72,249        repair_after_release.rst
56   sbu       route       4       0.0         0.0        9.4       1 edge     0     105,932       top_clock_fanout.rst
57   sbu       route       4       0.0         0.0        8.7       24 edges   0     107,108       top_clock_fanout.rst
58   sbu       ECO         4       n/a         n/a        5.8       n/a        0     107,237       top_clock_fanout.rst
59   sbu       sign-off    4       0.0         n/a        6.1       n/a        0     72,249        top_clock_fanout.rst
===  ========  ==========  ======  ==========  =========  ========  =========  ====  ============  =================================

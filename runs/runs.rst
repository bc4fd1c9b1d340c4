==============
Table of runs
==============

Every run that decided something is listed in this table, newest last. WNS
and TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 10% on the memories. Hold is read with ideal clocks before the
clock tree. Figures that rest on the typical-only memory views are estimates.
Each run's record is named in the last column.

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
===  ========  ==========  ======  ==========  =========  ========  =========  ====  ============  =================================

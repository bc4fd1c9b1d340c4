===============================================
Run record: top placement after the lane change
===============================================

1. Cause and fix
================

The first top placement at LANES = 4 missed the placed target by 144 ps. Its
worst ends were the broadcast's last stage to partition 3, the BIST enable
to the top memories' collars, the partial bus into the four-input sum, and a
dK read return that ran from the east end of the strip to the scheduler in
one cycle. The top RTL was then revised: the four-input sum adds half a
partial word per cycle at the lane rate (12 adders instead of 24), D is
formed at the lane rate with one shared adder for its pair levels, the
partial bus gets stages under each partition pair and at the middle of the
strip, and the dK read return is registered. The top fell from 91,457 to
67,931 cells.

2. Result
=========

The top was synthesized and placed again from the same flow, with the
partition's placed views. The figures are in this table.

==================  ==========  ===========  ==========  ==========
Run                 WNS (ps)    TNS (ps)     Hold (ps)   Cells
==================  ==========  ===========  ==========  ==========
Before (run 6)      -185.9      -5,225.0     25.4        93,648
After (run 7)       -119.6      -1,961.4     14.2        90,787
==================  ==========  ===========  ==========  ==========

The worst ends of run 7 are listed below with their cause.

=========  ==================================  ==================================================
Slack      End                                 Cause
=========  ==================================  ==================================================
-119.6     ``u_res_out.res_data`` enable       res_ready arrives at 375 ps and fans out to 256 flops
-88.3      ``tile_ready`` port                 one core reset synchronizer gates ports 300 um apart
-58.3      ``u_bist_top`` compare data         one cycle to select read data across the strip
-40.4      ``u_bcast`` stage of partition 3    357 um from the centre stage
-33.7      ``u_dq_acc`` adder first stage      496 ps of FP32 adder logic plus 180 ps of wire
-29.0      ``u_domem`` write data              read pointer fanning out to a 128-bit select
=========  ==================================  ==================================================

Each of the first five is a structure of the RTL, and the next revision
registers res_ready in a skid buffer, gives each edge of the strip its own
reset synchronizer for the port gating, pipelines the BIST read data, and
adds a broadcast stage per partition pair.

3. Second revision
==================

The five structures above were changed in the RTL: a two-entry output stage
on the result stream, a reset synchronizer and BIST-running copy on each edge
of the strip for the port gating, a compare at each top memory in the BIST
engine, a broadcast stage per partition pair, and a copied ring write select.
The FP32 adder stage was left as it is. The top was synthesized and placed
again (run 8).

==================  ==========  ===========  ==========  ==========
Run                 WNS (ps)    TNS (ps)     Hold (ps)   Cells
==================  ==========  ===========  ==========  ==========
Run 7               -119.6      -1,961.4     14.2        90,787
Run 8               -8.6        -21.6        15.0        93,850
==================  ==========  ===========  ==========  ==========

Three ends still fail in run 8, which is within the placed target of -42 ps.

=========  ==========================================  ==============================
Slack      End                                         Start
=========  ==========================================  ==============================
-8.6       ``u_res_out.retire_value[10]``              ``u_slot_sched.retire_more``
-6.5       ``u_dq_acc.g_lane[3].u_add01.r1_sum``       ``u_dq_acc.in_data``
-6.4       ``u_domem.u_ram/wd_in[101]``                ``u_row_in.u_rx.rd_sel``
=========  ==========================================  ==============================

4. Not checked
==============

Hold is read with ideal clocks. The partition's views come from its placed
database, not from a routed one, and rest on the typical-only memory views,
so every figure here is an estimate.

==========================================
Run record: first synthesis of both levels
==========================================

1. Result
=========

Both levels were first synthesized at the slow corner (SS, 0.63 V, 100 C)
with LANES = 8, from the RTL as it stood in the repository while its units
were still being written. At about 116,000 cells the partition was far over
the planned 70,000 and over the size that one sign-off run of a level holds
on this machine (about 110,000 cells). LANES was then set to 4, which gives
79,841 cells.

The counts of the first run and of the latest run of this session are given
in this table. Cells are standard cells without the memories.

=============================  ==========  ==========  ===========  =========
Run                            Level       Cells       Sequential   SLVT
=============================  ==========  ==========  ===========  =========
First, default SLVT price      sbu_part    114,040     19,409       27.2%
First, SLVT priced up          sbu_part    116,119     19,409       11.6%
First                          sbu         97,603      16,086       7.7%
LANES = 8, latest              sbu_part    116,024     21,081       9.2%
LANES = 8, latest              sbu         87,483      13,460       8.5%
LANES = 4                      sbu_part    79,841      15,182       7.4%
LANES = 4                      sbu         71,044      14,566       5.1%
Plan                           sbu_part    70,000
Plan                           sbu         30,000
=============================  ==========  ==========  ===========  =========

The top was synthesized with ``sbu_part`` as a black box, so its count holds
no partition logic.

2. Threshold mix
================

With every threshold free, the partition took 27.2% SLVT cells, over the
specification's limit of 25%. Synthesis was run again with SLVT cells priced
higher, at two values, on the same RTL. Both met the clock by the synthesis
estimate and cost under 2% of area, as this table shows.

===================  ==========  ===========  =========
SLVT price           Cells       Area (um2)   SLVT
===================  ==========  ===========  =========
default              114,040     24,576.6     27.2%
raised               116,119     24,764.8     11.6%
raised twice         117,639     24,937.0     4.7%
===================  ==========  ===========  =========

The middle value is used, because it leaves room for the SLVT cells that
timing repair adds in layout. ``flow/count_cells.py`` stops the build when
a netlist has more than 25% SLVT cells. The settings and the tool's own lines
are in ``tools/``.

3. Top-level test mode
======================

The first top synthesis timed a path from the TAP's test mode register
through the AXI4-Lite clock mux to the AXI4-Lite outputs, and missed the AXI4-Lite
clock by 1,310 ps. The functional constraints now hold the test mode register
at 0 by case analysis, bound the crossings from tck to the forwarded
``axi_clk_out`` as well, and take the assertion edge of ``rst_n`` and
``axi_rst_n`` off the output ports. In the next runs the AXI4-Lite clock no
longer limited synthesis.

4. Not checked
==============

The netlists were not proved against the RTL, and no gate simulation was run
on them. The RTL changed between runs, so the figures of different rows are
not from one source.

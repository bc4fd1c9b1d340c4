=============================================
Run record: hand-off views and their readback
=============================================

1. Views
========

``make views`` was run on the databases of the layout rebuild at commit
``a1b4455`` (with uncommitted changes in the work tree), with 4 threads a
session. It took about a minute: three timing sessions of the top, one a
corner, the scan chain definitions of both levels, the readback and the
manifest. The manifest lists 37 files of the two levels.

The top's views were read back as a chip reads them. One OpenROAD session
read the technology LEF, the three cell LEFs and ``sbu.lef``, the SS cell
libraries and ``sbu_slow.lib``, and a netlist ``sbu_chip`` with the single
instance ``u_sbu``. It then read the other corners and the partition's LEF
and Liberty views. Before the session, the port lists of the final netlist,
the LEF and the three Liberty views were compared pin by pin:

::

    views_wrapper.py:  172 pins on the bottom edge, M5
    views_wrapper.py:  582 pins on the left edge, M4
    views_wrapper.py:  279 pins on the right edge, M4
    views_wrapper.py: 1033 signal pins agree in netlist, LEF and 3 Liberty views
    views_readback.tcl: macro sbu 555.12 x 395.28 um, 1035 pins, class BLOCK

The scan chain definitions agree with the final netlists. Both levels give
every chain's scan enable at scan_en and its clock at clk:

::

    scan_def.py: sbu_part, 8 chains of 1884 to 1885 cells, written to build/views/sbu_part/sbu_part_scan_chains.txt
    scan_def.py: sbu, 32 chains of 2349 to 2351 cells, written to build/views/sbu/sbu_scan_chains.txt

The top's chains hold 66 lockup latches, two in each chain and a third in
chains 20 and 21, whose clock passes the divider's bypass mux. 105 scan flops
lie on that branch.

2. Timing at the chip's pins
============================

The functional SDC names inner pins for its clocks and mode controls, which
the model does not have, so the readback creates clk and tck on the chip's
ports and sources the interface files of the view folder as they are. The
first read counted the budgets from the clock edge at the chip's clk pin. It
failed by up to 1,045 ps:

::

    Endpoint: axi_rdata[20] (output port clocked by axi_clk_out)
           -1044.9   slack (VIOLATED)
    Endpoint: scan_out[25] (output port clocked by clk)
            -477.0   slack (VIOLATED)
    Startpoint: axi_rready (input port clocked by axi_clk_out)
            -682.7   slack (VIOLATED)   (hold)

The model's arcs hold the unit's own clock tree, while the budgets count from
the mean clock arrival at the unit's registers. The output arc of scan_out[25]
is 851.3 ps, and the mean arrival at SS is 504.2 ps of it. The readback now clocks
the chip's side of each port with a virtual clock at the unit's mean arrival,
which each timing session writes beside the Liberty (504.2 ps for clk, 735.3
for axi_clk and 27.5 for tck at SS). The model also times the AXI registers
from its clk pin, so the AXI paths get a multicycle path of 2 between clk and
axi_clk. With the clk arrival taken for axi_clk as well, the AXI inputs still
missed hold by 178.5 ps, because the AXI registers are clocked 231 ps later
behind the divider. The mean arrival at the AXI registers is taken instead.

The worst paths before and after are compared in this table (SS, slack in ps).

======================  ===============  ===========  ========
Check                   Endpoint         Before       After
======================  ===============  ===========  ========
Setup, AXI output       axi_rdata[20]    -1,044.9     +523.4
Setup, AXI input        axi_araddr[6]    n/a          +84.8
Setup, clk output       scan_out[25]     -477.0       +27.2
Setup, result output    res_data[196]    -474.3       +29.9
Setup, clk input        scan_in[20]      n/a          +91.7
Hold, AXI input         axi_rready       -682.7       +52.6
Hold, TAP input         tdi              -4.6         +22.9
Setup TNS               all              -171,638.5   0.0
======================  ===============  ===========  ========

The worst setup slack of +27.2 ps lies beside the +21.6 ps over every mode
and corner of the top's last sign-off. The model's minimum clk period is
815.0 ps at SS, and its clock tree paths from the clk pin take 485 ps to
751 ps.

The target was run again on the layout of run 27 (commit ``2d1d2ae``, with
the partition's new pin band). The same 1,033 pins agreed in the netlist,
LEF and three Liberty views, the manifest again listed 37 files, and the
readback met timing with a worst setup slack of +38.7 ps (scan_out[30]), a
worst hold slack of +25.0 ps and a setup TNS of 0.0.

The target was run again on the build of the clean ``make signoff`` run
(runs 35 to 37, ``runs/clean_signoff.rst``), and met at SS with a worst setup
slack of +26.9 ps and a worst hold slack of +17.0 ps (tms against tck).

The readback now has a second session of its own at FF, with the FF cell
libraries, ``sbu_fast.lib`` and the FF mean arrivals, since with several
corners loaded a view can take another corner's delays. On the same
layout (the main build, on commit ``922dcdb`` with this change), the SS session
gave the same +26.9 ps and +17.0 ps, and the FF session met with a worst
setup slack of +201.8 ps and a worst hold slack of +3.2 ps, tms into the
TAP against tck::

       0.0    0.0   clock tck_chip (rise edge)
      18.5   18.5   clock network delay (ideal)
       0.5   19.0 v tms (in)
       6.9    6.9   clock network delay (propagated)
       8.0   14.9   clock uncertainty
       0.9   15.8   library hold time
               3.2   slack (MET)

The AXI4-Lite inputs come next at FF (+14.4 ps, axi_wdata[23]). Both
sessions list axi_clk_out as the one unconstrained endpoint.

3. What failed or went unchecked
================================

- The top's Liberty has no arc from clk to axi_clk_out. check_setup lists
  axi_clk_out as an unconstrained endpoint, and a chip cannot time the
  forwarded clock from the view. The AXI readback rests on the mean arrival
  at the AXI registers in its place.
- Each timing session warns that the model leaves out path exceptions with
  -through or -to (the clock crossings between tck and clk), so the model can
  be tighter than the unit.
- In the top's LEF, 979 of 1,033 signal pin shapes share their rectangle with
  an obstruction, the pin's own wire running inwards. The partition's view
  needed its pins lengthened over such wires before the top's router could
  end on them. No chip router was run on the top's LEF.
- The mode files source the sign-off helper by its installed path, and the
  helper is not copied into the view folder.
- The readback times the func mode at SS and at FF (the FF session was
  added after release 1.0, whose ``make views`` read back SS only). The other
  modes and the SPEF were not read back, and the macro paths rest on
  typical-only memory views.
- A view that cannot be read fails the target. A top LEF cut short, a pin
  taken out of the LEF, a Liberty pin group broken and a Liberty syntax
  error each ended ``make views-readback`` with an error, and a chain file
  with one cell renamed stopped ``scan_def.py``.

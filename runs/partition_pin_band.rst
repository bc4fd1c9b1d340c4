=========================================
Run record: partition pin band and view
=========================================

1. Cause
========

Run 25 failed the top's routing check with 68 M5 line-end keep-outs. The
same layout was checked again with ``signoff run signoff/sbu.toml --only
routing`` (68 markers again). Each marker pairs a top net with the
partition instance, for example::

    _017653_ and inst:u_part2 at 322.272 109.251 um

The top's own M5 wires do not end there. In the top's DEF, 2,712 M5 wire
ends lie 12 nm inside a partition's south edge, on the outer end of the
pins. Of the other 76 M5 ends less than 2.4 um above that edge, 58 lie in
the channels between partitions and 18 within 1.5 um of a partition's east
or west edge, none at a marked pin. The marker at 1.251 um above the edge is the end of the pin
rectangle in the view. The view had grown each pin along its own net's
wire, read from the partition's DEF, up to 1.235 um for bc_data[250], and
put back other metal from the DEF inside the cleared keep-out box. The
check then reads the pin's end (which carries the top's net) against the
instance's obstructions, which have no net.

Inside the partition the wire of bc_data[250] does not run on through the
pin. It runs on M5 from the pin to a VIA45 at 1.212 um and leaves M5 there,
so the wire ends in that via's pad at 1.235 um. The partition's own routing
check reads no marker at that end, with the same metal around it. So the
difference is not a wire that runs on in the partition. It is that the view
turns the via's pad into the end of a pin rectangle and the metal around it
into obstructions with no net. How the check treats a via's pad against a
pin's end was not examined, since the check is the sign-off command's own.

2. Design
=========

The fix removes the reason for growing pins and putting metal back. The
partition now keeps M5 over its pin band for the pins alone, so the view
needs no knowledge of nets.

- Each pin is an M5 rectangle 2.16 um long, the top's pin band.
- After the pins are placed, routing obstructions fill a 2.4 um band along
  the south edge between the pins, 25 nm clear of each pin's sides. The
  line-end keep-out of M5 (LEF58_EOLKEEPOUT) reaches 24.25 nm beside a line
  end and 48 nm along it.
- A cap on each pin's own track starts 49 nm past the pin's end, so no
  other net's metal lies within the keep-out there, and the pin's own net
  leaves the pin by a via rather than by an M5 wire.
- The obstructions carry the least M5 width (24 nm) as their design-rule
  width, so the pins keep the ordinary 24 nm spacing from them.
- The M5 straps that cross the band are 0.12 um wide. Pins keep the
  0.072 um wide-metal spacing from them, and the band below each strap is
  closed up to the keep-out of the pins beside it. The pins are placed
  after the power grid so that the placer can keep off the straps.

The view (flow/join_abstract.py) joins the detailed abstract, now written
with exact shapes, and the grown one. It drops the obstructions that lie
inside a pin, which are the pin's own wires and vias, and gives the
partition's obstructions their design-rule width from the DEF. It stops
when any other M5 obstruction touches a pin or lies within 25 nm of its
sides, within one keep-out length of its ends. On the layout of run 25 it
stops, with 677 pins failing.

3. Runs
=======

Six builds led to the layout. The table gives each one's result.

====  =====================================================  ===========================================================
Run   Change                                                 Result
====  =====================================================  ===========================================================
a     pins 2.16 um, obstructions without a width, cap 41 nm  partition router: 3,512 markers (2,056 metal spacing,
      past the end, straps not avoided                       1,356 keep-out, 96 shorts over straps); clock pin centred
                                                             on the die edge
b     design-rule width, cap 49 nm, pins 73 nm from straps   partition router: 0 markers; view check: 5 other nets'
                                                             wires within 25 nm of pins, under the straps
c     pins 25 nm further from straps, band under straps      global route overflow 83 (gate 60) at y = 117 to 136 um,
      closed                                                 far from the band; the pins had moved, and so the cells
d     pins as in b, band under each strap closed up to the   partition router: 0 markers, view check passes
      pins' keep-out
e     top on the view of d                                   top router: 5,426 markers, 5,408 of them metal spacing
                                                             between pins and the view's wide obstructions
f     view with the obstructions' design-rule width          top router: 0 markers
====  =====================================================  ===========================================================

The route-stage figures of the flow before and after are given in this
table (layout of run 22 and 24 before, of d and f after, with the top's
clock pin moved inside the die).

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Partition WNS / hold       15.3 / 8.0 ps       6.4 / 5.5 ps
Partition cells            95,019              96,150
Partition insertion, SS    301.6 ps            289.1 ps
Partition skew, SS         41.4 ps             35.9 ps
Top WNS / hold             18.0 / 10.8 ps      28.0 / 9.9 ps
Top cells                  105,830             105,408
Top insertion, SS          528.7 ps            505.4 ps
Router markers             0 / 0               0 / 0
=========================  ==================  ==================

The top's check with ``--only routing,lvs`` on layout f (before the clock
pin moved) passed lvs (7 of 7) and found no line-end keep-out. Its only
failure was the pending row of the old markers, which the command asked to
remove::

    fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending
    row sbu:routing:rules/Lef58EolKeepOut/M5: remove the row

The partition's setup slack at the route stage fell from 15.3 to 6.4 ps,
because the bottom 2.4 um of the partition lost M5 for other nets. Its
hold of 5.5 ps is within the hold margin of 10 ps that the flow aims for.
The whole sign-off runs of both levels judge the result.

4. The partition's whole sign-off, and strips in place of boxes
================================================================

The partition of layout d, with the view of f, went through its whole
sign-off (``signoff run signoff/sbu_part.toml -j 6 --record``). It failed two
checks out of 28:

::

    rules/Metal_Spacing/M5  9: bc_data[105] and obstruction: at 39.492 1.118 um,
        bc_data[168] and obstruction: at 31.452 2.418 um and 7 more
    hold/func/FF  -0.008599 ns, bc_rd_word[2] to u_bc_in.rd_word[2]$_DFF_P_/D;
        103 of 31797 endpoints miss

The routing check takes an obstruction at its own width. The band's boxes
were up to 0.5 um wide, so a wire beside or past one needs the wide-metal
spacing of 0.072 um, whatever design-rule width the database gives the box.
The router had kept 24 nm. The band is now closed by strips of the least
width (24 nm), one on each M5 track, so every wire and pin keeps the
ordinary spacing from them. A strip beside a pin moves 1 nm out of the
pin's keep-out, and a strip within a strap's spacing ends that spacing
below the strap. The design-rule width and the view's copy of it were
dropped. A first set of strips, cut area by area, overlapped where two
areas met and merged into 34 nm shapes in the view; the top's router then
read 88 spacing markers at them. Strips placed track by track never touch.

Every one of the 103 hold misses starts at an input port. The ports' budget
counts from a register near the mean clock arrival. With sign-off's
parasitics that register was clocked 10 ps earlier than in the flow, and
the input buffers were 4 ps faster, so the flow passed these paths with
5.5 ps and sign-off missed them by 8.6 ps. The layout SDC now sets the
inputs' minimum delay 20 ps below the budget, so the flow repairs their
hold with that margin. Sign-off's own SDC is unchanged.

The partition then routed with no marker at 13.3 ps WNS and 8.8 ps hold
(route stage, the inputs timed 20 ps early), and the view held no M5
obstruction wider than 24 nm in the band other than the straps.

5. The second and third whole runs
==================================

The partition of the strips (run 29 in the table of runs) passed routing,
slack (setup +19.1 ps, hold +8.0 ps over every mode and corner), drc, lvs
and 23 other checks, and failed only ir:

::

    fail drop/VDD: 0.30257 % (at most 0.3), 2.12 mV at clkbuf_memory_5 (51.516, 43.47)

In run 28 the same grid had dropped 0.238% at a memory. This time the
worst point was the memory's own clock buffer (the strongest of the tree)
standing next to the leaf buffer that feeds it, clkbuf_leaf_494_clk, on
the same rail within one strap interval. Only two points of the partition
dropped more than 0.27%, both there. The tree stage now places each
memory's buffer two rows from its leaf buffer, on a rail of its own. The
partition then routed with no marker at 8.6 ps WNS and 9.1 ps hold
(run 30), and its whole sign-off was started again on that layout.

That run (run 31, layout of commit ``e4969e8``, partition GDS sha256
``7438593b...``) ended in SIGNOFF PASS with 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record not applicable. Its figures are
given in this table.

===========================  =====================================
Figure                       Run 31
===========================  =====================================
Setup, worst mode and corner +15.0 ps (func, SS)
Hold, worst mode and corner  +8.7 ps (FF)
IR drop                      0.254% VDD, 0.254% VSS (limit 0.3%)
Power at the workload        132.7 mW
Clock latency / skew         291.1 ps / 30.9 ps, port skew 9.8 ps
Routing                      0 router markers, all six items pass
drc                          no marker on 76 of 377 windows
Mutants                      29 of 30, control 18 of 20
Coverage                     100% lines, 100% branches
die_area_um2 goal            36,952 (at most 36,952)
bench_coord_rate             0.2417
===========================  =====================================

6. Not checked
==============

The top's drc was not run on layout f alone; the whole runs include it.
The check of the view covers the pins' sides over their whole length,
which is stricter than the keep-out rule, which looks only near line ends.

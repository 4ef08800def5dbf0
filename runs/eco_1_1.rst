Release 1.1 ECO
===============

Release 1.1 adds the sticky RAISED field of ALERTS as an ECO on the routed
1.0 database (``build/layout/6_final.odb``). The patches of eco/ are applied
to a copy of the 1.0 sources, the copy is synthesized, and the ECO stages
(``make eco-layout``, flow/eco.mk) copy the fan-in cones of the changed
registers from that netlist into the 1.0 layout. The figures of the
sections before "Moved nets by cause" are from the first release run, of
commit 852f561 (``make signoff SIGNOFF_FLAGS=--record`` on an empty build,
runs/signoff.rst), unless a line says otherwise. The kept layout is the
fifth, and the release run of commit 7e4a00a gave the fifth layout's
figures of the table in "Fourth and fifth attempts" exactly (SIGNOFF OPEN,
607 nets rerouted, setup +0.328 ns, hold +0.143 ns). Its picture:

.. image:: eco_7e4a00a.png
   :width: 560
   :alt: the new cells of the fifth ECO layout over the 1.0 outline

The first release run's picture:

.. image:: eco_852f561.png
   :width: 560
   :alt: the new cells and their wires over the 1.0 outline, from the west
         edge's sample inputs to the register file in the channel

Estimate and targets
--------------------

Before the first ECO run, the two netlists alone gave the estimate behind
the targets of the ECO's configuration. Seventeen registers change:
``u_registers.raised[7:0]`` are new, ``u_registers.control_q[15:8]`` take
RAISED under ALERTS, and ``u_registers.error_q`` no longer flags an ALERTS
write. Their cones hold 244 cells. About 26 1.0 gates lose every load and
are swept, and about 430 nets (244 inside the cones, 137 at their edges and
about 40 of swept gates) are routed again. The targets took a fifth more for
timing repair: at most 300 cells added, 50 removed, 0 moved and 520 nets
rerouted.

.. list-table:: Cells and nets
   :header-rows: 1

   * - Figure
     - Target
     - ECO
   * - cells added
     - at most 300
     - 285: 8 RAISED flops (``sdfrtp``), 224 cone cells, 52 buffers and
       sizes of the timing repair of the new logic, 1 hold delay cell
   * - cells removed
     - at most 50
     - 28, the old ALERTS read-value and error cone gates and one repair
       buffer that lost every load
   * - cells resized
     - none planned
     - 0
   * - unchanged cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 520
     - 824 (missed, see below)

The sign-off's ``frozen`` check passes with the 28 swept cells and the
eight new flops as its only exceptions, and ``make eco-except-list`` holds
that list to the ECO's own cell list (it fails a list with one more swept
cell).

Rerouted nets
-------------

The ECO destroys the wires of 418 nets (284 new, 134 whose pins changed) and
routes them again. The router then also moves sound nets whose wires pass
over the sites of the new cells. Three routings were tried:

.. list-table::
   :header-rows: 1

   * - Routing
     - Sound nets moved
     - Nets rerouted
   * - the router free
     - about 500
     - not recorded
   * - wires held beyond 0.5 um of a touched cell
     - 357
     - 799 (ECO's own count), 824 (sign-off)
   * - wires held beyond 0 um of a touched cell
     - 369
     - 811 (ECO's own count)

The held routing of 0.5 um is kept. The target stays missed and stands in
signoff/pending: the estimate counted only the nets that the ECO
reroutes, not the ones that the new cells push aside. Placing the new cells
only on sites that no wire crosses would be the next attempt.

Moved nets by cause
~~~~~~~~~~~~~~~~~~~

Before the fourth attempt, the 357 sound nets that moved in the kept
layout (release run of 852f561) were classed from the frozen and stage
DEFs by ``make build/eco/reports/eco_moved_nets.txt``
(scripts/eco_moved_nets.py). A sound net keeps its pins and was not
unrouted by the change script. Each is put in the first class that its
frozen wire shapes fall in: a shape within one spacing of a new cell's box
on li1, met1 or a via between them (the cell's pins need that metal for
their access), a shape within the 0.5 um window of a 1.0 cell on a
re-pinned net, a shape within one spacing of a new or rerouted wire on the
same layer, or none of these. Shapes are estimated from the DEF (segments
at the layer's width, vias as square pads), which is close enough to class
but is no DRC.

.. list-table:: Sound nets moved in the release run of 852f561
   :header-rows: 1

   * - Class
     - Nets
   * - new cell's site, met1
     - 222
   * - new cell's site, li1
     - 3
   * - new cell's site, a via
     - 0
   * - access of a re-pinned 1.0 pin
     - 51
   * - a new wire's track
     - 65
   * - other
     - 16

All 357 moved in the routing stage, none in the hold stage. The routing
stage had freed 327 of them through the window of a new cell and 30 through
the window of a 1.0 cell on a re-pinned net. That window was drawn around
646 1.0 cells on the ECO's nets and, by a slip in the stage, also around 89
cells on 1.0 nets that never had wires (single-pin nets such as the SRAMs'
unread outputs), although none of the moved nets was freed by those alone.
The largest class, met1 over the new cells' pins, is what the new cells'
sites cost; the fix goes there first.

Fourth and fifth attempts
~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth layout goes at the three largest classes in one run:

* Clear sites. Before each legalization, every new cell is moved to the
  nearest site whose li1 and met1 carry no sound wire within one spacing
  (0.17 and 0.14 um, vias between them included), at most ECO_SITE_CAP =
  40 um from its first spot. The sound wires are read from the routed
  database at that moment. A cell with no clear site within the cap takes
  the nearest free one and is listed in ``eco_sites.txt``. 205 of the 294
  new cells stand on clear sites (mean displacement 19 um, at most 40 um);
  89 found none within the cap and took a free one (at most 24 um away).
* The freed window. The routing stage frees a sound net only where its
  wire touches a new cell's box (ECO_ROUTE_WINDOW = 0) or a frozen pin whose
  net changed (10 pins), no longer around every cell of a rerouted net.
* Kept wires. A frozen net that only gains pins keeps its wires, and the
  router adds the branches (113 nets). Only new nets and nets that lost a
  pin are unrouted (315 against 418). The sign-off's ``lvs`` finds 0 opens
  and 0 shorts on this layout.

Trials of the same run at a 25 um cap found clear sites for only 129
cells (window of 0.5 um: 305 sound nets moved; window 0: 290) and, with
only the cells' pin shapes kept clear of met1, for 140 (262 moved). The
pin-shape rule at 40 um lost 0.3 ns more setup in the layout tool's timer
than the whole-cell rule, so the whole-cell rule at 40 um was kept. The hold stage also changed
(see Hold below).

The fourth layout still freed every sound net that touched a new cell's box
before routing, and nearly every freed net moved. The fifth layout (commit
805d387) holds every sound wire, but within 0 um of the ten changed frozen
pins, and lets the router say which wires are in the way. Where held
wires shut a new pin in, the router stops before routing and names up to 21
such pins; the held wires within 1 um of them are let go, and the route
starts again (three rounds, 57 pins, 314 nets let go). Then the held wires
within 1 um of the router's markers are let go, once (5 markers, 18 nets).
Only 132 sound nets moved. A 0.3 um window let fewer go (214) but moved as
many and lost 0.09 ns more setup, and letting cells with 2 ns of setup
slack go up to 120 um for a clear site gained 15 nets but lost 0.2 ns of
setup and used 297 of the 300 cells, so neither was kept.

Figures from ``make eco-layout`` at commits 4523562 (fourth) and 805d387
(fifth), each with a sign-off run of the ``frozen``, ``goals``, ``lvs``,
``slack`` and ``clocks`` groups on it:

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release run of 852f561
     - Fourth attempt
     - Fifth attempt
   * - cells added (at most 300)
     - 285 (52 repair, 1 hold delay)
     - 294 (64 repair, no hold delay)
     - 294 (64 repair, no hold delay)
   * - cells removed, moved
     - 28, 0
     - 28, 0
     - 28, 0
   * - nets rerouted, sign-off (at most 520)
     - 824
     - 662
     - 607
   * - nets rerouted, own count
     - 801 (285 new, 516 frozen)
     - 642 (294 new, 348 frozen)
     - 584 (294 new, 290 frozen)
   * - sound nets moved: site met1, site li1, pin access, track, other
     - 357: 222, 3, 51, 65, 16
     - 190: 118, 0, 19, 39, 14
     - 132: 98, 0, 11, 15, 8
   * - setup func ss / tt / ff (ns)
     - +0.536 / +3.707 / +4.999
     - +0.408 / +3.670 / +4.982
     - +0.328 / +3.642 / +4.969
   * - setup shift ss / tt / ff (ns)
     - +21.452 / +22.933 / +23.514
     - +21.444 / +22.929 / +23.512
     - +21.443 / +22.928 / +23.511
   * - hold func ss / tt / ff (ns)
     - +0.532 / +0.253 / +0.147
     - +0.530 / +0.258 / +0.145
     - +0.518 / +0.252 / +0.143
   * - hold shift ss / tt / ff (ns)
     - +0.532 / +0.253 / +0.147
     - +0.530 / +0.258 / +0.145
     - +0.518 / +0.252 / +0.143
   * - port skew, clock slew
     - 0.228 ns, 121.7 ps
     - 0.228 ns, 121.7 ps
     - 0.220 ns, 121.7 ps
   * - worst touched leaf, clock-pin slew at tt
     - 0.115 ns
     - 0.114 ns
     - 0.116 ns

The fifth layout is kept. The target is missed again, at 607 by the
sign-off (584 by the ECO's own count, which does not count about 20 nets
that the sign-off does). The floor is the 294 new nets and the 158
re-pinned ones (452), so at most about 48 moved sound nets would pass it.
The largest class is still met1 over new cells, at the pins of the 89 cells
that found no clear site within the cap. A wider cap finds more clear sites
but lengthens the new paths, and holding more wires makes the new wires go
round them: the worst new path, ``u_ffactor.beam_q[4]`` to
``u_registers.raised[5]``, fell from +0.536 ns at ss in the release run to
+0.408 in the fourth layout and +0.328 in the fifth. That trade is what
limits the target now. Placing the cells that find no clear site where the
fewest held wires cross their pins is the next step.

Hold
~~~~

The 1.0 path ``u_clutter_predictor.data_q[13][9]`` to ``data_q[14][9]``,
which the ECO does not touch, fell from +0.150 to +0.147 ns at ff in the
release run. Its capture clock passes ``clkbuf_6_34__f_clk``, whose output
net gained 4.9 fF (60.4 to 65.3 fF in the sign-off's fast extraction): the
re-pinned 1.0 net ``net5501``, rerouted by the ECO, ran beside that clock
net with 9.8 fF of coupling. The branch's delay rose 2.8 ps, so the capture
edge came 5.6 ps later and the launch edge 1.7 ps later. In the fourth
attempt ``net5501`` keeps its wires, but its new branch, the new net
``eco_net7799`` and the moved ``net5502`` run there instead (3.0, 4.7 and
5.0 fF of coupling, 65.9 fF in all), and the path stands at +0.147 ns
in both the fourth and fifth layouts.

The hold stage now counts, before it gives any delay cell, the register
inputs below the flow's 0.15 ns margin on the routed change in the layout
tool's timer, and compares them with the same count on the 1.0 layout
(``make build/eco/reports/hold_frozen.txt``, flow/hold_endpoints.tcl). A
delay cell goes only to an input that the ECO took below the margin on a
net whose wires the routing stage changed, beside the touched pins as
before. In the fourth attempt, 6 inputs are below the margin in that
timer, 3 of which were already below it in 1.0; the 3 that the ECO took
below (``u_clutter_predictor.tilt_cos_q1[9]`` SCD at +0.145, and two at
+0.150) are on nets that it did not reroute, so none got a cell, and they
stay listed (build/eco/reports/eco_hold_endpoints.txt). The touched
``u_dwell_end.n2_r0[14]``, which took a delay cell in the release run at
+0.138 ns, read +0.156 ns in the layout tool's timer this time and got
none; the sign-off reads it at +0.145 ns at ff in the fourth layout and
+0.143 ns in the fifth, the worst hold of the layout, above its limit of 0.
The layout tool's timer reads this path 13 ps better than the sign-off.

Clock leaves
------------

The new flops take inputs from the sample ports through the tracker in
the same cycle, so they are port registers and must be clocked near the
mean arrival. The leaves right by the tracker arrive 0.4 to 0.7 ns early,
and a first layout on them failed the sign-off's port skew at 0.645 ns. The
flops are spread over five register-file leaves that arrive within 0.3 ns
of the mean, by their spare load at tt, at most two on a leaf. No leaf buffer
was needed. Worst clock-pin slew of the touched leaves (ns):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - 1.0 ss / tt / ff
     - Placed ss / tt / ff
     - Routed ss / tt / ff
   * - ``clkbuf_leaf_647_clk``
     - 6 to 8
     - 0.117 / 0.070 / 0.051
     - 0.135 / 0.087 / 0.066
     - 0.144 / 0.089 / 0.065
   * - ``clkbuf_leaf_650_clk``
     - 3 to 4
     - 0.119 / 0.069 / 0.049
     - 0.129 / 0.080 / 0.060
     - 0.132 / 0.077 / 0.054
   * - ``clkbuf_leaf_652_clk``
     - 3 to 5
     - 0.111 / 0.065 / 0.046
     - 0.152 / 0.097 / 0.073
     - 0.159 / 0.095 / 0.068
   * - ``clkbuf_leaf_654_clk``
     - 10 to 12
     - 0.132 / 0.082 / 0.059
     - 0.154 / 0.101 / 0.077
     - 0.186 / 0.114 / 0.082
   * - ``clkbuf_leaf_660_clk``
     - 18 to 19
     - 0.170 / 0.108 / 0.080
     - 0.168 / 0.111 / 0.086
     - 0.182 / 0.115 / 0.086

The limit is 0.15 ns at tt, and the worst touched leaf reaches 0.115 ns.
The sign-off's ``clocks`` check passes at every corner (worst clock slew
121.7 ps at tt, port skew 0.228 ns at ss).

Scan
----

The eight flops join chain 4, which passes the register file, between
``u_registers.param_q[8]`` and ``param_q[6]``, in nearest-neighbour order
and without a lockup latch (one clock). Chain 4 goes from 1,527 to 1,535
flops, the design from 12,224 to 12,232, and the spread of chain lengths
from 0.39% to 0.65%. The scan shift simulation of the ECO's routed netlist
passes on all eight chains.

Timing before and after
-----------------------

Worst slack per mode and corner from the sign-off, extracted, 5% OCV (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func, ss
     - +0.765
     - +0.536
     - +0.507
     - +0.532
   * - func, tt
     - +4.160
     - +3.707
     - +0.256
     - +0.253
   * - func, ff
     - +5.018
     - +4.999
     - +0.150
     - +0.147
   * - shift, ss
     - +21.456
     - +21.452
     - +0.507
     - +0.532
   * - shift, tt
     - +22.935
     - +22.933
     - +0.256
     - +0.253
   * - shift, ff
     - +23.515
     - +23.514
     - +0.150
     - +0.147

The worst setup path of 1.1 is new: ``smp_tag[2]`` through the tracker's
raise strobe to ``u_registers.raised[6]``, +0.536 ns at ss, against the
sample inputs' 5 ns budget. Placed and unrepaired, the new cones missed
setup by 9.373 ns at ss, because their inputs come from nets far from the
register file and had no buffers. The repair, which sizes and buffers only
new cells and nets (52 cells), brought the placed layout to +0.786 ns in the
layout tool's timer. The hold stage
gave ``u_dwell_end.n2_r0[14]``, on a touched leaf, one delay cell (from
+0.138 ns). The worst hold at ff, +0.147 ns from
``u_clutter_predictor.data_q[13][9]`` to ``data_q[14][9]``, is a 1.0 path
that the ECO did not touch, 3 ps under the flow's 0.15 ns repair margin and
above the sign-off's limit of 0.

Sign-off of the ECO configuration
---------------------------------

The release run signed off release 1.0 first (SIGNOFF PASS, as before) and
then ran the ECO's configuration with every own check of 1.1 beside it and
after it, 72 minutes in all. Every own check passed: scan shift on the
ECO's netlist, the four-state run, equivalence of the ECO's routed netlist
with the patched RTL, the IHP reference of 1.1, the floorplan, density and
clock insertion checks, the bench fault with RAISED one cycle late, the
exception list, and the hand-off timing of the 1.1 views. The command's
verdict is SIGNOFF OPEN, with only the target on rerouted nets open. ::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        16 of 16 items passed, 18 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  crossings    7 of 7 items passed, 135 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  corners      12 of 12 items passed, 194 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  antenna      1 of 1 items passed, 221 s
    PASS  macros       11 of 11 items passed, 230 s
    PASS  placement    4 of 4 items passed, 231 s
    PASS  coverage     5 of 5 items passed, 255 s
    PASS  gatesim      24 of 24 items passed, 321 s
    PASS  frozen       7 of 7 items passed, 325 s
    PASS  exceptions   3 of 3 items passed, 335 s
    PASS  constrained  19 of 19 items passed, 336 s
    PASS  clocks       16 of 16 items passed, 336 s
    PASS  sdc          21 of 21 items passed, 341 s
    PASS  power        4 of 4 items passed, 412 s
    PASS  routing      6 of 6 items passed, 480 s
    PASS  ir           2 of 2 items passed, 536 s
    PASS  lvs          11 of 11 items passed, 924 s
    PASS  rtl          7 of 7 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1533 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 824 (at most 520) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN crocoite_pws_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Not run or not met
------------------

* The target on rerouted nets (see above) is pending.
* The ECO's hold repair looks only at touched endpoints, so the 1.0 path at
  +0.147 ns stays below the flow's repair margin.
* The picture is drawn by OpenROAD from the final DEF, with the new cells
  and their wires alone over the outline and macros.

Release 2.0, the four-tap derivative
====================================

Release 2.0 is ``crocoite_pws`` at ``NOTCH_TAPS`` = 4 with nine SRAMs and
the function of release 1.1, built as a new layout from synthesis to GDS in
``build/4tap``. ``make taps4-layout`` and ``make taps4-views`` run the 1.0
flow in a second make on the patched copy (taps4.mk), and the sign-off
configuration is signoff/crocoite_pws_4tap.toml. This record covers the
first pass: synthesis, outline, floorplan, placement, routing to GDS, the
hand-off set and a first whole sign-off. All layout runs used 8 threads,
the sign-off 4.

.. image:: taps4_routed_98a5d8e.png
   :width: 560
   :alt: the routed four-tap layout, five SRAMs in the south row and four in
         the north row, the logic in the channel between them

First synthesis
---------------

The patched copy (the 1.0 sources, the patches of eco/, then
taps4/taps.patch, which sets the top's default to four taps) synthesized at
commit 700d71a to 53,282 cells and 9 SRAMs, with 12,477 registers. That is
2,161 cells and 253 flops more than the frozen netlist, most of them in the
notch (1,724 cells, 181 flops) and the register file (232 cells, 40 flops).
Synthesis estimated the layout to meet the 12.5 ns clock with 0.21 ns to
spare. The cells by unit are in the plan, section Size of the frozen design,
with a column at four taps.

Outline
-------

A trial floorplan on the outline that the flow settings held before (2877
by 1918 um) started at 45.8%, with 47,099 taps (1.07% of the core). Sized
from the derivative's scan-swap stage as the plan, section Outline at four
taps, derives it, the core is 2870.86 um by 1912.16 um (5.4895 mm2, 6,241
sites by 703 rows, 1.501:1) and the die 2891.10 um by 1933.92 um (5.591
mm2). Utilization starts at 46.0% (53,282 cells, 46,863 taps and nine
macros, 2.5270 mm2). The floorplan check on the routed layout gives the
same 46.0%. The outline is not a goal of the locked limits yet, so the
derivative is not released.

Rows of nine SRAMs
------------------

Two row assignments were placed from the same netlist and scripts: by
traffic (``u_prfa`` at the east end of the south row, ``u_pp_r0`` at the
west end of the north row), as planned, and the rows that the eight-macro
floorplan gives nine macros (``u_pp_r0`` south, ``u_prfa`` north). The
table gives ``make risk-paths-placed`` on each detailed placement, at ss in
the functional mode with ideal clocks and placement parasitics (slack in
ns, distance from start to end in um).

.. list-table::
   :header-rows: 1

   * - Group
     - By traffic (700d71a)
     - Rows of eight (98a5d8e)
   * - SRAM read
     - +3.547, ``u_prev`` read, 971 um
     - +4.083, ``u_hist[2]`` read, 350 um
   * - SRAM inputs
     - +6.641
     - +7.427
   * - pulse-pair read
     - +4.293
     - +4.342
   * - pulse-pair write
     - +8.138
     - +8.544
   * - bus in
     - +5.134
     - +5.143
   * - bus across
     - +8.123
     - +8.279
   * - bus out
     - +3.987
     - +3.859
   * - whole block
     - +0.075 (flow mode)
     - -0.187 (flow mode)

The risk paths read worse by traffic in six of the seven groups. The worst
SRAM read was that of ``u_prev``, whose y(n-1) feeds the pulse pair: with
the pulse-pair memories in the north row, its read register was drawn 971
um from the macro towards the pulse-pair logic across the channel. The
traffic rows were better only on the whole block's worst path, which
belongs to neither: a multiplier stage inside ``u_clutter_predictor``
(68.7 um from start to end), at -0.187 ns with the rows of eight against
+0.465 ns for that unit by traffic. The unit is on the west side, away from
both rows, and 16 of the 21 units had their worst path better with the rows
of eight (``u_pulse_pair`` +0.314 against +0.075 ns). We chose by the risk
paths and took the rows of eight, so ``NINE_MACRO_ROWS = as_eight`` is the
default of the flow settings and the traffic rows stay a setting.

.. image:: taps4_floorplan_98a5d8e.png
   :width: 560
   :alt: the four-tap floorplan after the scan swap, with the rows of eight

.. image:: taps4_placed_98a5d8e.png
   :width: 560
   :alt: the detailed placement with the rows of eight

.. image:: taps4_placed_traffic_700d71a.png
   :width: 560
   :alt: the detailed placement with the rows by traffic, u_pp_r0 in the
         north row and u_prfa in the south row

Placed timing
-------------

The detailed placement of commit 98a5d8e has 58,163 placed cells (no taps
or fill) at 46.4%. Its worst setup slack at ss is -0.187 ns (TNS -0.187
ns, one endpoint), within 5% of the period (-0.625 ns), so no layout fix
was needed before the clock tree. The eight scan chains hold 1,556 to
1,564 flops (spread 0.5%), with two lockup latches, where 1.0 has four. ::

    placed cells 58163 (area 679733 um2), taps 46863 (58635 um2), macros 9 (1810239 um2)
    core 2870.86 x 1912.16 um, utilization 46.4%
    worst setup slack -0.187 ns, total negative slack -0.187 ns
    u_clutter_predictor          -0.187  u_clutter_predictor.cos_az_q4[17]$_DFF_P_/D
    u_cordic_rotate               0.048  u_cordic_rotate.y_upper_q[35]$_DFF_P_/D
    u_dwell_end                   0.277  u_dwell_end.u_mul_k.p[33]$_DFF_P_/D

Routed layout
-------------

The layout of commit 98a5d8e took 24 seconds from floorplan to detailed
placement and 3 minutes 43 seconds from there to GDS. The flow's own figures after each stage (the router's extraction,
so they read lower than sign-off's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss (ns)
     - Hold ss (ns)
     - Hold ff (ns)
     - Notes
   * - clock tree, repaired
     - +0.418
     - +0.388
     - +0.148
     - repair inserted 1,000 buffers and removed 863, and added 620 hold
       buffers
   * - global route, repaired
     - +0.320
     - +0.436
     - +0.150
     - overflow of 2 tracks on 2 gcell edges
   * - detailed route
     - +0.372
     - +0.415
     - +0.108
     - 0 router markers, 0 antenna violations
   * - final (after hold repair and fill)
     - +0.375
     - +0.510
     - +0.148
     - 74 delay cells on pins below 0.15 ns

The clock tree reaches the 12,390 ``clk`` sinks at ss between 4.309 and
4.631 ns (mean 4.453 ns), with a worst clock-pin slew of 0.192 ns over both
corners.

1.0 unchanged
-------------

The floorplan script change for nine macros is a branch that only nine
macros take, and the new setting joins the layout stamps only at four taps.
``make -nB`` of the 1.0 and 1.1 targets (layout, place, floorplan, the 1.0
hand-off set, every 1.0 own check, ci-flow, eco-layout, eco-views and two
1.1 checks), run in a work tree of commit 99df982 and in this branch on the
same build folder, printed the same commands. Only ``views``, ``signoff``
and ``ci`` change, because they take in the derivative. The 1.0 layout was rebuilt twice after
them: in ``build/`` the floorplan stage reran and gave a byte-equal
database, so no later stage ran again, and in an empty folder
(``make layout BUILD=build/check10``, commit 700d71a, whose layout scripts are those of every later commit here) every stage
from synthesis to GDS ran. The checksums are equal:

``make signoff SIGNOFF_FLAGS="-j 4" THREADS=4`` on this branch (commit 6c91bdb)
then gave release 1.0 SIGNOFF PASS with ``record`` passing all 18 items
(setup +0.765 ns, hold +0.150 ns, 57,868 placed cells, as at the release)
and release 1.1 SIGNOFF OPEN with only the rerouted-net goal open (824) and
``record`` passing all 18 items (setup +0.536 ns, hold +0.147 ns), and
every own check of both passed.

Before (commit 99df982, the seeded build) and after (the empty folder)::

    bfa0bee4d1409646c52a105f7c150a014ae0774ff5792368f0c5d6240f81d1eb  2_1_floorplan.def
    522f19d6332ff342957dcc7bf560fcac76b41cfdf5e327d2ba2baab322049896  2_3_scan_swap.def
    65977d838f137eb6c54cf8c4dc36ac512f491c352e040dec0e67e3bbc729419d  6_final.def

Whole sign-off
--------------

The first whole sign-off of the derivative (``signoff run
signoff/crocoite_pws_4tap.toml -j 4 --out build/4tap/signoff_trial``, on the
layout of commit 98a5d8e with the configuration of commit 32b6e09) took 34
minutes. Every check that judges the design passed, and the run failed only
on ``record``, because runs/signoff.csv has no row for
``crocoite_pws_4tap`` yet. ::

    PASS  bench        16 of 16 items passed, 433 s
    PASS  slack        42 of 42 items passed, 555 s
    PASS  coverage     5 of 5 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1198 s
    PASS  lvs          11 of 11 items passed, 1276 s
    PASS  clocks       16 of 16 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1512 s
    PASS  drc          3 of 3 items passed, 1996 s
    PASS  rtl          7 of 7 items passed, 2000 s
    PASS  mutants      2 of 2 items passed, 2016 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL crocoite_pws_4tap (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The goals check has three items only, the bench's pulse cycles and bus
latency, because the outline goal is not in the locked limits yet.

.. list-table:: Sign-off figures of the derivative
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - setup, func (ns)
     - +0.475
     - +4.020
     - +5.038
   * - hold, func and shift (ns)
     - +0.516
     - +0.266
     - +0.150
   * - setup, shift (ns)
     - +20.209
     - +22.253
     - +23.067
   * - clock insertion, clk (ns)
     - 4.522
     - 2.545
     - 1.707

The worst setup path runs from the ``u_vmap`` read register through the
range difference of ``u_ffactor`` (+0.475 ns), and the worst hold is
+0.150 ns at ff, the repair margin. Port skew is 0.155 ns at ss, the worst
clock-pin slew 114.9 ps at tt, IR drop 13.5 mV (0.75%) on VDD and 13.4 mV on
VSS, power 154.3 mW in the workload at tt. The layout has 60,809 placed
cells (52,956 logic cells by the size check) at 47.1%, 0 DRC and 0 router
violations. The mutants caught 30 of 30 and 20 of 20, and coverage reached
100% of lines and branches on the derivative's own configuration.

Own checks
----------

Each own check ran as its 1.0 target in the derivative's second make
(``make taps4-CHECK``), those that read the sign-off's reports with
``SIGNOFF_OUT=build/4tap/signoff_trial``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seconds
   * - check-floorplan
     - pass, 46.0% at the start, chains of 1,556 to 1,564 flops
     - 19
   * - lef-pins
     - pass, 187 west, 172 east, 83 north, 20 south
     - 3
   * - clock-insertion
     - pass, clk 4.367 to 4.691 ns at ss
     - 201
   * - density
     - pass, every layer within the deck's maximum
     - 60
   * - scan-sim
     - pass, 8 chains in all 3 runs
     - 9
   * - xcheck
     - pass, no control output unknown in 3 cases
     - 2
   * - equiv-final
     - pass, the final netlist equal to the patched RTL at four taps
     - 93
   * - ihp-timing
     - pass, 73,078 cells, placed with wires +0.663 ns on clk
     - 7
   * - ihp-sim
     - pass, all 12 runs at gate level
     - 69
   * - start-check
     - fail, see below
     - 27
   * - handoff-timing
     - pass, every mode and corner within 0.1 ps
     - 86
   * - handoff-timing-faults
     - pass, the 20 ps fault is rejected
     - 23
   * - risk-paths
     - pass, SRAM read +4.192 ns (``u_pp_r0``), reproduces +0.4748 ns
     - 51

The start check runs every bench case with a check bound into
``dwell_end`` that ``pass_start`` never comes outside IDLE, and then
expects that check to fire on a copy of ``stream_in`` without the PRF B
hold. At four taps all twelve runs passed with the check, and the faulty copy
failed the bench in ``backpressure`` through the output compare, but the
bound check did not fire, so the start check failed.

The faulty copy does reach the condition at four taps, but only about
20,000 cycles after the compare has caught it, and the bench ends a run 200
cycles after its first error. We traced ``backpressure`` on the faulty copy
with the run let go on to the end of its stimulus (bench cycles):

.. list-table::
   :header-rows: 1

   * - Event
     - 3 taps
     - 4 taps
   * - PRF B ``pass_start`` of beam 15, ``dwell_end`` waits for ``ffactor``
     - 11394
     - 13487
   * - Wait over, the pass of beam 15 runs
     - 12560
     - 14727
   * - PRF A ``pass_start`` of beam 16
     - 12674, in RUN: fires
     - 15023, in IDLE since 15017
   * - First compare error, alert word 767
     - 12956
     - 15131
   * - Run ends after the first error
     - 13157
     - 15332
   * - PRF A ``pass_start`` of beam 22, in WAIT since the PRF B pass of
       beam 21
     - 29564: fires
     - 35308: fires

The blocks of the case have ``taps + 2`` pulses, so a block lasts 1,536
cycles at four taps against 1,280 at three. The wait for ``ffactor`` behind
the low ``alert_ready`` after beam 15 grows by only 74 cycles (1,240 against
1,166), so at four taps the pass of beam 15 ends six cycles before the next
``pass_start``. Without the hold its reads meet the own reads of beam 16 in
the pulse-pair memory (``own_read_alone`` in ``pulse_pair`` fails from cycle
14727), and that corrupts alert word 767. The first ``pass_start`` outside
IDLE is that of beam 22, while ``dwell_end`` still waits for ``ffactor``,
which ``alert_ready`` at one cycle in thirty holds busy. The notch fill
plays no part.

The bench now takes ``+keep_going``, which lets a failing run go on to the
end of its stimulus, with the cycle and progress watchdogs still in force.
The start check passes it at four taps only, to the runs of the faulty
copy, so the runs of the good RTL, the sign-off's bench, every other check
and the 1.0 and 1.1 start checks run as released: ``make -nB`` of
``start-check`` and ``eco-start-check`` prints the same commands as before.
At three taps the check fires first at cycle 12674 (1.0) and 12696 (1.1),
before the compare stops the run. The last two hunks of eco/bench.patch
apply 8 lines further down.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``taps4-start-check``
     - fail, compare error only (cycle 15131, run ends at 15332)
     - pass, fires at cycles 35308 and 36844 in WAIT
   * - ``start-check`` (1.0)
     - pass, fires at cycle 12674 in RUN
     - the same (no plusarg at three taps); with it, the run would also
       fire at 29564 and 30844 in WAIT
   * - ``eco-start-check`` (1.1)
     - pass, fires at cycle 12696 in RUN
     - the same (no plusarg at three taps); with it, the run would also
       fire at 29586 and 30866 in WAIT

In the faulty copy's ``backpressure`` run at four taps::

    backpressure: FAIL: 2 errors, first at cycle 15131: alert word 767 of epoch 0 (expected file line 769): expected 20100007 last 0, received 20100009 last 0 (exit 1) (1 s)
    ERROR: build/4tap/src/tb/dwell_end_check.sv:15: dwell_end: pass_start asserted in state 1, not IDLE

The lag proof is not among the derivative's checks. It proves mutant 5 of
the three-tap draw harmless, reads ``notch_filter`` with ``NOTCH_TAPS`` = 3
and finds the compare by its width at three taps, so at four taps it would
prove nothing about the derivative. The derivative's own draw caught every
mutant.

The IHP reference at four taps (the patched RTL with the IHP wrappers) has
73,078 cells as synthesized and 80,150 placed and repaired. Its setup slack
at the slow corner is +3.088 ns on ``clk`` without wires and +0.663 ns
placed with estimated wires, and the recovery paths have +7.444 ns placed.

Bench cases at four taps
------------------------

On the derivative's branch the patched model wrote every case at four
taps, but its generator ended with an error, because the twelve runs
together took an estimated 544,815 cycles against its flat budget of
490,000. The bench itself ran all twelve runs at four taps in 16 s in the
sign-off, within its limits, and for the runs above the generator's output
was taken as written. The bench work merged beside the derivative gives the
generator a budget of 104,000 cycles per pulse of the shortest block
(624,000 at four taps, against an estimate of 568,880), so the case step
passes. CI's bench step of the derivative passed on commit 5f78a11.

make signoff
------------

``make signoff SIGNOFF_FLAGS="-j 4" THREADS=4`` on the seeded build of commit
6c91bdb signed off the three releases in turn, with their own checks beside
and after each, in 92 minutes: about 12 at the start for hand-off files
that were stale by date, then 25 for 1.0, 30 for 1.1 and 27 for 2.0, each
with the checks that read its reports. Release 1.0
gave SIGNOFF PASS and release 1.1 SIGNOFF OPEN, as at their releases (see
1.0 unchanged below). Release 2.0 gave the same figures as the first run
and SIGNOFF FAIL on ``record`` alone. Its own checks passed but for
``start-check``, so make returned 2.

CI
--

CI runs three more steps for the derivative. Measured in an empty build
folder at commit fd4e41b:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - ci-signoff-4tap (lock, design, bench)
     - 16 to the case generator's error, 17 for the sign-off with the
       cases written
     - fails on the case budget
   * - ci-flow-4tap (synthesis to the stitched chains, flow and floorplan
       checks)
     - 24
     - pass
   * - ci-early-4tap (early sign-off on the stitched layout)
     - 112
     - SIGNOFF PARTIAL, 5 checks passed

The three steps add about 170 s to CI.

Open
----

- ``record``: the derivative has no row in runs/signoff.csv. The release
  run with ``SIGNOFF_FLAGS=--record`` writes it.
- The outline goal on ``die_area_um2`` (5,591,156 um2) was not in the locked
  limits at the first pass. It is now (section Spare cells and closure).
- The case generator is over its cycle budget at four taps.

Release run
-----------

The release run of commit 7e4a00a (``make signoff SIGNOFF_FLAGS=--record``
on an empty build, runs/signoff.rst) built the derivative again from its
sources and gave SIGNOFF PASS on signoff/crocoite_pws_4tap.toml, 29 checks,
with the figures above (setup +0.475 ns, hold +0.150 ns, 60,809 placed
cells, 47.1%, IR drop 0.75%), now with the bench's STATUS check in every
run, and recorded them in runs/signoff.csv. The start check failed again,
as listed. The outline goal is not yet in the locked limits, so release 2.0
is not released.

.. image:: taps4_routed_7e4a00a.png
   :width: 560
   :alt: the routed four-tap layout of the release run

Spare cells and closure
-----------------------

The outline goal now stands in the locked four-tap limits (``die_area_um2``
5,586,000 to 5,596,000 um2), and the lock passes for every configuration.
Before its release the derivative gets spare cells for later metal-only
fixes (plan, section Spare cells). The stage flow/spare_cells.tcl runs after
the power grid and before the scan swap. It placed 58 groups of 13 cells
(754 cells, 1.22% of the 61,610 placed cells), each on the spot of
122.5 um with the most logic in a trial placement. The groups stand where
the logic is dense, in the channel and along the south row's read logic,
and none stands in the empty corners.

.. image:: taps4_spares_ea62080.png
   :width: 560
   :alt: the placed four-tap layout in blue with the 58 spare groups as red
         marks, all within the logic of the channel

The groups by the unit that has most logic on their spot (generated from
the stage's report, commit ea62080; every group with its place is in the
integration notes):

.. Generated by scripts/spare_table.py --kind summary from the spare-cell stage's report.

.. list-table::
   :header-rows: 1

   * - Unit with most logic on the spot
     - Groups
     - Cells
     - x (um)
     - y (um)
   * - ``u_dwell_end``
     - 15
     - 195
     - 1031 to 1888
     - 1175 to 1420
   * - ``u_registers``
     - 13
     - 169
     - 1276 to 1766
     - 808 to 1297
   * - ``u_notch_filter``
     - 7
     - 91
     - 786 to 1154
     - 685 to 808
   * - ``u_ffactor``
     - 7
     - 91
     - 1888 to 2378
     - 1053 to 1420
   * - ``u_cordic_rotate``
     - 6
     - 78
     - 297 to 664
     - 685 to 930
   * - ``u_pulse_pair``
     - 5
     - 65
     - 1031 to 1154
     - 808 to 1053
   * - ``u_clutter_predictor``
     - 5
     - 65
     - 1398 to 1766
     - 808 to 930
   * - all
     - 58
     - 754
     -
     -

The first layout put the met1 blockage over the whole output pin. On
``nand2_2`` and the other two-row gates that pin's outline covers most of
the cell, so the blockage also shut the inputs' access, and the router left
635 markers, 609 of them shorts between the tie nets and the blockages and 4
opens of tie nets on li1. The blockage was then cut to a 0.6 um square on
the point of the output farthest from the other pins, and the router left 0
markers. In the routed layout all 754 spares stand where the stage put
them, with their masters (the flops as ``sdfrtp_2``), the 58 tie nets hold
only their group's pins, and the DEF has 638 met1 blockages, one on each
open output (58 groups of 11). The floorplan check now holds all of this
(``--spares``) and was seen to fail on a copy with one spare moved by one
site and on one with an output tied.

Before the whole sign-off, the first spare layout was tried with
``signoff run signoff/crocoite_pws_4tap.toml --only equiv,rtl,lvs --out
build/4tap/trial/spares``::

    PASS  equiv        6 of 6 items passed, 29 s
    PASS  lvs          11 of 11 items passed, 618 s
    PASS  rtl          7 of 7 items passed, 727 s

The spare flops are swapped to ``sdfrtp_2`` and stitched like every other
flop. The scan swap now keeps a placed flop's place, orientation and status
(a fixed flop turned by its row had moved one row when its orientation was
set after its place). The chains hold 1,566 to 1,568 flops (0.1% spread,
12,535 flops with 58 spares, 4 lockup latches), and ``make
taps4-scan-sim`` passes (``PASS scan shift: 8 chains, pattern out after each
chain's length in all 3 runs``). The 1.0 layout rebuilt with the changed
scan swap to the same 2_1_floorplan, 2_3_scan_swap and 6_final DEF
checksums, and ``make -nB`` of the 1.0 and 1.1 targets is unchanged.

Timing with spares
~~~~~~~~~~~~~~~~~~

The whole sign-off of the spare layout (commit ea62080, ``--out
build/4tap/trial/whole``) passed every check but ``record``, whose only miss
is ``excepted_endpoints`` at 182 against the recorded 178. The exceptions
are the clock-domain ones between ``clk`` and ``pclk`` and the reset
inputs, and the chains were stitched anew with the spare flops, so a few
more scan-data pins now lie on a path between the clocks. They are named at
the end of this section. The release run renews the record.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted, 5% OCV)
     - First pass (7e4a00a)
     - With spares (ea62080)
   * - setup, func and shift, ss
     - +0.475 ns, +20.209 ns
     - +0.623 ns, +20.115 ns
   * - setup, func, tt and ff
     - +4.020 ns, +5.038 ns
     - +4.042 ns, +4.966 ns
   * - hold, ss, tt, ff (both modes)
     - +0.516, +0.266, +0.150 ns
     - +0.450, +0.248, +0.150 ns
   * - hold buffers after the tree, delay cells on the routed layout
     - 620, 74
     - 634, 54
   * - port skew at ss, ``clk``
     - 0.155 ns
     - 0.186 ns
   * - clock insertion at ss, ``clk`` (min, mean, max)
     - 4.367, 4.522, 4.691 ns
     - 4.316, 4.510, 4.761 ns
   * - clock pin slew at tt, worst
     - 114.9 ps
     - 125.8 ps
   * - risk paths at ss: SRAM read, SRAM input, bus in, bus across, bus out
     - +4.192, +6.557, +4.279, +7.822, +3.840 ns
     - +3.887, +6.832, +4.132, +7.693, +4.299 ns
   * - placed cells, utilization
     - 60,809, 47.1%
     - 61,610, 47.2%
   * - global route use, overflow (met1 to met4)
     - 16.74%, 2 / 0 / 2
     - 16.91%, 2 / 0 / 3
   * - router markers, DRC, LVS
     - 0, clean, matched
     - 0, clean, matched
   * - power in the workload at tt, IR drop
     - 154.3 mW, 0.75%
     - 154.5 mW, 0.75%

The worst setup path is now in the notch multiplier (+0.623 ns), and the
hold margin holds at ff as in 1.0 (+0.150 ns, the hold stage's margin). The
spares cost no setup or hold. The clock tree has 58 more sinks and its
spread at ss grew from 0.324 to 0.445 ns, with the port skew and the clock
pin slew still well within their limits (0.5 ns and 150 ps), so the spare
places were not changed. Every own check of the derivative passed on this
layout, the start check included (section Own checks), and the hand-off
SDC reproduce the sign-off's slack within 0.1 ps.

The endpoints were compared one by one afterwards. Both layouts were built
again with ``make taps4-layout THREADS=4 SYNTH_THREADS=4``, the first pass
in a clone of commit 7e4a00a and the spare layout at commit 0db4e4a, whose
2.0 ``6_final.def`` is byte-equal to that of the release run. On each,
``signoff run signoff/crocoite_pws_4tap.toml -D deriv=build/4tap --only
exceptions`` gave the recorded figure (178 and 182, 15 minutes each). The
figure is the sum over the exceptions of the endpoints that each one
matches, in func mode at ss. An OpenROAD session on the sign-off's
exported database with constraints/func.sdc then listed those endpoints
with ``find_timing_paths``, from each clock to the other and from
``rst_n`` and ``presetn``. Each endpoint between the clocks is counted
twice, by the ``set_max_delay`` and by the ``set_false_path -hold`` of its
direction, so the figure grew by 4 with 2 endpoints more (89 to 91):

.. list-table::
   :header-rows: 1

   * - Endpoints of each exception
     - First pass (7e4a00a)
     - With spares (0db4e4a)
   * - ``clk`` to ``pclk``
     - 35
     - 36
   * - ``pclk`` to ``clk``
     - 45
     - 46
   * - ``rst_n`` and ``presetn``
     - 9
     - 9

Four endpoints are new and two are gone. Every one of them is the scan
input of the flop after a lockup latch, and no other endpoint changed:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Path
     - Driven by
     - Change
   * - ``u_apb_bridge.u_ack_sync.first_stage$_DFF_P_/SCD``
     - ``clk`` to ``pclk``
     - ``scan_lockup_2_0``
     - new
   * - ``u_registers.reg_ack$_DFFE_PP0P_/SCD``
     - ``pclk`` to ``clk``
     - ``scan_lockup_2_1``
     - new
   * - ``u_apb_bridge.reg_wdata[23]$_DFFE_PP_/SCD``
     - ``clk`` to ``pclk``
     - ``scan_lockup_1_0``
     - new
   * - ``u_registers.cmd_wdata[6]$_DFFE_PP_/SCD``
     - ``pclk`` to ``clk``
     - ``scan_lockup_1_1``
     - new
   * - ``u_apb_bridge.reg_req$_DFFE_PN0P_/SCD``
     - ``clk`` to ``pclk``
     - ``scan_lockup_1_0``
     - gone
   * - ``u_registers.cmd_wdata[16]$_DFFE_PP_/SCD``
     - ``pclk`` to ``clk``
     - ``scan_lockup_1_1``
     - gone

A lockup latch is clocked like the flop before it, so its path to the
next flop is a path between the clocks wherever a chain passes from
``clk`` flops to ``pclk`` flops or back. In the first pass only chain 1
did that, with two lockup latches over 12,477 flops. The 58 spare flops
made the stitching by location draw new chains over 12,535 flops. Chain 1
still enters the ``pclk`` flops and leaves them again, but at other flops.
Chain 2 now does the same, from ``cmd_wdata[13]`` into the acknowledge
synchronizer and from ``u_apb_bridge.u_core_reset.second_stage`` back into
``reg_ack``, with two new lockup latches, four in all
(``build/4tap/reports/scan_chains.txt``). The growth is therefore in scan
paths alone, and the exceptions cover no further functional path.

Release run of commit 19f6120
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run with the spares (``make signoff SIGNOFF_FLAGS=--record``
on an empty build of commit 19f6120, 101 minutes) gave release 1.0 SIGNOFF
PASS and release 1.1 SIGNOFF OPEN (only ``nets_rerouted``, 607 against 520),
as at their releases, and every own check of the three releases passed. The
derivative's sign-off failed in ``bench``::

    FAIL  bench        15 of 16 items passed, 12 s
            fail run/test=apb_resets,then=alerts: BENCH FAIL: 1 errors, first at cycle 0: cannot open build/4tap/src/tb/../tests/cases/alerts.exp

The derivative's bench cases are made by the first own check that needs
them, and make signoff starts the sign-off command beside the own checks.
Here the case generator was rewriting the cases while the sign-off's bench
read them. The release run of commit 7e4a00a had the same order and
passed, so the outcome depended on timing. ``make signoff`` now builds the cases (``taps4-src``)
before any sign-off starts (commit f97b7c0), and the release run was made
again from an empty build.

Release run of commit f97b7c0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit f97b7c0 (``make signoff SIGNOFF_FLAGS=--record``
on an empty build, 104 minutes, make returned 0) gave release 2.0 SIGNOFF
PASS on signoff/crocoite_pws_4tap.toml with the outline goal, with the
figures of the spare layout above unchanged, and every own check passed.
Releases 1.0 and 1.1 gave their verdicts as at their releases. This is the
release run of release 2.0 (runs/signoff.rst). ::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  lvs          11 of 11 items passed, 1044 s
    SIGNOFF PASS crocoite_pws_4tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    note: spares: 58 groups, 754 cells, 1.22% of 61610 standard cells without taps and fill
    floorplan check: 0 failures
    PASS RTL with the start check: all 12 runs
      FAIL RTL without the PRF B hold: 1 of 12 runs (backpressure)
    rejected stream_in without the PRF B hold
    build/4tap/proofs/start/no_hold/backpressure.log

The last line is the log in which the bound check fired.

.. image:: taps4_routed_f97b7c0.png
   :width: 560
   :alt: the routed four-tap layout of the release run with its spare groups
         in the channel


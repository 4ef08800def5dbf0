Whole sign-off from a clean build
=================================

Releases 1.0 to 2.2.1, commit e122689 (release run of 2.2.1)
------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on an empty build of a fresh clone
of commit e122689 ran the two streams: 1.0, 1.1 and then 2.2 in one, 2.0,
2.1 and then 2.2.1 in the other, with the four-tap sign-offs one at a time
under their lock. It started at 11:59 and returned 0 at 14:36, after 157
minutes. The 1.0 and 2.0 sign-offs ended at 12:46 and 12:49, 1.1 and 2.1 at
13:17 and 13:22, 2.2 at 13:57 and 2.2.1 at 14:30, each followed by the
checks that read its reports. Memory in use peaked at 41.3 GB (sampled
every 20 s) at 12:57, with the 1.1 and 2.1 sign-offs side by side.

* Release 1.0: SIGNOFF PASS crocoite_pws, 28 passed (goals 5 of 5).
* Release 1.1: SIGNOFF OPEN crocoite_pws_eco (not signed off), 28 passed,
  open: goals (``nets_rerouted`` 607 against at most 520, 8 of 9 goals,
  signoff/pending), as at its release.
* Release 2.0: SIGNOFF PASS crocoite_pws_4tap, 28 passed (goals 5 of 5).
* Release 2.1: SIGNOFF PASS crocoite_pws_4tap_eco, 29 passed (goals 10 of
  10).
* Release 2.2: SIGNOFF PASS crocoite_pws_4tap_lp, 29 passed (goals 6 of 6).
* Release 2.2.1: SIGNOFF PASS crocoite_pws_4tap_coh, 29 passed (goals 6
  of 6): ``power_mw`` 108.14 mW against at most 131, setup +0.603 ns at
  ss, hold +0.150 ns at ff, 55,122 timed endpoints, 178 excepted, 54,526
  synthesized cells; ports, pins, pin order and outline frozen against the
  2.2 layout.

Besides the checks that have no items in these configurations
(``rebuilt``, ``levels``, ``faults``, and ``frozen`` for 1.0 and 2.0), two
checks were not applicable in each verdict. ``record``: with
``--record`` the run wrote its 16 figures a configuration into
runs/signoff.csv in place of comparing them, and the file it wrote is
byte-equal to the committed one, so every figure of the six configurations
came out as recorded. ``lock``: the clone stood outside the project's work
area, where the sign-off finds no locked limits to compare with. The lock
check was then run alone in the same clone with the locked limits in reach
(``signoff run CONFIGURATION --only lock``, each into its own folder), and
passed for all six configurations (3, 2, 3, 2, 3 and 2 items). No other
check was left out.

Every own check passed in both streams (make returned 0, no ``signoff:
... failed`` line), and all 31 fault targets of the six configurations were
rejected, the seven of 2.2.1 among them (its bench on the 2.2 RTL fails
``coherent_thencoherence_clip``, 1 of 12 runs). For 2.2.1: scan shift (8
chains, 3 runs), four-state run (3 cases), IHP timing (worst slack +0.485
ns at 12.5 ns, recovery +7.392 ns) and gate level (12 of 12), density, the
start check, hand-off timing and its faults, the risk paths at ss (SRAM
read +4.288 ns, window 5.446 ns, used 1.158; SRAM input +6.282 ns) and the
SRAM hold at ff (SRAM input +0.195 ns, SRAM read +6.311 ns), both risk hold
faults rejected. These are the figures of the sign-off of 2.2.1 alone.

The final DEFs (sha256): 1.0 ``6_final.def`` 65977d838f13..., 2.0
5d5a3fcceaf9..., 2.2 7dedead851a7... and 2.2.1 573398b787ac..., each
byte-equal to that of the earlier runs; 1.1 ``eco_final.def``
8b6ad04b0a43... and 2.1 ``spare_final.def`` 0bed5eefbab5..., which no
earlier record gives. Release 2.2.1 is declared from this run, commit
e122689. The layout picture of 2.2.1 (runs/coh_routed_86d049d.png) shows
the same layout.

Logs of the run (not committed): ``build/signoff/streams/stream_1.log``
and ``stream_2.log``, and each configuration's log beside its sign-off
folder.

Release 2.2.1 alone, commit 86d049d
-----------------------------------

``make signoff-coh SIGNOFF_FLAGS=--record`` at commit 86d049d built the
2.2 and 2.2.1 layouts and the 2.2.1 hand-off set, then ran the 2.2.1
sign-off with its own checks beside it and after it, from 10:36 to 11:12
(36 minutes, memory in use at most 21.5 GB with a CI run beside it). It wrote the first rows of
``crocoite_pws_4tap_coh`` in runs/signoff.csv, so its record check had
nothing to compare.

* Release 2.2.1: SIGNOFF PASS crocoite_pws_4tap_coh, 30 passed (goals 6
  of 6): ``power_mw`` 108.14 mW against at most 131, setup +0.603 ns at
  ss, hold +0.150 ns at ff, 55,122 timed endpoints, 178 excepted, 54,526
  synthesized cells; ports, pins, pin order and outline frozen against the
  2.2 layout.

Every own check passed (make returned 0, no ``signoff: ... failed`` line),
and all seven fault targets were rejected, ``coh-bench-fault`` among them
(runs/coh.rst). The 2.2 final DEF built in the same tree is byte-equal to
that of its release run (7dedead851a7...). The release run of every level
has not run on this tree.


Releases 1.0 to 2.2, commit cc1ca59 (release run of 2.2)
--------------------------------------------------------

The release run of commit cc1ca59 (``make signoff`` on an empty build of
a fresh clone, without ``--record``, so that each record check compared
every figure with runs/signoff.csv) ran the two streams: 1.0, 1.1 and then
2.2 in one, 2.0 and 2.1 in the other. It started at 15:57 and built the
1.0 and 2.0 layouts, the 1.1 and 2.1 changes and their hand-off sets in 37
minutes. Stream 2 ended at 19:07; the 2.2 sign-off ran from about 19:20
to 20:29 (68 minutes), and ``make signoff`` returned 0 after 282 minutes
with its after-checks done. Memory in use peaked at 40.5 GB (sampled every
20 s), with the 1.1 and 2.1 sign-offs side by side. The 2.1 and 2.2 power
tables (runs/power.rst) were made in the same clone beside the 2.2
sign-off, after stream 2 had ended.

* Release 1.0: SIGNOFF PASS crocoite_pws, 30 passed, record 18 of 18.
* Release 1.1: SIGNOFF OPEN crocoite_pws_eco (not signed off), 30 passed,
  open: goals (``nets_rerouted`` 607 against at most 520, 8 of 9 goals,
  signoff/pending), record 18 of 18, as at its release.
* Release 2.0: SIGNOFF PASS crocoite_pws_4tap, 30 passed, record 18 of 18.
* Release 2.1: SIGNOFF PASS crocoite_pws_4tap_eco, 31 passed, record 18
  of 18.
* Release 2.2: SIGNOFF PASS crocoite_pws_4tap_lp, 31 passed (goals 6 of 6,
  record 18 of 18): ``power_mw`` 106.96 mW against at most 131, setup
  +0.648 ns at ss, hold +0.145 ns at ff, 54,138 timed endpoints, 182
  excepted, 53,279 synthesized cells.

Every own check passed in both streams (no ``signoff: ... failed`` line):
for each release the scan shift (8 chains, 3 runs), four-state run, IHP
timing (worst slack 0.616 to 0.652 ns at 12.5 ns) and gate level (12 of
12), density, start check, hand-off timing and its faults; the ECO, spare
and floorplan faults were rejected as they should be (24 faults in all).
The 2.2 risk paths at ss: SRAM read +3.962 ns (window 5.590 ns, used
1.628), SRAM input +5.506 ns; the SRAM hold at ff: SRAM input +0.152 ns,
SRAM read +6.229 ns, core +0.145 ns matching the sign-off, and both risk
hold faults rejected.

The final DEFs are byte-equal to those of earlier runs: 1.0
(sha256 65977d838f13...) and 2.0 (5d5a3fcceaf9...) to their release runs,
and 2.2 (7dedead851a7...) to the layout of commit 25f0966, whose whole
sign-off gave the same figures. Release 2.2 is declared from this run,
commit cc1ca59.

Logs of the run (not committed): ``build/signoff/streams/stream_1.log``
and ``stream_2.log``, and each configuration's log beside its sign-off
folder.


Releases 1.0 to 2.2, commit 6800712 (stopped at the session's limit)
--------------------------------------------------------------------

The release run of commit 6800712 (``make signoff`` on an empty build of
a fresh clone, without ``--record``) runs two streams: 1.0, 1.1 and then
2.2 in one, 2.0 and 2.1 in the other. It started at 14:06 and built the
1.0 layout, its hand-off set and the 1.1 ECO, and the 2.0 layout and the
2.1 change with theirs, in 29 minutes. The 1.0 and 2.0 sign-offs then ran
side by side with their own checks. The machine's memory in use peaked at
39.8 GB (sampled every 20 s), with a load of up to 38 on 15 cores. After
58 minutes each had passed 27 checks and was in its DRC, the last check,
and every own check beside them that had ended had passed (scan shift,
four-state run, IHP timing and gate level, density, start check and their
faults). The run was stopped there, at 15:41, since the session had to
land; at that pace it would have ended after 17:00. No verdict of it
stands, and 2.2 is not released. The next release run must start at the
beginning of a session: about 30 minutes of builds, then about two and a
half hours of sign-offs.


Releases 1.0 to 2.2, commit 25f0966 (stopped)
---------------------------------------------

The first release run of release 2.2 (``make signoff
SIGNOFF_FLAGS=--record`` on an empty build of a fresh clone of commit
25f0966) ran the releases in two streams side by side, 1.0 and 1.1 in one
and 2.0, 2.1 and 2.2 in the other. It built every layout in 55 minutes, and
the 1.0 and 2.0 floorplan and final DEFs came out byte-equal to those of
the earlier release runs (sha256 of 2.0 ``6_final.def`` 5d5a3fcceaf9..., of
1.0 ``6_final.def`` 65977d838f13...). With the 1.0, 2.0 and 2.2 sign-offs
and their own checks at once, the machine's 47 GB ran out: the kernel
ended the 1.0 sign-off before its verdict, then the 2.2 sign-off after
its slack and corners checks, and then an OpenROAD process of another
sign-off. A four-tap sign-off
alone peaks near 25 GB (9 GB in the command, 9.4 and 7.1 GB in two timing
runs). The run was stopped, no verdict of it stands, and its record rows
were not kept. ``make signoff`` runs the releases in turn again (commit
da449f9), and the release run of 2.2 is still to be made.

Releases 1.0, 1.1, 2.0 and 2.1, commit 7ab2909
----------------------------------------------

The release run of commit 7ab2909 (``make signoff`` on an empty
``build/``, in a fresh clone, without ``--record``, so that the record
check compared every figure with runs/signoff.csv) built the 1.0 layout,
the 1.1 ECO, the 2.0 derivative with its spares, the 2.1 metal-only change
on it and the four hand-off sets, then ran each configuration with its own
checks, 166 minutes in all, and make returned 0. It is the release run of
release 2.1.

* Release 1.0: SIGNOFF PASS, figures as recorded.
* Release 1.1: SIGNOFF OPEN as at its release (``nets_rerouted`` 607
  against at most 520, signoff/pending).
* Release 2.0: SIGNOFF PASS, figures as recorded.
* Release 2.1: SIGNOFF PASS, 31 checks, frozen (ports, netlist, pins, pin
  order, outline, placement, base layers, clock tree) passing with 0 cells
  added, removed, moved or resized and 20 nets rerouted, setup +0.623 ns,
  hold +0.150 ns. Every own check passed, the floorplan check with the
  used spares, the exception list and both ANY faults among them.

The 1.0, 1.1 and 2.0 floorplan and final DEFs are byte-equal to those of
the release run of commit f97b7c0 (sha256 of 2.0 ``6_final.def``
5d5a3fcceaf9..., of 1.0 ``6_final.def`` 65977d838f13...). ::

    SIGNOFF PASS crocoite_pws: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN crocoite_pws_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS crocoite_pws_4tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       9 of 9 items passed, 405 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS crocoite_pws_4tap_eco: 31 passed; not applicable: rebuilt, levels, faults

Releases 1.0, 1.1 and 2.0, commit f97b7c0
-----------------------------------------

The release run of commit f97b7c0 (``make signoff SIGNOFF_FLAGS=--record``
on an empty ``build/``, in a fresh clone) built the 1.0 layout, the 1.1 ECO
on it, the four-tap derivative with its spare groups from synthesis to GDS
and the three hand-off sets, then ran each configuration with its own
checks, 104 minutes in all, and make returned 0. It is the release run of
release 2.0.

* Release 1.0: SIGNOFF PASS, 29 checks, figures unchanged (setup +0.765 ns,
  hold +0.150 ns), every own check passed.
* Release 1.1: SIGNOFF OPEN as at its release, ``nets_rerouted`` 607
  against at most 520 (signoff/pending), figures unchanged, every own check
  passed.
* Release 2.0: SIGNOFF PASS, 29 checks with the outline goal, setup +0.623
  ns at ss, hold +0.150 ns at ff, 61,610 placed cells with 754 spares,
  47.2%, IR drop 0.75%, mutants 30 of 30 and 20 of 20. Every own check
  passed, the start check at four taps and the floorplan check with the
  spares among them.

Only the derivative's figures changed in runs/signoff.csv. ::

    SIGNOFF PASS crocoite_pws: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN crocoite_pws_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS crocoite_pws_4tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run before it, of commit 19f6120, failed the derivative's bench on a
race with the case generator (runs/taps4.rst).

Releases 1.0, 1.1 and 2.0, commit 7e4a00a
-----------------------------------------

From release 2.0 on, ``make signoff`` signs off the three releases in turn.
The release run of commit 7e4a00a (``make signoff SIGNOFF_FLAGS=--record``
on an empty ``build/``, in a fresh clone) built the 1.0 layout, the fifth
ECO layout of release 1.1 on it, the four-tap derivative from synthesis to
GDS and the three hand-off sets, then ran each configuration with its own
checks, 100 minutes in all. Make returned 2, because one own check of the
derivative failed (``taps4-start-check``, a listed miss, runs/taps4.rst).

* Release 1.0: SIGNOFF PASS, 29 checks, figures unchanged (setup +0.765 ns,
  hold +0.150 ns), every own check passed.
* Release 1.1: SIGNOFF OPEN, 29 checks pass and goals has one open item,
  ``nets_rerouted`` 607 against at most 520 (signoff/pending). Setup +0.328
  ns at ss, hold +0.143 ns at ff, 294 cells added, 28 removed, 0 moved.
  Every own check passed, the new bench faults (``eco-meet-fault``,
  ``eco-taps-fault``) among them.
* Release 2.0: SIGNOFF PASS on its configuration, 29 checks, setup +0.475
  ns, hold +0.150 ns. Its locked limits hold no outline goal yet, so this is
  a first pass and not a release. Every own check but the start check
  passed.

The figures were recorded under ``crocoite_pws``, ``crocoite_pws_eco`` and
``crocoite_pws_4tap`` in runs/signoff.csv. ::

    SIGNOFF PASS crocoite_pws: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN crocoite_pws_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    signoff: taps4-start-check failed
    SIGNOFF PASS crocoite_pws_4tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Releases 1.0 and 1.1, commit 852f561
------------------------------------

From release 1.1 on, ``make signoff`` signs off both releases in turn. The
release run of commit 852f561 (``make signoff SIGNOFF_FLAGS=--record`` on an
empty ``build/``, in a fresh clone) rebuilt the 1.0 layout, ran the ECO of
release 1.1 on it and built both hand-off sets, then ran each configuration
with its own checks beside and after it, 72 minutes in all, and make
returned 0. Release 1.0 gave SIGNOFF PASS again, with the figures of the
1.0 release run below unchanged in runs/signoff.csv. Release 1.1 gave
SIGNOFF OPEN: 29 checks pass and the goals check has one open item, the
ECO's target of at most 520 rerouted nets (824, signoff/pending). Every own
check of both releases passed. The 1.1 sign-off lines, its figures and the
ECO's record are in runs/eco_1_1.rst, and its figures were recorded under
``crocoite_pws_eco`` in runs/signoff.csv.

Release 1.0, commit 69283c4
---------------------------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on an empty
``build/`` of commit 69283c4, in a fresh clone. It synthesized the frozen
RTL, ran the layout from floorplan to GDS, with the hold repair on the
routed layout, and built the hand-off set (about
4 minutes at 8 threads), then ran the sign-off command in both modes
(``func``, ``shift``) at the slow, typical and fast corners with the
project's own checks beside it (about 25 minutes, most of it in DRC), and
last the checks that read the sign-off's reports, 32 minutes in all. It gave
SIGNOFF PASS, every own check passed and ``make signoff`` returned 0. ::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        16 of 16 items passed, 13 s
    PASS  coverage     5 of 5 items passed, 16 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  crossings    7 of 7 items passed, 104 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  corners      12 of 12 items passed, 148 s
    PASS  slack        42 of 42 items passed, 150 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  placement    4 of 4 items passed, 176 s
    PASS  macros       11 of 11 items passed, 182 s
    PASS  gatesim      24 of 24 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 279 s
    PASS  constrained  19 of 19 items passed, 280 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  sdc          21 of 21 items passed, 291 s
    PASS  power        4 of 4 items passed, 294 s
    PASS  ir           2 of 2 items passed, 407 s
    PASS  routing      6 of 6 items passed, 426 s
    PASS  lvs          11 of 11 items passed, 777 s
    PASS  rtl          7 of 7 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crocoite_pws: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The limits are the locked ones with the outline goal (die area 5,137,000 to
5,147,000 um2), which the die of 5,142,097 um2 meets. The figures recorded
by the command are in runs/signoff.csv.

Two clean runs came before it. The one on commit ed950e8 stopped at the
risk report, whose rule named the sign-off's folder before the Makefile had
set it. Commit 9e71160 set the folder first, and its run passed everything
with hold at ff of +0.119 ns. Commit 2d3a3da then added the hold repair on
the routed layout (runs/hold_margin.rst), which this run includes.

Timing
------

Worst slack per mode and corner, with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss, 1.60 V, 100 C
     - +0.765
     - +0.507
   * - func
     - tt, 1.80 V, 25 C
     - +4.160
     - +0.256
   * - func
     - ff, 1.95 V, -40 C
     - +5.018
     - +0.150
   * - shift
     - ss, 1.60 V, 100 C
     - +21.456
     - +0.507
   * - shift
     - tt, 1.80 V, 25 C
     - +22.935
     - +0.256
   * - shift
     - ff, 1.95 V, -40 C
     - +23.515
     - +0.150

The worst setup path runs in the dwell-end unit, from the phase output of
its CORDIC (``u_dwell_end.u_cordic.out_phase[1]``) to ``e1_dphi[13]``. The
worst hold path at ff runs from ``u_dwell_end.e2_mag[16]`` into the scan
input of ``u_dwell_end.u_cordic.x_q[16][9]``, at the repair's 0.15 ns
margin. Port skew at the clk port registers is 0.219 ns
at ss (limit 0.5), clock-pin slew 0.122 ns (limit 0.15).

Physical and electrical
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2771.96 x 1855.04 um, 2751.72 x 1833.28 um
   * - Placed cells, utilization
     - 57,868 (no taps or fill), 46.9%
   * - Synthesized cells
     - 51,121 (50,809 without buffers and ties), 12,224 registers
   * - Wire length, vias
     - 2.999 m, 492,593
   * - Router markers, opens, shorts, antenna nets
     - 0, 0, 0, 0
   * - DRC markers (kit deck, 236 rules)
     - 0
   * - LVS
     - 440,037 instances, 62,616 nets, 464 ports matched
   * - Static IR drop
     - VDD 0.70% (12.6 mV), VSS 0.66% (11.9 mV), limit 3%
   * - Power, workload run at tt
     - 143.3 mW (SRAMs 66.2, clock 18.7)

Own checks
----------

The own checks ran beside the sign-off command, and the last three after
it, since they read its reports.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 8 chains, 12,224 flops, 4 lockup latches, three clock
       skews, final routed netlist (``scan-sim``)
     - pass
   * - Four-state run, 3 cases (``xcheck``)
     - pass
   * - Equivalence of the final routed netlist with the RTL
       (``equiv-final``)
     - equivalent, exit 0
   * - IHP setup at 80 MHz, slow corner, placed with estimated wires
       (``ihp-timing``)
     - pass, clk +0.940 ns, recovery +8.389 ns
   * - IHP gate-level bench, 12 runs (``ihp-sim``)
     - 12 of 12 pass
   * - Floorplan and scan structure on the routed DEF (``check-floorplan``)
     - pass, starting utilization 45.8%
   * - Maximum metal density, li1 to met5 (``density``)
     - pass, highest window 30.9% (met1), limit 60%
   * - Notch compare survivor of the second mutant draw (``lag-proof``)
     - proved, 1,704 of 1,704 points; the control mutant is rejected
   * - Bound start check, 12 bench runs on the RTL (``start-check``)
     - pass; the faulty RTL is rejected
   * - Clock insertion per corner, pins of the LEF (``clock-insertion``,
       ``lef-pins``)
     - written (doc/integration.rst)
   * - Hand-off timing against the sign-off, both modes at ss and ff
       (``handoff-timing``)
     - pass, every endpoint within 0.1 ps
   * - Hand-off SDC with one output delay 20 ps off
       (``handoff-timing-faults``)
     - rejected, as it must be
   * - SRAM and bus risk paths (``risk-paths``)
     - written, the session matched the sign-off's +0.765 ns

Layout
------

.. image:: routed_69283c4.png
   :width: 640
   :alt: routed layout: SRAM rows north and south, logic and bus in the channel

The picture is build/reports/final.png of this run (``make layout``),
reduced with ``convert -resize 1000x -colors 64``.

Earlier clean runs
------------------

``make signoff`` from empty builds of commits 4e8df6c and 9320222 gave
SIGNOFF PASS on the layout before the hold repair at global route, with
setup +0.469 ns and hold +0.110 ns at ff, 57,593 placed cells and 46.7%
routed utilization, and otherwise the figures above. The same layout passed
the sign-off again at commit d98a319 with the outline goal (30 checks,
record compared).

Not checked
-----------

The command notes that density was not checked. The own density check
covers the kit's maximum, and the minimum is left to the chip's fill
(runs/density.rst). SRAM paths and power rest on the macros' typical-only
views. The ``rtl`` check left 795 of 37,330 compare points, all
partial products of the pipelined multipliers, on 20,000 random cycles
rather than a proof (the project's own proof covers them,
runs/equivalence.rst).

Release 2.2 power: release 2.1 before the change
================================================

Release 2.2 recovers the power of release 2.1 by clock gating. This record
holds the figures that the measures start from: where 2.1 draws its power
in the workload, by unit and by class of cell, how busy the passes and SRAM
ports are, the power of the idle block, and an estimate for each planned
measure. All of it comes from the 2.1 layout of commit 0db4e4a
(``build/any/layout/spare_final.def`` and ``spare_final.v``) and its
sign-off power check::

    signoff run signoff/crocoite_pws_4tap_eco.toml --only power --out build/any/signoff/power21

The check passed in 656 s with the activity of all 241,159 pins annotated,
and gave ``power_mw`` = 154.52 mW at tt on the run ``test=workload``. The
tables below are made by the targets of power.mk (``power-table``,
``power-activity``, ``power-idle`` and ``power-estimates``), with
``POWER_ANY_DIR`` set to that build folder.

Power by unit and class
-----------------------

scripts/power_table.py sums ``power/instances.tsv`` of the sign-off by
unit and by class. A cell belongs to a unit by the rules of the cell table
(scripts/unit_cells.py): a cell named in a unit belongs to it, and any other
cell belongs to the one unit that it feeds, or to the unit that drives it,
or else to top-level glue. The cells that the layout added carry no unit
in their name, so they pass through the same rules as the unnamed cells of
synthesis. A tree leaf therefore belongs to the unit of its flops, and the
trunk that feeds several units is glue. Spare cells have a row of their
own, antenna diodes and antenna loads take the unit that drives their net,
and taps and fill, which have no signal pins, have their own row too.

The classes are these:

- Flops: every flip-flop, with the 58 spare flops and the 4 scan lockup
  latches.
- Clock tree: the buffers and inverters that the tree builder added
  (``clkbuf_*``).
- Clock gates: ``sdlclkp`` and ``dlclkp``.
- SRAMs: the macros' own Liberty power.
- SRAM allowance: the specification's 5 mW a macro, which the sign-off adds
  to each macro for the IR analysis and which is not the design's to
  change. It has its own column so that the columns add up to
  ``power_mw``.
- Logic: every cell that synthesis made (its buffers and ties included),
  and the gates, spare gates and ties that the layout added.
- Buffers and rest: the buffers, inverters and delay cells that the layout
  added outside the tree (repair, hold, port, slew and antenna buffers),
  antenna diodes, taps and fill.

The script fails on a line of ``instances.tsv`` that it cannot read, on an
instance that is neither in the final netlist nor a fill cell, and on a
total that differs from ``power_mw`` by more than 0.001 mW.
``make power-table-fault`` shows it refusing three bad copies: the line of
``u_vmap`` cut short, a flop renamed, and ``power_mw`` set to 150 mW.

.. list-table:: Release 2.1 in the workload at tt (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock tree
     - Clock gates
     - SRAMs
     - Logic
     - Buffers and rest
     - SRAM allowance
     - Total
   * - ``u_dwell_end``
     - 11.15
     - 2.67
     - 0.00
     - 0.00
     - 2.17
     - 0.39
     - 0.00
     - 16.38
   * - ``u_cordic_rotate``
     - 7.26
     - 1.20
     - 0.00
     - 0.00
     - 2.67
     - 0.04
     - 0.00
     - 11.17
   * - ``u_vmap``
     - 0.11
     - 0.01
     - 0.00
     - 4.44
     - 0.00
     - 0.03
     - 5.00
     - 9.59
   * - ``u_prev``
     - 0.20
     - 0.01
     - 0.00
     - 3.09
     - 0.00
     - 0.59
     - 5.00
     - 8.90
   * - ``u_hist[0].u_mem``
     - 0.19
     - 0.15
     - 0.00
     - 3.11
     - 0.00
     - 0.21
     - 5.00
     - 8.65
   * - ``u_pp_r1re``
     - 0.15
     - 0.03
     - 0.00
     - 3.10
     - 0.00
     - 0.23
     - 5.00
     - 8.51
   * - ``u_pp_r0``
     - 0.14
     - 0.01
     - 0.00
     - 3.10
     - 0.00
     - 0.26
     - 5.00
     - 8.51
   * - ``u_hist[1].u_mem``
     - 0.27
     - 0.03
     - 0.00
     - 3.12
     - 0.00
     - 0.06
     - 5.00
     - 8.48
   * - ``u_pp_r1im``
     - 0.15
     - 0.01
     - 0.00
     - 3.09
     - 0.00
     - 0.20
     - 5.00
     - 8.46
   * - ``u_hist[2].u_mem``
     - 0.18
     - 0.01
     - 0.00
     - 3.11
     - 0.00
     - 0.12
     - 5.00
     - 8.43
   * - ``u_pulse_pair``
     - 3.72
     - 0.39
     - 0.00
     - 0.00
     - 3.22
     - 1.06
     - 0.00
     - 8.39
   * - ``u_notch_filter``
     - 4.89
     - 0.70
     - 0.00
     - 0.00
     - 1.84
     - 0.90
     - 0.00
     - 8.33
   * - ``u_prfa``
     - 0.06
     - 0.01
     - 0.00
     - 3.08
     - 0.00
     - 0.09
     - 5.00
     - 8.24
   * - ``u_clutter_predictor``
     - 5.77
     - 1.12
     - 0.00
     - 0.00
     - 0.12
     - 0.02
     - 0.00
     - 7.03
   * - ``u_ffactor``
     - 4.25
     - 1.08
     - 0.00
     - 0.00
     - 0.14
     - 0.10
     - 0.00
     - 5.58
   * - ``u_refl_pipe``
     - 1.02
     - 0.28
     - 0.03
     - 0.00
     - 0.00
     - 3.11
     - 0.00
     - 4.45
   * - ``u_registers``
     - 0.62
     - 0.39
     - 0.18
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 1.20
   * - ``u_stream_in``
     - 0.51
     - 0.02
     - 0.00
     - 0.00
     - 0.01
     - 0.06
     - 0.00
     - 0.60
   * - ``u_alert_out``
     - 0.44
     - 0.10
     - 0.00
     - 0.00
     - 0.03
     - 0.01
     - 0.00
     - 0.58
   * - ``u_apb_bridge``
     - 0.09
     - 0.06
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.16
   * - ``u_alert_tracker``
     - 0.12
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.12
   * - ``u_core_reset``
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - top-level glue
     - 0.00
     - 10.98
     - 0.00
     - 0.00
     - 0.23
     - 1.34
     - 0.00
     - 12.54
   * - spare groups
     - 0.22
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.22
   * - taps and fill
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - total
     - 41.53
     - 19.26
     - 0.22
     - 29.24
     - 10.44
     - 8.84
     - 45.00
     - 154.52

The classes agree with the sign-off's own groups: its sequential power
(41.53 mW) is the flops, its clock power (19.47 mW) the tree and the gates,
its combinational power (19.27 mW) the logic and buffers, and its macro
power (74.24 mW) the SRAMs with their allowance.

Less the allowance, 2.1 draws 109.5 mW. The flops take 41.5 mW of it and
the clock tree 19.3 mW, of which 11.0 mW is the trunk that several units
share. The SRAM Liberty charges every clock edge on both ports, so each
256x32 macro draws 3.08 to 3.12 mW and ``u_vmap`` 4.44 mW, however often
it is accessed. Logic and buffers take 19.3 mW, and 3.1 mW of that is the
bus repeaters of ``u_refl_pipe``.

Activity in the workload
------------------------

The sign-off takes its power from the run of design.json whose name holds
``workload`` (else the first), here ``+test=workload``.
scripts/activity.py runs it on the 2.1 sources at RTL, with the bench and
cases unchanged and every signal dumped by the simulator's own option
(``SIM_DUMP_RUN`` in tools/sim.mk), and reads the dump at each rising edge
of ``clk``. The run has 77,916 cycles of 12.5 ns (973.9 us), the count
that the bench prints, and takes 73,728 samples, one in 94.6% of cycles. A
pass is busy in a cycle in which its ``state_q`` is not IDLE, and an SRAM
port has an access in a cycle in which its ``we`` or ``re`` is high.

.. list-table:: Passes in the run test=workload
   :header-rows: 1

   * - Pass
     - Cycles busy
     - Share (%)
   * - dwell-end (``u_dwell_end``)
     - 13,920
     - 17.9
   * - F-factor (``u_ffactor``)
     - 12,744
     - 16.4

.. list-table:: SRAM ports in the run test=workload (share of cycles with an access, %)
   :header-rows: 1

   * - Memory
     - Write port
     - Read port
   * - ``u_hist[0].u_mem``, ``u_hist[1].u_mem``, ``u_hist[2].u_mem`` (each)
     - 31.5
     - 94.6
   * - ``u_prev``
     - 47.3
     - 94.6
   * - ``u_pp_r0``
     - 47.3
     - 63.1
   * - ``u_pp_r1re``, ``u_pp_r1im`` (each)
     - 31.5
     - 63.1
   * - ``u_prfa``
     - 7.9
     - 7.9
   * - ``u_vmap``
     - 7.9
     - 15.8

The 86 clock gates hold 2,356 of the 12,535 flops (18.8%), 5 to 136
each. All of them are in ``u_registers``, which has 2,084 of its 2,276
flops gated (bias table 1,024, depression table 512, parameter words 420,
taps 128), and in ``u_refl_pipe``, whose two bus data stages hold 272 of
its 274 flops. Every other unit, dwell-end and F-factor included, clocks
every flop in every cycle. A flop counts as gated when its clock pin is
reached from a gate's output through buffers and inverters alone, in the
final netlist.

Idle power
----------

The block is idle in a cycle in which the core is out of reset,
``smp_valid``, ``psel`` and ``alert_valid`` are low, both passes are IDLE
and no SRAM port is accessed. The workload run has one such stretch of 400
cycles or more, the quiet tail that the bench leaves after the last alert
word: cycles 75,850 to 77,852 (948,106 to 973,144 ns). The reflectivity
bus still carries 1,359 words in it. signoff/crocoite_pws_4tap_eco_idle.toml
includes the 2.1 configuration and adds only a [power] window on that run,
948,307 to 972,943 ns (24.6 us, 16 cycles clear of each end). Its power
check, run by ``make power-idle`` into its own folder, passed in 673 s and
gave ``power_mw`` = 130.33 mW.

.. list-table:: Release 2.1 at tt by class (mW)
   :header-rows: 1

   * - Class
     - Workload
     - Idle
   * - Flops
     - 41.53
     - 33.56
   * - Clock tree
     - 19.26
     - 19.25
   * - Clock gates
     - 0.22
     - 0.21
   * - SRAMs
     - 29.24
     - 29.06
   * - Logic
     - 10.44
     - 0.00
   * - Buffers and rest
     - 8.84
     - 3.25
   * - SRAM allowance
     - 45.00
     - 45.00
   * - total
     - 154.52
     - 130.33

At rest the block still draws 84% of its workload power, because every
clock runs and every SRAM port is clocked. Logic draws nothing there, and
3.09 mW of the buffers are the bus repeaters with the bus running. Without
the bus stages (``u_refl_pipe``, 4.41 mW idle) the block draws about
125.9 mW at rest. The flops of ``u_dwell_end`` draw 9.08 mW at rest
against 11.15 mW in the workload, about 3.2 uW for each of its 2,841
flops. ``build/power/idle21.rst`` has the idle table by unit.

Estimates of the measures
-------------------------

scripts/power_estimate.py estimates each measure from the figures above.
A flop on the free clock whose register changes in at most 0.1% of cycles
draws 3.18 uW (``sdfxtp``, median of 1,166 such flops) or 3.77 uW
(``sdfrtp``, of 155), and we take that as the clock-pin power of every
flop of its type. An existing clock gate draws 2.5 uW on average, which is
charged to every new gate. The datapath of dwell-end and F-factor is taken
as every flop without a reset, since in both units the RTL resets only the
control (the state, the tokens in flight, the queue pointers, the start
flags, the map slots and the memory enables), 77 and 60 flops. A unit's
tree leaves are counted in proportion to its datapath flops, and each gate
is taken to drive at most 300 flops.

.. list-table:: Estimated savings in the workload at tt
   :header-rows: 1

   * - Measure
     - Computed from
     - Saved (mW)
   * - Pass-active enable, ``u_dwell_end`` datapath
     - 2,764 flops without reset (8.79 mW of clock pins) and 2.59 mW of tree leaves, idle 82.1% of cycles, less 10 gates
     - 9.3
   * - Pass-active enable, ``u_ffactor`` datapath
     - 1,233 flops without reset (3.92 mW of clock pins) and 1.03 mW of tree leaves, idle 83.6% of cycles, less 5 gates
     - 4.1
   * - Gate on each SRAM port
     - half of each macro's Liberty power (3.08 to 4.44 mW a macro) times the port's idle share, less 18 gates
     - 15.7
   * - Load enables, clutter predictor and tracker words
     - 408 flops of 34 registers that change in at most 1% of cycles, clock pins times the cycles they hold, less 34 gates
     - 1.2
   * - Stage valids, derotator, notch and pulse pair
     - 4,759 free flops (15.30 mW of clock pins) times the 5.4% of cycles without a sample, less 16 gates
     - 0.8
   * - Data gating of multiplier and CORDIC operands
     - logic of the derotator, notch and pulse pair (7.85 mW) times the cycles without a sample, an upper bound
     - 0.4

Together the measures come to 31.6 mW, against the 23.5 mW that the target
needs (154.5 mW less 131 mW). The pass enables and the SRAM port gates
alone give 29.1 mW, where the plan's estimates from the three-tap power
table were about 14 mW and 13 mW. The pass enable figures count clock pins
and leaves only. The dwell-end datapath registers still change in 44% of
the cycles in which the pass is idle, because ``n1_a`` and its neighbours
load the pulse-pair read data in every cycle, so with their data and the
unit's logic the enable saves up to 12.8 mW. The F-factor registers hold
while it idles (up to 4.3 mW). The load enables come to 1.20 mW in the
clutter predictor (376 flops of 25 registers) and 0.12 mW in the tracker
(32 flops of 9). At rest the same measures save more, since both passes and
every SRAM port idle in every cycle there.

Not checked
-----------

- 86 flops have no register in the dump (the 58 spare flops and 28 bits of
  ``u_dwell_end.slot_beam``). They count in the gated share and in the
  flops of their unit, but not among the still flops.
- The idle window is the only one that the workload run offers, and the
  bus runs in it. The other bench runs were not searched for a window
  without bus traffic.
- The estimates take the clock tree as it stands. The gates will change
  the tree and its leaves, and glitch power is left out, as in the
  sign-off.
- The load-enable figure charges one gate to every slow register, more
  than the RTL is likely to use.

Release 2.2, after the change
-----------------------------

Release 2.2 carries the gates of the two RTL patches of lp/ (the
pass-active enables of dwell-end and F-factor, a gate on each SRAM port,
and the load and stage gates of the clutter predictor, notch filter, pulse
pair and tracker) and seven gates that synthesis added in ``u_stream_in``,
``u_apb_bridge`` and the glue. Its figures come from the release run of
commit cc1ca59 (runs/signoff.rst): its 2.2 layout
(``build/lp/layout/6_final.def`` and ``6_final.v``, the DEF byte-equal to
that of commit 25f0966) and that run's 2.2 sign-off, which ended SIGNOFF
PASS and whose power check passed in 792 s::

    signoff run signoff/crocoite_pws_4tap_lp.toml --out build/lp/signoff/crocoite_pws

``power_mw`` is 106.96 mW at tt on the run ``test=workload``, 47.55 mW
(30.8%) below 2.1 and 24.04 mW under the release's 131 mW target. The 2.1
figures come from the 2.1 sign-off of the same release run. The tables
below were made after it in the release run's clone by ``make power
power22 POWER21_OUT=build/any/signoff/crocoite_pws
POWER22_OUT=build/lp/signoff/crocoite_pws`` (``POWER_LP_DIR`` at its
default, that clone's ``build/lp``). The 2.1 tables of the sections above
came out the same (154.52 mW in the workload, 130.33 mW at rest).

An earlier version of this section gave the figures of the first 2.2
layout (commit 4300b3c, 105.63 mW in the workload and 73.46 mW at rest),
whose whole sign-off failed its rtl check. The signed-off layout differs
from it in the dwell-end CORDIC stage registers.

By unit and class
~~~~~~~~~~~~~~~~~

scripts/power_table.py sums the 2.2 run by the rules given for 2.1, and it
refuses the same three bad copies of the 2.2 run (``make
power22-table-fault``). The fault targets now also fail when a copy comes
out unchanged, so that a fault can never pass by no longer matching a new
netlist. scripts/power_compare.py sets the two tables side by side.

.. list-table:: Workload power at tt by unit, 2.1 and 2.2 (mW)
   :header-rows: 1

   * - Unit
     - 2.1
     - 2.2
     - Difference
   * - ``u_dwell_end``
     - 16.38
     - 4.33
     - -12.05
   * - ``u_cordic_rotate``
     - 11.17
     - 11.36
     - +0.19
   * - ``u_vmap``
     - 9.59
     - 5.77
     - -3.82
   * - ``u_prev``
     - 8.90
     - 6.83
     - -2.07
   * - ``u_hist[0].u_mem``
     - 8.65
     - 6.60
     - -2.05
   * - ``u_pp_r1re``
     - 8.51
     - 6.79
     - -1.72
   * - ``u_pp_r0``
     - 8.51
     - 7.21
     - -1.30
   * - ``u_hist[1].u_mem``
     - 8.48
     - 6.44
     - -2.04
   * - ``u_pp_r1im``
     - 8.46
     - 6.80
     - -1.66
   * - ``u_hist[2].u_mem``
     - 8.43
     - 6.46
     - -1.97
   * - ``u_pulse_pair``
     - 8.39
     - 4.02
     - -4.38
   * - ``u_notch_filter``
     - 8.33
     - 5.19
     - -3.14
   * - ``u_prfa``
     - 8.24
     - 5.36
     - -2.88
   * - ``u_clutter_predictor``
     - 7.03
     - 6.03
     - -0.99
   * - ``u_ffactor``
     - 5.58
     - 1.65
     - -3.93
   * - ``u_refl_pipe``
     - 4.45
     - 4.34
     - -0.11
   * - ``u_registers``
     - 1.20
     - 1.09
     - -0.11
   * - ``u_stream_in``
     - 0.60
     - 0.47
     - -0.13
   * - ``u_alert_out``
     - 0.58
     - 0.66
     - +0.08
   * - ``u_apb_bridge``
     - 0.16
     - 0.13
     - -0.03
   * - ``u_alert_tracker``
     - 0.12
     - 0.01
     - -0.11
   * - ``u_core_reset``
     - 0.01
     - 0.01
     - 0.00
   * - top-level glue
     - 12.54
     - 9.15
     - -3.40
   * - spare groups
     - 0.22
     - 0.26
     - +0.04
   * - taps and fill
     - 0.00
     - 0.00
     - 0.00
   * - total
     - 154.52
     - 106.96
     - -47.55

.. list-table:: Power at tt by class, 2.1 and 2.2 (mW)
   :header-rows: 1

   * - Class
     - Workload 2.1
     - Workload 2.2
     - Difference
     - Idle 2.1
     - Idle 2.2
     - Difference
   * - Flops
     - 41.53
     - 23.98
     - -17.54
     - 33.56
     - 14.42
     - -19.14
   * - Clock tree
     - 19.26
     - 13.86
     - -5.40
     - 19.25
     - 11.10
     - -8.15
   * - Clock gates
     - 0.22
     - 0.40
     - +0.18
     - 0.21
     - 0.33
     - +0.11
   * - SRAMs
     - 29.24
     - 10.42
     - -18.82
     - 29.06
     - 0.09
     - -28.96
   * - Logic
     - 10.44
     - 6.30
     - -4.14
     - 0.00
     - 0.00
     - 0.00
   * - Buffers and rest
     - 8.84
     - 7.00
     - -1.84
     - 3.25
     - 3.17
     - -0.08
   * - SRAM allowance
     - 45.00
     - 45.00
     - 0.00
     - 45.00
     - 45.00
     - 0.00
   * - total
     - 154.52
     - 106.96
     - -47.55
     - 130.33
     - 74.11
     - -56.22

The flops draw 17.5 mW less, the SRAMs 18.8 mW, the clock tree 5.4 mW and
the logic and buffers 6.0 mW, while the 56 new clock gates add 0.18 mW.
The clock power of the sign-off's own groups fell from 19.47 to 14.26 mW.
The derotator (``u_cordic_rotate``) is now the largest unit at 11.4 mW,
about as in 2.1 (11.2 mW), because none of the measures gates it.

scripts/activity.py counts the flops behind a gate in the 2.2 final
netlist as it did for 2.1 (``make power22-activity``). The 124 gates that
drive flops hold 8,402 of the 12,535 flops (67.0%), 5 to 320 each, and the
other 18 gates drive the SRAM clock pins.

.. list-table:: Flops behind a clock gate, 2.1 and 2.2
   :header-rows: 1

   * - Unit
     - Flops 2.1
     - Gated 2.1
     - Flops 2.2
     - Gated 2.2
     - Share 2.2 (%)
   * - ``u_dwell_end``
     - 2,841
     - 0
     - 2,841
     - 2,737
     - 96.3
   * - ``u_pulse_pair``
     - 769
     - 0
     - 769
     - 665
     - 86.5
   * - ``u_notch_filter``
     - 1,121
     - 0
     - 1,121
     - 892
     - 79.6
   * - ``u_clutter_predictor``
     - 1,567
     - 0
     - 1,567
     - 436
     - 27.8
   * - ``u_ffactor``
     - 1,293
     - 0
     - 1,293
     - 1,215
     - 94.0
   * - ``u_refl_pipe``
     - 274
     - 272
     - 274
     - 272
     - 99.3
   * - ``u_registers``
     - 2,276
     - 2,084
     - 2,276
     - 2,085
     - 91.6
   * - ``u_stream_in``
     - 129
     - 0
     - 129
     - 25
     - 19.4
   * - ``u_apb_bridge``
     - 87
     - 0
     - 87
     - 43
     - 49.4
   * - ``u_alert_tracker``
     - 32
     - 0
     - 32
     - 32
     - 100.0
   * - every other unit
     - 2,146
     - 0
     - 2,146
     - 0
     - 0.0
   * - total
     - 12,535
     - 2,356
     - 12,535
     - 8,402
     - 67.0

SRAM ports
~~~~~~~~~~

The port duty comes from the workload run of the 2.2 sources at RTL, made
by the same script.

.. list-table:: SRAM Liberty power in the workload at tt, with the share of cycles in which each port has an access
   :header-rows: 1

   * - Memory
     - Write 2.1 (%)
     - Read 2.1 (%)
     - Write 2.2 (%)
     - Read 2.2 (%)
     - 2.1 (mW)
     - 2.2 (mW)
     - Difference
   * - ``u_hist[0].u_mem``
     - 31.5
     - 94.6
     - 31.5
     - 47.3
     - 3.11
     - 1.23
     - -1.88
   * - ``u_hist[1].u_mem``
     - 31.5
     - 94.6
     - 31.5
     - 47.3
     - 3.12
     - 1.24
     - -1.88
   * - ``u_hist[2].u_mem``
     - 31.5
     - 94.6
     - 31.5
     - 47.3
     - 3.11
     - 1.24
     - -1.88
   * - ``u_pp_r0``
     - 47.3
     - 63.1
     - 47.3
     - 63.1
     - 3.10
     - 1.73
     - -1.37
   * - ``u_pp_r1im``
     - 31.5
     - 63.1
     - 31.5
     - 63.1
     - 3.09
     - 1.48
     - -1.61
   * - ``u_pp_r1re``
     - 31.5
     - 63.1
     - 31.5
     - 63.1
     - 3.10
     - 1.48
     - -1.62
   * - ``u_prev``
     - 47.3
     - 94.6
     - 47.3
     - 31.5
     - 3.09
     - 1.23
     - -1.86
   * - ``u_prfa``
     - 7.9
     - 7.9
     - 7.9
     - 7.9
     - 3.08
     - 0.25
     - -2.83
   * - ``u_vmap``
     - 7.9
     - 15.8
     - 7.9
     - 15.8
     - 4.44
     - 0.55
     - -3.90
   * - total
     - 
     - 
     - 
     - 
     - 29.24
     - 10.42
     - -18.82

Each macro now draws half its 2.1 power times the sum of the duty of its
two ports, to within 0.03 mW, since the Liberty charges only the clock
edges that reach a port. The duty is that of 2.1 except on the read ports
of ``u_hist`` and ``u_prev``. ``hist_re`` now reads only from pulse ``HIST``
on and ``prev_re`` only after pulse ``HIST``, so they read in 47.3% and 31.5%
of cycles where 2.1 read in 94.6%. That narrowing saves 3.18 mW on its
own, which the estimate did not count.

Each measure against its estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each measure is measured on the units and classes that it gates, and the
clock gates of those units are its cost. The estimates are those of the
section Estimates of the measures, net of their gates. They add up to 31.5
mW as rounded in the table (31.6 mW before rounding).

.. list-table:: Each measure in the workload at tt, estimated and measured (2.1 less 2.2, mW)
   :header-rows: 1

   * - Measure
     - Measured on
     - Estimated
     - Saved
     - Gates
     - Net
   * - Pass-active enable, ``u_dwell_end``
     - flops, clock tree of ``u_dwell_end``
     - 9.3
     - 10.23
     - 0.03
     - 10.20
   * - Pass-active enable, ``u_ffactor``
     - flops, clock tree of ``u_ffactor``
     - 4.1
     - 3.95
     - 0.02
     - 3.93
   * - Gate on each SRAM port
     - SRAMs of the memories
     - 15.7
     - 18.82
     - 0.07
     - 18.75
   * - Load enables
     - flops, clock tree of ``u_clutter_predictor``, ``u_alert_tracker``
     - 1.2
     - 1.23
     - 0.01
     - 1.21
   * - Stage valids
     - flops, clock tree of ``u_cordic_rotate``, ``u_notch_filter``, ``u_pulse_pair``
     - 0.8
     - 3.91
     - 0.04
     - 3.87
   * - Data gating
     - logic of ``u_clutter_predictor``, ``u_cordic_rotate``, ``u_notch_filter``, ``u_pulse_pair``
     - 0.4
     - 2.46
     - 0.00
     - 2.46
   * - Rest of the block
     - clock tree of top-level glue (3.35) and every class and unit above not counted by a measure
     - 
     - 7.13
     - 
     - 7.13
   * - total
     - 
     - 31.5
     - 47.73
     - 0.17
     - 47.55

- The dwell-end enable saved 10.23 mW against 9.3 mW. Its flops fell from
  11.15 to 2.51 mW and its tree leaves from 2.67 to 1.08 mW. Its logic and
  buffers fell by a further 1.85 mW, counted in the rest, because ``n1_a``
  and its neighbours no longer load the read data in idle cycles. With
  them the enable gives about 12.1 mW, within the estimate's bound of 12.8
  mW.
- The F-factor enable saved 3.95 mW against 4.1 mW. Its flops came out as
  estimated (1.03 mW left against about 0.97 mW), and the shortfall is in
  the tree leaves, where 0.36 mW is left (61 tree buffers of the unit)
  against about 0.22 mW. On the first 2.2 layout 0.30 mW of that was in
  the 89 tree buffers behind the six gates; that split was not recounted
  on the signed-off layout.
- The SRAM port gates saved 18.82 mW against 15.7 mW. Less the 3.18 mW of
  the narrowed read enables, the gates themselves saved 15.64 mW, as
  estimated.
- The load enables saved 1.23 mW against 1.2 mW. The predictor's flops
  fell from 5.77 to 4.70 mW, and the tracker's 32 flops draw under 0.01
  mW, since its one gate hardly opens in the workload.
- The stage valid gates saved 3.91 mW against 0.8 mW. The estimate took
  them to open on every valid sample. The RTL opens them only for samples
  that carry an output or a term (from pulse ``HIST`` on in the notch, from
  ``FIRST_R1`` on for the lag-one sum), so they are shut in about half the
  sample cycles. The notch flops fell from 4.89 to 2.80 mW and those of
  the pulse pair from 3.72 to 1.65 mW. The derotator has no gate and is
  unchanged.
- Data gating has no RTL of its own. The logic of the notch and pulse pair
  fell by 2.56 mW (from 1.84 to 1.10 mW and from 3.22 to 1.40 mW) because
  the gated operand registers of their multipliers hold between terms;
  with the derotator's logic, 0.10 mW higher, the measure saved 2.46 mW.
  The estimate of 0.4 mW counted only the cycles without a sample.
- The rest, 7.13 mW, is mostly the trunk of the clock tree (3.35 mW in the
  glue), the dwell-end logic (1.57 mW) and repair and hold buffers (1.84
  mW over all units).

On power alone, every measure saved more than its gates draw. The smallest
is the tracker's single gate, which saves 0.12 mW for 2 uW. Whether each
measure also pays for its cost in timing and area cannot be judged from
these figures. The same run gives them for the block as a whole only:
742,515 um2 of cells against 724,201 um2 in 2.1 (2.5% more), a worst setup slack
of +0.648 ns at ss against +0.623 ns, and a port skew of 0.259 ns at ss
against the specification's 0.5 ns.

Idle power
~~~~~~~~~~

The 2.2 dump of the workload run has the same idle stretch as 2.1 (cycles
75,850 to 77,852, with 1,359 words on the bus), and scripts/idle_window.py
checks that the window of signoff/crocoite_pws_4tap_lp_idle.toml lies
inside it. That configuration includes the 2.2 one and adds the [power]
window of 2.1 (948,307 to 972,943 ns). ``make power22-faults`` shows the
check refusing a window moved into the busy workload (500,000 to 524,636
ns), and the comparison refusing an estimate table without the SRAM port
gates. The idle power check, run by ``make power22-idle`` into its own
folder, passed in 546 s and gave ``power_mw`` = 74.11 mW, 56.22 mW below
2.1 at rest (class table above).

The SRAMs draw 0.09 mW at rest, against 29.06 mW in 2.1. Above the
allowance the block still draws 29.11 mW at rest, of which the trunk of
the tree takes 7.62 mW, the derotator 6.61 mW, the clutter predictor
4.36 mW and the bus stages 4.30 mW, mostly on clocks that run in every
cycle.
``build/power/idle22.rst`` has the idle table by unit.

Not checked
~~~~~~~~~~~

- The power tables are made after the release run by hand-given make
  variables (``POWER21_OUT``, ``POWER22_OUT``); ``make signoff`` does not
  make them, so a later layout needs ``make power power22`` again.
- The port duty and the idle window come from the 2.2 sources of the
  build, which make does not compare with those that the layout was built
  from. The CORDIC change leaves both as they are.
- A measure is measured by unit, so its figure holds every change in its
  units' classes (placement, sizing and tree as well as the gates). A tree
  buffer belongs to the unit that it feeds, and a gate that synthesis
  added belongs to the unit of its flops.
- Glitch power is left out, as in the sign-off.

Release 2.2.1
-------------

Release 2.2.1 is a new layout with the settings of 2.2, so its power was
measured again the way that of 2.2 was: ``make power221`` (power.mk) reads
the sign-off power run of the 2.2.1 build (``build/coh``), dumps the
workload run of the 2.2.1 sources, checks the idle window in that dump, and
runs the sign-off's power check alone on signoff/crocoite_pws_4tap_coh_idle.toml,
which includes the 2.2.1 configuration and adds the [power] window of 2.1
and 2.2 (948,307 to 972,943 ns). It ran at commit fe21e48 in the clone of the
release run of commit e122689, on that run's build, after the run had
ended (356 s). It had run before on the build of the whole 2.2.1 sign-off
of commit 86d049d, whose final DEF and netlist are byte-equal to those of
the release run (DEF sha256 573398b787ac...), and both runs gave
byte-equal tables and activity. ``make signoff`` does not make these
tables, so a later layout needs ``make power221`` again.

The 2.2.1 dump has the same idle stretch as 2.2 (cycles 75,850 to 77,852,
948,106 to 973,144 ns, with 1,359 words on the bus), and the window lies
inside it with 16 cycles to spare at each end. The window check refused a
window moved into the busy workload (500,000 to 524,636 ns). The idle power
check passed in 280 s (237 s in the earlier run) with ``power_mw`` = 75.62 mW; each table's sum equals
the sign-off's ``power_mw`` (108.142 mW and 75.619 mW).

.. list-table:: Power at tt by class, 2.2 and 2.2.1 (mW)
   :header-rows: 1

   * - Class
     - Workload 2.2
     - Workload 2.2.1
     - Difference
     - Idle 2.2
     - Idle 2.2.1
     - Difference
   * - Flops
     - 23.98
     - 24.08
     - +0.10
     - 14.42
     - 14.44
     - +0.02
   * - Clock tree
     - 13.86
     - 15.26
     - +1.40
     - 11.10
     - 12.46
     - +1.36
   * - Clock gates
     - 0.40
     - 0.38
     - -0.02
     - 0.33
     - 0.32
     - -0.01
   * - SRAMs
     - 10.42
     - 10.42
     - 0.00
     - 0.09
     - 0.09
     - 0.00
   * - Logic
     - 6.30
     - 6.10
     - -0.20
     - 0.00
     - 0.00
     - 0.00
   * - Buffers and rest
     - 7.00
     - 6.91
     - -0.09
     - 3.17
     - 3.31
     - +0.14
   * - SRAM allowance
     - 45.00
     - 45.00
     - 0.00
     - 45.00
     - 45.00
     - 0.00
   * - total
     - 106.96
     - 108.14
     - +1.18
     - 74.11
     - 75.62
     - +1.51

Almost all of the difference is the clock tree, which the new layout built
again (138 clock gates against 142 in 2.2). The flops, gates and SRAMs draw
what they drew in 2.2. ``build/power/power221.rst`` and
``build/power/idle221.rst`` have the tables by unit. The tables of 2.2 and
2.2.1 were not compared unit by unit.

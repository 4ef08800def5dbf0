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

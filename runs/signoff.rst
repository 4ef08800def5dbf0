Whole sign-off from a clean build
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran twice with an empty ``build/``:
on commit 4e8df6c, and on commit 9320222, which changes only two of the own
checks. Each run synthesized the frozen RTL, ran the layout from floorplan
to GDS and the hand-off views (about 4 minutes at 8 threads), then the
sign-off command in both modes (``func``, ``shift``) at the slow, typical
and fast corners (about 52 minutes, most of it in DRC), then the project's
own checks. The block is one flat level, so the sign-off's timing is the
flat timing of the block. Both runs gave SIGNOFF PASS with the same
figures, and the layouts were the same. The second run ended with every
own check passing and ``make signoff`` returning 0. ::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     5 of 5 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 3067 s
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS crocoite_pws: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures recorded by the command (``--record``) are in runs/signoff.csv,
and both runs wrote the same file.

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
     - +0.469
     - +0.399
   * - func
     - tt, 1.80 V, 25 C
     - +3.940
     - +0.209
   * - func
     - ff, 1.95 V, -40 C
     - +5.029
     - +0.110
   * - shift
     - ss, 1.60 V, 100 C
     - +21.472
     - +0.399
   * - shift
     - tt, 1.80 V, 25 C
     - +22.946
     - +0.209
   * - shift
     - ff, 1.95 V, -40 C
     - +23.521
     - +0.110

The worst setup path runs inside the derotator's CORDIC pipeline
(``u_cordic_rotate.z_q[5][17]`` to ``y_q[6][20]``). The worst hold path
(ff) is a scan path inside ``u_dwell_end``. Port skew at the clk port
registers is 0.223 ns at ss (limit 0.5), clock-pin slew 0.122 ns at tt
(limit 0.15).

Physical and electrical
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2771.96 x 1855.04 um, 2751.72 x 1833.28 um
   * - Placed cells, utilization
     - 57,593 (no taps or fill), 46.7%
   * - Synthesized cells
     - 51,121 (50,809 without buffers and ties)
   * - Wire length, vias
     - 2.999 m, 494,295
   * - Router markers, opens, shorts, antenna nets
     - 0, 0, 0, 0
   * - DRC markers (kit deck, 236 rules)
     - 0
   * - LVS
     - 440,918 instances, 62,335 nets, 464 ports matched
   * - Static IR drop
     - VDD 0.70% (12.6 mV), VSS 0.66% (11.9 mV), limit 3%
   * - Power, workload run at tt
     - 143.0 mW (SRAMs 66.2, clock 18.7)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 4e8df6c
     - Commit 9320222
   * - Scan shift, 8 chains, 12,224 flops, 4 lockup latches, three clock skews
     - pass (placed netlist)
     - pass (final routed netlist)
   * - Four-state run, 3 cases
     - pass
     - pass
   * - IHP setup at 80 MHz, slow corner, after synthesis
     - pass, +3.382 ns
     - pass, +3.382 ns
   * - IHP gate-level bench, 11 cases
     - 11 of 11 pass
     - 11 of 11 pass
   * - Floorplan and scan structure on the routed DEF
     - FAIL, 2 findings, a fault of the check
     - pass, starting utilization 45.8%

In the first run the floorplan check reported that ``scan_out[0]`` and
``scan_out[1]`` were not driven by the last flop of their chain. Timing
repair had split both nets into inverter pairs, and the check followed
buffers only. It now follows buffers and an even number of inverters, and
tests with one and with three inverters fail it.

The scan shift check now reads the final routed netlist instead of the
placed one. There it found one lockup latch resized by repair
(``dlxtn_2``), which has the same function, and it accepts any drive
strength of the lockup cell. Its three faulty netlists (a cut link, two
swapped links, a bypassed lockup latch) still fail it.

Clocks
------

From the flow's clock report on the extracted layout (the same in both
modes), ``clk`` reaches its 12,137 register pins at 3.038 to 3.511 ns at ss
(mean 3.247) and 1.143 to 1.284 ns at ff. ``pclk`` reaches its 87 pins at
1.437 ns at ss and 0.546 ns at ff. The sixteen SRAM clock pins lie -0.109
to +0.036 ns from the register mean at ss and -0.035 to +0.005 ns at ff.

Layout
------

.. image:: routed_4e8df6c.png
   :width: 640
   :alt: routed layout: SRAM rows north and south, logic and bus in the channel

The picture is build/reports/final.png of this run (``make layout``),
reduced with ``convert -resize 1000x -colors 64``.

Not checked
-----------

The command notes that density was not checked, so metal fill and density
remain open for the chip's own fill. SRAM paths and power rest on the
macros' typical-only views. The ``rtl`` equivalence check left 1,080 of
37,330 compare points (the high half of the beam multiplier in the
derotator) on 20,000 random cycles rather than a proof. Hold margin at ff
is 0.110 ns.

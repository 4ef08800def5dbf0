Release 2.1 function
====================

Release 2.1 adds ANY, bit 16 of ALERTS, which reads 1 when any alert bit
(7:0) is 1 in the same read. It is made as a metal-only ECO on the routed 2.0
database. This record covers the function: the patches of any/, the patched
copy and its synthesis, the bench with its faults, coverage and mutants on
that copy, the IHP reference of the patched RTL, and the check that the
earlier releases build as before. The runs were made on commit 9e43ad0 at 4
threads. The ECO layout and the checks that read it (equivalence, scan
simulation and the rest) were not run here.

The change
----------

The patches of any/ go on the derivative's patched copy (``build/4tap/src``)
after those of eco/ and taps4/, into ``build/any/src`` (``make any-src``),
and the patched model then writes the cases again at four taps.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Patch
     - Change
   * - rtl.patch
     - ``control_value[16] = |alerts`` under the ALERTS read select in
       ``registers.sv``. No register, port or crossing is added.
   * - model.patch
     - bit 16 in every ALERTS read value. While a pass may still change a
       sector, its alert and RAISED bits are masked as before, and ANY is
       masked with them unless another alert bit that no pass can change is
       set. Model tests for ANY, the masks and both resets.
   * - bench.patch
     - every completed ALERTS read must have bit 16 equal to the OR of its
       bits 7:0, including the reads whose expected value masks ANY. The
       end-of-run reads expect ANY, a write of 1 to bit 16 there must leave
       it, and the run prints how many reads saw ANY set and clear.

In the regenerated cases only the stimulus files of ``alerts`` and
``workload`` change, because the other cases read ALERTS, if at all, only
while every alert bit is clear. In ``alerts``
the read after the bus reset returns 0x00010481 and the first read after the
core reset returns 0. The alerts run reads ANY set 10 times and clear 38
times.

Synthesis of the copy
---------------------

``make any-synth`` gives ``build/any/synth/netlist.v``, the reference for
equivalence and the source of the gate change. It holds the same 12,477
registers as the synthesis of 2.0, ``u_registers.control_q[16]`` among them,
so ANY adds no flop.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
   * - 2.0, ``build/4tap/synth``
     - 53,291
     - 12,477
     - 2,390,198
   * - 2.1, ``build/any/synth``
     - 53,467
     - 12,477
     - 2,390,625

Synthesis optimizes the whole netlist again, so the difference of 176 cells
is not the size of the ECO.

Bench, coverage and mutants
---------------------------

The sign-off's function checks ran on a scratch copy of the 2.0
configuration whose ``deriv`` names ``build/any`` (``signoff run ...
--only lock,design,bench,coverage,mutants -j 4``, 290 s). ::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  coverage     5 of 5 items passed, 43 s
    PASS  mutants      2 of 2 items passed, 289 s

Coverage is 100% of 1,028 lines and 429 branches. The default draw caught
30 of 30 mutants and 20 of 20 in control logic. A second draw (``--seed 2``)
caught 30 of 30 and 19 of 20. Its survivor is mutant 102 in ``dwell_end``
(``state_q == IDLE`` stuck at 1), which "Mutants of a second draw" (section
Mutant 102) shows unreachable by legal stimulus. Neither draw put a mutant on the ANY line, so
the faults below stand in for it.

Bench faults
------------

Each fault is a copy of the patched RTL, run on the whole bench with the
patched cases. Both are expected failures, and both targets pass.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Fault
     - Target
     - Result
   * - ANY from the RAISED bits
     - ``any-bench-fault``
     - rejected, 9 of 12 runs fail, first ``ALERTS read 00000004: ANY is 0
       with alert bits 04`` in ``apb_resets_thenalerts``
   * - ANY one read late, from a register of the alert bits loaded at the
       ALERTS access before
     - ``any-late-fault``
     - rejected, 9 of 12 runs fail, first ``ALERTS read 00000404: ANY is 0
       with alert bits 04``

``framing``, ``coherent`` and ``core_reset`` pass with either fault. No
alert is raised in them, so ANY reads 0 in both copies. The fault check was
also run once with the 2.0 bench, which lacks the ANY check. The cases still
failed 9 runs, but the check failed because the log lacks the ANY message,
as it must.

IHP reference
-------------

``make any-ihp-timing any-ihp-sim`` synthesized the patched RTL with the
IHP wrappers at the slow corner (1.08 V, 125 C), timed it at 80 MHz, and ran
all 12 bench runs at gate level, which passed. The 2.0 figures are from
``make taps4-ihp-timing`` in the same build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - cells as synthesized
     - 73,078
     - 73,090
   * - cells placed and repaired
     - 80,150
     - 80,172
   * - clk setup slack, placed with wires (ns)
     - +0.663
     - +0.860
   * - worst slack, placed with wires (ns)
     - +0.652
     - +0.616
   * - recovery slack, placed (ns)
     - +7.444
     - +7.748

``make any-start-check`` passed: all 12 runs pass with the start check, and
the copy without the PRF B hold fails ``backpressure``.

Earlier releases unchanged
--------------------------

``make -nBk`` of ``layout``, ``views``, ``eco-layout``, ``eco-views``,
``taps4-layout``, ``taps4-views``, ``start-check``, ``eco-start-check``,
``taps4-start-check``, ``ci`` and ``signoff`` printed the same commands in
a clone of commit 1b0abe0 and in a clone of commit 9e43ad0, each with an
empty build folder and again after ``make taps4-src`` in both. Only the
seconds that ``ci`` prints for its steps differed. The 1.0 and 2.0 layouts
were then built in both clones.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - DEF
     - commit 1b0abe0
     - commit 9e43ad0
   * - 1.0 2_1_floorplan
     - bfa0bee4d140...
     - bfa0bee4d140...
   * - 1.0 2_3_scan_swap
     - 522f19d6332f...
     - 522f19d6332f...
   * - 1.0 6_final
     - 65977d838f13...
     - 65977d838f13...
   * - 2.0 2_1_floorplan
     - 1d4388f514f1...
     - 1d4388f514f1...
   * - 2.0 2_2_spare_cells
     - dd8a76f17a08...
     - dd8a76f17a08...
   * - 2.0 2_3_scan_swap
     - 639bc1fa2cd6...
     - 639bc1fa2cd6...
   * - 2.0 6_final
     - 5d5a3fcceaf9...
     - 5d5a3fcceaf9...

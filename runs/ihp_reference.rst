IHP SG13G2 reference
====================

The frozen RTL with the IHP wrappers was synthesized at the IHP slow corner
(1.08 V, 125 C) with the IHP SRAM slow views and timed at 80 MHz with the
functional SDC (input driver sg13g2_buf_2, set by variable). The netlist was
then simulated at gate level with every run of the bench list in the design
description. The run recorded here is ``make ihp-synth ihp-timing ihp-sim``
at 4 threads on 22 December 2026, from an empty build folder (47 s in all),
with the checks of commit ef8df10. ``make signoff`` runs ``ihp-timing`` and
``ihp-sim`` among its own checks, and the release run (runs/signoff.rst,
commit 69283c4) gave the same figures.

Timing with a wire estimate
---------------------------

``ihp-timing`` times the netlist twice. The first run has no wires, as
before. The second places the netlist and estimates the wires from that
placement, and its slack decides the check. Both runs keep the clocks ideal,
so no clock tree is built or counted.

The placement is a plain one for the estimate. The core is 3011.5 um by
1444.0 um, which gives 46% utilization with the SRAMs counted as cells. The
eight SRAMs stand in two rows along the south and north edges with their
pins facing the core (u_hist, u_prev and u_pp_r0 in the south row, mirrored,
and u_pp_r1re, u_pp_r1im, u_prfa and u_vmap in the north row), with 40 um
strips and gaps. Stage A of the reflectivity bus is held in a 150 um region
at the west edge and stage B at the east edge, as in the sky130 layout, and
the pins are grouped by interface on the four edges. Global placement is
driven by wire length only (density 0.60). Port buffers and
``repair_design`` follow, which buffer the reset tree and the other wide
nets, then legalization. ``repair_timing`` is not run, so the paths stay as
synthesis built them. The wire RC is the one of the OpenROAD flow's
ihp-sg13g2 platform (signal wires 2.07 ohm/um and 0.173 fF/um), read at run
time. The placement and the repair together take about 3 s.

Worst slack per path group at 12.5 ns (ns, failing endpoints in brackets).
The asynchronous group holds the recovery checks of the reset pins, and
removal is its hold side.

.. list-table::
   :header-rows: 1

   * - Path group
     - No wires, as synthesized
     - No wires, buffered
     - Placed, wires estimated
   * - clk
     - +3.382 (0)
     - +3.382 (0)
     - **+0.940 (0)**
   * - pclk
     - +18.005 (0)
     - +18.005 (0)
     - +16.694 (0)
   * - path delay
     - +11.720 (0)
     - +11.720 (0)
     - +11.534 (0)
   * - asynchronous (recovery)
     - -66.873 (2613)
     - +10.720 (0)
     - **+8.389 (0)**
   * - removal
     - +0.570 (0)
     - +0.570 (0)
     - +0.622 (0)

The netlist has 70,495 cells (12,224 flops, 4,658 buffers, 8 SRAMs). The
placed and repaired one has 76,891, of which 439 are port buffers, 2,706 are
repair buffers and about 3,250 are buffers behind the tie cells of the SRAM
BIST and delay pins. The worst clk path once placed runs from
``u_dwell_end.set_q`` to ``u_dwell_end.u_mul_coh.hi_q[27]`` through 46 gates
(arrival 10.952 ns, required 11.892 ns). Without wires the worst one runs
from ``u_ffactor.gsf[12]`` to ``u_ffactor.u_mul_f.hi_q[33]``. The worst
recovery path starts at the core reset synchronizer and reaches
``u_refl_pipe.valid_a`` at 3.491 ns through a multiplexer and 16 buffers. ::

    IHP slow corner (1.08 V, 125 C): 70495 cells (12224 flops, 4658 buffers, 8 macros) as synthesized,
      70886 buffered without wires, 76891 placed and repaired
    PASS IHP slow corner (1.08 V, 125 C): met at 12.5 ns (placed, wires), worst slack 0.622 ns,
      clk 0.940 ns, recovery 8.389 ns

Synthesis reports a layout estimate of its own, with wires, a clock tree and
port buffers. It meets the 12.5 ns clock with 0.28 ns to spare, on a path
from ``u_pulse_pair.ctrl_d3[15]`` to ``u_pulse_pair.r1im_wdata[29]``. Its
summary slack of -1.706 ns takes wires from the fanout alone before any
buffering, so it is not a layout figure. The placed figure of +0.940 ns is
the one the port requirement is judged by.

The placed slack depends on how tightly the cells are packed. With the same
netlist, the clk slack was +1.041 ns at 40% utilization, +0.431 ns at 55%,
+0.930 ns at placement density 0.75 and +0.531 ns with the cells spread
evenly over the core. Recovery stayed between +8.2 ns and +8.6 ns.

Gate level
----------

``ihp-sim`` reads its run list from the bench section of the design
description, so that it runs exactly what sign-off runs. Each entry is one
run, named after its test and any further setting (``params_clk25`` is
``+test=params +clk_ns=25``). The check fails on a missing, empty or
unreadable list, on a run whose case files are missing, and on a case of
tests/cases that no run names. The cell models are zero-delay (kit models
with ``FUNCTIONAL``, timing checks off) and the SRAMs use the kit's
behavioral models. All 12 runs passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Alert words
     - APB transfers
     - Time (s)
     - Result
   * - workload
     - 65,516
     - 6,000
     - 71
     - 5
     - pass
   * - fullscale
     - 51,702
     - 3,302
     - 96
     - 4
     - pass
   * - coherent
     - 44,492
     - 1,016
     - 49
     - 4
     - pass
   * - core_reset
     - 67,208
     - 2,500
     - 188
     - 5
     - pass
   * - apb_resets
     - 13,388
     - 500
     - 170
     - 2
     - pass
   * - params
     - 49,564
     - 1,936
     - 823
     - 4
     - pass
   * - framing
     - 28,451
     - 1,500
     - 87
     - 2
     - pass
   * - backpressure
     - 40,822
     - 2,750
     - 46
     - 3
     - pass
   * - scan_reversal
     - 24,534
     - 2,000
     - 70
     - 3
     - pass
   * - invalid_gates
     - 19,337
     - 1,500
     - 46
     - 2
     - pass
   * - random
     - 34,183
     - 1,758
     - 96
     - 3
     - pass
   * - params_clk25
     - 43,966
     - 1,936
     - 831
     - 4
     - pass

Failing inputs
--------------

Each check was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - Same netlist, clk tightened to 11 ns in a copy of the SDC
     - FAIL, clk -0.561 ns over 82 endpoints once placed (+1.882 ns without wires)
   * - Same netlist, clk tightened to 3 ns
     - FAIL, clk -8.419 ns over 7,499 endpoints and recovery -1.439 ns over 22
   * - ``IHP_PERIOD=5``
     - FAIL, the SDC gives clk 12.5 ns, not 5
   * - Placement log cut short
     - FAIL, the placed lines are missing
   * - Run list with ``+test=bogus`` added
     - FAIL, tests/cases lacks bogus.stim and bogus.exp
   * - Empty run list, entry without ``+``, no ``plusargs`` key
     - FAIL for each
   * - Netlist with ``alert_data[3]`` and ``alert_data[4]`` swapped
     - FAIL, 11 of 12 runs (apb_resets passes)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 4e8df6c
     - This run
   * - Cells
     - 70,495
     - 70,495
   * - clk slack, no wires
     - +3.382 ns
     - +3.382 ns
   * - clk slack, wires from the placement
     - not run
     - +0.940 ns
   * - Recovery slack
     - +10.7 ns (buffered, no wires)
     - +8.389 ns (placed, wires)
   * - Gate-level runs
     - 11 of 11 pass, params at 25 ns not run
     - 12 of 12 pass

Not checked
-----------

The clocks are ideal. A clock tree will move the capture edges, in
particular at the 84 clock gates, whose clock pins sit higher in the tree
than the registers they feed. The second worst clk path ends at the enable of
``u_registers.g_set[0].g_param_gate[4]`` (+1.02 ns), coming from
``smp_valid`` with its 5 ns input budget. The estimate of synthesis, which
counts a tree, leaves 0.28 ns. Nothing was routed or extracted, and the
wires are estimated with one average RC per wire. Only the slow corner was
timed, and hold was checked only as removal with ideal clocks. The
gate-level runs have no delays.

Release 1.1
-----------

Release 1.1 hands over its own IHP reference (review finding ECO-3): the
patched copy of the RTL with the IHP wrappers, synthesized at the slow
corner, placed with estimated wires and run through the whole patched bench
at gate level (``make eco-ihp-timing eco-ihp-sim``). The release run of
commit 852f561 gave the figures below, the same as a trial on 6d9ebb2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells as synthesized (flops)
     - 70,495 (12,224)
     - 70,457 (12,232)
   * - clk setup slack, placed with wires
     - +0.940 ns
     - +0.691 ns
   * - Recovery slack, placed with wires
     - +8.389 ns
     - +8.323 ns
   * - Gate-level runs
     - 12 of 12 pass
     - 12 of 12 pass, the ``alerts`` case included

The worst clk path of 1.1 runs from ``smp_tag[1]`` to the enable of the
parameter clock gate ``u_registers.g_set[0].g_param_gate[2]``, the same kind
of path as the second worst of 1.0.
What the 1.0 reference leaves unchecked holds for 1.1 too.

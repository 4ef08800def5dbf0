IHP SG13G2 reference
====================

The RTL with the IHP wrappers was synthesized at the IHP slow corner
(1.08 V, 125 C) with the IHP SRAM slow views, timed at 80 MHz with the
functional SDC (driver sg13g2_buf_2 set by variable), and simulated at gate
level with the eleven cases of tests/cases (``make ihp-synth ihp-timing
ihp-sim``). The second run is part of the clean ``make signoff`` on the
frozen RTL (runs/signoff.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 8d08d0f
     - Commit 4e8df6c (frozen RTL)
   * - Cells
     - 70,285 (12,224 flops, 4,507 buffers, 8 SRAMs)
     - 70,495 (12,224 flops, 4,658 buffers, 8 SRAMs)
   * - Setup WNS, clk, ideal clocks, no wires
     - +3.487 ns
     - +3.382 ns
   * - Setup WNS, pclk
     - +17.894 ns
     - +18.005 ns
   * - Gate-level cases
     - 11 of 11 pass
     - 11 of 11 pass

The RTL of commit 8d08d0f differs from the frozen RTL only in the bound of a
table index. The timing has no wire estimate, so the slack is optimistic;
synthesis's own layout estimate gave +0.20 ns on the first run. Reset
recovery needs the wide reset net buffered (+10.7 ns after buffering, -66.9
ns before). The bench's twelfth run, ``params`` at a 25 ns clock, was not run on the
IHP netlist.

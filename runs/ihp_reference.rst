IHP SG13G2 reference
====================

The RTL of commit 8d08d0f (functionally the same as the frozen RTL; the
later change only bounds a table index) with the IHP wrappers was
synthesized at the IHP slow corner (1.08 V, 125 C) with the IHP SRAM slow
views, timed at 80 MHz with the functional SDC (driver sg13g2_buf_2 set by
variable), and simulated at gate level with all eleven cases of the bench
then committed (``make ihp-synth ihp-timing ihp-sim``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 70,285 (12,224 flops, 4,507 buffers, 8 SRAMs)
   * - Setup WNS, clk, ideal clocks, no wires
     - +3.487 ns
   * - Setup WNS, pclk
     - +17.894 ns
   * - Gate-level runs
     - 11 of 11 pass

The timing has no wire estimate, so +3.49 ns is optimistic; synthesis's own
layout estimate gave +0.20 ns. Reset recovery needs the wide reset net
buffered (+10.7 ns after buffering, -66.8 ns before). The twelfth bench run
and the later bench checks were not run on the IHP netlist.

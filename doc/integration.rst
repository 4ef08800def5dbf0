==============================
Crocoite-PWS integration notes
==============================

Crocoite-PWS is delivered as one hard block, ``crocoite_pws``, on sky130
high-density cells with its SRAM macros inside. It sits between the turbulence
processor on the west and the display formatter on the east, passes the
reflectivity bus between them, and is programmed over APB from the north. The
functional behaviour of each port is specified in the interface
specification. These notes cover what the chip needs to place, connect, time
and test the block.

Outline and pins
================

The core is planned at about 2.77 mm by 1.85 mm (3:2, long side west to east)
at four notch taps. This is an estimate until RTL freeze, when the outline is
fixed from the frozen netlist (to be filled from runs/). The LEF view gives the
layer and position of each pin. Signals use met1 to met4 inside the block, and
met5 carries only the power grid.

.. list-table::
   :header-rows: 1
   :widths: 10 62 10 18

   * - Edge
     - Ports
     - Pins
     - Clock
   * - west
     - ``smp_data[31:0]``, ``smp_valid``, ``smp_ready``, ``smp_first``,
       ``smp_tag[14:0]``, ``refl_in_data[127:0]``, ``refl_in_valid``,
       ``refl_in_side[7:0]``
     - 187
     - ``clk``
   * - east
     - ``refl_out_data[127:0]``, ``refl_out_valid``, ``refl_out_side[7:0]``,
       ``alert_data[31:0]``, ``alert_valid``, ``alert_last``, ``alert_ready``
     - 172
     - ``clk``
   * - north
     - ``pclk``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - 83
     - ``pclk``
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     -

The APB pins are grouped in the north-west corner, where the north macro row
leaves room for the bridge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 12.5 ns
     - the processor's 80 MHz core clock, the same clock that the turbulence
       processor and the display formatter use for the reflectivity bus
   * - ``pclk``
     - 40 ns
     - the APB clock of the processor, 25 MHz. The block treats it as
       asynchronous to ``clk`` and assumes no phase relation, even if both come
       from one source.

In shift mode the tester drives ``clk`` and ``pclk`` at 50 ns (20 MHz), with
the same phase. The clock tree of the block starts at each clock pin, and its
insertion delay is given in the Liberty view (to be filled from runs/). The
chip must balance ``clk`` at the block pin against the bus neighbours with that
delay in mind.

Resets
======

Both resets are active low, and either may be asserted and released at any time.
Each is synchronized inside the block (asynchronous assert, release after two
edges of its clock), so the chip needs no reset synchronizer for them.

``rst_n`` resets the core. While it is low no port accepts a transfer:
``smp_ready``, ``alert_valid`` and ``refl_out_valid`` are low, and APB accesses
end with ``pslverr``. Words on the reflectivity bus are dropped from the
assertion of ``rst_n`` until two ``clk`` edges after its release, so the bus
owner should hold the bus idle around a core reset. ``presetn`` resets the APB
bridge alone, and the core runs on. The interface specification (section
Resets) gives the first cycle after each reset.

In ``test_mode`` both reset synchronizers are bypassed, so the tester controls
both resets directly.

Port budgets
============

The block is timed with these external delays at the ss corner. Every input is
assumed to be driven by a ``sky130_fd_sc_hd__buf_2`` and each output loaded
with 10 fF, in all modes.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - sample stream
     - ``clk``
     - 5.0 ns
     - 5.0 ns
   * - alert stream
     - ``clk``
     - 5.0 ns
     - 5.0 ns
   * - reflectivity bus in
     - ``clk``
     - 5.6 ns
     -
   * - reflectivity bus out
     - ``clk``
     -
     - 6.3 ns
   * - APB
     - ``pclk``
     - 20 ns
     - 20 ns

The reflectivity bus crosses the block in two register edges. Stage A sits at
the west pins and stage B at the east pins, so a word sampled at edge k is on
the east pins from just after edge k + 1.

Scan
====

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``, with lengths
balanced within 10% (lengths to be filled from runs/). Scan mode is entered
with ``scan_en = 1`` and ``test_mode = 1``, and functional mode needs both at 0.
A chain that passes between the ``clk`` and ``pclk`` domains does so through a
lockup latch. The SRAMs are held idle while ``scan_en`` is high, so shifting
cannot write them. The SRAMs are not on a chain.

Power
=====

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.80 V nominal.
Their pins are the ends of the met5 straps on the west and east edges, and both
edges must be connected. The SRAM ``vccd1`` and ``vssd1`` pins (met4) are
joined to the block grid through the met5 straps that cross them, so they need
no separate connection.

The block holds its static IR drop to 3% of the supply (54 mV) on each rail,
measured from its supply pins with 5 mW for each SRAM. The drop of the chip
grid up to those pins adds to it and must be budgeted at chip level.

Hand-off views
==============

The Makefile builds these views from the signed-off database. None of them is
kept in the repository. Each Liberty model is written in a session that loads
only its own corner, because with several corners loaded the fast model takes
the slow clock-to-output delays and hides hold misses at the chip. The models
are written from the functional SDC without its driving cell, which would
otherwise be counted into every arc.

The block is one flat level, so its sign-off timing (both modes, three
corners, extracted parasitics, 5% OCV) is the flat timing of the whole
block, and no budget between levels applies inside it. The signed-off
margins are +0.469 ns of setup at ss and +0.110 ns of hold at ff (sign-off
of commit 4e8df6c).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - layout with the standard cells and SRAM macros merged in
   * - LEF
     - abstract with the outline, pins and routing blockages
   * - Liberty
     - timing model at the ss, tt and ff corners
   * - netlist
     - routed Verilog netlist with scan chains and clock tree
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - block constraints for the ``func`` and ``shift`` modes

What the chip must provide
==========================

* Input drive at least that of ``sky130_fd_sc_hd__buf_2``, and no more than
  10 fF of load on each output.
* Arrival and required times within the port budgets above, with ``clk`` at the
  block pin balanced against the bus neighbours.
* ``clk`` at 12.5 ns and ``pclk`` at 40 ns in functional mode, and both at 50 ns
  with the same phase in shift mode.
* Both supply edges connected, with the drop of the chip grid budgeted on top of
  the block's 54 mV.
* ``scan_en`` and ``test_mode`` tied to the test controller and held low in
  functional mode.
* An APB master that accepts wait states and ``pslverr``.
* An alert stream consumer that can apply back-pressure, keeping in mind that
  long back-pressure stalls the sample stream at a pulse boundary.

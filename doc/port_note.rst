==============================================
Crocoite-PWS port note, IHP SG13G2 to sky130
==============================================

Crocoite-PWS is built on sky130 high-density cells, and the same RTL is kept
synthesizable for IHP SG13G2 as a reference. Only two modules name kit cells:
the memory wrapper ``mem_1r1w`` and the clock-gate wrapper ``clock_gate``, of
which each kit has its own copy. Everything else that differs between the two
builds is in the flow (scan cells), the constraints' environment and the SRAM
views. This note lists each of those items, so that a later port can follow
it row by row.

The cell names below are read from the sky130 netlist of the build of commit
d98a319 (``make synth`` and ``make layout``) and from the IHP netlist that
``make ihp-synth`` gives for the same commit. The instance names are the same
in both netlists. The reference's own results are in the run record IHP
SG13G2 reference.

Memories
========

Every memory is a 1-read 1-write ``mem_1r1w``, clocked by ``clk``. The
wrapper writes through one port of a two-port macro and reads through the
other, and both kits get the same eight instances at three taps.

.. list-table:: SRAM instances
   :header-rows: 1
   :widths: 30 22 12 18 18

   * - Instance
     - Contents
     - Words x bits
     - IHP macro
     - sky130 macro
   * - ``u_hist[0].u_mem.g_256.u_macro``
     - notch history
     - 256 x 32
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``u_hist[1].u_mem.g_256.u_macro``
     - notch history
     - 256 x 32
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``u_prev.g_256.u_macro``
     - notch output y(n-1)
     - 256 x 32
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``u_pp_r0.g_256.u_macro``
     - R0 sums
     - 256 x 32
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``u_pp_r1re.g_256.u_macro``
     - R1 sums, real part
     - 256 x 32
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``u_pp_r1im.g_256.u_macro``
     - R1 sums, imaginary part
     - 256 x 32
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``u_prfa.g_256.u_macro``
     - PRF A phase and validity
     - 256 x 32
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``u_vmap.g_512.u_macro``
     - velocity map, four beams
     - 512 x 32
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``

The wrapper's ports are the same on both kits, and the table below gives the
macro pin that each one drives. Widths are given for the 256-word macros. The
512-word macros differ only in a 9-bit address.

.. list-table:: Wrapper ports and macro pins
   :header-rows: 1
   :widths: 28 36 36

   * - Wrapper signal
     - IHP pin
     - sky130 pin
   * - ``clk``
     - ``A_CLK``, ``B_CLK``
     - ``clk0``, ``clk1``
   * - write select, ``we`` and not ``scan_en``
     - ``A_MEN`` and ``A_WEN``, active high
     - ``csb0``, active low, with ``web0`` tied low
   * - ``waddr[7:0]``
     - ``A_ADDR[7:0]``
     - ``addr0[7:0]``
   * - ``wdata[31:0]``
     - ``A_DIN[31:0]``
     - ``din0[31:0]``
   * - ``wmask[3:0]``, one bit a byte
     - ``A_BM[31:0]``, each byte's bit copied to its eight bits
     - ``wmask0[3:0]``
   * - read select, ``re`` and not ``scan_en``
     - ``B_MEN`` and ``B_REN``, active high
     - ``csb1``, active low
   * - ``raddr[7:0]``
     - ``B_ADDR[7:0]``
     - ``addr1[7:0]``
   * - read data into the ``rdata`` register
     - ``B_DOUT[31:0]``
     - ``dout1[31:0]``
   * - unused
     - ``A_REN``, ``B_WEN``, ``B_DIN``, ``B_BM`` and all BIST pins tied low,
       ``A_DLY`` and ``B_DLY`` tied high, ``A_DOUT`` open
     - ``dout0`` open

The read timing is where the kits differ. The IHP macro drives read data after
the rising edge that takes the address. The sky130 macro drives it after the
following falling edge, so the path from the macro to the wrapper's ``rdata``
register has half a period. In both kits ``rdata`` is taken at the next rising
edge, and a read issued in cycle c is used in cycle c + 2.

.. list-table:: Read timing at 80 MHz
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - IHP
     - sky130
   * - edge that launches read data
     - rising edge of ``B_CLK``
     - falling edge of ``clk1``
   * - clock to read data in the view
     - 5.15 to 5.57 ns (256 words) and 6.45 to 6.86 ns (512 words), slow
       view
     - 0.34 to 0.48 ns (256 words) and 0.38 to 0.53 ns (512 words), typical
       view, before the derate
   * - time from the launching edge to ``rdata``
     - 12.5 ns, one period
     - 6.25 ns, half a period
   * - latency at the wrapper output
     - 2 cycles
     - 2 cycles

Clock cells
===========

Clock gates are the only clock cells that the RTL names, through
``clock_gate``. The synchronizer and reset-synchronizer flops are plain RTL
registers, and synthesis maps them. The sky130 flow then swaps every flop for
its scan twin and adds lockup latches. The IHP reference has no scan, so it
keeps the synthesized flops and has no lockup latches.

.. list-table:: Clock cells
   :header-rows: 1
   :widths: 34 16 16 34

   * - Instances
     - IHP cell
     - sky130 cell, synthesized
     - sky130 cell, routed layout
   * - Clock gates of the bus stages, ``u_refl_pipe.u_gate_a.u_cell`` and
       ``u_refl_pipe.u_gate_b.u_cell``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sky130_fd_sc_hd__sdlclkp_4``
   * - Clock gates of the parameter words,
       ``u_registers.g_set[s].g_{param,tap,dep,bias}_gate[k].u_gate.u_cell``
       (82)
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1`` (23), ``_2`` (30) and ``_4`` (29),
       sized by repair
   * - Lockup latches, ``scan_lockup_1_0``, ``scan_lockup_1_1``,
       ``scan_lockup_2_0``, ``scan_lockup_2_1``
     - none
     - none
     - ``sky130_fd_sc_hd__dlxtn_1`` (``LOCKUP_CELL``), one sized to
       ``dlxtn_2`` by repair
   * - Synchronizers without reset, ``u_apb_bridge.u_ack_sync`` and
       ``u_apb_bridge.u_core_state`` (``first_stage``, ``q``), on ``pclk``
     - ``sg13g2_dfrbpq_1``, reset tied high
     - ``sky130_fd_sc_hd__dfxtp_1``
     - ``sky130_fd_sc_hd__sdfxtp_1``
   * - Request synchronizer, ``u_registers.u_req_sync`` (``first_stage``,
       ``q``), on ``clk``
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``sky130_fd_sc_hd__sdfrtp_1``
   * - Reset synchronizers, ``u_core_reset`` on ``clk``,
       ``u_apb_bridge.u_apb_reset`` and ``u_apb_bridge.u_core_reset`` on
       ``pclk`` (``first_stage``, ``second_stage``)
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``sky130_fd_sc_hd__sdfrtp_1``

The IHP library has no flop without reset, so synthesis uses
``sg13g2_dfrbpq_1`` with the reset tied inactive wherever the RTL has none.
Both clock-gate cells have the same pins (``CLK``, ``GATE``, ``SCE``,
``GCLK``), with ``scan_en`` on ``SCE``.

Constraints and views
=====================

Both kits are timed with the same functional constraints. They take the input
driver and the pattern of typical-only macros from the environment, which
``IHP_SDC_ENV`` sets for the reference. Clocks, uncertainties, the 5% derate
on cells and nets, port budgets, loads, clock crossings and reset paths are
the same in both. The table lists what differs.

.. list-table:: Constraint and view changes
   :header-rows: 1
   :widths: 18 26 30 26

   * - Item
     - IHP reference
     - sky130
     - Reason
   * - Slow corner
     - ``sg13g2_stdcell_slow_1p08V_125C`` and the SRAMs'
       ``slow_1p08V_125C`` views
     - ``sky130_fd_sc_hd__ss_100C_1v60``, and the SRAMs' only view,
       ``TT_1p8V_25C``
     - the kits' slow corners. The sky130 SRAMs come with a typical view only.
   * - Corners and analysis
     - slow corner only, setup and reset recovery after a placement, with
       wires estimated from it and ideal clocks (``make ihp-timing``, run
       record IHP SG13G2 reference)
     - ss, tt and ff with extracted parasitics, setup and hold, in ``func``
       and ``shift`` (sign-off)
     - the reference checks the RTL in a second kit and is not routed
   * - Derate on the SRAMs
     - none, ``SDC_TYPICAL_MACROS`` empty
     - 0.90 early and 1.10 late cell derate on ``*/sky130_sram_*``, in place
       of 0.95 and 1.05
     - a typical view must take twice the cell derate at the other corners
   * - Input driver
     - ``sg13g2_buf_2``, pin ``X``, from ``SDC_DRIVER_CELL``
     - ``sky130_fd_sc_hd__buf_2``, pin ``X``, the default of the functional
       constraints, named outright in the shift constraints and as the port
       driver of the sign-off limits
     - the driving cell must be in the library that is read. The IHP build
       stops if the functional constraints do not take the driver from
       ``SDC_DRIVER_CELL``.
   * - SRAM input transition
     - the views' own limit of 0.5952 ns on the SRAM clocks and inputs, used
       unchanged
     - the views limit ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns. The
       run-time copies that synthesis and the layout read raise this to
       0.5 ns. The constraints set 1.5 ns for the whole design, and the
       sign-off's ``[[timing.macro_pin]]`` entry holds those three pins to it.
     - no sky130 cell can drive 0.04 ns, and OpenSTA takes a limit only for
       the whole design
   * - SRAM read path
     - one period, 12.5 ns, from the rising edge
     - half a period, 6.25 ns, from the falling edge
     - the macros' read timing (see `Memories`_)
   * - Mode pins
     - ``scan_en`` and ``test_mode`` held at 0 in the timing run
       (``FLOW_MODE_PINS_FREE=0``)
     - left free in synthesis and the layout flow (``FLOW_MODE_PINS_FREE=1``),
       where ``scan_en`` takes the sample stream's budget. The sign-off's
       ``func`` mode holds both at 0.
     - the layout repairs hold on shift paths in the same session and
       builds a buffer tree for ``scan_en``
   * - Shift mode
     - none
     - the shift constraints, both clocks at 20 MHz in phase, both resets
       held released
     - the reference has no scan chains
   * - Cells kept out of synthesis
     - ``sg13g2_sighold``, ``sg13g2_antennanp``, ``sg13g2_sdf*``,
       ``sg13g2_dlh*``, ``sg13g2_dll*``
     - probes, ``lpflow`` cells, ``edf*``, ``sedf*``, ``sdf*``, ``dl*``
     - scan flops and latches are added by the sky130 flow alone, and an
       enable flop has no plain scan twin
   * - Scan cells
     - none
     - each ``df*`` flop swapped for its ``sdf*`` twin after the floorplan,
       ``sky130_fd_sc_hd__dlxtn_1`` as the lockup latch
     - full scan on sky130 only
   * - SRAM LEF
     - the kit's LEF
     - a run-time copy that gives every input pin an antenna gate area of
       0.06 um2
     - the kit's LEF has no gate area, which the antenna repair and check
       need. The reference is not routed.
   * - SRAM simulation model
     - the kit's behavioural models of the two-port macros, at gate level
     - the project's own models of the two macros, which print nothing on a
       read, for the bench and the sign-off's gate-level runs
     - the kit's sky130 models print a line on every read

Release 2.0
===========

Release 2.0 builds the same wrappers at four taps, so both kits get a ninth
instance, ``u_hist[2].u_mem.g_256.u_macro`` (notch history, 256 x 32), with
the same macro as the other history memories: ``RM_IHPSG13_2P_256x32_c2_bm_bist``
on IHP and ``sky130_sram_1kbyte_1rw1r_32x256_8`` on sky130. No clock cell,
constraint or view changes. The sky130 layout adds spare cells, which only
the sky130 build has: 754 cells of ordinary library types (``inv_2``,
``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``,
``buf_2``, ``sdfrtp_2`` and the tie cell ``conb_1``), listed in Crocoite-PWS
release 2.0 spare groups. A later port need not copy them, since they hold
no function. The IHP reference of release 2.0 is the patched RTL at four
taps, and its results are in the run record Release 2.0, the four-tap
derivative.

Release 2.1
===========

Release 2.1 adds ANY, bit 16 of ALERTS, as one line of the register file's
read mux. A port rebuilds it from the RTL like any other change. On
sky130 it was made in metal with spare cells of the 2.0 layout, which a
port to IHP does not have or need. The IHP reference of release 2.1 is the
patched RTL, and its results are in the run record Release 2.1 function.

Release 2.2
===========

Release 2.2 adds clock gates in the RTL, all through the ``clock_gate``
wrapper of each kit, so a port needs nothing new beyond that wrapper. In
``mem_1r1w`` each macro port now has its own gate, opened by its write or
read enable, on sky130 in front of ``clk0`` and ``clk1`` and on IHP in front
of ``A_CLK`` and ``B_CLK``. The read-data register stays on ``clk`` in both.
The dwell-end unit, the F-factor engine, the clutter predictor, notch
filter, pulse pair and tracker gain gates on their datapath registers,
which need no kit cell of their own. Only the sky130 synthesis adds gates
of its own (seven in release 2.2, ``sdlclkp_1``), and the sky130 layout
puts their test enables on ``scan_en``. An IHP build without them loses
nothing but their small saving. The IHP reference of release 2.2 is the
patched RTL, and its results are in the run record Release 2.2, power
recovery.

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

The die is 2771.96 um by 1855.04 um, long side west to east, and the core
inside it 2751.72 um by 1833.28 um. The outline was fixed at RTL freeze for
three notch taps. The pins sit on met3 on the west and east edges and on met2
on the north and south edges. Signals use met1 to met4 inside the block, and
met5 carries only the power grid. The figures in this section are those of
``make lef-pins`` in the release run (commit 69283c4), read from the
hand-off LEF. The span is the range of pin centres along the edge, measured
from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 8 48 7 7 18 12

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
     - Clock
   * - west
     - ``smp_data[31:0]``, ``smp_valid``, ``smp_ready``, ``smp_first``,
       ``smp_tag[14:0]``, ``refl_in_data[127:0]``, ``refl_in_valid``,
       ``refl_in_side[7:0]``
     - 187
     - met3
     - 466.82 to 948.26
     - ``clk``
   * - east
     - ``refl_out_data[127:0]``, ``refl_out_valid``, ``refl_out_side[7:0]``,
       ``alert_data[31:0]``, ``alert_valid``, ``alert_last``, ``alert_ready``
     - 172
     - met3
     - 466.82 to 938.06
     - ``clk``
   * - north
     - ``pclk``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - 83
     - met2
     - 101.43 to 327.75
     - ``pclk``
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     - met2
     - 557.29 to 2458.47
     -

The reflectivity bus takes the same stretch of the west and east edges,
466.82 um to 651.78 um at a 1.36 um pitch, level with the stage A and stage B
registers, so the neighbours on both sides meet it at the same height. The
sample and alert streams lie further north, from 881.62 um (west) and
891.82 um (east). The APB pins are grouped in the north-west corner, where the north macro row
leaves room for the bridge. On the south edge, ``clk``, ``rst_n``,
``scan_en`` and ``test_mode`` lie together between 1095.95 um and 1104.23 um,
and the scan pairs are spread along the edge.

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
the same phase. The clock tree of the block starts at each clock pin. The
chip must balance ``clk`` at the block pin against the bus neighbours with the
insertion delay below in mind. The Liberty views give it as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin,
against the transition at the pin.

The table gives the clock arrival at the register clock pins in the
functional mode, each corner timed in a session of its own with the
hand-off parasitics of that corner (``make clock-insertion`` in the release
run, commit 69283c4). Each arrival is taken midway between its early and late value
under the 5% OCV derates, and the skew is the spread from the earliest to the
latest register. The SRAM clock pins are not counted.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk``
     - ss
     - 12,137
     - 3.062
     - 3.282
     - 3.540
     - 0.478
   * - ``clk``
     - tt
     - 12,137
     - 1.738
     - 1.849
     - 1.966
     - 0.227
   * - ``clk``
     - ff
     - 12,137
     - 1.170
     - 1.244
     - 1.309
     - 0.139
   * - ``pclk``
     - ss
     - 87
     - 1.413
     - 1.424
     - 1.436
     - 0.023
   * - ``pclk``
     - tt
     - 87
     - 0.797
     - 0.803
     - 0.809
     - 0.012
   * - ``pclk``
     - ff
     - 87
     - 0.541
     - 0.546
     - 0.551
     - 0.009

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
balanced within 10%. The chains of the release run (commit 69283c4,
stitched by ``make layout``) hold 12,224 flops, 1525 to 1531 a chain, so a full load takes 1531
shift cycles. Chains 1 and 2 each pass two lockup latches, which add no
cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 1528
     - 1528
     - 1528
     - 1529
     - 1527
     - 1525
     - 1531
     - 1528
   * - Lockup latches
     - 0
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0

Scan mode is entered with ``scan_en = 1`` and ``test_mode = 1``, and
functional mode needs both at 0. A chain that passes between the ``clk`` and
``pclk`` domains does so through a lockup latch. The SRAMs are held idle while
``scan_en`` is high, so shifting cannot write them. The SRAMs are not on a
chain.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 1.80 V nominal.
``VDD`` connects the cells' ``VPWR`` and ``VPB`` and the SRAMs' ``vccd1``, and
``VSS`` connects ``VGND``, ``VNB`` and ``vssd1``. Their pins are the ends of
the met5 straps on the west and east edges, and both edges must be connected.
The straps run the whole width of the block, alternating between the two
nets every 54.4 um. Inside, met4 straps (1.6 um wide, 55.2 um pitch) join them
to the met1 rails of the rows. The SRAM ``vccd1`` and ``vssd1`` pins (met4)
are joined to the block grid through the met5 straps that cross them, so they
need no separate connection. The pins below are those of the hand-off LEF
(``make lef-pins`` in the release run, commit 69283c4), the same on both
edges.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Straps on each edge
     - Layer
     - Width (um)
     - Span (um)
   * - ``VDD``
     - power
     - 16
     - met5
     - 3.2
     - 119.68 to 1751.68
   * - ``VSS``
     - ground
     - 17
     - met5
     - 3.2
     - 65.28 to 1806.08

The block holds its static IR drop to 3% of the supply (54 mV) on each rail,
measured from its supply pins with 5 mW for each SRAM. The drop of the chip
grid up to those pins adds to it and must be budgeted at chip level.

Hand-off views
==============

``make views`` builds every view from the signed-off database into
``build/handoff``, with ``manifest.sha256`` giving each file's checksum and
the commit. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``crocoite_pws.gds``
     - layout with the standard cells and SRAM macros merged in
   * - ``crocoite_pws.lef``
     - abstract with the outline, pins and routing blockages
   * - ``crocoite_pws_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at each corner
   * - ``crocoite_pws.v``, ``crocoite_pws.pg.v``
     - routed netlist with scan chains and clock tree, without and with
       supply pins
   * - ``crocoite_pws_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics at each corner
   * - ``func_ss.sdc`` to ``shift_ff.sdc``
     - constraints for the ``func`` and ``shift`` modes, one file a corner
   * - ``crocoite_pws_ihp.v``, ``func_ihp.sdc``
     - the IHP SG13G2 reference netlist and the constraints it was timed
       with (port note from IHP SG13G2 to sky130)

Each Liberty model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the chip. The models are
written from the functional SDC without its driving cell, which would
otherwise be counted into every arc.

The parasitics come from OpenRCX on the final DEF with the kit's extraction
rules and via resistances, the extraction that the sign-off uses. The SDC
files are plain SDC: they source nothing and read no environment. The
block's port budgets count from the mean clock arrival at its registers,
which differs by corner, so each file holds that corner's arrivals folded
into the port delays as numbers. For example, at ss the sample inputs have
``-max 8.4457`` (5.0 ns plus the late arrival of the reference register)
and ``-min 3.1176`` (0 ns plus the early arrival). The files also set propagated clocks and on-chip
variation, as the sign-off does. Read in a fresh OpenSTA session with the
netlist, the SPEF of the same corner and only the kit's and the SRAMs'
Liberty, they give the sign-off's slack at every endpoint, in both modes at
ss and ff, within 0.1 ps (``make handoff-timing`` in the release run). A
copy with one output delay 20 ps off fails that check.

The block is one flat level, so its sign-off timing (both modes, three
corners, extracted parasitics, 5% OCV) is the flat timing of the whole
block, and no budget between levels applies inside it.

Figures of the release run
==========================

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build of commit 69283c4 (release 1.0). It gave SIGNOFF PASS, and every own
check passed. The table gives its worst slack per mode and corner, with
extracted parasitics and 5% OCV.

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

The same run found a static IR drop of 12.6 mV on ``VDD`` and 11.9 mV on
``VSS`` (limit 54 mV), and 143.3 mW at tt for the workload bench, of which the
SRAMs take 66.2 mW and the clock 18.7 mW. The block has 57,868 placed cells
(no taps or fill) at 46.9% utilization. No metal fill is inserted. The
block stays under the kit's maximum density on every layer (highest window
30.9%, on met1), and the chip's fill must bring it up to the minimum.

Release 1.1
===========

Release 1.1 adds the sticky RAISED field of ALERTS (interface
specification, Control and status). It is an ECO on the routed layout of
release 1.0, so the chip sees the same outline, pins, pin order, supply
pins, placement of every 1.0 cell and clock tree. ``make views`` builds its
hand-off set into ``build/eco/handoff``, beside the 1.0 set in
``build/handoff``, with the same files and a manifest of its own. Its
netlists hold 285 new cells (eight RAISED flops on existing clock leaves)
and lack 28 swept gates, and its IHP reference netlist is synthesized from
the patched RTL.

Nothing changes at the ports: the same names, directions, layers and
places, and the same port budgets and environment. The APB behaviour
changes only at ALERTS, where a write now completes without ``pslverr``.

Timing changes little. The worst setup path is new, from ``smp_tag[2]``
through the tracker's raise strobe to a RAISED flop, +0.536 ns at ss
against +0.765 ns in 1.0. Hold at ff is +0.147 ns (1.0: +0.150 ns), clock
skew at the port registers stays within the limit (0.228 ns at ss), and the
worst clock-pin slew is 121.7 ps at tt. The hand-off SDC of 1.1 reproduce
the sign-off's slack at every endpoint within 0.1 ps, as for 1.0. Power
(143.4 mW) and IR drop (12.6 mV on ``VDD``) are as in 1.0. Release 1.1 is
not signed off: one target of the ECO, on the number of rerouted nets, is
missed (run record Release 1.1 ECO).

Release 2.0
===========

Release 2.0 is the four-tap configuration with nine SRAMs and the function
of release 1.1. It is a new layout, so the chip sees another outline,
other pin places and other macro places, while the port names,
directions, layers, edges and order, the port budgets and the constraints
stay those of 1.0. ``make views`` builds its hand-off set into
``build/4tap/handoff`` with the same files as the 1.0 set and a manifest of
its own, and its IHP reference netlist is the patched RTL at four taps. The
figures below are those of its release run (run record Release 2.0, the
four-tap derivative).

The die is 2891.10 um by 1933.92 um (5.591 mm2) and the core 2870.86 um by
1912.16 um, set in from the die by 10.12 um on the west and 10.88 um on the
south.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 60

   * - Edge
     - Pins
     - Span (um)
     - Difference from 1.0
   * - west
     - 187, met3
     - 466.82 to 989.74
     - the sample stream starts 41.5 um further north
   * - east
     - 172, met3
     - 466.82 to 979.54
     - the alert stream starts 41.5 um further north
   * - north
     - 83, met2
     - 160.77 to 387.09
     - 59.3 um further east, centred on the wider APB corner
   * - south
     - 20, met2
     - 559.13 to 2786.45
     - spread along the wider south row

The macros stand in two rows facing the central channel (lower-left and
upper-right corners in um from the die's south-west corner):

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Macro
     - Orientation
     - Lower left
     - Upper right
   * - ``u_hist[0]``
     - R0
     - 50.14, 51.80
     - 529.92, 449.30
   * - ``u_hist[1]``
     - R0
     - 590.18, 51.80
     - 1069.96, 449.30
   * - ``u_hist[2]``
     - R0
     - 1130.22, 51.80
     - 1610.00, 449.30
   * - ``u_prev``
     - R0
     - 1670.26, 51.80
     - 2150.04, 449.30
   * - ``u_pp_r0``
     - R0
     - 2210.30, 51.80
     - 2690.08, 449.30
   * - ``u_pp_r1re``
     - MX
     - 537.74, 1484.30
     - 1017.52, 1881.80
   * - ``u_pp_r1im``
     - MX
     - 1077.78, 1484.30
     - 1557.56, 1881.80
   * - ``u_prfa``
     - MX
     - 1617.82, 1484.30
     - 2097.60, 1881.80
   * - ``u_vmap`` (512x32)
     - MX
     - 2157.86, 1463.60
     - 2840.96, 1880.14

Software sees two differences. The taps field of STATUS reads 4, and
``n_pulses`` accepts 6 to 64 (T + 2 with T = 4), so a write of 5 is refused
with ``pslverr`` (interface specification, Parameter registers).

The block holds 58 groups of spare cells for a later metal-only fix, 754
cells or 1.2% of the placed cells, in the channel where the logic is dense.
Each group has two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a
MUX2, an XOR2 and a buffer of drive 2, one scan flop with reset and a tie
cell. Their inputs are tied, their outputs are open under a small met1
blockage, and the flops sit in the scan chains on the ``clk`` tree. The
names and places are listed in Crocoite-PWS release 2.0 spare groups. A
metal-only fix rewires them in mcon and met1 to met4 and leaves every base
layer as it is.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss, 1.60 V, 100 C
     - +0.623
     - +0.450
   * - func
     - tt, 1.80 V, 25 C
     - +4.042
     - +0.248
   * - func
     - ff, 1.95 V, -40 C
     - +4.966
     - +0.150
   * - shift
     - ss, 1.60 V, 100 C
     - +20.115
     - +0.450
   * - shift
     - tt, 1.80 V, 25 C
     - +22.206
     - +0.248
   * - shift
     - ff, 1.95 V, -40 C
     - +23.026
     - +0.150

The workload bench draws 154.5 mW at tt (1.0: 143.3 mW), of which the nine
SRAMs take 74.2 mW and the clock 19.5 mW. The static IR drop is 13.5 mV on
``VDD`` and 13.4 mV on ``VSS``. The block has 61,610 placed cells at 47.2%
utilization. The port skew at ss is 0.186 ns and the worst clock-pin slew
125.8 ps at tt.

Release 2.1
===========

Release 2.1 adds ANY, bit 16 of ALERTS, which reads 1 when any alert bit
(7:0) is 1 in the same read (interface specification, Control and status).
It is read-only: a write leaves it alone and ends with ``pslverr`` low, as
for the rest of ALERTS. ``rst_n`` clears the alert bits and so ANY, and
``presetn`` alone leaves them.

The change is made in metal on the routed layout of release 2.0, with
eight of its spare cells (four NOR2, two NAND2, an OAI21 and a MUX2 in the
groups ``spare_30`` and ``spare_36``, next to the alert tracker and the
register file's read path). The chip therefore sees exactly the 2.0 block:
the same outline, pins, pin order, macro and cell places, clock tree and
base layers (diffusion, poly, licon, li1, wells, implants and fill). Only
mcon, met1 to met4 and their vias differ, on 20 nets. The 2.0 figures
above hold for 2.1 as well, because the new path has several
nanoseconds of setup slack and more than 0.3 ns of hold slack at every
corner. ``make views`` builds its hand-off set into ``build/any/handoff``
with the same files as the 2.0 set and a manifest of its own, and its IHP
reference netlist is synthesized from the patched RTL. The groups that the
change used are no longer whole, so a later fix should draw on the other
56 groups first (Crocoite-PWS release 2.0 spare groups).

Release 2.2
===========

Release 2.2 is release 2.1 with its power recovered by clock gating, and is
a drop-in for it: the same function at every port in every cycle (ANY
included), the same ports, pin shapes, pin order and outline (held by the
sign-off's frozen table against the 2.1 layout), the same macro places,
clocks, modes and constraints. It is a new layout from synthesis to GDS on
the 2.0 floorplan, with new spare groups of the same kinds, so a later
metal-only fix draws on its own spare table and not on that of 2.0.

Power
-----

The figures are the sign-off's power check at tt in the release run of
release 2.2 (run record Release 2.2 power, section Release 2.2, after the
change), with the specification's
5 mW a macro (45 mW) for the IR analysis counted in both. At rest is the
quiet tail of the workload run, with no sample, pass, SRAM access, APB
transfer or alert word in flight, though the reflectivity bus still
carries words.

.. list-table:: Power at tt (mW)
   :header-rows: 1

   * - Class
     - Workload, 2.1
     - Workload, 2.2
     - At rest, 2.1
     - At rest, 2.2
   * - Flops
     - 41.53
     - 23.98
     - 33.56
     - 14.42
   * - Clock tree
     - 19.26
     - 13.86
     - 19.25
     - 11.10
   * - Clock gates
     - 0.22
     - 0.40
     - 0.21
     - 0.33
   * - SRAMs (Liberty)
     - 29.24
     - 10.42
     - 29.06
     - 0.09
   * - Logic
     - 10.44
     - 6.30
     - 0.00
     - 0.00
   * - Buffers and the rest
     - 8.84
     - 7.00
     - 3.25
     - 3.17
   * - SRAM allowance, 5 mW a macro
     - 45.00
     - 45.00
     - 45.00
     - 45.00
   * - Total
     - 154.52
     - 106.96
     - 130.33
     - 74.11

In service a pulse takes about 3.3 us of each pulse interval, so the block
spends most of its time near the figure at rest.

Gated clocks
------------

The block has 142 clock gates (``sdlclkp``), against 86 in 2.1:

* 17 on the dwell-end and F-factor datapath registers, opened while a pass
  runs (from its start pulse, in every state but IDLE and while any token
  is in flight). Their control state, queue pointers and start and owed
  flags stay on the free clock.
* 18 on the SRAM ports, one in front of each macro clock pin (``clk0`` of
  the write port, ``clk1`` of the read port), opened in the cycles in which
  that port has an access. Each macro clock therefore runs only in its
  access cycles, and its read data is still taken by a register on the
  free clock at the next rising edge.
* 14 on the load and valid enables of the clutter predictor, notch filter,
  pulse pair and tracker.
* 7 that synthesis added on register enables.
* the 86 of 2.1, on the parameter words and the bus data stages.

Every gate's test enable is ``scan_en``: with ``scan_en`` high every gate
is open, so every flop shifts in scan shift and the SRAM clock pins see
every shift clock, while both SRAM ports stay deselected as in 2.1. A test
team that holds ``scan_en`` low in capture clocks the SRAMs and the gated
flops only where the functional enables open them, as in function. The
registers that drive or capture a block port stay on the free clock, so
the port budgets are those of 2.1, and the port skew stays within its
limit (0.259 ns at ss against 0.5 ns, from 0.186 ns in 2.1). A clock team sees one clock, ``clk``, with gates inside
the block; the insertion delay at the pins is in the hand-off views
(build/lp/handoff) as for the earlier releases.

Release 2.2.1
=============

Release 2.2.1 is release 2.2 with its coherence test mended, and is a
drop-in for it: the same ports, pin shapes, pin order and outline (held by
the sign-off's frozen table against the 2.2 layout), the same macro
places, clocks, modes, constraints and gated clocks as described above.
Software sees one difference. A gate whose magnitude of R1 is below
``coh_k`` times its normalized R0 is now invalid whatever the two values,
where 2.2 could judge such gates valid when ``coh_k`` was below 2,385
(interface specification, parameter registers; plan, Dwell end). With
``coh_k`` at 2,385 or more both releases give the same words.

It is a new layout from synthesis to GDS with the settings of 2.2, so its
cells, clock tree and spare groups are new, and a later metal-only fix
draws on its own spare table. Its release run (commit e122689,
runs/signoff.rst) gives these figures against those of 2.2, the power at
rest from the idle window of the workload run (runs/power.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.2.1
   * - Power in the workload at tt
     - 106.96 mW
     - 108.14 mW
   * - Power at rest at tt
     - 74.11 mW
     - 75.62 mW
   * - Setup at ss, hold at ff
     - +0.648 ns, +0.145 ns
     - +0.603 ns, +0.150 ns
   * - Port skew at ss
     - 0.259 ns
     - 0.209 ns
   * - Clock gates
     - 142
     - 138
   * - Placed cells
     - 61,980
     - 63,894

``make views`` builds its hand-off set into ``build/coh/handoff``, with
the same files as the 2.2 set and a manifest of its own, and its IHP
reference netlist is synthesized from the patched RTL.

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

==========================
Crocoite-PWS block plan
==========================

Crocoite-PWS is the predictive windshear detector of the airborne weather
radar processor. It takes the front end's I/Q samples, one range gate per
clock, removes the main-beam ground clutter, estimates the radial wind velocity
of each gate over a dual-PRF dwell, and computes the F-factor hazard index
along the flight track from four adjacent beams. It reports per-gate F-factors
and sector alerts on a valid/ready stream. The 137-bit reflectivity-map bus of
the radar also passes through the block in two register stages.

The block is one flat level, ``crocoite_pws``, on sky130 high-density cells
(``sky130_fd_sc_hd``) with OpenRAM SRAM macros. The core clock is 80 MHz at the
ss corner (1.60 V, 100 C). The number of notch taps, ``NOTCH_TAPS``, is a
parameter of the top. The specification plans four taps (nine macros, about
37,000 placed cells) and accepts three to five. The frozen design has three
taps and eight macros, and its netlist has 51,121 synthesized and 57,868
placed cells (see `Size of the frozen design`_). The same RTL is synthesized
for IHP SG13G2 as a reference. The ports, registers and their timing are
specified in the interface specification, which this plan does not repeat.

Dwell structure
===============

A dwell is one beam azimuth. It consists of a block of N pulses at PRF A
followed by a block of N pulses at PRF B of the same beam, where N is the
``n_pulses`` parameter (``NOTCH_TAPS + 2`` to 64). Each pulse has 256
range gates. The front end sends a pulse as a burst of 256 samples, the first
marked by ``smp_first`` and carrying a tag with the pulse index within its
block, the PRF and the beam index.

A block starts only with pulse index 0 and continues with consecutive indices,
one PRF and one beam. Any break in this order (a short or long pulse, a missing
or repeated index, a change of PRF or beam) aborts the block, and samples are
then discarded until the next pulse with index 0. An aborted block produces no
output, and the next block overwrites whatever it left in the memories.

Within a block the first ``NOTCH_TAPS - 1`` pulses only fill the notch history.
The power sum starts with pulse ``NOTCH_TAPS - 1`` and the lag-one sum with the
pulse after it. For example, with N = 32 and three taps, pulses 0 and 1 fill the
history, R0 sums 30 pulses (2 to 31) and R1 sums 29 pulses (3 to 31). The last
gate of pulse N - 1 closes the block and starts the dwell-end pass over all 256
gates.

A PRF B block is unfolded against the PRF A result only if the last PRF A block
completed normally and had the same beam. Otherwise all gates of the PRF B
result are invalid. The dwell-end pass of a PRF B block writes the beam's slot
of the velocity map (the beam index modulo 4) and then starts the F-factor pass,
which reads all four slots.

Processing units
================

The datapath does not stall inside a pulse. Each stage carries a valid bit, and
a gap in the sample stream travels down the pipeline as a bubble. Back-pressure
is applied only between pulses (see `Memories and hazards`_). With the source
always valid and ``alert_ready`` high, a pulse takes exactly 256 cycles at the
input, so a pulse takes 3.2 us of each pulse interval.

.. list-table:: Units, in data-flow order
   :header-rows: 1
   :widths: 20 56 24

   * - Unit
     - Computes
     - Memories
   * - ``stream_in``
     - Takes samples and tags, checks the framing, binds a parameter set to
       each block, applies back-pressure between pulses
     -
   * - ``clutter_predictor``
     - Predicted clutter phase of each sample, from ground speed, tilt,
       azimuth, the depression curve at the gate and the bias table
     - bias table in registers
   * - ``cordic_rotate``
     - Derotates the sample by the predicted phase
     -
   * - ``notch_filter``
     - Slow-time FIR with ``NOTCH_TAPS`` real taps, forwards y(n) and y(n-1)
     - ``u_hist[0]`` .. ``u_hist[T-2]``, ``u_prev``
   * - ``pulse_pair``
     - R0 and R1 per gate by read-modify-write
     - ``u_pp_r0``, ``u_pp_r1re``, ``u_pp_r1im``
   * - ``dwell_end`` with ``cordic_vector``
     - Phase and magnitude of R1, power and coherence checks, dual-PRF
       unfolding, velocity map writes
     - ``u_prfa``, writes ``u_vmap``
   * - ``ffactor``
     - Range gradient of velocity over four beams, windowed F-factor, hazard
       flags
     - reads ``u_vmap``
   * - ``alert_tracker``
     - Sector alerts across scans with raise and clear counts
     -
   * - ``alert_out``
     - Output FIFO of four words
     -
   * - ``apb_bridge``, ``registers``
     - APB slave, clock-domain handshake, both parameter sets
     -
   * - ``refl_pipe``
     - Two register stages of the reflectivity bus
     -

The cells of each unit in the frozen netlist are listed under `Size of the
frozen design`_.

stream_in
---------

``stream_in`` registers each accepted sample together with its control word
(``ctrl_t``: valid, set, PRF, beam, pulse, gate, last, pair). It counts gates
from ``smp_first``, checks the pulse against the open block and passes it on
only when it belongs to it. At the first sample of pulse 0 it binds the
parameter set and N for the whole block. It also keeps a 7-bit timer per
parameter set, reloaded with 96 (``PIPE_HOLD``) whenever a sample of that set
leaves, which tells the registers whether a set is still in use by the
sample pipeline. ``PIPE_HOLD`` must exceed the latency from ``stream_in`` to the
last parameter use in ``pulse_pair``, which is checked against the latency
table below.

Clutter prediction and derotation
---------------------------------

``clutter_predictor`` computes the clutter phase that the main beam has reached
at pulse p and gate g. The platform velocity along the beam is
``ground_speed * tilt_cos * cos(azimuth)``. The cosine comes from a 17-entry
table over a quarter circle (``round(32768 cos(k pi / 32))``), interpolated in
four steps, and the top two bits of the beam index select the quadrant, so the
256 beam indices cover the full circle. The depression curve is a
16-point table over range, interpolated linearly in 16 steps. The product is
scaled to phase per pulse by ``phase_scale_a`` or ``phase_scale_b``, the
antenna-pattern bias of the beam group (``bias[beam >> 2]``) is added, and the
result is multiplied by the pulse index. Every product uses ``mul_pipe`` (two
stages, cut inside the partial-product sum), and the sample waits beside the
chain.

``cordic_rotate`` rotates the sample by minus the predicted phase. It follows
"YAC - Yet Another CORDIC Core", VHDL implementation, in three parts: the
quadrant pre-rotation of the initialisation step brings the angle into +/-45
degrees by an exact multiple of 90 degrees, sixteen unrolled stages perform the
rotation step with one iteration each, and the gain-removal step is a
shift-add constant multiply. Unlike the reference, the gain removal here divides by
``K * sqrt(2)`` instead of K, for the reason given under `Arithmetic formats`_.

Notch and pulse pair
--------------------

``notch_filter`` computes ``y(n) = sum tap[k] x(n-k)`` for k = 0 to
``NOTCH_TAPS - 1``, on I and Q separately, with Q1.15 taps, and rounds and
saturates y(n) to 16 bits. The history of the last ``NOTCH_TAPS - 1`` pulses is
in as many memories. Pulse n overwrites memory ``n mod (NOTCH_TAPS - 1)``, which
held the oldest sample, after reading it. The read data is not rotated between
memories. The taps are rotated instead, so
memory m is weighted by ``tap[(n - m) mod (NOTCH_TAPS - 1)]``, with 0 standing
for ``NOTCH_TAPS - 1``. y(n) is written to ``u_prev`` and leaves together with
y(n-1) read from it. The reset taps (16384, -16384) form a two-pulse canceller.

``pulse_pair`` forms ``|y|^2`` and ``y(n) conj(y(n-1))`` in two-stage
multipliers while it reads the old sums of the gate, adds and writes them back.
After the writes of the block's last sample are issued it signals the pass
start to ``dwell_end``. ``dwell_end`` reads the same three memories through a
read multiplexer in ``pulse_pair``, in which the read of ``pulse_pair`` wins.

Dwell end
---------

A dwell-end pass reads R0, R1re and R1im of one gate per clock. It normalizes
R1 by the common count of redundant sign bits of its two parts, keeps 20 bits,
and applies the same shift to R0, which keeps 36 bits and saturates there.
The magnitude stays below 2^21 (at most 1,220,999), so a normalized R0 of
2^36 or more fails the coherence test for every nonzero ``coh_k`` and the
saturation changes no decision. ``cordic_vector`` then drives the imaginary
part to zero in sixteen unrolled iterations and returns the phase and the
magnitude times the CORDIC gain. Its initialisation step negates a vector in
the left half-plane and starts the phase at half a cycle, as in the
initialisation step of "YAC - Yet Another CORDIC Core", VHDL implementation. A
gate is valid when R0 reaches ``pmin`` and the magnitude reaches ``coh_k``
times the normalized R0.

A PRF A pass stores the phase and validity of each gate in ``u_prfa``. A PRF B
pass reads them back and forms the PRF B velocity v_B and, from the phase
difference, the extended estimate v_ext. The fold number
``k = round((v_ext - v_B) x unfold_recip / 2^16)``, with halves rounded up, is
limited to -4 to 3, and the velocity is ``v_B + 2 k vnyq_b``. A valid gate with
R1 = 0 (with ``coh_k`` = 0, or with R0 = 0 and ``pmin`` = 0) has no defined
phase, and its velocity is free. The result goes into the beam's slot of
``u_vmap``. When the last gate is written, the slot's valid bit and beam index
are set and the F-factor pass starts.

F-factor, tracker and output
----------------------------

``ffactor`` reads both map words of each gate (slots 0 and 1 at address g, slots
2 and 3 at address 256 + g), forms the velocity difference between adjacent
gates in each slot where both are valid, averages the valid differences over the
beams, sums the averages over a sliding window of 4, 8 or 16 gates and scales
the sum by ground speed. A window's F-factor is valid only when the four slots
hold four adjacent beams and each gate of the window has enough valid beams
(``min_beams``). A gate is read only when its output word has a reserved place
in the eight-word queue of ``ffactor``, which feeds the four-word FIFO of
``alert_out``, so the arithmetic does not stop in mid-pipeline.

When the last F word of the pass has been computed, ``alert_tracker`` updates
the sector of the new beam (``beam[5:3]``) once, with hysteresis set by
``raise_count`` and ``clear_count``, and the sector word carries the new
state. From release 1.1 the tracker also gives a raise strobe for each sector
in the cycle whose edge sets its alert bit from 0 to 1, and the register file
keeps it in the sticky RAISED field of ALERTS (see `Release 1.1: sector alert
history`_).

Unit latencies
--------------

The latencies below are read from the RTL and its unit benches (commit
fc52146). The frozen RTL changes no pipeline stage after that commit.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - From, to
     - Cycles
   * - ``stream_in``
     - accepted sample to ``out_ctrl``
     - 1
   * - ``clutter_predictor``
     - ``in_ctrl`` to ``out_angle``
     - 14
   * - ``cordic_rotate``
     - ``in_valid`` to ``out_valid``
     - 19
   * - ``notch_filter``
     - ``in_ctrl`` to ``out_ctrl``
     - 6
   * - ``pulse_pair``
     - ``in_ctrl`` to the sums' write
     - 4
   * - ``dwell_end``
     - read issue to map write
     - 33
   * - ``cordic_vector``
     - ``in_valid`` to ``out_valid``
     - 18
   * - ``ffactor``
     - ``ff_start`` to the header word
     - 3
   * - ``refl_pipe``
     - west pins to east pins
     - 2 (fixed by the bus owner)

Arithmetic formats
==================

Derotation scale
----------------

A 16-bit sample can have a magnitude of up to ``32768 sqrt(2) = 46341`` (I = Q =
-32768). Rotated onto an axis, one component would then need 17 bits. The
derotator therefore removes the CORDIC gain together with a further
``1/sqrt(2)``, so its output is the input scaled by 3.01 dB down. The gain of
sixteen iterations is K = 1.64676, and the gain-removal constant is::

   GAINC = round(2^16 / (K sqrt(2))) = 28141

The internal X and Y registers carry two fractional guard bits and one extra
integer bit through gain removal. After rounding, the largest magnitude is
32768, which fits 16 bits except for the single value +32768. That value is
saturated to +32767. For example, I = Q = -32768 rotated by +135 degrees gives
I = +32768 before saturation. The thresholds ``pmin`` and ``coh_k`` are set for
the scaled samples.

Pulse-pair sums
---------------

All three products are shifted right by the same 7 bits with rounding, so no
sum can overflow and no part of R1 is ever clipped alone. The shift is
``log2(N_MAX) + 1``: six bits for up to 64 terms and one because a single
full-scale term reaches 2^31. The worst case is a full-scale notch output
y = (-32768, -32768) on every pulse::

   one term       yI*yI + yQ*yQ       = 2 * 2^30   = 2^31
   after shift    2^31 / 2^7                       = 2^24
   64 terms       2^6 * 2^24          = 2^30       < 2^31

The sums fit in 31 bits of magnitude, so the signed 32-bit R1 words and the
unsigned 32-bit R0 word cannot overflow. The cross terms of R1 are bounded by
the same 2^31. One LSB of a sum is 128 squared sample LSBs, so a return whose
magnitude stays below 8 LSB adds nothing to R0. A block of 64 pulses has at most
62 power terms, so the 64-term bound holds for all tap counts.

Phase, velocity and F-factor
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Format
     - LSB and range
   * - predicted phase step ``dphi``
     - unsigned 24
     - 2^-24 cycle per pulse, modulo one cycle
   * - derotation angle ``theta``
     - unsigned 16
     - 2^-16 cycle, modulo one cycle
   * - CORDIC angle accumulator
     - signed 18
     - 2^-18 cycle
   * - dwell-end phase ``phi``
     - signed 16
     - 2^-16 cycle, -0.5 to +0.5 cycle
   * - velocity
     - signed 16
     - 2^-8 m/s, -32767 to +32767 (about +/-128 m/s), 0x8000 = invalid
   * - F-factor, ``f_thresh``
     - signed 16
     - 2^-12, saturated to -8 .. +7.9998
   * - sums R0, R1re, R1im
     - unsigned 32, signed 32
     - 128 squared sample LSBs

A velocity word of 0x8000 marks a gate without a valid velocity, so a valid
velocity is clamped to -32767 .. +32767. A range gradient that touches an
invalid gate is left out of the beam average. As an example of the F-factor
scale, a threshold of 0.125 is written as 512 (0x0200).

Parameter sets
==============

All processing parameters (taps, scales, thresholds and tables) exist in two
sets. One set is active and is bound to each block that starts. The other is
the shadow set, which is the only one that APB reaches. A block takes its set at
the first sample of pulse 0, and the set bit travels down the pipeline in the
control word, so all units use the block's set for all its pulses. The
dwell-end and F-factor passes use the set of the block they process.

Writing COMMIT arms a switch. At the next block start the shadow set becomes
active and the old active set becomes the shadow. That set is still in use by
samples in flight and by the passes of earlier blocks, so the registers raise
``SHADOW_BUSY`` and refuse parameter writes and COMMIT until the set is free.
Then they copy the active set into the shadow set in one cycle and clear
``SHADOW_BUSY``. The shadow set therefore always starts as a copy of the active
one, and changing one field does not bring back old values of the others. A
switch takes effect only at a block start, so the taps written for a block
do not mix with earlier ones. The exact rules, including requests in the same
cycle, are in the interface specification (section Parameter sets).

With ``alert_ready`` high, ``SHADOW_BUSY`` lasts at most the remaining
dwell-end and F-factor passes of the previous dwell, some 800 cycles (about
10 us, an estimate until the latencies are known). Back-pressure on the alert
stream lengthens it.

Memories and hazards
====================

Every memory is 1-read 1-write behind the wrapper ``mem_1r1w``. On sky130 it
writes through port 0 of the 1rw1r macro and reads through port 1. On IHP it
uses the matching two-port macro. Read data is registered in the wrapper by a
flop next to the macro's ``dout1`` pins, so a read issued in cycle c is used in
cycle c + 2 on both kits. The wrapper holds both ports idle while ``scan_en`` is
high, so shifting cannot write a memory.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Instance
     - Macro (sky130)
     - Contents
   * - ``u_hist[0]``, ``u_hist[1]``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - rotated samples {Q, I} of the last ``NOTCH_TAPS - 1`` pulses (two at
       three taps)
   * - ``u_prev``
     - same
     - notch output y(n-1) {Q, I}
   * - ``u_pp_r0``
     - same
     - R0 per gate, unsigned
   * - ``u_pp_r1re``, ``u_pp_r1im``
     - same
     - R1 real and imaginary per gate, signed
   * - ``u_prfa``
     - same
     - PRF A result per gate: valid in bit 31, phase in bits 15:0
   * - ``u_vmap``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - four beams of 256 velocities. Slot s is at address
       ``{s[1], g}``, bits 15:0 for even s and 31:16 for odd s

At three taps there are seven 256x32 macros and one 512x32 macro. The IHP
reference uses ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist``, and the port note from IHP SG13G2 to
sky130 maps each memory pin by pin.

The hazards and how the design keeps clear of them:

#. The notch history and the pulse-pair sums are read at gate g and written at
   gate g a fixed number of cycles later. The next read of that address belongs
   to the next pulse, at least 256 cycles on, so read and write do not meet on
   one address inside a pulse.

#. The dwell-end pass reads the three R memories while the next block fills
   its notch history. The fill lasts ``NOTCH_TAPS - 1`` pulses, at least 512
   cycles, while the pass reads for 256 cycles after it starts, so the next
   block's first read-modify-write comes long after the pass has read all
   gates. The two reads share one port and do not fall in one cycle. An
   assertion in ``pulse_pair`` checks this.

#. ``u_prfa`` is written by a PRF A pass and read by a PRF B pass. Both run in
   the one ``dwell_end`` engine, one after the other.

#. The F-factor pass reads all four map slots, and the next PRF B pass writes
   one of them. A PRF B pass therefore waits while the F-factor pass is busy,
   and the F-factor pass starts only after the last map write of its PRF B
   pass.

#. A PRF B pass that waits would break the margin of hazard 2 if the next block
   kept coming. ``stream_in`` therefore holds ``smp_ready`` low at the next
   pulse boundary while a PRF B pass is owed and the dwell-end or F-factor unit
   is busy. This is the only back-pressure on the sample stream. The hold also
   covers one cycle as the owed pass starts, if that cycle is a pulse boundary,
   because the dwell-end unit is then busy with that pass. Apart from that
   cycle, it acts only when ``alert_ready`` has held back the F-factor
   pass of the previous dwell until the end of the current one, because that
   pass normally ends long before.

Resets
======

Each reset acts on its own domain. ``rst_n`` resets the core: framing state,
valid bits, map slot valid bits, the tracker, the RAISED flags (release 1.1),
the alert FIFO and both parameter sets. The memories keep their contents, but nothing reads a location before a
block or pass of the new epoch has written it, so no output depends on data from
before the reset. While the core is in reset, no port accepts a transfer. The
APB side sees the core reset through a separate synchronizer and ends accesses
with an error until it sees the release. ``presetn`` resets the APB bridge
alone, and the core runs on with its registers unchanged. The interface
specification (section Resets) gives what each port shows in and after each
reset.

Clocks, modes and scan
======================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 12.5 ns
     - core, all datapath, registers and the reflectivity bus
   * - ``pclk``
     - 40 ns
     - APB bridge, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Pins
     - Clocks
   * - ``func``
     - ``scan_en = 0``, ``test_mode = 0``
     - each clock at its own period
   * - ``shift``
     - ``scan_en = 1``, ``test_mode = 1``
     - ``clk`` and ``pclk`` both 50 ns (20 MHz), same phase, from the tester

The only crossings are the APB handshake (request into ``clk`` and acknowledge
into ``pclk``, each through a two-flop synchronizer), the address, data and
response words that the handshake qualifies, and the core reset seen from the
``pclk`` side. Resets enter through ``reset_sync`` (asynchronous assert,
release after two edges), which passes the reset pin straight through in
``test_mode`` so that the tester controls both resets.

Clock gates sit behind the ``clock_gate`` wrapper (sky130
``sky130_fd_sc_hd__sdlclkp_1``, IHP ``sg13g2_slgcp_1``), with ``scan_en`` as the
test enable. The frozen netlist has 84 of them. Two gate the bus data stages
(loaded only with a valid word), and 82 gate the words of the two parameter
sets on write (14 parameter words, three taps, eight depression points and 16
bias entries in each set). The dwell-end and F-factor units are not gated.

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced
in length within 10%. In the layout of commit d98a319 (``make layout``, scan
chain report) the 12,224 flops form chains of 1,525 to 1,531 flops, a spread
of 0.4%. The flow swaps flops for scan flops after the floorplan and stitches
the chains by location after the first global placement. Where a
chain passes between the ``clk`` and ``pclk`` domains it goes through a lockup
latch, because the two clocks are separate trees even when they come from one
tester source. Chains 1 and 2 each pass into the ``pclk`` flops and back, so
the layout has four lockup latches. No chain ends on the first flop of a
synchronizer, to avoid a scan output that follows an asynchronous input during
capture.

Timing budgets
==============

The slow corner is ss, 1.60 V, 100 C with 5% OCV on cells and nets. Hold is
also checked at the fast corner, with 50 ps uncertainty.

.. list-table:: Setup budgets at the slow corner
   :header-rows: 1
   :widths: 30 15 55

   * - Path
     - Budget
     - Derivation
   * - register to register
     - about 10.1 ns
     - 12.5 - 0.38 (uncertainty) - about 1.37 (scan flop: ``sdfxtp_1``
       clock to Q 0.85 with derate, setup 0.52) - about 0.6 (OCV)
   * - SRAM read to capture flop
     - 6.25 ns
     - half a period, from the falling edge at which read data starts to the
       next rising edge. The macro's ``dout`` timing exists at the typical
       corner only and is derated by 10%.
   * - bus pins to stage A
     - 6.5 ns
     - 12.5 - 5.6 (input delay) - 0.38
   * - bus stage A to stage B
     - one cycle
     - about 10.1 ns across about 2.7 mm, with repeaters
   * - bus stage B to pins
     - 5.8 ns
     - 12.5 - 6.3 (output delay) - 0.38
   * - sample and alert streams
     - 7.1 ns
     - 12.5 - 5.0 - 0.38, in and out
   * - APB
     - 20 ns of 40
     - input and output delay 20 ns
   * - clock-domain crossing
     - 12.5 ns
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``

A 16x16 multiply takes two stages because one stage cannot hold it, and each
CORDIC stage holds one iteration. The crossing bound is one core period
because the synchronized request reaches the core registers at least one
period after the held words were launched, and the acknowledge is slower still.
Until routing, placed timing is held to within 5% of the period (WNS no worse
than -0.6 ns), with scan flops, clock gates, OCV and uncertainty included. The
signed-off layout meets every budget, with a worst setup slack of +0.765 ns (ss,
func, from the phase output of the dwell-end CORDIC) and a worst hold slack of
+0.150 ns (ff), as the run record Whole sign-off from a clean build gives in
its section Timing (release run, commit 69283c4).

Outline and floorplan
=====================

Outline
-------

Utilization is counted as sign-off counts it: standard cells (with scan flops
and taps) plus macros, over the core area. It is measured at the floorplan,
after the scan swap and tap insertion, and the outline is sized so that it
starts at 46%. The outline was fixed at RTL freeze from the three-tap netlist
and is now a goal of the sign-off limits. The areas below are those of the
frozen netlist, taken from the layout's scan-swap stage (``make layout``,
commit d98a319) and the macro LEF.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area
     - Source
   * - seven 256x32 macros, 479.78 x 397.5 um each
     - 1.3350 mm2
     - macro LEF
   * - one 512x32 macro, 683.1 x 416.54 um
     - 0.2845 mm2
     - macro LEF
   * - 51,121 standard cells after the scan swap
     - 0.6375 mm2
     - scan-swap stage
   * - 43,554 taps
     - 0.0545 mm2
     - scan-swap stage
   * - total
     - 2.3115 mm2
     -

The core is 2751.72 um by 1833.28 um (5.045 mm2, 3:2, long side west to
east), so utilization starts at ``2.3115 / 5.045 = 45.8%``. The floorplan check
gives the same 45.8% on the signed-off layout (run record Whole sign-off from a
clean build, section Own checks). The die adds about 10 um on each side and is
2771.96 um by 1855.04 um (5.142 mm2). Placement, repair and the clock trees
raise utilization to 46.9% in the routed layout of the release run.

Floorplan
---------

The macros stand in two rows along the north and south core edges and face a
central channel, which holds the logic and the bus. In the routed layout the
channel is 952 um high, and 931 um beside ``u_vmap``. Each row keeps a strip of
40 um from the core edge, which serves the macros' outer pins and keeps taps in
every row, and the macros stand 60 um apart. The north row is mirrored, so both
rows turn their read port (``dout1``, ``addr1``) towards the channel and their
write port towards the strip.

.. list-table:: Macro rows at three taps
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Macros, west to east
     - Length
   * - south
     - ``u_hist[0]``, ``u_hist[1]``, ``u_prev``, ``u_pp_r0``
     - 4 x 479.78 + 3 x 60 = 2,099 um
   * - north
     - ``u_pp_r1re``, ``u_pp_r1im``, ``u_prfa``, ``u_vmap``
     - 3 x 479.78 + 683.1 + 3 x 60 = 2,302 um

The north row ends at the east and leaves the north-west corner free for the
APB pins and the bridge. The logic follows the data from west to east:
``stream_in`` and the derotator, the notch, the pulse pair, the dwell end, then
the F-factor unit and ``alert_out``. The bus keeps a corridor along one side of
the channel, with stage A at the west pins and stage B at the east pins.

Nine macros, at four taps, still fit the same two rows. Ten, at five taps, do
not: the floorplan script then moves ``u_pp_r0`` to the north row and turns
``u_vmap`` R90 into the north-east corner. That floorplan was built and passed
the floorplan check, but the power grid could not reach the turned macro's
supply bars, as the run record Tap count and cell count describes.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Count
   * - west
     - sample stream, reflectivity bus inputs
     - 187
   * - east
     - reflectivity bus outputs, alert stream
     - 172
   * - north
     - APB with ``pclk`` and ``presetn``, in the north-west corner
     - 83
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 20

Signals are routed on met1 to met4, and no signal uses met5.

Power grid and IR drop
----------------------

The grid has met1 rails along the rows, vertical met4 straps and horizontal met5
straps. The met5 straps cross the macros and drop to their met4 supply pins
(``vccd1``, ``vssd1``). The block's supply pins are the met5 strap ends on the
west and east edges, and the IR analysis feeds the grid only there. The
sign-off limits give each SRAM 5 mW (``power.macro_mw``). The sign-off's
workload run at the typical corner gives 143.0 mW for the block (66.2 mW in
the SRAMs, 18.7 mW in the clock trees), or 79 mA a rail at 1.80 V.

The static drop is held to 3% of the supply on each rail, which is
``0.03 x 1.80 V = 54 mV``. In a hierarchy this limit is shared between the
levels, because their drops add. Crocoite-PWS is one flat level, so it has the
whole 54 mV, measured from its supply pins. The signed-off layout drops 12.6 mV
(0.70%) on VDD and 11.9 mV (0.66%) on VSS, as the run record Whole sign-off
from a clean build gives in its section Physical and electrical.

Choice of NOTCH_TAPS
====================

``NOTCH_TAPS`` moves the size most: one more tap adds a history macro and a
multiplier pair per component. The specification plans 4 taps and about 37,000
cells and accepts 3 to 5 (8 to 10 macros, roughly 35,000 to 39,000 cells). The
count that decides is the placed one (no taps or fill), which includes the
cells that the layout adds. The plan's first unit estimates gave about 39,000
placed cells at four taps, so the choice was not clear from the estimate. Each
candidate was synthesized and placed at full size, and ``NOTCH_TAPS`` is set to
the value whose placed count comes nearest 37,000.

The counts below come from the RTL of commit 869d813 (run record Tap count and
cell count). Every value lies about 1.5 times above the estimate, and no unit
was cut or padded to meet it. Three taps comes nearest and is the top's
default. The frozen netlist at three taps has 51,121 synthesized and 57,868
placed cells, as the next section gives.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - ``NOTCH_TAPS``
     - Macros
     - Synthesized cells
     - Placed cells
   * - 3
     - 8
     - 53,014
     - 56,425
   * - 4
     - 9
     - 55,321
     - 58,431
   * - 5
     - 10
     - 57,355
     - not placed

Size of the frozen design
=========================

The planned size is now the measured one. At three taps the frozen netlist has
51,121 synthesized cells (50,809 without buffers and ties) and the routed
layout 57,868 placed cells (no taps or fill), from the release run on an
empty build of commit 69283c4 (run record Whole sign-off from a clean build,
section Physical and electrical). The clean builds of commits 4e8df6c and
9320222, before the two hold repairs after the clock tree (run record Hold
margin at ff), placed 57,593. The layout adds the port and repair buffers, hold buffers, the
clock trees, 124 antenna diodes and the four lockup latches. The
specification's estimate of about 37,000 placed cells was for four taps.

The first estimate was low mainly in registers: the unrolled CORDIC stages
(3,390 flops in ``u_cordic_rotate`` and in the ``cordic_vector`` of
``u_dwell_end``), the double-buffered parameter sets (2,052 flops in
``u_registers``) and the 26 pipelined multipliers (1,879 flops) hold 7,321 of
the 12,224 flops, and the four units that contain most of them
(``u_dwell_end``, ``u_clutter_predictor``, ``u_registers``,
``u_cordic_rotate``) have 31,383 of the 51,121 cells.

The locked ``cells = 74000`` of the sign-off limits is not the planned size. It
is a ceiling on growth, twice the specification's first estimate, and the size
check allows 1.5 times it, so synthesis is held under 111,000 cells.

The table below was generated by ``scripts/unit_cells.py`` from the frozen
netlist ``build/synth/netlist.v`` of the build of commit d98a319 (frozen RTL of
commit cf93ae0), which has the same 51,121 cells as the release run of commit
69283c4::

   python3 scripts/unit_cells.py build/synth/netlist.v --liberty \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
       build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
       build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

Synthesis keeps hierarchical names only on registers, clock gates and macros,
so the script gives every other cell the unit whose registers, macros or
output ports it feeds. A cell that feeds several units goes to the one unit
whose registers drive it, where that unit is among them (137 cells), and
otherwise to the top-level glue (88 cells, many of them buffers of nets that
reach several units). The glue also holds the ties on ``scan_out``. A
memory's row holds its macro, the read-data register and the select gates
beside it. The script fails on any line it cannot read and on any cell that
feeds nothing.

The column at four taps comes from the same script on the netlist of the
four-tap derivative of release 2.0 (``build/4tap/synth/netlist.v``, commit
700d71a), which also carries the function of release 1.1. Its other figures
are 12,477 flops, 86 clock gates, 9 SRAMs and 326 buffers and ties (see
`Release 2.0: the four-tap derivative`_).

.. list-table:: Synthesized cells by unit, frozen netlist and four taps
   :header-rows: 1

   * - Unit
     - Cells
     - Cells at four taps
     - Flops
     - Clock gates
     - SRAMs
     - Buffers and ties
   * - ``u_dwell_end``
     - 11,724
     - 11,805
     - 2,841
     - 0
     - 0
     - 57
   * - ``u_clutter_predictor``
     - 6,783
     - 6,791
     - 1,567
     - 0
     - 0
     - 9
   * - ``u_registers``
     - 6,632
     - 6,864
     - 2,236
     - 82
     - 0
     - 80
   * - ``u_ffactor``
     - 6,529
     - 6,555
     - 1,293
     - 0
     - 0
     - 41
   * - ``u_cordic_rotate``
     - 6,244
     - 6,219
     - 1,678
     - 0
     - 0
     - 33
   * - ``u_notch_filter``
     - 5,681
     - 7,405
     - 940
     - 0
     - 0
     - 12
   * - ``u_pulse_pair``
     - 5,490
     - 5,584
     - 769
     - 0
     - 0
     - 24
   * - ``u_alert_out``
     - 664
     - 653
     - 135
     - 0
     - 0
     - 7
   * - ``u_stream_in``
     - 414
     - 414
     - 129
     - 0
     - 0
     - 2
   * - ``u_refl_pipe``
     - 276
     - 276
     - 274
     - 2
     - 0
     - 0
   * - ``u_apb_bridge``
     - 188
     - 185
     - 87
     - 0
     - 0
     - 4
   * - ``u_alert_tracker``
     - 147
     - 110
     - 32
     - 0
     - 0
     - 0
   * - ``u_vmap``
     - 34
     - 34
     - 32
     - 0
     - 1
     - 0
   * - ``u_prev``
     - 34
     - 34
     - 32
     - 0
     - 1
     - 0
   * - ``u_pp_r0``
     - 33
     - 33
     - 32
     - 0
     - 1
     - 0
   * - ``u_hist[1].u_mem``
     - 33
     - 33
     - 32
     - 0
     - 1
     - 0
   * - ``u_hist[2].u_mem``
     - none
     - 33
     - 0
     - 0
     - 0
     - 0
   * - ``u_hist[0].u_mem``
     - 33
     - 33
     - 32
     - 0
     - 1
     - 0
   * - ``u_pp_r1im``
     - 32
     - 32
     - 32
     - 0
     - 1
     - 0
   * - ``u_pp_r1re``
     - 32
     - 32
     - 32
     - 0
     - 1
     - 0
   * - ``u_prfa``
     - 19
     - 19
     - 17
     - 0
     - 1
     - 0
   * - ``u_core_reset``
     - 2
     - 2
     - 2
     - 0
     - 0
     - 0
   * - top-level glue
     - 97
     - 136
     - 0
     - 0
     - 0
     - 43
   * - total
     - 51,121
     - 53,282
     - 12,224
     - 84
     - 8
     - 312

IHP reference
=============

The same RTL with the IHP wrappers is synthesized at the IHP slow corner (1.08
V, 125 C), timed after synthesis at 80 MHz with the same constraints, and must
pass the testbench at gate level. IHP memories give read data after the rising
edge, so the two-cycle wrapper latency holds on both kits. On the frozen RTL
the reference has 70,495 cells (12,224 flops, 8 SRAMs). Placed, with wires
estimated from the placement and ideal clocks, its setup slack is +0.940 ns on
``clk`` and +8.389 ns on the reset recovery paths (+3.382 ns on ``clk``
without wires), and all twelve runs of the bench pass at gate level (run
record IHP SG13G2 reference). The port note from IHP
SG13G2 to sky130 lists each memory, clock cell and constraint that differs
between the kits.

RTL freeze
==========

The RTL is frozen at commit cf93ae0. From there on an RTL change needs a
reason from a report, a review or a failing test. The frozen netlist at
three taps gives a core of 2751.72 um by 1833.28 um (5.045 mm2, 3:2, long
side west to east) inside a die of 2771.96 um by 1855.04 um (5.142 mm2),
with a starting utilization of 45.8% counted as sign-off counts it (cells
with scan flops and taps, plus the eight SRAMs, over the core) and 46.9% in
the routed layout (see `Outline`_).

Release 1.1: sector alert history
=================================

Release 1.0 is the clean sign-off of commit 69283c4. The flight-warning
software polls ALERTS over APB at its own rate, so a sector whose alert is
raised and cleared again between two reads (the tracker clears it after
``clear_count`` quiet passes) was never seen there, although the alert stream
carried it. Release 1.1 adds a sticky RAISED field to ALERTS, in bits 15:8,
write 1 to clear. The interface specification (sections Control and status,
APB and Requests that meet) gives its rules, each marked as from release 1.1.

The change is small and stays in the ``clk`` domain. ``alert_tracker`` gives
a raise strobe for sector s in the cycle whose edge sets alert bit s from 0 to
1, and ``registers`` holds eight RAISED flops, set by the strobe at that same
edge. We take the strobe rather than a registered copy of the alert bits, so
that no read sees a new alert bit without its RAISED bit. A raise and a clear
of the same bit in one cycle leave it set, as in ERRORS. RAISED is read
through the same first read stage as the alert bits, so the read pipeline and
the crossing to ``pclk`` are unchanged. The only new ``pslverr`` rule is that
a write to ALERTS is no longer one.

Release 1.1 is built as an ECO on the routed 1.0 database, so that the
closed layout is kept. The RTL, bench, model and flow scripts of 1.0 stay as
they are, and make still rebuilds the 1.0 database from them. The RTL, model
and bench changes are patches in eco/, which make applies to a copy of the
sources under build/. The copy is synthesized on sky130, as the reference for
equivalence and the source of the new logic, and on IHP SG13G2 with the IHP
wrappers, as the IHP reference of release 1.1.

The ECO stages take the routed 1.0 database and copy into it the fan-in cones
of the registers whose next state changed, taken from the copy's netlist.
They place the new cells without moving any other cell, sweep the 1.0 gates
that lose every load, spread the new flops over clock leaves of the register
file by their spare load, stitch them into the scan chain that passes the
register file, reroute only the touched nets, repair timing only on them,
refill and write the GDS. Release 1.1 has its own sign-off configuration with
the same locked limits, a table of what must stay frozen against the 1.0
database (ports, pins and their order, outline, placement and the clock tree)
with the ECO's own list of changed cells as its exceptions, and its own
targets on the cells added, removed and moved and the nets rerouted.

Release 2.0: the four-tap derivative
====================================

Release 2.0 is the configuration that the specification plans: four notch
taps and nine macros (eight 256x32 and one 512x32), with the function of
release 1.1. It is a new layout from synthesis to GDS, not an ECO on the
1.0 layout. Its sources are the copy of release 1.1 (the 1.0 sources with the
patches of eco/) and one more patch, applied after those, that sets the
top's ``NOTCH_TAPS`` default to 4. The sign-off elaborates the top with its
default parameters, so without that patch its bench, coverage, mutants and
equivalence would see three taps while synthesis builds four. The
derivative builds in its own folder, ``build/4tap``, with its own design
description and bench cases, and is signed off against its own locked
limits. The level, ports, clocks, modes and constraints are those of 1.0.

The 1.0 sources and layout scripts do not change for the derivative. The
one layout setting that nine macros need, the row assignment, is a branch of
the floorplan script that only nine macros take.

Size at four taps
-----------------

The derivative's netlist has 53,282 synthesized cells (53,291 instances with
the nine SRAMs) and 12,477 flops, 2,161 cells and 253 flops more than the
frozen netlist. Of the difference, 1,724 cells and 181 flops are in
``u_notch_filter`` (the fourth tap's two products, its adders and its
history read), 232 cells and 40 flops in ``u_registers`` (the fourth tap
word of each set and the RAISED field of release 1.1), 94 cells in
``u_pulse_pair`` and 81 in ``u_dwell_end``. The table in `Size of the frozen
design`_ gives every unit. The plan had expected about 53,500 cells.

Outline at four taps
--------------------

The outline is sized as the three-tap one was: a 3:2 core, long side west
to east, for 46% starting utilization, with standard cells (after the scan
swap) plus taps and macros over the core, at the floorplan. The areas are
taken from the derivative's scan-swap stage (commit 700d71a) and the macro
LEF.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area
     - Source
   * - eight 256x32 macros, 479.78 x 397.5 um each
     - 1.5257 mm2
     - macro LEF
   * - one 512x32 macro, 683.1 x 416.54 um
     - 0.2845 mm2
     - macro LEF
   * - 53,282 standard cells after the scan swap
     - 0.6581 mm2
     - scan-swap stage
   * - 46,863 taps
     - 0.0586 mm2
     - scan-swap stage
   * - total
     - 2.5270 mm2
     -

The taps take a share of the core rather than a fixed area: a first
floorplan on a trial outline of 2876.84 um by 1917.60 um had 47,099 taps
(0.0589 mm2, 1.07% of the core). The macros and cells need 2.4683 mm2, so
the core must be ``2.4683 / (0.46 - 0.0107) = 5.493 mm2``, which is 2870.5
um by 1913.7 um at 3:2. On the site and row grid that becomes 6,241 sites of
0.46 um and 703 rows of 2.72 um, a core of 2870.86 um by 1912.16 um (5.4895
mm2, 1.501:1), set as ``CORE_SIZE_4 = 2871 1914`` in the flow settings.
Utilization then starts at ``2.5270 / 5.4895 = 46.0%``. The die adds the
same margins as at three taps and is 2891.10 um by 1933.92 um (5.591 mm2).

This outline stands in the derivative's locked limits as a goal on
``die_area_um2`` (5,586,000 to 5,596,000 um2).

Floorplan at four taps
----------------------

The floorplan keeps the scheme of three taps: two macro rows facing the
channel, the north-west corner free for the APB pins, the bus corridor
along the south side of the channel with stage A at the west pins and stage
B at the east pins, and the logic following the data from west to east.

.. list-table:: Macro rows at four taps
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Macros, west to east
     - Length
   * - south
     - ``u_hist[0]``, ``u_hist[1]``, ``u_hist[2]``, ``u_prev``, ``u_pp_r0``
     - 5 x 479.78 + 4 x 60 = 2,639 um
   * - north
     - ``u_pp_r1re``, ``u_pp_r1im``, ``u_prfa``, ``u_vmap``
     - 3 x 479.78 + 683.1 + 3 x 60 = 2,302 um

These are the rows that the eight-macro floorplan gives nine macros. We
first planned rows by traffic instead, with ``u_prfa`` at the east end of the
south row and the three pulse-pair memories with ``u_vmap`` in the north row,
so that the notch reads its memories along one row and the pulse-pair
read-modify-write stays within the other. Both were placed from the same
netlist, and the risk paths at the slow corner (run record Release 2.0, the
four-tap derivative) read better with the rows of eight in six of seven
groups. The worst SRAM read had +4.083 ns against +3.547 ns. With the
traffic rows it was the read of ``u_prev``, whose y(n-1) feeds the pulse
pair, and its read register stood 970 um from the macro, drawn across the
channel towards the pulse-pair logic. The floorplan setting
``NINE_MACRO_ROWS`` keeps both, and ``as_eight`` is the default.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later fix can be made in metal
alone. They stand in groups, each with twelve cells of drive 2 and one tie
cell (``sky130_fd_sc_hd__conb_1``):

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Use
   * - ``inv_2``
     - 2
     - inversion, a small buffer pair
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - two-input logic
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - and-or and or-and with inversion
   * - ``mux2_2``, ``xor2_2``
     - 1 each
     - select and compare
   * - ``buf_2``
     - 1
     - buffer, or delay for hold
   * - ``dfrtp_2``
     - 1
     - flop with reset, swapped to ``sdfrtp_2`` by the scan swap

Every input is tied to the group's tie cell, low except the flop's
``RESET_B``, which is held high (inactive). The flop's clock pin is on
``clk``. Outputs are open. Every spare instance name starts with
``spare_`` and the group number (``spare_17_nand2_2_5``), so that a later
ECO can name them in its frozen table.

The groups go in by a layout stage of their own, after the power grid and
before the scan swap. The spare flops are then swapped and stitched into the
chains like every other flop, and become sinks of the clock tree. A later
fix that uses one rewires its data input and output only, so no clock net
changes and full scan holds.

One group serves ``SPARE_GROUP_AREA`` = 0.06 mm2 of standard-cell rows. The
rows of the four-tap floorplan cover 3.506 mm2, so there are 58 groups of
13 cells, 754 cells, or 1.2% of the placed cells. Where they go follows
the logic. The stage places the logic once without spares, measures its
cell area on a grid of 122.5 um spots (four to the area of one group), and
gives one group to each of the 58 spots with the most logic. The trial
places are then dropped, and the logic's own global placement starts as
before. Each group fills two adjacent rows within 40 um, on free sites
nearest the spot's centre, clear of the taps, the soft blockages of the
strips, SRAM gaps and bus corridor, and the bus stage regions. The cells
are fixed, and the combinational spares and tie cells are marked so that no
repair stage sizes, buffers or removes them. The flops stay free of that
mark, because the clock tree builder refuses a sink that may not be
touched, and fixed placement alone keeps them.

A met1 routing blockage of 0.6 um square stands on each open output, on the
point of the output pin that lies farthest from the cell's other signal
pins. It keeps other nets' met1 off the output, so that a later fix can
drop a via there without moving sound wires, and it lifts the blockages of
the outputs that it uses. A blockage over the whole output pin was tried
first. It also covered the inputs' access, so the tie nets could not
reach them, and the router left 635 markers. The spares add 0.2 points of
utilization at the floorplan (46.2% against 46.0%), within the locked
outline.


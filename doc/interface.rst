===============================
Crocoite-PWS interface
===============================

Crocoite-PWS has four interfaces in the core clock domain (the sample stream,
the reflectivity bus, the alert stream and the scan ports) and an APB slave in
a clock domain of its own. This document specifies what is seen at each port and
register, including the outcome wherever two requests can meet. The values
carried in the F-factor words follow the reference model bit for bit, and their
formats are given in the block plan (section Arithmetic formats).

Throughout, ``T`` stands for the top parameter ``NOTCH_TAPS`` (3 to 5), and a
cycle is a ``clk`` cycle unless stated otherwise. Releases 1.0 and 1.1 are
built with T = 3 and release 2.0 with T = 4, so ``n_pulses`` starts at 5 in
the first two and at 6 in release 2.0.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 12.5 ns
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 40 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - north
     - APB reset, active low, asynchronous
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - west
     - sample {Q[15:0], I[15:0]}, two's complement
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample offered
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - west
     - sample can be accepted
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - west
     - first gate of a pulse, tag valid
   * - ``smp_tag``
     - in
     - 15
     - ``clk``
     - west
     - {beam[7:0], prf, pulse[5:0]}, sampled with ``smp_first``
   * - ``refl_in_data``
     - in
     - 128
     - ``clk``
     - west
     - reflectivity bus data
   * - ``refl_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - reflectivity bus word valid
   * - ``refl_in_side``
     - in
     - 8
     - ``clk``
     - west
     - reflectivity bus sideband
   * - ``refl_out_data``
     - out
     - 128
     - ``clk``
     - east
     - bus data, two edges later
   * - ``refl_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - bus word valid
   * - ``refl_out_side``
     - out
     - 8
     - ``clk``
     - east
     - bus sideband
   * - ``alert_data``
     - out
     - 32
     - ``clk``
     - east
     - F-factor and alert word
   * - ``alert_valid``
     - out
     - 1
     - ``clk``
     - east
     - word offered
   * - ``alert_last``
     - out
     - 1
     - ``clk``
     - east
     - last word of an F-factor pass
   * - ``alert_ready``
     - in
     - 1
     - ``clk``
     - east
     - word can be taken
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, 0 on an error
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - north
     - end of access (wait states while low)
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - access refused, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs

All ``clk`` and ``pclk`` ports are sampled and driven on the rising edge. A
transfer on a valid/ready pair happens at a rising edge where both are high.
The scan chains are stitched by the flow, so in the RTL ``scan_in`` is unused
and ``scan_out`` is tied low. In functional mode ``scan_en`` and ``test_mode``
must be 0.

Sample stream
=============

A pulse is 256 samples, gates 0 to 255, where gate 0 carries ``smp_first = 1``
and the tag. The tag fields are:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``pulse``
     - 5:0
     - pulse index within its block, 0 to N - 1
   * - ``prf``
     - 6
     - 0 = PRF A, 1 = PRF B
   * - ``beam``
     - 14:7
     - beam azimuth index, 0 to 255

The tag is ignored on samples with ``smp_first = 0``. A block is N pulses of one
PRF and one beam with indices 0, 1, ..., N - 1, where N is the ``n_pulses``
value of the parameter set bound at the block start. A dwell is normally a PRF A
block followed by a PRF B block of the same beam. The source may leave gaps
between samples anywhere.

Framing
-------

Pulse index 0 always starts a new block and binds the parameter set selected at
that moment (see `Parameter sets`_). A pulse is taken (processed) when it
continues the open block with the next index, the same PRF and the same beam.
The last gate of pulse N - 1 closes the block normally and starts its dwell-end
pass. Every other pulse is discarded, which means its samples are accepted and
dropped. The table lists all cases. An error sets its bit in ``ERRORS``.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Accepted sample
     - Outcome
     - Error
   * - ``smp_first``, index 0, no block open
     - a new block starts, the pulse is taken
     -
   * - ``smp_first``, index 0, block open
     - the open block is aborted, a new block starts with this pulse
     - sequence
   * - ``smp_first``, the next index, same PRF and beam, block open
     - the pulse is taken
     -
   * - ``smp_first``, any other index, PRF or beam, block open
     - the block is aborted and the pulse discarded
     - sequence
   * - ``smp_first``, index not 0, no block open
     - the pulse is discarded
     -
   * - ``smp_first`` while a taken pulse has fewer than 256 gates (short pulse)
     - the block is aborted, then this sample is handled as above with no
       block open
     - short
   * - ``smp_first = 0`` after gate 255 of a taken pulse (long pulse)
     - the sample is discarded, the block is aborted if still open
     - long
   * - further samples with ``smp_first = 0`` after a long pulse
     - discarded
     -
   * - ``smp_first = 0`` with no pulse in progress (for example after reset)
     - discarded
     -

After an abort, all pulses are discarded until the next pulse with index 0. An
aborted block produces no dwell-end pass and no output. A long sample after the
last pulse of a block sets the long-pulse error but does not affect the closed
block, whose pass has started. A pulse that is being discarded raises no
short-pulse or long-pulse error. Note that a source sending more than N pulses
gets the extra pulses discarded without an error, because the block has already
closed.

A PRF or beam change is legal only at index 0. A PRF B block is paired, at its
start, with the PRF A result when the last PRF A block completed normally and
had the same beam. The start of any PRF A block clears that result, and its
normal end sets it again. An unpaired PRF B block still runs its passes, but all
its gates are invalid (velocity 0x8000). Two PRF B blocks after one PRF A block
of the same beam are both paired with it. In a paired block a gate is valid only
when both its PRF A and its PRF B gates are valid, each judged with the
parameter set of its own block.

Back-pressure
-------------

``smp_ready`` is low while the core is in reset. Otherwise it is high, except at
a pulse boundary while a dwell-end pass is owed. A pulse boundary is any cycle
in which no pulse is in progress or the current pulse has all 256 gates. A pass
is owed from the last gate of a PRF B block until its dwell-end pass starts, and
``smp_ready`` is held low during that time only while the dwell-end or F-factor
unit is busy. It is also low for one cycle as the owed pass starts, if that
cycle is a pulse boundary, because the dwell-end unit is then busy with that
pass. Inside a pulse ``smp_ready`` does not fall, so a source may send each
pulse as one burst once its first gate is accepted. With the source always valid
and ``alert_ready`` high, ``smp_ready`` stays high and each pulse takes 256
cycles.

Reflectivity bus
================

The bus has no back-pressure. A word sampled at the west pins at rising edge k
(``refl_in_valid = 1``) is on the east pins, with its sideband, from just after
edge k + 1, so it crosses the block in two register edges. ``refl_out_valid``
follows ``refl_in_valid`` in the same way. The data and sideband stages load
only with a valid word, so ``refl_out_data`` and ``refl_out_side`` hold the last
valid word while ``refl_out_valid`` is low. ``rst_n`` clears both valid stages
and leaves the data stages unchanged.

Alert stream
============

After each PRF B dwell-end pass, the F-factor unit runs one pass and sends its
words in this order: one header word, then one F word for each window position
j = 0, 1, ..., 255 - W, then one sector word with ``alert_last = 1``. W is the
window length (4, 8 or 16 gates), so a pass sends 254, 250 or 242 words. The
range gradient of gate g is v(g+1) - v(g), so gate 255 has none, and window j
takes the gradients of gates j to j + W - 1. A pass always runs, also when its
words are all invalid.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 31:30
     - 01
   * - 29
     - all_ok: the four map slots hold valid results of four adjacent beams
       (largest beam index minus smallest equals 3, with no wrap from 255
       to 0)
   * - 25:24
     - window code (0 = 4 gates, 1 = 8, 2 = 16)
   * - 23:16
     - beam of the PRF B pass that started this F-factor pass
   * - other
     - 0

.. list-table:: F word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 31:30
     - 00
   * - 29
     - valid: all_ok and each gate of the window has at least ``min_beams``
       valid range gradients
   * - 24
     - hazard: valid and F at or above ``f_thresh`` (signed compare)
   * - 23:16
     - window position j (first gate of the window)
   * - 15:0
     - F-factor, signed, LSB 2^-12, 0 when not valid
   * - other
     - 0

.. list-table:: Sector word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 31:30
     - 10
   * - 29
     - all_ok
   * - 26:24
     - sector, bits 5:3 of the pass's beam
   * - 23:16
     - number of hazard words in the pass, at most 255
   * - 15:8
     - alert bits of all eight sectors after the update
   * - 2:0
     - this sector's counter after the update
   * - other
     - 0

The tracker updates the pass's sector once per pass, when its last F word has
been computed, and only when all_ok is set. Up to twelve F words of the pass may
then still wait to be sent. A pass with at least one hazard word is a hit. For
an idle sector (alert bit 0), a hit increments the counter, and when the count
reaches or passes ``raise_count`` the alert bit is set and the counter cleared.
A miss clears the counter. For an alerting sector, a miss increments the
counter, and when it reaches or passes ``clear_count`` the alert bit is cleared
along with the counter. A hit clears the counter. The counts are those of the
pass's parameter set, so after a set switch a counter can already stand at or
above them.

``alert_valid`` is low while the core is in reset. Once a word is offered it
stays offered, unchanged, until it is taken. Back-pressure on ``alert_ready``
does not lose a word. It holds the F-factor pass, which holds the next PRF B
dwell-end pass, which finally holds ``smp_ready`` low at a pulse boundary
(see `Sample stream`_). ``rst_n`` empties the output queue, and words of a pass
in progress are lost.

APB
===

The slave is APB3 with wait states and ``pslverr``. Every access is a 32-bit
word. ``paddr[11:2]`` selects the register, and ``paddr[1:0]`` is ignored. An
access is forwarded to the registers in the core domain through a four-phase
handshake, so ``pready`` stays low for several ``pclk`` cycles. The count
depends on the phase between the clocks, and a master must accept any number of
wait states.

An access ends with ``pslverr = 1`` and has no effect for any of these causes.
A read that ends with an error returns 0.

#. The address is not mapped. This includes ``0x140 + 4k`` for k >= T and any
   address not in the register map below.
#. A write goes to a read-only register (ID, STATUS, SLOTS). From release 1.1
   a write to ALERTS is accepted, because its RAISED field is write 1 to clear.
   In release 1.0 ALERTS was read-only, and a write to it ended with
   ``pslverr``.
#. A write goes to CTRL or to a parameter register while ``SHADOW_BUSY`` is set
   or in the cycle of a block start that switches sets (see `Parameter sets`_).
#. A parameter write carries a refused value: ``n_pulses`` outside T + 2 to 64,
   a window code of 3, ``min_beams`` outside 1 to 4, or a ``raise_count`` or
   ``clear_count`` of 0.
#. The APB side sees the core in reset. Such an access ends with an error in its
   first access cycle, without wait states. The bridge sees an assertion of
   ``rst_n`` two ``pclk`` edges late, so an access whose setup phase ends at one
   of those two edges ends with an error after wait states. An access that is
   waiting when ``rst_n`` is asserted ends with an error unless its acknowledge
   has already arrived.

Bits not listed in a register read as 0, and writes to them are ignored.

Register map
============

Control and status
------------------

These registers are not banked.

.. list-table::
   :header-rows: 1
   :widths: 9 10 12 9 15 45

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x43505753
     - block identifier ("CPWS")
   * - 0x004
     - CTRL
     - 0 COMMIT
     - RW
     - 0
     - write 1 to arm a set switch at the next block start, reads 1 while
       armed. Writing 0 has no effect.
   * - 0x008
     - STATUS
     - see below
     - RO
     - T in 22:20
     - state of the core (0x00400000 after reset for T = 4)
   * - 0x00C
     - ERRORS
     - 2:0
     - W1C
     - 0
     - sticky framing errors, write 1 to clear
   * - 0x010
     - ALERTS
     - see below
     - RO, W1C
     - 0
     - alert bit and sticky raise flag of each sector, and whether any alert
       is set
   * - 0x014
     - SLOTS
     - 31:0
     - RO
     - none
     - beam held by each map slot, slot s in bits 8s+7:8s

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 22 10 56

   * - Bits
     - Name
     - Reset
     - Meaning
   * - 0
     - armed
     - 0
     - a COMMIT is waiting for the next block start
   * - 1
     - SHADOW_BUSY
     - 0
     - the shadow set is still in use, writes to it are refused
   * - 2
     - active set
     - 0
     - set bound at the next block start unless armed
   * - 3
     - block open
     - 0
     - a block is being taken
   * - 4
     - de_busy
     - 0
     - a dwell-end pass is waiting or running
   * - 5
     - ff_busy
     - 0
     - an F-factor pass is running
   * - 6
     - a_ok
     - 0
     - the last PRF A block completed normally
   * - 15:8
     - a_beam
     - 0
     - beam of the last PRF A block that completed normally, meaningful only
       while a_ok = 1
   * - 19:16
     - slot valid
     - 0
     - map slot s holds a result (bit 16 + s)
   * - 22:20
     - NOTCH_TAPS
     - T
     - the tap count of this build

.. list-table:: ERRORS fields
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Name
     - Set by
   * - 0
     - short
     - a short pulse
   * - 1
     - long
     - a long pulse
   * - 2
     - sequence
     - an index, PRF or beam out of sequence in an open block, or index 0 in
       an open block

ALERTS has the alert bit of each sector in bits 7:0 and, from release 1.1, a
sticky RAISED flag for each sector in bits 15:8. From release 2.1, bit 16 (ANY)
is set while any alert bit is set, so that software can test for an alert with
one bit. The flight-warning software polls ALERTS at its own rate, so an alert
that is raised and cleared between two reads is seen only in RAISED.

.. list-table:: ALERTS fields
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Bits
     - Name
     - Access
     - Reset
     - Meaning
   * - 7:0
     - alert
     - RO
     - 0
     - bit s is the alert of sector s, as the tracker holds it
   * - 15:8
     - RAISED
     - W1C
     - 0
     - bit 8 + s is set whenever the alert of sector s rises from 0 to 1
       (release 1.1)
   * - 16
     - ANY
     - RO
     - 0
     - 1 when any of bits 7:0 is 1 in the same read, 0 otherwise
       (release 2.1)

RAISED bit 8 + s is set at the same ``clk`` edge at which the tracker sets
alert bit s from 0 to 1, so no read returns a newly raised alert bit without
its RAISED bit. The bit then stays set, through any later clearing of the
alert, until an APB write with 1 in bit 8 + s. Writing 0 to a RAISED bit has
no effect. Bits 7:0 stay read-only, and a write to them is ignored, so a write
to ALERTS changes RAISED alone and ends with ``pslverr = 0``. ``rst_n`` clears
RAISED with the alerts. ``presetn`` alone leaves it, because the register file
is in the core domain.

For example, with sector 2 raised and cleared between two reads, the second
read returns 0x00000400. A write of 0x00000400 then clears bit 10, and the next
read returns 0 unless sector 2 was raised again in between.

ANY is formed from the alert bits that the same read returns, so a read never
shows ANY out of step with bits 7:0, and it does not look at RAISED. It is
read-only. A write to ALERTS leaves it alone and still ends with
``pslverr = 0``. ``rst_n`` clears the alert bits and with them ANY, so the
first read after a core reset returns 0 in bit 16. ``presetn`` alone leaves the
alert bits and ANY as they were.

For example, in release 2.1 a read with sector 2 raised and its RAISED bit
still set returns 0x00010404. Once the tracker has cleared the alert of sector
2, with RAISED still set and no other alert, the read returns 0x00000400.

A slot's beam in SLOTS is meaningful only while its valid bit in STATUS is set.
The beam fields are not reset.

Parameter registers
-------------------

These registers exist once per parameter set. APB reads and writes reach the
shadow set only, and a read returns the shadow value. All fields are unsigned
unless stated. The tap, depression and bias tables are written one word at a
time, so a table is complete only once all its words are written, which is why
sets switch only on COMMIT.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 16 47

   * - Address
     - Field
     - Bits
     - Reset
     - Meaning
   * - 0x100
     - ``n_pulses``
     - 6:0
     - 64
     - pulses per block, T + 2 to 64
   * - 0x104
     - ``ground_speed``
     - 15:0
     - 0
     - ownship ground speed, 2^-8 m/s
   * - 0x108
     - ``tilt_cos``
     - 15:0
     - 0x8000
     - cosine of the antenna tilt, Q1.15 (0x8000 = 1.0)
   * - 0x10C
     - ``phase_scale_a``
     - 15:0
     - 0
     - phase per pulse at PRF A, 2^-24 cycle per 2^-8 m/s, that is
       ``round(2^17 x PRI / wavelength)``
   * - 0x110
     - ``phase_scale_b``
     - 15:0
     - 0
     - the same at PRF B
   * - 0x114
     - ``pmin``
     - 31:0
     - 0
     - least R0 of a valid gate, in R0 units
   * - 0x118
     - ``coh_k``
     - 15:0
     - 0
     - coherence threshold times K (1.64676), Q1.15
   * - 0x11C
     - ``vnyq_b``
     - 15:0
     - 0
     - Nyquist velocity of PRF B, ``wavelength / (4 PRI_B)``, 2^-8 m/s
   * - 0x120
     - ``vext``
     - 15:0
     - 0
     - velocity of half a cycle of the phase difference PRF A minus PRF B,
       ``wavelength / (4 (PRI_A - PRI_B))``, 2^-8 m/s
   * - 0x124
     - ``unfold_recip``
     - 15:0
     - 0
     - ``round(2^16 / (2 vnyq_b))``
   * - 0x128
     - ``f_scale``
     - 15:0
     - 0
     - ``round(2^24 / (9.81 x gate spacing in m))``
   * - 0x12C
     - ``f_thresh``
     - 15:0
     - 0x7FFF
     - hazard threshold, signed, LSB 2^-12
   * - 0x130
     - ``window``
     - 1:0
     - 0
     - F-factor window code, 0 to 2
   * - 0x130
     - ``min_beams``
     - 6:4
     - 4
     - valid gradients a gate needs, 1 to 4
   * - 0x134
     - ``raise_count``
     - 2:0
     - 2
     - hits that raise a sector alert, 1 to 7
   * - 0x134
     - ``clear_count``
     - 6:4
     - 2
     - misses that clear a sector alert, 1 to 7
   * - 0x140 + 4k
     - ``tap[k]``
     - 15:0
     - 0x4000, 0xC000, then 0
     - notch tap k (k < T), signed Q1.15
   * - 0x180 + 4k
     - ``dep[2k]``, ``dep[2k+1]``
     - 15:0, 31:16
     - 0x8000 each
     - depression correction at gate 32k and 32k + 16, Q1.15, k = 0 to 7.
       Gates 240 to 255 take ``dep[15]``.
   * - 0x200 + 4k
     - ``bias[4k+i]``
     - 8i+7:8i
     - 0
     - phase bias of beams 16k + 4i to 16k + 4i + 3, signed, 2^-16 cycle
       per pulse, k = 0 to 15

Because ``vext`` is unsigned, PRF A must be the lower PRF (the longer pulse
interval). As examples, an X-band radar with a 3.2 cm wavelength and a PRF of
6 kHz has ``phase_scale = round(2^17 / (6000 x 0.032)) = 683``, and 150 m gates
give ``f_scale = 11401``. A coherence threshold of 0.5 is ``coh_k = 26981``.

Parameter sets
==============

Two parameter sets exist. The active set is bound to each block at its start
(the accepted first sample of pulse 0) and is used by all of that block's
pulses and by its dwell-end and F-factor passes. A parameter write lands in the
shadow set and has no effect on processing until a switch.

A switch is made as follows:

#. Wait until STATUS shows armed = 0 and ``SHADOW_BUSY`` = 0.
#. Write the fields to change. The shadow set starts as a copy of the active
   set, so the other fields keep their active values.
#. Write 1 to CTRL.COMMIT. STATUS shows armed = 1.
#. At the next block start the shadow set becomes active, armed returns to 0
   and ``SHADOW_BUSY`` is set.
#. Once no sample in flight and no pass uses the old set any more, the active
   set is copied into the shadow set in one cycle and ``SHADOW_BUSY`` clears.

While ``SHADOW_BUSY`` is set, writes to CTRL and to all parameter registers
are refused with ``pslverr``. Parameter writes while armed are accepted and go
into the set that the next block start binds.

``rst_n`` sets both sets to their reset values, makes set 0 active and clears
armed and ``SHADOW_BUSY``.

Resets
======

Each reset acts on its own domain. The table lists what each does alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - ``rst_n`` asserted
     - ``presetn`` asserted
   * - sample stream
     - ``smp_ready`` low at once. Framing state cleared (no block open, no
       pulse in progress, no PRF A result).
     - no effect
   * - reflectivity bus
     - both valid stages cleared, words in flight lost, data stages kept
     - no effect
   * - alert stream
     - ``alert_valid`` low, queue emptied, passes stopped, map slot valid bits
       and tracker cleared
     - no effect
   * - registers
     - all reset values, both parameter sets, errors and RAISED cleared
     - no effect, the core runs on
   * - APB
     - accesses end with ``pslverr`` (see below)
     - bridge reset, ``pready`` and ``pslverr`` low

After ``rst_n``
---------------

``rst_n`` may rise at any time. The core leaves reset at the second rising edge
of ``clk`` after ``rst_n`` rises. In the first cycle after the release:

* ``smp_ready`` is still low. It rises one cycle after the core leaves reset,
  and the next pulse with index 0 starts a block. Samples of a pulse that was in
  progress are discarded.
* ``refl_out_valid`` is low. Bus words presented up to the edge at which the
  core leaves reset are dropped, and later words pass normally.
* ``alert_valid`` is low and stays low until the first F-factor pass of the new
  epoch produces a word. That pass has all_ok = 0 until four adjacent beams have
  been written.
* An APB access ends with ``pslverr``. The APB side sees the core reset through
  a separate two-flop reset synchronizer followed by two more ``pclk`` flops, so
  it answers with ``pslverr`` until four ``pclk`` edges after ``rst_n`` rises.
  The first access whose setup phase follows is forwarded normally.

The memories keep their contents over a reset, but no output depends on them,
because the slot valid bits and the PRF A result are cleared.

After ``presetn``
-----------------

While ``presetn`` is low, ``pready`` and ``pslverr`` are low, and the core and
its registers run on. A write cut off by ``presetn`` is applied once or not at
all. The bridge releases two ``pclk`` edges after ``presetn`` rises. An access
started in the first cycle after the release completes normally, with wait
states until the bridge has left reset and any handshake cut off by the reset
has ended. A read of ID then returns 0x43505753 with ``pslverr = 0``.

Requests that meet
==================

A read samples its register, and a write acts, at the same ``clk`` edge of its
handshake.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in the same cycle
     - Outcome
   * - APB write of 1 to an ERRORS bit, and a new error of that kind
     - the error wins and the bit stays set
   * - APB write of 1 to a RAISED bit, and a raise of that sector's alert
       (release 1.1)
     - the raise wins and the bit stays set
   * - parameter write, and a block start that keeps the active set
     - the write goes to the shadow set, which is not bound
   * - parameter write, and a block start that switches sets
     - the write is refused with ``pslverr``
   * - COMMIT write, and a block start with nothing armed
     - the block start binds the active set, and the COMMIT arms for the
       following block start
   * - COMMIT write, and a block start that switches sets
     - the write is refused with ``pslverr``, and armed ends at 0
   * - parameter or COMMIT write, and the copy that clears ``SHADOW_BUSY``
     - the write is refused with ``pslverr``, and the copy is made
   * - F-factor pass held by ``alert_ready``, and a new PRF B dwell-end pass
     - the pass waits until the F-factor pass has queued its last word, and
       ``smp_ready`` is held low at the next pulse boundary meanwhile. A PRF A
       pass does not wait.
   * - dwell-end read and pulse-pair read of the R memories
     - not in one cycle, by construction. An assertion checks it, and the
       pulse-pair read would win.
   * - PRF B map write, and F-factor map read
     - not in one cycle, because a PRF B pass waits for the F-factor pass
   * - APB read of STATUS, ALERTS, SLOTS or ERRORS, and an update of the value
     - the read returns the value before the update
   * - ``rst_n`` and an APB access in the handshake
     - the access ends with ``pslverr`` unless its acknowledge has already
       arrived, and the reset then sets the registers to their reset values

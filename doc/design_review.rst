============================
Crocoite-PWS design review
============================

The plan was reviewed twice against the requirements, and it was changed for
each fault shown with a failing case (DR-1 to DR-10 from the first review, R2-1
to R2-6 from the second). Each row names the bench run (by its ``+test``
argument) or the record in runs/ that covers it, with the state of that run.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A sample of magnitude 40,000 (I = Q = 28,284) rotated by 45 degrees
       leaves the CORDIC as (40,000, 0), which does not fit the 16-bit history
       word. For such a sample most rotation angles overflow.
     - serious
     - Gain removal divides by K sqrt(2), so all rotated samples fit 16 bits
       (a 3 dB scale stated in the plan), and the one +32,768 result is
       saturated.
     - ``+test=fullscale``: full-scale and corner samples over the whole phase
       circle, checked bit for bit against the model
     - passes (sign-off bench, release run of commit 69283c4)
   * - DR-2
     - Returns of magnitude 16,384 with 20 degrees of lag-one phase clip R1
       real from the ninth term of a 16-pulse block while R1 imaginary goes on,
       so the phase reads 27.2 degrees and the velocity 36% high. A single
       full-scale term already reaches 2^31.
     - serious
     - All three products are shifted right with rounding by 7 bits
       (log2 N_MAX + 1), so 64 full-scale terms stay below 2^31 and no sum
       is clipped.
     - ``+test=coherent``: full-scale coherent returns at N = 64, exact sums
       and velocities against the model
     - passes (sign-off bench, release run of commit 69283c4)
   * - DR-3
     - After a core reset the first PRF B pass fills one map slot, and the
       F-factor pass averages it with three slots of stale data, raising false
       alerts. A PRF B block without a PRF A result behaves the same way.
     - serious
     - Each map slot has a valid bit and a beam index, cleared by ``rst_n``.
       F words stay invalid and the tracker idle until four valid adjacent
       beams are held, and an unpaired PRF B block is invalid.
     - ``+test=core_reset``: ``rst_n`` in mid-dwell and the dwells after it.
       Gate-level bench from random memory contents in sign-off.
     - passes, in the RTL bench and at gate level on the synthesized and
       routed netlists from three random and one all-ones start (sign-off,
       release run of commit 69283c4, runs/signoff.rst)
   * - DR-4
     - A scan that reverses (beams 27, 28, 29, 30, then 29) leaves beam 29 in
       two slots and loses beam 27, when slots are filled in arrival order.
     - minor
     - The slot is the beam index modulo 4.
     - ``+test=scan_reversal``
     - passes (sign-off bench, release run of commit 69283c4)
   * - DR-5
     - An APB write is requested, ``rst_n`` pulses while it waits, the core
       performs the write after its reset while the bridge answers with
       ``pslverr``, and the stale acknowledge then ends the next transfer
       early.
     - serious
     - ``rst_n`` enters the ``pclk`` domain through a separate reset
       synchronizer, which clears the request at once. The bridge ends waiting
       accesses with ``pslverr`` and raises a new request only while the
       synchronized acknowledge is low. A write cut off by ``presetn`` is
       applied once or not at all.
     - ``+test=apb_resets``: each reset alone at several offsets against a
       write, then an access in the first cycle after release
     - passes (sign-off bench, release run of commit 69283c4)
   * - DR-6
     - Taps and velocity scales written during a dwell take effect in mid-block,
       so some pulses are notched with old taps and some with new, and the two
       PRF passes of one dwell can use different scales.
     - serious
     - A parameter set is bound to a block at its start, the set bit travels
       with each sample, and the passes use the set of their block.
     - ``+test=params``: register writes at several points of a dwell, against
       the model's rule for when a set takes effect
     - passes (sign-off bench, release run of commit 69283c4)
   * - DR-7
     - At ``NOTCH_TAPS = 5`` a south row of six 256x32 macros needs 3,179 um and
       a north row with ``u_vmap`` upright 2,842 um, more than the core width
       allows.
     - serious
     - Ten-macro arrangement: five macros in the south row, four in the north
       row, and ``u_vmap`` turned R90 at the north-east corner (2,576 um).
     - runs/ record of a floorplan at ``NOTCH_TAPS = 5`` with legal macro
       placement, or a note there that 5 was not chosen
     - five taps not chosen; its floorplan is legal but the power grid stopped (runs/tap_count.rst)
   * - DR-8
     - The scan flop overhead at ss is about 1.37 ns, not 0.78 ns. Two CORDIC
       iterations per stage then need 11.2 ns against 10.1 ns, and a multiply
       written as one expression before two registers puts 10.7 ns into one
       stage.
     - serious
     - The stage budget is about 10.1 ns. Each CORDIC stage holds one
       iteration, and each 16x16 multiply is cut inside its partial-product
       sum (``mul_pipe``).
     - runs/ record of placed timing at the slow corner with scan flops, clock
       gates, OCV and uncertainty, within 5% of the period, with the worst
       path of each unit
     - met: WNS -0.374 ns placed (runs/placed_timing.rst); +0.765 ns routed
       and signed off (runs/signoff.rst)
   * - DR-9
     - Taps and the scan swap add about two points, so the utilization that
       sign-off measures is near 48% where the plan's count gave 46%.
     - minor
     - Utilization is counted as sign-off counts it, at the floorplan after
       the scan swap and tap insertion, and the core grows to about 5.1 mm2.
     - floorplan check in CI, which reports the starting utilization by that
       definition
     - CI check passes; starting utilization 45.8%, 46.9% routed
       (runs/signoff.rst)
   * - DR-10
     - The unit table left out port buffers, bus repeaters and the clock tree.
       With them four taps place about 38,900 cells, and the choice of
       ``NOTCH_TAPS`` depends on which count is used.
     - minor
     - The table gains the layout's line, and ``NOTCH_TAPS`` is chosen by the
       placed count nearest 37,000.
     - runs/ record of the synthesis and placement counts for 3, 4 and 5 taps
     - three taps chosen (runs/tap_count.rst)
   * - R2-1
     - With N = 64 and four taps, a core reset during pulse 30 of a PRF A block
       while the front end runs on makes the next pulse (index 31) look like a
       new block, whose result is wrong but marked valid. A lost pulse has the
       same effect.
     - serious
     - A block starts only at index 0 and continues only with consecutive
       indices of 256 gates. After a break the stream is discarded until the
       next index 0, and a PRF B block pairs only with a completed PRF A
       block of its beam.
     - ``+test=core_reset`` and ``+test=framing`` (short, long, missing and
       repeated pulses, PRF and beam changes)
     - passes (sign-off bench, release run of commit 69283c4)
   * - R2-2
     - In the plan a core reset changed ``pready`` and ``pslverr``
       asynchronously to ``pclk``, so the master could see them change
       between its clock edges.
     - serious
     - Only the bridge's request flop is cleared asynchronously. The core reset
       passes two more ``pclk`` flops before it ends an access, ``pready`` and
       ``pslverr`` are registered, and the acknowledge synchronizer is cleared
       synchronously.
     - ``+test=apb_resets``, and the clock-domain crossing check of sign-off
     - passes (sign-off bench, release run of commit 69283c4)
   * - R2-3
     - A parameter set could be rewritten while the dwell-end and F-factor
       passes of the previous block still used it.
     - serious
     - After a switch ``SHADOW_BUSY`` is set, and writes to the shadow set are
       refused with ``pslverr`` until no sample or pass uses it. STATUS shows
       the bit.
     - ``+test=params``
     - passes (sign-off bench, release run of commit 69283c4)
   * - R2-4
     - I = Q = -32,768 rotated by +135 degrees gives +32,768 after gain
       removal, which wraps to -32,768 in 16 bits and flips the sign.
     - serious
     - One extra integer bit is kept through gain removal, and the result is
       saturated to 16 bits in the RTL and the model.
     - ``+test=fullscale``
     - passes (sign-off bench, release run of commit 69283c4)
   * - R2-5
     - With two sets chosen by a select bit, updating one parameter could bring
       back old values of the others, and a block could start after two of four
       tap writes.
     - serious
     - Writing COMMIT arms the switch for the next block start, and after each
       switch the active set is copied into the shadow set before it takes
       writes again.
     - ``+test=params``
     - passes (sign-off bench, release run of commit 69283c4)
   * - R2-6
     - The velocity map had no place for the validity of a gate, so invalid
       gates could enter the gradient and raise alerts.
     - serious
     - 0x8000 is the invalid velocity and valid ones are clamped to -32,767 ..
       32,767. Gradients that touch an invalid gate are left out, ``min_beams``
       sets how many valid gradients a gate needs, and an F word is valid only
       when every gate of its window is.
     - ``+test=invalid_gates``
     - passes (sign-off bench, release run of commit 69283c4)

The first review also worked through the following and found them sound:
history rotation and read-modify-write addresses, one read and one write per
memory per cycle, the two-cycle read on both kits, the dwell-end pass against
the history fill, alert back-pressure without deadlock, the 260-cycle
throughput, macro areas, the four-tap rows and channel, routing capacity in the
strips, gaps and bus corridor, edge pin counts, bus and read-path budgets, the
crossing bound, hold margins and the IR budget.

Release 1.1
-----------

The plan's section Release 1.1 (sector alert history) was reviewed once
more, against the requirements, the plan and the released 1.0 sources.
Five findings were shown with a failing case (ECO-1 to ECO-5), and the plan
was changed for each. The same review found sound: a raise, read and clear,
a raise and a clear in one cycle, either reset alone, an access in the first
cycle after each reset, the read pipeline, the crossing and the ``pslverr``
rules, and the balance of the scan chains with the new flops.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - The new read-value and error cones leave 1.0 gates without loads (the
       ID, STATUS and SLOTS select gates of the same read bits). Sweeping
       them, or resizing a driver that cannot grow in place among locked
       neighbours, shows as removed and moved cells in the frozen check.
     - medium
     - A driver is resized only where the larger cell fits in place, else
       buffered. The ECO writes out every swept and resized cell, and they
       stand as exceptions of the frozen check with a reason. The targets on
       removed and moved cells come from that list.
     - the ECO configuration's ``frozen`` and ``goals`` checks; run record
       Release 1.1 ECO
     - ``frozen`` passes and the targets on removed and moved cells are met;
       the target on rerouted nets is missed (pending), release run of
       commit 852f561
   * - ECO-2
     - Eight new clock pins (about 20 fF and their wire) on one frozen
       ``clkbuf_8`` leaf at about 0.10 ns take its pins to about 0.15 ns at
       tt, the clock slew limit, and a resized or added leaf changes the
       frozen clock tree.
     - medium
     - The new flops are spread over clock leaves of the register file by
       their measured spare load (or one leaf buffer is added and listed as
       an exception), and the clock pin slew is checked before routing.
     - the ECO configuration's ``clocks`` check at every corner; leaf slews
       before and after in the run record Release 1.1 ECO
     - passes (release run of commit 852f561)
   * - ECO-3
     - The IHP reference still reads the frozen RTL, so release 1.1 would
       hand over a 1.0 IHP netlist in which an ALERTS write ends with
       ``pslverr``, and the patched bench fails at its first RAISED clear.
     - medium
     - The patched copy is synthesized for IHP too, timed at 80 MHz with
       estimated wires, and runs the whole patched bench at gate level. That
       netlist is the one in the 1.1 hand-off set.
     - ``make eco-ihp-timing`` and ``make eco-ihp-sim``
     - passes (release run of commit 852f561)
   * - ECO-4
     - With the change kept only in a patch, the interface specification
       still calls ALERTS read-only with ``pslverr`` on a write, so a
       verification from it fails at the first ALERTS write.
     - medium
     - The interface specification and the plan are updated in place and
       mark RAISED, its clear rule, the changed ``pslverr`` cause and the new
       row of Requests that meet as from release 1.1.
     - the patched bench, whose ``alerts`` case follows the interface
       specification
     - passes (release run of commit 852f561)
   * - ECO-5
     - With RAISED set one cycle after the alert bit, a read between the two
       edges returns the alert set but not marked raised.
     - low
     - RAISED is set from a raise strobe of ``alert_tracker``, at the same
       edge as the alert bit.
     - ``+test=apb_resets +then=alerts`` (reads from two cycles before to two
       after a raise, and a check of every ALERTS read against the model);
       ``make eco-bench-fault`` shows a copy with RAISED one cycle late
       failing it
     - passes (release run of commit 852f561)


Release 1.1 closure and release 2.0
-----------------------------------

The plan's sections on the closure of the rerouted-net target and on the
four-tap derivative were reviewed once, against the requirements, the plan
and the landed sources and records, for faults against the budgets and at
the limits. Four findings were shown with a failing case (RN-1, RN-2, DV-1
and DV-2), and the plan was changed for each. The same review found sound:
the macro areas, the four-tap core of 5.52 to 5.55 mm2 at 46% on a 3:2
outline, the south row of five macros and the north row with the APB corner,
the pin counts per edge, the SRAM read path, the pulse-pair read-modify-write
geometry, the bus at about 0.1 mm longer, the dwell minimum of six pulses,
the pulse-pair sums without overflow, scan chains of about 1,560 flops, the
IR drop near 0.8%, twelve bench runs and CI near 1,120 s.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RN-1
     - About 442 nets are rerouted whatever is done (the nets that the ECO
       creates or re-pins, and about 24 from antenna rounds and the hold
       stage), so at most 78 sound nets may move against 357 in the first
       ECO layout. The routing stage freed every net within 0.5 um of any
       cell on a destroyed net, which takes in the 1.0 cells of the
       re-pinned nets, and keeping only the new cells off wired sites
       leaves that class alone.
     - serious
     - The moved nets are classed first. The routing stage frees only the
       window around the new cells and the changed frozen pins, a re-pinned
       net that only gains pins keeps its wires, and the new cells go on
       sites without sound li1 or met1 wires within one spacing, with a
       displacement cap.
     - the fourth ECO layout: moved-net classes before and after
       (run record Release 1.1 ECO), and ``nets_rerouted`` in the ECO
       configuration's goals
     - missed: 607 rerouted against 520 after the fifth layout, 132
       sound nets moved against 357 (signoff/pending)
   * - RN-2
     - 285 of the 300 added cells are used. Moved cones lengthen nets
       (unrepaired they missed setup by 9.373 ns) and need more repair
       cells, and a delay cell for every endpoint below 0.150 ns would pass
       the target, since the 1.0 layout stands at its repair margin on
       about 120 endpoints.
     - medium
     - Displacement cap. A hold delay cell goes only to endpoints that the
       ECO took below the margin on nets that it rerouted, counted before
       the stage changed. Other endpoints below the margin but above the
       sign-off's limit of 0 stay listed weaknesses.
     - the ECO run record's before-and-after table (cells added, setup of
       the new paths, port skew, hold at ff) and ``cells_added`` in the
       goals
     - passes: 294 cells added of 300, no delay cell needed, setup of the
       new paths +0.328 ns; hold at ff +0.143 ns stays a listed weakness
   * - DV-1
     - The design description has no parameter key and the bench overrides
       no parameter, so bench, coverage, mutants and the ``rtl`` check
       elaborate the top at its default of three taps. A four-tap case's
       write of tap 3 (0x14C) is then unmapped and ends with ``pslverr``,
       and ``rtl`` compares a nine-macro netlist with eight-macro RTL.
     - serious
     - One more patch of the derivative, applied after those of eco/, sets
       the top's default to four. The bench checks the taps field of
       STATUS.
     - the derivative's sign-off ``bench``, ``rtl`` and ``equiv`` checks, and
       the bench's STATUS check failing on a three-tap copy
     - passes: the derivative's ``bench``, ``rtl`` and ``equiv`` checks in
       the release run of commit 7e4a00a; ``make eco-taps-fault`` rejects
       a three-tap copy in all 12 runs
   * - DV-2
     - A new locked limits file makes ``lock`` fail for 1.0 and 1.1 until
       the project holds an equal copy, and again when the outline goal is
       added to it.
     - low
     - The lock is copied in the first landing after each change of it.
     - CI's ``lock`` check of every configuration
     - passes: the four-tap limits were copied in commit 11c15e1 and, with
       the outline goal, in commit ef140a2; ``lock`` passes for every
       configuration


Release 2.0 closure and release 2.1
-----------------------------------

The plan's sections on the closure of release 2.0 (outline goal, spare
cells, release) and on release 2.1 (the ALERTS summary bit as a metal-only
ECO on release 2.0) were reviewed once, against the requirements, the plan,
the landed sources, make files and records, and the sign-off command's
help. Three findings were shown with a failing case (SP-1, SP-2 and SP-3),
and the plan was changed for each. The same review found sound: the ANY read
path (the control read register of bit 16 exists for STATUS and loads on
the same access as bits 7:0, and the read crosses through the existing
crossing, so ANY adds no register or crossing and follows the reset and
write rules of 1.1), the spare area (about 60 groups of about 111 um2, 0.12%
of the core, utilization near 46.1%, the die within the locked goal, far
under the cell ceiling), and the frozen keep names and the figures of the
2.1 targets. SP-1 and the 2.1 part of SP-2 belong to release 2.1 and were
added with it.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SP-2 (2.0 part)
     - The 2.0 router runs sound met1 over the spares' open outputs, so a
       later fix that uses a spare must move those wires, and a target of
       60 rerouted nets, which counts only the new and re-pinned nets, is
       missed before any hold buffer.
     - medium
     - The 2.0 routing keeps other nets' met1 off the spares' outputs, by a
       small blockage over each that the ECO lifts.
     - the blockages over the spare outputs, shown in the run record
       Release 2.0, the four-tap derivative
     - passes: 638 met1 blockages of 0.6 um, one on each open output, in
       the routed layout, held by the floorplan check; the router leaves 0
       markers
   * - SP-3
     - Spare flops kept out of the chains contradict the flow, which swaps
       every flop to its scan twin and stitches every scan flop. Put in
       after the swap as plain flops they lack scan pins, so a later fix
       that uses one adds a functional flop that no chain reaches, and full
       scan is lost. The scan checks are the project's own, not the
       sign-off command's.
     - medium
     - The spare groups go in before the scan swap, so their flops are
       swapped and stitched like every other flop, with the data input tied
       low, the reset inactive and the clock on ``clk``. A later fix
       rewires data and output only.
     - the 2.0 scan simulation through every chain with the spare flops,
       the chain balance in the floorplan check, and the 2.0 ``equiv``,
       ``rtl`` and ``lvs`` checks
     - passes: 58 spare flops in 8 chains of 1,566 to 1,568 flops, scan
       simulation and floorplan check pass, and ``equiv``, ``rtl`` and
       ``lvs`` pass on the first spare layout (commit ea62080)
   * - SP-1
     - A 2.1 patch put in eco/ is applied by the make files to release 1.1
       and to the derivative's sources. Sorted before the 1.1 patch it fails
       to apply and stops the 1.1, 2.0 and 2.1 builds. Sorted after it, the
       1.1 ECO copies the changed read cone into the 1.0 layout and 2.0 is
       synthesized with ANY, so neither released database rebuilds and the
       2.1 change has nothing to do.
     - serious
     - The 2.1 RTL, model and bench patches stand in any/, applied by
       any.mk to a copy of the derivative's patched sources after its own
       patches, under a stamp of their own. eco/ and taps4/ gain nothing.
     - ``make -nBk`` of the 1.0, 1.1 and 2.0 targets before and after, the
       1.0 and 2.0 floorplan and final DEF checksums, and the verdicts of
       ``make signoff``
     - passes: the commands of every 1.0, 1.1 and 2.0 target are the same
       as at commit 1b0abe0 (only ``views``, ``signoff`` and ``ci`` gain
       their 2.1 parts), and the DEF checksums are equal (run records
       Release 2.1 function and Release 2.1, metal-only change)
   * - SP-2 (2.1 part)
     - A target of 60 rerouted nets counts only the new and re-pinned nets.
       In every 1.1 layout the sign-off counted 20 to 23 nets beyond the
       ECO's own count, and held wires shut in new pins.
     - medium
     - The target is at most 70 nets: the new and re-pinned nets, about 23
       counted beyond the change's own count, about one per spare used, and
       a fifth of margin, with the count checked against the 2.0 netlist
       before the first routing.
     - ``nets_rerouted`` in the goals of the 2.1 configuration, and the
       net classes of the run record Release 2.1, metal-only change
     - passes: 20 nets read from the 2.0 netlist before the routing, 20
       counted by the sign-off (8 new, 12 re-pinned), none beyond, and no
       held wire let go


Release 2.2
-----------

The plan's section on release 2.2 (power recovery on the four-tap block)
was reviewed once against the requirements, the 2.1 sources and records,
the sign-off command's help and the notes on the synthesis tool's clock
gating. Four findings were shown with a failing case or a count (LP-1 to
LP-4), and one corrects the plan's figures (LP-5). The plan was changed for
each, and the rows below give the run or test that covers it in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - LP-1
     - An enable that opens a cycle ahead of the first valid gate first
       opens in HEADER, which the F-factor state machine cannot reach while
       its clock is shut, so no F word comes. A PRF B ``pass_start`` that
       arrives while the F-factor pass runs moves dwell-end from IDLE to
       WAIT on an edge with no gate in flight, so the one-cycle pulse is
       lost and ``smp_ready`` stays low.
     - serious
     - Only datapath registers go behind the pass-active enable, which is
       high on the start pulse, in every state but IDLE and while any token
       is in flight. Control state, queue pointers and the start and owed
       flags stay on the free clock.
     - the locked bench (workload, params, backpressure and core_reset
       among its 12 runs) at RTL and in the sign-off's gatesim from random
       starts
     - passes: all 12 runs at RTL and at gate level in the whole
       sign-off of the layout from commit 25f0966 (run record Release 2.2,
       power recovery) and again in the release run of commit cc1ca59
       (run record Whole sign-off from a clean build). Scratch copies with a
       narrower enable (dwell-end on the read issue alone, F-factor
       without ``ff_start``, without RANGE and CHECK, or on tokens alone)
       failed every run; they are a probe, not a kept target
   * - LP-2
     - Synthesis may only use ``sdlclkp``, its clock gating has no
       test-enable option, and the scan swap connects SCE only on flops,
       so a synthesis gate keeps SCE tied, and the flops behind a gate on
       the framing or tracker update never shift.
     - serious
     - Every clock gate has ``scan_en`` on its test enable: RTL gates
       through the ``clock_gate`` wrapper, synthesis gates by the layout
       stage ``2_4_test_enable`` after the scan swap. The floorplan check
       fails on a gate whose test enable is elsewhere.
     - ``make lp-scan-sim`` through every chain of the 2.2 netlist, and
       ``make lp-check-floorplan-faults``
     - passes: 8 chains shift with the flops behind every gate, the
       floorplan check passes all 142 gates and rejects a copy with one
       test enable on a tie
   * - LP-3
     - In 2.1 dwell-end loads ``n1_a`` from the pulse-pair read data every
       cycle. Behind the pass gate it holds, so ``prfa_wdata`` differs while
       ``prfa_we`` is low, and a proof of 2.2 against 2.1 register by
       register or on unit outputs gives a counterexample.
     - medium
     - Function rests on the locked bench at RTL and gate level, the
       sign-off's ``rtl`` and ``equiv`` checks of 2.2 and the scan
       simulation, as the run record states.
     - the run record Release 2.2, power recovery, section Function
     - open as planned: no proof of 2.2 against 2.1 was run, and the
       record states what function rests on
   * - LP-4
     - ``smp_ready`` comes from the dwell-end and F-factor state and the
       framing flops. With these behind gates, a spread of 270 to 330 ps
       between gated and free branches on top of 2.0's port skew of
       0.186 ns forecasts 0.46 to 0.52 ns against the limit of 0.5 ns.
     - medium
     - Registers that drive or capture a port stay on the free clock, and
       port skew is read right after the clock tree is built.
     - the sign-off's ``clocks`` check at every corner, and
       ``make lp-port-skew`` after the tree and on the routed layout
     - passes: port skew 0.259 ns at ss against 0.5 ns in the sign-off
       (0.186 ns in 2.0 and 2.1), 0.167 ns right after the tree by the
       flow's reading
   * - LP-5
     - The plan's figures were off: the F-factor engine reads two map words
       a gate and runs about 530 cycles a dwell, the 86 clock gates of 2.0
       already hold about 2,500 flops, and a flop with constant data draws
       3.2 uW.
     - minor
     - The figures were corrected before the measures were estimated.
     - the power tables by unit and class in the run record Release 2.2,
       power recovery
     - done: the 2.1 tables and the estimates use the measured figures
       (F-factor busy 16.4% of the workload, 2,356 flops behind 86 gates,
       3.18 uW a flop with constant data)

Release 2.2, power recovery
===========================

Release 2.2 is release 2.1 with its clocks gated where its registers idle,
as a new layout from synthesis to GDS on the 2.0 floorplan. It keeps the
function of 2.1 at every port in every cycle, and its ports, pins, pin
order, outline and macro places. The power of 2.1 and the estimate of each
measure are in the run record Release 2.2 power; this record covers the
change, its function, the layout and the sign-off.

The RTL change is two patches in lp/, applied after any/ to a copy of the
2.1 sources (lp.mk): ``10_pass_gates.patch`` (commits 4300b3c and 7d451de)
and ``20_load_gates.patch`` (commit 4300b3c). Synthesis of 2.2 alone adds
clock gates of its own (``SYNTH_CLOCK_GATING``, tools/README.rst), and the
layout stage ``2_4_test_enable`` puts their test enables on ``scan_en``.
The layout signed off below is that of commit 25f0966.

The gates
---------

.. list-table::
   :header-rows: 1

   * - Gates
     - Where
     - Enable
     - Flops
   * - 11
     - ``u_dwell_end`` (read, normalize, coherence, extend, unfold and six
       CORDIC stage groups)
     - the pass is active: ``pass_start``, a state other than IDLE, a read
       being issued or a token in the pipeline
     - 2,737 (104 left free)
   * - 6
     - ``u_ffactor`` (setup, gradient, mean, history, product, words)
     - ``ff_start``, a state other than IDLE, or a token in flight
     - 1,215 (78 left free)
   * - 18
     - every SRAM port, in ``mem_1r1w``
     - the port's write or read enable
     - the 18 macro clock pins
   * - 14
     - clutter predictor (4), notch filter (6), pulse pair (3), tracker (1)
     - the load enable of a per-pulse or per-dwell word, or the valid of a
       stage that carries an output
     - 2,025
   * - 7
     - added by synthesis on register enables
     - the registers' enables
     - 69 bits, each keeping its multiplexer
   * - 86
     - as in 2.1: parameter words and bus data stages
     - write and valid enables
     - 2,356

In all, 142 gates hold 8,402 of the 12,535 flops (67.0%, against 18.8% in
2.1), no gate more than 320. The registers that drive or capture a block
port stay on the free clock (``smp_ready``, the alert stream, ``prdata``,
``stream_in``'s sample registers and the bus stages' own clocking), and so
do the control state, queue pointers and start and owed flags of dwell-end
and F-factor. The cordic_rotate unit (1,678 flops) stays free, since its
valid is high in 94.6% of the workload's cycles. The read data register of
each memory stays on ``clk``, so the two-cycle read holds with the gate in
the macro's clock path. Two read enables open only when the data is used:
the history reads for pulses that have an output, and the previous-sample
read from the pulse after the history on.

Each CORDIC stage of dwell-end has registers of its own (``g_stage[N]``),
since stages of one array clocked through different gates were read by the
sign-off's RTL reader as a memory with no view (first whole run, below).

Function
--------

The 2.1 testbench, model and cases are locked and unchanged. On the 2.2
copy:

* the locked bench passes all 12 runs at RTL (bench_cycles 77,916, as in
  2.1), and in the sign-off's gatesim on the synthesized and final
  netlists from three random starts and from all ones;
* coverage is 100% of 1,044 lines and 433 branches;
* mutants: 30 of 30 and 18 of 20 in control logic. The two survivors (103,
  ``first_at[4]`` stuck at 0, and 104, ``first_at[5]`` inverted in the
  enable of ``u_gate_beam``, both in ``clutter_predictor.sv``) only move
  the sample of a pulse at which a per-pulse word loads, to a later sample
  or to every one. The word depends only on set, PRF and beam, which are
  fixed within a block, and the first pulse's phase is 0 whatever the
  word, so no port differs. The locked bench cannot be given a better test,
  and they are listed here.
* the sign-off's ``rtl`` check pairs every register of the RTL with the
  netlist (1,166 of 38,169 compare points, multiplier products, rest on
  20,000 random cycles rather than proof, as in 1.0), and its ``equiv`` check proves the final netlist
  equal to the synthesized one;
* the scan simulation shifts a pattern through all 8 chains of the 2.2
  netlist, the flops behind the seven synthesis gates included (``make
  lp-scan-sim``), the four-state run passes its 3 cases, and the start
  check rejects its fault;
* the IHP reference: 12 of 12 gate-level runs pass, and the slow corner
  meets 80 MHz with estimated wires (+0.620 ns worst, recovery
  +8.764 ns).

No proof of 2.2 against 2.1 was run. Registers behind a gate hold where 2.1
loaded data that nothing reads (``n1_a`` of dwell-end, the F-factor
``vmap_raddr`` and ``low_word``, the SRAM write data while write enable is
low), so a register-by-register proof fails by design, and the equivalence
step cannot compare unit outputs only under their valid or macro pins only
under chip select. Function of 2.2 therefore rests on the locked bench at
RTL and gate level, the sign-off's ``rtl`` and ``equiv`` checks and the
scan simulation.

The bench's SRAM model drives its read data unknown after every clock edge
of a port. With the port gated, a deselected edge no longer comes, so the
read data keep the last word read instead. Nothing reads ``rdata`` but two
cycles after a read, under its valid, so no port differs.

Layout
------

The floorplan is that of 2.0, and the floorplan check holds the nine
macros to their places in it. The layout has 58 new spare groups of 13
cells (754), as 2.0. The clock tree is built through the gates, and the
flow's hold margin and repair are those of 2.0.

Right after the tree (``4_2_cts_repair``, placement parasitics) and on the
routed layout (extracted), the flow read at ss:

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer, ss, ``clk``)
     - After the tree
     - Routed
   * - port skew, 550 port registers (``make lp-port-skew``)
     - 0.167 ns
     - 0.243 ns
   * - spread of the clock at 12,448 registers
     - 0.323 ns
     - 0.590 ns
   * - worst clock-pin slew, both corners
     - 0.181 ns
     - 0.196 ns

The flow's figures above are of the first 2.2 layout (commit 4300b3c). On
it the sign-off's clocks check counts 566 port registers and reads a port
skew of 0.263 ns at ss (limit 0.5 ns), against 0.186 ns in 2.0, and a
clock-pin slew of 116.4 ps at tt (limit 150 ps); on the signed-off layout
of commit 25f0966 it reads 0.259 ns.

The SRAM read half-cycle path is among the risk paths at ss (``make
lp-risk-paths``), and the SRAM input hold among those at ff (``make
lp-risk-hold``, added for 2.2: macro inputs and read data at ff in a
session with only that corner, with the clock gates on each macro clock
pin's path). On the signed-off layout of commit 25f0966, read against its
whole sign-off (``build/lp/signoff/whole22``)::

    sram_read    +3.962 ns at ss; half cycle 6.250, window 5.590, used 1.628
                 (access 0.401, wires and buffers 1.227)
    sram_input   +5.506 ns at ss (setup)
    core         +0.648 ns at ss, equal to the sign-off's setup
    sram_input   +0.152 ns at ff (hold), u_dwell_end.vmap_wmask[3] to
                 u_vmap.g_512.u_macro/wmask0[3]
    sram_read    +6.229 ns at ff (hold)
    core         +0.145 ns at ff, equal to the sign-off's hold
    18 of 18 macro clock pins behind a gate (u_gate_write on clk0,
    u_gate_read on clk1 of each memory)

``make lp-risk-hold-faults`` sees the hold report fail when one more gated
macro clock pin is wanted than the layout has, and when the sign-off's hold
figure is missing. The hand-off timing and its faults passed on the same
layout (every mode and corner within 0.1 ps of the sign-off).

Sign-off trials
---------------

A first run of the power, slack and clocks checks on the layout of the
first RTL (commit 4300b3c, ``--out build/lp/signoff/trial1``) gave
105.63 mW in the workload, setup +0.639 ns at ss, hold +0.147 ns at ff and
port skew 0.263 ns, all passing.

The whole sign-off of that layout (``--record``, ``--out
build/lp/signoff/crocoite_pws``) passed 29 checks and failed ``rtl``,
which could not read the RTL::

    error run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The CORDIC stage arrays of dwell-end were written on six gated clocks, and
the reader took each for a memory. Commit 7d451de gives each stage its own
registers. On that RTL, ``--only lock,design,bench,rtl`` passed (``--out
build/lp/signoff/fix_rtl``).

The whole sign-off of the layout from commit 25f0966 (the build of its
release run, which was stopped for memory, runs/signoff.rst) ran alone::

    signoff run signoff/crocoite_pws_4tap_lp.toml --out build/lp/signoff/whole22 --record

and gave SIGNOFF PASS crocoite_pws_4tap_lp: 30 passed; not applicable: rebuilt, levels, faults, record, in 61 minutes. The 11 own checks that run beside it passed (scan simulation, four-state run, equivalence of the final netlist, IHP timing and gate level, density, start check, clock insertion, LEF pins, floorplan check and its faults). The three that read its reports (hand-off timing, its faults and the risk paths) were still running when this record was written; they were run after it on the same layout and passed, with the SRAM hold report and its faults (above).
Its figures are in runs/signoff.csv under ``crocoite_pws_4tap_lp``.

The release run of commit cc1ca59 (``make signoff`` on an empty build of a
fresh clone, runs/signoff.rst) built the same layout, its final DEF
byte-equal to that of commit 25f0966, and its 2.2 sign-off gave SIGNOFF
PASS crocoite_pws_4tap_lp: 31 passed (the record check 18 of 18, equal to
runs/signoff.csv), in 68 minutes beside the other releases' runs. Every
own check passed, the three that read its reports and the SRAM hold
report with its faults included. Release 2.2 is declared from that run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
     - Run
   * - Power in the workload at tt
     - 154.52 mW
     - 106.96 mW
     - release runs of 7ab2909 (2.1) and cc1ca59 (2.2)
   * - By class: flops, clock tree, gates, SRAMs, logic, buffers
     - 41.53, 19.26, 0.22, 29.24, 10.44, 8.84 mW
     - 23.98, 13.86, 0.40, 10.42, 6.30, 7.00 mW
     - runs/power.rst (release run of cc1ca59)
   * - Power at rest
     - 130.33 mW
     - 74.11 mW
     - runs/power.rst (release run of cc1ca59)
   * - Setup at ss, func
     - +0.623 ns
     - +0.648 ns
     - whole sign-offs
   * - Hold at ff
     - +0.150 ns
     - +0.145 ns
     - whole sign-offs
   * - Port skew at ss, clk
     - 0.186 ns
     - 0.259 ns
     - whole sign-offs, clocks check
   * - Clock gates, flops behind them
     - 86, 2,356 (18.8%)
     - 142, 8,402 (67.0%)
     - runs/power.rst
   * - Placed cells, utilization
     - 61,610, 47.2%
     - 61,980, 47.6%
     - whole sign-offs
   * - Cell area
     - 724,201 um2
     - 742,515 um2
     - whole sign-offs

.. image:: lp_routed_25f0966.png
   :width: 560
   :alt: routed 2.2 layout: the 2.0 floorplan, SRAM rows north and south

Not checked
-----------

* No proof of 2.2 against 2.1, for the reason above (LP-3).
* The measures were judged together at the clock tree and after routing,
  not one by one in timing and area. The block's cell area grew by 2.5%
  on the signed-off layout (0.6% on the first 2.2 layout) and setup at ss
  did not fall, so no measure was taken out.
* The idle window of the workload run still carries words on the
  reflectivity bus.

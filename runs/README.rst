Runs
====

One row per run that decided something. Timing is at the slow corner
(ss, 1.60 V, 100 C) with 5% OCV, 0.38 ns setup uncertainty, scan flops and
clock gates in. Placed figures use ideal clocks and placement parasitics.
Cells exclude taps and fill. The record of each run is the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, utilization
   * - `tap count <tap_count.rst>`_ T = 3
     - 869d813 (RTL)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,014 synthesized
   * - `tap count <tap_count.rst>`_ T = 4
     - 869d813 (RTL)
     - detailed placement
     - -0.172
     - -0.355
     - not run
     - not run
     - not run
     - 58,431, 46.2%
   * - `tap count <tap_count.rst>`_ T = 5
     - 869d813 (RTL)
     - floorplan (power grid stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,355 synthesized, 44.5% at floorplan
   * - `placed timing <placed_timing.rst>`_ first
     - ae0dcaa
     - detailed placement
     - -0.537
     - -3.416
     - not run
     - not run
     - not run
     - 56,456, 46.2%
   * - `placed timing <placed_timing.rst>`_ second
     - fc52146
     - detailed placement
     - -0.374
     - -1.143
     - not run
     - not run
     - not run
     - 56,058, 46.3%
   * - `route <route.rst>`_ run 1
     - ee4f606 flow (earlier state)
     - GDS
     - +0.015
     - 0
     - -1.039 (shift, sign-off)
     - 2
     - 0 router markers
     - 58,019, 46.8%
   * - `first sign-off <signoff_first.rst>`_ (route run 3)
     - fc52146 RTL
     - whole sign-off
     - +0.458
     - 0
     - +0.068
     - 0
     - 4 (npc.2)
     - 58,272, 46.9%
   * - `route <route.rst>`_ run 8
     - ee4f606
     - GDS, slack and electrical
     - +0.469
     - 0
     - +0.110
     - 0
     - 0 (kit deck, flow)
     - 57,593, 46.7%
   * - `whole sign-off <signoff.rst>`_, clean builds
     - 4e8df6c, 9320222
     - SIGNOFF PASS, own checks
     - +0.469
     - 0
     - +0.110
     - 0
     - 0 (sign-off)
     - 57,593, 46.7%
   * - `hold margin <hold_margin.rst>`_, repair below the margin at global route
     - f139c93 and the fix (worktree)
     - GDS, sign-off slack
     - +0.765
     - 0
     - +0.119
     - 0
     - not run
     - 57,830, 46.8%
   * - `hold margin <hold_margin.rst>`_, probe with ``HOLD_MARGIN`` = 0.19
     - f139c93 and the fix (worktree)
     - GDS, sign-off slack
     - +0.706
     - 0
     - +0.145
     - 0
     - not run
     - 59,826, 47.0%
   * - `release run <signoff.rst>`_, clean build (first try)
     - ed950e8
     - SIGNOFF PASS; risk report stopped (make variable order)
     - +0.765
     - 0
     - +0.119
     - 0
     - 0 (sign-off)
     - 57,830, 46.8%
   * - `release run <signoff.rst>`_, clean build
     - 9e71160
     - SIGNOFF PASS, every own check
     - +0.765
     - 0
     - +0.119
     - 0
     - 0 (sign-off)
     - 57,830, 46.8%
   * - `hold margin <hold_margin.rst>`_, routed repair by the timer's repair_timing
     - bb67281 and the stage (worktree)
     - GDS, sign-off slack
     - +0.765
     - 0
     - +0.173
     - 0
     - not run
     - 60,039, 47.0%
   * - `hold margin <hold_margin.rst>`_, one delay cell a pin below the margin
     - bb67281 and the stage (worktree)
     - GDS, sign-off slack
     - +0.765
     - 0
     - +0.128
     - 0
     - not run
     - 57,867
   * - `hold margin <hold_margin.rst>`_, the same with the port allowance
     - bb67281 and the stage (worktree)
     - GDS, sign-off slack, electrical, routing, antennas
     - +0.765
     - 0
     - +0.150
     - 0
     - not run
     - 57,868, 46.9%
   * - `release run <signoff.rst>`_, clean build, release 1.0
     - 69283c4
     - SIGNOFF PASS, every own check
     - +0.765
     - 0
     - +0.150
     - 0
     - 0 (sign-off)
     - 57,868, 46.9%
   * - `release 1.1 ECO <eco_1_1.rst>`_, trial on the built 1.0 layout
     - 6d9ebb2
     - ECO configuration: SIGNOFF FAIL on goals (nets rerouted) and record
       (no row yet); every ECO own check
     - +0.536
     - 0
     - +0.147
     - 0
     - 0 (sign-off)
     - 58,125, 46.9%
   * - `release run <signoff.rst>`_, clean build, releases 1.0 and 1.1
     - 852f561
     - 1.0 SIGNOFF PASS; 1.1 SIGNOFF OPEN (goals: nets rerouted); every own check of both
     - +0.765 (1.0), +0.536 (1.1)
     - 0
     - +0.150 (1.0), +0.147 (1.1)
     - 0
     - 0 (sign-off)
     - 57,868 and 58,125, 46.9%
   * - `IHP reference <ihp_reference.rst>`_
     - 8d08d0f
     - synthesis, gate-level bench
     - +3.487 (ideal)
     - 0
     - not run
     - n/a
     - n/a
     - 70,285 cells
   * - `IHP reference <ihp_reference.rst>`_, frozen RTL
     - 4e8df6c
     - synthesis, gate-level bench
     - +3.382 (ideal)
     - 0
     - not run
     - n/a
     - n/a
     - 70,495 cells
   * - `IHP reference <ihp_reference.rst>`_, placed with estimated wires
     - ef8df10, 69283c4
     - placement, gate-level bench (12 runs)
     - +0.940 (placed, ideal clocks)
     - 0
     - not run
     - n/a
     - n/a
     - 76,891 placed and repaired
   * - `second mutant draw <mutants_seed2.rst>`_
     - 128c585
     - bench, coverage, gatesim, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 and 19 of 20 caught (second draw)
   * - `ECO fourth layout <eco_1_1.rst>`_ (clear sites, narrow windows,
       kept wires; sign-off groups frozen, goals, lvs, slack, clocks)
     - 4523562
     - ECO routed, filled, GDS
     - +0.408
     - 0
     - +0.145
     - 0
     - LVS clean; 662 nets rerouted
     - 294 added, 28 removed, 0 moved
   * - `ECO fifth layout <eco_1_1.rst>`_ (every sound wire held, let go
       only at shut-in pins and markers; same groups)
     - 805d387
     - ECO routed, filled, GDS
     - +0.328
     - 0
     - +0.143
     - 0
     - LVS clean; 607 nets rerouted
     - 294 added, 28 removed, 0 moved
   * - `release 2.0 <taps4.rst>`_, first synthesis at four taps
     - 700d71a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,282 synthesized
   * - `release 2.0 <taps4.rst>`_, rows by traffic
     - 700d71a
     - detailed placement
     - +0.075
     - 0
     - not run
     - not run
     - not run
     - 58,129, 46.4%
   * - `release 2.0 <taps4.rst>`_, rows of eight (chosen)
     - 98a5d8e
     - detailed placement
     - -0.187
     - -0.187
     - not run
     - not run
     - not run
     - 58,163, 46.4%
   * - `release 2.0 <taps4.rst>`_, first whole sign-off
     - 98a5d8e
     - SIGNOFF FAIL on record only (no row yet); every own check but start-check
     - +0.475
     - 0
     - +0.150
     - 2 (global route)
     - 0 (sign-off)
     - 60,809, 47.1%
   * - `release run <signoff.rst>`_, releases 1.0, 1.1 and 2.0
     - 7e4a00a
     - GDS and whole sign-off of all three
     - +0.765, +0.328, +0.475
     - 0
     - +0.150, +0.143, +0.150
     - 0
     - 0 (sign-off)
     - 57,868, 58,134 and 60,809 placed
   * - `release 2.0 <taps4.rst>`_, spare groups, first layout (blockage over the whole output pin)
     - before 87d4b81 (that version of the stage was not committed)
     - GDS
     - +0.424 (layout tool)
     - 0
     - +0.141 (layout tool)
     - 2 / 0 / 3 (global route)
     - 635 router markers
     - 61,703, 47.3%
   * - `release 2.0 <taps4.rst>`_, spare groups, 0.6 um blockages, trial and whole sign-off
     - ea62080
     - GDS; equiv, rtl, lvs; whole sign-off fails only record
     - +0.623
     - 0
     - +0.150
     - 2 / 0 / 3 (global route)
     - 0 (sign-off)
     - 61,610, 47.2%
   * - `release run of 19f6120 <taps4.rst>`_, releases 1.0, 1.1 and 2.0
     - 19f6120
     - 1.0 PASS, 1.1 OPEN; 2.0 bench read its cases while they were written
     - +0.765, +0.328, +0.623
     - 0
     - +0.150, +0.143, +0.150
     - 0
     - 0 (sign-off)
     - 57,868, 58,134 and 61,610 placed
   * - `release run of f97b7c0 <signoff.rst>`_, releases 1.0, 1.1 and 2.0 (release run of 2.0)
     - f97b7c0
     - GDS and whole sign-off of all three: PASS, OPEN (as released), PASS
     - +0.765, +0.328, +0.623
     - 0
     - +0.150, +0.143, +0.150
     - 0
     - 0 (sign-off)
     - 57,868, 58,134 and 61,610 placed
   * - `release 2.1 function <any_function.rst>`_, patched copy, bench, IHP reference
     - 9e43ad0
     - synthesis; bench, coverage and mutants of the sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,467 synthesized
   * - `release 2.1 <any_layout.rst>`_, metal-only change, first whole sign-off
     - 8a03e58
     - GDS; sign-off fails frozen (exceptions match no change) and record
     - +0.623
     - 0
     - +0.150
     - 0
     - 0 (sign-off)
     - 61,610 placed, 8 spares used
   * - `release 2.1 <any_layout.rst>`_, netlist kept, second whole sign-off
     - 37c888d
     - GDS; SIGNOFF PASS, 20 nets rerouted, no cell changed
     - +0.623
     - 0
     - +0.150
     - 0
     - 0 (sign-off)
     - 61,610 placed, 8 spares used
   * - `release run of 7ab2909 <signoff.rst>`_, releases 1.0, 1.1, 2.0 and 2.1 (release run of 2.1)
     - 7ab2909
     - GDS and whole sign-off of all four: PASS, OPEN (as released), PASS, PASS
     - +0.765, +0.328, +0.623, +0.623
     - 0
     - +0.150, +0.143, +0.150, +0.150
     - 0
     - 0 (sign-off)
     - 57,868, 58,134, 61,610 and 61,610 placed
   * - `release 2.2 power <power.rst>`_, 2.1 before the change (power check of the 2.1 layout)
     - 0db4e4a
     - 2.1 sign-off power check: 154.52 mW in the workload, 130.33 mW at rest
     - +0.623
     - 0
     - +0.150
     - 0
     - 0 (sign-off)
     - 61,610 placed
   * - `release 2.2 <lp.rst>`_, first layout, power, slack and clocks
     - 4300b3c
     - GDS; power 105.63 mW, slack and clocks pass
     - +0.639
     - 0
     - +0.147
     - 0
     - 0 (router)
     - 61,895 placed, 142 clock gates
   * - `release 2.2 <lp.rst>`_, first layout, first whole sign-off
     - 11e6df8
     - GDS; 29 checks pass, rtl fails to read the CORDIC stage arrays
     - +0.639
     - 0
     - +0.147
     - 0
     - 0 (sign-off)
     - 61,895 placed, 142 clock gates
   * - `release 2.2 <lp.rst>`_, CORDIC stages with registers of their own
     - 7d451de
     - lock, design, bench and rtl pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,288 synthesized
   * - `release run of 25f0966 <signoff.rst>`_, five releases in two streams (stopped)
     - 25f0966
     - every layout built, 1.0 and 2.0 DEFs byte-equal; out of memory, the 1.0 and 2.2 sign-offs ended by the kernel
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,980 placed (2.2)
   * - `release run of 6800712 <signoff.rst>`_, five releases in two streams (stopped)
     - 6800712
     - every layout built in 29 minutes; 1.0 and 2.0 at DRC with 27 checks passed when stopped at the session's limit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 2.2 <lp.rst>`_, whole sign-off of the 25f0966 layout, alone
     - 25f0966
     - GDS; SIGNOFF PASS, 106.96 mW in the workload
     - +0.648
     - 0
     - +0.145
     - 0
     - 0 (sign-off)
     - 61,980 placed, 47.6%
   * - `release run of cc1ca59 <signoff.rst>`_, five releases in two streams (release run of 2.2)
     - cc1ca59
     - 1.0, 2.0, 2.1 and 2.2 SIGNOFF PASS, 1.1 OPEN as released; every own check passed; 282 minutes
     - +0.648 (2.2)
     - 0
     - +0.145 (2.2)
     - 0
     - 0 (sign-off)
     - 61,980 placed, 47.6% (2.2)
   * - `release 2.2.1 <coh.rst>`_, whole sign-off with its own checks, alone
     - 86d049d
     - GDS; SIGNOFF PASS, 108.14 mW in the workload; every own check passed, 7 faults rejected
     - +0.603
     - 0
     - +0.150
     - 0
     - 0 (sign-off)
     - 63,894 placed, 47.8%
   * - `release run of e122689 <signoff.rst>`_, six releases in two streams (release run of 2.2.1)
     - e122689
     - 1.0, 2.0, 2.1, 2.2 and 2.2.1 SIGNOFF PASS, 1.1 OPEN as released; every own check passed, 31 faults rejected; figures as recorded; 157 minutes
     - +0.603 (2.2.1)
     - 0
     - +0.150 (2.2.1)
     - 0
     - 0 (sign-off)
     - 63,894 placed, 47.8% (2.2.1)
   * - `power of 2.2.1 <power.rst>`_, workload table and idle window
     - fe21e48
     - sign-off power check alone: 75.62 mW at rest, 108.14 mW in the workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Hold margin at ff
=================

The signed-off layout of commit d98a319 had +0.110 ns of hold slack at ff,
although the flow repairs hold with a margin of 0.15 ns (``HOLD_MARGIN``).
The worst path is a scan path in ``u_dwell_end``
(``n1_lz_b[2]`` to the scan input of ``n1_lz_b[4]``) between two branches
of the clock tree. Its slack at each step of that layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Slack (ns)
     - Launch and capture clock (ns)
   * - after the repair behind the clock tree (placement wires)
     - +0.159
     - 1.229, 1.347
   * - global route
     - +0.106
     - 1.267, 1.438
   * - flow's final extraction
     - +0.132
     - 1.139, 1.281
   * - sign-off
     - +0.110
     - 1.166, 1.326

Routing the clock added about 50 ps of skew on this path, and the global
route stage repaired only when a slack was negative, so the path went to
detailed routing at +0.106 ns. Loading several corners in one session was
not the cause: the sign-off's ff parasitics read into the flow's
two-corner session gave +0.1094 ns, against the sign-off's +0.1096 ns.

Fix
---

``flow/global_route.tcl`` now repairs whenever a hold slack falls below the
margin, and not only on a miss. The same repair also takes setup back to its
margin. Two layouts were run in a separate worktree from the same sources,
and each was timed with ``signoff run --only slack``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route, hold at ff before / after repair
     - Sign-off setup (ss)
     - Sign-off hold (ff)
     - Cells
   * - d98a319 (repair on a miss only)
     - +0.106 / not repaired
     - +0.469
     - +0.110
     - 57,593
   * - repair below the margin, ``HOLD_MARGIN`` = 0.15
     - +0.106 / +0.150
     - +0.765
     - +0.119
     - 57,830
   * - the same with ``HOLD_MARGIN`` = 0.19 (probe)
     - +0.139 / +0.190
     - +0.706
     - +0.145
     - 59,826

The first fix is kept. The margin of 0.19 ns would have cost about 2,000
hold buffers and 60 ps of setup for +0.145 ns, and was not taken. The
release run of commit 9e71160 gave the same
layout and figures as its worktree run. There the worst hold path at ff was
no longer the scan path above but the input ``scan_in[0]`` into the scan
input of ``u_refl_pipe.data_a[0]``, at +0.119 ns against its port budget,
and 38 register pins lay below 0.15 ns, all at ff.

Hold repair on the routed layout
--------------------------------

Detailed routing and extraction still took about 30 ps of hold from the
global-route estimate, so the rest is repaired after detailed routing, as
a scripted stage on the routed database (``flow/hold_eco.tcl``, stage
``5_3_hold_eco``). The routed layout is extracted with OpenRCX and the
kit's via resistances, as for the sign-off, and every register pin whose
hold slack at either corner and in either mode lies below the 0.15 ns
margin gets one delay cell (``sky130_fd_sc_hd__dlygate4sd1_1``) ahead of
it, where its setup slack at ss is at least 1 ns. The nets that changed are
routed again, and the other cells do not move.

Three versions of the stage were run on the layout of commit bb67281, each
timed with ``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - Version
     - Cells added
     - Sign-off hold (ff)
     - Sign-off setup (ss)
     - Left below 0.15 ns
   * - the timer's ``repair_timing -hold`` to the margin
     - 2,209 buffers, 280 resized
     - +0.173
     - +0.765
     - 0
   * - one delay cell a register pin below the margin
     - 37
     - +0.128
     - +0.765
     - 1 (``scan_in[7]`` to ``u_pp_r0.rdata[31]``)
   * - the same, with paths from input ports held to 0.18 ns
     - 38
     - +0.150
     - +0.765
     - 0

The general repair met the margin, but put in 2,209 buffers for about 120
endpoints, and was not kept. The second version missed one path from an
input port: the layout tool takes the port budgets from another reference
register than the sign-off (the choice of ``at_mean_arrival``), and read
both ``scan_in`` paths about 29 ps better (+0.1475 and +0.1569 against
+0.119 and +0.128). Paths that start at an input port therefore get that
allowance (``ECO_PORT_ALLOWANCE`` = 0.03 ns). The third version is kept.
It also passed the sign-off's electrical, routing and antenna checks.

The release run of commit 69283c4 (runs/signoff.rst) built this stage from
an empty build and gave +0.150 ns at ff, with 57,868 placed cells.

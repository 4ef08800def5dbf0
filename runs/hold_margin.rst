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

The first fix is kept, and the release run (runs/signoff.rst, commit
9e71160) gave the same layout and figures as its worktree run. There the
worst hold path at ff is no longer the scan path above but the input
``scan_in[0]`` into the scan input of ``u_refl_pipe.data_a[0]``, at
+0.119 ns against its port budget. Detailed routing and extraction still take about
30 ps of hold from the global-route estimate, so the sign-off reads
+0.119 ns. A margin of 0.19 ns would bring that to +0.145 ns, but cost about
2,000 hold buffers and 60 ps of setup, and was not taken. A hold repair on
the routed database with extracted parasitics would close the rest and was
not run. The hold margin therefore stays a listed weakness, at +0.119 ns.

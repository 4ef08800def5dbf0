Release 2.1, metal-only change
==============================

Release 2.1 puts ANY, bit 16 of ALERTS, into the routed 2.0 layout with
eight of its spare cells, rewired in mcon and met1 to met4. No cell is
added, removed, moved or resized, and the base layers are those of 2.0.
``make any-layout`` runs the change in ``build/any`` from the 2.0 database
``build/4tap/layout/6_final.odb`` (flow/spare_eco.mk, any_checks.mk), and
its sign-off configuration is signoff/crocoite_pws_4tap_eco.toml. The
function, its patches and bench faults are in the run record Release 2.1
function. The layout runs used 8 threads.

.. image:: any_change_8f361aa.png

The layout of commit 8f361aa: the macros, the eight spares used, the 2.0
cells on the changed nets and their wires, near the middle of the channel.
The close view below shows every cell there and only the changed nets.

.. image:: any_change_close_8f361aa.png

The gate change
---------------

In the 2.0 netlist, ``u_registers.control_q[16]`` is an enable flop whose D
input comes from the o21ai ``_076469_``. Its A2 input, ``_029417_``, is bit
16 of the control read value inverted (the STATUS and SLOTS terms, from the
a22oi ``_072227_``), and the net ``net2644`` is the ALERTS read select,
which already gates alert bits 2, 4, 5 and 7 into the read value. The
patched RTL adds ``|alerts`` under that select, so the change ANDs
``_029417_`` with NAND(select, OR of the eight alert bits) and gives the
result to ``_076469_`` A2.

The change is a list of gates in flow/alerts_any.eco: four NOR2 and two
NAND2 for the OR, an OAI21 that gates it with the select, and a MUX2 whose
A0 stays on its tie low, so it works as an AND2. The rewiring stage
(flow/spare_rewire.tcl) takes the gates in that order and gives each the
free spare of its master nearest to the mean place of the cells already on
its nets. The alert flops stand at (1489 to 1522, 1009 to 1028) um and
``_076469_`` at (1372, 1050) um. The group nearest to the alert flops is
``spare_36`` (47 um from their mean), and the group nearest to the read
path is ``spare_30`` (29 um from ``_076469_``), so the change uses these two
and no other.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Place (um)
     - Distance (um)
   * - NOR2, alerts 0 and 1
     - ``spare_36_nor2_2_7``
     - 1535.71, 1056.72
     - 87.1
   * - NOR2, alerts 2 and 3
     - ``spare_36_nor2_2_8``
     - 1538.01, 1056.72
     - 65.2
   * - NOR2, alerts 4 and 5
     - ``spare_30_nor2_2_8``
     - 1415.65, 1056.72
     - 121.6
   * - NOR2, alerts 6 and 7
     - ``spare_30_nor2_2_7``
     - 1413.35, 1056.72
     - 122.7
   * - NAND2, alerts 0 to 3
     - ``spare_36_nand2_2_6``
     - 1533.41, 1056.72
     - 3.5
   * - NAND2, alerts 4 to 7
     - ``spare_30_nand2_2_6``
     - 1411.05, 1056.72
     - 3.5
   * - OAI21 with the select
     - ``spare_30_o21ai_2_4``
     - 1405.99, 1056.72
     - 61.6
   * - MUX2 as AND2 with ``_029417_``
     - ``spare_30_mux2_2_2``
     - 1420.25, 1054.00
     - 42.0

The distance is from the spare's centre to the mean place of the other
cells on its nets, as the stage chose it. Only ``spare_36`` holds two free
NOR2, so two of the four NOR2 come from ``spare_30``, 122 um from their
alert flops.

Before routing, the rewired netlist was proved equal to the patched RTL by
the flow's equivalence step (``build/any/reports/spare_equiv.txt``), which
the routing stage waits for. The proof held ``scan_en`` at 0 and ended
equivalent, with its certificate accepted (the checker's lines are in
tools/README.rst, section Equivalence).

``make any-equiv-fault`` gives the same step a copy of the rewired
netlist in which the first NOR2 of the OR (``or_01``,
``spare_36_nor2_2_7``) takes the ALERTS read select ``net2644`` on A in
place of alert bit 0, so that ANY reads 1 on every ALERTS read. The copy is
written by scripts/spare_netlist_fault.py, and the target passes only if
the step ends with a counterexample. Ending without an answer fails it.
The run on the layout of commit 0db4e4a::

    build/any/faults/spare_equiv/spare_1_rewire.v: or_01 (spare_36_nor2_2_7) A moved from u_alert_tracker.alerts[0] to net2644
      equiv: not equivalent, see build/any/faults/spare_equiv/equiv/report.json
    rejected or_01 A on net2644

The counterexample makes ``prdata[16]`` differ after 77 frames, and the
report names ``spare_36_nor2_2_7`` as the cell to mend (the checker's
verdict lines are in tools/README.rst). The target takes about 2 minutes
with 4 threads once the 2.1 layout is built (the equivalence run 109 s),
so it is one of the 2.1 own checks. With the alert-bit copy below and the
budget cut to 150 s, the step gave no answer and the target failed.

Earlier, the step on the unchanged 2.0 netlist against a scratch copy of
the RTL with the same line added by hand gave no answer within its budget
(13.5 min), which failed the step without a counterexample. A wrong alert
bit also ends that way. With ``or_01`` B on alert bit 2 in place of bit 1,
the step found the difference at ``u_registers.control_q[16]`` and named
the NOR2, but no run from the start that sets an alert bit, and gave no
answer after 17 minutes. That is why the fault moves the read select,
which any ALERTS read exercises.

Nets
----

The estimate for the target came from the 2.0 netlist before the first
routing: 8 new nets, the 8 alert nets and the select gaining a pin each,
``_029417_`` moving from ``_076469_`` A2 to the MUX2, and the two tie nets
losing pins, 20 in all. The plan's target of 70 adds about 23 nets that
the sign-off counted beyond the change's own count in every 1.1 layout,
about one sound net per spare, and a fifth of margin. The rewiring stage
listed exactly these 20 nets.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Wires
   * - new (``any_none_01`` to ``any_value_n``)
     - 8
     - routed
   * - gain a pin (``u_alert_tracker.alerts[7:0]``, ``net2644``)
     - 9
     - kept, branch added
   * - move a pin (``_029417_``)
     - 1
     - routed again
   * - lose pins (``spare_30_low``, ``spare_36_low``)
     - 2
     - routed again
   * - sound nets let go by the router
     - 0
     - held

The routing stage (flow/spare_route.tcl) held the 65,600 other routed nets
as fixed metal, clock nets among them, and lifted only the eight met1
blockages over the used outputs. The router finished with 0 markers after
its own iterations, so no held net was let go, and it found 0 antenna
violations, so no diode was needed. The sign-off counted 20 nets rerouted,
the same 20, with nothing beyond them.

Timing of the new paths
-----------------------

``build/any/reports/spare_timing.txt`` gives the worst setup and hold
slack of the paths through each changed net, in the functional mode with
propagated clocks and the extracted parasitics of the final layout (ns):

.. list-table::
   :header-rows: 1

   * - Paths through
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - the alert nets (worst of 8)
     - +3.521
     - +7.892
     - +9.672
     - +1.272
     - +0.653
     - +0.381
   * - ``net2644`` (select)
     - +5.532
     - +8.758
     - +10.125
     - +3.913
     - +1.947
     - +1.173
   * - ``any_value_n`` (MUX2 to ``_076469_``)
     - +4.428
     - +8.258
     - +9.768
     - +1.801
     - +0.871
     - +0.532

The worst setup path into ``control_q[16]`` runs from the address decode
(``u_registers.cmd_word[1]``) through ``_072227_`` and the MUX2, as in 2.0
apart from the MUX2. The worst hold path starts at an alert flop and
passes four spares. Both are far from their limits, so no spare buffer
was used for hold.

Before and after
----------------

Figures of the sign-off (2.0 from its release run, 2.1 from the trial
below).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - setup slack, worst (ns)
     - +0.623
     - +0.623
   * - hold slack, worst (ns)
     - +0.150
     - +0.150
   * - placed cells
     - 61,610
     - 61,610
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted (target at most 70)
     - n/a
     - 20
   * - wire length (um)
     - 3,199,730
     - 3,200,510
   * - power (mW)
     - 154.5
     - 154.5
   * - synthesized cells (reference netlist, as the sign-off counts them)
     - 53,282
     - 53,458
   * - spare groups whole
     - 58
     - 56

Sign-off trials
---------------

The first whole sign-off (commit 8a03e58, ``build/any/trial/whole``) failed
``frozen`` and ``record``. ``record`` failed because runs/signoff.csv had
no row for the configuration yet, which the second trial wrote with
``--record``. The configuration then kept ports, pins, pin
order, outline, placement, base layers and clock tree, and excepted the
eight spares and the two tie cells. None of those keep items sees a spare
that is rewired in place, and the check refuses an exception that matches
no change::

    FAIL  frozen       7 of 8 items passed, 327 s
            fail listed: 10 frozen.except names that match no change: ...

With ``netlist`` kept as well (``--only frozen``, 104 s), the check named
the one 2.0 cell whose connection changed, ``_076469_``, and still refused
the tie cells, which keep their own connections while their nets lose
pins::

    fail netlist: 1 changes: _076469_ (was ... A2=_072227_.Y ..., is ... A2=spare_30_mux2_2_2.X ...)
    fail listed: 2 frozen.except names that match no change: spare_30_tie, spare_36_tie

So the configuration keeps the netlist too and excepts the eight spares
and ``_076469_``, and no tie cell. ``make any-except-list`` holds that list
to the spares of the change and its pin moves, and rejects a list with one
spare more. The second whole sign-off (commit 37c888d,
``build/any/trial/whole2``, with ``--record``, 29 min) passed::

    PASS  frozen       9 of 9 items passed, 317 s
    PASS  lvs          11 of 11 items passed, 888 s
    PASS  rtl          7 of 7 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1505 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS crocoite_pws_4tap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks
----------

All ran on the trial layout. ``any-check-floorplan`` first failed with 18
failures, because the floorplan check still held every spare to its tie
nets and open, blocked output. The check now takes the list of used spares
(``--spares-used``) and holds them to a driven output with its blockage
lifted instead. Run once on the 2.0 DEF with that list, it failed with 16
failures, as it must. Then every check passed: the floorplan check (58
groups, 8 spares used, chains of 1,566 to 1,568 flops), the frozen
exception list, scan simulation, the four-state run, equivalence of the
final netlist, density, clock insertion, LEF pins, the IHP reference, the
start check and both ANY faults. ``make any-equiv-fault`` (section The
gate change) was added to them later.

Not run
-------

No spare buffer or routing detour was tried for hold, since no new path
came near the margin. A spare input on a wrong alert bit still ends
without an answer in the equivalence step. That fails the step, but gives
no counterexample, and no other check was given such a netlist.

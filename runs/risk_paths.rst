SRAM and reflectivity bus paths
===============================

The specification names two timing risks. The sky130 SRAMs drive read data
after the falling edge of ``clk``, so each read has half a cycle (6.25 ns)
for access, wires and capture, timed with the macros' typical views only.
The 137-bit reflectivity bus crosses the die from stage A at the west pins
to stage B at the east pins, through the channel between the macro rows,
and its latency is fixed. These figures show how much margin each of these
paths keeps on the routed layout, against the core's worst path.

The run is ``make risk-paths`` in the release run (runs/signoff.rst, commit
69283c4), after the sign-off. It reads the final DEF in OpenROAD with the
slow cell Liberty, the SRAM views, the hand-off slow parasitics and the
functional SDC with the mode pins held, the clock tree built and clocks
propagated (ss, 1.60 V, 100 C, 5% OCV, the SRAMs derated by 10%). Each group
is the worst setup path of its kind. The longest net is the routed length
of the longest net on the data path, and the distance is Manhattan from
start pin to end pin. The session's worst slack, +0.7647 ns, equals the
sign-off's, and the report fails if the two differ by more than 5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Slack (ns)
     - Arrival / required (ns)
     - Longest net, distance (um)
   * - SRAM read
     - ``u_prev`` macro ``dout1[4]`` (falling edge)
     - ``u_prev.rdata[4]``
     - +4.148
     - 10.903 / 15.051
     - 302, 597
   * - SRAM input
     - ``u_pulse_pair.ctrl_d1[26]``
     - ``u_pp_r1re`` macro ``addr1[3]``
     - +7.209
     - 8.038 / 15.247
     - 1268, 1626
   * - bus in
     - ``refl_in_data[4]``
     - ``u_refl_pipe.data_a[4]``
     - +4.352
     - 10.447 / 14.799
     - 65, 118
   * - bus across (A to B)
     - ``u_refl_pipe.data_a[40]``
     - ``u_refl_pipe.refl_out_data[40]``
     - +7.307
     - 7.510 / 14.817
     - 1109, 2509
   * - bus out
     - ``u_refl_pipe.refl_out_data[13]``
     - ``refl_out_data[13]``
     - +4.131
     - 5.134 / 9.266
     - 139, 130
   * - core (worst path)
     - ``u_dwell_end.u_cordic.out_phase[1]``
     - ``u_dwell_end.e1_dphi[13]``
     - +0.765
     - 14.152 / 14.916
     - 156, 116

The worst read launches on the falling edge, which reaches the macro clock
pin at 9.496 ns, and leaves 5.555 ns to the required time at the read
register. It uses 1.407 ns of them: 0.439 ns of access in the typical view
with its derate, and 0.968 ns of wires and buffers over about 600 um. The
half cycle is therefore not what limits the read. These SRAM figures are
estimates only, because the views are typical (1.80 V, 25 C) and the slow
corner reaches them through the 10% derate alone.

The bus crossing takes 2.5 mm from stage A to stage B with nets of up to
1.1 mm, and keeps +7.307 ns. Every risk path keeps at least 3.37 ns more
slack than the core's worst path (bus out, +4.131 against +0.765), so none
of them limits the block at ss.

Parasitics
----------

A first version of the report read the layout tool's own extraction
(``6_final.slow.spef``) and missed the sign-off by far: +0.275 ns against
+0.469 ns on the layout of commit d98a319. That extraction holds about 20%
more capacitance a net than OpenRCX with the same rules, and sets no via
resistance. The report now reads the hand-off parasitics, which OpenRCX
writes with the kit's via resistance, and runs in OpenROAD, whose timer is
the sign-off's. The layout tool's timer had also given two cells of a
multiplier path 0.17 ns more delay than OpenSTA at the same load and slew.
The risk paths moved by less than 0.08 ns between the two extractions.

Checks of the report
--------------------

The report fails if any group finds no path, if a group's cells, pins or
ports are missing, and if its session's worst slack is more than 5 ps from
the sign-off's ``setup_slack_ns``. ``make risk-paths-faults`` shows two of
these failures: with the stage A and stage B cells swapped, the bus input
group finds no path, and with the sign-off's figure taken out of a copy of
its figures, the run cannot compare. Both were rejected in the release run.
Before the fix of the parasitics, the report also rejected the layout tool's
extraction, as above.

Not checked
-----------

Hold on these paths, and the other corners. The SRAM margins rest on
typical views and stay estimates until slow views of the macros exist.

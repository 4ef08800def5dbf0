Routing to GDS
==============

The flow from the clock tree to GDS (commit ee4f606) was run eight times on
the RTL at three taps. Figures are from the flow's own extraction with the
kit's max, nominal and min RC rules; the last column is the sign-off
command's ``slack`` check (``--only slack,electrical``). Detailed routing
ended with no router marker and no antenna violation in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup ss (ns)
     - Hold ss / ff (ns)
     - Cells, utilization
     - Sign-off setup / hold (ns)
   * - 1
     - first complete GDS
     - 2
     - +0.015
     - +0.434 / +0.093
     - 58,019, 46.8%
     - +0.332 / -1.039
   * - 3
     - shift mode repaired, improve placement before repair
     - 0
     - +0.228
     - +0.363 / +0.095
     - 58,272, 46.9%
     - +0.458 / +0.068
   * - 5
     - clock slew aim 0.18 ns
     - 0
     - +0.179
     - +0.446 / +0.117
     - 57,045, 46.7%
     - +0.332 / +0.121
   * - 7
     - and2_0 and conb_1 padding
     - 1
     - -0.091
     - +0.439 / +0.106
     - 57,558, 46.7%
     - +0.064 / +0.113
   * - 8
     - setup margin 0.2 ns
     - 0
     - +0.275
     - +0.439 / +0.107
     - 57,593, 46.7%
     - +0.469 / +0.110

Causes and fixes
----------------

Global routing first overflowed by 482 tracks at two places: the bus input
buffers packed into the strip beside ``u_hist0`` outside the stage A region,
and the register bank next to the met4 straps. The port buffers of the bus
are now moved into their stage regions, and placement is improved before
repair; overflow went to 0.

The first sign-off hold check failed by 1.039 ns on 44 pclk to clk paths in
shift mode, where both clocks run in phase but the functional SDC removes
hold between them. Repair now times both modes at both corners (about 360
hold cells).

Typical clock-pin slew was 0.135 ns against 0.15; with a 0.18 ns aim it is
0.122 ns. The npc.2 markers came from and2_0 and conb_1 abutting other
cells; both are padded at every legalization, and a one-rule deck found 4
markers on run 3 and none on run 8. In run 7 a path from ``u_prev``'s read
register into a pulse-pair multiplier lost 0.25 ns between global route and
extraction, so repair keeps 0.2 ns of setup margin.

Clocks in run 8 (func mode, extracted): ``clk`` mean insertion 3.247 ns at
ss (3.038 to 3.511) and 1.213 ns at ff; ``pclk`` 1.437 ns at ss. The SRAM
clock pins lie -0.109 to +0.036 ns from the register mean at ss.

Not yet done: a whole sign-off run on run 8's layout (only ``slack`` and
``electrical`` were run on it, plus the kit's DRC deck by the flow, which
found nothing). Metal fill and density were not checked. Hold margin at ff
is 0.11 ns, and there is no repair after routing.

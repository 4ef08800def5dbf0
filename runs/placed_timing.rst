Placed timing at the slow corner
================================

Target: placed WNS no worse than -0.625 ns (5% of the 12.5 ns period) at
ss, 1.60 V, 100 C, with scan flops, clock gates, 5% OCV and 0.38 ns setup
uncertainty in (review finding DR-8). Clocks are ideal and wires are
estimated from placement.

First run, commit ae0dcaa
-------------------------

WNS was -0.537 ns and TNS -3.416 ns. The worst path was the register read,
from the captured command word through the read multiplexer to
``reg_rdata``. The multiplexer selects the shadow parameter set and then one
of about 40 words, so its select lines fan out to over 2,000 inputs. ::

    u_registers          -0.537  u_registers.reg_rdata[13]$_DFFE_PP_/D
    u_pulse_pair         -0.139  u_pulse_pair.u_mul_ii.hi_q[17]$_DFF_P_/D
    u_clutter_predictor  -0.089  u_clutter_predictor.u_step_mul.p[23]$_DFF_P_/D

Fix: the read takes two stages. Each group of registers (control, banked
parameters, tables) is registered in the access cycle and the groups are
combined in the next, which costs one clk cycle per APB access and nothing
else (commit fc52146).

Second run, commit fc52146
--------------------------

WNS -0.374 ns, TNS -1.143 ns, within the target. The register read now has
+1.465 ns. The worst path of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Endpoint
   * - u_dwell_end
     - -0.374
     - vectoring CORDIC angle, stage 16
   * - u_ffactor
     - -0.168
     - beam gradient register
   * - u_pulse_pair
     - -0.102
     - multiplier stage 1
   * - u_clutter_predictor
     - +0.054
     - phase multiplier stage 1
   * - u_cordic_rotate
     - +0.076
     - gain removal sum
   * - u_notch_filter
     - +0.167
     - multiplier stage 2
   * - u_registers
     - +1.465
     - read group register
   * - u_stream_in
     - +1.405
     - set timer
   * - u_alert_out, u_alert_tracker, u_refl_pipe, u_apb_bridge
     - +1.8 or more
     -

The remaining misses are single CORDIC and multiplier stages that timing
repair after the clock tree is expected to size up; they are checked again
at global route. Hold was not analysed at this stage.

Equivalence of the netlist with the RTL
=======================================

Two checks compare the block's gates with its RTL. The sign-off's ``rtl``
check compares the final routed netlist with the RTL register by register,
and leaves any compare point that its bounded proof does not decide to 64
random runs of 20,000 cycles. The project's own proof (``make equiv``)
compares a netlist with the RTL as a whole: every output and every SRAM pin,
from any start state of the netlist, with registers free to be merged or
moved. Both hold ``scan_en`` at 0 and leave the scan outputs out.

What the sign-off leaves to simulation
--------------------------------------

The ``rtl`` check of the whole sign-off of the signed-off layout (22
December 2026) passed with this note::

    note: not a full proof: 1080 of 37330 compare points rest on 20000 random
    cycles (u_clutter_predictor.u_beam_mul.hi_q[10], ... and 1077 more)

The note names only the first three points. The full list (``points.txt`` in
the check's folder) shows that the 1,080 points are spread over the
arithmetic of the whole block, not the beam multiplier alone:

.. list-table::
   :header-rows: 1

   * - Registers
     - Where
     - Points
   * - ``hi_q``, ``lo_q`` (partial products)
     - 24 ``mul_pipe`` instances in the clutter predictor, notch filter,
       pulse-pair, dwell-end and F-factor units
     - 972
   * - ``x_q``, ``y_q``, ``x_upper_q``, ``y_upper_q``
     - CORDIC stages and gain correction in ``cordic_rotate`` and
       ``dwell_end.u_cordic``
     - 91
   * - ``e9_offset``, ``n1_pv``, ``r1re_wdata``, ``r1im_wdata``
     - unfolding offset, power test, pulse-pair accumulators
     - 17

In each multiplier the lowest bits of a partial product are decided and
most of the upper ones are not (``u_beam_mul``: ``hi_q[4]`` to ``hi_q[25]``
and ``lo_q[8]`` to ``lo_q[27]``). The product registers after them (``p``),
which add the two partial products, are all proved.

Why these points are hard
-------------------------

``mul_pipe`` registers the two partial products ``a_ext * b_hi`` and
``a_ext * b_lo`` of a multiply. The ``rtl`` check reads each ``*`` as Yosys
builds it, an array of partial products summed row by row, while synthesis
builds its own product trees and adders. The two share no inner signals, so
the proof of an upper product bit must relate two different multiplier
structures, which SAT does poorly, and the check's solver gives up after
3,000 conflicts a point. The other 108 points (CORDIC stages, the gain
correction ``x_upper_q <= (x_wide <<< 15) - (x_wide <<< 12) - (x_wide <<< 9)
+ ROUND``, accumulators, a compare) are easier and were left only because
the solver did not finish, as shown below.

The check has no proof budget or hints of its own, and ``[[retimed]]``
would only move more registers to the random runs. One documented setting
does help: ``patience``, which multiplies the time-outs of the sign-off's
tools and eases no bar. In the run of the whole sign-off, the check's
solver run (ABC) left an empty log and no result, which points to a stop at
its time-out, and every point that it would have decided fell back to the
random runs. A run of the ``rtl`` check alone with ``patience = 4``
(``--only rtl`` on the signed-off layout, 22 December 2026, with other jobs
on the machine) let the solver finish in 6 minutes 14 seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - Points left to random cycles
   * - Whole sign-off, default patience
     - 1,080 of 37,330
   * - ``--only rtl``, ``patience = 4``
     - 793 of 37,330 (11,429 of 12,222 registers proved)
   * - Release runs, commits 9e71160 and 69283c4, ``patience = 4`` in the configuration
     - 795 of 37,330, all partial-product bits

The 793 points left are all partial-product bits, in 23 of the
``mul_pipe`` instances (``u_beam_mul``: ``hi_q[6]`` to ``hi_q[25]`` and
``lo_q[8]`` to ``lo_q[24]``). Every CORDIC, accumulator and compare point
is then proved. The solver's limit of 3,000 conflicts a point stayed the
same, so a larger patience is not expected to decide the products. The
RTL is frozen, and a multiplier written as the synthesized one is no change
to make for the sake of a check.

What the project's proof shows
------------------------------

``make equiv`` proves the stitched netlist in CI. On 22 December 2026 it
was also run on the final routed netlist of the signed-off layout
(``EQUIV_NETLIST=build/layout/6_final.v``), which is what the ``rtl`` check
reads:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Compared
     - Wall time
   * - Stitched (``3_2_scan_stitch.v``), commit 8b78653
     - equivalent, exit 0
     - 206 outputs, 458 SRAM pins
     - 83 s
   * - Final routed (``6_final.v``), layout of commit d98a319
     - equivalent, exit 0
     - 206 outputs, 458 SRAM pins
     - 79 s

Both proofs were accepted by the checker's certificate check. They drop the
43,554 tap cells, and the final netlist's 124 antenna diodes, which only
load a net. Every output and SRAM pin that the multipliers and sums feed is
thereby proved equal to the RTL in functional mode, so the points that the
sign-off leaves are covered by proof, though not by the sign-off's. Only exit 0 counts as a pass
of ``make equiv``.

The sign-off configuration now sets ``patience = 4``, and the release runs
(runs/signoff.rst) left 795 points, all partial-product bits, and took
916 to 956 s in the ``rtl`` check. ``make signoff`` now also runs ``make
equiv-final``, the same proof on the final routed netlist, and in the
release runs it ended equivalent with exit 0.

Open
----

The sign-off's note stays, with 795 points, as long as its ``rtl`` check
cannot decide restructured multipliers. The project's proof of the final
netlist covers them on every ``make signoff``.

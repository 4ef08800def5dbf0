Mutants of a second draw
========================

The sign-off draws 30 mutants over all modules and 20 in control logic, and
the bench catches every one of the default draw. As a probe of the bench,
the ``mutants`` check was also run with another draw
(``signoff run signoff/crocoite_pws.toml --only mutants --seed 2``). On the
bench of commit 632b2ef, unchanged up to commit 9320222, three of its
mutants survived. Both bars were still met.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 5 (all)
     - ``notch_filter.sv`` line 42, bit 1 of ``int'(slot) - m`` stuck at 1
       in ``lag <= 0``
     - survives, no input can show it
   * - 8 (all)
     - ``cordic_vector.sv`` line 74, bit 4 of ``x_q[i]`` inverted
     - caught by ``fullscale`` from commit 128c585
   * - 102 (control)
     - ``dwell_end.sv`` line 119, ``state_q == IDLE`` stuck at 1 in the
       load of ``beam_q``
     - survives, not reachable by legal stimulus

Mutant 8
--------

The inverted bit sits in stage 12 of the vectoring CORDIC in
``dwell_end``. It acts only where Y is negative at that stage, and it moves
X by 16 and so the magnitude by about 4. The magnitude feeds only the
coherence test (magnitude at least ``coh_k`` times the normalized R0), and
no gate of any case lay within 4 of that threshold. The last dwells of
``fullscale`` now hold two gates at the coherence threshold, one exactly on
it with bit 4 of X set at stage 12 and one a single LSB below it with the
bit clear, both with Y negative there. A magnitude off by one LSB in either
direction then changes the valid bits of the F words near them, which a
model test checks (``test_fullscale_words_depend_on_the_coherence_edge``).
Their amplitude alternates from pulse to pulse, so that their coherence lies
well below that of the steady gates beside them, and the case generator
fails if a steady gate passes the test by less than 1,000.

Mutant 5
--------

At ``NOTCH_TAPS`` = 3 the mutant draw reads the compare of the second
history memory (m = 1) as a 2-bit signed input, ``slot - 1`` with slot 0 or
1. For slot 0 the input is -1, whose bit 1 is already set. For slot 1 it is
0, which the mutant turns into -2. Both -1 and -2 are at most 0, as 0 is, so
the compare, and with it the tap index, is the same for every input. The
sign-off's own proof did not decide it within its limit, so the command
keeps it as a survivor.

``make lag-proof`` now keeps the proof. It reads ``notch_filter`` at three
taps with Yosys as the mutant draw does, finds that compare (the only
``$le`` of line 42 with a 2-bit input), holds bit 1 of its input at 1 in a
copy and proves the copy equal to the original at every output and register
input, with every register output left free. It fails if the compare is not
found once or if any point stays unproved. As a test of the proof, bit 0
held at 1 must fail it, and does: the 16 bits of the tap register for
memory 1 stay unproved. ::

    lag compare: cell $24, bit 1 of A held by const1
      Of those cells 1704 are proven and 0 are unproven.
      ERROR: Found 16 unproven $equiv cells in 'equiv_status -assert'.
    rejected lag compare, bit 0 held at 1

Mutant 102
----------

The stuck enable reloads the pass registers (``set_q``, ``prf_q``,
``pair_q``, ``beam_q``) only if ``pass_start`` comes while ``dwell_end`` is
not idle. A pass leaves IDLE for 291 cycles, and it waits longer only for a
PRF B pass while the F-factor pass is busy. ``pass_start`` is the block's
last sample delayed by a fixed latency, and a block has at least
``NOTCH_TAPS`` + 2 = 5 pulses of 256 gates, so two starts are at least
1,280 cycles apart. While a PRF B pass is owed and either pass is busy,
``smp_ready`` is held low at the pulse boundary, so no sample of the next
block enters until the pass has started. Back-pressure on ``alert_ready``
only lengthens that wait, a framing break ends a block without a last
sample, and a core reset clears the stream, the start pipeline and
``dwell_end`` together. The mutant and the RTL therefore hold the same
register values in every reachable state.

The argument is now checked in simulation. A small module bound into
``dwell_end`` (tb/dwell_end_check.sv) raises an error when ``pass_start`` is
asserted outside IDLE. It is bound from a file of its own and is not part of
the sign-off's bench, because that bench may not reach inside ``dut`` and
also runs on netlists, where ``dwell_end`` does not exist. ``make
start-check`` runs the twelve runs of design.json on the RTL with it, and
all pass. It then runs them on a copy of ``stream_in`` without the hold on
``smp_ready`` (``pass_owed`` is never set), where ``backpressure`` starts a
pass while ``dwell_end`` is still running and the check fires::

    ERROR: tb/dwell_end_check.sv:15: dwell_end: pass_start asserted in state 2, not IDLE

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Default draw, all / control
     - Second draw, all / control
   * - commit 632b2ef to 9320222
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - commit 128c585
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20

With the bench of commit 128c585, the sign-off checks that read the bench
(``--only lock,design,bench,coverage,mutants,gatesim``) passed again on the
routed layout of commit 9320222: twelve runs, 100% of lines and branches,
and every run at gate level on the synthesized and final netlists.

The second draw was run again on 22 December 2026 at commit 8b78653, whose
bench is that of commit 128c585. It gave 29 of 30 and 19 of 20 with the same
two survivors, 5 and 102. The proof and the bound check above do not change
that count, since the sign-off judges only what its own bench and proof
show.

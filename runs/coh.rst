Release 2.2.1, coherence test
=============================

A gate is valid when R0 reaches ``pmin`` and the CORDIC magnitude of R1
reaches ``coh_k`` times the normalized R0 (plan, Dwell end). Releases 1.0
to 2.2 clipped the normalized R0 to 24 bits. The common shift that brings
R1 to 20 bits is large when R1 is small against R0, so R0 was clipped
whenever the magnitude of R1 fell below about 0.044 R0, and the test then compared the
magnitude with ``coh_k`` times 2^24 - 1 in place of the true product. With
``coh_k`` below about 2,385 such gates passed although they were
incoherent, and with ``coh_k`` below 843 every gate passed. The reference
model clipped R0 the same way, so the bench agreed with the RTL and none of
the twelve cases reached the clip.

Failing case
------------

One PRF A gate of noise among coherent tones, with n_pulses = 7, ``pmin``
= 2000 and ``coh_k`` = 1667 (threshold 0.031), four adjacent beams:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - R0, R1 of gate 8
     - 86,456, (-112, -95)
   * - Common shift
     - 24
   * - Normalized R0, true and clipped
     - 354,123,776 and 16,777,215
   * - Magnitude (K times that of R1, after the shift)
     - 990,616
   * - Threshold with the true R0, with the clipped R0
     - 18,015,269 (fails), 853,503 (passes)

2.2 judged the gate valid, so its noise velocity entered the map and F
words j = 4 to 8 of the pass after the fourth dwell came out valid (the
first 0x20040000). They must be invalid, since gates 7 and 8 then have
three valid gradients against ``min_beams`` = 4.

Fix
---

The change is a new patch set, coh/, applied after lp/ to a copy of the
2.2 sources (coh.mk), so every earlier release rebuilds as it was.

* RTL (``rtl.patch``): ``dwell_end`` carries the normalized R0 to 36 bits
  through the user field of ``cordic_vector`` into a 16 x 36 threshold
  product. The magnitude stays below 2^21 (at most 1,220,999 for 20-bit
  inputs, K sqrt(2) 2^19), so a normalized R0 of 2^36 or more fails every
  nonzero ``coh_k`` with either value, and saturating there changes no
  decision.
* Model (``model.patch``): ``normalize()`` carries R0 unclipped, which is
  the plan's rule itself. Two model tests hold it. The generator adds the
  case ``coherence_clip`` above and checks, as it writes it, that gate 8
  fails with the true R0 and would pass with the clipped one, and that the
  last pass has F words j = 4 to 8 invalid and the rest valid.
* Bench (``bench.patch``): the case runs after ``coherent`` in the same
  run, so the bench keeps twelve runs. The other twelve cases come out
  byte-equal to those of 2.2.

``coh-bench-fault`` runs the 2.2.1 bench on the 2.2 RTL, and it fails as it
must::

    coherent_thencoherence_clip: FAIL: 1 errors, first at cycle 59003: alert word 767
      of epoch 1 (expected file line 769): expected 00040000 last 0, received 20040000 last 0
    FAIL RTL of 2.2 with R0 clipped: 1 of 12 runs (coherent_thencoherence_clip)
    rejected normalized R0 clipped to 24 bits

An ECO on the routed 2.2 layout was not tried: the wider product and the
twelve more bits through the eighteen registers of the CORDIC are about
1,250 cells, far beyond the 754 spare cells. 2.2.1 is a new layout from synthesis to GDS
with the settings of 2.2 (2.0 floorplan, clock gating, 58 new spare
groups), and its sign-off holds ports, pin shapes, pin order and outline to
the 2.2 layout.

Sign-off
--------

``make signoff-coh SIGNOFF_FLAGS=--record`` at commit 86d049d, on the
layout built from commit 4ce2fe0 on (the later commits change only the
bench and the make files, and the final DEF stayed byte-equal,
sha256 573398b787ac...), ran from 10:36 to 11:12::

    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 1809 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_pulse_cycles=256 bench_refl_latency=2 bench_cycles=77916 synth_cells=54526
      power_mw=108.14 period_ns=12.5 setup_slack_ns=0.60291 hold_slack_ns=0.15014 timed_endpoints=55122
    SIGNOFF PASS crocoite_pws_4tap_coh: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check beside it passed: scan shift (8 chains, 3 runs), the
four-state run, the equivalence proof of the final netlist, IHP timing
(+0.485 ns at 12.5 ns, placed with estimated wires; recovery +7.392 ns) and
the IHP gate-level bench (12 of 12), density, the start check, clock
insertion, LEF pins, the floorplan check, and after it the hand-off timing
and the risk paths. All seven fault targets were rejected, the new one
among them. The record check had nothing to compare, since the run wrote
the release's first rows of runs/signoff.csv.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.2.1
   * - Synthesized cells
     - 53,279
     - 54,526
   * - Placed cells, utilization
     - 61,980, 47.6%
     - 63,894, 47.8%
   * - Clock gates
     - 142
     - 138
   * - Setup at ss, func
     - +0.648 ns
     - +0.603 ns
   * - Hold at ff
     - +0.145 ns
     - +0.150 ns
   * - SRAM input hold at ff
     - +0.152 ns
     - +0.195 ns
   * - SRAM read at ss (window 5.4 to 5.6 ns)
     - +3.962 ns
     - +4.288 ns
   * - Clock spread at ss, port skew
     - about 0.58 ns, 0.259 ns
     - 0.452 ns, 0.209 ns
   * - Power in the workload at tt
     - 106.96 mW
     - 108.14 mW
   * - Static IR drop, VDD and VSS
     - 0.57%, 0.56%
     - 0.57%, 0.56%
   * - Mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (the same two survivors)

The 2.2 figures are those of its release run (runs/lp.rst). Synthesis
added three clock gates of its own here against seven in 2.2.

.. image:: coh_routed_86d049d.png
   :width: 560
   :alt: routed 2.2.1 layout: the 2.0 floorplan, SRAM rows north and south

Not checked
-----------

* No proof of 2.2.1 against 2.2: they differ by design in the coherence
  test, and the registers behind the clock gates already keep such a proof
  from closing (LP-3). Function rests on the bench at RTL and gate level,
  the sign-off's rtl and equiv checks and the scan simulation.
* The power tables by unit and class and the figure at rest (75.62 mW)
  are made by ``make power221`` after the sign-off (runs/power.rst);
  ``make signoff`` does not make them.
* The figures above come from the sign-off of 2.2.1 alone. The release run
  of every level, at commit e122689 (runs/signoff.rst), gave the same
  figures on a byte-equal layout, and 2.2.1 is declared from it.

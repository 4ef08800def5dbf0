First whole sign-off run
========================

The first routed layout (flow of the layout stages up to GDS, RTL of commit
fc52146 with the test bench then being extended) went through a whole
``signoff run`` in both modes at the three corners. It took 55 minutes on
this machine, 3,282 s of it in DRC. The verdict was SIGNOFF FAIL with 21
checks passed. ::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...'
    FAIL  structure    4 of 6 items passed
            fail latch: 2 latches not listed under [[allow]] what = "latch"
            fail unread_input: 3 unread inputs not listed ...: paddr[0], paddr[1], penable
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 84 crossings with no [[crossing]] entry
    FAIL  sdc          17 of 21 items passed
            fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    figures: setup_slack_ns=0.458 hold_slack_ns=0.068 power_mw=146.65
             core_area_um2=5.0447e+06 synth_cells=51408

Causes and fixes
----------------

- ``structure``, ``crossings`` and ``sdc`` failed on missing entries of the
  configuration, not on the design. The lockup latches and the unread APB
  inputs (word-aligned address bits, ``penable``) are now listed with their
  reasons, the bridge's request and acknowledge synchronizers, its held
  address, data and response words and both reset synchronizers have
  crossing entries, and the scan ports and the shift mode have port budgets
  (commit 534766a).
- ``drc`` found four npc.2 markers, the known spacing fault of the tie cell
  ``conb_1`` next to some cells. The flow pads the tie cell before each
  legalization from then on.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed on three runs
  of a bench that was being extended at the time (a new check on the bus
  outputs); the committed bench passed every run on the same RTL.
- ``record`` had no runs/signoff.csv yet.

Setup and hold were met at every corner in both modes on this first
routed layout, so no ECO was needed for timing.

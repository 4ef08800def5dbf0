Tap count and cell count
========================

The specification plans about 37,000 placed cells at four notch taps and
accepts three to five taps. ``NOTCH_TAPS`` is set to the value whose
placed count comes nearest (review findings DR-10 and DR-7). The RTL of
commit 869d813 was synthesized for each value with ``make count``, and the
flow of commit 4af19a6 placed three and four taps.

.. list-table::
   :header-rows: 1

   * - NOTCH_TAPS
     - Synthesized cells
     - Registers
     - Core (um)
     - Placed cells
     - Taps
     - Placed WNS (ns)
   * - 3
     - 53,014
     - 12,126
     - 2752 x 1835
     - 56,425
     - 43,554
     - +0.016
   * - 4
     - 55,321
     - 12,371
     - 2877 x 1918
     - 58,431
     - 47,099
     - -0.172
   * - 5
     - 57,355
     - 12,616
     - 2997 x 1998
     - not placed
     - not placed
     - not placed

Every value lies about 1.5 times above the estimate, so three taps comes
nearest and the top's default is now 3 (commit ae0dcaa). The unit estimates
of the plan were low mainly in registers: each sample carries its 27-bit
control word through some 60 pipeline stages, the two parameter sets hold
2 x 1,074 flops, and the two CORDICs carry 40 to 60 bits per stage. No unit
was cut or padded to meet the count. The excess stays open as a miss
against the estimate.

At five taps the ten-macro floorplan of the plan was built and is legal
(five macros in the south row, four in the north row, ``u_vmap`` turned R90
at the north-east corner), and it passed the floorplan check. The power
grid step then stopped: turned by 90 degrees, the SRAM's met4 supply bars
run parallel to the met5 straps, so no via joins them, and a macro grid
with its own straps produced no shapes. Since five taps was not chosen, this
was not pursued further.

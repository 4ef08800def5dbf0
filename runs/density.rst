Metal density of the block
==========================

The block's GDS carries no metal fill, and the sign-off runs the kit's DRC
deck without its density rules, so density was not checked until now.
``make density`` measures it. It reads the layers and limits from the kit's
density deck (``met_min_ca_density.lydrc`` in the PDK's KLayout folder) at
run time and measures the GDS as that deck does: the datatypes of li1 and
met1 to met5 that the deck names (drawing and pins, not labels or cuts),
together with the fill layers, merged, over the chip boundary (235/4). The deck states each limit as a minimum clear area,
so the maximum metal density is 60% on li1 and met1 to met4 and 76% on
met5, over the whole die.

The check also measures windows of 700 x 700 um stepped by 70 um, the
window that SkyWater's periphery rules give for their pattern-density rules
(m1.pd.2a, m1.pd.2b and the like). At the top and right edges of the die the
last windows are cut to the die (672 um and 665 um). The check fails where a
layer is above the kit's maximum over the die, and where the GDS, its chip
boundary or any of the six layers is missing. ``make density-faults`` shows
this on a missing GDS, on a small GDS without li1 and on one with met2 at
70%, each of which fails it.

Results
-------

``make density`` in the release run (runs/signoff.rst, commit 69283c4), on
its routed GDS. The layout of commit d98a319, before the hold repair at
global route, gave the same die figures within 0.1 point.

.. list-table::
   :header-rows: 1

   * - Layer
     - Die
     - Kit's maximum (rule)
     - Lowest window
     - Highest window
   * - li1
     - 15.1%
     - 60% (li1.pd.1d)
     - 6.8%
     - 28.8%
   * - met1
     - 21.1%
     - 60% (m1.pd.1d)
     - 17.3%
     - 30.9%
   * - met2
     - 8.7%
     - 60% (m2.pd.1d)
     - 0.6%
     - 16.2%
   * - met3
     - 6.1%
     - 60% (m3.pd.1d)
     - 2.2%
     - 15.4%
   * - met4
     - 6.6%
     - 60% (m4.pd.1d)
     - 3.8%
     - 13.0%
   * - met5
     - 6.2%
     - 76% (m5.pd.1d)
     - 5.5%
     - 6.7%

Every layer passes. The kit's deck run in place on the same GDS
(``klayout -b -r`` with the deck) printed the same die figures as clear
areas, for example ``m1_ca_density is 0.7894``, that is 21.1% of met1.
The lowest windows of li1 and met2 to met4 lie at the east end of the die
(windows from x = 2030 um or 2100 um).

What the fill must still do
---------------------------

The kit's deck states no minimum density, and the block is far below its
maximum, so the block passes every density rule that the kit codes. SkyWater's
periphery rules also list a minimum pattern density for met1 to met4
(m1.pd.1 to m4.pd.1, "Min MMx_oxide_Pattern_density", 0.7, in those 700 um
windows). They are recommended rules, and the kit's KLayout deck marks them
as not coded. Without fill the block cannot meet any such minimum: met2 to
met5 lie between 0.6% and 16% in every window. The chip's fill must
therefore bring each layer up to whatever minimum the foundry applies, in
every window, while keeping each layer under the kit's maximum (fill counts
towards it, since the deck reads the fill layers too). The sign-off's
``decks.density`` setting runs the kit's density rules once fill is in the
GDS.

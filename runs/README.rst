Runs
====

One row per run that decided something. Timing is at the slow corner
(ss, 1.60 V, 100 C) with 5% OCV, 0.38 ns setup uncertainty, scan flops and
clock gates in. Placed figures use ideal clocks and placement parasitics.
Cells exclude taps and fill. The record of each run is the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, utilization
   * - `tap count <tap_count.rst>`_ T = 3
     - 869d813 (RTL)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,014 synthesized
   * - `tap count <tap_count.rst>`_ T = 4
     - 869d813 (RTL)
     - detailed placement
     - -0.172
     - -0.355
     - not run
     - not run
     - not run
     - 58,431, 46.2%
   * - `tap count <tap_count.rst>`_ T = 5
     - 869d813 (RTL)
     - floorplan (power grid stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,355 synthesized, 44.5% at floorplan
   * - `placed timing <placed_timing.rst>`_ first
     - ae0dcaa
     - detailed placement
     - -0.537
     - -3.416
     - not run
     - not run
     - not run
     - 56,456, 46.2%
   * - `placed timing <placed_timing.rst>`_ second
     - fc52146
     - detailed placement
     - -0.374
     - -1.143
     - not run
     - not run
     - not run
     - 56,058, 46.3%

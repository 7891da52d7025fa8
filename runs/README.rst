Runs
====

This folder keeps the runs of the physical flow that decided something. The
table lists each run, and the record named in its last column gives the
tool's own lines, the diagnosis and the change that followed.

Timing is at the slow corner with the level's functional SDC and ideal
clocks, after detailed placement. Hold is the fast corner's worst slack with
ideal clocks, before any hold repair. No run has been routed yet, so the
overflow column gives global placement's final routing congestion estimate
(RUDY, 1.0 is full) in place of the router's overflow, and there is no DRC
count. Area is the standard-cell area, taps and repair buffers included, and
cells exclude macros and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - 1
     - camas_slice
     - synthesis, flat
     - 
     - 
     - 
     - 
     - 
     - 9,340
     - 79,743
     - ``synthesis_hierarchy``
   * - 2
     - camas_slice
     - synthesis, hierarchical
     - 
     - 
     - 
     - 
     - 
     - 8,138
     - 68,053
     - ``synthesis_hierarchy``
   * - 3
     - camas_delivery
     - placement
     - -32.3
     - -459.4
     - -15.5
     - 1.12
     - 
     - 3,794
     - 23,030
     - ``first_placement``
   * - 4
     - camas_slice
     - placement
     - -517.9
     - -1,343,678
     - -19.2
     - 1.10
     - 
     - 8,645
     - 72,643
     - ``first_placement``
   * - 5
     - camas_evs
     - placement
     - +117.2
     - 0
     - +13.8
     - 
     - 
     - 
     - 4,145
     - ``first_placement``
   * - 6
     - camas_delivery
     - floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``supply_pins``
   * - 7
     - camas_evs
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top_power_vias``
   * - 8
     - camas_slice
     - floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``floorplan_check_fault``
   * - 9
     - camas_slice
     - placement, hierarchical
     - -488.2
     - -1,280,222
     - -19.0
     - 
     - 
     - 9,417
     - 78,878
     - ``synthesis_hierarchy``
   * - 10
     - camas_slice
     - placement, flat
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``synthesis_hierarchy``
   * - 11
     - camas_delivery
     - placement
     - +3.1
     - 0
     - -16.4
     - 1.10
     - 
     - 3,789
     - 22,967
     - ``first_placement``
   * - 12
     - camas_slice
     - placement
     - -409.4
     - -1,045,878
     - -18.9
     - 1.09
     - 
     - 8,882
     - 74,292
     - ``first_placement``
   * - 13
     - camas_evs
     - placement
     - +138.2
     - 0
     - +14.1
     - 1.35
     - 
     - 571
     - 4,046
     - ``first_placement``

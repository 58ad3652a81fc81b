====
Runs
====

One row for each run that decided something. Figures are setup slack at the slow corner with 5% OCV
and 0.25 ns uncertainty from the committed constraints, hold slack at the fast corner, global-route
overflow, router DRC markers and utilization (standard cells and macros over the core, the top
without the lanes). A dash means the stage did not produce the figure. Each run has a record beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS slow (ns)
     - TNS (ns)
     - hold WNS fast (ns)
     - overflow
     - DRC
     - utilization
     - cell area (um2)
   * - trial_place
     - 7e70bc8
     - cgt_lane
     - placement
     - +1.049
     - 0
     - -
     - -
     - -
     - 47.0%
     - 152,829
   * - trial_place
     - 7e70bc8
     - altair_cgt
     - placement
     - +1.175
     - 0
     - -
     - -
     - -
     - 48.3%
     - 151,345
   * - altair_cgt_place_1 (before)
     - 7e70bc8
     - altair_cgt
     - placement, quick global route
     - +1.175
     - 0
     - -
     - 15,851 tracks, 3.9% of the die
     - -
     - 48.3%
     - 151,345
   * - altair_cgt_place_1
     - ad0762d
     - altair_cgt
     - placement, quick global route
     - +0.162
     - 0
     - -
     - 830 tracks, 0.4% of the die
     - -
     - 48.1%
     - 147,451
   * - altair_cgt_place_1
     - ad0762d
     - cgt_lane
     - placement, quick global route
     - +1.130
     - 0
     - -
     - 523 tracks, 0.0% of the die
     - -
     - 46.9%
     - 151,372

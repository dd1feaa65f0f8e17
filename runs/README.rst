Runs
====

One row for each run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, unless a row says otherwise. Setup slack before the clock tree uses ideal clocks and placement-estimated parasitics. Areas are standard-cell areas in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - trial synthesis, LANES = 16 and 8
     - ec5b99d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 51,278 (16 lanes), 40,832 (8 lanes)
     - `trial_synthesis.rst <trial_synthesis.rst>`_
   * - first placement
     - ec5b99d
     - detailed placement
     - +25.0
     - 0
     - not timed
     - 
     - 
     - 88,154 placed cells, 11,922 um2
     - `placement.rst <placement.rst>`_

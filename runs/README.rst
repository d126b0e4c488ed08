Brayer-POA runs
===============

One line per layout run that decided something. Timing is func mode at the SS
corner with 5% OCV and 40 ps of setup uncertainty; hold is at FF. A dash means
the run did not reach that stage. Each record gives the failing paths, the
diagnosis and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - ab2e763
     - synthesis
     - -216 (synthesis estimate)
     - -96,961
     - -
     - -
     - -
     - 10,577
     - 001-first-synthesis.rst
   * - 002a
     - b744b34
     - placement
     - -52.8
     - -157.8
     - -
     - -
     - -
     - -
     - 002-first-placement.rst
   * - 002b
     - ab2e763
     - placement
     - 0
     - 0
     - -
     - -
     - -
     - 12,306
     - 002-first-placement.rst

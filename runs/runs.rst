Runs
====

One row for each run that decided something. Times are at SS in ``func``.
Hold, overflow and DRC are empty until a run reaches clock-tree synthesis and
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``lanes16``
     - 5b05bd1
     - synthesis
     -
     -
     -
     -
     -
     - 14,898
     - Lane count
   * - ``lanes8``
     - 5b05bd1
     - synthesis
     -
     -
     -
     -
     -
     - 14,232
     - Lane count
   * - ``snap3``
     - 5b05bd1 with later scatter and gather edits
     - placement
     - -657 at global placement, 0 after repair
     - -240.3, then 0
     -
     -
     -
     - 15,364
     - Placement at 0.938 ns
   * - ``pnr8``
     - 6b49666
     - placement
     - -300 at global placement, 0 after repair (+26)
     - -9.1, then 0
     -
     -
     -
     - 12,637 before scan
     - Placement at 0.938 ns, Queue structure

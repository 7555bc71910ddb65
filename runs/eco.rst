Top-level revision
==================

The revision moves the ``grad_in_`` pins to the east half of the north edge
and tightens the jagged input and the dense output to 50% outside the block.
It was first timed on the routed database of run ``gate`` with the revised
constraints and nothing else changed:

::

   mode   corner    setup_wns    setup_tns     hold_wns     hold_tns
   func   slow          -89.7       -251.0         31.9          0.0

   Endpoint                                   Required  Actual    Slack
   u_scatter.beats_taken[11]$_DFF_P_/D         1149.27  1238.93   -89.66

The failing paths start at ``jag_in_tvalid``, which reaches the scatter's
12-bit beat count through its port buffer and a carry chain of 14 cells, so
the extra 10% of the period fell on a path that had 4 ps to spare in the base
run. The dense outputs kept 103 ps at 50%, and the ``grad_in_`` paths 68 ps
before the pins moved.

A trial that only moved the pins left the ``grad_in_`` paths 82 ps to spare at
SS, but 31 pin nets of 42 fF broke the 320 ps slew limit. A second trial that
moved each pin's first cell below the bank row and repaired every wire longer
than 60 um buffered 5,237 nets over the whole block, far beyond the 5% that the
revision may change. The script therefore moves the pins alone, repairs slew
where it fails, and repairs setup on the failing paths only (``-few_cells``).
That sized 26 cells of the beat-count path. Hold repair without a margin still
padded 1,372 endpoints that met hold too narrowly, with 1,137 delay cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``gate``, revised constraints
     - Run ``eco``
   * - Setup at SS, flow
     - -89.7 ps
     - +18.7 ps
   * - Hold at FF, flow
     - +11.8 ps
     - +10.8 ps
   * - Router violations
     - 0
     - 0
   * - Setup and hold in sign-off (``slack``)
     - 
     - +18.0 ps at SS, +10.2 ps at FF, 48 of 48 items
   * - Standard cells added, resized, moved
     - 
     - 1,289, 116, 84 of 104,462 (1.43%)
   * - ``idle_power_pct``
     - 6.1%
     - 6.0%

The cell counts come from the own check ``eco_cells_pct``, which compares the
two final DEFs and leaves fill and taps out. The sign-off's ``frozen`` check
found the clock tree, the logic and the outline unchanged.

A first sign-off of run ``eco`` ran only the checks ``slack``, ``electrical``
and ``frozen`` (``--only``), which passed. The whole sign-off (``signoff run
signoff/chartres_jde_eco.toml -D run=eco -D base=gate -j 3 --record``, started
beside the base run's) then passed 24 checks: lock, size, structure, design,
bench, placement, crossings, coverage, frozen, equiv, lvs, rtl, grid,
electrical, parasitics, slack, corners, power, gatesim, macros, ir, routing,
drc and mutants. The drop tool's log read 2.70% on VDD and 2.41% on VSS. Its
timing audit of the functional mode finished after 2 hours, but with three
cores the audit of the shift mode only started then, and it had not finished
when this record was written. So ``sdc``, ``exceptions``, ``constrained``,
``clocks``, ``goals`` and ``record`` are not judged, nothing is recorded for
the revision in runs/signoff.csv, and the revision is not signed off. The next
whole run should use ``-j 8``, with which the two audits run side by side.

First sign-off run
==================

Run ``run9`` took the placed design of commit 6b49666 through the clock tree,
routing, the final database and the GDS, and the whole sign-off command ran on
it (``signoff run signoff/chartres_jde.toml -D run=../pnr2/run9 -j 8``). It
was stopped after 80 minutes, with the timing audits, routing and clock checks
still running, once every failure it had shown was understood.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    5 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  placement    3 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   12 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  drc          3 of 4 items passed
   PASS  ir           2 of 2 items passed

Setup and hold passed in both modes at every corner, with the worst setup
slack +16.6 ps at SS. Static drop on VDD was 2.6% against the 3% limit, fed at
the 111 points where M8 straps 45 um apart would cross the block's M7 straps.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - structure: 13 unread inputs
     - ``reg_wdata`` bits 10 to 15 and 24 to 30 hold no field
     - listed under ``[[allow]]`` with that reason
   * - placement: region placement of 56 cells
     - hold cells added after the port-register strips were drawn, and the
       strips of ``jag_in_`` and ``len_in_`` overlapped by 3 um
     - strips end at their own pins; the clock-tree stage cuts back any
       overlap before repair
   * - electrical: 40 ports meet logic with no buffer
     - ``tlast``, ``tvalid`` and register-port inputs fan out to logic
     - every port buffered at the clock-tree stage, buffers kept by repair
   * - rtl: two registers differ from the RTL
     - the layout was built from a netlist older than the reset of the two
       ``tlast`` flops
     - layout rebuilt from the current synthesis
   * - drc: 32 markers of M4.S.2
     - the GDS merge drew the SRAMs' pin shapes as metal 24 nm from their
       supply pins; one further router marker came from the two row-bounds
       memories abutting
     - pin shapes of macros left to their own GDS; the memories stand 1 um
       apart

The hold repair of this run added 10,724 cells in the final database of the
following run ``mk3``, against the plan's estimate of five a bank input
(5,920). Only 1,800 of them lead to the SRAM inputs (1.4 an input, since the
SRAM clock pins hang on the register tree); 5,695 lead to scan inputs, which
are timed at the shift clock with the flow's ``scan_en`` left free.

Run ``main``
------------

Run ``main`` (commit 7564e54) carries all five fixes and was built from a
clean checkout with ``make gds``. Its whole sign-off
(``signoff run signoff/chartres_jde.toml -D run=main -j 10``) took 125
minutes.

.. code-block:: text

   PASS  lock, design, size, structure, bench, coverage, crossings, equiv,
         placement, mutants, gatesim, rtl, grid, lvs, macros, parasitics,
         electrical, slack (48 of 48), corners, power, ir, routing, goals
   FAIL  drc          3 of 4 items passed
   ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL chartres_jde (not signed off): 23 passed; failed: drc, clocks,
         sdc, constrained, exceptions, record
   figures: bench_throughput_pct=99 synth_cells=79909 die_area_um2=57944
         core_area_um2=56894 cell_area_um2=15834 wire_length_um=1.1559e+06
         power_mw=111.15 period_ns=0.938 setup_slack_ns=0.012276
         hold_slack_ns=0.009418

Structure, placement, electrical and rtl, which failed in ``run9``, now pass.

* drc: 18 markers of M4.S.2, each where a wire ends on a memory pin. The
  memories have no layout, and the merge drew their LEF abstract, whose supply
  pins stand 24 nm from the signal pins on M4. The merge now leaves the
  memory cells empty, as the stock flow does (commit deb1bb9). On that GDS
  ``signoff run ... --only drc,lvs`` gives ``PASS drc 3 of 3`` and
  ``PASS lvs 7 of 7``.
* sdc, exceptions, constrained and clocks: the timing audit session at
  ``func`` and SS had not finished after 60 minutes (patience 3), with the
  warning STA-1010 (no common period of ``clk`` and ``reg_clk``) repeated.
  The early sign-off passes sdc, constrained and exceptions on the placed DEF
  in CI. The cause of the long audit was not found in this session.
* record: runs/signoff.csv has no row yet, since a recorded run needs the
  audit above.

The open items stand in signoff/pending.


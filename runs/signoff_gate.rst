Sign-off of run gate
====================

Run ``gate`` is the layout of commit 199c13a, built with ``make gds
RUN=gate``. The whole sign-off ran on it twice with ``signoff run
signoff/chartres_jde.toml -D run=gate -j 8 --record``, which also writes the
figures in runs/signoff.csv.

The first run (commit 7dbdd48 of the configuration, patience 8) was the first
whose timing audit finished: its port census took 2 hours 15 minutes, against
the 60-minute time-out that had stopped it on run ``main``. It passed every
item of ``sdc``, ``exceptions``, ``constrained`` and ``clocks``, and each of
them failed only on its row in the pending list, under which nothing failed
any more. The run was stopped there, the pending list emptied (commit
ac2594a) and the second run started. It ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chartres_jde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the report:

.. code-block:: text

   setup/func/SS        0.006105 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   hold/func/SS         0.031109 ns, u_scatter.u_bounds.rows[4]$_DFFE_PP_/QN to u_scatter.u_decode.rows_q[4]$_DFF_P_/D
   port_skew/func/SS/clk   0.035858 ns (at most 0.0469), 0 of 3438 port registers over
   slew/func/TT         38.826 ps (at most 60), 0 of 21809 pins over
   drop/VDD             2.6514 % (at most 3), 18.6 mV at clkbuf_memory_13 (187.218, 283.77)
   drop/VSS             2.3254 % (at most 3), 16.3 mV at clkbuf_memory_12 (187.218, 283.5)
   opens                0 of 107142 signal nets open
   total                111.4 mW on the run test=workload, mode func, corner TT

The worst hold slack over all corners is +11.3 ps (``hold_slack_ns`` in
runs/signoff.csv). The worst setup path starts at ``jag_in_tvalid`` and runs
through the scatter's beat count, the same path that the top-level revision
tightens. The drc check passed on the GDS with empty SRAM cells, so the
SRAMs' own layout is not part of it. The SRAMs have a typical view only, so
their paths, power and IR drop are estimates, as the report notes.

Top-level revision
==================

The revision moves the ``grad_in_`` pins to the east half of the north edge
and tightens the jagged input (values ``jag_in_`` and lengths ``len_in_``)
and the dense output to 50% outside the block. It is a script
(``flow/eco.tcl``) on the routed database of the base; ``make gds RUN=eco
BASE_RUN=main`` builds it on run ``main``, and the trials below ran on run
``gate`` (``BASE_RUN=gate``), whose layout the release runs rebuilt with the
same figures.

Before the script
-----------------

The base layout (run ``gate``) was first timed with the revised constraints
and nothing else changed. The flow's timer read, at SS in ``func``:

::

   mode   corner    setup_wns    setup_tns     hold_wns     hold_tns
   func   slow          -89.7       -251.0         31.9          0.0

   Endpoint                                   Required  Actual    Slack
   u_scatter.beats_taken[11]$_DFF_P_/D         1149.27  1238.93   -89.66

Sign-off's slack check on the same layout with the revision's configuration
(``signoff run signoff/chartres_jde_eco.toml -D run=gate --only slack``, in a
run that was stopped after its functional-mode timing) read -87.7 ps at SS,
four failing endpoints, all bits 8 to 11 of the scatter's beat count from
``jag_in_tvalid``. That input reaches the count through its port buffer and a
carry chain of 13 gates (``make port-logic``). The lengths go straight to
registers and keep 171 ps at 50%; the dense outputs keep 104 ps, and the
``grad_in_`` paths 67 ps before the pins move.

The first script and the present one
------------------------------------

The first script (commit 58c95e9) read the base's extracted parasitics, moved
the pins, and then estimated every net again from global routes before its
repairs. Its hold repair, without a margin, still padded 1,372 endpoints that
met hold narrowly on those estimates, with 1,137 delay cells, and in all it
added 1,289 cells, resized 116 and moved 84 (1.43%).

The present script routes and extracts the moved nets before anything is
repaired, so every net is timed on extracted wires, and repairs on extracted
parasitics: setup under a margin with no cell moved, no logic rebuilt and no
register copied, hold only at ends that miss, with no padding. Two trials
settled its two settings:

- Without a setup margin (run ``eco2``), the repair stopped at +0.5 ps and the
  final database read +1.8 ps at SS, less than the gap between the flow's
  extraction and sign-off's.
- With a 12 ps margin (run ``eco3``), setup read +16.2 ps and 0.05% of the
  cells changed, but sign-off's ``frozen`` check failed on the clock tree:
  legalising a resized cell had shifted the SRAM clock buffer
  ``clkbuf_memory_11`` by 0.27 um. The script now holds the clock tree's
  cells and sinks in place (23,238 instances) during the repairs.

That script (commit 39dbfd6) passed sign-off's ``frozen``, ``slack`` and
``corners`` in the first release run (runs/release.rst), but failed its
``electrical`` check on slew at SS:

::

   fail slew/func/SS: 3 pins over; worst hold23062/A 0.3263 ns (at most 0.32), hold22943/A 0.3257 ns (at most 0.32)

Both are the first cells of moved ``grad_in_tdata`` nets, which now run up to
150 um from the north edge to the old port registers. The flow's timer read
310.9 and 308.1 ps on them, under the limit, so neither its own limit report
nor the slew repair inside the timing repair saw them: sign-off reads these
port-driven nets' slew up to 5% higher. The present script (commit 123f9b6)
repairs the ``grad_in_`` nets alone to a 10% slew margin, with every other net
held so that the base's nets and delay cells stay as built, then legalises,
routes and extracts the buffered nets before the timing repairs. It buffered
12 of the pin nets, and the worst of their loads reads 285 ps in the flow
(314 ps before). Sign-off's ``electrical`` and ``frozen`` checks, run alone on
that layout (``--only electrical,frozen``), passed: 13 of 13 and 5 of 5
items. The worst slew at SS is now 0.3198 ns, 0.2 ps under the limit, at
``hold20436/Y``: a delay cell of the base on an address input of bank 5 in
the north row, below the moved pins' new wires. Its cell and wires are those
of the base, where no pin reads over 0.2841 ns; sign-off's extraction adds
the new neighbours' coupling to its net, and the flow's timer reads 309 ps.
The script's slew repair holds every net but the pin nets, so this pin keeps
no margin; it is listed as a weakness of the revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout, revised constraints
     - First script (58c95e9), on run ``gate``
     - Script of 39dbfd6, on run ``gate``
     - Present script (123f9b6), on run ``main`` of release run 2
   * - Setup at SS, flow
     - -89.7 ps
     - +18.7 ps
     - +12.8 ps
     - +15.9 ps
   * - Setup at SS, sign-off
     - -87.7 ps
     -
     - +10.4 ps (release run 1)
     - +14.1 ps
   * - Hold at FF, flow
     - +11.8 ps
     - +10.8 ps
     - +11.8 ps
     - +11.8 ps
   * - Hold at FF, sign-off
     - +11.3 ps
     -
     - +11.1 ps (release run 1)
     - +10.9 ps
   * - Worst slew at SS, sign-off (limit 0.32 ns)
     - 0.2841 ns
     -
     - 0.3263 ns, 3 pins over (release run 1)
     - 0.3198 ns
   * - Hold cells (``hold*``)
     - 12,009
     - 13,193
     - 12,009
     - 12,009
   * - Standard cells added, resized, moved
     -
     - 1,289, 116, 84 of 104,462 (1.43%)
     - 5, 17, 23 of 104,462 (0.04%)
     - 12, 17, 15 of 104,462 (0.04%)
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - ``idle_power_pct``
     - 6.1%
     - 6.0%
     - 6.1% (1.890 of 30.892 mW)
     - 6.1% (1.891 of 30.897 mW)

The base layout's sign-off figures in the first column are those of the base
with the revised budgets (setup) and of the base's own sign-off (hold, slew:
release run 2, run ``main``).

With the present script the pins' slew repair buffers 12 of the long pin nets,
the setup repair finds the endpoints under the 12 ps margin and closes them by
sizing (17 cells end with another size than in the base), and the hold repair
finds no end that misses, so no delay cell is added. Detailed routing of the
moved and buffered nets and of the repairs left no violation.

Own checks of run ``eco`` in release run 2 (``make signoff``):

::

   eco_cells_pct: PASS, 0.04% (12 added, 17 resized, 15 moved, 0 removed of 104462 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: FAIL, power analysis of the load window exited with 1, see build/checks/idle_power_eco/load_power.rpt

The idle-power check could not read its windows there (runs/release.rst
gives the cause); repeated on the same layout with the fixed window cutter
(commit 7cb0631) it passed:

::

   idle_power_pct: PASS, 6.1% (idle 1.891 mW, load 30.897 mW), limit 15%

Sign-off
--------

The revision's whole sign-off ran in release run 2 (``signoff run
signoff/chartres_jde_eco.toml -D run=eco -D base=main -j 6 --record``, through
``make signoff ECO_SIGNOFF_FLAGS=--record``) and ended in SIGNOFF PASS, with
all four timing audits (``sdc``, ``constrained``, ``clocks``, ``exceptions``)
run side by side with the base's:

::

   SIGNOFF PASS chartres_jde_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   setup/func/SS        0.014061 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   hold/func/FF         0.010875 ns, jag_in_tdata[457] to u_scatter.g_input[1].data[457]$_DFF_P_/D
   slew/func/SS         0 pins over; worst hold20436/Y 0.3198 ns (at most 0.32)
   port_skew/func/SS/clk   0.035588 ns (at most 0.0469), 0 of 3438 port registers over
   drop/VDD             2.7293 % (at most 3), 19.1 mV at clkbuf_memory_13 (187.218, 283.77)
   drop/VSS             2.4679 % (at most 3), 17.3 mV at clkbuf_memory_12 (187.218, 283.5)
   frozen               clock_tree 0, logic 0, outline 0, pins 0 changes (the 515 grad_in_ pins excepted)
   equiv, rtl           6 of 6, 7 of 7 items passed
   drc                  3 of 3 items passed
   total                111.5 mW on the run test=workload, mode func, corner TT

Its 18 figures are in runs/signoff.csv under ``chartres_jde_eco``. Release run 3
(``make signoff`` from a clean checkout of commit 6dba329) rebuilt the
revision and signed it off again with those figures compared:

::

   SIGNOFF PASS chartres_jde_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the same report lines as above, and every own check of the revision
passed, the idle power among them:

::

   eco_cells_pct: PASS, 0.04% (12 added, 17 resized, 15 moved, 0 removed of 104462 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: PASS, 6.1% (idle 1.891 mW, load 30.897 mW), limit 15%

Release runs
============

A release run rebuilds both revisions from a clean checkout with one ``make
signoff`` and signs both off, as a new user would: the project cloned into a
new folder, ``build/`` linked to an empty folder, on 15 cores with 47 GB of
memory. Runs 1 to 3 (release 1.0) had 32 GB of swap beside it; run 4 had
20 GB, and run 5, the release of 1.1, none. Runs 1 and 2 used ``make signoff
ECO_SIGNOFF_FLAGS=--record``: the base's sign-off compares its figures with
runs/signoff.csv, and the revision's writes its own, since the file held none
of the revision before. Run 3 used ``make signoff`` alone. The clones of runs 1 to 3 had no locked
limits beside them, so the sign-off's ``lock`` check read N/A there;
``signoff lock`` in the working checkout passed at the same commits.

Release run 1 (commit 067e19a): the revision failed
----------------------------------------------------

Started 2026-12-22 at 02:10:17 UTC. Synthesis, the base layout to GDS and its
views ended at 02:16, the revision and its views at 02:20, and both whole
sign-offs started then, side by side (8 and 6 jobs).

- At 02:37 the checkout was moved forward to commit 58ba128, which changes
  only the Makefile: each run's idle-power check gets a build folder of its
  own. In commit 067e19a the two checks shared one folder, and ``make
  signoff`` starts them side by side, so they could have overlapped. No
  built file depends on the Makefile.
- The revision's sign-off ended at 03:32 in SIGNOFF FAIL, on ``electrical``
  alone (27 checks passed, the timing audits ``sdc``, ``constrained``,
  ``clocks`` and ``exceptions`` among them):

  ::

     fail slew/func/SS: 3 pins over; worst hold23062/A 0.3263 ns (at most 0.32), hold22943/A 0.3257 ns (at most 0.32)

  The cause and the fix are in the record Top-level revision (runs/) and in
  the design review (E-5).
- The base's sign-off had passed its first 20 checks (``corners`` at 02:45;
  nothing had failed) when it was stopped at 03:13 to free the machine for
  release run 2, which signs off the same base layout again.
- The own checks ran to the end and all passed:

  ::

     reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
     utilization_pct: PASS, 45.99% (cells 14234.6 um2, macros 11938.1 um2, core 56908.9 um2), target 46% within 1 point
     floorplan check: 29 passed, 0 failed
     slvt_pct: PASS, 4.7% SLVT (4212 of 89071 standard cells, LVT 14038, RVT 70821), limit 32%
     scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
     idle_power_pct: PASS, 6.1% (idle 1.876 mW, load 30.760 mW), limit 15%
     eco_cells_pct: PASS, 0.04% (5 added, 17 resized, 23 moved, 0 removed of 104462 standard cells), limit 5%
     eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
     eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
     scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
     idle_power_pct: PASS, 6.1% (idle 1.890 mW, load 30.892 mW), limit 15%

- ``make signoff`` ended at 03:46 with exit status 2.

Its layouts equal the recorded runs ``gate`` and ``eco`` of commits 199c13a
and 39dbfd6 in every figure that the flow reports (setup +4.1 and +12.8 ps at
SS, hold +11.8 ps at FF, 28,089 and 28,091 um2).

Release run 2 (commit 123f9b6): both sign-offs passed, one own check stopped
----------------------------------------------------------------------------

Commit 123f9b6 adds the slew repair of the moved pins' nets to the revision's
script; nothing else differs from the first run's final commit. Started
2026-12-22 at 03:12:48 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Synthesis
     - 03:13:01
   * - Base (run ``main``): floorplan, placement, tree, routing, final
     - 03:13:05, 03:13:25, 03:14:18, 03:15:10, 03:15:16
   * - Base GDS and views
     - 03:17:50, 03:18:23
   * - Revision (run ``eco``): script on the base's final database, final
     - 03:19:15, 03:19:19
   * - Revision GDS and views
     - 03:21:55, 03:22:25
   * - Base sign-off (8 jobs): SIGNOFF PASS, record compared
     - 04:32:31
   * - Revision sign-off (6 jobs): SIGNOFF PASS, recorded
     - 04:34:10
   * - ``make signoff`` as a whole, own checks included: exit status 2
     - 04:44:48

.. list-table:: The flow's figures of the final databases
   :header-rows: 1

   * - Figure
     - Run ``main``
     - Run ``eco``
   * - Setup at SS
     - +4.1 ps
     - +15.9 ps
   * - Hold at FF
     - +11.8 ps
     - +11.8 ps
   * - Design area
     - 28,089 um2
     - 28,091 um2
   * - Router violations
     - 0
     - 0

The verdicts:

::

   SIGNOFF PASS chartres_jde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chartres_jde_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The base's ``record`` check passed 20 of 20 items against runs/signoff.csv;
the revision's wrote its 18 figures there (committed in 6dba329). Lines of the
two reports:

::

   base      setup/func/SS     0.006105 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   base      hold/func/FF      0.011266 ns, jag_in_tdata[457] to u_scatter.g_input[1].data[457]$_DFF_P_/D
   base      slew/func/SS      0 pins over; worst scan_enable_chain_14_leaf_2_buffer/A 0.2841 ns (at most 0.32)
   base      drop/VDD, VSS     2.6514 %, 2.3254 % (at most 3)
   base      power total       111.4 mW on the run test=workload, mode func, corner TT
   revision  setup/func/SS     0.014061 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   revision  hold/func/FF      0.010875 ns, jag_in_tdata[457] to u_scatter.g_input[1].data[457]$_DFF_P_/D
   revision  slew/func/SS      0 pins over; worst hold20436/Y 0.3198 ns (at most 0.32)
   revision  drop/VDD, VSS     2.7293 %, 2.4679 % (at most 3)
   revision  power total       111.5 mW on the run test=workload, mode func, corner TT
   revision  frozen            clock_tree, logic, outline, pins: 0 changes; 0 frozen.except names that match no change
   both      port_skew/func/SS/clk  0.0359 and 0.0356 ns (at most 0.0469), 0 of 3438 port registers over
   both      goals             die_area_um2 57959 (at most 57959)

The own checks:

::

   reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
   utilization_pct: PASS, 45.99% (cells 14234.6 um2, macros 11938.1 um2, core 56908.9 um2), target 46% within 1 point
   floorplan check: 29 passed, 0 failed
   slvt_pct: PASS, 4.7% SLVT (4212 of 89071 standard cells, LVT 14038, RVT 70821), limit 32%
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: PASS, 6.1% (idle 1.876 mW, load 30.760 mW), limit 15%
   eco_cells_pct: PASS, 0.04% (12 added, 17 resized, 15 moved, 0 removed of 104462 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: FAIL, power analysis of the load window exited with 1, see build/checks/idle_power_eco/load_power.rpt

The revision's idle-power check failed as a check that could not run: the
power reader stopped with ``Error: window_power.tcl, 20 stoll`` in
``read_vcd`` on both windows, and again when the check was repeated alone.
The revision's 12 new buffers shifted the simulator's signal identifiers, so
the bench's real variables got ``##2!`` and ``$#2!``; the same idle window
with its real variables taken out read 1.891 mW. Commit 7cb0631 makes the
window cutter leave real variables out (tests/test_vcd_window.py), and the
check repeated with it on this run's revision (``python3
scripts/check_idle_power.py`` on run ``eco`` of release run 2, at commit
7cb0631) passed:

::

   idle_power_pct: PASS, 6.1% (idle 1.891 mW, load 30.897 mW), limit 15%

Because an own check failed inside it, release run 2 does not release; release
run 3 repeats the whole ``make signoff``.

Release run 3 (commit 6dba329): the release
-------------------------------------------

Commit 6dba329 is commit 123f9b6 with the window cutter's fix and the
revision's record. Started 2026-12-22 at 05:05:36 UTC with ``make signoff``
(no options), so both levels compare their figures with runs/signoff.csv. It
ended at 06:47:16 UTC, after 1 hour 42 minutes, with exit status 0: both
levels in SIGNOFF PASS, both records holding, and every own check passing.
The clone's files were unchanged at the end (``git status`` empty).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Synthesis
     - 05:05:57
   * - Base (run ``main``): floorplan, placement, tree, routing, final
     - 05:06:02, 05:06:51, 05:08:27, 05:09:57, 05:10:05
   * - Base GDS and views
     - 05:13:15, 05:14:01
   * - Revision (run ``eco``): script on the base's final database, final
     - 05:15:08, 05:15:13
   * - Revision GDS and views
     - 05:18:22, 05:19:17
   * - Base sign-off (8 jobs)
     - 06:31:56
   * - Revision sign-off (6 jobs)
     - 06:34:54
   * - Base own checks, revision own checks
     - 06:44:40, 06:47:16

The flow's figures of both final databases equal release run 2's (setup
+4.1 and +15.9 ps at SS, hold +11.8 ps at FF, 28,089 and 28,091 um2, no
router violation).

::

   SIGNOFF PASS chartres_jde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chartres_jde_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both ``record`` checks passed 20 of 20 items. The report lines equal release
run 2's, item for item:

::

   base      setup/func/SS     0.006105 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   base      hold/func/FF      0.011266 ns, jag_in_tdata[457] to u_scatter.g_input[1].data[457]$_DFF_P_/D
   base      slew/func/SS      0 pins over; worst scan_enable_chain_14_leaf_2_buffer/A 0.2841 ns (at most 0.32)
   base      drop/VDD, VSS     2.6514 %, 2.3254 % (at most 3)
   base      power total       111.4 mW on the run test=workload, mode func, corner TT
   revision  setup/func/SS     0.014061 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   revision  hold/func/FF      0.010875 ns, jag_in_tdata[457] to u_scatter.g_input[1].data[457]$_DFF_P_/D
   revision  slew/func/SS      0 pins over; worst hold20436/Y 0.3198 ns (at most 0.32)
   revision  drop/VDD, VSS     2.7293 %, 2.4679 % (at most 3)
   revision  power total       111.5 mW on the run test=workload, mode func, corner TT
   revision  frozen            clock_tree, logic, outline, pins: 0 changes; 0 frozen.except names that match no change
   both      port_skew/func/SS/clk  0.0359 and 0.0356 ns (at most 0.0469), 0 of 3438 port registers over
   both      goals             bench_throughput_pct 99 (at least 90), die_area_um2 57959 (at most 57959)

The own checks:

::

   reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
   utilization_pct: PASS, 45.99% (cells 14234.6 um2, macros 11938.1 um2, core 56908.9 um2), target 46% within 1 point
   floorplan check: 29 passed, 0 failed
   slvt_pct: PASS, 4.7% SLVT (4212 of 89071 standard cells, LVT 14038, RVT 70821), limit 32%
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: PASS, 6.1% (idle 1.876 mW, load 30.760 mW), limit 15%
   eco_cells_pct: PASS, 0.04% (12 added, 17 resized, 15 moved, 0 removed of 104462 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: PASS, 6.1% (idle 1.891 mW, load 30.897 mW), limit 15%

The views of both revisions were built (``build/pnr/main/views``,
``build/pnr/eco/views``: GDS, LEF, Liberty and SPEF at SS, TT and FF, the
netlist, the SDC of each mode); none is committed.

Other steps on the same builds
------------------------------

- ``make cell-report RUN=main`` (release run 1): the tables of the
  specification's Sizing section, equal to run ``gate``'s (104,462 laid-out
  standard cells; 79,536 synthesized).
- ``make port-logic RUN=main`` and ``RUN=eco`` (release run 1):
  ``jag_in_tvalid`` (depth 13) at +3.2 ps with the base budgets on the base
  layout, -90.6 ps with the revised budgets on it, and +12.0 ps on the revised
  layout.
- The revision's LEF (both runs) has the 515 ``grad_in_`` pins on M5 at the
  north edge, x = 103.74 to 201.47 um, on the east half of the 203.472 um
  width.
- ``.ci/run`` on another clean clone of commit 067e19a, with an empty
  ``HOME``: passed (exit 0) in about 10 minutes; again on a clean clone of
  commit 6dba329 (26 model and cutter tests among them): passed (exit 0).

Release 1.1
-----------

Release 1.1 brings the hold-cell recovery of the base (record Hold-cell
recovery) and the answers to the review of release 1.0. Its lock-holding
clones had the locked limits beside them, so the sign-off's ``lock`` check
ran and passed there.

Release run 4 (commit bd7cdc2): the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-22 at 15:09:14 UTC with ``make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` (the sign-offs one after
the other, 8 jobs), 20 GB of swap on, to write both levels' figures into
runs/signoff.csv. Two ``signoff run ... --only slack,power,electrical`` runs
on release 1.0's layouts (for the before/after table) ran beside its first
45 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Synthesis
     - 15:09:26
   * - Base (run ``main``): floorplan, placement, tree, routing, final
     - 15:09:29, 15:09:49, 15:10:55, 15:11:52, 15:11:58
   * - Base GDS and views
     - 15:14:38, 15:15:15
   * - Revision (run ``eco``): script on the base's final database, final
     - 15:16:09, 15:16:13
   * - Revision GDS and views
     - 15:19:02, 15:19:41
   * - Revision own checks (beside the base's sign-off)
     - 15:31:29
   * - Base sign-off (8 jobs): SIGNOFF PASS, recorded
     - 16:29:19
   * - Revision sign-off (6 jobs): SIGNOFF PASS, recorded
     - 17:11:22
   * - Base own checks
     - 16:11:58

At 16:00 the base's sign-off was in its last checks (the timing audits),
which run on one core each, and the revision's would have started only
after them. To save that time, the ``make signoff`` process was stopped
(its base sign-off running on to the end), and the revision's whole
sign-off (``make signoff-run-eco ECO_SIGNOFF_FLAGS=--record``, 6 jobs) and
the base's own checks (``make checks-base``) were started by hand in the same
clone. ``make signoff`` itself therefore ended with exit status 2 (stopped);
every part of it ran to the end and passed. Memory: the process tree of
``make signoff`` held at most 30.0 GB (resident sizes summed) while the
base's sign-off ran beside the revision's own checks, the revision's
sign-off alone at most 26.8 GB; the machine's peak, 46.1 GB with 1.7 GB of
swap, came while both sign-offs and the two extra runs overlapped.

::

   SIGNOFF PASS chartres_jde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chartres_jde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   base      setup/func/SS     0.010653 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   base      hold/func/FF      0.005392 ns, u_bank_array.port_write_data[419]$_DFF_P_/QN to u_bank_array.g_bank[6].u_ram.u_macro/wd_in[35]
   base      slew/func/SS      0 pins over; worst u_gather.u_queue.g_bank[9].count[1]$_DFF_P_/SE 0.2723 ns (at most 0.32)
   base      drop/VDD, VSS     2.6011 %, 2.3074 % (at most 3)
   base      power total       111.2 mW on the run test=workload, mode func, corner TT
   revision  setup/func/SS     0.014199 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   revision  hold/func/FF      0.00302 ns, u_bank_array.port_write_data[419]$_DFF_P_/QN to u_bank_array.g_bank[6].u_ram.u_macro/wd_in[35]
   revision  slew/func/SS      0 pins over; worst hold20263/A 0.3025 ns (at most 0.32)
   revision  drop/VDD, VSS     2.6026 %, 2.3089 % (at most 3)
   revision  power total       111.3 mW on the run test=workload, mode func, corner TT

The own checks:

::

   floorplan check: 29 passed, 0 failed
   utilization_pct: PASS, 45.99% (cells 14234.6 um2, macros 11938.1 um2, core 56908.9 um2), target 46% within 1 point
   slvt_pct: PASS, 4.7% SLVT (4212 of 89071 standard cells, LVT 14038, RVT 70821), limit 32%
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
   idle_power_pct: PASS, 6.8% (idle 2.065 mW, load 30.512 mW), limit 15%
   eco_cells_pct: PASS, 0.06% (11 added, 20 resized, 31 moved, 0 removed of 96303 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: PASS, 6.8% (idle 2.077 mW, load 30.633 mW), limit 15%

The base's ``scan_chains`` ran on the final netlist (commit bd7cdc2's
``check-scan``; from commit fd6984a that is ``check-scan-final``, and
``check-scan`` runs on the placed netlist for CI). The recorded figures are
committed in runs/signoff.csv. ``make port-logic`` on both databases gave
the table of doc/integration.rst (Port timing), and the script of ``make
cell-report`` (``scripts/cell_report.py``) on both final DEFs the Sizing
tables of doc/specification.rst.

``.ci/run`` on a clean clone of commit fd6984a, with an empty ``HOME``:
passed (exit 0) in 350 s.

Release run 5 (commit ebfd56e): the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-22 at 18:27:27 UTC with plain ``make signoff`` (the
sign-offs one after the other, 8 jobs each, each beside the other
revision's own checks) in a clean clone of commit ebfd56e, ``build/``
linked to an empty folder, the locked limits beside the clone, on 15 cores
with 47 GB of memory and no swap configured. Nothing else ran on the machine
beside it. ``make signoff`` ended with exit status 0 at 20:50:33, after
2 hours 23 minutes. Commit ebfd56e differs from the release commit in
README.rst, doc/ and runs/ only.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Synthesis
     - 18:27:41
   * - Base (run ``main``): floorplan, placement, tree, routing, final
     - 18:27:44, 18:28:05, 18:29:07, 18:29:50, 18:30:02
   * - Base GDS and views
     - 18:32:22, 18:32:55
   * - Revision (run ``eco``): script on the base's final database, final
     - 18:33:56, 18:34:11
   * - Revision GDS and views
     - 18:36:44, 18:37:20
   * - Revision own checks (beside the base's sign-off)
     - 18:48:03
   * - Base sign-off (8 jobs): SIGNOFF PASS
     - 19:42:24
   * - Base own checks (beside the revision's sign-off)
     - 19:53:23
   * - Revision sign-off (8 jobs): SIGNOFF PASS
     - 20:50:21

Memory, sampled every 10 s (``free`` for the machine, resident sizes summed
over the process tree of ``make signoff``): the process tree held at most
30.2 GB, at 19:49:28, while the revision's sign-off ran beside the base's
own checks; in the base's sign-off phase at most 28.0 GB (18:43:25). The
machine's memory in use peaked at 30.5 GB of 47 GB; no swap was configured,
so none was used. The plain command therefore fits the machine it ships
for with about 16 GB to spare (review finding R4-3).

Both final DEFs equal those of release run 4 (SHA-256 2c82b202... for the
base, 712b978a... for the revision), and both sign-offs' ``record`` checks
(20 of 20 figures) compared them with release run 4's figures in
runs/signoff.csv and found them equal.

::

   SIGNOFF PASS chartres_jde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chartres_jde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   base      setup/func/SS     0.010653 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   base      hold/func/FF      0.005392 ns, u_bank_array.port_write_data[419]$_DFF_P_/QN to u_bank_array.g_bank[6].u_ram.u_macro/wd_in[35]
   base      slew/func/SS      0 pins over; worst u_gather.u_queue.g_bank[9].count[1]$_DFF_P_/SE 0.2723 ns (at most 0.32)
   base      power total       111.168 mW, leakage 2.411 mW (test=workload, mode func, corner TT)
   base      ir, drc, routing  pass (2, 3 and 6 items)
   revision  setup/func/SS     0.014199 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   revision  hold/func/FF      0.00302 ns, u_bank_array.port_write_data[419]$_DFF_P_/QN to u_bank_array.g_bank[6].u_ram.u_macro/wd_in[35]
   revision  slew/func/SS      0 pins over; worst hold20263/A 0.3025 ns (at most 0.32)
   revision  power total       111.278 mW, leakage 2.411 mW (test=workload, mode func, corner TT)
   revision  ir, drc, routing  pass (2, 3 and 6 items)

(figures from each sign-off's report, read with
``scripts/signoff_figures.py``.)

The own checks, as ``make signoff`` printed them (base, then revision):

::

   reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
   utilization_pct: PASS, 45.99% (cells 14234.6 um2, macros 11938.1 um2, core 56908.9 um2), target 46% within 1 point
   floorplan check: 29 passed, 0 failed
   slvt_pct: PASS, 4.7% SLVT (4212 of 89071 standard cells, LVT 14038, RVT 70821), limit 32%
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: PASS, 6.8% (idle 2.065 mW, load 30.512 mW), limit 15%
   eco_cells_pct: PASS, 0.06% (11 added, 20 resized, 31 moved, 0 removed of 96303 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1366 cycles intact (178 to 1350 flops)
   idle_power_pct: PASS, 6.8% (idle 2.077 mW, load 30.633 mW), limit 15%

The base's two ``scan_chains`` lines are the placed netlist's
(``check-scan``) and the final netlist's (``check-scan-final``); the last
five lines are the revision's. The clone's files were unchanged at the end
(``git status`` empty).

``.ci/run`` on a clean clone of commit 21775d8 (the release commit b1aae36
with the release table's commit filled in), with an empty ``HOME``: passed
(exit 0) in 322 s.

Release 1.2
-----------

Release 1.2 changes the RTL for uniform rows (commit 21bf0b8) and the flow
(runs/uniform_rows.rst has the causes and fixes). Its figures were recorded
by release run 8 with ``SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record``,
as release run 4 did for 1.1, and release run 10, plain ``make signoff``
from a clean checkout, is the release.

Release runs 6 and 7: stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release run 6 (commit e56ef83, started 22:58:37 UTC on 2026-12-22) built
both layouts, and the revision's idle-power check then failed: 2,097 errors
in the workload simulation of the revision's final netlist, in bits 48 to 51
of bank 7's words. The scan reorder had moved a functional load with chain
15's scan-out buffer (fixed at f725c0c). The run was stopped. A run of
f725c0c was stopped in synthesis, once the revision's script had failed on
the new base by hand (one M2 edge over the adjusted capacity, with free
tracks; fixed at f10ee09).

Release run 7 (commit f10ee09, started 23:40:10) built both layouts and
signed off the base with three failures, and was stopped in the revision's
sign-off::

   SIGNOFF FAIL chartres_jde (not signed off): 25 passed; failed: ir, electrical, goals
   fail slew/func/SS: 1 pins over; worst hold26015/Y 0.3214 ns (at most 0.32)
   fail die_area_um2: 59594 (at most 57959)
   error drop/VDD: power.sources: ['M7', 107.176, 245.0] lies on no wire of VDD

The die had grown with the cells, and a delay cell of the last hold repair
drove a routed wire too slowly. Both were fixed at fa08e34.

Release run 8 (commit fa08e34): the record of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-23 at 01:18:28 UTC with ``make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in a clean clone of
commit fa08e34, ``build/`` linked to an empty folder, the locked limits
beside the clone, on 15 cores with 47 GB of memory and no swap. Until 01:49
a sign-off of the base's slack, electrical and ir checks and a CI run ran
beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Synthesis
     - 01:18:41
   * - Base (run ``main``): floorplan, placement, tree, routing, final
     - 01:18:46, 01:19:26, 01:21:19, 01:22:27, 01:22:32
   * - Base GDS and views
     - 01:25:08, 01:25:44
   * - Revision (run ``eco``): script on the base's final database, final
     - 01:27:02, 01:27:08
   * - Revision GDS and views
     - 01:29:59, 01:30:40
   * - Revision own checks (beside the base's sign-off)
     - 01:41:41
   * - Base sign-off (8 jobs, ``--record``): SIGNOFF PASS
     - 02:26:04

The base's final DEF has SHA-256 69c7a32badb2c2c5...; the revision's
09542f8403ab4ef5.... The process tree of ``make signoff`` held at most 34 GB
(02:31:56, the revision's sign-off beside the base's own checks).

::

   SIGNOFF PASS chartres_jde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   base      setup/func/SS     0.022651 ns, u_gather.u_store.select_first[52]$_DFF_P_/QN to u_gather.u_build.g_out_group[5].out_word[51]$_DFF_P_/D
   base      hold/func/FF      0.008273 ns, jag_in_tdata[48] to u_scatter.g_input[1].data[48]$_DFF_P_/D
   base      slew/func/SS      0 pins over; worst rebuffer14707/A 0.2576 ns (at most 0.32)
   base      power total       112.262 mW, leakage 2.443 mW (test=workload, mode func, corner TT)
   base      ir, drc, routing  pass (2, 3 and 6 items)

The revision's own checks::

   eco_cells_pct: PASS, 0.02% (3 added, 8 resized, 10 moved, 0 removed of 101621 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   idle_power_pct: PASS, 6.6% (idle 2.085 mW, load 31.537 mW), limit 15%

The base's own checks (beside the revision's sign-off)::

   reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
   uniform_rows_pct: PASS lowest 95.3% (L 76, M 76, backward)
   utilization_pct: PASS, 47.28% (cells 14970.4 um2, macros 11938.1 um2, core 201.312 x 282.690 um), core fixed at RTL freeze 201.312 x 282.690 um for 46%, at least 45%
   floorplan check: 30 passed, 0 failed
   slvt_pct: PASS, 6.0% SLVT (5610 of 93758 standard cells, LVT 15030, RVT 73118), limit 32%
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   idle_power_pct: PASS, 6.6% (idle 2.075 mW, load 31.461 mW), limit 15%

The revision's sign-off (8 jobs, ``--record``) ended at 03:23:22 with
SIGNOFF PASS, and ``make signoff`` with exit status 0 at 03:23:34, after 2
hours 5 minutes. Both sign-offs wrote their figures into runs/signoff.csv,
the clone's only changed file::

   SIGNOFF PASS chartres_jde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   revision  setup/func/SS     0.025978 ns, u_gather.u_store.select_first[52]$_DFF_P_/QN to u_gather.u_build.g_out_group[5].out_word[51]$_DFF_P_/D
   revision  hold/func/FF      0.00668 ns, u_bank_array.port_write_data[419]$_DFF_P_/QN to u_bank_array.g_bank[6].u_ram.u_macro/wd_in[35]
   revision  slew/func/SS      0 pins over; worst input16311/A 0.3086 ns (at most 0.32)
   revision  power total       112.325 mW, leakage 2.443 mW (test=workload, mode func, corner TT)
   revision  ir, drc, routing  pass (2, 3 and 6 items)

The revision's worst slew, 0.3086 ns, is above the 0.304 ns that review
finding R4-5 set as an aim (5% inside the limit), on a port buffer; it is
within the limit of 0.32 ns.

Release run 9 (commit 2ce98d4): stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plain ``make signoff`` in a clean clone of commit 2ce98d4 started at
03:32:15 UTC on 2026-12-23 and was stopped at 03:42:04 in the revision's
GDS. ``make hold-gap`` on release run 8's revision, run beside it, had found
the largest gap near zero at +6.4 ps, over the revision's 5 ps hold margin
(runs/hold_recovery.rst, Margins at the ends near zero). Commit f255775
raises that margin to 7 ps; the revision's stage run again with it wrote the
same DEF, so release run 8's record still holds.

Release run 10 (commit f255775): the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-23 at 03:43:03 UTC with plain ``make signoff`` in a clean
clone of commit f255775, ``build/`` linked to an empty folder, the locked
limits beside the clone, on 15 cores with 47 GB of memory and no swap
configured. Nothing else ran on the machine beside it. ``make signoff`` ended with exit status 0 at 06:01:16,
after 2 hours 18 minutes. Commit f255775 differs from the release commit in
README.rst, doc/ and runs/ only.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Synthesis
     - 03:43:17
   * - Base (run ``main``): floorplan, placement, tree, routing, final
     - 03:43:20, 03:43:50, 03:45:30, 03:46:39, 03:46:45
   * - Base GDS and views
     - 03:49:58, 03:50:52
   * - Revision (run ``eco``): script on the base's final database, final
     - 03:52:08, 03:52:15
   * - Revision GDS and views
     - 03:55:24, 03:56:11
   * - Revision own checks (beside the base's sign-off)
     - 04:09:35
   * - Base sign-off (8 jobs): SIGNOFF PASS
     - 04:59:08
   * - Base own checks (beside the revision's sign-off)
     - 05:10:46
   * - Revision sign-off (8 jobs): SIGNOFF PASS
     - 06:01:03

Memory, sampled every 10 s (``free`` for the machine, resident sizes summed
over the process tree of ``make signoff``): the process tree held at most
32.1 GB, at 05:05:04, while the revision's sign-off ran beside the base's own
checks; in the base's sign-off phase at most 27.4 GB (04:03:43). The
machine's memory in use peaked at 32.6 GB of 47 GB; no swap was configured,
so none was used.

Both final DEFs equal those of release run 8 (SHA-256 69c7a32b... for the
base, 09542f84... for the revision), and both sign-offs' ``record`` checks
(20 of 20 figures) compared them with release run 8's figures in
runs/signoff.csv and found them equal.

::

   SIGNOFF PASS chartres_jde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chartres_jde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   base      setup/func/SS     0.022651 ns, u_gather.u_store.select_first[52]$_DFF_P_/QN to u_gather.u_build.g_out_group[5].out_word[51]$_DFF_P_/D
   base      hold/func/FF      0.008273 ns, jag_in_tdata[48] to u_scatter.g_input[1].data[48]$_DFF_P_/D
   base      slew/func/SS      0 pins over; worst rebuffer14707/A 0.2576 ns (at most 0.32)
   base      power total       112.262 mW, leakage 2.443 mW (test=workload, mode func, corner TT)
   base      ir, drc, routing  pass (2, 3 and 6 items)
   revision  setup/func/SS     0.025978 ns, u_gather.u_store.select_first[52]$_DFF_P_/QN to u_gather.u_build.g_out_group[5].out_word[51]$_DFF_P_/D
   revision  hold/func/FF      0.00668 ns, u_bank_array.port_write_data[419]$_DFF_P_/QN to u_bank_array.g_bank[6].u_ram.u_macro/wd_in[35]
   revision  slew/func/SS      0 pins over; worst input16311/A 0.3086 ns (at most 0.32)
   revision  power total       112.325 mW, leakage 2.443 mW (test=workload, mode func, corner TT)
   revision  ir, drc, routing  pass (2, 3 and 6 items)

(figures from each sign-off's report, read with
``scripts/signoff_figures.py``.)

The own checks, as ``make signoff`` printed them (revision, then base)::

   eco_cells_pct: PASS, 0.02% (3 added, 8 resized, 10 moved, 0 removed of 101621 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   idle_power_pct: PASS, 6.6% (idle 2.085 mW, load 31.537 mW), limit 15%
   reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
   uniform_rows_pct: PASS lowest 95.3% (L 76, M 76, backward)
   utilization_pct: PASS, 47.28% (cells 14970.4 um2, macros 11938.1 um2, core 201.312 x 282.690 um), core fixed at RTL freeze 201.312 x 282.690 um for 46%, at least 45%
   floorplan check: 30 passed, 0 failed
   slvt_pct: PASS, 6.0% SLVT (5610 of 93758 standard cells, LVT 15030, RVT 73118), limit 32%
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   idle_power_pct: PASS, 6.6% (idle 2.075 mW, load 31.461 mW), limit 15%

The first five lines are the revision's; of the base's, the two
``scan_chains`` lines are the placed netlist's (``check-scan``) and the
final netlist's (``check-scan-final``). The clone's files were unchanged at
the end (``git status`` empty). After the run, ``make hold-gap`` on its
layouts passed with the flow's margins (base 5 ps: largest gap near zero
+2.1 ps, flow less margin +4.5 against sign-off's +8.3 ps; revision 7 ps:
+6.4 ps, +2.5 against +6.7 ps).

Against release 1.1 (release run 5), the run took 2 hours 18 minutes
against 2 hours 23, and 32.6 GB against 30.5 GB of memory at its peak.

``.ci/run`` on a clean clone of commit f255775, with an empty ``HOME``:
passed (exit 0) in 357 s.

Release 1.3
-----------

Release 1.3 gives every SRAM its own clock gate (record Memory clock gates,
commits a005efd to 680ce86).

Release run 11 (commit ea2b2c4): the record of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-23 at 07:48:38 UTC with ``make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in the working checkout
at commit ea2b2c4, on layouts that the flow at that commit had built there
(both final DEFs, both GDS files and the revision's views were up to date;
the base's views were built first). The make ended with exit status 2 at
09:52, because one own check of the revision had failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Base views
     - 07:49:53
   * - Revision own checks (beside the base's sign-off)
     - 08:01:09
   * - Base sign-off (8 jobs, ``--record``): SIGNOFF PASS
     - 08:50:39
   * - Base own checks (beside the revision's sign-off): all PASS
     - 09:01:34
   * - Revision sign-off (8 jobs, ``--record``): SIGNOFF PASS
     - 09:51:52

Both sign-offs wrote their figures into runs/signoff.csv (commit e81ba63).
The revision's ``memory_clocks`` check failed on a missing dump: under the
``make -j 2`` of ``make signoff`` it had started before the revision's
idle-power check had written the dump. Run by hand on that dump once it was
written, it passed (98,195 accesses, none lost, no idle pulse). The Makefile
now makes the check wait for the idle-power check (commit 680ce86), and the
base's checks, which started after that commit, ran in order and passed. A
``make hold-gap`` and the congestion map's global route ran beside the
sign-offs; the process tree and those runs held at most 34.2 GB.

::

   SIGNOFF PASS chartres_jde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chartres_jde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   base      setup/func/SS     0.047887 ns, u_scatter.u_bounds.next_sample[1]$_DFF_P_/QN to u_grad_write.u_bounds.step_skip[1]$_DFFE_PP_/D
   base      hold/func/FF      0.007189 ns, u_gather.u_build.plan_depth[12]$_DFF_P_/QN to u_gather.u_build.plan_pop[10]$_DFF_P_/SI
   base      slew/func/SS      0 pins over; worst hold23366/Y 0.2634 ns (at most 0.32)
   base      power total       87.660 mW, leakage 2.432 mW (test=workload, mode func, corner TT)
   revision  setup/func/SS     0.020672 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   revision  hold/func/FF      0.007189 ns, u_gather.u_build.plan_depth[12]$_DFF_P_/QN to u_gather.u_build.plan_pop[10]$_DFF_P_/SI
   revision  slew/func/SS      0 pins over; worst hold19473/Y 0.3035 ns (at most 0.32)
   revision  power total       87.751 mW, leakage 2.432 mW (test=workload, mode func, corner TT)

(figures from each sign-off's report, read with
``scripts/signoff_figures.py``.)

Release run 12 (commit b1cf2a3): stopped by a full disk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-23 at 09:52:43 UTC with plain ``make signoff`` in a clean
clone of commit b1cf2a3, ``build/`` linked to an empty folder, the locked
limits beside the clone, on 15 cores with 47 GB of memory and no swap
configured.

The run did not finish: the machine's disk filled at about 11:05, with the
build folders of this and earlier runs on it, and two steps failed on
writing a file (``No space left on device``). So release 1.3 is not
released by it.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Base and revision layouts, GDS and views
     - 10:02
   * - Revision own checks (beside the base's sign-off): all PASS
     - 10:15:19
   * - Base sign-off (8 jobs): SIGNOFF PASS, ``record`` 20 of 20
     - 11:01:36
   * - Base own checks: all PASS but ``idle_power_pct``, which could not
       build its VCD cutter on the full disk
     - 11:04:59
   * - Revision sign-off: stopped by the sign-off command's own crash on
       the full disk after ``bench``, ``structure`` and ``grid`` (ERROR)
     - 11:07:48

Both final DEFs equal those of release run 11 (SHA-256 c2a6ac69... for the
base, d6f22f3e... for the revision), and the base's ``record`` check found
all 20 figures equal to release run 11's. The process tree held at most
31.4 GB. The revision's whole sign-off and the base's idle-power and
memory-clock checks were started again at 12:35 in the same clone, after
the scratch folders of earlier runs were deleted; they are not part of a
plain ``make signoff`` from a clean checkout, and release 1.3 needs one such
run that passes. Both passed: the base's ``idle_power_pct`` (5.3%, SRAMs
2.320 mW at idle) and ``memory_clocks`` at 13:00, and the revision's whole
sign-off (8 jobs) with SIGNOFF PASS, 30 passed and ``record`` 20 of 20,
at 13:32.

::

   SIGNOFF PASS chartres_jde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   idle_power_pct: FAIL, cannot build /work/rel13/scripts/vcd_window.c
   OSError: [Errno 28] No space left on device

Release 1.4
-----------

Release 1.4 mends two faults of release 1.3's RTL and lays out both
revisions again (record Late cuts and counter reads, commits e656694 to
2616ccb).

Release run 13 (commit e8ffb25): the record of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both layouts were built by ``make eco`` in the working checkout at commit
e8ffb25 (synthesis at 21:50 UTC on 2026-12-23, the base again from 22:13 to 22:22 after the route
stage's new step, the revision by 22:29). The base's ``setup_slack_ns`` and
both revisions' ``wire_length_um`` had moved more than the record check's
2% from release 1.3's, so the two sign-offs ran with ``--record`` and
``--only`` the checks that give the record's figures, side by side (6 jobs
each), from 22:29 and 22:33. The later commits up to 2616ccb change the
bench, the sign-off configurations' extra bench and documents, which none
of those checks reads.

::

   signoff run signoff/chartres_jde.toml -D run=main --record -j 6 \
     --only bench,size,placement,routing,power,slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics,record

   SIGNOFF PARTIAL chartres_jde (not signed off): 13 passed; not applicable: record
   SIGNOFF PARTIAL chartres_jde_eco (not signed off): 13 passed; not applicable: record

   base      setup/func/SS     0.015163 ns, u_bank_array.g_bank[7].captured[4]$_DFF_P_/QN to u_gather.u_build.g_out_group[5].out_word[4]$_DFF_P_/D
   base      hold/func/FF      0.008898 ns, grad_in_tdata[341] to u_grad_write.g_entry[0].stored_data[341]$_DFF_P_/D
   base      slew/func/SS      0 pins over; worst rebuffer15109/A 0.2261 ns (at most 0.32)
   base      power total       88.480 mW, leakage 2.424 mW
   revision  setup/func/SS     0.022284 ns, jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   revision  hold/func/FF      0.009063 ns, u_scatter.tiles_done[2]$_DFFE_PP_/QN to u_gather.u_rows.captured_valid$_DFF_P_/SI
   revision  slew/func/SS      0 pins over; worst hold22070/A 0.3128 ns (at most 0.32)
   revision  power total       88.586 mW, leakage 2.425 mW

(figures from each report, read with ``scripts/signoff_figures.py``.) The
timing audits behind ``sdc``, ``constrained`` and ``exceptions`` took 6,300
to 6,500 s and the ``routing`` check 7,200 s there, against about 50
minutes for a whole sign-off in release runs 11 and 12. The own checks of
``make signoff`` ran on the same layouts beside them and all passed on both
levels::

   floorplan check: 30 passed, 0 failed
   utilization_pct: PASS, 47.31% (cells 14988.2 um2, macros 11938.1 um2, core 201.312 x 282.690 um), core fixed at RTL freeze 201.312 x 282.690 um for 46%, at least 45%
   slvt_pct: PASS, 5.5% SLVT (5221 of 94591 standard cells, LVT 14392, RVT 74978), limit 32%
   reset_xprop: PASS, 0 of 10 control outputs unknown after both resets (320 samples)
   uniform_rows_pct: PASS lowest 95.3% (L 76, M 76, backward)
   cut_reset: PASS, lanes 8 and 16, 112 jobs checked, 0 errors
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   idle_power_pct: PASS, 5.3% (idle 1.640 mW, load 31.228 mW), limit 15%, SRAMs idle 2.320 mW, load 30.806 mW
   memory_clocks: PASS, 18 memories, 98195 accesses, 0 lost, 0 idle pulses, 0 capture errors, 0 pulses without access
   eco_cells_pct: PASS, 0.05% (11 added, 32 resized, 13 moved, 0 removed of 102344 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   idle_power_pct: PASS, 5.3% (idle 1.646 mW, load 31.349 mW), limit 15%, SRAMs idle 2.320 mW, load 30.806 mW
   memory_clocks: PASS, 18 memories, 98195 accesses, 0 lost, 0 idle pulses, 0 capture errors, 0 pulses without access

The last three lines are the revision's. Release run 14, one plain ``make
signoff`` from a clean checkout of the commit that adds these figures,
follows.

Release run 14 (commit 68eabb8): the release run of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-24 at 00:42:24 UTC with plain ``make signoff`` in a clean
clone of commit 68eabb8, ``build/`` linked to an empty folder, the locked
limits beside the clone, on 15 cores with 47 GB of memory and no swap.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Synthesis, base layout, GDS and views
     - 00:55:40
   * - Revision layout, GDS and views
     - 01:04:44
   * - Base whole sign-off (8 jobs): SIGNOFF PASS, 29 passed, ``record`` 20
       of 20
     - 03:07:04
   * - Revision own checks (beside the base's sign-off): all PASS
     - 01:28
   * - Base own checks (beside the revision's sign-off): all PASS
     - 03:48
   * - Revision whole sign-off (8 jobs): SIGNOFF PASS, 30 passed,
       ``record`` 20 of 20
     - 05:02

Both final DEFs equal those of release run 13 (SHA-256 d4d6329a... for the
base, 0b81e041... for the revision). The base's timing audits (``sdc``,
``constrained``, ``exceptions``, ``clocks``) took 6,700 s, and the
``routing`` check ended about ten minutes after them. A whole sign-off of
the revision started beside the run in the working checkout at 02:19 was
stopped at 02:30, once the machine had 8 GB left; the run's memory samples
peaked at 43.5 GB then, and at 27.5 GB before.

::

   SIGNOFF PASS chartres_jde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   drop/VDD pass 1.9319 % (at most 3), 13.5 mV at u_bank_array.g_bank[6].u_ram.u_macro (151.526, 262.896)
   drop/VSS pass 1.7136 % (at most 3), 12 mV at u_bank_array.g_bank[6].u_ram.u_macro (151.526, 262.512)
   mutants  all: 93.333 % (at least 85), 28 of 30 caught (1 set aside); control: 95 % (at least 70), 19 of 20 caught

   eco_cells_pct: PASS, 0.05% (11 added, 32 resized, 13 moved, 0 removed of 102344 standard cells), limit 5%
   eco_macros: PASS, 18 SRAMs with the base's masters, places and orientations
   eco_grid: PASS, VDD, VSS with the base's 131082 special wires and vias
   scan_chains: PASS, 17 of 17 chains shift 1423 cycles intact (178 to 1407 flops)
   idle_power_pct: PASS, 5.3% (idle 1.646 mW, load 31.349 mW), limit 15%, SRAMs idle 2.320 mW, load 30.806 mW
   memory_clocks: PASS, 18 memories, 98195 accesses, 0 lost, 0 idle pulses, 0 capture errors, 0 pulses without access

(the last six lines are the revision's own checks.) The revision's whole
sign-off::

   SIGNOFF PASS chartres_jde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   revision  setup/func/SS     0.022284 ns (at least 0), jag_in_tvalid to u_scatter.beats_taken[11]$_DFF_P_/D
   revision  hold/func/FF      0.009063 ns (at least 0), u_scatter.tiles_done[2]$_DFFE_PP_/QN to u_gather.u_rows.captured_valid$_DFF_P_/SI
   revision  slew/func/SS      0 pins over; worst hold22070/A 0.3128 ns (at most 0.32)
   drop/VDD 1.93 %, drop/VSS 1.72 % (at most 3)

``make signoff`` ended at 05:02:31 with exit status 0, and the machine's memory
in use peaked at 43.5 GB, with the stopped sign-off beside it. The run
took 4 hours 20 minutes, most of it in the two levels' timing audits. Release 1.4 is released at commit 68eabb8.


After release 1.4
-----------------

Commit b1129f5 adds a bench (record Held lengths) to ``make checks`` and to
both sign-off configurations' extra benches; the RTL, constraints and flow
are unchanged.

Release run 15 (commit ec89255)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started 2026-12-25 at 00:34:07 UTC with plain ``make signoff`` in a clean
clone of commit ec89255, ``build/`` linked to an empty folder, the locked
limits beside the clone, on 15 cores with 47 GB of memory and no swap. A
clean-clone CI run (``.ci/run``, empty ``HOME``) ran beside its first
minutes and passed in 463 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Both layouts and their views (synthesis to the revision's GDS)
     - 00:47:29
   * - Revision own checks (beside the base's sign-off): all PASS
     - 01:00:35
   * - Base sign-off (8 jobs): SIGNOFF PASS, ``record`` 20 of 20
     - 02:03:18
   * - Base own checks (beside the revision's sign-off): all PASS
     - 02:17:45
   * - Revision sign-off (8 jobs): SIGNOFF PASS, ``record`` 20 of 20
     - 03:13:08

Both final DEFs equal those of release runs 13 and 14 (SHA-256 d4d6329a...
for the base, 0b81e041... for the revision). ``make signoff`` ended at
03:13:23 with exit status 0 after 2 hours 39 minutes; the largest single
process held 17.8 GB. The clone's ``git status`` was empty at the end.

::

   SIGNOFF PASS chartres_jde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   drop/VDD pass 1.9319 % (at most 3), drop/VSS pass 1.7136 % (at most 3)
   mutants  all: 93.333 % (at least 85), 28 of 30 caught (1 set aside); control: 95 % (at least 70), 19 of 20 caught
   held_lengths: PASS, lanes 8 and 16, 34 jobs checked, 0 errors
   idle_power_pct: PASS, 5.3% (idle 1.640 mW, load 31.228 mW), limit 15%, SRAMs idle 2.320 mW, load 30.806 mW

   SIGNOFF PASS chartres_jde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   drop/VDD 1.9333 %, drop/VSS 1.7151 % (at most 3)
   mutants  all: 93.333 % (at least 85), 28 of 30 caught (1 set aside); control: 95 % (at least 70), 19 of 20 caught
   eco_cells_pct: PASS, 0.05% (11 added, 32 resized, 13 moved, 0 removed of 102344 standard cells), limit 5%
   idle_power_pct: PASS, 5.3% (idle 1.646 mW, load 31.349 mW), limit 15%, SRAMs idle 2.320 mW, load 30.806 mW

Every other own check of both levels passed with the figures of release
run 14. Release 1.4.1 is released at commit ec89255: release 1.4's RTL,
constraints, flow and layouts with the held-lengths bench.

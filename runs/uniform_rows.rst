Uniform rows (release 1.2)
==========================

Release 1.1 met the throughput target on the workload (random lengths) but not
on every job of uniform rows, which fixed-length features produce. This record
follows the change from the cycle model to the RTL and the layouts of both
revisions. The outline, pins, floorplan, power grid, clock plan, limits,
uncertainties, OCV and port budgets are those of release 1.1.

Cycle model
-----------

The sweep (Throughput, Uniform rows) takes every uniform job with rows of 32
elements or more: L from 32 to 128 in the steps of the lane count, M from L to
128, both directions, 512 samples. With K = 9 for every M, 3 of the 650 jobs
at 8 lanes and 15 of the 2,450 at 16 lanes stayed under 90%, all with L = M.
Rows of length M then start K - ceil(M/4) banks after the end of the row
before, the same offset at every boundary, so the banks that collide at one
boundary collide at all of them.

Three attempts, in the model:

.. list-table::
   :header-rows: 1

   * - Attempt
     - 8 lanes: below 90%, lowest
     - 16 lanes: below 90%, lowest
     - Kept
   * - K = 9 (release 1.1)
     - 3, 87.8
     - 15, 85.0
     -
   * - K from M among 1, 5, 9 and 13 (no reversal in the column units)
     - 0, 91.1
     - 2, 89.0 (L = M = 42 and 58 backward)
     - at 8 lanes
   * - the same with a rotation of 0 to 15 banks for each tile on top
     - not run
     - no gain at M = 42 (89.0 at best)
     - no
   * - K from M among all odd values, the reversal at M = 2 mod 4 only
     - 0, 91.1
     - 0, 90.2
     - yes

The last one is what the RTL carries: at 8 lanes, where M is a multiple of
four, it picks the same K as the second. With the gather's row queue of eight
(below) the model's lowest figure at 8 lanes rose from 91.1 to 95.3%.

RTL
---

A new testbench, ``tb/uniform_rows_tb.sv``, runs such jobs at full size on the
RTL and checks every output beat against the reference package. On the RTL of
release 1.1 it found two limits that the model did not have, because the model
takes the bounds as read in time:

.. list-table::
   :header-rows: 1

   * - Job (L = M)
     - Model, K = 9
     - RTL, release 1.1
     - Limit
   * - 32 forward
     - 99.8
     - 67.9
     - row-bounds memories
   * - 40 forward
     - 91.2
     - 84.3
     - row-bounds memories
   * - 32 backward
     - 91.1
     - 71.5
     - gather row queue
   * - 40 backward
     - 94.1
     - 89.3
     - gather row queue
   * - 48 backward
     - 87.8
     - 87.9
     - mapping

A counter on the bounds memories in a copy of the RTL showed 512 writes, 512
row reads and 512 column reads in the 912 cycles of the L = M = 32 forward
job: three accesses a row on two single-port memories, at most two thirds of a
row a cycle. The backward job used the memories at 59% only; its rate was five
rows in seven cycles at L = 32, 36, 40 and 44 alike, the round trip of a
bounds read through the gather's four-row queue and next-row register. With a
queue of eight rows the backward figure at L = M = 32 went to 97.5%. With the
readout keeping the lengths that the scatter reads, the forward one went to
99.6%.

.. list-table:: The sweep on the RTL (``make uniform-sweep``)
   :header-rows: 1

   * - Lanes
     - Release 1.1: below 90%, lowest
     - Release 1.2: below 90%, lowest
   * - 8
     - 12 of 650, 67.9 (L = M = 32 forward)
     - 0 of 650, 95.3 (L = M = 76 backward)
   * - 16
     - 39 of 2,450, 67.9 (L = M = 32 forward)
     - 0 of 2,450, 90.2 (L = M = 34 backward)

The locked testbench passes unchanged at 8 lanes and, from a copy of the top
with ``XBAR_LANES`` = 16, at 16 lanes, where random jobs at M of 42, 58, 74,
78, 90, 106 and 122 take every K of 3 mod 4 through the reversal. Mutants and
coverage pass; the uniform-row bench, an extra bench of the sign-off, catches
a stuck bit of the registered K that the main bench let survive. Synthesis
gives 84,701 cells, 5,165 more than release 1.1: 920 more registers (the
readout's store of 8 tiles of 16 lengths of 7 bits, four more queued rows)
with their selects.

Layout
------

With the floorplan of release 1.1 and the placement density of 0.70, global
routing left 3 gcell edges over capacity by one track each (M4, horizontal,
beside the row-bounds memories, where M1 to M4 are blocked), and the route
stage stopped. Placement with ``-routability_driven`` gave the same three
edges. At a density of 0.65 the cells spread and global routing ended with
none; detailed routing left no violation. The clock-tree stage of that run
stopped in the scan reorder: a chain's scan-out buffer was no longer between
the last flop and the port, and its replacement took the old buffer's name,
which still existed. The replacement now takes a name of its own.

The first record run of release 1.2 (commit e56ef83) was stopped after its
layouts: the idle-power check's workload simulation of the revision's final
netlist failed with 2,097 errors, one element a beat in bits 48 to 51 of bank
7's words. Bank 7's ``wd_in[51]`` was driven by bank 6's capture register
``captured[11]``. After placement, the repair had hung the functional load of
``port_write_data[499]`` (the last flop of chain 15) behind that chain's
scan-out buffer, and the scan reorder then moved the buffer's input to the
chain's new last flop, taking the functional load with it. The placed netlist,
which CI proves equal to the RTL, was still right; the final one was not.
The reorder now leaves such a buffer in place and gives the port a new one
(chains 9, 10, 12 and 15 of this layout); a port buffer that the flow keeps
between the scan-out buffer and the port is not a functional load and moves
with the port.

On the rebuilt base the revision's first incremental global route, of the
515 moved ``grad_in`` nets, left one M2 edge over the adjusted capacity (at
189.8, 198.4 um), which the router reports as having free tracks, and the
revision stopped there. Run to the end, the detailed route left no violation
and the revision changed 0.02% of the cells. The revision's incremental
routes now stop only on an edge with no free track, and the revision stops
on any router violation after fill, which it did not check before.

The second record run (commit f10ee09) built both layouts and signed off
the base with three failures::

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold26015/Y 0.3214 ns (at most 0.32)
   FAIL  goals        fail die_area_um2: 59594 (at most 57959)
   ERROR ir           power.sources: ['M7', 107.176, 245.0] lies on no wire of VDD

The floorplan script had sized the die from the synthesized cells at 46%
utilization, as at RTL freeze, so the larger RTL grew it to 206.280 x 288.900
um; the supply feed points, placed for the frozen outline, then missed the
straps. The outline is now fixed at the freeze's (core 201.312 x 282.690 um),
and the utilization and floorplan checks hold the core to it and the
utilization at 45% or more (the 46% of the freeze less the check's
tolerance), since later RTL fills the fixed core further: 47.3% here. The
run was stopped before the revision's sign-off.

``hold26015``, an ``HB1xp67`` delay cell, was one of 303 hold cells that the
repair on extracted wires added with the 5 ps margin, and no slew repair
follows that repair. It now uses buffers only, as the slew repair on global
routes covers the cells of the earlier stages.

In the fixed outline the base's global route at a density of 0.65 left one
edge over the adjusted capacity with free tracks, and two at 0.60 (run
``d60``), and the route stage stopped on it as it did on any overflow. The
base's global routes now stop only on edges with no free track, as the
revision's do, and the route stage fails on any router violation after
fill. The rebuilt base: setup +11.6 ps at SS and hold +9.5 ps at FF in the
flow, 4,042 hold cells (89 SRAM, 966 scan, 2,409 data, 578 other), no router
violation.

Sign-off checks of the base, before the whole run
-------------------------------------------------

The base of commit fa08e34 (final DEF SHA-256 69c7a32b..., equal to the one
that the third record run builds) went through sign-off's ``slack``,
``electrical`` and ``ir`` checks alone (``--only``; ``goals`` needs the
figures of a whole run and could not judge there)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   setup func SS    0.022651 ns, u_gather.u_store.select_first[52]$_DFF_P_/QN to u_gather.u_build.g_out_group[5].out_word[51]$_DFF_P_/D
   hold func FF     0.008273 ns, jag_in_tdata[48] to u_scatter.g_input[1].data[48]$_DFF_P_/D
   slew func SS     0 pins over; worst rebuffer14707/A 0.2576 ns (at most 0.32)

``ir`` passed both rails. ``make hold-gap`` on these reports: the largest
gap between the flow's hold slack and sign-off's at ends within 10 ps of zero
is +2.1 ps at the routed stage, and the flow's final +9.5 ps less the 5 ps
margin is +4.5 ps, under sign-off's +8.3 ps (review finding R5-1).

Before and after
----------------

Release 1.1 is release run 4 and 5 (commits bd7cdc2 and ebfd56e, equal
figures); release 1.2 is release run 8 (commit fa08e34). Sign-off figures
are the whole sign-offs'; hold cells and router violations the flow's final
reports; the idle share the own check's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 base
     - 1.2 base
     - 1.1 revision
     - 1.2 revision
   * - Lowest uniform job at 8 lanes, model / RTL (%)
     - 87.8 / 67.9
     - 95.3 / 95.3
     - the same RTL
     - the same RTL
   * - Workload, model / testbench (%)
     - 97.1 / 99.0
     - 98.3 / 99.0
     -
     -
   * - Synthesized cells
     - 79,536
     - 84,701
     -
     -
   * - Standard cells laid out
     - 96,303
     - 101,621
     - 96,314
     - 101,624
   * - Hold cells (SRAM / scan / data / other)
     - 3,712 (24 / 776 / 2,342 / 570)
     - 4,042 (89 / 966 / 2,409 / 578)
     - 3,712 (24 / 776 / 2,342 / 570)
     - 4,042 (89 / 966 / 2,409 / 578)
   * - Standard-cell area, sign-off (um2)
     - 15,426.1
     - 16,239.4
     - 15,428.1
     - 16,239.8
   * - Power / leakage at TT, workload (mW)
     - 111.168 / 2.411
     - 112.262 / 2.443
     - 111.278 / 2.411
     - 112.325 / 2.443
   * - Idle share (%)
     - 6.8
     - 6.6
     - 6.8
     - 6.6
   * - Setup at SS, func / shift (ps)
     - +10.7 / +675.8
     - +22.7 / +657.1
     - +14.2 / +675.8
     - +26.0 / +657.1
   * - Setup at FF, func / shift (ps)
     - +218.7 / +818.3
     - +230.2 / +809.1
     - +187.4 / +818.3
     - +210.2 / +809.1
   * - Hold at SS, func / shift (ps)
     - +22.1 / +22.1
     - +26.3 / +26.3
     - +22.1 / +22.1
     - +25.1 / +25.1
   * - Hold at FF, func / shift (ps)
     - +5.4 / +5.4
     - +8.3 / +8.3
     - +3.0 / +3.0
     - +6.7 / +6.7
   * - Worst slew at SS (ns)
     - 0.2723
     - 0.2576
     - 0.3025
     - 0.3086
   * - Wire length, sign-off (um)
     - 1,168,070
     - 1,203,971
     - 1,240,970
     - 1,274,570
   * - Scan chains (flops)
     - 17, 178 to 1,350
     - 17, 178 to 1,407
     - 17, 178 to 1,350
     - 17, 178 to 1,407
   * - DRC (sign-off) and router violations
     - pass, 0
     - pass, 0
     - pass, 0
     - pass, 0

The idle power by group (own check, mW, idle and load; release 1.1's base
in Idle power, Breakdown by group)::

   group                     cells    idle mW    load mW     (base of release run 8)
   clock buffers              1641      0.825      4.858
   clock gates                 228      0.036      0.435
   memory clock buffers         18      0.408      0.408
   memory clock taps            14      0.246      0.246
   registers                 22729      0.500     10.008
   hold cells                 4042      0.000      0.725
   port buffers               2309      0.000      1.122
   other logic               70640      0.060     13.659
   sum                      101621      2.076     31.462
   idle_power_pct: PASS, 6.6% (idle 2.075 mW, load 31.461 mW), limit 15%

The idle share fell from 6.8% to 6.6%: the SRAM clock taps are one fewer
(14) and draw 0.246 mW against 0.273 mW, and the load rose by 0.95 mW with
the larger RTL.

Every own check of both revisions passed in release run 8 (reset, uniform
rows 95.3%, utilization 47.28% in the core fixed at RTL freeze, floorplan 30
of 30, SLVT 6.0%, both chains checks 17 of 17 chains of 178 to 1,407 flops,
idle share 6.6% on each revision, the revision's cells 0.02%, macros and
grid unchanged).


Rows under 32 elements
----------------------

The throughput tables gave the cycle model's forward figures for uniform rows
under 32 elements, and the RTL does not reach them. The uniform-row bench was
run on the RTL of release 1.4 with 512 samples and L = M below 32, at 8 lanes
(M of 16, 20, 24 and 28) and at 16 lanes (M of 16 to 30), with
``scripts/check_uniform_rows.py --cases`` (the 16-lane top as
``scripts/uniform_sweep.py`` writes it). Every output beat matched the
reference::

   UNIFORM L 16 M 16 forward throughput 50.0  (under 90.0)
   UNIFORM L 20 M 20 forward throughput 62.5  (under 90.0)
   UNIFORM L 24 M 24 forward throughput 74.9  (under 90.0)
   UNIFORM L 28 M 28 forward throughput 87.3  (under 90.0)
   8 cases, 8 jobs checked, 0 errors, simulation 1.5 s wall time

   UNIFORM L 18 M 18 forward throughput 56.3  (under 90.0)
   UNIFORM L 22 M 22 forward throughput 68.8  (under 90.0)
   UNIFORM L 26 M 26 forward throughput 81.1  (under 90.0)
   UNIFORM L 30 M 30 forward throughput 93.6
   16 cases, 16 jobs checked, 0 errors, simulation 2.5 s wall time

Each forward row needs a bounds write and a bounds read on the two
single-port row-bounds memories, so the RTL places one row a clock, and a row
of L elements fills L/32 of a beat. The model takes the bounds as read in
time and gave 80.5 to 100.0 for the same rows. The backward figures agree with
the model within 0.3 points. The target covers rows of 32 elements or more,
which the sweep holds at 95.3% or more, so the tables now give both figures
for the short rows (Throughput, Uniform rows).

Late cuts and counter reads (release 1.4)
=========================================

Two faults were found in release 1.3's RTL (doc/design_review.rst, F-1 and
F-2). Release 1.4 mends both and lays out both revisions again from the new
RTL, in the same outline, floorplan, grid and flow, with one new step in the
route stage.

A backward job that never ended
-------------------------------

A forward job of N = 145 and M = 16 with every length 128, then a backward
job whose gradient stream carried tiles 0 to 8 in full and beat 0 of tile 9
with ``tlast``, sent the 576 beats of samples 0 to 143 and stopped. STATUS
read BUSY for good and ``grad_in_tready`` stayed low.

The gradient write took the early beat into its two-beat input slice and
recorded the cut at once, and the cut forced ``tiles_ready`` to 0, which
stopped the bounds fetch of ``jde_readout_bounds``. With rows longer than M
the gather runs up to eight tiles behind, so the slot of the cut tile was
still held and its bounds had not been read. The early beat then waited at
the head of the slice for a mask that never came, ``tiles_done`` never
reached T, and the gather's row reads waited for it. Only beats 0 and 1 of a
tile can be taken ahead of the tile's bounds.

The fetch now goes on up to and including the cut tile: while the cut is
valid, ``tiles_ready`` is the lower of ``tiles_freed`` + 8 and
``cut_tile`` + 1. The other units were read for the same cause. The scatter
records a forward cut only when it consumes the beat with its bounds, the
lengths unit fills missing lengths itself, and the readout and the gather
only zero data after a cut.

A counter read across a short core reset
----------------------------------------

A counter read whose request stayed high through a short core reset was
answered a second time three ``clk`` cycles after the release, with the
cleared counters, about 0.6 ns before the register side captured
``counter_value`` from the first answer. The crossing is bounded to one
``clk`` period with its hold check removed, so in silicon the read could
return a mix of the two words. Zero-delay simulation always takes one whole
word, so it shows the timing and not the mixed word.

The core now answers a counter request only after it has seen the request
low since its reset (``counter_seen_low``), as it already did for a start,
and an assertion in ``jde_ctrl`` fires on an answer without that. A read
that a core reset interrupts returns the count from before the reset or
zero. The other crossings were read for the same case: a completion held
high across a register reset is acknowledged and dropped while the register
side resynchronises.

The bench
---------

``tb/cut_reset_tb.sv`` is a new bench beside the main and uniform-row
benches, which are unchanged. It runs 20 late cuts (the case above; N = 512
with uniform rows longer than M and the cut on beat 0 and on beat 1 of tiles
9 to 25; random rows at N = 202, M = 44; a control on beat 2), each a
forward job and a backward job, with every output beat, ``ERROR``, ``CUT``
and both beat counters checked, and a time-out of 20,000 cycles that counts
a job that never ends as an error. It then runs 16 counter reads with core
resets of 0.5 to 4.1 ns, placed before the core's acknowledge and 0.2 to
5 ns after the register side first samples it. Each read must hold the count
or zero, and ``counter_value`` must have been steady for one ``clk`` period
at the register side's capture. ``make check-cut-reset`` runs it at 8 and 16
lanes::

   lanes 8: PASS, 20 cut cases, 16 counter reads, 56 jobs checked, 0 errors, simulation 6.7 s
   lanes 16: PASS, 20 cut cases, 16 counter reads, 56 jobs checked, 0 errors, simulation 7.7 s
   cut_reset: PASS, lanes 8 and 16, 112 jobs checked, 0 errors

On release 1.3's ``jde_grad_write.sv`` (``tests/cases/late_cut_bad``) 16 of
the 20 late cuts never end, at either lane count::

   lanes 8: FAIL, 16 jobs did not end (first: job 2 did not end: backward N 145 M 16); 20 cut cases, 16 counter reads, 56 jobs checked, 16 errors

The beat-1 cuts of (L, M, tile) = (96, 64, 20) and (128, 96, 25), the random
case at N = 202 and M = 44 with the cut in tile 8, and the beat-2 control end
on release 1.3's file too; the random case did so with six different seeds
of its row lengths. At M = 44 even rows of 128 elements hang only from tile
11 on, so a second random case (rows of 96 to 128, cut in tile 12) was
added, which hangs. On ``jde_ctrl.sv`` without the guard
(``tests/cases/counter_reset_bad``) the assertion fires in 15 of the 16
reads, and in two of them the value changed 0.704 and 0.794 ns before its
capture::

   lanes 8: FAIL, 2 counter captures of a changing value (first: counter value changed 0.704 ns before the register side captured it, under one clk period (0.938 ns)); 15 assertion or simulator errors (first: counter request answered that was not seen low since the core reset)

Which reads show a changing value depends on the phase of ``clk`` against
``reg_clk``, so the assertion is the test that binds. ``make checks-fail``
holds both failures.

The route stage
---------------

The new RTL gave 85,050 cells (85,106 before). The base's first global
route ended with one horizontal edge over the adjusted capacity, at (98.0,
102.6) um among 22 nets, one track over with free tracks left, and the route
stage stopped there as its gate requires (R6-1). The edge lies on the column
of an M5 strap pair, whose via stacks to the rails take M4 tracks in every
row, among gather and scatter mux cells (``OA332``, ``AO32``) that fill the
6.5 by 6 um around it to 75%, against a placement density of 0.65.

Trials from the same clocked database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over the adjusted capacity
   * - as the flow ran (50 congestion rounds)
     - 1
   * - 100 congestion rounds
     - 1, the same edge
   * - global placement with ``-routability_driven`` given
     - the same placement: the placer already runs its routability mode
   * - one site of padding each side of the 54 cells within 1.5 um of the
       edge, detailed placement, global route
     - 0
   * - the same within 3 um (167 cells)
     - 1, 9 um north on the same strap column

The route stage now pads the cells within 1.5 um of each edge left over the
adjusted capacity, places them again and routes again, at most three rounds,
and the gate then stops the run on any edge still over (commit e8ffb25). On
this base one round left no edge, and the repaired global route and the
detailed route ended with none and no router violation.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release run 11)
     - Release 1.4
   * - Synthesized cells
     - 85,106
     - 85,050
   * - Base setup at SS, flow
     - +36.1 ps
     - +2.2 ps, ``u_arbiter.grant_column[9]`` to
       ``u_bank_array.port_write_data[576]``
   * - Base hold at FF, flow
     - +7.5 ps
     - +9.3 ps
   * - Base hold cells
     - 3,952 (208 SRAM, 801 scan, 2,182 data, 761 other)
     - 4,007 (95 SRAM, 932 scan, 2,345 data, 635 other)
   * - SRAM clock advance
     - -39.7 to +44.1 ps, 4 of 18 within 6 ps of the 10 ps target
     - -50.2 to +56.6 ps, 2 of 18 within 6 ps
   * - Tightest SRAM enable setup at SS
     - +90.4 ps
     - +44.1 ps (row-bounds memory 1)
   * - Revision setup at SS, flow
     - +13.9 ps
     - +13.8 ps, ``u_gather.u_store.select_first[42]`` to
       ``u_gather.u_build.g_out_group[7].out_word[50]``
   * - Revision's first incremental route
     - 146 edges over the adjusted capacity, free tracks
     - 85 edges over the adjusted capacity, free tracks
   * - Base setup at SS, sign-off
     - +47.9 ps
     - +15.2 ps, ``u_bank_array.g_bank[7].captured[4]`` to
       ``u_gather.u_build.g_out_group[5].out_word[4]``
   * - Base hold at FF, sign-off
     - +7.2 ps
     - +8.9 ps
   * - Revision setup and hold, sign-off
     - +20.7 ps, +7.2 ps
     - +22.3 ps, +9.1 ps
   * - Worst slew at SS, sign-off
     - 0.2634 ns base, 0.3035 ns revision
     - 0.2261 ns base, 0.3128 ns revision (at base hold cell ``hold22070``)
   * - Power at TT, sign-off
     - 87.660 mW base, 87.751 mW revision
     - 88.480 mW base, 88.586 mW revision

The sign-off figures are release run 13's (runs/release.rst). The base's
setup slack fell by 32.7 ps with the new placement, and the revision's
worst slew rose over the 0.304 ns aim of the review of release 1.0 (R6-3),
within Liberty's 0.32 ns; both stand as open items of release 1.4.

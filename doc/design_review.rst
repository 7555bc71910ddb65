Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added cases
R2-1 to R2-5, and the change after the RTL freeze is kept as C-1. Findings
on the top-level revision's first closure are E-1 to E-4, and E-5 is the
failure of the first release run. The review of release 1.0 found R4-1 to
R4-5, which release 1.1 answers. Release 1.2 answers R5-1 to R5-4: the
throughput of uniform rows (R5-4) and the review of release 1.1 (R5-1 to
R5-3). Release 1.3 gates the SRAMs' clocks: G-1 to G-4 are the findings on
the plan of that change before it was taken up, R7-1 the finding of the
review of the plan and the draft RTL by a reviewer who had no part in them,
and R6-1 to R6-3 the findings of the review of release 1.2. F-1 and F-2 are
faults found in release 1.3's RTL, which release 1.4 mends. T-1 is a fault
that only the held-lengths bench catches; the RTL is right. Each finding is
kept here with the fix that the design carries and the test or run that
covers it. Test names are runs of the testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Forward, N = 512, M = 128, every L = 120: row s+1 word 0 met row s
       word 17 in one bank in 14 of 30 windows of a tile, so a tile took 76
       bank cycles for 64 beats (81%).
     - serious
     - Request queue in row order; words behind a collision are granted in
       the same cycle.
     - ``long_rows``, cycle model table
   * - DR-2
     - The first beat of a window reached its bank seven cycles after the
       input register took it, and a word across two beats later still.
     - serious
     - Segment decode a beat ahead, one-lane carry for a straddling word;
       write at most six cycles after the completing beat.
     - assertion in ``jde_scatter``, every run
   * - DR-3
     - Rows of 34 elements put 17 words into a two-beat window.
     - serious
     - A queue of ``QUEUE_WORDS`` words, not a two-beat window.
     - ``odd_rows``
   * - DR-4
     - N = 512, M = 64, L_511 = 128: the bounds held no width for the last row,
       so the gradient output came two beats short with an early ``tlast``.
     - serious
     - The bounds word packs start, width and clipped length.
     - ``clipped_last``
   * - DR-5
     - A reset of one domain alone could start a job from a stale start
       toggle.
     - serious
     - Four-phase level handshakes whose idle state is the reset state.
     - ``core_reset``, ``reg_reset``
   * - DR-6
     - A status read right after start showed the previous job's ``DONE``.
     - serious
     - The start write itself sets ``BUSY`` and clears ``DONE``, ``ERROR`` and
       ``CUT``; completion returns its error bits in the same handshake.
     - ``registers``
   * - DR-7
     - An early ``tlast`` let stale bank words leave the block.
     - serious
     - The cut is recorded; readout and gather zero-fill from it.
     - ``errors`` (fresh engine and after an earlier job)
   * - DR-8
     - Bad lengths, N of 0 or above 512 and a bad M raised no error, and
       N = 513 overwrote sample 0's bounds.
     - moderate
     - ``LEN_BAD`` and ``DESC_BAD`` with defined outcomes.
     - ``errors``
   * - DR-9
     - 90% held only at M = 128: uniform L = M = 32 gave 67%.
     - moderate
     - Skew K of 1 or 9 chosen from M; the figure is the lowest of six jobs.
     - ``workload``, cycle model table
   * - DR-10
     - The size estimate left out the bank map, skids and rotators.
     - serious
     - Lane count set from the first synthesis; outline from measured area.
     - record Lane count (96,545 cells at 16 lanes, 91,473 at 8; 79,909 at
       RTL freeze)
   * - DR-11
     - Hold at the SRAM inputs needed more than two cells an input.
     - moderate
     - SRAM clock pins on the register tree after the tree is built; HB cells
       allowed for hold repair.
     - run ``main``: 1,885 hold cells on the 1,268 SRAM inputs (1.5 an input),
       hold met at FF; run ``gate``: 2,362 (1.9 an input)
   * - DR-12
     - With ``scan_en`` held at 1, the timer passed no edge through the clock
       gates, so shift-mode hold was never repaired.
     - moderate
     - The flow's SDC leaves ``scan_en`` free; sign-off modes hold it.
     - sign-off hold in ``shift`` at FF, passed in run ``run9``
   * - R2-1
     - An output register cannot both keep and advance its beat when
       ``tready`` only reaches a register after the edge: with an always-ready
       sink the fault is hidden.
     - serious
     - The sink's ``tready`` drives the output register's load, with a second
       entry behind it, budgeted at the ECO's 50%.
     - ``backpressure``, ``random``
   * - R2-2
     - With prefix grants, every L = 80 at M = 80 (K = 1) needed two grants a
       row, 77%, and random rows about 87%.
     - serious
     - Oldest-first grant for each free bank; the column side masks the words
       past a row's clipped length.
     - ``workload``, cycle model table
   * - R2-3
     - A core reset during the start handshake left the request high, and the
       core took it as a new start after the reset.
     - serious
     - Alive handshake; the core takes a start only after it has seen the
       request low since its reset, and the register side withdraws the request
       and sets ``ABORT``.
     - ``core_reset``
   * - R2-4
     - After a register reset, the old job's completion was reported as the
       new job's.
     - serious
     - The register side reports ``BUSY`` and refuses starts until the core is
       idle and every handshake is at rest.
     - ``reg_reset``
   * - R2-5
     - A backward job with another M or N read stale bank words without an
       error.
     - serious
     - The bounds keep the forward job's N and M; a backward job that differs
       is refused with ``BOUNDS_MISMATCH``, and one with no bounds with
       ``NO_BOUNDS``.
     - ``errors``
   * - C-1
     - Idle standard-cell power was 19.7% of full load on the first routed
       layout (limit 15%): the clock tree up to the unit gates and the
       clock pins of registers that no gate stops were nearly all of it.
       Gating the inputs of the clock tree needs the units' behaviour outside
       a job: the drop states of ``jag_in`` and ``grad_in`` run after their
       job (a first trial with ``core_busy`` alone left ``grad_in_tready``
       high after a late stream, caught by ``errors`` and ``registers``), and
       the beat and stall flags would hold their last value.
     - serious
     - Datapath clock gate at the top for the five units without memories,
       enabled by ``core_busy``, the core reset, either input's ``tready``
       and either output's ``tvalid``; the counters take the flags only while
       ``core_busy`` is high, as the interface document says they count.
     - own check ``idle_power_pct``; every bench run
   * - E-1
     - The revision tightened only ``jag_in_tdata``, ``tvalid`` and
       ``tlast`` to 50%, but the lengths (``len_in_``) come with the values
       from the embedding lookup, and the locked limits group both as the
       jagged input: an integrator who gave the lengths 50% had inputs timed
       at 40% only.
     - serious
     - ``len_in_tdata``, ``tvalid`` and ``tlast`` at 50% in
       ``eco/constraints`` and in the revision's sign-off configuration; the
       ``tready`` outputs keep 40%. Timed on the base layout first: the
       lengths go straight to registers and keep 173 ps in the flow.
     - whole sign-off of run ``eco`` in release runs 2 and 3; ``make
       port-logic``
   * - E-2
     - The revision's script retimed every net on global-route estimates
       after reading the base's extracted parasitics, and its hold repair
       padded 1,372 endpoints that met hold with 1,137 delay cells, although
       only the pin nets and 26 cells changed (1.43% of the cells changed).
     - serious
     - The moved nets are routed and extracted before any repair; repairs
       run on extracted parasitics, setup under a 12 ps margin with no cell
       moved, hold only at ends that miss, with no padding. The revision
       adds 12 buffers on pin nets (E-5) and resizes 17 cells (0.04%), and
       no delay cell.
     - own check ``eco_cells_pct``; hold in sign-off's ``slack`` at FF
   * - E-3
     - "All other pins stay fixed" and "SRAMs and grid stay fixed" were not
       checked: the ``[frozen]`` table held the clock tree, the logic and
       the outline only.
     - moderate
     - ``[frozen]`` keeps the pins too, with the 515 moved ``grad_in_`` pins
       as its listed exception. The own check compares the 18 SRAMs'
       masters, places and orientations and the grid's special wiring with
       the base run, and fails on a bad case of each kind.
     - sign-off's ``frozen``; ``eco_cells_pct`` with
       ``tests/cases/eco_cells_bad``
   * - E-4
     - The specification and integration notes said that every input goes
       straight to a register but the two output-side ``tready`` inputs,
       while the base's worst setup path starts at ``jag_in_tvalid`` and runs
       through the scatter's 12-bit beat count, and ``jag_in_tlast`` also
       meets logic first.
     - moderate
     - The RTL stays frozen. Both documents list every port that meets logic
       before its nearest register, with its depth and its slack at the base
       and revised budgets, from ``make port-logic`` on the routed
       databases.
     - ``make port-logic`` on runs ``main`` and ``eco`` of the release run
   * - E-5
     - In the first release run the revision failed sign-off's
       ``electrical`` check: three loads of moved ``grad_in_tdata`` nets
       read up to 0.3263 ns of slew at SS against 0.32 ns. The pins lie up
       to 150 um from their first cells, and the flow's timer read 311 ps at
       most, so neither its limit report nor its repair saw them.
     - serious
     - The revision's script repairs the ``grad_in_`` nets alone to a 10%
       slew margin, with every other net held, then routes and extracts
       them before the timing repairs: 12 nets buffered, worst load 285 ps
       in the flow. A delay cell of the base on an SRAM address input below
       the new wires, ``hold20436``, reads 0.3198 ns at its output at SS in
       sign-off (at most 0.2841 ns in the base); it is listed as a weakness
       of the revision.
     - sign-off's ``electrical`` on run ``eco`` of release runs 2 and 3
   * - R4-1
     - The layout scripts called commands and options that only the router
       has (``repair_routed_timing``, ``finish_route``, the revision's
       repair options, ``-hold_missed_only``, ``-droute_time_limit``, the
       tree's ``-max_skew``, ``-keep_port_buffers``, ``-for_timing``,
       ``-check_only``) and parsed its message ``GRT-9010``, outside
       tools/.
     - serious
     - ``tools/router.tcl`` holds each behind a procedure of a plain name,
       which the layout scripts call; tools/README.rst lists what each runs
       and the OpenROAD commands that would stand in for it. No other file
       names them.
     - both revisions built before and after the move: final DEFs equal
       byte for byte, every flow report equal (runs/hold_recovery.rst)
   * - R4-2
     - The base held 12,009 hold cells (11.5% of its standard cells): 7,103
       on scan inputs, 2,362 on SRAM inputs, 1,861 on data inputs and 683
       on other pins.
     - serious
     - Chains reordered by clock leaf once the tree stands (same flops,
       lengths and first flops); each SRAM clocked 25 ps ahead of the
       registers that drive its inputs, fed from a tree net chosen by the
       arrival measured at its pin; hold margins of 0, 2 and 3 ps at the
       three repairs, from the measured gap between each stage's estimate
       and the extracted figure. 3,712 hold cells (24 SRAM, 776 scan, 2,342
       data, 570 other); 2,687 of them on input-port paths, which the port
       budgets' zero minimum input delay leaves.
     - before/after table in runs/hold_recovery.rst; whole sign-offs of
       release runs 4 and 5; own checks ``scan_chains`` on both revisions
   * - R4-3
     - Plain ``make signoff`` needed 32 GB of swap on this machine: the two
       whole sign-offs side by side took all 47 GB.
     - moderate
     - The two sign-offs run one after the other by default
       (``SIGNOFF_SERIAL=1``), each beside the other revision's own checks,
       with 8 jobs; peak memory and step times are measured in the release
       run.
     - release run 5: plain ``make signoff`` from a clean checkout without
       swap, exit status 0 after 2 hours 23 minutes, at most 30.5 GB in use
       of 47 GB (runs/release.rst)
   * - R4-4
     - The README said that a tag ``v1.0`` marks the release commit; the
       repository has no such tag.
     - minor
     - The README has a release table (release, commit, date, the run that
       signed it off, status) and says how to rebuild each release from its
       commit; no tag is claimed.
     - README, Releases
   * - R4-5
     - The revision's worst slew at sign-off was 0.3198 ns against 0.32 ns
       at ``hold20436/Y``, a base delay cell under the moved pins' new
       wires, and the revision repaired slew on the moved pins' nets only.
     - moderate
     - The revision's script keeps a signature of every net's wiring from
       the base and repairs every net whose wiring changed to a 10% slew
       margin, other nets held; the base repairs slew to a 10% margin on
       global routes. Aim: worst slew at SS in sign-off at most 0.304 ns in
       both revisions.
     - sign-off's ``electrical`` on both revisions of release runs 4 and 5
   * - R5-1
     - In the revision, hold at FF was +3.0 ps in sign-off where the flow
       read +7.1 ps, and its repair ran with no hold margin. The base's
       routed margin of 3 ps was the 95th percentile of the gap over all
       ends, not the gap at the ends near zero.
     - moderate
     - Per end, the flow's hold slack at each stage against sign-off's
       (``make hold-gap``, scripts/hold_gap.py). Among ends within 10 ps of
       zero the largest gap of the routed stage is +3.0 ps in the base and
       +5.0 ps in the revision, both at SRAM write-data inputs, so both
       routed repairs used 5 ps (base: flow/route.tcl; revision:
       flow/eco.tcl, a margin argument of the revision's repair). On release
       run 5, flow minus margin is +3.3 and +2.1 ps against sign-off's +5.4
       and +3.0 ps. On release 1.2 (release run 8) the base's largest gap
       near zero is +2.1 ps (+4.5 against +8.3 ps), and the revision's
       +6.4 ps at an SRAM address input, over its 5 ps margin, while flow
       minus margin stays under sign-off's (+4.5 against +6.7 ps); the
       revision's margin is now 7 ps, which leaves its layout as it was (no
       end under +9.46 ps in its repair's estimate). The earlier stages keep 0 and 2 ps, because the routed
       repair reads those ends again: the global-route estimate's gap near
       zero reaches +15.2 ps, and a 15 ps margin there added 372 hold cells
       for +1.4 ps.
     - Hold-cell recovery, Margins at the ends near zero; the release 1.2
       sign-offs
   * - R5-2
     - 2,687 of the 3,712 hold cells lie on input-port paths; clocking the
       data-bit input registers earlier had not been tried.
     - minor
     - Measured (``make input-registers``): setup at SS leaves 227 ps or
       more on every data pin, and the 30 ps window bounds the shift. Only
       the ``len_in_tdata`` registers are clocked after the mean; about 25 ps
       of each input bit's hold need is derate on clock paths that the
       check does not share. A trial step that fed the bus clock gates ahead
       cut ``len_in_tdata`` from two cells a bit to one, but no run brought
       the total below 3,712, since the other buses vary by about 300 cells
       from run to run. The step was not kept.
     - Hold-cell recovery, Input registers clocked ahead (runs ``inreg`` to
       ``inreg4``)
   * - R5-3
     - The idle share rose from 6.1% to 6.8% and the record gave the 15
       memory-clock tap buffers as the likely cause without a breakdown.
     - minor
     - The idle-power check prints idle and load power by group (clock
       buffers, clock gates, SRAM clock buffers, SRAM clock taps, registers,
       hold cells, port buffers, other logic) and fails when the groups do
       not add up to the total. On release run 5 the taps draw 0.273 mW at
       idle, more than the whole rise of 0.189 mW, and the hold cells under
       a microwatt: the cause is confirmed.
     - Idle power, Breakdown by group, release 1.1; the check's bad cases in
       ``checks-fail``
   * - R5-4
     - Uniform rows of 32 elements or more, which fixed-length features
       produce, stayed below 90%: in the cycle model at L = M = 48, 56 and
       112 backward (87.8% the lowest at 8 lanes, 85.0% at 16), and on the
       RTL of release 1.1 at 12 of 650 jobs at 8 lanes, down to 67.9% at
       L = M = 32 forward.
     - moderate
     - Three RTL changes. The bank skew K is chosen from M, an odd value
       whose rows meet no bank twice at successive boundaries (``jde_ctrl``,
       the column units undo it with the same number of select levels, and a
       reversal stage only at 16 lanes). The readout keeps the lengths that
       the scatter reads, so a forward job uses the row-bounds memories twice
       a row, not three times (``jde_readout_lengths``). The gather's row
       queue holds eight rows, which covers the seven cycles from a bounds
       read to the beat assembly (``jde_gather``). Every uniform job with
       rows of 32 elements or more is at 90% or more, in the model and on the
       RTL at both lane counts: lowest 95.3% at 8 lanes and 90.2% at 16.
     - ``uniform_rows_pct`` (tb/uniform_rows_tb.sv, in CI and as an extra
       bench of the sign-off), ``make uniform-sweep``, Throughput, Uniform
       rows
   * - G-1
     - No bench can see the SRAMs' clock pins: a bench reaches no signal
       inside the design, the block is flat in the netlists, and the SRAM
       models are locked. The mutant that holds a gate's enable high is set
       aside by the sign-off's mutants, which drop a change that only moves a
       RAM's pins while idle.
     - serious
     - An own check, ``memory_clocks`` (scripts/check_memory_clocks.py), on
       the full-net dump of the workload run: every cycle with ``ce_in`` high
       at the SRAM's edge has a pulse, no SRAM clock pin pulses in the idle
       window, each capture register loads exactly in the cycles after its
       SRAM's reads, and pulses without an access are counted for each SRAM.
       It runs on the RTL in CI (``make check-memory-clocks``, about 10 s)
       and on both final netlists in ``make signoff``. The gates' enables are
       covered by this check and not by mutants.
     - ``memory_clocks``; its bad case in ``checks-fail`` (bank 5's gate
       enable tied high: 2,666 idle pulses); release 1.2's dump (47,988
       idle pulses, FAIL); tests/test_memory_clocks.py
   * - G-2
     - The row-bounds memories' enable comes through the scatter bounds'
       credit arithmetic and compares and is the path most likely to miss
       the gate's earlier clock. A coarse gate would fail an exact rule.
     - moderate
     - The check counts pulses without an access and does not forbid them.
       The exact gate meets setup at SS on the placed and clocked layout
       (row-bounds memory 1 +63 ps at the gate's pin), so no earlier enable
       and no coarse gate was needed, and the count is 0 on the RTL.
     - ``final_memory_clocks.rpt`` (enable setup at SS), the sign-off's
       ``slack``; ``memory_clocks``
   * - G-3
     - The wrapper's ICGx1 gives about 330 ps of transition at SS into one
       SRAM clock pin, above the 0.32 ns limit, and the revision keeps every
       clock cell as the base has it.
     - moderate
     - The memory clock step of flow/cts.tcl places each memory gate at its
       SRAM's pin as ICGx8DC in place of release 1.2's pin buffer, and keeps
       the far taps. The gate at the pin takes no extra stage on the
       SRAM's branch, and the bank gate's enable comes from the bank-port
       register beside the pin.
     - ``final_memory_clocks.rpt`` (slew at SS), the sign-off's
       ``electrical`` on both revisions
   * - G-4
     - A gate on the SRAM's branch adds uncommon clock path whose derate an
       early-against-early advance does not show.
     - minor
     - The step measures the advance as the hold check sees it: the earliest
       early arrival of the registers that drive the SRAM's inputs less the
       pin's late arrival, with the common path's pessimism given back, at
       FF. Measured this way, release 1.2's SRAMs were clocked -46 to +4 ps
       ahead of their registers where the step read 25 ps. The target is now
       10 ps.
     - ``memory_clocks.rpt`` and ``final_memory_clocks.rpt`` (advance)
   * - R7-1
     - The plan budgeted the memory gate's enable with ICGx1's setup of
       about 71 ps at SS. The gate at the pin is ICGx8DC, whose setup is 107
       to 125 ps on a rising enable and whose clock-to-output is 36 to 47 ps,
       so the plan stated about twice the real margin of the tightest enable
       (row-bounds memory 1: about 49 ps by the review's estimate from
       release 1.2's slack, not 98 ps). Placement times the synthesized
       ICGx1 with ideal clocks and sees the looser figure.
     - minor
     - The budget (Specification, Timing budgets at SS) states ICGx8DC's
       setup and delay, and the enable is timed with ICGx8DC in place from
       the clock tree on, in every later repair and in sign-off. The review
       worked ordinary operation at 8 and 16 lanes, each reset alone and in
       mid-job, scan-enable changes, the FF budgets and release 1.2's change
       (early ``tlast``, 512 samples in 32 tiles against 8 slots,
       back-to-back jobs of both directions, a reset of one domain in
       mid-job, every row of the skew table and 268 uniform jobs) and found
       no other fault.
     - ``final_memory_clocks.rpt``, the sign-off's ``slack``
   * - R6-1
     - Release 1.2 changed the global-route gates of flow/route.tcl and
       flow/eco.tcl from any gcell edge over the adjusted capacity to edges
       with no free track. The base left one M4 edge over, the revision's
       incremental routes 135, and the 20% that the layer adjustment keeps
       back is the room that detailed routing and later revisions need.
     - minor
     - Base: release 1.2's edge lay at (87.2, 124.3) um among 23 nets, one of
       them a clock net, 48 um east of the row-bounds memories. On release
       1.3's base the full global route and the repaired one end with no
       edge over the adjusted capacity, and both gates of flow/route.tcl
       stop again on any such edge. The router's tightest area is at the
       west edge of row-bounds memory 1, where its pins are (121% of what
       detailed routing can fill, 1.5% of the die above 100%). The
       congestion map (doc/images/congestion_release_1_3.png, a global route
       of the clocked placement with the flow's layer settings by the open
       router, since the flow's router draws no picture) has no gcell above
       its capacity and 9 at it outside the SRAMs and their halos, three of
       them at the west edge between the ports and the row-bounds memories.
       No halo or channel was changed.
       Revision: the incremental route of the moved pins leaves 146 edges
       over (91 on horizontal layers, 55 on vertical ones; the router's
       report names no layer), every one of them carrying a moved
       ``grad_in_`` net, in two groups at the gradient input registers
       (x 117 to 141 um and 180 to 196 um, y 160 to 205 um), where those
       nets meet the base's wiring. The later incremental routes leave none.
       The revision's gate stays at edges with no free track, because the
       revision reroutes only the moved pins' nets around wiring it must
       keep; its detailed routes end with 0 violations.
     - route.log and eco.log (GRT-9010), ``eco_congestion.rpt``; the
       sign-off's ``routing`` on both revisions
   * - R6-2
     - The README and runs/lane_count.rst called the size estimate the
       customer's.
     - minor
     - Both speak of the specification's estimate (commit c81c5d3).
     - README, runs/lane_count.rst
   * - R6-3
     - Release 1.2 left two aims of earlier reviews open: at most 4,000 hold
       cells in the base (4,042) and a worst slew at SS of 0.304 ns or less
       in both revisions (0.3086 ns in the revision).
     - minor
     - Release 1.3's base places 3,952 hold cells (208 on SRAM inputs, 801
       scan, 2,182 data, 761 other), once the memory clock taps load the
       tree's upper nets with BUFx4f inputs (runs/memory_clocks.rst,
       attempts A to E2). The worst slews at SS are 0.2634 ns in the base
       and 0.3035 ns in the revision, at base hold cells, so both aims are
       met, the revision's by 0.5 ps.
     - the release run's sign-offs (``electrical``) and ``final_hold_cells.rpt``
   * - F-1
     - A backward job whose gradient stream ends early on beat 0 or 1 of a
       late tile, with rows longer than M, never ended: the gradient write
       stopped its bounds fetch as soon as it took the early beat, so the
       cut tile's bounds were never read and the beat waited for its mask
       (``grad_in_tready`` low, ``BUSY`` for good). The input slice holds two
       beats, so only beats 0 and 1 of a tile can be taken ahead of its
       bounds.
     - serious
     - The bounds fetch goes on up to the cut tile (``tiles_ready`` is
       limited to ``cut_tile`` + 1 while the cut is valid). The scatter
       records a forward cut only when it consumes the beat with its bounds,
       and no other unit stops on a cut.
     - ``make check-cut-reset`` (tb/cut_reset_tb.sv, 20 late cuts at 8 and 16
       lanes, also a sign-off extra bench); 16 of them hang on release 1.3's
       file (``checks-fail``)
   * - F-2
     - A counter read whose request stayed high across a short core reset
       was answered a second time after the release, with the cleared
       counters, about 0.6 ns before the register side captured
       ``counter_value`` from the first answer. The crossing is bounded to
       one ``clk`` period, so the read could return a mix of both words.
     - minor
     - The core answers a counter request only after it has seen it low since
       its reset, as it already did for a start. An assertion in
       ``jde_ctrl`` fires on an answer without that. The other crossings
       were read for the same case: a start already needed its request
       seen low, and a completion held high across a register reset is
       acknowledged and dropped while the register side resynchronises.
     - ``make check-cut-reset`` (16 counter reads across short core resets);
       the assertion fires on release 1.3's handshake (``checks-fail``)
   * - T-1
     - One operator of the scatter decode's split test changed (``&&`` to
       ``||`` between ``row_valid[next_row]`` and ``far_tile[next_row]``).
       With the stream's last row in hand and the later lengths 0 and not
       yet taken, the faulty decode issues the row as a pass that does not
       end its beat, and the job never ends. The main, uniform-row and cut
       and reset benches pass it: none holds the length stream back while
       the jagged stream runs.
     - minor (a test; the RTL is right)
     - No RTL change. The held-lengths bench holds the length source back
       until ``jag_in`` has been still for 64 cycles, with good lengths and
       with trailing lengths of 0 (runs/held_lengths.rst).
     - ``make check-held-lengths`` (tb/held_lengths_tb.sv, 17 jobs at 8 and
       16 lanes, also a sign-off extra bench); 12 of them never end on the
       faulty file (``checks-fail``)

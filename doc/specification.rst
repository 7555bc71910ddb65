Chartres-JDE specification
==========================

Chartres-JDE is one flat ASAP7 block, ``chartres_jde``, that turns jagged
sequence features into padded dense tiles for the matrix engines and compacts
the dense gradient tiles back into jagged form. It runs at 1.066 GHz
(0.938 ns) on the HBM3E controller clock, holds 16 staging SRAMs and two
row-bounds SRAMs, and is instanced 32 times on the die between the embedding
lookup to the west and the matrix engines to the east.

What the block does at its ports is given in the Chartres-JDE interface
document, which a testbench can be written from. The signals between the
units are given in the Chartres-JDE units document. This document gives the
structure, the clocking, the floorplan and the budgets behind them.

Data flow
---------

A forward job takes N sample lengths on ``len_in`` and the packed rows on
``jag_in``. The offset unit prefix-sums the lengths into row bounds and writes
them to the two row-bounds memories. The scatter path places each row's words
into the 16 staging banks, and the readout reads the banks column by column
and sends the padded tiles on ``tile_out``. A backward job takes padded
gradient tiles on ``grad_in``. The gradient write stores them column by
column, and the gather path reads them back row by row, with the forward
job's bounds, and sends the packed gradient rows on ``grad_out``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Offset unit
     - ``jde_offset``
     - length prefix sums, clipping, bounds writes, two read clients
   * - Scatter path
     - ``jde_scatter`` with a ``jde_xbar``
     - input slice, segment decode a beat ahead, lane crossbar with length
       masks, request queue, bank writes
   * - Bank arbiter
     - ``jde_arbiter``
     - column side first, then the oldest queued word for each free bank
   * - Staging banks
     - ``jde_bank_array``
     - 16 ``jde_bank_ram``, bank-port registers, capture registers
   * - Readout
     - ``jde_readout``
     - column reads, rotation and skew undo, zero fill, output slice
   * - Gradient write
     - ``jde_grad_write``
     - input slice, two-beat column assembly, rotation to banks
   * - Gather path
     - ``jde_gather`` with a second ``jde_xbar``
     - row-order reads through a request queue, reorder store, compaction
       crossbar, zero fill, output slice
   * - Job control
     - ``jde_ctrl``
     - descriptor checks, job launch and end, bounds record, errors, counters
   * - Register port
     - ``jde_regs``
     - register file in the ``reg_clk`` domain and its crossings

Staging banks
-------------

A bank word holds four consecutive elements of one sample. The 16 banks of
256 words hold eight tile slots of 16 rows of up to 128 elements. Word w of
local sample s in slot q lives in bank (sigma(s) + w) mod 16 at address
32q + w, with sigma(s) = K s mod 16 and K odd. A column (word w of all 16
samples) then lies in 16 different banks at one address, and 16 consecutive
words of a row lie in 16 different banks.

K is chosen from M when the job starts, by the table below. In a stream of
rows of length M, each with W = ceil(M/4) words, row s + 1 then starts K - W
banks after the end of row s, modulo 16. For W odd, K = W puts the first word
of each row in the bank of the last word of the row before. For W even, K = W
+ 1 makes the stream run through the banks without a gap. Both keep the banks
of a row boundary from meeting again at the next boundary, which is what held
uniform rows below the throughput target with one K for every M. The table
takes, for each value of W mod 16, the K with the highest lowest figure of the
cycle model over every uniform job with rows of 32 elements or more (see
Throughput), 9 on a tie.

.. list-table:: Bank skew K
   :header-rows: 1

   * - W mod 16
     - K, M a multiple of 4
     - K, M = 2 mod 4 (16 lanes)
   * - 0
     - 9
     - 9
   * - 1
     - 1
     - 9
   * - 2
     - 9
     - 9
   * - 3
     - 5
     - 3
   * - 4
     - 5
     - 3
   * - 5
     - 5
     - 5
   * - 6
     - 9
     - 5
   * - 7
     - 9
     - 7
   * - 8
     - 9
     - 9
   * - 9
     - 9
     - 9
   * - 10
     - 5
     - 13
   * - 11
     - 9
     - 11
   * - 12
     - 13
     - 13
   * - 13
     - 13
     - 13
   * - 14
     - 13
     - 13
   * - 15
     - 5
     - 15

The column side undoes the mapping after the rotation by w. Sample s of word w
is in bank K s + w. For K = 1 + 4a, that is bank s + w + 4 (a s mod 4), a
further rotation by 4 or 8 that depends only on s mod 4, so it costs no more
select levels than one K did. K = 3 mod 4 is -(1 + 4a) and adds a reversal of
the sample order. Only M = 2 mod 4 uses it, which the 8-lane configuration
refuses, so that configuration has no reversal stage.

Each side of a job works in its own order. The column side (the readout
forward, the gradient write backward) moves one column in one cycle. The
jagged side (the scatter forward, the gather backward) moves words in row
order. At one beat a clock in and one out, each side needs every bank about
every other cycle, which is the banks' whole bandwidth, so both sides skip the
words that lie at or beyond a row's clipped length.

Arbitration
~~~~~~~~~~~

The column side presents at most one column a cycle, with the mask of banks
that hold live words, and wins every bank in its mask. The jagged side keeps a
queue for every bank in row order, so the oldest word of a bank is the head of
its queue, and shows the arbiter each bank's two oldest words. For every bank
that the column side leaves free, the arbiter grants the older of them. A row
boundary therefore costs only the words that collide, and the words behind a
collision do not wait for it. The grant is computed in one cycle from
registered requests and is registered. Read data returns four cycles after the
request, through the bank-port registers at the channel mouths and the capture
registers. The scatter's bank queues hold three words and take up to two a
cycle. The gather shows a read only while its bank has room in a return store
of three words and the capture register, so each bank's words come back in
row order and are put back in stream order by the compaction crossbar.

The structure, K and the queue depths rest on the cycle model (see
Throughput), which gives 98.3% on the workload at 8 lanes.
A circular queue of 16 words in row order reached only 71% at M = 80, because a
queue entry is held for two cycles after its grant and the jagged side
receives its grants in bursts between columns, and one of 32 words reached
93.4% at the cost of a 32:1 word select in every bank (runs, Queue structure).
With one write a bank a cycle the bank queues reach only 90.9%.

Tile slots
~~~~~~~~~~

The eight slots form a ring. A column read of a tile waits until every word of
the tile has been granted, and a write into a slot waits until the tile before
it in that slot has been read out. Writers and readers exchange counts of
tiles (``tiles_done`` and ``tiles_freed``). Both sides use the same bank-port
pipeline, so a read granted after a write to the same word always sees it.

Pipeline
--------

The scatter path writes a word at most six cycles after the input register
takes the beat that completes it, when the word meets no conflict: crossbar,
queue, grant, bank register, write. An assertion in the scatter path holds
this. The segment decode depends only on the beat count and the prefetched
bounds, so it is computed a beat ahead and registered with the input slice.

Input slices keep a one-entry skid so that ``tready`` can come from a
register. Output slices keep a second entry, and the sink's ``tready`` drives
the load of the output register directly: an AXI4-Stream master must know at
each edge whether its beat was taken. The path from ``tile_out_tready`` and
``grad_out_tready`` to the output registers' clock-gate enables is budgeted at
the ECO's 50% of the period (469 ps at SS), which leaves room for a two-level
buffer tree to the gates.

The data bits of the streams go straight to a register, through buffers and
delay cells only, and every output but ``grad_out_tvalid`` comes from one
through buffers or an inverter (ASAP7's flops give QN only). The ports below
meet logic before their nearest register. The depth counts the cells on the
worst path other than buffers, inverters, delay cells and registers; the
report is ``make port-logic`` on the routed database of run ``main`` of the
release run (the base layout, commit 067e19a; run ``gate`` of commit 199c13a
read the same), by the flow's timer at SS with the base budgets:

.. list-table::
   :header-rows: 1

   * - Port
     - Bits that meet logic
     - Depth
     - Worst register
   * - ``jag_in_tvalid``
     - 1
     - 13
     - ``u_scatter.beats_taken[11]``: the scatter's 12-bit beat count, through
       a carry chain
   * - ``jag_in_tlast``
     - 1
     - 3
     - ``u_scatter.u_ready.q``, the input slice's ready
   * - ``grad_in_tlast``
     - 1
     - 3
     - ``u_grad_write.stream_ended``
   * - ``grad_in_tvalid``
     - 1
     - 4
     - ``u_grad_write.u_ready.q``, the input slice's ready
   * - ``tile_out_tready``, ``grad_out_tready``
     - 1 each
     - 4, 2
     - the output registers' clock-gate enables (above)
   * - ``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_we``
     - 16 of 16, 19 of 32, 1, 1
     - 1
     - ``u_regs`` registers with an enable, through its multiplexer
   * - ``grad_out_tvalid`` (output)
     - 1
     - 1
     - ``u_gather.u_build.u_out_valid.q``, one gate before the pin

The integration notes (Port timing) give the slack of each at the base and
the revised budgets. The RTL stays as frozen, so these paths are timed, not
removed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.938 ns
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5% OCV
derates on cells and nets and 10% on the SRAMs, which have a typical view
only. The corners are SS (0.63 V, 100 C) for setup, FF for hold and TT for
power. The modes are ``func`` and ``shift``, one SDC each, with ``scan_en``
held by case analysis. The flow's own SDC leaves ``scan_en`` free, because a
clock gate whose test enable is held at 1 passes no edge in the timer and its
registers would get no shift-mode hold repair.

The clock tree balances the registers; the 18 SRAMs are the one scheduled
skew, each clocked through its own gate ahead of the registers that drive its
inputs, for their 55 ps of hold (Timing budgets at SS, below). The scan chains
follow the tree's leaves (Scan and clock gating).

Each reset is asserted asynchronously and released through a two-flop
``jde_reset_sync``. Control registers take a synchronous reset from it, and
datapath registers have none. Every handshake output is a flop with an
asynchronous clear from the synchronised reset, so it is low from the moment
the reset is asserted.

Crossings
~~~~~~~~~

All crossings between ``clk`` and ``reg_clk`` are four-phase handshakes of
levels through ``jde_sync`` synchronisers, with their data held static while
the request or acknowledge is high. The idle state of every level is its reset
state on both sides.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Purpose
   * - start
     - carries the descriptor to the core
   * - completion
     - carries the end of a job, its error bits and the cut
   * - alive
     - tells the register side that the core has been reset, so that the
       register side withdraws a pending start and sets ``ABORT``
   * - counter
     - carries a snapshot of one counter

The core accepts a start only after it has seen the request low since its own
reset. A request left high by a core reset in mid-handshake can therefore
never start the abandoned job again. The counter handshake keeps the same
rule, so a ``counter_value`` that the register side may still capture after a
core reset is never loaded again under that capture. After its own reset the register side
reports ``BUSY`` until the core is idle and every handshake is back at rest, so
the end of a job that ran across a register reset is never reported as the end
of a later one. Every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period, with its hold check removed.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Registers are mux-D scan flops on 17 chains, 16 in the ``clk`` domain and one
in the ``reg_clk`` domain, so no chain crosses a clock. Flops with an
asynchronous clear (the reset synchronisers and the handshake outputs) have no
scan twin in ASAP7 and stay off the chains. Flops are swapped for scan flops
after the floorplan and stitched by location after the first global placement.
Once the clock tree stands, each chain is reordered (``flow/scan_reorder.tcl``):
it keeps its flops, its length and its first flop, and the flops of one clock
leaf follow each other, leaf after leaf by distance, a sibling leaf first, so
that nearly every link joins two flops of one leaf and needs no hold cell
(19,809 of 21,750 links in release 1.1, against 6,374). The chain lengths are
one of 178, eleven of 1,349 and five of 1,350 flops. No chain ends on a
synchroniser's first stage: a first stage stays right ahead of its second.

Clock gating has three levels, each a ``jde_clock_gate`` (ICGx1 in the RTL):

- The datapath gate at the top clocks the five units without memories
  (arbiter, scatter, readout, gradient write, gather). Its enable is high
  while the core is busy (from the accepted start until the completion
  handshake is back at rest), throughout a core reset, while an input's
  ``tready`` is high (a drop state discards the rest of a stream after its
  job) and while an output's ``tvalid`` is high. With no job and no traffic
  their whole clock tree stops, ahead of the gates below.
- Register groups inside every unit are clocked through their own gates and
  load only when their stage advances.
- Every SRAM has a gate of its own (``u_memory_gate``) whose enable is the
  SRAM's chip enable, so its clock pin pulses exactly in the cycles in which
  it is read or written (Memory clock gates, below).

The first two levels take their test enable from ``scan_en`` and are open
while the chains shift.

The job controller, the register block, the offset unit with the row-bounds
memories and the bank array stay on ``clk``. This is how idle standard-cell
power stays within 15% of full load: the first layout with only the second
level gave 19.7% (record Idle power, runs/).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Until release 1.2 the SRAMs took ``clk`` in every cycle, and their models
charge about 2.9 mW each for a running clock, 53.9 mW for the block at idle
against 54.1 mW at full load. From release 1.3 each SRAM's clock passes a
gate in the same unit, with the chip enable as the gate's enable:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Gate
     - Enable (the SRAM's ``ce_in``)
   * - bank b (``jde_bank_array``)
     - ``g_bank[b].u_memory_gate``
     - ``port_enable[b]``, the bank-port register
   * - row-bounds memory m (``jde_offset``)
     - ``g_memory[m].u_memory_gate``
     - ``read_any[m] | write_pending[m]``

The gate's latch takes its enable while ``clk`` is low, so the SRAM's edge at
t carries exactly the chip enable that the SRAM samples at t. No access loses
its edge, and no edge comes without an access. A memory that is not clocked
keeps its read data, which only the capture register reads, and that register
loads only in the cycle after a read (``read_pending``, ``read_issued``).

The memory gates' test enable is tied low. While the chains shift, a memory
gate follows its chip enable as in function. ``port_enable``, ``port_write``,
``write_pending`` and the state behind the read enables are scan flops, so
the SRAMs then see arbitrary accesses, as in release 1.2, when they were
clocked in every shift cycle with arbitrary chip enables. The SRAMs are on no
chain and their contents are undefined after a scan test in both releases. A
gate opened by ``scan_en`` would only add edges with the chip enable low,
which the SRAM ignores, and a gate closed by it would put ``scan_en`` into the
row-bounds memories' enable path. In capture, with ``scan_en`` low, the gates
work as in function.

The core reset clears ``port_enable``, ``write_pending`` and the state behind
the read enables synchronously, so the gates close once the reset has taken
effect and stay closed until the first access after it. The register reset
alone does not reach them.

Floorplan
---------

The outline is a rectangle whose north-south height is 1.4 times its width,
sized at RTL freeze for 46% utilization of cells and macros at the floorplan,
and fixed since. The RTL of release 1.2 fills it to 47.3%. The banks
stand in two rows of eight along the north and south edges, where there are
few pins. Each row is four mirrored pairs whose pin edges face a shared
channel of 6 to 10 um, so each channel serves two banks and opens toward the
centre. The centre holds the logic: the jagged-side units (offset, scatter,
gather, and the two row-bounds memories with their pins toward the offset
unit) in the west part, the dense-side units (readout, gradient write) in the
east part, and the arbiter and job control between them. The register block
sits at the centre of the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - west
     - ``grad_out_`` (north half), ``len_in_``, ``jag_in_`` (south half)
   * - east
     - ``grad_in_`` (north half), ``tile_out_`` (south half)
   * - south
     - ``reg_``, clocks, resets, ``scan_``

Pins stay off the spans beside the bank rows. Signals route on M1 to M7. The
grid has M1 and M2 rails, M5 and M6 straps, M7 straps that carry the supply
pins, and a macro grid over each bank. It is fed where the die's M8 straps
cross the M7 straps, and holds static drop to 3% per rail.

The ``grad_in_`` registers lie in the north-east of the centre, near both
their present pins and the pins that the top-level revision gives them on the
east half of the north edge. Tracks on M5 and M7 over the north-east banks
are kept free of the densest straps for that move.

Timing budgets at SS
--------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Room
   * - ``jag_in_``, ``len_in_`` input (40%)
     - 375 ps outside
     - 535 ps for the input buffer, wire and setup (441 ps at the ECO's 50%)
   * - ``tile_out_`` output (40%)
     - 375 ps outside
     - 535 ps for clock-to-output, buffer and wire (441 ps at 50%)
   * - ``grad_in_`` input, ``grad_out_`` output (45%)
     - 422 ps outside
     - 488 ps
   * - ``reg_`` (40% of 4 ns)
     - 1600 ps outside
     - 2372 ps
   * - bank read to capture register
     - 240 ps SRAM (derated)
     - about 640 ps of wire and setup to the channel mouth
   * - crossings
     - one ``clk`` period
     - 910 ps after uncertainty

The bank inputs need 55 ps of derated hold plus uncertainty, on short paths
from the bank-port registers. The SRAM clock pins are therefore a scheduled
skew. Before clock-tree synthesis each memory gate is taken off the tree.
After it, the gate is placed at its SRAM's clock pin as ICGx8DC, the
strongest gate, because the wrapper's ICGx1 gives about 330 ps of transition
into the pin's 25 fF at SS. It is fed from the tree net whose advance, as the
hold check at the fast corner sees it, comes nearest 10 ps
(``MEMORY_CLOCK_ADVANCE``). The advance is the earliest clock arrival of the
registers that drive the SRAM's inputs less the pin's late arrival, with the
common path's pessimism given back, so the derate on the gate and its wires
is counted. A net that passes within 60 um is tapped by a stub to the gate; a
farther one, up to 250 um, through a BUFx4f at its nearest pin, and a net
feeds at most two SRAMs, so that the taps load the tree's upper nets little.
The write paths pay the advance out of their setup slack and the read paths
gain it. The flow's report ``final_memory_clocks.rpt`` gives each SRAM's
advance, its clock pin's slew at SS and its gate's enable setup at SS. The
gate's enable setup is timed at the gate's clock pin, one gate delay (36 to
47 ps at SS) ahead of the SRAM's, against ICGx8DC's setup of 107 to 125 ps
on a rising enable, where the SRAM itself needs 50 ps on ``ce_in``. The bank
enables come from registers; the row-bounds enables come through the scatter
bounds' credit arithmetic and compares and are the tightest. The HB delay
cells are allowed for hold repair only.

Hold repair runs three times, each with a margin over the 8 ps uncertainty
taken from the measured gap between that stage's estimate and the extracted
figure (record Hold-cell recovery, runs/): none after the tree, 2 ps on
global routes, 3 ps on extracted wires. Release 1.0 (run ``gate`` and the
release runs) placed 12,009 hold cells, 2,362 of them on the 1,268 SRAM
inputs and 7,103 on scan inputs, with 10 ps at each stage and the SRAMs
clocked 0 to 80 ps after their registers; release 1.1 places 3,712 (24 on
SRAM inputs, 776 on scan inputs), 2,687 of them on paths from input ports,
which the port budgets give no minimum delay outside the block.

The block is flat, one level with no hardened partition inside it, so sign-off
times the whole layout at once and there is no timing across a hierarchy to
run.

Sizing
------

The lane count (``XBAR_LANES``, 16 or 8) is the only sizing parameter. A lane
is 512/``XBAR_LANES`` bits. At 8 lanes every length must be a multiple of four
elements, so rows are word aligned and the lane crossbar moves whole words.
The first synthesis counts the cells at both lane counts, and the count nearer
50,000 is chosen. The outline is then fixed from the measured area.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 5589b9c, at 8 lanes. One change followed, once
the first routed layout had missed the idle-power target: the datapath clock
gate (design review C-1, commit 199c13a), at which the freeze now stands.
Synthesis gives 79,536 cells (21,809 flops) and 12,648 um2 of cells, 14,235
um2 after the scan swap, and the 18 SRAMs take 11,938 um2. At 46% utilization
and 1.4:1 the core is 201.312 x 282.690 um and the die, with a margin of 1.08
um, 203.472 x 284.850 um (one site wider than at 5589b9c). This is 59% above
the estimate of about 50,000 cells; the records
Lane count and Queue structure (runs/) give why.

Release 1.2 changed the RTL for uniform rows (design review R5-4, commit
21bf0b8): 84,701 cells (22,729 flops), 13,317 um2 of cells and 14,970 um2
after the scan swap. The outline stays as fixed at the freeze, so the
floorplan's utilization is 47.3% and global placement spreads the cells to
a density of 0.65 (0.70 before).

Release 1.3 adds a clock gate at every SRAM (design review G-1 to G-4 and
R7-1, commit 871282c): 85,106 cells (22,729 flops) and 13,341 um2 of cells,
which fill the same core to 47.33%.

Release 1.4 mends the gradient write's bounds fetch after a cut and the
counter handshake (design review F-1 and F-2, commit beeedb2): 85,050
cells (22,730 flops) and 13,334 um2 of cells, which fill the same core to
47.31%.

Where the cells go
~~~~~~~~~~~~~~~~~~

``make cell-report`` (``scripts/cell_report.py``) counts the standard cells of
a routed layout by kind, from its final DEF and hold-cell report, and the
synthesized cells by unit, from the flat synthesis netlist: a cell belongs to
the unit in its own name, else to that of the net it drives, else to that of
the nearest cell it feeds. The laid-out figures are of run ``main`` of release
run 4 (release 1.1, ``make signoff`` from a clean checkout of commit bd7cdc2;
runs/release.rst) and, for release 1.0, of run ``main`` of the release runs
at commits 067e19a and 123f9b6, which equal run ``gate`` (commit 199c13a).
Standard cells are counted without taps and fill.

.. list-table:: Laid-out standard cells, run ``main``
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Share
     - Release 1.0
   * - Logic (gates, inverters, adders, tie cells)
     - 62,256
     - 64.6%
     - 62,192
   * - Flops
     - 21,809
     - 22.6%
     - 21,809
   * - Clock gates
     - 214
     - 0.2%
     - 214
   * - Clock-tree buffers (the SRAMs' 33 included)
     - 1,230
     - 1.3%
     - 1,215
   * - Hold cells
     - 3,712
     - 3.9%
     - 12,009
   * - ... on scan inputs
     - 776
     -
     - 7,103
   * - ... on SRAM inputs
     - 24
     -
     - 2,362
   * - ... on data inputs
     - 2,342
     -
     - 1,861
   * - ... on other pins
     - 570
     -
     - 683
   * - Other buffers (ports, slew and setup repair)
     - 7,082
     - 7.4%
     - 7,023
   * - Standard cells
     - 96,303
     - 100%
     - 104,462

Of the 3,712 hold cells, 2,687 lie on paths from input ports (``jag_in_tdata``
1,233, ``grad_in_tdata`` 912, ``len_in_tdata`` 529, 13 on other inputs); the
record Hold-cell recovery (runs/) gives why.

.. list-table:: Synthesized cells by unit (79,536 without the SRAMs)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Flops
   * - ``u_scatter``
     - 30,315
     - 38.1%
     - 6,688
   * - ``u_gather``
     - 21,377
     - 26.9%
     - 5,956
   * - ``u_readout``
     - 9,266
     - 11.7%
     - 3,273
   * - ``u_grad_write``
     - 6,713
     - 8.4%
     - 2,539
   * - ``u_bank_array``
     - 5,792
     - 7.3%
     - 2,224
   * - ``u_offset``
     - 1,492
     - 1.9%
     - 585
   * - ``u_ctrl``
     - 1,072
     - 1.3%
     - 233
   * - ``u_regs``
     - 726
     - 0.9%
     - 219
   * - ``u_arbiter``
     - 438
     - 0.6%
     - 88
   * - reset synchronisers and the datapath clock gate
     - 9
     - 0.0%
     - 4
   * - not traced to a unit (no named net or cell downstream)
     - 2,336
     - 2.9%
     - 0

Top-level revision
------------------

The revision that awaits the matrix-engine owner is an ECO on the routed
database of the signed-off run, and the base RTL and flow stay as they are. It
makes three changes:

- The 515 ``grad_in_`` pins move from the east edge to the east half of the
  north edge, on M5, one every 0.19 um from x = 103.7 to 201.5 um. The north
  bank row below them blocks M1 to M4 only, so their wires cross it on M5 and
  above.
- The input budget of the jagged input, values and lengths (``jag_in_tdata``,
  ``tvalid``, ``tlast`` and ``len_in_tdata``, ``tvalid``, ``tlast``), tightens
  from 40% to 50% of the period outside the block. The locked limits group
  the two streams as the jagged input, and the embedding lookup sends them
  together.
- The output budget of ``tile_out_tdata``, ``tvalid`` and ``tlast`` tightens
  from 40% to 50%.

The handshake signals in the opposite direction (``jag_in_tready``,
``len_in_tready``, ``tile_out_tready``) keep 40%. Port latencies do not
change.

The script (``flow/eco.tcl``, constraints in ``eco/constraints/``) reads the
base database with its extracted parasitics, holds the clock tree's cells and
sinks in place, moves the pins, and routes and extracts the moved nets alone,
so every other net is timed on its extracted wires throughout. It repairs
the moved pins' nets alone to a 10% slew margin, since sign-off reads a
port-driven net's slew up to 5% above the flow's extraction, and routes and
extracts them again. It then repairs on extracted parasitics, one pass a
mode: slew where it fails, setup
on the paths under a 12 ps margin by sizing and buffering, with no cell moved,
no logic rebuilt and no register copied, and hold only at ends that miss, with
no padding of ends that meet it. Each round routes and extracts the changed
nets again. Last, every net whose wiring differs from the base's (the moved
pins' nets, the repairs' nets and the neighbours that the router moved:
1,046 nets in release 1.1) is repaired to a 10% slew margin with all other
nets held, and the nets that gain a buffer are routed and extracted again.
Registers, clock gates and clock nets are also marked
``dont_touch``, so the clock tree is unchanged, no register is added and every
scan chain keeps its order.

Three checks hold the revision to the base run. The own check
``eco_cells_pct`` compares the final DEFs: at most 5% of the standard cells
added, resized, moved or removed, the 18 SRAMs at the base's places and
orientations, and the grid's special wiring unchanged. ``make
check-eco-scan`` shifts the base's 17 chains through the revision's routed
netlist. The revision's sign-off configuration has the same limits, the
revised budgets and a ``[frozen]`` table that holds the clock tree, the logic,
the outline and every pin but the 515 moved ones to the base run.

On the base layout the revised budgets fail by 87.7 ps in sign-off's timer
(the flow's reads 89.7), at four bits of the scatter's beat count, from
``jag_in_tvalid``; the lengths keep 171 ps at 50%, since they go straight to
registers. On the base of release 1.1 the pins' slew repair buffers 11 of
the long pin nets, the setup repair mends the beat-count path by sizing (20
cells end with another size than in the base), no hold cell is added, the
changed nets need no further slew repair, and 0.06% of the cells change (11
added, 20 resized, 31 moved). Release 1.0's figures are in the record
Top-level revision (runs/).

Verification
------------

The Python reference model (``model/jde_model.py``) gives the outputs of a
job from its inputs, and the cycle model (``model/bank_model.py``) gives the
throughput of the bank arbitration. The self-checking testbench (``tb/``) was
written from the interface document, with its own reference model in
SystemVerilog. Its workload run measures the throughput figure and gives the
activity for power, with a full-load window and an idle window.

``throughput_pct`` is 100 times the beats on the busier streaming port of the
active direction, divided by the cycles from that port's first beat to its
last, both included. When both ports carry the same number of beats, the lower
of the two figures is given. The workload measures it for 512-sample jobs with
row lengths drawn uniformly from 32 to 128 elements (in steps of 4 at 8 lanes
and of 2 at 16 lanes), sources always valid and sinks always ready. It runs
such a job forward and backward at M of 32, 80 and 128, and reports the lowest
of the six. The target is 90%.

The sign-off mutant check passes its bars. The mutants below survive and
change no behaviour at the ports, so no test can catch them. Release 1.4's
default draw leaves the second, third and fourth (28 of 30 and 19 of 20
caught, one set aside by the check's rule), earlier releases' default
draws left the first as well, and the last is of ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - ``granted_valid`` in the length prefetch loses its reset
     - the reset synchroniser holds reset for two edges, and the flag is
       cleared by the first
   * - bit 9 of a queued sample number in the scatter's bounds prefetch stuck
       at 0
     - only samples below N, at most 512, enter that queue
   * - ``bounds_valid`` not cleared at a forward start
     - a forward job always ends by setting it again, and no descriptor is
       checked while a job runs
   * - ``job_samples`` loaded in every cycle but the acceptance
     - the descriptor is static from the start write to the acceptance and is
       not used between jobs
   * - a bit of the gradient write's live-word mask stuck at 1 (seed 2)
     - it writes extra words past c, which the gather never reads

One kill depends on the seed: the long-row jobs of ``test=random`` catch a
bank-queue room compare in seven of ten seeds, and the committed seed is one
of those.


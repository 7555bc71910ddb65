Integration notes
=================

Chartres-JDE is delivered as a hard macro, ``chartres_jde``, placed 32 times
on the die between the embedding lookup to the west and the matrix engines to
the east. This note gives what the top level needs to place, connect, time and
power it.

Outline and pins
----------------

The outline is a rectangle whose north-south height is 1.4 times its width,
fixed at RTL freeze from the measured area at 46% utilization. The die is
203.472 x 284.850 um (run ``gate``). Signal pins are on M4 and M5 of the
edges below, grouped by prefix. Pins stay off the spans beside the bank rows
at the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Neighbour
   * - west
     - ``grad_out_`` (north half), ``len_in_``, ``jag_in_`` (south half)
     - embedding lookup
   * - east
     - ``grad_in_`` (north half), ``tile_out_`` (south half)
     - matrix engines
   * - south
     - ``reg_``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_``
     - register network, clocks, test

The top-level revision that awaits the matrix-engine owner moves ``grad_in_``
to the east half of the north edge: 515 pins on M5 from x = 103.7 to 201.5 um,
0.19 um apart, in the order of the base run (``grad_in_tdata[0]`` at the west
end, then ``grad_in_tdata[1]`` and so on, ``grad_in_tlast``, ``grad_in_tready``
and ``grad_in_tvalid`` at the east end). The ``grad_in_`` port registers are
placed in the north-east of the block so that both pin sets are close to them.
Both revisions are built (``make gds`` and ``make eco``), and each has its own
views.

Clocks and resets
-----------------

``clk`` is the HBM3E controller clock, 0.938 ns. ``reg_clk`` is 4.0 ns and
asynchronous to it. In scan shift both run at 10 ns. Every port budget counts
from the mean clock arrival at the block's port registers, so the top level
must balance its clock to the block's clock pin with the latency that the
block's timing views give. Inside the block the 18 SRAMs are clocked about
25 ps ahead of the registers that drive their inputs (a scheduled skew for
their hold); the views carry it, and the top level has nothing to do for it. ``rst_n`` and ``reg_rst_n`` are asynchronous,
active low, and each is released inside the block through two flops.

Port timing
-----------

The data bits of each stream go straight to a register, through buffers and
delay cells only, and every output but ``grad_out_tvalid`` comes from a
register through buffers or an inverter, so the top level owns the rest of
each budget. The ports below meet logic before their nearest register
(``make port-logic``, on the routed databases of release 1.2 as its record
run builds them: run ``main``, the base layout, and run ``eco``, the
revision, of commit fa08e34). Depth counts the cells on the worst path other
than buffers, inverters, delay cells and registers. Slack is the flow's timer
at SS in functional mode, on each layout's extracted parasitics. Release
1.1's layout read +6.4, -87.4 and +14.6 ps at ``jag_in_tvalid`` in the three
columns, and sign-off's slack check reads a few ps above this timer.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits that meet logic
     - Depth
     - Slack (ps), base layout, base budgets
     - Base layout, revised budgets
     - Revised layout, revised budgets
   * - ``jag_in_tvalid``
     - 1
     - 12
     - +72.9
     - -20.9
     - +40.1
   * - ``jag_in_tlast``
     - 1
     - 2
     - +217.4
     - +123.6
     - +127.9
   * - ``grad_in_tvalid``
     - 1
     - 2
     - +84.4
     - +84.4
     - +64.2
   * - ``grad_in_tlast``
     - 1
     - 3
     - +72.2
     - +72.2
     - +56.7
   * - ``tile_out_tready``
     - 1
     - 3
     - +72.0
     - +72.0
     - +73.9
   * - ``grad_out_tready``
     - 1
     - 2
     - +83.8
     - +83.8
     - +85.7
   * - ``reg_addr``
     - 16 of 16
     - 1
     - +2205.8
     - +2205.8
     - +2205.8
   * - ``reg_wdata``
     - 19 of 32
     - 1
     - +2219.8
     - +2219.8
     - +2219.8
   * - ``reg_req``, ``reg_we``
     - 1 each
     - 1
     - +2232.0, +2233.3
     - the same
     - the same

In release 1.0's layout ``grad_out_tvalid`` also met one gate on its way out
(+121.9 ps); since release 1.1 the repairs leave buffers and inverters only
there (+67.7 ps on the base of release 1.2, +78.7 ps on the revision).

``tile_out_tready`` and ``grad_out_tready`` drive the clock-gate enables of
their output registers through a short buffer tree, since an AXI4-Stream
master must know at each edge whether its beat was taken. ``jag_in_tvalid``
reaches the scatter's 12-bit beat count through a carry chain; it was the
block's worst setup path at the base budgets in release 1.1, and in release
1.2 a path of the gather's beat assembly is (sign-off +22.7 ps at SS). The ``reg_`` inputs meet the
enable multiplexer of the register that takes them, and have most of their
4 ns. The lengths (``len_in_``) go straight to registers and keep 131 ps at
the revised 50% (148 ps in release 1.1). ``scan_en`` is held low in this mode and not timed here.

The outside share of the period is:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside share
   * - ``jag_in_``, ``len_in_``, ``tile_out_``
     - 40% (50% for the ``tdata``, ``tvalid`` and ``tlast`` of ``jag_in_``,
       ``len_in_`` and ``tile_out_`` after the top-level revision; the
       ``tready`` of each keeps 40%)
   * - ``grad_out_``, ``grad_in_``
     - 45%
   * - ``reg_``
     - 40% of 4 ns
   * - clocks, resets and scan ports
     - 40%

The block expects its inputs driven by a ``BUFx4_ASAP7_75t_R`` and its outputs
to drive 10 fF.

Power
-----

The block's supply pins are M7 straps of ``VDD`` and ``VSS``. The top level
feeds them where its M8 straps cross them. The static drop allowed inside the
block is 3% per rail, counted at the SRAMs' stated power (1.5 mW for each
256x64 bank and 0.8 mW for each 256x32 memory), so the top level's own drop
comes on top of it.

With no job and no traffic the datapath clock stops at one gate and every
SRAM's clock stops at its own gate. An idle engine with both clocks running
then draws, at TT over the workload's idle window, 1.6 mW in its standard
cells and 2.3 mW in its 18 SRAMs, which is their leakage alone: 3.9 mW an
engine, against 56.0 mW in release 1.2, where the SRAMs' clocks ran. At full
load the standard cells draw 31.2 mW and the SRAMs 30.8 mW (own idle-power
check on release 1.4's base, release run 13). The SRAM figures rest on their typical
models and are estimates. The die's idle budget counts every idle engine
with its clocks running at 3.9 mW.

Test
----

Scan is mux-D with 17 chains: chains 0 to 15 on ``clk`` and chain 16 on
``reg_clk``. Hold ``scan_en`` low in functional operation. The datapath and
register-group clock gates open when ``scan_en`` is high. The SRAMs' gates
follow the SRAMs' chip enables in shift as in function, and the SRAMs'
contents are undefined after a scan test. ASAP7's scan flops have only an inverted
output, so each chain inverts once per flop; the chain lengths (one of 178,
eleven of 1,349, five of 1,350 flops) and each chain's first and last flop
are in the flow's scan report (``reports/scan_chains.rpt``). From release
1.1 the chains are reordered after clock-tree synthesis, so the order of the
flops along a chain is that of the views' netlist, not of the placed one; the
revision keeps the base's chains.

Views
-----

``make views`` writes the hand-off views of a run from its final database into
``build/pnr/RUN/views``, one tool session for each corner and each mode. Both
revisions have them: ``make gds views`` gives the base (run ``main`` by
default), and ``make eco`` builds the base and then the revision with its
views (run ``eco``). None of them is committed; ``make signoff`` builds both
sets. Release runs 2 and 3 (``make signoff`` from clean checkouts of commits
123f9b6 and 6dba329, runs/release.rst) built both, from runs ``main`` and
``eco``: in the
revision's LEF the 515 ``grad_in_`` pins lie on M5 at the north edge between
x = 103.74 and 201.47 um, the east half of the 203.472 um width, and in the
base's on the north half of the east edge.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``chartres_jde.gds``
     - the layout, merged with the cells' GDS; the SRAM cells are empty, to be
       filled from the SRAMs' own GDS at the top
   * - ``chartres_jde.lef``
     - abstract with pins and obstructions on the occupied layers; in the
       revision's, the ``grad_in_`` pins lie on M5 on the east half of the
       north edge
   * - ``chartres_jde_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - extracted timing model of each corner, each written in a session of
       its own
   * - ``chartres_jde.v``
     - netlist without filler, decap and tap cells; the SRAMs are instances
       of ``fakeram_256x64`` and ``fakeram7_256x32``
   * - ``chartres_jde_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed nets for each corner; ASAP7 has one set of
       extraction rules, so the three files hold the same extraction
   * - ``chartres_jde_func.sdc``, ``chartres_jde_shift.sdc``
     - the constraints of each sign-off mode as read after the tree was
       built, driver and loads included, with the port budgets counted from
       the mean clock arrival on the extracted wires; the revision's carry
       its 50% budgets

The SRAMs enter every view as black boxes: their LEF gives the pins and
obstructions in the block's LEF and GDS, and their typical-only Liberty view
(``fakeram_256x64.lib``, ``fakeram7_256x32.lib`` from the platform) is read at
every corner when the timing models are extracted.

The timing models are written without a driving cell on the inputs, because
one on the clock port would enter every arc. They leave out the crossings'
``set_max_delay`` bounds between ``clk`` and ``reg_clk``, which are the
block's own. Paths through the SRAMs rest on their typical view with a 10%
derate, so those arcs are estimates.

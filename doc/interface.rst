Chartres-JDE interface
======================

Chartres-JDE (top module ``chartres_jde``) pads jagged sequence features into
dense tiles for the matrix engines and compacts the dense gradient tiles back
into jagged form. This document gives everything that can be seen at the
ports and registers. A testbench written from it alone can check every
transfer.

All streaming ports run on ``clk`` (0.938 ns). The register port runs on
``reg_clk`` (4.0 ns), which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     -
     - south
     - register port reset, active low, asynchronous assertion
   * - ``len_in_tdata``
     - in
     - 256
     - ``clk``
     - west
     - eight 32-bit sample lengths a beat
   * - ``len_in_tvalid``, ``len_in_tlast``
     - in
     - 1
     - ``clk``
     - west
     - AXI4-Stream slave
   * - ``len_in_tready``
     - out
     - 1
     - ``clk``
     - west
     - AXI4-Stream slave
   * - ``jag_in_tdata``
     - in
     - 512
     - ``clk``
     - west
     - packed jagged value rows
   * - ``jag_in_tvalid``, ``jag_in_tlast``
     - in
     - 1
     - ``clk``
     - west
     - AXI4-Stream slave
   * - ``jag_in_tready``
     - out
     - 1
     - ``clk``
     - west
     - AXI4-Stream slave
   * - ``grad_out_tdata``
     - out
     - 512
     - ``clk``
     - west
     - packed jagged gradient rows
   * - ``grad_out_tvalid``, ``grad_out_tlast``
     - out
     - 1
     - ``clk``
     - west
     - AXI4-Stream master
   * - ``grad_out_tready``
     - in
     - 1
     - ``clk``
     - west
     - AXI4-Stream master
   * - ``tile_out_tdata``
     - out
     - 512
     - ``clk``
     - east
     - padded tiles, position-major
   * - ``tile_out_tvalid``, ``tile_out_tlast``
     - out
     - 1
     - ``clk``
     - east
     - AXI4-Stream master, ``tlast`` on each tile's last beat
   * - ``tile_out_tready``
     - in
     - 1
     - ``clk``
     - east
     - AXI4-Stream master
   * - ``grad_in_tdata``
     - in
     - 512
     - ``clk``
     - east
     - padded gradient tiles, position-major
   * - ``grad_in_tvalid``, ``grad_in_tlast``
     - in
     - 1
     - ``clk``
     - east
     - AXI4-Stream slave, ``tlast`` on each tile's last beat
   * - ``grad_in_tready``
     - out
     - 1
     - ``clk``
     - east
     - AXI4-Stream slave
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - register request and write enable
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid with ``reg_ack`` on reads, zero otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 17
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     -
     - south
     - scan chain outputs

``scan_en`` must be held low in functional operation. Chains 0 to 15 are
clocked by ``clk`` and chain 16 by ``reg_clk``.

The streaming ports follow AXI4-Stream. A beat is transferred at a rising
edge of ``clk`` at which both ``tvalid`` and ``tready`` are high. The block
never withdraws a ``tvalid`` or changes ``tdata`` or ``tlast`` while a beat
waits for ``tready``. The upstream sources must behave the same way.
Every handshake output (``len_in_tready``, ``jag_in_tready``,
``grad_in_tready``, ``tile_out_tvalid``, ``grad_out_tvalid`` and ``reg_ack``)
is low while its clock domain is in reset.

Data formats
------------

An element is a BF16 value of 16 bits. A beat is 512 bits with element 0 in
bits 15:0. A pair is two consecutive elements (32 bits), so a beat holds 16
pairs. A word is four consecutive elements of one sample.

A job has N samples (1 to 512), a direction (forward or backward) and a
maximum length M. M is an even number of elements from 16 to 128; in the
8-lane configuration it must also be a multiple of four. Sample i has a length
L_i in elements, with the same rules as M. Its clipped length is
c_i = min(L_i, M) and its width is w_i = L_i/2 pairs.

Lengths
~~~~~~~

``len_in`` carries the lengths in sample order, eight a beat, sample 8b+j in
bits 32j+31:32j of beat b. A job takes ceil(N/8) beats, and ``tlast`` must be
high on the last of them. Lengths in the last beat beyond sample N-1 are
ignored.

Jagged rows
~~~~~~~~~~~

The jagged stream is the concatenation of the rows of samples 0 to N-1 with no
gap. Row i starts at pair s_i, the sum of the widths of the earlier rows, and
fills w_i pairs. Pair p of the stream is in bits 32(p mod 16)+31:32(p mod 16)
of beat floor(p/16), the lower-numbered element in the low 16 bits. The stream
of a job has ceil(S/16) beats, where S is the sum of all widths, and ``tlast``
must be high on the last beat. Pairs of the last beat beyond S are ignored on
``jag_in`` and zero on ``grad_out``.

Padded tiles
~~~~~~~~~~~~

A tile holds 16 consecutive samples: tile t holds samples 16t to 16t+15, and
samples at or beyond N are zero rows. A job has T = ceil(N/16) tiles. A padded
tile is M/2 beats long and position-major. Beat k of a tile carries positions
2k and 2k+1 of all 16 samples, with element (s, p) of local sample s at
position p in bits 16(16(p mod 2)+s)+15 : 16(16(p mod 2)+s). Positions at or
beyond c_s are zero. ``tlast`` is high on beat M/2-1 of every tile.

Forward jobs
~~~~~~~~~~~~

A forward job takes the lengths on ``len_in`` and the jagged rows on
``jag_in``, and sends T padded tiles on ``tile_out``. Element p of row i, for
p < c_i, appears at position p of sample i. Elements of a row at or beyond M
are dropped. The lengths and the row bounds derived from them (s_i, w_i, c_i)
are kept for the backward job, together with the job's N and M.

Backward jobs
~~~~~~~~~~~~~

A backward job takes T padded gradient tiles on ``grad_in`` in the same layout
and sends the packed gradient rows on ``grad_out`` with the bounds of the last
forward job. Output row i fills exactly the w_i pairs that input row i filled.
Element p of output row i is the gradient element at position p of sample i
for p < c_i, and zero for p at or beyond c_i. The output has ceil(S/16) beats,
and ``tlast`` is high on the last. A job whose S is zero sends no beat.

Ordering and throughput
~~~~~~~~~~~~~~~~~~~~~~~

Each port carries its beats in the order given above. The two input ports of a
forward job may run in any order relative to each other; the block takes a
jagged beat once the lengths that place it have arrived. Ports of the
direction that a job does not use keep ``tready`` or ``tvalid`` low.

With sources always valid and sinks always ready, a job moves close to one
beat a clock on its busier port. The throughput figure is defined in the
specification (Verification, workload), with the measured table.

Register port
-------------

The requester raises ``reg_req`` with ``reg_addr``, ``reg_we`` and
``reg_wdata``, and holds all four until ``reg_ack``. ``reg_ack`` is high for
exactly one ``reg_clk`` cycle, with ``reg_rdata`` valid in that cycle on a
read. After ``reg_ack`` the requester lowers ``reg_req`` for at least one
cycle before the next request. The block takes a new request only after it has
seen ``reg_req`` low. Every address is acknowledged. Only the addresses in
the table are mapped, and every other one, unaligned ones included, is
unmapped. An unmapped address reads zero, and a write to it or to a read-only
register has no effect. Writes and reads of plain registers are acknowledged
within 4 ``reg_clk`` cycles, counted from the ``reg_clk`` edge that first
samples ``reg_req`` high to the one that samples ``reg_ack`` high, both
included. Counter reads cross to the core and are acknowledged within 24
``reg_clk`` cycles, counted in the same way, while ``clk`` runs.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4A44_01LL
     - 31:16 0x4A44, 15:8 version 1, 7:0 lane count LL (0x10 or 0x08)
   * - 0x0004
     - ``CONTROL``
     - WO, reads 0
     - 0
     - 0 ``START``: writing 1 starts a job with ``DESCRIPTOR``
   * - 0x0008
     - ``DESCRIPTOR``
     - RW
     - 0
     - 9:0 N, 23:16 M, 31 ``BACKWARD``; other bits read 0
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - 0 ``BUSY``, 1 ``DONE``, 2 ``ABORT``
   * - 0x0010
     - ``ERROR``
     - RO
     - 0
     - sticky error bits, listed below
   * - 0x0014
     - ``CUT``
     - RO
     - 0
     - 31 ``VALID``, 25:16 sample (forward) or tile (backward), 7:0 element
       (forward) or beat (backward)
   * - 0x0020
     - ``BEATS_IN``
     - RO
     - 0
     - beats taken on ``jag_in`` (forward) or ``grad_in`` (backward)
   * - 0x0024
     - ``BEATS_OUT``
     - RO
     - 0
     - beats sent on ``tile_out`` (forward) or ``grad_out`` (backward)
   * - 0x0028
     - ``STALLS``
     - RO
     - 0
     - ``clk`` cycles with the job's data input held off (``tvalid`` high,
       ``tready`` low)

A write of 1 to ``CONTROL.START`` while ``BUSY`` is 0 is an accepted start. It
copies ``DESCRIPTOR`` for the job, sets ``BUSY``, and clears ``DONE``,
``ABORT``, ``ERROR`` and ``CUT``, so a status read in the next cycle shows the
new job. When the job ends, ``BUSY`` clears and ``DONE`` sets in the same
cycle as ``ERROR`` and ``CUT`` take the job's values. ``DESCRIPTOR`` may be
written at any time; a write during a job affects only the next start. A
start while ``BUSY`` is 1 is refused: it sets ``ERROR.START_BUSY`` and changes
nothing else.

The three counters are cleared when the core takes a start, refused jobs
included, count only while the job runs, and stop at 2^32-1. Beats that a
drop state takes and discards are not counted. The counters read zero after a
core reset, and after a register reset until the next accepted start.
``ERROR.START_BUSY`` is kept when a job ends and cleared by the next accepted
start. A counter read while the core is in reset returns zero, and one that a
core reset interrupts returns the count from before the reset or zero.

Errors
~~~~~~

Errors set sticky bits in ``ERROR`` and never stop a port. A job always ends
once its input streams have arrived. Beats that a drop state takes, up to its
``tlast``, are not a later job's, so a source must end a late stream with
``tlast``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Case
     - Outcome
   * - 0
     - ``LEN_BAD``
     - a length of samples 0 to N-1 is odd, below 16, above 128, or not a
       multiple of four in the 8-lane configuration
     - the sample is taken as length 0: its row has no pairs in the jagged
       streams and is all zero in the tiles
   * - 1
     - ``DESC_BAD``
     - N is 0 or above 512, or M breaks the rules for M
     - the job is refused: no port moves, and the job ends at once
   * - 2
     - ``LEN_EARLY``
     - ``len_in_tlast`` on a beat before beat ceil(N/8)-1
     - the lengths of that beat are used, and later samples are taken as
       length 0
   * - 3
     - ``LEN_LATE``
     - beat ceil(N/8)-1 of ``len_in`` without ``tlast``
     - ``len_in`` then takes and drops beats up to and including one with
       ``tlast``, also after the job has ended
   * - 4
     - ``DATA_EARLY``
     - forward: ``jag_in_tlast`` before the stream's last beat; backward:
       ``grad_in_tlast`` on a beat that is not a tile's last
     - the stream ends there and the cut is recorded in ``CUT``; every element
       from the cut on is sent as zero
   * - 5
     - ``DATA_LATE``
     - forward: the stream's last beat without ``tlast``; backward: a tile's
       last beat without ``tlast``
     - the beat is used; only when the job's last beat lacks ``tlast`` does
       the port then take and drop beats up to and including one with
       ``tlast``, also after the job has ended
   * - 6
     - ``NO_BOUNDS``
     - a backward start with no bounds: no forward job has ended since the
       core reset
     - the job is refused
   * - 7
     - ``BOUNDS_MISMATCH``
     - a backward start whose N or M differs from that of the forward job
       that made the bounds
     - the job is refused
   * - 8
     - ``START_BUSY``
     - a start while ``BUSY`` is 1
     - the start is ignored

``DESC_BAD`` is checked first, then ``NO_BOUNDS``, then ``BOUNDS_MISMATCH``;
a refused job sets only the first that applies. A refused forward job keeps
the earlier bounds. A forward job that ends with any error still leaves its
bounds, with length 0 for the samples that ``LEN_BAD`` or ``LEN_EARLY`` name.

The cut
~~~~~~~

In a forward job whose jagged stream ends early at beat b, the cut is at pair
16(b+1) of the stream. ``CUT`` gives the first sample with pairs
that are not complete there, and the element of that row at which the cut
falls (0 when the beat ends on a row boundary). The element counts along the
whole row, so it can exceed M. Every element of that sample from the cut
element on, and every element of the later samples, is sent as zero.

In a backward job whose gradient stream ends early at beat k of tile t,
``CUT`` gives tile t and beat k+1. Positions from 2(k+1) on in tile t, and all
of the later tiles, are taken as zero, so the gradient output carries zeros
there. No further ``grad_in`` beat is taken for the job.

Resets
------

``rst_n`` resets the core (the ``clk`` domain) and ``reg_rst_n`` the register
port. Each is asserted asynchronously and released on the second rising edge
of its clock after the pin rises.

A core reset alone abandons the job and empties every pipeline. The bounds
are lost, and the drop state of ``len_in``, ``jag_in`` and ``grad_in`` ends.
If a job was running or a start was on its way, the register port clears
``BUSY`` and sets ``ABORT``. It never sets ``DONE`` for that job, the job is
never started again, and ``ERROR`` and ``CUT`` keep the values that the start
gave them. With no job running or starting, a core reset changes no register
other than the counters. The next accepted start runs normally.

A start accepted while the core is in reset, or before the core has come
back from one, ends at once: ``BUSY`` clears and ``ABORT`` sets. The core has
come back within 8 ``reg_clk`` cycles of ``rst_n`` rising.

A core reset acts at rising edges of ``clk``. Its effects on ``STATUS``, and
the ``ABORT`` of a start while the core is in reset, follow once ``clk`` has
given a rising edge with ``rst_n`` low. The handshake outputs of the streaming
ports fall at once.

A register reset alone returns every register to its reset value and leaves a
running job to finish. The end of that job is not reported. ``STATUS.BUSY``
reads 1 from the release until the core is out of reset and idle, so a start
in that time is refused with ``START_BUSY``. The register port acknowledges
requests from the first cycle after the release, and a request held high
through a register reset is taken after the release. A register reset within
one ``reg_clk`` cycle after a start's acknowledge may withdraw the start, and
the job then never runs.

Ports take no beat while a job is not running, apart from the drop states
above. A forward job's input ports start taking beats within a few cycles of
the start reaching the core.

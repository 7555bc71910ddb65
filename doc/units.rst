Chartres-JDE units
==================

This is the reference for the signals between the units of
``chartres_jde``. The top module (``rtl/chartres_jde.sv``) wires them as
described here. Behaviour at the ports is in the interface document
(Chartres-JDE interface), which takes precedence.

Conventions
-----------

Every unit except ``jde_regs`` runs on ``clk``. The arbiter, scatter,
readout, gradient write and gather units take it through the top's datapath
gate, which passes it while ``core_busy`` is high, during a core reset, while
``jag_in_tready`` or ``grad_in_tready`` is high and while ``tile_out_tvalid``
or ``grad_out_tvalid`` is high; outside these times their registers hold. ``reset_n`` is the output of
``jde_reset_sync``: it falls asynchronously with ``rst_n`` and rises on a clock
edge. Control registers use it as a synchronous reset
(``always_ff @(posedge clk) if (!reset_n) ...``). Datapath registers have no
reset. The only flops with an asynchronous reset are the reset synchronisers,
the handshake outputs and ``reg_rdata``, which are built from
``jde_handshake_reg`` so that
they are low from the moment the reset is asserted. Scan flops in ASAP7 have no
asynchronous reset, so these stay off the scan chains.

A register group of more than a few bits that loads only on a stage's advance
is clocked through ``jde_clock_gate`` (enable = the advance, ``test_en`` =
``scan_en``). The clocks then stop when there is no traffic, which is what keeps
idle power within the specification's 15%. Only ``jde_clock_gate``,
``jde_sync``, ``jde_reset_sync``, ``jde_bank_ram`` and ``jde_bounds_ram`` touch
kit cells or macros.

A *pulse* is high for one cycle. A *level* is registered unless stated. A count
such as ``tiles_done`` is registered, starts at 0 on ``job_start`` and only
grows during a job.

Job signals
-----------

``jde_ctrl`` drives these to every unit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``job_start``
     - pulse in the cycle in which an accepted job launches; units clear their
       job state on it
   * - ``job_forward``, ``job_backward``
     - level, high from the cycle after ``job_start`` until the job's end
   * - ``job_samples`` [9:0]
     - N, 1 to 512
   * - ``job_max_length`` [7:0]
     - M
   * - ``job_words`` [5:0]
     - words of a clipped row, ceil(M/4), 4 to 32
   * - ``job_tiles`` [5:0]
     - T = ceil(N/16), 1 to 32
   * - ``job_skew`` [3:0]
     - K, odd, from M (Bank mapping)

All five values are static from ``job_start`` to the job's end. Units ignore
arbiter grants, bounds data and the other direction's signals unless their own
direction's job is running. A unit finishes its work before it reports done, so
when ``jde_ctrl`` ends the job every pipeline is empty.

Bank mapping
------------

Word w (elements 4w to 4w+3) of local sample s (0 to 15) of tile t lives in
tile slot q = t mod 8, bank (sigma(s) + w) mod 16, address 32q + w, where
sigma(s) = K s mod 16. Element 4w+e is in bits 16e+15:16e of the word.

``jde_ctrl`` registers K with ``job_words`` from a table on ceil(M/4) mod 16
and, at 16 lanes, on M mod 4 (Specification, Staging banks). The scatter and
the gather compute sigma(s) as a 4-bit product. The readout rotates a column
by w mod 4 and then, for each sample s, by 4 (w/4 + a s) mod 16, where K = 1
+ 4a, or K = -(1 + 4a) followed by the reversal s to -s. The gradient write
undoes this with K^-1 = K^3. Bit 1 of ``job_skew`` is tied low at 8 lanes,
where no K is 3 mod 4, so that configuration has no reversal stage.

Row-bounds memories (``jde_offset``)
------------------------------------

The bounds word of sample i is {start (15 bits), width (7 bits), c (8 bits)} in
bits 29:0: start is s_i in pairs, width is w_i in pairs and c is c_i in
elements. A sample taken as length 0 has width 0 and c 0. Even samples are in
memory 0 and odd samples in memory 1, both at address i/2.

The offset unit serves two read clients, each with one port per memory:

* The row port (``row_read_*``): the scatter in forward jobs and the gather in
  backward jobs. A request in cycle t (``row_read_enable[r]``,
  ``row_read_address[r]``) is always served. ``bounds_data[r]`` holds the word
  in cycle t+2, when ``row_read_valid[r]`` is high.
* The column port (``column_read_*``): the gradient write in backward jobs. A request is served in cycle t only if
  ``column_read_grant[r]`` is high in that cycle (combinational: no row request
  on memory r). A served request returns in cycle t+2 with
  ``column_read_valid[r]``.

The offset unit writes bounds only in forward jobs and only in cycles with no
read on that memory. Each memory's clock passes its own gate, enabled by the
memory's chip enable (``read_any | write_pending``), so it pulses only in a
cycle of a read or a write. ``bounds_count`` is the number of samples, counted from 0,
whose bounds are written; a reader may read sample i once
``bounds_count`` > i. ``lengths_done`` rises when all N bounds are written and
the length stream of the job has ended (all beats taken, or an early
``tlast``). ``total_pairs`` is S, valid while ``lengths_done`` is high. The
three length errors are levels that stay high until the next ``job_start``.

Arbitration (``jde_arbiter``)
-----------------------------

One side of each direction works column by column and the other row by row.

.. list-table::
   :header-rows: 1

   * - Direction
     - Column side
     - Jagged side
   * - forward
     - readout, reads
     - scatter, writes
   * - backward
     - gradient write, writes
     - gather, reads

In cycle t the column side may present ``column_request`` with
``column_mask`` (the banks that hold live words of the column) and
``column_address`` (32q + w, the same in every bank). The column side wins
every bank in its mask, so a presented request is always issued.

In cycle t the jagged side presents ``queue_valid`` for ``QUEUE_WORDS`` (32)
entries. Each side keeps a queue for every bank in row order, so a bank's
oldest word is the one to grant. Entry b (0 to 15) shows bank b's oldest
word and entry b+16 its second oldest. The arbiter takes entry b as the older,
so a unit holds entry b back while the older word sits in entry b+16. For each
bank that the column side does not take, the arbiter grants the older valid
entry of that bank. Entry b+16 lets a bank take a word in the cycle after a
grant, while the granted entry is still being removed.

At edge t+1 the arbiter registers ``grant_column``, ``grant_column_address``,
``grant_jagged`` (one bit a bank), ``grant_entry`` (the entry granted in each
bank) and ``entry_granted`` (one bit an entry). In cycle t+1:

* the jagged side must present, for each bank b with ``grant_jagged[b]``, the
  address of entry ``grant_entry[b]`` on ``bank_address[b]`` and, in forward
  jobs, its data on ``bank_write_data[b]``. Entries flagged in
  ``entry_granted`` are still in place in cycle t+1 and must be gone from
  ``queue_valid`` in cycle t+2. The arbiter itself skips them in cycle t+1.
* the gradient write must present the column's data, in bank order, on
  ``column_write_data`` (backward jobs).

``jde_bank_array`` registers the command of every bank at edge t+2 in the
bank-port registers at the channel mouths, the SRAM acts at edge t+3, and the
read data is in ``bank_read_data[b]`` (capture register) in cycle t+4. The
SRAM's clock passes its own gate, enabled by ``port_enable[b]``, so it pulses
only at edge t+3 of an access (Specification, Memory clock gates). The
capture register of bank b holds that word until the next read of bank b
returns. So data
of a read presented in cycle t is available in cycle t+4, for both sides.

Tile slots
----------

A slot is written by one side and read by the other. Each writer reports
``tiles_done``: the number of tiles whose last word or column has been granted.
Each reader reports ``tiles_freed``: the number of tiles whose last read has
been granted. A reader may present reads of tile t only once the writer's
``tiles_done`` > t, and a writer may present writes into tile t only once the
reader's ``tiles_freed`` + 8 > t. Both travel the same bank-port pipeline, so
these counts are enough to keep every read behind its write.

Scatter path (``jde_scatter``)
------------------------------

The scatter path takes the jagged stream, places every kept word of every row
into its bank and reports the forward cut. Its stages are:

1. Input slice: the input register with a one-entry skid, and ``jag_in_tready``
   from a ``jde_handshake_reg``. The segment decode (which sample, pair and
   word each lane belongs to) is computed a beat ahead from the beat count and
   prefetched bounds, and registered with the beat.
2. Lane crossbar (``jde_xbar``) with length masks: lanes beyond c of their row
   are dropped, and pairs are assembled into words. A word that straddles two
   beats waits for its second half in a one-lane carry. A row whose kept pairs
   end on an even pair gives a word whose upper half is zero.
3. Bank queues: one queue of three words a bank, each word with its address
   and data. A bank takes up to two words a cycle in row order. The arbiter
   sees a bank's two oldest words in entries b and b+16.
4. Grant (arbiter), bank register, write.

From the edge at which the input register takes the beat that completes a
word to the edge at which the SRAM writes it is at most six cycles when the
word meets no conflict. An assertion in the scatter path holds this.

Its registered stall reaches the enables of the crossbar stage in the next
cycle. Words of tile t enter the queue only when the readout's
``tiles_freed`` + 8 > t. ``tiles_done`` counts tiles all of whose words have
been granted. When the stream ends early, the remaining tiles count as done once
the queue is empty. The expected number of beats is ceil(S/16), known once
``lengths_done`` is high; a beat that needs bounds not yet written waits.

``cut_valid``, ``cut_sample`` and ``cut_element`` give the forward cut as the
interface document defines it, as levels that are valid before
``tiles_done`` passes the cut's tile. ``error_early`` and ``error_late`` are
levels until the next ``job_start``. ``done`` rises when the stream of the job
has ended and every word has been granted. ``beat_taken`` pulses for each beat
taken while the job runs (drop-state beats are not counted). ``stall_cycle``
pulses for each cycle of the job with ``jag_in_tvalid`` high (registered) and
``jag_in_tready`` low.

The drop state after a late ``tlast`` belongs to the scatter path and outlives
the job. Only a core reset clears it.

Readout (``jde_readout``)
-------------------------

The readout keeps the kept length (c/2) of every sample as the scatter's
bounds reads land (``landed_valid``, ``landed_sample``, ``landed_pairs``), in
a store of eight tile slots. For tile t, once the scatter's ``tiles_done`` > t,
it takes the 16 lengths from slot t mod 8, applies the cut and N (samples at or
beyond N, from the cut on, and any sample the scatter has not read, which has
length 0 once the stream has ended, are zero), and then reads columns w = 0 to
``job_words``-1 of slot t mod 8 with masks of the live words (4w < the sample's
effective c). Each column comes back in bank order four cycles after its
request. The readout rotates it back by w, undoes the skew, zero-fills every
element at or beyond the sample's effective c, and sends beats 2w and 2w+1
(only 2w when 2w+1 = M/2).

The output slice is the output register with a skid of four beats behind
it, because about seven beats are in flight from a column's request to the
sink and the capture registers hold two of them. ``tile_out_tready`` drives
the load of the output register directly, which is
the one exception to registered port inputs: an AXI4-Stream master must know
at each edge whether its beat was taken. Column reads are issued only when the
beats they give are sure to find room. ``tiles_freed`` counts tiles whose
last column read has been presented, ``tiles_sent`` tiles whose last beat has
been taken, and ``beat_sent`` pulses for each beat taken.

A forward job would otherwise use the row-bounds memories three times a row:
the offset unit's write, the scatter's read and the readout's. Two single-port
memories then give at most two thirds of a row a cycle, which held rows of 32
to 44 elements below one beat a clock. The scatter reads the bounds of a
sample only when ``tiles_fetched`` (tiles the readout has taken from its
store) + 8 is above the sample's tile, so a store slot is never written before
its tile has been taken. The readout no longer uses the column port.

Gradient write (``jde_grad_write``)
-----------------------------------

The gradient write takes the gradient tiles. Two beats form column w of the
tile (beat 2w gives elements 0 and 1 of each word, beat 2w+1 elements 2 and 3;
when M/2 is odd the last column has only its first beat and elements 2 and 3
are zero). Once the gather's ``tiles_freed`` + 8 > t, and after a cut up to
the cut tile, it reads the c of the 16 samples through the column port, then presents column w of slot t mod 8 with
the mask of live words and, in the next cycle, the data rotated to bank order.
Input slice, skid and ``grad_in_tready`` are as in the scatter path.

``tiles_done`` counts tiles whose last column has been presented. The cut
(``cut_valid``, ``cut_tile``, ``cut_beat``) and errors follow the interface
document. The early beat can be taken before its tile's bounds have been read,
since the input slice holds two beats, so the bounds of the tiles up to the
cut tile are still read. After the early beat the remaining columns and tiles
are presented as done without writes, since the gather zero-fills them. ``done``
rises when every tile is done. ``beat_taken`` and ``stall_cycle`` are as in
the scatter path. The drop state after a late ``tlast`` outlives the job.

Gather path (``jde_gather``)
----------------------------

The gather reads rows sample-major. For each sample i below N, once the
gradient write's ``tiles_done`` passes its tile, it reads the bounds word
through the row port and queues the read of words w = 0 to ceil(e/4)-1, where
e is c_i limited by the backward cut. The bounds word of sample N-1 is read
first, for S. Decoded rows wait for the beat assembly in a queue of eight
(``ROW_DEPTH``), and a bounds read is issued only while the queue, the word
being decoded and the reads in flight leave room. This loop takes about seven
cycles, so the queue must hold seven rows or more for one row a cycle, the rate
of rows of 32 elements. With four, rows of 32 to 40 elements stayed at five
rows in seven cycles. The gather queues words per bank in row order and shows them to the arbiter
as entries b and b+16. A read is shown only while its bank
has room in the return store (three words and the capture register), so each
bank's words return in row order and need no tag. Each beat is assembled from
the stores of at most two rows, each turned into place by a ``jde_xbar``.
Pairs of row i at or beyond e/2 and below w_i are zero, and the last beat is
zero beyond S.

The output slice and ``grad_out_tready`` are as in the readout. ``tiles_freed``
counts tiles all of whose reads have been granted, and goes to T when the last
beat is taken. ``done`` rises when the last
beat (ceil(S/16) beats, ``tlast`` on the last) has been taken, or at once when
S is 0. ``beat_sent`` pulses for each beat taken.

Job control (``jde_ctrl``)
--------------------------

``jde_ctrl`` holds the core side of the register crossings, checks the
descriptor, keeps the bounds' N, M and valid flag, launches jobs, collects
errors and the cut, ends jobs, and keeps the counters.

Crossings. ``jde_regs`` synchronises every level into the other domain with
``jde_sync``, and each bus is held static while the level that qualifies it is
high. The handshakes are four-phase, with every level low in reset.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Request (from)
     - Acknowledge (from)
     - Data held static
   * - start
     - ``start_request`` (regs)
     - ``start_acknowledge`` (ctrl)
     - ``request_samples``, ``request_max_length``, ``request_backward``
   * - completion
     - ``done_request`` (ctrl)
     - ``done_acknowledge`` (regs)
     - ``done_errors`` [7:0] (``ERROR`` bits 7:0), ``done_cut`` (``CUT``)
   * - alive
     - ``core_alive`` (ctrl)
     - ``alive_acknowledge`` (regs)
     -
   * - counter
     - ``counter_request`` (regs)
     - ``counter_acknowledge`` (ctrl)
     - ``counter_select`` (0 ``BEATS_IN``, 1 ``BEATS_OUT``, 2 ``STALLS``),
       ``counter_value``

``core_busy`` (ctrl) is a plain level: high from the start's acceptance until
the completion handshake is back at rest.

Core side. After reset ``core_alive`` is 0. It rises once
``alive_acknowledge`` is seen low, and stays high until the next core reset.
The core accepts a start only when it is alive, has seen ``start_request`` low
since its reset, is idle, and ``start_request`` is high with
``start_acknowledge`` low. It then checks the descriptor (``DESC_BAD``, then
``NO_BOUNDS``, then ``BOUNDS_MISMATCH``). A refused job goes straight to the
completion handshake with its error. An accepted one pulses ``job_start`` and
runs. Forward jobs end when ``lengths_done``, the scatter's ``done`` and
``tiles_sent`` = T all hold; backward jobs when the gradient write's and the
gather's ``done`` hold. The bounds become valid, with the job's N and M, at the
end of a forward job, and invalid at its start. ``start_acknowledge`` follows
``start_request`` (raised on acceptance, lowered when the request is seen low).
A counter request is answered with a snapshot of the selected counter, only
once the request has been seen low since the core's reset. The
counters take the units' beat and stall flags only while ``core_busy`` is
high, since the flags hold their last value once the datapath clock stops.

Register side (``jde_regs``). An accepted start copies the descriptor, sets
``BUSY``, clears ``DONE``, ``ABORT``, ``ERROR`` and ``CUT``, and raises
``start_request``, which falls when ``start_acknowledge`` is seen high. A
completion seen while the register side waits for it sets ``DONE``, clears
``BUSY`` and loads ``ERROR`` bits 7:0 and ``CUT``. ``alive_acknowledge``
follows the synchronised ``core_alive``. A start accepted while
``alive_acknowledge`` is low (the core is in reset or has not yet come back)
ends at once with ``ABORT`` and raises no request. When the synchronised ``core_alive``
falls (a core reset), the register side withdraws ``start_request``, clears
``BUSY`` and sets ``ABORT`` if a job was running or a start was on its way.
After a register reset, ``BUSY`` reads 1 until the synchronised
``core_busy``, ``done_request`` and ``counter_acknowledge`` are all low and
``core_alive`` is high; completions seen in that time are acknowledged and
dropped.

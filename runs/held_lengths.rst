Held lengths (after release 1.4)
================================

The held-lengths bench catches a one-line fault in the scatter's segment
decode that every other bench passes (doc/design_review.rst, T-1). This
record gives the fault, what the other benches leave out, and the bench's
runs. The RTL is release 1.4's.

The fault
---------

``jde_scatter_decode.sv``, the split test of a pass (line 147)::

   split = !covered && (last_row == 2'd2 || (row_valid[next_row] && far_tile[next_row]));

with ``&&`` between ``row_valid[next_row]`` and ``far_tile[next_row]``
turned into ``||``. A pass that ends inside a beat is then issued when the
next row is missing, if the row queue's slot after the pass's last row holds
a row eight tiles or more from the first. The queue shifts its entries down
and keeps its top entry, so that slot holds an earlier row, and an earlier
tile reads as eight tiles or more on.

The block takes the jagged beats whose bounds it knows, so it can hold the
stream's last row before ``len_in`` has brought every length. When the
samples after that row have length 0, only the stream's length, which comes
with the last length beat, tells the decode that the row's beat is the
stream's last. The correct decode waits for it. The faulty one issues the row
as a pass that does not end the beat, the row leaves the queue, and when the
lengths come no row is left to end the beat: ``BUSY`` stays set and the tiles
after the row's tile never come out. This breaks the interface document's
rule that a job always ends once its input streams have arrived (Errors).

What the other benches leave out
--------------------------------

The fault shows only when the decode waits for a row after a pass that ends
inside a beat, that is when the length stream falls behind the jagged stream.
The main bench's length source pauses in short random gaps only, and the
bounds of the next rows reach the decode before it needs them. The fault's
file and the RTL
were each run with the simulator on the bench's ten tests (seed 1), with
every output port and ``reg_ack``/``reg_rdata`` written out at each edge:
the two traces of workload, random, long_rows, odd_rows, clipped_last,
errors and backpressure are equal. A copy of the decode that prints the
cycles in which the two split tests differ found none in any of the ten
tests, in the uniform-row bench (``make check-uniform-rows``) or in the cut
and reset bench (``make check-cut-reset``), all of which pass on the fault's
file. The decode waited for a row with a pass ending inside a beat in two
cycles of test=errors only, with no far row in the slot.

The bench
---------

``tb/held_lengths_tb.sv`` stands beside the main, uniform-row and cut and
reset benches, which are unchanged. Its length source holds back
the length beats from a given one on until ``jag_in`` has taken a beat and
then none for 64 cycles. It runs 17 forward jobs at each lane count:

- three with every length good and a middle length beat held, so that the
  block waits for the next row in mid-stream (in the first, ``jag_in``
  begins 64 cycles after the start, so that the block's row queue fills
  before any row ends);
- twelve whose last row with data is the first, third, fifth or seventh
  sample of tile 1, 2 or 3, with random lengths of 20 to 124 elements and M
  = 128: every later sample has length 0 (``LEN_BAD``), and the length beats
  after the last row's are held;
- two with one length for every row up to the last, 64 elements (the last
  row ends on a beat's edge) and 36 (inside a beat).

Every ``tile_out`` beat is checked against the bench's reference model, and
``STATUS``, ``ERROR``, ``CUT``, ``BEATS_IN`` and ``BEATS_OUT`` at each end. A
job that has not ended 30,000 cycles after its last input beat is an error,
and the bench then resets the core and goes on. ``make check-held-lengths``
runs it at 8 and 16 lanes, in ``make checks`` and so in CI::

   lanes 8: PASS, 17 cases, 17 jobs checked, 0 errors, simulation 0.7 s
   lanes 16: PASS, 17 cases, 17 jobs checked, 0 errors, simulation 0.7 s
   held_lengths: PASS, lanes 8 and 16, 34 jobs checked, 0 errors

With the fault's file (``tests/cases/held_lengths_bad``, run by ``make
checks-fail``) 12 of the 17 jobs never end, at either lane count::

   lanes 8: FAIL, 12 jobs did not end (first: job 4 did not end: N 40 L 20 to 124 M 128, last row 16, later lengths 0, length beats from 3 of 5 held until jag_in is still for 64 cycles); 17 cases, 17 jobs checked, 12 errors, simulation 4.4 s
   held_lengths: FAIL, lanes 8: 12 jobs did not end (...) | lanes 16: 12 jobs did not end (...)

The three mid-stream jobs end on the fault's file too: the two split tests
differ there for 76 cycles in each of the second and third, but the next row
comes and ends the beat. Of the trailing jobs, the one whose last row is
sample 38 and the one whose rows are 64 elements long (last row on a beat's
edge) show no cycle where the tests differ, and end. The same bench built
with Verilator, as the sign-off builds its benches (random initial values),
gives 0 errors on the RTL and the same 12 unended jobs on the fault's file.

The bench is an extra bench of both sign-off configurations, so the
sign-off's mutant and coverage checks run it. With it, the sign-off's lock,
design, bench, mutants and coverage checks pass on both levels (working
checkout with the files of commit b1129f5)::

   PASS  coverage     3 of 3 items passed, 51 s
           note: lines: 98.2% by the design's own bench alone, which is what binds at a release
           note: branches: 97.3% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 294 s
           all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 11 (all): rtl/jde_scatter_bounds.sv:192: u_scatter.u_bounds.rows[205] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 10)
           note: survivor 30 (all): rtl/jde_ctrl.sv:249: '!refuse' stuck at 0 in '(state == STATE_CHECK) && !refuse', in the logic of u_ctrl.bounds_valid
           note: survivor 100 (control): rtl/jde_ctrl.sv:269: u_ctrl.accept inverted as the condition of 'if (accept) begin', in the logic of u_ctrl.job_samples

(the base's; the revision's give the same survivors.) The survivors are
those of release 1.4, which the specification lists (Verification). The
sign-off's default draw does not hold the split-test fault, so its mutant
check does not show this bench's kill; ``make checks-fail`` does.

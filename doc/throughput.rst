Throughput
==========

The bank array has 16 banks of one access a cycle. In a forward job the
scatter path writes the jagged rows word by word and the readout reads the
tiles column by column. In a backward job the gradient write writes columns
and the gather path reads rows. A beat a clock on both ports of a direction
needs every bank every other cycle on each side, so throughput depends on how
well the jagged side fills the cycles and banks that the column side leaves
free.

Both jagged units keep a queue for every bank in row order, and the bank skew
K is chosen from M (Specification, Staging banks). With this structure the
workload figure of the cycle model is 98.3% at 8 lanes and 98.2% at 16 lanes,
against a target of 90%. The testbench workload run (``test=workload``)
measured 99.0% on the RTL at 8 lanes. Every uniform job with rows of 32
elements or more reaches 90% in the model and on the RTL, at both lane counts
(Uniform rows).

The figures are ``throughput_pct`` and the workload as the specification
defines them (Verification), with sources always valid and sinks always ready
in every job.

Modelled structure
------------------

The tables come from a cycle model of the arbitration of Chartres-JDE units
(Bank mapping, Arbitration, Tile slots and the four path sections). It models
the following rules:

* The column side presents at most one column a cycle and wins every bank in
  its mask of live words (4w < c).
* Each bank shows its oldest waiting word to the arbiter, which grants it when
  the column side leaves the bank free. A granted word is skipped in the next
  cycle, so the word behind it can be granted then and a bank can take a word
  every cycle.
* The scatter path has an input register and skid, and a crossbar stage of
  two beats. A beat is one pass, and its words enter the bank queues two
  cycles after the beat is taken. A bank queue holds three words and takes at
  most two a cycle, in row order. A word granted in the last cycle frees its
  place for entry. Words that find no room enter in later cycles, and the next
  beat waits until every word of the pass has entered. A word belongs to the
  beat that completes it.
* The gather path enters a row in chunks of up to 16 words, one chunk a
  cycle, when every bank of the chunk holds fewer than four words. A granted
  word is counted until the end of the cycle after its grant. At most nine
  rows wait for the beat assembly (a row queue of eight and the next-row
  register).
* A read is granted only while its bank has room in the return store (three
  words and the capture register). Its place is given back when the beat
  assembly uses the word for the last time. A beat is assembled in one step
  for each row that starts in it, the row it continues being taken with the
  first. The step runs four cycles after the last grant of the beat at the
  earliest, and the beat leaves in the next cycle.
* The readout sends a column's beats five cycles after it presents the
  column, and presents a column only when its output storage has room for the
  column's beats. The gradient write presents a column in the cycle after its
  last beat was taken.
* Eight tile slots are used. A column read of a tile waits until every word
  of the tile has been granted, and a write into a slot waits until the last
  read of the tile before it in that slot was presented. Both counts are seen
  one cycle late. Bounds are taken as read in time.

For rows of 32 elements or more, the last rule holds in the RTL because a
forward job reads each bounds word once from the row-bounds memories (the readout keeps the lengths that the
scatter reads) and the gather's row queue covers the seven cycles from a
bounds read to the beat assembly. Release 1.1 had neither, and the RTL then
measured well below the model for rows of 32 to 44 elements (Uniform rows).

The circular queue of the comparison rows keeps the earlier rules: one queue
of 16 or 32 words in row order whose room is counted from the oldest entry
still held, a whole beat entering when the queue has room for all of its
words, and a gather that enters up to 16 reads a cycle with an unbounded
return store.

The tables were made with::

   python3 model/throughput.py --jobs 4 --seeds 5

The run takes about a minute on four cores. The lane count only sets the
lengths that a job may have, so the L = M and long-row figures hold for both
lane counts.

Results
-------

.. list-table:: Random rows, mean / minimum of seeds 1 to 5
   :header-rows: 1

   * - M
     - Direction
     - 8 lanes
     - 16 lanes
   * - 32
     - forward
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - 32
     - backward
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - 80
     - forward
     - 99.4 / 98.8
     - 99.3 / 98.8
   * - 80
     - backward
     - 99.2 / 98.3
     - 99.0 / 98.2
   * - 128
     - forward
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - 128
     - backward
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - all
     - workload figure
     - 98.3
     - 98.2

.. list-table:: Structures, random rows at 8 lanes, minimum of seeds
   :header-rows: 1

   * - Structure
     - F 32
     - F 80
     - F 128
     - B 32
     - B 80
     - B 128
     - Workload, 8 lanes
     - Workload, 16 lanes
   * - Bank queues of 3 words, two writes a bank
     - 100.0
     - 98.8
     - 100.0
     - 100.0
     - 98.3
     - 100.0
     - 98.3
     - 98.2
   * - Bank queues of 3 words, one write a bank
     - 100.0
     - 93.3
     - 100.0
     - 100.0
     - 98.3
     - 100.0
     - 93.3
     - 93.5
   * - Circular queue of 16 words
     - 97.4
     - 74.5
     - 99.6
     - 100.0
     - 99.7
     - 100.0
     - 74.5
     - 72.4
   * - Circular queue of 32 words
     - 100.0
     - 95.4
     - 100.0
     - 100.0
     - 99.7
     - 100.0
     - 95.4
     - 95.0

The bank queues lift the M = 80 forward case, which limited the circular
queue. With one write a bank a cycle the scatter loses most of this gain,
because a beat often places two words in one bank. A circular queue of 16
words reaches only about 73%.

.. list-table:: Long rows at M = 128
   :header-rows: 1

   * - L
     - M
     - Lanes
     - Forward
     - Backward
   * - 120
     - 128
     - 8
     - 100.0
     - 100.0
   * - 124
     - 128
     - 8
     - 100.0
     - 100.0
   * - 120
     - 128
     - 16
     - 100.0
     - 100.0
   * - 126
     - 128
     - 16
     - 100.0
     - 100.0

Uniform rows
------------

Random lengths spread the row boundaries over the banks. Uniform rows, which
fixed-length features produce, do not. With K = 9 for every M, as in release
1.1, row s + 1 starts nine banks after row s, so with L = M the banks of one
boundary meet again at the next, and the same few banks collide at every
boundary. K from M removes this (Specification, Staging banks). The sweep
covers every uniform job with rows of 32 elements or more: L from 32 to 128 in
the steps that the lane count allows, M from L to 128 in the steps of M, both
directions, 512 samples.

.. list-table:: Uniform jobs with rows of 32 elements or more
   :header-rows: 1

   * - Measured on
     - Lanes
     - Jobs
     - Release 1.1: below 90%, lowest
     - Release 1.2: below 90%, lowest
   * - cycle model
     - 8
     - 650
     - 3, 87.8 (L = M = 48, backward)
     - 0, 95.3 (L = M = 76, backward)
   * - cycle model
     - 16
     - 2,450
     - 15, 85.0 (L = M = 54, backward)
     - 0, 90.2 (L = M = 34, backward)
   * - RTL
     - 8
     - 650
     - 12, 67.9 (L = M = 32, forward)
     - 0, 95.3 (L = M = 76, backward)
   * - RTL
     - 16
     - 2,450
     - 39, 67.9 (L = M = 32, forward)
     - 0, 90.2 (L = M = 34, backward)

The model's release 1.1 column is K = 9 with five row records. The RTL
figures come from the uniform-row testbench (``tb/uniform_rows_tb.sv``),
which checks every output beat, run over the whole sweep by ``make
uniform-sweep`` (``SWEEP_LANES=16`` for the other configuration, from a copy of
the top with that parameter) on the RTL of each release.

On the RTL of release 1.1 three limits showed, of which the model had only
the first:

* The mapping. Backward jobs at L = M = 48, 56 and 112 measured 87.9, 89.2
  and 89.2%, as the model gave them.
* The row-bounds memories. A forward job used each bounds word three times:
  the offset unit's write, the scatter's read and the readout's. Two
  single-port memories then serve at most two thirds of a row a cycle, which
  limits rows of 32 to 44 elements (one beat a row at L = 32): 67.9% at L = M
  = 32 and 84.3% at 40. The readout now keeps the lengths that the scatter
  reads (Units, Readout), so a forward job uses two accesses a row.
* The gather's row queue. From a bounds read to the beat assembly a row takes
  about seven cycles, and four queued rows with the next-row register held
  backward jobs to five rows in seven cycles: 71.5% at L = M = 32 and 89.3% at
  40. The queue now holds eight rows.

The uniform-row check (``uniform_rows_pct``, ``make check-uniform-rows``)
runs the cases that the model and the RTL put lowest before and after, at 8
lanes: L = M of 48, 56, 112, 32, 76 and 88 backward and 40 and 48 forward.
It fails under 90%, and it runs in CI (about 2 seconds of simulation). On the
RTL of release 1.1 it reports 71.5% (L = M = 32, backward) with five cases
under 90%, on that of release 1.2 95.3% (L = M = 76, backward).

.. list-table:: Uniform rows of 32 elements or more, lowest over L and direction
   :header-rows: 1

   * - M
     - K
     - 8 lanes, K = 9
     - 8 lanes, K from M
     - 16 lanes, K = 9
     - 16 lanes, K from M
   * - 32
     - 9
     - 91.1 (32 B)
     - 99.8 (32 B)
     - 91.1 (32 B)
     - 99.8 (32 B)
   * - 34
     - 9
     - 
     - 
     - 90.2 (34 B)
     - 90.2 (34 B)
   * - 36
     - 9
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)
   * - 38
     - 13
     - 
     - 
     - 90.5 (38 B)
     - 90.7 (38 F)
   * - 40
     - 5
     - 91.2 (40 F)
     - 95.4 (40 F)
     - 91.2 (40 F)
     - 95.4 (40 F)
   * - 42
     - 11
     - 
     - 
     - 87.8 (42 F)
     - 91.8 (42 B)
   * - 44
     - 9
     - 99.7 (44 B)
     - 99.7 (44 B)
     - 99.4 (42 F)
     - 99.4 (42 F)
   * - 46
     - 13
     - 
     - 
     - 85.4 (46 B)
     - 92.3 (46 B)
   * - 48
     - 13
     - 87.8 (48 B)
     - 99.7 (48 B)
     - 87.8 (48 B)
     - 99.7 (48 B)
   * - 50
     - 13
     - 
     - 
     - 86.7 (50 B)
     - 93.0 (50 B)
   * - 52
     - 13
     - 93.1 (52 F)
     - 100.0 (32 B)
     - 93.1 (50 F)
     - 100.0 (32 B)
   * - 54
     - 13
     - 
     - 
     - 85.0 (54 B)
     - 93.3 (54 F)
   * - 56
     - 13
     - 89.2 (56 B)
     - 96.7 (56 F)
     - 89.2 (56 B)
     - 96.7 (56 F)
   * - 58
     - 15
     - 
     - 
     - 89.1 (58 B)
     - 93.9 (58 B)
   * - 60
     - 5
     - 94.3 (60 B)
     - 96.9 (60 B)
     - 94.3 (60 B)
     - 96.9 (60 B)
   * - 62
     - 9
     - 
     - 
     - 94.3 (62 B)
     - 94.3 (62 B)
   * - 64
     - 9
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)
   * - 66
     - 9
     - 
     - 
     - 94.5 (66 B)
     - 94.5 (66 B)
   * - 68
     - 1
     - 99.9 (68 B)
     - 100.0 (32 B)
     - 99.9 (66 F)
     - 100.0 (32 B)
   * - 70
     - 9
     - 
     - 
     - 94.8 (70 F)
     - 94.8 (70 F)
   * - 72
     - 9
     - 99.9 (72 B)
     - 99.9 (72 B)
     - 99.9 (70 F)
     - 99.9 (70 F)
   * - 74
     - 3
     - 
     - 
     - 87.8 (74 B)
     - 95.1 (74 B)
   * - 76
     - 5
     - 91.5 (76 B)
     - 95.3 (76 B)
     - 91.5 (76 B)
     - 95.3 (76 B)
   * - 78
     - 3
     - 
     - 
     - 91.4 (78 B)
     - 95.3 (78 B)
   * - 80
     - 5
     - 94.3 (80 B)
     - 99.8 (80 B)
     - 94.3 (80 B)
     - 99.8 (80 B)
   * - 82
     - 5
     - 
     - 
     - 89.3 (82 B)
     - 95.6 (82 B)
   * - 84
     - 5
     - 93.9 (84 B)
     - 100.0 (32 B)
     - 93.9 (84 B)
     - 100.0 (32 B)
   * - 86
     - 5
     - 
     - 
     - 92.5 (86 B)
     - 95.7 (86 B)
   * - 88
     - 9
     - 95.9 (88 B)
     - 95.9 (88 B)
     - 95.9 (88 B)
     - 95.9 (88 B)
   * - 90
     - 7
     - 
     - 
     - 95.5 (90 B)
     - 95.9 (90 B)
   * - 92
     - 9
     - 99.9 (92 B)
     - 99.9 (92 B)
     - 99.9 (90 F)
     - 99.9 (90 F)
   * - 94
     - 9
     - 
     - 
     - 96.0 (94 B)
     - 96.0 (94 B)
   * - 96
     - 9
     - 99.9 (96 B)
     - 99.9 (96 B)
     - 99.9 (94 F)
     - 99.9 (94 F)
   * - 98
     - 9
     - 
     - 
     - 96.3 (98 B)
     - 96.3 (98 B)
   * - 100
     - 9
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)
   * - 102
     - 13
     - 
     - 
     - 96.3 (102 B)
     - 95.5 (102 B)
   * - 104
     - 5
     - 98.2 (104 F)
     - 98.2 (104 F)
     - 98.2 (104 F)
     - 98.2 (104 F)
   * - 106
     - 11
     - 
     - 
     - 95.0 (106 B)
     - 96.5 (106 B)
   * - 108
     - 9
     - 98.2 (108 F)
     - 98.2 (108 F)
     - 98.2 (108 F)
     - 98.2 (108 F)
   * - 110
     - 13
     - 
     - 
     - 87.7 (110 B)
     - 96.0 (110 B)
   * - 112
     - 13
     - 89.2 (112 B)
     - 99.9 (112 B)
     - 89.2 (112 B)
     - 99.9 (112 B)
   * - 114
     - 13
     - 
     - 
     - 89.2 (114 B)
     - 96.8 (114 B)
   * - 116
     - 13
     - 91.7 (116 B)
     - 100.0 (32 B)
     - 91.7 (116 B)
     - 100.0 (32 B)
   * - 118
     - 13
     - 
     - 
     - 91.7 (118 B)
     - 96.8 (118 B)
   * - 120
     - 13
     - 94.3 (120 B)
     - 98.4 (120 F)
     - 94.3 (120 B)
     - 98.4 (120 F)
   * - 122
     - 15
     - 
     - 
     - 94.3 (122 B)
     - 97.0 (122 B)
   * - 124
     - 5
     - 97.1 (124 B)
     - 98.5 (124 B)
     - 97.1 (124 B)
     - 98.5 (124 B)
   * - 126
     - 9
     - 
     - 
     - 97.1 (126 B)
     - 97.1 (126 B)
   * - 128
     - 9
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)
     - 100.0 (32 B)

Uniform rows shorter than 32 elements are outside the target. A beat that
holds several whole rows needs one assembly step for each of them, so their
backward figures fall as in the table below. A forward row needs a bounds
write and a bounds read on the two single-port row-bounds memories, so the RTL
places one row a clock, L/32 of a beat, and its forward figures for these rows
fall below the model's, which takes the bounds as read in time. The RTL
figures were measured with 512 samples by the uniform-row bench, M of 16, 20,
24 and 28 at 8 lanes and the others at 16 lanes (runs/uniform_rows.rst, Rows
under 32 elements).

Lengths that are not a multiple of four are allowed only at 16 lanes.

.. list-table:: Uniform rows under 32 elements, L = M
   :header-rows: 1

   * - M
     - 8 lanes
     - Forward, model
     - Forward, RTL
     - Backward, model
     - Backward, RTL
   * - 16
     - yes
     - 80.5
     - 50.0
     - 50.0
     - 50.0
   * - 18
     - no
     - 90.3
     - 56.3
     - 56.1
     - 56.3
   * - 20
     - yes
     - 100.0
     - 62.5
     - 62.5
     - 62.6
   * - 22
     - no
     - 85.0
     - 68.8
     - 68.8
     - 68.8
   * - 24
     - yes
     - 92.5
     - 74.9
     - 75.0
     - 75.1
   * - 26
     - no
     - 93.1
     - 81.1
     - 81.1
     - 81.3
   * - 28
     - yes
     - 99.8
     - 87.3
     - 87.7
     - 87.5
   * - 30
     - no
     - 93.8
     - 93.6
     - 88.4
     - 88.4

.. list-table:: Uniform rows of 32 elements or more, L = M, cycle model
   :header-rows: 1

   * - M
     - 8 lanes
     - Forward
     - Backward
   * - 32
     - yes
     - 99.8
     - 99.8
   * - 34
     - no
     - 94.6
     - 90.2
   * - 36
     - yes
     - 100.0
     - 100.0
   * - 38
     - no
     - 90.7
     - 91.0
   * - 40
     - yes
     - 95.4
     - 99.7
   * - 42
     - no
     - 95.6
     - 91.8
   * - 44
     - yes
     - 99.7
     - 99.7
   * - 46
     - no
     - 95.8
     - 92.3
   * - 48
     - yes
     - 99.7
     - 99.7
   * - 50
     - no
     - 96.3
     - 93.0
   * - 52
     - yes
     - 100.0
     - 100.0
   * - 54
     - no
     - 93.3
     - 93.4
   * - 56
     - yes
     - 96.7
     - 99.8
   * - 58
     - no
     - 96.8
     - 93.9
   * - 60
     - yes
     - 98.4
     - 96.9
   * - 62
     - no
     - 97.0
     - 94.3
   * - 64
     - yes
     - 100.0
     - 100.0
   * - 66
     - no
     - 94.5
     - 94.5
   * - 68
     - yes
     - 100.0
     - 100.0
   * - 70
     - no
     - 94.8
     - 94.8
   * - 72
     - yes
     - 99.9
     - 99.9
   * - 74
     - no
     - 97.4
     - 95.1
   * - 76
     - yes
     - 97.4
     - 95.3
   * - 78
     - no
     - 95.3
     - 95.3
   * - 80
     - yes
     - 99.8
     - 99.8
   * - 82
     - no
     - 97.7
     - 95.6
   * - 84
     - yes
     - 100.0
     - 100.0
   * - 86
     - no
     - 95.7
     - 95.7
   * - 88
     - yes
     - 98.9
     - 95.9
   * - 90
     - no
     - 97.9
     - 95.9
   * - 92
     - yes
     - 99.9
     - 99.9
   * - 94
     - no
     - 97.9
     - 96.0
   * - 96
     - yes
     - 99.9
     - 99.9
   * - 98
     - no
     - 98.1
     - 96.3
   * - 100
     - yes
     - 100.0
     - 100.0
   * - 102
     - no
     - 98.1
     - 95.5
   * - 104
     - yes
     - 98.2
     - 99.9
   * - 106
     - no
     - 98.2
     - 96.5
   * - 108
     - yes
     - 98.2
     - 99.9
   * - 110
     - no
     - 96.6
     - 96.0
   * - 112
     - yes
     - 99.9
     - 99.9
   * - 114
     - no
     - 98.3
     - 96.8
   * - 116
     - yes
     - 100.0
     - 100.0
   * - 118
     - no
     - 96.8
     - 96.8
   * - 120
     - yes
     - 98.4
     - 99.9
   * - 122
     - no
     - 98.4
     - 97.0
   * - 124
     - yes
     - 98.5
     - 98.5
   * - 126
     - no
     - 98.5
     - 97.1
   * - 128
     - yes
     - 100.0
     - 100.0

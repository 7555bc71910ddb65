Throughput
==========

The bank array has 16 banks of one access a cycle. In a forward job the
scatter path writes the jagged rows word by word and the readout reads the
tiles column by column. In a backward job the gradient write writes columns
and the gather path reads rows. A beat a clock on both ports of a direction
needs every bank every other cycle on each side, so throughput depends on how
well the jagged side fills the cycles and banks that the column side leaves
free.

Both jagged units keep a queue for every bank in row order, and K is 9 for
every M. With this structure the workload figure of the cycle model is 97.1%
at 8 lanes and 96.7% at 16 lanes, against a target of 90%. The testbench
workload run (``test=workload``) measured 99.0% on the RTL at 8 lanes.

``throughput_pct`` is 100 times the beats on the busier streaming port of the
job's direction divided by the cycles from that port's first beat to its last.
When both ports carry the same number of beats, the lower of the two figures
is given. Sources are always valid and sinks always ready. The workload figure
is the lowest of forward and backward jobs at M of 32, 80 and 128 with 512
samples whose lengths are drawn uniformly from 32 to 128 elements, in steps of
4 at 8 lanes and of 2 at 16 lanes.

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
  word is counted until the end of the cycle after its grant. At most five
  rows wait for the beat assembly (a row queue of four and the next-row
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

The circular queue of the comparison rows keeps the earlier rules: one queue
of 16 or 32 words in row order whose room is counted from the oldest entry
still held, a whole beat entering when the queue has room for all of its
words, and a gather that enters up to 16 reads a cycle with an unbounded
return store.

The tables were made with::

   python3 model/throughput.py --jobs 4 --seeds 5

The run takes about ten seconds on four cores. The lane count only sets the
lengths that a job may have, so the uniform and long-row figures hold for
both lane counts.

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
     - 99.3 / 99.1
     - 99.0 / 98.6
   * - 80
     - backward
     - 98.6 / 97.1
     - 98.2 / 96.7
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
     - 97.1
     - 96.7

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
     - 99.1
     - 100.0
     - 100.0
     - 97.1
     - 100.0
     - 97.1
     - 96.7
   * - Bank queues of 3 words, one write a bank
     - 100.0
     - 90.9
     - 100.0
     - 100.0
     - 97.1
     - 100.0
     - 90.9
     - 90.5
   * - Circular queue of 16 words
     - 97.4
     - 73.3
     - 99.6
     - 100.0
     - 95.2
     - 100.0
     - 73.3
     - 70.8
   * - Circular queue of 32 words
     - 100.0
     - 94.2
     - 100.0
     - 100.0
     - 99.7
     - 100.0
     - 94.2
     - 93.4

The bank queues lift the M = 80 forward case, which limited the circular
queue, from 94.2% at 32 words to 99.1%. With one write a bank a cycle the
scatter loses most of this gain (90.9%), because a beat often places two
words in one bank. A circular queue of 16 words reaches only 73.3%.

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


Limits of the mapping
---------------------

Random lengths spread the row boundaries over the banks. Uniform rows with
L = M make every row start nine banks after the one before it (K = 9), so the
same few banks collide at every boundary. The cases below have rows of 32
elements or more and stay under 90% in the model. They are limits of the
mapping.

.. list-table:: Cases with rows of 32 elements or more below 90%
   :header-rows: 1

   * - L = M
     - Direction
     - Lanes
     - Figure
   * - 42
     - forward
     - 16
     - 87.8
   * - 42
     - backward
     - 16
     - 89.2
   * - 46
     - forward
     - 16
     - 88.8
   * - 46
     - backward
     - 16
     - 85.4
   * - 48
     - backward
     - 8 and 16
     - 87.8
   * - 50
     - forward
     - 16
     - 89.6
   * - 50
     - backward
     - 16
     - 86.7
   * - 54
     - backward
     - 16
     - 85.0
   * - 56
     - backward
     - 8 and 16
     - 89.2
   * - 58
     - backward
     - 16
     - 89.1
   * - 74
     - backward
     - 16
     - 87.8
   * - 82
     - backward
     - 16
     - 89.3
   * - 110
     - backward
     - 16
     - 87.7
   * - 112
     - backward
     - 8 and 16
     - 89.2
   * - 114
     - backward
     - 16
     - 89.2

At 8 lanes three cases remain, the lowest being 87.8% (L = M = 48, backward).
The lowest at 16 lanes is 85.0% (L = M = 54, backward). Every random-row case
and every long-row case reaches 90%. Uniform rows shorter than 32 elements are
outside the target. Their backward figures fall to 48.4% at L = M = 16,
because a beat that holds several whole rows needs one assembly step for each
of them.

Uniform rows
------------

Lengths that are not a multiple of four are allowed only at 16 lanes.

.. list-table:: Uniform rows, L = M
   :header-rows: 1

   * - M
     - 8 lanes
     - Forward
     - Backward
   * - 16
     - yes
     - 80.5
     - 48.4
   * - 18
     - no
     - 90.3
     - 50.8
   * - 20
     - yes
     - 91.2
     - 59.4
   * - 22
     - no
     - 85.0
     - 62.3
   * - 24
     - yes
     - 92.5
     - 74.3
   * - 26
     - no
     - 87.0
     - 74.0
   * - 28
     - yes
     - 99.8
     - 87.7
   * - 30
     - no
     - 93.8
     - 83.9
   * - 32
     - yes
     - 99.8
     - 91.1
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
     - 90.5
   * - 40
     - yes
     - 91.2
     - 94.1
   * - 42
     - no
     - 87.8
     - 89.2
   * - 44
     - yes
     - 99.7
     - 99.7
   * - 46
     - no
     - 88.8
     - 85.4
   * - 48
     - yes
     - 92.5
     - 87.8
   * - 50
     - no
     - 89.6
     - 86.7
   * - 52
     - yes
     - 93.1
     - 94.5
   * - 54
     - no
     - 93.3
     - 85.0
   * - 56
     - yes
     - 96.7
     - 89.2
   * - 58
     - no
     - 93.7
     - 89.1
   * - 60
     - yes
     - 96.9
     - 94.3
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
     - 99.9
     - 99.9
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
     - 90.5
     - 87.8
   * - 76
     - yes
     - 95.1
     - 91.5
   * - 78
     - no
     - 93.1
     - 91.4
   * - 80
     - yes
     - 97.6
     - 94.3
   * - 82
     - no
     - 95.5
     - 89.3
   * - 84
     - yes
     - 97.7
     - 93.9
   * - 86
     - no
     - 95.7
     - 92.5
   * - 88
     - yes
     - 98.9
     - 95.9
   * - 90
     - no
     - 97.8
     - 95.5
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
     - 96.3
     - 96.3
   * - 104
     - yes
     - 98.2
     - 99.9
   * - 106
     - no
     - 96.5
     - 95.0
   * - 108
     - yes
     - 98.2
     - 99.9
   * - 110
     - no
     - 96.6
     - 87.7
   * - 112
     - yes
     - 98.3
     - 89.2
   * - 114
     - no
     - 96.7
     - 89.2
   * - 116
     - yes
     - 98.4
     - 91.7
   * - 118
     - no
     - 96.8
     - 91.7
   * - 120
     - yes
     - 98.4
     - 94.3
   * - 122
     - no
     - 96.9
     - 94.3
   * - 124
     - yes
     - 98.5
     - 97.1
   * - 126
     - no
     - 98.5
     - 97.1
   * - 128
     - yes
     - 100.0
     - 100.0

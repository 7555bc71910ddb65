Throughput
==========

The bank array has 16 banks of one access a cycle. In a forward job the
scatter path writes the jagged rows word by word and the readout reads the
tiles column by column. In a backward job the gradient write writes columns
and the gather path reads rows. A beat a clock on both ports of a direction
needs every bank every other cycle on each side, so the figures below depend
on how well the jagged side fills the cycles and banks that the column side
leaves free.

The figure is ``throughput_pct``, which is 100 times the beats on the busier
streaming port of the job's direction divided by the cycles from that port's
first beat to its last. When both ports carry the same number of beats, the
lower of the two figures is given. Sources are always valid and sinks always
ready. The workload figure is the lowest of forward and backward jobs at M of
32, 80 and 128 with 512 samples whose lengths are drawn uniformly from the
even lengths 32 to 128. It must reach 90%.

Cycle model
-----------

The tables come from a cycle model of the arbitration of Chartres-JDE units
(Bank mapping, Arbitration, Tile slots and the four path sections). It models
the following rules:

* The column side presents at most one column a cycle and wins every bank in
  its mask of live words (4w < c).
* The jagged side is a circular queue of ``QUEUE_WORDS`` words in row order.
  For each bank left free, the oldest waiting word that wants it is granted.
  A granted entry is skipped in the next cycle and its slot takes a new word
  from the cycle after that. Room is counted from the oldest entry still
  held, so a granted entry behind the head frees no room until the head has
  passed it.
* The scatter path takes one jagged beat a clock into a front end of three
  beats (input register, skid and crossbar register). A beat enters the queue
  two cycles after it is taken, all of its words in one cycle, and only when
  the queue has room for every one of them (the beat rule). A word belongs to
  the beat that completes it. The word rule, in which the words of at most
  two beats enter in row order as room frees, is given for comparison.
* The readout sends a column's beats five cycles after it presents the
  column (four cycles of read latency and one of rotation). It presents a
  column only when its output storage has room for the column's beats,
  counting every beat in flight.
* The gradient write takes one gradient beat a clock into a front end of three
  beats and presents a column in the cycle after its last beat was taken.
* The gather path puts up to 16 reads a cycle into the queue in row order. Its
  reorder store is unbounded in the main tables. An output beat is sent five
  cycles after the last of its words was granted, one beat a clock.
* Eight tile slots are used. A column read of a tile waits until every word
  of the tile has been granted, and a write into a slot waits until the last
  read of the tile before it in that slot was presented. Both counts are seen
  one cycle late.

Bounds are taken as read in time by every unit, so bounds reads are not
modelled. Q is ``QUEUE_WORDS`` and K the skew of the bank mapping. The Rule K
column gives the K that the rule of the bank mapping picks for that M.

The tables were made with::

   python3 model/throughput.py --jobs 4 --seeds 5

The run takes about 30 seconds on four cores.

Results
-------

.. list-table:: Random rows, mean / minimum of seeds 1 to 5
   :header-rows: 1

   * - M
     - Direction
     - Rule K
     - Q 16, K 1
     - Q 16, K 9
     - Q 32, K 1
     - Q 32, K 9
     - Q 48, K 1
     - Q 48, K 9
   * - 32
     - forward
     - 9
     - 97.9 / 97.4
     - 97.9 / 97.4
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - 32
     - backward
     - 9
     - 100.0 / 99.9
     - 100.0 / 100.0
     - 100.0 / 99.9
     - 100.0 / 100.0
     - 100.0 / 99.9
     - 100.0 / 100.0
   * - 80
     - forward
     - 1
     - 70.8 / 69.7
     - 71.8 / 70.8
     - 91.3 / 90.8
     - 94.3 / 93.4
     - 98.3 / 97.8
     - 99.6 / 99.1
   * - 80
     - backward
     - 1
     - 89.6 / 82.4
     - 96.9 / 94.6
     - 99.8 / 99.4
     - 99.9 / 99.7
     - 99.8 / 99.5
     - 99.9 / 99.7
   * - 128
     - forward
     - 1
     - 99.5 / 99.3
     - 97.0 / 96.4
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - 128
     - backward
     - 1
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0

.. list-table:: Workload figure, lowest of all seeds
   :header-rows: 1

   * - Q
     - K 1
     - K 9
     - Rule K
   * - 16
     - 69.7
     - 70.8
     - 69.7
   * - 32
     - 90.8
     - 93.4
     - 90.8
   * - 48
     - 97.8
     - 99.1
     - 97.8

.. list-table:: Scatter entry rule, forward, random rows, rule K
   :header-rows: 1

   * - M
     - Q 16, beat
     - Q 16, word
     - Q 32, beat
     - Q 32, word
     - Q 48, beat
     - Q 48, word
   * - 32
     - 97.9 / 97.4
     - 98.0 / 97.4
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - 80
     - 70.8 / 69.7
     - 75.9 / 75.2
     - 91.3 / 90.8
     - 91.9 / 91.5
     - 98.3 / 97.8
     - 98.3 / 97.8
   * - 128
     - 99.5 / 99.3
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 100.0 / 100.0

.. list-table:: Uniform rows, L = M
   :header-rows: 1

   * - M
     - Rule K
     - F Q 16, K 1
     - F Q 16, K 9
     - F Q 32, K 1
     - F Q 32, K 9
     - F Q 48, K 1
     - F Q 48, K 9
     - B Q 16, K 1
     - B Q 16, K 9
     - B Q 32, K 1
     - B Q 32, K 9
     - B Q 48, K 1
     - B Q 48, K 9
   * - 16
     - 1
     - 47.7
     - 67.4
     - 67.4
     - 80.5
     - 80.5
     - 99.6
     - 54.6
     - 79.0
     - 75.3
     - 99.2
     - 93.4
     - 99.2
   * - 18
     - 9
     - 39.6
     - 41.4
     - 56.9
     - 69.9
     - 69.9
     - 82.3
     - 49.7
     - 64.4
     - 64.6
     - 83.0
     - 74.4
     - 83.7
   * - 20
     - 9
     - 48.1
     - 67.4
     - 67.4
     - 83.8
     - 77.5
     - 99.7
     - 55.5
     - 77.3
     - 72.2
     - 99.4
     - 84.2
     - 99.4
   * - 22
     - 9
     - 41.2
     - 42.7
     - 59.7
     - 73.9
     - 69.6
     - 91.7
     - 51.2
     - 69.8
     - 66.9
     - 85.9
     - 75.9
     - 85.9
   * - 24
     - 9
     - 46.7
     - 67.4
     - 67.4
     - 86.1
     - 75.7
     - 99.7
     - 56.9
     - 79.7
     - 73.0
     - 99.5
     - 83.5
     - 99.5
   * - 26
     - 9
     - 42.3
     - 43.7
     - 62.7
     - 77.0
     - 72.9
     - 92.9
     - 58.0
     - 77.9
     - 68.4
     - 87.6
     - 74.7
     - 87.6
   * - 28
     - 9
     - 52.3
     - 70.7
     - 67.4
     - 87.8
     - 78.3
     - 100.0
     - 62.7
     - 89.2
     - 73.2
     - 99.8
     - 80.6
     - 99.8
   * - 30
     - 9
     - 43.2
     - 44.4
     - 65.9
     - 79.5
     - 72.1
     - 93.8
     - 64.3
     - 82.9
     - 72.9
     - 89.2
     - 78.7
     - 89.2
   * - 32
     - 9
     - 67.4
     - 70.2
     - 73.4
     - 89.2
     - 80.5
     - 100.0
     - 68.6
     - 92.4
     - 77.1
     - 99.8
     - 84.1
     - 99.8
   * - 34
     - 9
     - 47.5
     - 47.5
     - 71.5
     - 81.4
     - 77.8
     - 94.6
     - 64.6
     - 89.6
     - 73.4
     - 90.2
     - 79.1
     - 90.2
   * - 36
     - 9
     - 67.4
     - 72.6
     - 72.6
     - 90.3
     - 78.8
     - 100.0
     - 68.7
     - 100.0
     - 77.3
     - 100.0
     - 84.1
     - 100.0
   * - 38
     - 9
     - 49.0
     - 49.0
     - 73.7
     - 76.6
     - 79.7
     - 95.0
     - 67.5
     - 64.2
     - 76.4
     - 91.0
     - 79.8
     - 91.0
   * - 40
     - 9
     - 67.4
     - 59.3
     - 77.5
     - 83.8
     - 83.8
     - 95.4
     - 72.8
     - 68.4
     - 80.4
     - 99.7
     - 84.2
     - 99.7
   * - 42
     - 9
     - 52.8
     - 50.3
     - 75.6
     - 78.3
     - 81.3
     - 91.6
     - 71.6
     - 67.7
     - 77.7
     - 91.8
     - 82.5
     - 91.8
   * - 44
     - 9
     - 69.4
     - 58.4
     - 79.1
     - 85.0
     - 85.0
     - 95.8
     - 75.8
     - 72.8
     - 81.0
     - 99.7
     - 87.8
     - 99.7
   * - 46
     - 9
     - 53.8
     - 51.5
     - 74.8
     - 77.2
     - 82.6
     - 92.2
     - 74.6
     - 73.2
     - 80.7
     - 87.8
     - 86.9
     - 92.2
   * - 48
     - 9
     - 71.2
     - 62.0
     - 83.2
     - 86.1
     - 89.2
     - 96.1
     - 80.0
     - 78.0
     - 84.5
     - 94.1
     - 92.8
     - 99.7
   * - 50
     - 1
     - 54.6
     - 52.4
     - 78.7
     - 78.7
     - 86.6
     - 92.8
     - 79.1
     - 77.9
     - 83.9
     - 90.1
     - 87.6
     - 92.9
   * - 52
     - 1
     - 72.9
     - 59.5
     - 84.3
     - 84.3
     - 89.9
     - 96.4
     - 84.6
     - 83.5
     - 88.7
     - 96.2
     - 93.3
     - 99.8
   * - 54
     - 1
     - 55.4
     - 53.3
     - 79.9
     - 79.9
     - 90.3
     - 93.3
     - 84.0
     - 83.5
     - 88.5
     - 92.2
     - 92.7
     - 93.4
   * - 56
     - 1
     - 72.4
     - 58.7
     - 85.3
     - 85.3
     - 96.7
     - 96.7
     - 89.2
     - 88.7
     - 93.7
     - 98.4
     - 98.8
     - 99.8
   * - 58
     - 1
     - 58.3
     - 55.1
     - 83.3
     - 83.3
     - 93.7
     - 93.7
     - 88.7
     - 88.6
     - 93.5
     - 93.7
     - 93.7
     - 93.7
   * - 60
     - 1
     - 72.1
     - 58.0
     - 88.6
     - 88.6
     - 96.9
     - 96.9
     - 94.3
     - 94.2
     - 99.4
     - 99.8
     - 99.8
     - 99.8
   * - 62
     - 1
     - 61.0
     - 55.7
     - 88.9
     - 88.9
     - 97.0
     - 97.0
     - 94.0
     - 94.0
     - 94.3
     - 94.3
     - 94.3
     - 94.3
   * - 64
     - 1
     - 73.4
     - 73.4
     - 94.3
     - 94.3
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 66
     - 1
     - 61.4
     - 56.3
     - 91.9
     - 85.0
     - 97.1
     - 94.5
     - 94.4
     - 79.8
     - 94.5
     - 94.5
     - 94.5
     - 94.5
   * - 68
     - 1
     - 76.1
     - 73.0
     - 94.6
     - 89.8
     - 100.0
     - 100.0
     - 100.0
     - 83.5
     - 100.0
     - 99.9
     - 100.0
     - 99.9
   * - 70
     - 1
     - 57.7
     - 61.7
     - 87.8
     - 87.8
     - 97.2
     - 97.2
     - 60.9
     - 83.0
     - 94.8
     - 94.8
     - 94.8
     - 94.8
   * - 72
     - 1
     - 61.4
     - 74.1
     - 90.3
     - 88.1
     - 99.9
     - 100.0
     - 62.9
     - 86.9
     - 99.8
     - 99.9
     - 99.8
     - 99.9
   * - 74
     - 1
     - 57.3
     - 61.0
     - 77.6
     - 86.4
     - 90.5
     - 92.7
     - 63.6
     - 79.7
     - 86.7
     - 94.1
     - 94.9
     - 95.0
   * - 76
     - 1
     - 58.9
     - 73.7
     - 78.1
     - 86.7
     - 92.9
     - 97.5
     - 66.2
     - 83.2
     - 90.3
     - 98.8
     - 99.7
     - 99.8
   * - 78
     - 1
     - 56.1
     - 62.2
     - 77.0
     - 87.0
     - 89.0
     - 95.3
     - 66.8
     - 82.6
     - 83.1
     - 95.3
     - 92.9
     - 95.3
   * - 80
     - 1
     - 67.1
     - 76.1
     - 79.0
     - 91.2
     - 89.2
     - 97.6
     - 68.9
     - 86.1
     - 86.0
     - 99.8
     - 97.0
     - 99.8
   * - 82
     - 9
     - 58.9
     - 63.4
     - 76.5
     - 85.8
     - 84.1
     - 95.5
     - 69.4
     - 85.8
     - 82.7
     - 92.0
     - 88.9
     - 95.5
   * - 84
     - 9
     - 59.6
     - 74.3
     - 78.3
     - 89.7
     - 87.8
     - 97.7
     - 72.0
     - 89.2
     - 85.1
     - 95.7
     - 92.4
     - 99.9
   * - 86
     - 9
     - 56.9
     - 63.6
     - 77.3
     - 88.1
     - 83.1
     - 95.7
     - 72.5
     - 88.9
     - 82.0
     - 94.2
     - 86.1
     - 95.7
   * - 88
     - 9
     - 62.4
     - 75.2
     - 80.5
     - 90.1
     - 85.0
     - 98.9
     - 74.6
     - 92.5
     - 83.8
     - 98.2
     - 89.0
     - 99.9
   * - 90
     - 9
     - 56.6
     - 63.7
     - 79.5
     - 90.3
     - 83.8
     - 95.9
     - 75.1
     - 92.3
     - 82.9
     - 95.9
     - 87.0
     - 95.9
   * - 92
     - 9
     - 60.2
     - 76.0
     - 81.2
     - 94.1
     - 87.2
     - 100.0
     - 77.6
     - 96.1
     - 85.1
     - 99.9
     - 89.8
     - 99.9
   * - 94
     - 9
     - 57.6
     - 63.9
     - 81.5
     - 92.4
     - 87.4
     - 97.9
     - 78.0
     - 93.0
     - 84.3
     - 96.0
     - 88.2
     - 96.0
   * - 96
     - 9
     - 78.0
     - 78.0
     - 84.6
     - 96.1
     - 90.8
     - 100.0
     - 80.3
     - 96.7
     - 86.8
     - 99.9
     - 91.0
     - 99.9
   * - 98
     - 9
     - 64.0
     - 64.0
     - 82.1
     - 94.4
     - 87.8
     - 98.1
     - 79.8
     - 96.1
     - 83.4
     - 96.3
     - 86.8
     - 96.3
   * - 100
     - 9
     - 76.3
     - 77.5
     - 85.2
     - 96.3
     - 89.6
     - 100.0
     - 82.4
     - 100.0
     - 85.7
     - 100.0
     - 89.4
     - 100.0
   * - 102
     - 9
     - 64.9
     - 57.7
     - 84.0
     - 88.3
     - 88.3
     - 98.1
     - 82.0
     - 80.8
     - 85.3
     - 96.3
     - 88.5
     - 96.3
   * - 104
     - 9
     - 75.9
     - 63.1
     - 85.6
     - 89.9
     - 91.5
     - 99.9
     - 84.6
     - 83.5
     - 87.7
     - 99.9
     - 91.3
     - 99.9
   * - 106
     - 9
     - 67.4
     - 59.2
     - 84.5
     - 88.7
     - 90.1
     - 96.5
     - 84.3
     - 83.3
     - 87.2
     - 96.5
     - 90.0
     - 96.5
   * - 108
     - 9
     - 75.6
     - 63.2
     - 87.4
     - 90.3
     - 91.8
     - 99.9
     - 86.8
     - 85.9
     - 89.6
     - 99.9
     - 92.7
     - 99.9
   * - 110
     - 9
     - 69.0
     - 60.8
     - 87.6
     - 87.6
     - 91.9
     - 95.0
     - 86.6
     - 85.9
     - 89.3
     - 94.2
     - 92.1
     - 96.6
   * - 112
     - 9
     - 75.3
     - 67.2
     - 89.2
     - 89.2
     - 93.5
     - 98.3
     - 89.2
     - 88.6
     - 91.9
     - 97.3
     - 95.1
     - 99.9
   * - 114
     - 1
     - 65.9
     - 58.6
     - 86.7
     - 86.7
     - 92.2
     - 96.7
     - 89.0
     - 88.6
     - 91.8
     - 95.7
     - 94.6
     - 96.7
   * - 116
     - 1
     - 75.0
     - 65.6
     - 89.5
     - 89.5
     - 95.2
     - 98.4
     - 91.7
     - 91.3
     - 94.5
     - 98.8
     - 97.6
     - 99.9
   * - 118
     - 1
     - 67.4
     - 60.6
     - 88.4
     - 88.4
     - 93.8
     - 96.8
     - 91.5
     - 91.3
     - 94.3
     - 96.8
     - 96.7
     - 96.8
   * - 120
     - 1
     - 74.7
     - 67.1
     - 91.2
     - 91.2
     - 96.9
     - 98.4
     - 94.3
     - 94.2
     - 97.1
     - 99.9
     - 99.8
     - 99.9
   * - 122
     - 1
     - 68.1
     - 61.4
     - 91.3
     - 91.3
     - 96.9
     - 96.9
     - 94.2
     - 94.1
     - 96.9
     - 96.9
     - 96.9
     - 96.9
   * - 124
     - 1
     - 74.4
     - 67.8
     - 94.1
     - 94.1
     - 99.2
     - 99.2
     - 97.1
     - 97.0
     - 99.9
     - 99.9
     - 99.9
     - 99.9
   * - 126
     - 1
     - 68.1
     - 62.1
     - 94.2
     - 94.2
     - 98.5
     - 98.5
     - 97.0
     - 97.0
     - 97.1
     - 97.1
     - 97.1
     - 97.1
   * - 128
     - 1
     - 74.2
     - 74.2
     - 97.1
     - 97.1
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0

.. list-table:: Long and odd-lane rows
   :header-rows: 1

   * - L
     - M
     - Direction
     - Rule K
     - Q 16, K 1
     - Q 16, K 9
     - Q 32, K 1
     - Q 32, K 9
     - Q 48, K 1
     - Q 48, K 9
   * - 120
     - 128
     - forward
     - 1
     - 79.5
     - 71.8
     - 97.1
     - 97.1
     - 100.0
     - 100.0
   * - 120
     - 128
     - backward
     - 1
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 126
     - 128
     - forward
     - 1
     - 70.2
     - 64.1
     - 97.1
     - 97.1
     - 100.0
     - 100.0
   * - 126
     - 128
     - backward
     - 1
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 34
     - 128
     - forward
     - 1
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 34
     - 128
     - backward
     - 1
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 34
     - 34
     - forward
     - 9
     - 47.5
     - 47.5
     - 71.5
     - 81.4
     - 77.8
     - 94.6
   * - 34
     - 34
     - backward
     - 9
     - 64.6
     - 89.6
     - 73.4
     - 90.2
     - 79.1
     - 90.2

.. list-table:: Peaks over seeds, K 9
   :header-rows: 1

   * - M
     - Direction
     - Q
     - Queue slots
     - Queue full (%)
     - Gather words
   * - 32
     - forward
     - 16
     - 16
     - 2.4
     - 
   * - 32
     - forward
     - 32
     - 32
     - 0.1
     - 
   * - 32
     - forward
     - 48
     - 32
     - 0.0
     - 
   * - 32
     - backward
     - 16
     - 16
     - 19.4
     - 2392
   * - 32
     - backward
     - 32
     - 32
     - 14.6
     - 2552
   * - 32
     - backward
     - 48
     - 48
     - 12.1
     - 2552
   * - 80
     - forward
     - 16
     - 16
     - 6.5
     - 
   * - 80
     - forward
     - 32
     - 32
     - 0.8
     - 
   * - 80
     - forward
     - 48
     - 45
     - 0.0
     - 
   * - 80
     - backward
     - 16
     - 16
     - 39.7
     - 173
   * - 80
     - backward
     - 32
     - 32
     - 27.1
     - 336
   * - 80
     - backward
     - 48
     - 48
     - 23.1
     - 342
   * - 128
     - forward
     - 16
     - 16
     - 8.6
     - 
   * - 128
     - forward
     - 32
     - 32
     - 0.3
     - 
   * - 128
     - forward
     - 48
     - 48
     - 0.1
     - 
   * - 128
     - backward
     - 16
     - 16
     - 31.7
     - 72
   * - 128
     - backward
     - 32
     - 32
     - 19.9
     - 209
   * - 128
     - backward
     - 48
     - 48
     - 17.1
     - 228

.. list-table:: Backward, random rows, K 9, bounded gather store, minimum of seeds
   :header-rows: 1

   * - M
     - Q
     - 64 words
     - 80 words
     - 96 words
     - 112 words
     - 128 words
     - 160 words
   * - 32
     - 16
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 32
     - 32
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 32
     - 48
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 80
     - 16
     - 93.1
     - 94.6
     - 94.6
     - 94.6
     - 94.6
     - 94.6
   * - 80
     - 32
     - 95.6
     - 99.2
     - 99.7
     - 99.7
     - 99.7
     - 99.7
   * - 80
     - 48
     - 95.6
     - 99.2
     - 99.7
     - 99.7
     - 99.7
     - 99.7
   * - 128
     - 16
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 128
     - 32
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - 128
     - 48
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0
     - 100.0

Choice of queue depth and skew
------------------------------

``QUEUE_WORDS`` is 32 and K is 9 for every M. With these the workload figure
is 93.4% in the model, above the 90% target.

A 16-word queue is too short at every skew, because a slot is held for at
least two cycles from its grant and the jagged side is granted in bursts
between columns. The workload figure is then 69.7% (M = 80, forward). A
32-word queue reaches 90.8% with the rule of K = 1 outside ceil(M/4) mod 16 of
5 to 12, and 93.4% with K = 9. A 48-word queue would reach 99.1% and would lift
every uniform case with rows of 32 elements or more to 90%, but its
oldest-first search and its word select in every bank cost half as much again
as at 32 words, in a block whose size is already set by its crossbars. The
word rule of the scatter path gains at most 0.7% at 32 or 48 words, so the
beat rule is kept. Granting the longest conflict-free prefix of the queue
instead of the oldest word of each bank lowers the M = 80 forward figure
(85.4% against 91.5% for one seed with K = 1). Counting room by free slots
instead of from the head still leaves 16 uniform cases of M = 32 or more below
90%.

Uniform rows with L = M at 32 words and K = 9 stay below 90% at 34 values of M
from 32 to 128, down to 76.6% at L = M = 38 forward (table Uniform rows, L = M).
These are stated limits of the mapping. They arise when every row has the same
width and consecutive rows start nine banks apart, so that the same few banks
collide at every row boundary. Random lengths, as in the workload, spread the
boundaries over the banks.

Uniform rows shorter than 32 elements are outside the 90% target. With 48
words and K = 9 their lowest figure is 82.3% (L = M = 18, forward).

Sizing
------

.. list-table:: Sizing figures for 48 words and K = 9
   :header-rows: 1

   * - Item
     - Figure
   * - Queue slots in use, peak
     - 48 (full in 0.1% of forward cycles, 23% of backward cycles)
   * - Gather words in flight, unbounded store, M of 80 and 128
     - 342 and 228
   * - Gather words in flight, unbounded store, M of 32
     - 2552
   * - Gather store, counted from queue entry, with no loss
     - 96 words
   * - Readout output storage for a column every other cycle
     - 7 beats

The gather words in flight are counted from a read's entry into the queue to
the output beat that last uses it. At M = 32 the gradient tiles arrive faster
than the packed rows can leave, so an unbounded store fills with the whole
job. A store of 96 words that holds back queue entry when full costs nothing
on the workload (80 words cost 0.5% at M = 80). The readout needs the same
kind of storage. With five cycles from column request to output beat, an
output register with one entry behind it gives 28.6% at M = 128 forward, six
beats give 85.7% and seven give 100%. The tables use eight.

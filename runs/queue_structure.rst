Queue structure
===============

The first complete RTL kept the scatter's words in one circular queue of 32
words in row order, and the arbiter searched it from its head for the oldest
word of each bank. Synthesized alone, the scatter was 50,091 cells, half of
the block, and 25,263 of them were the grant crossbar: each bank's 32:1 select
of data and address. The placed design also failed by 657 ps at global
placement, on the arbiter's search of up to 25 gate levels.

Since a bank can only ever take its own oldest word, the queue was split into
a queue of three words for each bank, filled in row order. The oldest word of
a bank is then the head of its queue, and the only select left is inside the
bank. The cycle model with one write a bank a cycle gave 90.5% at M = 80
forward, too close to the target, and with two writes 98.7%, so each bank
takes up to two words a cycle. The arbiter now grants the older of the two
words that each bank shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Circular queue
     - Bank queues
   * - Scatter cells, synthesized alone
     - 50,091
     - 39,847
   * - Scatter flops
     - 5,818
     - 6,910
   * - Workload figure, testbench
     - 98.7%
     - 99.0%
   * - Worst slack at global placement
     - -657 ps (arbiter search)
     - -300 ps (``tiles_done``)

The figures of the circular queue come from the synthesis of commit 5b05bd1
and placement run ``snap3``; those of the bank queues from commit 6b49666
and placement run ``pnr8``. The two write selects of each bank (9:1 of 72
bits) are now the largest part of the scatter, about 14,000 cells. One write
select would save about 7,000 cells but leaves no margin on throughput.

Placement at 0.938 ns
=====================

Placement runs of the full design, at SS in ``func`` with scan flops, clock
gates, 5% derates and 28 ps of setup uncertainty, judged at global placement
and after the place stage's repair.

Run ``snap3`` (16 lanes, circular queue, 100,994 cells) missed by 657 ps at
global placement, with 2,100 failing endpoints. The worst paths were the
arbiter's oldest-first search (``entry_granted``, ``grant_entry``), single
selects fanning out to wide registers (``input_read`` in the scatter,
``consume_beat`` in the gradient write), and the grant reaching the bank-port
registers 123 um away. Repair met the clock with 16.8 ps to spare.

Run ``pnr8`` (commit 6b49666, 8 lanes, bank queues, 79,886 cells) followed the
change of queue structure. The arbiter is no longer on a failing path.

.. code-block:: text

   global_place   wns max -299.87   tns max -9147.49
   stitched       wns max -311.22   tns max -2392.43
   place          wns max 0.00      tns max 0.00      worst slack max 26.08
   Design area 26803 um^2 47% utilization.

The worst path at global placement runs from a bank queue's
``oldest_upper`` flag through the scatter's test that its queues are empty to
``tiles_done`` (-300 ps), then the gather's output assembly from the capture
registers (-113 ps) and the scatter's bank-queue writes from ``crossbar_read``
(-90 ps). Repair clears them all. The ``tiles_done`` path is the next RTL
change to make: its emptiness test over 16 banks can be registered a cycle
earlier, since a tile's completion is not on a throughput path.

The outline is 203.4 x 284.9 um (ratio 1.400) at 45.98% utilization of cells
after the scan swap (14,224 um2) and macros (11,938 um2). 21,767 flops were
swapped for scan flops and stitched into 16 chains of 1,350 on ``clk`` and one
of 178 on ``reg_clk``.

Idle power
==========

The first routed layout (run ``main``, commit 7564e54) drew 6.0 mW of
standard-cell power with both clocks running and no traffic, against 30.4 mW
over the workload's full-load window: 19.7%, over the 15% limit. The unit
gates were closed, as planned, but the power report of the idle window showed
what was left.

::

   Group                    Internal    Switching      Leakage        Total
   Sequential           2.278041e-03 0.000000e+00 1.058769e-05 2.288629e-03
   Clock                1.556244e-03 2.046788e-03 5.523270e-05 3.658265e-03

The clock tree up to the 213 unit gates and the clock pins of the registers
that no gate stops were nearly all of it. A trace of the final netlist found
1,909 such registers (1,103 with a load enable that synthesis kept as a
multiplexer, 806 without one), spread over small groups such as the queue
pointers and the per-bank flags. Gating them one group at a time would have
paid a gate for every three to sixteen registers and left the tree above the
gates running.

The fix stops the clock ahead of the tree: a gate at the top clocks the five
units without memories (arbiter, scatter, readout, gradient write, gather).
Its enable is ``core_busy``, the core reset, either input's ``tready`` and
either output's ``tvalid`` (design review C-1). A first trial with
``core_busy`` alone failed the bench runs ``errors`` and ``registers``,
because the drop state of an input runs after its job. The counters now take
the units' flags only while ``core_busy`` is high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``main``
     - Run ``gate``
   * - Idle standard-cell power
     - 6.005 mW
     - 1.876 mW
   * - Full-load standard-cell power
     - 30.432 mW
     - 30.760 mW
   * - ``idle_power_pct``
     - 19.7%
     - 6.1%
   * - Synthesized cells
     - 79,909
     - 79,536
   * - Setup at SS, flow
     - +5.2 ps
     - +4.1 ps
   * - Hold at FF, flow
     - +12.1 ps
     - +11.8 ps

Both figures come from the own check ``idle_power_pct`` on the final netlist
with its parasitics, at TT, over the idle and load windows of the workload run
(commit 199c13a for run ``gate``).

The SRAMs are not part of the target and are clocked in both windows. Their
models charge 2.9 mW each for a running clock, so the 18 SRAMs draw 53.9 mW
idle against 54.1 mW at full load. Stopping their clocks would need gates on
the SRAM clock pins, which the clock tree hangs on the register leaves (DR-11);
this was not tried.

Breakdown by group, release 1.1
-------------------------------

Release 1.1 raised the idle share from 6.1% to 6.8% in the base (idle 1.876
to 2.065 mW, load 30.760 to 30.512 mW). To see where, the own check now also
lists the power of every standard cell, from the same power analysis and
activity as its totals, and sums it by group. The groups follow the names
and masters the flow gives: ``clkbuf_*`` the clock tree, with the 18 buffers
at the SRAM clock pins (``clkbuf_memory_N``) and the 15 taps that feed the
far ones (``clkbuf_memory_N_tap``) on rows of their own; ``ICG*`` the clock
gates; ``SDF*`` and ``DFF*`` the registers; ``hold*`` the hold repair's
cells; ``input*`` and ``output*`` the port buffers. The groups must add up
to the check's total, or the check fails.

The figures below are the check on the workload dumps of release run 5
(runs ``main`` and ``eco``), read again through ``--vcd`` and ``--log``
rather than simulated again: the windows cut from them, and the totals of
both power reports, equal those of the release run to the byte.

::

   group                     cells    idle mW    load mW
   clock buffers              1197      0.785      4.479
   clock gates                 214      0.046      0.519
   memory clock buffers         18      0.417      0.417
   memory clock taps            15      0.273      0.273
   registers                 21809      0.492     10.036
   hold cells                 3712      0.000      0.623
   port buffers               2305      0.000      1.072
   other logic               67033      0.054     13.094
   sum                       96303      2.067     30.513
   idle_power_pct: PASS, 6.8% (idle 2.065 mW, load 30.512 mW), limit 15%

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, base
     - Base, idle / load
     - Revision, idle / load
   * - Clock buffers
     - 1,197
     - 0.785 / 4.479 mW
     - 0.787 / 4.487 mW
   * - Clock gates
     - 214
     - 0.046 / 0.519 mW
     - 0.046 / 0.521 mW
   * - SRAM clock pin buffers
     - 18
     - 0.417 / 0.417 mW
     - 0.422 / 0.422 mW
   * - SRAM clock taps
     - 15
     - 0.273 / 0.273 mW
     - 0.277 / 0.277 mW
   * - Registers
     - 21,809
     - 0.492 / 10.036 mW
     - 0.492 / 10.041 mW
   * - Hold cells
     - 3,712
     - 0.000 / 0.623 mW
     - 0.000 / 0.620 mW
   * - Port buffers
     - 2,305
     - 0.000 / 1.072 mW
     - 0.000 / 1.082 mW
   * - Other logic
     - 67,033 (revision 67,044)
     - 0.054 / 13.094 mW
     - 0.054 / 13.184 mW
   * - Sum of the groups
     - 96,303 (revision 96,314)
     - 2.067 / 30.513 mW
     - 2.079 / 30.634 mW
   * - ``idle_power_pct``
     -
     - 6.8% (2.065 of 30.512 mW)
     - 6.8% (2.077 of 30.633 mW)

The taps are the cause, as Hold-cell recovery (release 1.1), Both revisions
before and after, supposed. Their own idle power, 0.273 mW in the base
(0.137 mW inside the cells, 0.136 mW charging the double-width wires of 77
to 196 um to the pin buffers), is more than the whole rise of 0.189 mW:
without them the base would draw 1.792 mW at idle, 5.9% of its load and
0.084 mW under release 1.0's whole idle figure. The SRAM clocks run in both
windows, so pin buffers and taps draw the same 0.690 mW idle and loaded, a
third of the idle figure. The revision reads the same (taps 0.277 mW against
a rise of 0.186 mW).

The hold cells play no part at idle: the 3,712 of release 1.1 leak 0.17 uW
in all, so release 1.0's 12,009 would have leaked well under a microwatt.
They act on the share only through the load, which fell by 0.248 mW; at
release 1.0's idle figure that fall alone lifts the share from 6.10% to
6.15%, 0.05 of the 0.67 points.

Release 1.0's layout is not kept beside this build, so its breakdown was
not taken. What the 0.084 mW by which the other groups fell is made of stays
open: in release 1.0 the SRAM pin buffers hung on the tree's leaf nets, so
part of their feed wire was charged to the clock buffers, and the taps'
switching power partly replaces it. For the same reason the load's fall
cannot be split: at release 1.1's mean of 0.17 uW a hold cell, the 8,297
cells removed would have drawn 1.4 mW loaded, far more than the fall,
while the taps added 0.273 mW.

The sum of the groups lies 1.2 to 1.3 uW above the check's total in each
window: the power analysis sums its total in single precision, which leaves
it that far under the sum of its own rows (Sequential, Combinational, Clock,
Macro). The check takes that gap, and the report's rounding, as the most
the groups may miss by.

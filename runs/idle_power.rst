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

Runs
====

One row for each run that decided something. Times are at SS in ``func``.
Hold, overflow and DRC are empty until a run reaches clock-tree synthesis and
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``lanes16``
     - 5b05bd1
     - synthesis
     -
     -
     -
     -
     -
     - 14,898
     - Lane count
   * - ``lanes8``
     - 5b05bd1
     - synthesis
     -
     -
     -
     -
     -
     - 14,232
     - Lane count
   * - ``snap3``
     - 5b05bd1 with later scatter and gather edits
     - placement
     - -657 at global placement, 0 after repair
     - -240.3, then 0
     -
     -
     -
     - 15,364
     - Placement at 0.938 ns
   * - ``pnr8``
     - 6b49666
     - placement
     - -300 at global placement, 0 after repair (+26)
     - -9.1, then 0
     -
     -
     -
     - 12,637 before scan
     - Placement at 0.938 ns, Queue structure
   * - ``run9``
     - 6b49666
     - GDS, sign-off (stopped after 80 minutes)
     - +3.6 final (flow); +16.6 in sign-off
     - 0
     - +11.3 at FF (flow)
     - 0 after a layer adjustment (323 edges at the first try)
     - 1 router marker; 32 of M4.S.2 in the GDS
     - 27,955
     - First sign-off run
   * - ``mk3``
     - 6b49666 with port buffers
     - GDS
     - +11.5 final
     - 0
     - +10.3 at FF
     - 0
     - 1 router marker
     - 27,955
     - First sign-off run
   * - ``main``
     - 7564e54
     - GDS, whole sign-off (23 checks pass; drc, audit and record open)
     - +5.2 final; -312 at global placement, +38 after place repair
     - 0
     - +12.1 at FF
     - 0 (1 um and 3 um gaps between the row-bounds memories overflowed 2 and
       3 edges of M4)
     - 0 router violations
     - 27,952
     - First sign-off run

   * - ``gate``
     - 199c13a
     - GDS, whole sign-off: SIGNOFF PASS, recorded
     - +4.1 final (+6.1 in sign-off); -155 at global placement, +23 after place
       repair
     - 0
     - +11.8 at FF
     - 0
     - 0 router violations
     - 28,089
     - Idle power, Sign-off of run gate
   * - ``eco`` (first script)
     - 58c95e9 (the script), on run ``gate``
     - GDS, whole sign-off stopped in its shift-mode audit (24 checks pass)
     - -89.7 before the script (revised budgets on run ``gate``); +18.7 final
     - 0
     - +10.8 at FF
     - 0
     - 0 router violations
     - 28,169
     - Top-level revision
   * - ``eco2``
     - repair on extracted wires without a setup margin, on run ``gate``
     - GDS
     - -89.7 before the script; +1.8 final
     - 0
     - +11.8 at FF
     - 0
     - 0 router violations
     - 28,091
     - Top-level revision
   * - ``eco3``
     - as ``eco2`` with a 12 ps setup margin
     - GDS; sign-off's ``frozen`` failed (an SRAM clock buffer moved 0.27 um)
     - +16.2 final
     - 0
     - +11.8 at FF
     - 0
     - 0 router violations
     - 28,091
     - Top-level revision
   * - ``eco``
     - 39dbfd6 (the script), on run ``gate``; again in release run 1 (067e19a)
       on run ``main``
     - GDS; the whole sign-off on run ``gate`` was cut off when the machine
       restarted; in release run 1: SIGNOFF FAIL, ``electrical`` only (3 pins
       over the slew limit at SS)
     - +12.8 final (+10.4 in sign-off)
     - 0
     - +11.8 at FF (+11.1 in sign-off)
     - 0
     - 0 router violations
     - 28,091
     - Top-level revision, Release runs
   * - ``main`` (release run 1)
     - 067e19a, from a clean checkout
     - GDS, views; whole sign-off stopped after 20 passing checks, to free
       the machine for release run 2; own checks pass
     - +4.1 final
     - 0
     - +11.8 at FF
     - 0
     - 0 router violations
     - 28,089
     - Release runs
   * - ``main`` (release run 2)
     - 123f9b6, from a clean checkout
     - GDS, views, whole sign-off: SIGNOFF PASS, record compared
     - +4.1 final (+6.1 in sign-off)
     - 0
     - +11.8 at FF (+11.3 in sign-off)
     - 0
     - 0 router violations
     - 28,089
     - Release runs
   * - ``eco`` (release run 2)
     - 123f9b6, from a clean checkout, on run ``main``
     - GDS, views, whole sign-off: SIGNOFF PASS, recorded; the idle-power
       check could not read its windows (fixed in 7cb0631: 6.1%)
     - +15.9 final (+14.1 in sign-off)
     - 0
     - +11.8 at FF (+10.9 in sign-off)
     - 0
     - 0 router violations
     - 28,091
     - Top-level revision, Release runs
   * - ``main`` (release run 3)
     - 6dba329, from a clean checkout
     - GDS, views, whole sign-off: SIGNOFF PASS, record compared; own checks
       pass
     - +4.1 final (+6.1 in sign-off)
     - 0
     - +11.8 at FF (+11.3 in sign-off)
     - 0
     - 0 router violations
     - 28,089
     - Release runs
   * - ``eco`` (release run 3)
     - 6dba329, from a clean checkout, on run ``main``
     - GDS, views, whole sign-off: SIGNOFF PASS, record compared; own checks
       pass
     - +15.9 final (+14.1 in sign-off)
     - 0
     - +11.8 at FF (+10.9 in sign-off)
     - 0
     - 0 router violations
     - 28,091
     - Top-level revision, Release runs
   * - ``a``, first
     - 7cf1b27 with the chain reorder and arrival-chosen SRAM taps, margins 10, 10, 10 ps; from run ``main``'s placement
     - final
     - +22.4 final
     - 0
     - +12.5 at FF
     - 0
     - 0 router violations
     - 27,797
     - Hold-cell recovery
   * - ``b``, first
     - as ``a``, first, margins 0, 2, 3 ps
     - final
     - +37.5 final
     - 0
     - +7.2 at FF
     - 0
     - 0 router violations
     - 27,715
     - Hold-cell recovery
   * - ``a``, second
     - as ``a``, first, SRAM taps within 60 um
     - global route: stopped on 1 gcell edge over capacity
     -
     -
     -
     - 1 edge
     -
     -
     - Hold-cell recovery
   * - ``b1``
     - as ``a``, second, margins 0, 2, 3 ps
     - final
     - +10.3 final
     - 0
     - +7.1 at FF
     - 0
     - 0 router violations
     - 27,656
     - Hold-cell recovery
   * - ``b2``
     - as ``b1``, SRAMs 40 ps ahead
     - final
     - +11.5 final
     - 0
     - +5.9 at FF
     - 0
     - 0 router violations
     - 27,676
     - Hold-cell recovery
   * - ``c1``
     - as ``b1``, margins 0, 0, 1 ps
     - final
     - +21.9 final
     - 0
     - +3.6 at FF
     - 0
     - 0 router violations
     - 27,619
     - Hold-cell recovery
   * - ``c2``
     - 50842fc (buffered far SRAM taps, margins 0, 2, 3 ps)
     - final
     - +7.9 final
     - 0
     - +8.3 at FF
     - 0
     - 0 router violations
     - 27,544
     - Hold-cell recovery
   * - ``main`` (release run 4)
     - bd7cdc2, from a clean checkout
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS; own checks pass
     - +7.9 final (+10.7 in sign-off)
     - 0
     - +8.3 at FF (+5.4 in sign-off)
     - 0
     - 0 router violations
     - 27,544
     - Hold-cell recovery, Release runs
   * - ``eco`` (release run 4)
     - bd7cdc2, from a clean checkout, on run ``main``
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS; own checks pass
     - +15.4 final (+14.2 in sign-off)
     - 0
     - +7.1 at FF (+3.0 in sign-off)
     - 0
     - 0 router violations
     - 27,546
     - Hold-cell recovery, Release runs
   * - ``main`` (release run 5)
     - ebfd56e, from a clean checkout, plain ``make signoff`` without swap
     - GDS, views, whole sign-off compared with the record: SIGNOFF PASS; own checks pass
     - +7.9 final (+10.7 in sign-off)
     - 0
     - +8.3 at FF (+5.4 in sign-off)
     - 0
     - 0 router violations
     - 27,544
     - Release runs
   * - ``eco`` (release run 5)
     - ebfd56e, from a clean checkout, on run ``main``
     - GDS, views, whole sign-off compared with the record: SIGNOFF PASS; own checks pass
     - +15.4 final (+14.2 in sign-off)
     - 0
     - +7.1 at FF (+3.0 in sign-off)
     - 0
     - 0 router violations
     - 27,546
     - Release runs
   * - ``inreg``
     - 033c43e with a trial step, not kept (input-bus clock gates fed
       ahead, all three buses)
     - final
     - +30.3 final
     - 0
     - +7.9 at FF
     - 0
     - 0 router violations
     - 27,521
     - Hold-cell recovery
   * - ``inreg2``
     - as ``inreg``, the gates fed after the setup repair
     - final
     - +7.4 final
     - 0
     - +8.3 at FF
     - 0
     - 0 router violations
     - 27,560
     - Hold-cell recovery
   * - ``inreg3``
     - as ``inreg2``, ``len_in_tdata`` alone
     - global route, stopped
     -
     -
     -
     - 1 gcell edge
     -
     - 27,374 at the tree stage
     - Hold-cell recovery
   * - ``inreg4``
     - as ``inreg``, ``len_in_tdata`` alone
     - final
     - +7.4 final
     - 0
     - +6.5 at FF
     - 0
     - 0 router violations
     - 27,579
     - Hold-cell recovery
   * - ``main`` (density 0.70)
     - 21bf0b8 with the flow of e56ef83 at a placement density of 0.70
     - global route, stopped
     -
     -
     -
     - 3 gcell edges
     -
     - 27,574 at placement
     - Uniform rows
   * - ``rd``
     - as ``main`` (density 0.70), routability-driven placement
     - global route, stopped
     -
     -
     -
     - 3 gcell edges (the same three)
     -
     - 27,574 at placement
     - Uniform rows
   * - ``d65``
     - as ``main`` (density 0.70), density 0.65, 4 threads
     - routing
     - +14.3 on global routes
     - 0
     - +8.3 at FF on global routes
     - 0
     - 0 router violations
     - 28,340
     - Uniform rows
   * - ``d60``
     - 8277af9 with the outline fixed, density 0.60, 4 threads
     - global route, stopped
     -
     -
     -
     - 2 gcell edges (free tracks)
     -
     -
     - Uniform rows
   * - ``main`` (release run 6)
     - e56ef83, from a clean checkout, ``--record``
     - GDS and views; stopped: the revision's idle-power simulation failed on a netlist fault from the scan reorder
     - +2.3 final
     - 0
     - +8.4 at FF
     - 0
     - 0 router violations
     - 28,347
     - Uniform rows, Release runs
   * - ``main`` (release run 7)
     - f10ee09, from a clean checkout, ``--record``
     - whole sign-off: SIGNOFF FAIL (ir, electrical, goals); stopped
     - +13.5 in sign-off
     - 0
     - +8.4 at FF in sign-off
     - 0
     - 0 router violations
     - die 59,594 um2
     - Uniform rows, Release runs
   * - ``main`` (release run 8)
     - fa08e34, from a clean checkout, ``--record``
     - GDS, views, whole sign-off: SIGNOFF PASS; own checks pass
     - +11.6 final (+22.7 in sign-off)
     - 0
     - +9.5 at FF (+8.3 in sign-off)
     - 0 short of tracks (1 edge over the adjusted capacity, with free tracks)
     - 0 router violations
     - 16,239 (sign-off cell area)
     - Uniform rows, Release runs
   * - ``eco`` (release run 8)
     - fa08e34, from a clean checkout, on run ``main``, ``--record``
     - GDS, views, whole sign-off: SIGNOFF PASS; own checks pass
     - +14.5 final (+26.0 in sign-off)
     - 0
     - +9.5 at FF (+6.7 in sign-off)
     - 0 short of tracks (135 edges over the adjusted capacity, with free tracks)
     - 0 router violations
     - 16,240 (sign-off cell area)
     - Uniform rows, Release runs
   * - ``main`` (release run 10)
     - f255775, from a clean checkout, plain ``make signoff`` without swap
     - GDS, views, whole sign-off compared with the record: SIGNOFF PASS; own checks pass
     - +11.6 final (+22.7 in sign-off)
     - 0
     - +9.5 at FF (+8.3 in sign-off)
     - 0 short of tracks (1 edge over the adjusted capacity, with free tracks)
     - 0 router violations
     - 16,239 (sign-off cell area)
     - Release runs
   * - ``eco`` (release run 10)
     - f255775, from a clean checkout, on run ``main``
     - GDS, views, whole sign-off compared with the record: SIGNOFF PASS; own checks pass
     - +14.5 final (+26.0 in sign-off)
     - 0
     - +9.5 at FF (+6.7 in sign-off)
     - 0 short of tracks (135 edges over the adjusted capacity, with free tracks)
     - 0 router violations
     - 16,240 (sign-off cell area)
     - Release runs
   * - ``A`` (release 1.3 base, memory clock step)
     - 98800b9 in work: advance 25 ps, taps unlimited, BUFx12f taps
     - final
     - +18.9 final
     - 0
     - +6.6 at FF
     - 0 (no edge over the adjusted capacity)
     - 0 router violations
     - 4,163 hold cells
     - Memory clock gates
   * - ``B`` (release 1.3 base)
     - in work: advance 10 ps, two taps a net, BUFx12f taps
     - final
     - +22.1 final
     - 0
     - +6.5 at FF
     - 0
     - 0 router violations
     - 4,426 hold cells
     - Memory clock gates
   * - ``E1`` (release 1.3 base)
     - in work: advance 25 ps, two taps a net, BUFx12f taps
     - final
     - +7.8 final
     - 0
     - +7.9 at FF
     - 0
     - 0 router violations
     - 4,544 hold cells
     - Memory clock gates
   * - ``main`` (release run 11)
     - ea2b2c4, working checkout, ``--record`` (attempt ``E2``)
     - GDS, views, whole sign-off: SIGNOFF PASS; own checks pass
     - +36.1 final (+47.9 in sign-off)
     - 0
     - +7.5 at FF (+7.2 in sign-off)
     - 0 (no edge over the adjusted capacity)
     - 0 router violations
     - 16,222 (sign-off cell area)
     - Memory clock gates, Release runs
   * - ``eco`` (release run 11)
     - ea2b2c4, working checkout, ``--record``, on run ``main``
     - GDS, views, whole sign-off: SIGNOFF PASS; ``memory_clocks`` failed on a missing dump (order, fixed in 680ce86)
     - +13.9 final (+20.7 in sign-off)
     - 0
     - +7.5 at FF (+7.2 in sign-off)
     - 0 short of tracks (146 edges over the adjusted capacity in the first incremental route, with free tracks)
     - 0 router violations
     - 16,223 (sign-off cell area)
     - Memory clock gates, Release runs
   * - ``main`` (first build of release 1.4)
     - beeedb2 (RTL), working checkout
     - global route: stopped on 1 edge over the adjusted capacity (98.0, 102.6 um, free tracks)
     -
     -
     -
     - 0 short of tracks (1 edge over the adjusted capacity)
     -
     -
     - Late cuts and counter reads
   * - ``main`` (release run 13)
     - e8ffb25, working checkout, ``--record --only`` (13 checks)
     - GDS; 13 sign-off checks pass; own checks pass
     - +2.2 final (+15.2 in sign-off)
     - 0
     - +9.3 at FF (+8.9 in sign-off)
     - 0 (one round of spreading cleared 1 edge)
     - 0 router violations
     - 16,295 (sign-off cell area)
     - Late cuts and counter reads, Release runs
   * - ``eco`` (release run 13)
     - e8ffb25, working checkout, ``--record --only`` (13 checks), on run ``main``
     - GDS, views; 13 sign-off checks pass; own checks pass
     - +13.8 final (+22.3 in sign-off)
     - 0
     - +9.3 at FF (+9.1 in sign-off)
     - 0 short of tracks (85 edges over the adjusted capacity in the first incremental route, with free tracks)
     - 0 router violations
     - 16,297 (sign-off cell area)
     - Late cuts and counter reads, Release runs

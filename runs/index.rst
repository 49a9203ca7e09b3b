Runs
====

Each row is one run of the flow or of synthesis. Setup slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty; hold
is at the fast corner. Before the clock tree the clocks are ideal. Cells
count every placed instance, taps and port buffers included. Area is cell
area in um2, SRAMs excluded.

RTL freeze: the RTL of both levels was frozen at commit d9b6e0a, which runs
R3, T9 and T10 were made on. A later RTL change needs a reason from a
report, a review or a failing test. The top's RTL changed again at commit
179deec, for four faults at its ports and in its reset and scan sequencing
that failing testbench runs showed (the record Ports in reset and in
shift); runs from T35 on are made on it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area
     - record
   * - S1
     - 6516ca2
     - top
     - synthesis
     - -274.6
     - -20,784
     - not run
     - n/a
     - n/a
     - 30,587
     - 4,895
     - :doc:`axi_port_hold`
   * - S2
     - 54e5d20
     - slice
     - synthesis
     - -53.1 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 17,350
     - 4,704
     - :doc:`first_synthesis`
   * - S3
     - 54e5d20
     - top
     - synthesis
     - -64.6 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 30,403
     - 4,878
     - :doc:`first_synthesis`
   * - P1
     - 54e5d20
     - slice
     - detailed placement
     - +16.9
     - 0
     - not judged
     - not run
     - not run
     - 19,582
     - see record
     - :doc:`slice_placement`
   * - I1
     - 8cab527
     - top
     - floorplan with grid, early IR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`early_ir`
   * - P2
     - bd3652f
     - top
     - detailed placement
     - +24.7
     - 0
     - -0.4 (ideal clocks)
     - not run
     - not run
     - 50,256
     - 7,336
     - :doc:`top_placement`
   * - R1
     - d9b6e0a
     - slice
     - sign-off, SIGNOFF PASS
     - +35.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 19,890
     - 3,103
     - :doc:`slice_signoff`
   * - R2
     - 45820cc
     - slice
     - power and IR, busy window
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,890
     - 3,103
     - :doc:`slice_signoff`
   * - C1
     - 45820cc
     - both
     - CI in a fresh clone, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`own_checks`
   * - O1
     - 45820cc
     - both
     - own checks, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`own_checks`
   * - T1
     - f8be6a5
     - top
     - routed, GDS
     - -44.9
     - -280
     - -70.1 (FF)
     - 12,359 tracks over derated capacity
     - 0
     - 60,119
     - 8,697
     - :doc:`top_route`
   * - T2
     - 5966439
     - top
     - sign-off, stopped early
     - -25.4
     - -162.7
     - -68.5 (FF)
     - n/a
     - not reached
     - 60,119
     - 8,697
     - :doc:`top_signoff`
   * - R3
     - f3709cc
     - slice
     - sign-off, SIGNOFF PASS, recorded
     - +35.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 19,890
     - 3,103
     - :doc:`slice_signoff`
   * - T3
     - e90f6b2 and uncommitted flow edits
     - top
     - routed, GDS
     - -9.6
     - -9.6
     - +4.0 (FF)
     - 12,722 tracks over derated capacity
     - 0
     - 67,017
     - 9,473
     - :doc:`top_closure`
   * - T4
     - 75f391e and uncommitted flow edits
     - top
     - routed, GDS
     - -4.1
     - -4.7
     - +7.2 (FF)
     - n/a
     - 0
     - 62,607
     - 9,161
     - :doc:`top_closure`
   * - T5
     - cc005ba
     - top
     - routed, GDS
     - -26.5
     - -70.3
     - +3.9 (FF)
     - n/a
     - 0
     - 61,728
     - 9,017
     - :doc:`top_closure`
   * - T9
     - 06a1c59
     - top
     - routed, GDS
     - -77.4
     - -3,216
     - +3.5 (FF)
     - n/a
     - 0
     - 61,986
     - 8,707
     - :doc:`top_closure`
   * - T10
     - a1c833f
     - top
     - whole sign-off, on T9
     - -75.4
     - -1,482
     - +2.6 (FF, func)
     - n/a
     - see record
     - 61,986
     - 8,707
     - :doc:`top_signoff`
   * - O2
     - a1c833f
     - both
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`own_checks`
   * - C2
     - a1c833f
     - both
     - CI in a fresh clone, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`own_checks`
   * - T6
     - cc005ba and a1c833f constraints
     - top
     - whole sign-off on T5, stopped: gate-level runs failed
     - -28.9 (slack check)
     - -55.4
     - +9.5 (FF, func)
     - n/a
     - not reached
     - 61,728
     - 9,017
     - :doc:`top_signoff`
   * - T8
     - 563528b
     - top
     - routed, stopped after the routed repair
     - -77.5 (routed)
     - -6,396
     - +2.1 (routed)
     - n/a
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure`
   * - T11
     - a1c833f
     - top
     - sign-off on T9, shift workload, power and ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,986
     - 8,707
     - :doc:`top_signoff`
   * - S4
     - 943c84e
     - slice
     - layout to GDS with the interface budgets
     - +31.6
     - 0
     - +9.0 (FF)
     - n/a
     - 0
     - 20,096
     - 3,117
     - :doc:`top_closure2`
   * - R4
     - 943c84e
     - slice
     - whole sign-off, failed design (bench reached inside)
     - +37.1
     - 0
     - +8.9 (FF)
     - n/a
     - 0
     - 20,096
     - 3,117
     - :doc:`top_closure2`
   * - R5
     - 003c47b
     - slice
     - whole sign-off, SIGNOFF PASS, recorded
     - +37.1
     - 0
     - +8.9 (FF)
     - n/a
     - 0
     - 20,096
     - 3,117
     - :doc:`top_closure2`
   * - R6
     - e22cb41
     - slice
     - whole shift sign-off, failed record (no row yet)
     - +37.1
     - 0
     - +8.9 (FF)
     - n/a
     - 0
     - 20,096
     - 3,117
     - :doc:`top_closure2`
   * - R7
     - c42a7db
     - slice
     - whole shift sign-off, SIGNOFF OPEN (power and ir on the shift workload, tool rows), recorded
     - +37.1
     - 0
     - +8.9 (FF)
     - n/a
     - 0
     - 20,096
     - 3,117
     - :doc:`top_closure2`
   * - T12
     - 32522fb
     - top
     - global route, stopped
     - -84.4 (global route)
     - n/a
     - -52.8
     - 35,961 tracks over derated capacity
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure2`
   * - T13
     - 6fcf9f8
     - top
     - clock tree, stopped
     - -338.5 (after the tree)
     - n/a
     - -176.5
     - not reached
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure2`
   * - T14
     - 6fcf9f8 without regions
     - top
     - clock tree, stopped by a script fault
     - -91.6 (before repair)
     - n/a
     - n/a
     - not reached
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure2`
   * - T15
     - 003c47b
     - top
     - global route, stopped
     - -180.0 (global route)
     - n/a
     - -114.7
     - n/a
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure2`
   * - T16
     - b457c6e
     - top
     - global route, stopped
     - -135.6 (global route)
     - n/a
     - -11.3
     - n/a
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure2`
   * - T17
     - c42a7db
     - top
     - routed, stopped in the routed repair
     - -170.9 (routed, before repair)
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure2`
   * - T18
     - 2aad972
     - top
     - routed, GDS (layout of record)
     - -26.3
     - -728.4
     - -7.9 (FF, func and shift)
     - n/a
     - 0
     - 55,766
     - 9,244
     - :doc:`top_closure2`
   * - T19
     - fbd8a76 (trial branch)
     - top
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure2`
   * - O3
     - 2aad972
     - both
     - own checks on R5 and T18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`own_checks`
   * - C3
     - 7bdd778
     - both
     - CI in a fresh clone, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`own_checks`
   * - T21
     - ebcf76d (trial branch)
     - top
     - clock tree, stopped in the repair on the global routes
     - +13.2 (after the tree)
     - 0
     - +12.5 (SS, after the tree)
     - n/a
     - not reached
     - 51,853 (after the tree)
     - 7,818 (after the tree)
     - :doc:`top_closure2`
   * - T20
     - ed51790 (layout of T18)
     - top
     - whole sign-off, SIGNOFF FAIL (clocks, levels; slack and electrical listed), recorded, 148 min
     - -29.2 (sign-off)
     - -122
     - +0.2 (FF, func); +1.8 (FF, shift)
     - n/a
     - 0 (DRC pass)
     - 55,766
     - 9,244
     - :doc:`top_closure2`
   * - C4
     - f5e60ee
     - both
     - CI in a fresh clone, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`own_checks`
   * - S5
     - 58963a7
     - slice
     - layout to GDS with a 30 fF load on the link outputs
     - +39.7
     - 0
     - +8.2 (FF)
     - n/a
     - 0
     - 20,380
     - 3,151
     - :doc:`top_closure3`
   * - R8
     - 58963a7
     - slice
     - whole sign-off, SIGNOFF PASS, recorded
     - +45.2 (sign-off)
     - 0
     - +8.2 (FF)
     - n/a
     - 0 (DRC pass)
     - 20,380
     - 3,153
     - :doc:`top_closure3`
   * - R9
     - 58963a7
     - slice
     - whole sign-off of the shift configuration, SIGNOFF OPEN (power, ir: 'tool:' rows), recorded
     - +45.2 (sign-off)
     - 0
     - +8.2 (FF)
     - n/a
     - 0 (DRC pass)
     - 20,380
     - 3,153
     - :doc:`top_closure3`
   * - T22
     - 47ec1c5
     - top
     - routed, GDS
     - -1.3 (routed repair)
     - -1.3
     - +2.7 (FF, routed repair)
     - n/a
     - 0
     - 55,909
     - 8,977
     - :doc:`top_closure3`
   * - T23
     - 47ec1c5 (layout of T22)
     - top
     - sign-off slack and electrical: slack met, 65 slew pins and one unbuffered port
     - met (sign-off)
     - 0
     - met
     - n/a
     - n/a
     - 55,909
     - 8,977
     - :doc:`top_closure3`
   * - T24
     - cb6a985 with a trial
     - top
     - global route, stopped (35,632 buffers)
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
     - :doc:`top_closure3`
   * - T25
     - 1e17483
     - top
     - routed, GDS; sign-off slack and electrical: hold -6.3 ps at FF on 5 endpoints, 2 slew pins, one unbuffered port
     - +6.3 (routed repair); met (sign-off)
     - 0
     - -6.3 (FF, sign-off)
     - n/a
     - 0
     - 58,371
     - 8,936
     - :doc:`top_closure3`
   * - T26
     - 3dc2017
     - top
     - ECO on T25's routed database, routed, GDS (layout of record)
     - see T27
     - n/a
     - see T27
     - n/a
     - 0
     - 58,396
     - 8,937
     - :doc:`top_closure3`
   * - T27
     - 3dc2017 (layout of T26)
     - top
     - sign-off slack and electrical, all met
     - +14.3 (sign-off)
     - 0
     - +3.9 (FF, func); +4.5 (FF, shift)
     - n/a
     - n/a
     - 58,396
     - 8,937
     - :doc:`top_closure3`
   * - T28
     - 3dc2017 (layout of T26)
     - top
     - sign-off slack and electrical of cwe_top-shift, all met
     - +14.3 (sign-off)
     - 0
     - +3.9 (FF, func); +4.5 (FF, shift)
     - n/a
     - n/a
     - 58,396
     - 8,937
     - :doc:`top_closure3`
   * - T29
     - 3dc2017 (layout of T26)
     - top
     - sign-off clocks and levels, stopped unreported after 110 minutes in the func audit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,396
     - 8,937
     - :doc:`top_closure3`
   * - O4
     - 3dc2017
     - both
     - own checks on S5 and T26: target checks and flat timing fail (one item each), the rest pass
     - -27.2 (flat)
     - -198.4 (flat)
     - +0.8 (FF, flat)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure3`
   * - C5
     - 8ab5077
     - both
     - CI in a fresh clone, passed, 18 min 39 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure3`
   * - T30
     - 3dc2017 (layout of T26)
     - top
     - sign-off equivalence, LVS, routing, power and IR drop, all passed (26.6 mW, 0.90% VDD, 1.06% VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,396
     - 8,937
     - :doc:`top_closure3`
   * - C6
     - 781d745
     - both
     - CI in a fresh clone, passed, 19 min 0 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure3`
   * - V1
     - 2a999a1
     - both
     - ``make signoff`` from a clean checkout: both levels rebuilt, bit for bit the layouts of S5 and T26; cwe_slice SIGNOFF PASS, cwe_slice-shift SIGNOFF OPEN ('tool:' rows), cwe_top and cwe_top-shift SIGNOFF FAIL (record; open: clocks, levels); own checks as in O4
     - +14.3 (top, sign-off); +45.2 (slice)
     - 0
     - +3.9 (FF, func); +4.5 (FF, shift); +8.2 (slice, FF)
     - n/a
     - 0
     - 58,396
     - 8,938
     - :doc:`release_1_0`
   * - O5
     - 0347ac9 (layouts of V1)
     - both
     - flat timing with sign-off's own reference registers: func setup misses on recon_out, shift hold misses on recon_in[398]
     - -29.7 (flat)
     - -244.2 (flat)
     - -0.6 (FF, shift, flat)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_0`
   * - V3
     - 2a999a1 (layouts of V1)
     - slice
     - ``signoff run --release`` on cwe_slice: SIGNOFF PASS under the release bars
     - +45.2 (sign-off)
     - 0
     - +8.2 (FF)
     - n/a
     - 0
     - 20,380
     - 3,153
     - :doc:`release_1_0`
   * - C7
     - 6a0483f
     - both
     - CI in a fresh clone, passed, 18 min 9 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_0`
   * - V2
     - 2a999a1 (layouts of V1)
     - top
     - cwe_top and cwe_top-shift whole again with ``--record``: both SIGNOFF OPEN (clocks, levels), figures recorded
     - +14.3 (sign-off)
     - 0
     - +3.9 (FF, func); +4.5 (FF, shift)
     - n/a
     - 0
     - 58,396
     - 8,938
     - :doc:`release_1_0`
   * - S6
     - fcb96ff
     - slice
     - routed; whole sign-off of cwe_slice (top's bench) SIGNOFF PASS
     - +40.6 (sign-off)
     - 0
     - +5.9 (FF)
     - n/a
     - 0
     - 20,142
     - 3,126
     - :doc:`top_closure4`
   * - P1-P3
     - 9c16873 (trial, slice of V1)
     - slice
     - sign-off power and ir on the slice's own bench: refused from an extra bench and at 1 ns; PASS with +period_ns=4 (5.25 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure4`
   * - S7
     - 9c16873 (layout of S6)
     - slice
     - cwe_slice and cwe_slice-shift whole with the slice bench and --record: both SIGNOFF PASS
     - +40.6 (sign-off)
     - 0
     - +5.9 (FF)
     - n/a
     - 0
     - 20,142
     - 3,126
     - :doc:`top_closure4`
   * - T31
     - fcb96ff and a trial
     - top
     - spans ending at the slice edges; stopped at global route
     - -268 (global route)
     - n/a
     - -250
     - 60,470
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure4`
   * - E1
     - fcb96ff (four threads)
     - top
     - spans of release 1.0 with the fixed slice pins, to global route; database equal to T32's
     - -187.1 (global route)
     - -32,568
     - -3.5
     - 43,384
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure4`
   * - T32
     - 9f3756e
     - top
     - routed with the ECO (101 cells), GDS; layout of record; flow's final report -4.5 ps on pred1_valid into u_slice1
     - -4.5 (flow)
     - -4.5
     - +4.2 (FF, func), +0.2 (FF, shift), flow
     - 0
     - 0
     - 58,282
     - 9,297
     - :doc:`top_closure4`
   * - T33
     - fcb96ff and a trial
     - top
     - T32 with the tree's rule off in the edge strips; stopped after global route for time
     - -103 (global route)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure4`
   * - C8
     - 3028a8f
     - both
     - CI in a fresh clone with an empty HOME, passed, 22 min 56 s (beside run W1's top pair)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure4`
   * - W1
     - 3028a8f (layouts of S6 and T32)
     - both
     - whole sign-off of all four configurations with --record: cwe_slice and cwe_slice-shift SIGNOFF PASS; cwe_top and cwe_top-shift SIGNOFF OPEN on clocks alone (clock-pin slew at TT 87.0 ps on 7 pins; port skew and levels pass); own checks all pass
     - +11.6 (top, func, sign-off); +40.6 (slice)
     - 0
     - +3.4 (top, FF); +5.9 (slice, FF)
     - n/a
     - 0
     - 58,282
     - 9,297
     - :doc:`top_closure4`
   * - W2
     - 060b5bc (layout of T32)
     - top
     - cwe_top power and ir with --record, each slice at its functional run's 11.47 mW: 117.6 mW, 1.10% drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,282
     - 9,297
     - :doc:`top_closure4`
   * - T34
     - 03f9560 (flow), on T32's routed database
     - top
     - first ECO round on T32's routed database: seven far register clock pins moved to the nearest leaf of their branch, pred1_valid's port buffer sized up; then the ECO (104 cells), GDS; the flow's final timing passes at every corner; layout of record
     - +8.7 (flow)
     - 0
     - +4.2 (FF, func), +0.1 (FF, shift), flow
     - n/a
     - 0
     - 58,285
     - 9,297
     - :doc:`top_closure5`
   * - R10
     - c870907
     - both
     - both levels rebuilt from the RTL in a new build folder, at the flow whose first ECO round reads the router's extraction by SPEF: every stage database, final netlist, DEF and SPEF equal S6's and T34's; the top's GDS equal up to the dates in its headers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure5`
   * - Y0
     - 03f9560 (layout of T34)
     - top
     - sign-off --only slack,electrical, both top configurations: PASS
     - +21.4 (sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - n/a
     - n/a
     - 58,285
     - 9,297
     - :doc:`top_closure5`
   * - Y1
     - 03f9560 (layout of T34)
     - top
     - sign-off --only clocks,slack,electrical, cwe_top: SIGNOFF FAIL only on the stale pending row (nothing failed under it); clock-pin slew at TT 41.5 ps, port skew 29.2 / 32.7 / 33.8 ps at SS / TT / FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,285
     - 9,297
     - :doc:`top_closure5`
   * - Y2
     - 03f9560 (layout of T34)
     - top
     - whole sign-off of cwe_top-shift with --record: SIGNOFF FAIL only on the stale pending row; every check passed (74.6 mW, 0.996% drop)
     - +21.4 (sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - n/a
     - 0
     - 58,285
     - 9,297
     - :doc:`top_closure5`
   * - Y3
     - 848c30d (layout of T34)
     - top
     - whole sign-off of cwe_top with --record and no pending row: SIGNOFF PASS (117.6 mW, 1.098% drop)
     - +21.4 (sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - n/a
     - 0
     - 58,285
     - 9,297
     - :doc:`top_closure5`
   * - Y4
     - 848c30d (layout of T34)
     - top
     - sign-off --only clocks, cwe_top-shift, with no pending row: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,285
     - 9,297
     - :doc:`top_closure5`
   * - O6
     - 03f9560 (layouts of S6 and T34)
     - both
     - own checks, all pass: reset, shift simulation of both levels, target checks, flat timing (worst +7.7 ps at SS on recon_out[492], hold +4.2 ps at FF), vectorless shift drop (top 1.160%)
     - +7.7 (flat)
     - 0
     - +4.2 (flat, FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure5`
   * - M1
     - 7a3add6
     - none
     - make signoff's memory sampler with a short target standing in for the steps: ended on pass (exit 0), fail (exit 2) and interrupt (exit 130)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure5`
   * - C9
     - 29a4061
     - both
     - CI in a fresh clone with an empty HOME, passed, 19 min 5 s (beside runs Y1 and Y2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure5`
   * - G1
     - 03f9560 (layout of T32)
     - top
     - the flow's final timing at TT with its new clock-pin gate, on T32: failed as it should (FLW-0942, 11 register clock pins over 60 ps, worst 87.0 ps on u_result_merge.result[12])
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure5`
   * - G2
     - 03f9560 (T32's routed database, scratch copy)
     - top
     - the first ECO round with the router stood in by a stub reporting one violation: stopped with FLW-0992, database left unwritten
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_closure5`
   * - V4
     - 6f22722
     - both
     - release 1.1: ``make signoff`` from a clean checkout, both levels rebuilt bit for bit the layouts of S6 and T34; all four configurations SIGNOFF PASS with nothing pending; own checks all pass; hand-off written from it
     - +21.4 (top, sign-off); +40.6 (slice)
     - 0
     - +3.4 (top, FF); +5.9 (slice, FF)
     - n/a
     - 0
     - 58,285
     - 9,297
     - :doc:`release_1_1`
   * - O7
     - 6f22722 (layouts of V4)
     - top
     - the flow's final timing (``make timing-top``) in run V4's build: passes at every corner, clock-pin slew at TT 41.6 ps
     - +8.7 (flow)
     - 0
     - +4.2 (FF, func), +0.1 (FF, shift), flow
     - n/a
     - n/a
     - 58,285
     - 9,297
     - :doc:`release_1_1`
   * - C10
     - 6f22722
     - both
     - CI in a fresh clone of the release commit with an empty HOME, passed, 21 min 34 s (beside run V5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_1`
   * - M2
     - 6f22722 (layouts of V4)
     - top
     - the three surviving mutants traced and probed by hand on scratch copies of the RTL: none changes specified port behaviour; sign-off --only bench,mutants,coverage and --only gatesim with the unchanged bench pass (29 of 30, 18 of 20; 24 of 24)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_1`
   * - V5
     - 6f22722 (layouts of V4)
     - top
     - ``signoff run --release`` on cwe_top: SIGNOFF PASS under the release bars (147 min, beside C10 and M2)
     - +21.4 (sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - n/a
     - 0
     - 58,285
     - 9,297
     - :doc:`release_1_1`
   * - T35
     - 179deec
     - top
     - the mended RTL laid out (slice of run S6 rebuilt bit for bit): routed, ECO, GDS; the flow's final timing fails at SS on commit_pending into the evaluator's clock gates (FLW-0941)
     - -90.0 (flow)
     - -18,622
     - +6.3 (SS), flow
     - n/a
     - 0
     - 59,177
     - 8,813
     - :doc:`ports_in_reset`
   * - R11
     - 6f22722
     - top
     - release 1.1 rebuilt for comparison as far as the routed repair, stopped: commit_pending at x = 92 um, -57.8 ps on the routed tree
     - -57.8 (routed tree)
     - -169
     - -8.6 (SS, routed tree)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ports_in_reset`
   * - T36
     - 41ef5ba
     - top
     - commit registers held beside the evaluator's clock gates in the global placement: routed, ECO, GDS; setup met, final timing fails at TT on 7 register clock pins (69.3 ps, FLW-0942)
     - +7.2 (flow)
     - 0
     - +3.1 (FF, func), flow
     - n/a
     - 0
     - 59,448
     - 9,218
     - :doc:`ports_in_reset`
   * - T37
     - adb4388 (flow), on T36's routed database
     - top
     - first ECO round sizes up three leaf buffers; the flow's final timing passes at every corner (clock-pin slew at TT 40.5 ps); layout of record
     - +7.2 (flow)
     - 0
     - +3.1 (FF, func), +4.1 (FF, shift), flow
     - n/a
     - 0
     - 59,448
     - 9,218
     - :doc:`ports_in_reset`
   * - Y5
     - adb4388 (layouts of S6 and T37)
     - top
     - sign-off --only clocks,slack,electrical on cwe_top: all PASS, port skew at most 41.0 ps, clock-pin slew at TT 39.1 ps
     - +13.5 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - n/a
     - n/a
     - 59,448
     - 9,218
     - :doc:`ports_in_reset`
   * - W3
     - adb4388 (layouts of S6 and T37)
     - both
     - make signoff SIGNOFF_RUN_ARGS=--record: cwe_slice and cwe_slice-shift SIGNOFF PASS, own checks all pass; the top pair failed the design check on the bench's 24 runs (at most 12) and was stopped
     - +40.6 (slice, sign-off)
     - 0
     - +5.9 (slice, FF)
     - n/a
     - 0
     - 20,142 (slice)
     - 3,126 (slice)
     - :doc:`ports_in_reset`
   * - W4
     - 2ab1ed6 (layouts of S6 and T37)
     - top
     - the top pair of make signoff with --record, bench in twelve runs: cwe_top and cwe_top-shift SIGNOFF PASS (124 min)
     - +13.5 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - n/a
     - 0
     - 59,448
     - 9,218
     - :doc:`ports_in_reset`
   * - C11
     - 2ab1ed6
     - both
     - CI in a fresh clone with an empty HOME: passed (39 min 39 s, beside W4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ports_in_reset`

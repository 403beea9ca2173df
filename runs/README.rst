Runs
====

Each row is one run of the flow or of a trial. Slack is setup slack at SS
(0.63 V, 100 C) with 5% derate and 30 ps of uncertainty; before the clock tree
it is taken with ideal clocks. Figures that rest on the register files'
typical-only Liberty are estimates. The commit is the one whose files the run
read.

===== ========= ============ ========== ============ ========== ========== ======== ======== ========== ========================================
run   commit    level        stage      WNS (ps)     TNS (ps)   hold (ps)  overflow DRC      area (um2) note
===== ========= ============ ========== ============ ========== ========== ======== ======== ========== ========================================
r01   04ddabb   slice        synthesis  not timed    not timed  not run    not run  not run  5,117      trial, ENTRIES = 128, Yosys RVT SS
r01   04ddabb   slice        synthesis  not timed    not timed  not run    not run  not run  4,066      trial, ENTRIES = 96, Yosys RVT SS
r02   59a2819   slice        placement  +83.6        0          not run    not run  not run  7,083      ENTRIES = 128, 97.3 x 155.5 um core
r03   9e065e4   slice        placement  +81.8        0          not run    not run  not run  6,192      ENTRIES = 96, 88.0 x 140.9 um core
r04   59a2819   top          placement  -61.1        -5,399     not run    not run  not run  8,014      stand-in slice views and atomic table
r05   210d8ab   top          placement  +81.5        0          not run    not run  not run  9,038      real slice views from r03
r05   210d8ab   top          global rte -203.5       -22,180    not run    0        not run  9,038      0 overflow on M2 to M7
r09   a4541ac   top          placement  +47.2        0          not run    not run  not run  9,215      after the two-phase response match
r09   a4541ac   top          global rte -92.8        -9,189     not run    0        not run  9,215      0 overflow on M2 to M7
r10   60301c7   slice        placement  +77.2        0          not run    not run  not run  6,255      three ready queues, 90.8 x 145.5 um core
r12   8079efb   top          placement  +71.0        0          not run    not run  not run  8,366      allocator order from the registered match
r12   8079efb   top          global rte -176.7       -11,739    not run    0        not run  8,366      crossbar still crowds to the west
r13   1c25d35   top          placement  +73.2        0          not run    not run  not run  see r13    PORT_MAP copies in the input stages
r13   1c25d35   top          global rte -164.5       -7,636     not run    0        not run  see r13    copies placed beside the register slave
r13   89572f7   top          global rte -200.8       -2,375     not run    0        not run  see r13    trial: allocator and copies fenced
r15   5f7c3c8   slice        placement  +77.2        0          not run    not run  not run  6,255      three ready queues, 90.8 x 145.5 um core
r15   5f7c3c8   slice        clock tree +0.1         0          +13.2      not run  not run  6,255      insertion 308 to 382 ps, spread 74 ps
r15   5f7c3c8   slice        global rte -0.6         -0.6       -2.0       0        not run  6,255      insertion 319 to 391 ps
r15   3b0d96c   slice        det. route not timed    not timed  not timed  0        14,249   6,255      router's first pass, second under way
r15   798a5a5   top          placement  +70.6        0          not run    not run  not run  8,410      slices from their global-routed views
r16   1001116   top          placement  +28.0        0          not run    not run  not run  8,399      slices from their placed views
r16   1001116   top          global rte -218.3       -14,130    not run    0        not run  8,399      port lookups beside the register slave
r16   c10960c   top          global rte -3.4         -4.5       not run    not kept not run  8,399      resistance-aware route, 1001116 placed
r16   b32feee   top          placement  +4.7         0          not run    not run  not run  8,399      request fences, no rows beside slices
r16   b32feee   top          global rte -6.9         -14.1      not run    0        not run  8,399      only the AHB read data fails
r17   1001116   slice        clock tree +0.1         0          +13.2      not run  not run  6,255      tree before the change, as r15
r17   8d51411   slice        clock tree +33.5        0          +11.5      not run  not run  6,282      30-flop clusters, 172 to 213 ps
r17   8d51411   slice        global rte +24.9        0          +7.8       0        not run  6,282      30-flop clusters, 178 to 235 ps
r17   8d51411   top          synthesis  not timed    not timed  not run    not run  not run  8,422      ICGx5 in the wrapper, 50,481 cells
r17   9b71a76   slice        placement  +85.7        0          not run    not run  not run  6,282      ICGx5 gates, 91.0 x 145.8 um core
r17   9b71a76   slice        clock tree +33.5        0          +11.5      not run  not run  6,282      insertion 172 to 215 ps, spread 43 ps
r17   9b71a76   slice        global rte +10.5        0          +6.3       0        not run  6,282      insertion 178 to 223 ps, spread 45 ps
r18   a954b7d   slice        det. route not timed    not timed  not timed  0        0        6,282      tree of r17, 24.8 minutes at 8 threads
r18   a954b7d   slice        final      +26.6        0          +0.2       0        0        6,282      sign-off: IR 1.10%, 232 slew misses
r18   868dfc7   slice        clock tree +36.1        0          +4.0       not run  not run  6,282      insertion 152 to 213 ps
r18   868dfc7   slice        global rte +28.9        0          +4.8       0        not run  6,282      0 slew misses on the estimate
r18   868dfc7   slice        final      +35.8        0          -1.0       0        0        6,282      sign-off: IR 1.29%, 49 slew misses
r18   3931481   slice        final      +39.1        0          -0.1       0        0        6,282      sign-off: IR 0.39%, 94 slew misses
r18   6b828d8   top          placement  +14.7        0          not run    not run  not run  8,422      slices from the views of bb73299
r18   6b828d8   top          clock tree -20.3        -366.6     -111.5     not run  not run  8,422      top flops at 285 to 545 ps
r20   7f66f4b   slice        global rte +34.5        0          +6.0       0        not run  6,282      126 scan enable nets split, 445 buffers
r20   7f66f4b   slice        final      +26.3        0          +5.5       0        0        6,282      sign-off: 1 slew miss at SS, hold met
r22   9179040   slice        final      +26.5        0          +5.0       0        0        6,282      slew repaired on the extracted wires
r21   2474eb4   top          placement  +17.1        0          not run    not run  not run  see r21    register file grid halo at the row gap
r21   afbab78   top          clock tree -16.6        -75.4      +5.2       not run  not run  see r21    regions and trunk, top flops 397 to 472 ps
r21   afbab78   top          global rte -234.9       -814.6     -5.2       0        not run  see r21    -3.4 ps before the hold repair and legalization
r23   2e1a8f9   top          global rte -5.0         -21.1      -9.3       0        not run  see r21    full route after the repair, trial of r21
r23   f4f5a25   top          det. route -60.1        -2,312.5   -12.6      0        0        see r21    54 passes, 59.9 minutes at 10 threads
r23   d9a0950   top          final      -64.5        -2,252.5   +4.4       0        1        see r21    sign-off: 22 passed, 7 failed
r26   e9171ba   slice        placement  +86.0        0          not run    not run  not run  6,282      guide trial from a clean clone, 2 threads
r26   e9171ba   slice        clock tree +36.1        0          +4.0       not run  not run  6,282      as r22, 3.2 minutes at 2 threads
r26   e9171ba   slice        global rte +30.1        0          +5.5       0        not run  6,282      as the slice rebuild of r23
r27   20e7194   top          clock tree +4.4         0          -15.1      not run  not run  see r21    trial on r23's tree, not repaired again
r27   20e7194   top          global rte -130.9       -7,002.2   +3.1       0        not run  see r21    trial of a second balance, left out
r28   2123fd9   slice        final      +35.2        0          +6.0       0        0        6,132      rebuilt routes, repair routed on its wires
r28   30d5d55   slice        sign-off   +35.2        0          +4.8       0        0        6,132      SIGNOFF PASS, 28 passed
r28   f78a755   top          clock tree -23.0        -205.8     +5.6       not run  not run  see r28    new grid, long nets buffered, 20-flop leaves
r28   f78a755   top          global rte -21.8        -198.2     -4.4       0        not run  see r28    AHB read data fails
r28   f788ae7   top          final      -13.0        -58.9      +4.7       0        0        10,751     after a full route and 482 SLVT swaps
r28   f788ae7   top          sign-off   -19.7        -137       +4.7       0        0        10,751     SIGNOFF FAIL, 21 passed
r29   048734c   top          power grid not timed    not timed  not run    not run  not run  not run    IR trial: VSS above slice 0 2.54%
r29   55d046d   top          power grid not timed    not timed  not run    not run  not run  not run    IR trial: VSS above slice 0 0.58%
r30   689ad4c   slice        final      +35.2        0          +6.0       0        0        6,132      rebuilt from an empty build folder
r30   625c492   slice        sign-off   +35.2        0          +4.7       0        0        6,132      SIGNOFF PASS, 28 passed
r30   12b47e5   top          placement  +81.4        0          not run    not run  not run  8,449      balanced read mux, allocator bound
r30   12b47e5   top          clock tree +40.6        0          +2.1       not run  not run  8,449      trunk balanced on region means
r30   12b47e5   top          global rte -2.8         -2.8       +0.8       0        not run  8,449      54 slew pins before routing
r30   12b47e5   top          det. route -60.8        -1,201.3   -14.0      0        0        8,449      extracted, 114 minutes at 11 threads
r30   689ad4c   top          final      +1.3         0          +5.3       0        0        8,449      594 SLVT swaps, 58 slew pins
r30   953f7d9   top          sign-off   +1.3         0          +5.3       0        0        8,449      SIGNOFF FAIL, 27 passed, stale setup row
r31   05ac93d   top          final      +1.4         0          +6.0       0        0        8,449      clock and slew ECO, 0 slew pins
r31   f934e2a   slice        sign-off   +35.2        0          +4.7       0        0        6,132      SIGNOFF PASS, 28 passed, make signoff
r31   f934e2a   top          sign-off   +2.2         0          +6.0       0        0        8,449      SIGNOFF PASS, 29 passed, make signoff
r33   deb0646   slice        final      +8.5         0          +5.9       0        0        not kept   block's RC table, 56 setup ECO swaps
r33   deb0646   slice        sign-off   +8.8         0          not kept   0        0        not kept   trial, FAIL on gated clock slew at TT
r33   deb0646   top          global rte -17.2        not kept   -8.1       0        not run  not kept   no final: repair ran out of memory
r34   abab5e7   slice        global rte +27.6        0          +4.3       0        not run  6,131      gate clones bounded by spread
r34   abab5e7   slice        final      +1.1         0          +6.0       0        0        6,134      82 setup ECO swaps, correlation PASS
r34   abab5e7   slice        sign-off   +1.4         0          +6.1       0        0        6,134      trial, 28 passed, only record fails
r34   abab5e7   top          global rte -7.9         -20.2      -5.7       0        not run  see r34    27 slew pins before routing
r34   abab5e7   top          det. route -63.9        -1,594.9   -1.6       0        0        see r34    extracted, no DRT-1231
r34   c180b39   top          final      +13.8        0          +3.5       0        0        see r34    hop limit and final swaps, 3 slew pins
r39   437a26b   slice        final      +0.5         0          +6.0       0        0        6,134      release candidate, long-net repair wire
r39   437a26b   slice        sign-off   +0.8         0          +6.1       0        0        6,134      SIGNOFF PASS, 28 passed; --release 29
r39   437a26b   top          global rte +5.5         0          -8.3       0        not run  see r39    42 slew pins before routing
r39   437a26b   top          det. route -45.1        -1,413.5   -0.1       0        0        see r39    extracted, no DRT-1231, no retry
r39   437a26b   top          final      +16.3        0          +3.0       0        0        10,676     1 slew pin in the flow, 0 at sign-off
r39   437a26b   top          sign-off   +18.3        0          +3.2       0        0        10,676     SIGNOFF PASS 29, --release 30; flat FAIL
r41   9ed372d   top          final      +1.7         0          +2.8       0        0        see r41    trial on r39's route, flat timing PASS
r44   89c342c   slice        final      +0.5         0          +6.0       0        0        6,134      same as r39 stage for stage
r44   89c342c   top          global rte -4.4         -8.8       +0.7       0        not run  see r44    allocator change, 32 slew pins
r44   89c342c   top          det. route -46.4        -1,191.8   +2.9       0        0        see r44    extracted, 89 slew pins
r44   89c342c   top          setup ECO  -243.3       -7,441.0   +5.2       0        0        see r44    repair's slew buffers on long nets
r45   7995919   top          final      -75.0        -509.0     +6.0       0        0        see r45    r44 through its final ECO, flat hold SS +21.4
r45   1517a86   top          final      -1.0         -1.0       +6.0       0        0        see r45    trial: 4 BUFx16f repeaters swapped to SLVT
r45   f388665   top          final      -1.0         -1.0       +6.0       0        0        see r45    trial: setup ECO and final ECO with the swaps
r45   f5765c7   top          final      +16.5        0          +6.0       0        0        see r45    trial: sizing ECO, 9 cells; flat timing PASS
r45   f5765c7   top          sign-off   +19.1        0          +4.7       0        0        see r45    trial: 28 passed; levels, record fail
r47   93f9f31   slice        sign-off   +0.8         0          +6.1       0        0        6,134      SIGNOFF PASS 28, --release 29
r47   93f9f31   top          global rte -32.1        -251.6     +0.8       0        not run  see r47    clean build, 11 slew pins before routing
r47   93f9f31   top          setup ECO  -259.5       -8,757.3   +5.7       0        0        see r47    repair's slew buffers on long nets again
r47   93f9f31   top          final      +0.1         0          +6.0       0        0        10,877     final ECO split 8 nets, sizing ECO 6 cells
r47   93f9f31   top          sign-off   +4.2         0          +4.9       0        0        10,877     SIGNOFF PASS 29, --release 30; flat PASS
r48   6f07687   slice        sign-off   +0.8         0          +6.1       0        0        6,134      SIGNOFF PASS 28, --release 29; streams fixed
r48   6f07687   top          global rte -13.5        -59.9      +2.8       0        not run  see r48    clean build, 23 slew pins before routing
r48   6f07687   top          setup ECO  -93.8        -787.8     +5.8       0        0        see r48    2,828 cells to SLVT
r48   6f07687   top          final      +4.5         0          +5.8       0        0        10,880     final ECO 4 nets, sizing 14 cells, 4 swaps
r48   6f07687   top          sign-off   +6.1         0          +5.9       0        0        10,880     SIGNOFF PASS 29, --release 30; flat PASS
===== ========= ============ ========== ============ ========== ========== ======== ======== ========== ========================================

Area is the standard-cell area plus the macros of that level, as the run's
report gives it; from r10 on it is the synthesized area that Yosys reports
(``not run`` where a stage has not been reached). Records of the runs that
decided something:

* :doc:`r01_trial_synthesis`
* :doc:`r03_slice_placement`
* :doc:`r04_top_placement`
* :doc:`r05_top_global_route`
* :doc:`r06_bench`
* :doc:`r07_response_match`
* :doc:`r08_mutants`
* :doc:`r09_top_global_route`
* :doc:`r10_waiting_requests`
* :doc:`r11_directed_tests`
* :doc:`r12_top_allocator`
* :doc:`r13_port_map_copies`
* :doc:`r14_atomic_share`
* :doc:`r15_first_pass`
* :doc:`r16_top_timing`
* :doc:`r17_slice_clock_tree`
* :doc:`r18_slice_route_signoff`
* :doc:`r19_mutant_survivors`
* :doc:`r20_slice_scan_enable`
* :doc:`r21_top_clock_trunk`
* :doc:`r22_slice_slew`
* :doc:`r23_top_first_route`
* :doc:`r24_top_gatesim`
* :doc:`r25_correlation`
* :doc:`r26_flow_guide_trial`
* :doc:`r27_clock_regions`
* :doc:`r28_closure_pass`
* :doc:`r29_top_ir_trial`
* :doc:`r29_arbitration`
* :doc:`r29_mutant_survivors`
* :doc:`r30_release_candidate`
* :doc:`r31_random_latency`
* :doc:`r31_top_eco`
* :doc:`r32_rc_table`
* :doc:`r33_rc_table_trial`
* :doc:`r33_allocator_review`
* :doc:`r34_gate_span`
* :doc:`r39_release_candidate`
* :doc:`r41_flat_fixes_trial`
* :doc:`r42_stated_conditions`
* :doc:`r43_quiesce_survivor`
* :doc:`r44_release_candidate`
* :doc:`r45_final_eco`
* :doc:`r47_release_candidate`
* :doc:`r48_stream_fixes`

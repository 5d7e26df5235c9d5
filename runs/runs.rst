Runs
====

Each row is one run of the flow on the full-size design. Slack is setup slack
at ss_100C_1v60 in the flow's constraints (functional constraints with
``scan_en`` and ``test_mode`` free), with ideal clocks before the clock tree.
Area is standard-cell area without the macros. A dash means the figure does
not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - first synthesis, area script
     - 4ad6ce7
     - synthesis, floorplan
     - -
     - -
     - -
     - -
     - -
     - 108,972 / 0.94 mm2 after scan replacement
     - synthesis-mapping.rst, flow-floorplan.rst
   * - default mapping, scratch
     - d4df27c (RTL)
     - global placement, ``repair_design``
     - -14.36
     - -8,970
     - -
     - -
     - -
     - 71,685 / 0.93 mm2 placed
     - synthesis-mapping.rst
   * - CI flow
     - 4507989
     - global placement, flow checks, early sign-off
     - -308.9 (no repair yet)
     - -3,978,126
     - -
     - -
     - -
     - 107,616 / 1.05 mm2 placed
     - this table
   * - placement
     - 4507989
     - placement repair
     - -0.271 (func -0.271, shift +3.423)
     - -12.18 (func -9.89)
     - +0.147 (ideal clocks)
     - -
     - -
     - 107,616 synthesized / 13,446 scan flops
     - flow-place.rst
   * - placement, full repair
     - RTL 4507989
     - placement repair (``-repair_tns 100``)
     - -0.008 (shift +3.676)
     - -0.008
     - -
     - -
     - -
     - 107,608 synthesized
     - flow-place.rst
   * - trial trees
     - RTL 4507989
     - clock tree, before repair (tree builder alone, several settings)
     - -3.77 to -5.17
     - -327 to -510
     - -1.25 to -1.81 (ss)
     - -
     - -
     - -
     - flow-cts.rst
   * - clock tree
     - 751683e
     - clock tree, alignment, setup and hold repair
     - +0.061 (seven scan_en to scan_out paths of the flow's own constraints at -1.359)
     - -7.689 (those seven paths)
     - +0.033 (both corners)
     - -
     - -
     - 113,389 synthesized, 380 hold buffers
     - flow-cts.rst
   * - global route, density 0.55
     - 751683e
     - global route (stopped)
     - -
     - -
     - -
     - not cleared after 69 extra iterations
     - -
     - -
     - flow-route.rst
   * - placement, density 0.45
     - 10fe79d
     - placement repair
     - -0.018 (scan_en to scan_out paths at -1.541)
     - -7.755
     - -
     - -
     - -
     - peak bin density 0.59
     - flow-route.rst
   * - clock tree, density 0.45
     - 10fe79d
     - clock tree, alignment, repair; partial sign-off
     - +0.045 (scan_en to scan_out at -1.541)
     - -7.733
     - +0.041 (both corners)
     - -
     - -
     - 535 hold buffers
     - flow-cts.rst
   * - global route, density 0.45
     - 10fe79d, then 7eb31a3
     - global route, repair (first run stopped at GRT-0183)
     - -1.636 on global-route parasitics before repair
     - -
     - -0.035
     - 0
     - -
     - 8,525,936 um of wire
     - flow-route.rst
   * - detailed route, density 0.45
     - 7eb31a3
     - detailed routing (first antenna round running)
     - -
     - -
     - -
     - -
     - 0 after 10 passes (74,893 after the first); 159 antenna nets before diodes
     - 6.37 m of wire
     - flow-route.rst
   * - rebuild, global route
     - c866530
     - every stage from a clean build folder through global route and its repair
     - -1.695 (``scan_en`` to ``scan_out``); -1.636 before repair
     - -9.843
     - -0.003
     - 0
     - -
     - 5,005 diodes, 6 antenna nets left; 8.40 m of wire
     - flow-route.rst
   * - rebuild, detailed route
     - c866530
     - detailed routing on 12 threads, three antenna rounds
     - -
     - -
     - -
     - -
     - 0 after 9 passes (74,222 after the first); 1 antenna net left
     - 6.37 m of wire
     - flow-route.rst
   * - route repair on the rebuild
     - 6615c53
     - repair done (setup +0.006, hold +0.021 on the flow's estimate); route stopped twice at DRT-1231
     - -0.281 before repair
     - -6.618
     - -0.053 before repair
     - -
     - 11,450 open when it stopped
     - 53 hold buffers, 9 slew buffers
     - flow-route.rst
   * - final without route repair, whole sign-off run
     - 6615c53
     - final database, GDS, views; ``signoff run`` on all checks
     - -0.605 (sign-off, ss); -0.281 in the flow's final report
     - -22.94 (sign-off)
     - -0.011 (sign-off, ff)
     - -
     - 0 router violations, 1 antenna net; LVS clean
     - 1,106 slew pins over at ss
     - signoff.rst
   * - route repair, retry with tee
     - 46ec135
     - repair done; route stalled at 11,450 violations for 58 passes, stopped
     - -0.281 before repair
     - -6.618
     - -0.053 before repair
     - -
     - 11,450 (shorts and spacing, every layer)
     - -
     - flow-route.rst

   * - final report on the kit's extraction, database of 6615c53
     - d3c6eac
     - extraction per corner, final reports one corner a session
     - -0.605 (equal to sign-off on the 20 worst endpoints)
     - -22.94
     - -0.011 (equal to sign-off)
     - -
     - -
     - -
     - flow-route.rst
   * - route repair on the kit's extraction
     - a2ab13b
     - repair (setup +0.064, hold +0.050 on its estimate), full route to 0 violations in 10 passes; crashed in the antenna round, database lost
     - -0.605 before repair
     - -22.94 before repair
     - -0.020 before repair
     - -
     - 0 after the route; 124 antenna nets
     - 136 cells added, 1,732 resized or moved
     - flow-route.rst
   * - global route, layer adjustments and resistance-aware assignment
     - 6615c53 (clock-tree database)
     - global route only
     - -1.585 (resistance-aware)
     - -
     - -
     - 0 (resistance-aware); not cleared at 0.7 and 0.6 on met1 and met2, stopped
     - -
     - -
     - flow-route.rst
   * - second build, fitted parasitics, SRAM registers at their pins
     - 04b7ca9
     - placement, clock tree, global route; stopped in global route's repair
     - -0.034 placed, +0.046 after the tree, -2.52 in global route's repair
     - -0.079 placed
     - +0.040 after the tree (906 hold buffers)
     - 0
     - -
     - 3,248,462 um2 after the tree
     - flow-rebuild.rst
   * - second build, clock wires repaired over 300 um
     - 02ed5ab
     - clock tree; stopped
     - -
     - -
     - -
     - -
     - -
     - ungated insertion 7.37 ns, 808 balance buffers
     - flow-rebuild.rst
   * - route repair, second run; final without the antenna round
     - 25781cf
     - repair, full route to 0 violations in 14 passes (1 h 23 min); antenna round crashed on diode names (mended in df01865); final reports on the kit's extraction
     - -0.582
     - -1.727
     - -0.029
     - -
     - 0 after the route; 130 antenna nets open
     - 136 cells added, 1,732 resized or moved
     - flow-route.rst

   * - second repair round on touched nets, antenna round, final (database of the full route above)
     - 8f09de7, e89cf53
     - repair to +0.055 (estimate), 4,657 nets routed to 0 violations in 8 passes (35 min on 8 threads); antenna round stalled at 1,348; final reports on the kit's extraction
     - -0.352
     - -1.284
     - -0.033
     - -
     - 1,348 after the antenna round; 19 antenna nets
     - 307 cells added, 282 resized or moved; 208 diodes
     - flow-route.rst
   * - third build, current flow (commit 7d4a1fb tree), through global routing
     - 7d4a1fb
     - placement -0.034 (ideal clocks); clock tree -0.004 / +0.031; global route after repair
     - -0.575
     - -145.0
     - -0.033
     - 0
     - -
     - 84 leaves split, 2 port balance buffers at the tree
     - flow-rebuild.rst
   * - third build again from synthesis, new build folder, through detailed routing
     - 4b65d74
     - detailed route, 9 passes to 0 violations, two antenna rounds (369 diodes), no antenna violation
     - -0.473 (global route)
     - -123.6
     - +0.010
     - 0
     - 0
     - design area 3,283,082 um2 with macros, 44%
     - flow-rebuild.rst
   * - repair after routing and final, on the detailed route above
     - d6536dd
     - full repair routed clean in 10 passes; second round stalled at 7,286 (cause found, mended in ba74704); antenna round clean; final reports on the kit's extraction
     - -0.217
     - -0.241
     - +0.002
     - -
     - 7,286 left by the second round; 18 antenna nets in the flow's check
     - 118 cells added and 1,223 resized or moved, then 15 and 239; 157 diodes
     - flow-route.rst
   * - fourth build, clock gates put back at their placement after the tree (not kept)
     - 4b1c47c with the gates' places restored (not committed)
     - clock tree -1.537 before repair, +0.036 / +0.043 after; global route after repair
     - -0.911
     - -274.7
     - -0.024
     - -
     - -
     - 16 slew pins after the tree (87 without); gated groups up to +1.5 ns late
     - flow-cts.rst
   * - fourth build from synthesis, clock port buffers, through detailed routing
     - 4b1c47c (global route at 3 threads in a scratch folder), 1959b77 (detailed route)
     - placement -0.034 (ideal clocks); clock tree +0.036 / +0.040; detailed route 9 passes to 0, two antenna rounds (381 diodes), no antenna violation
     - -0.800 (global route)
     - -130.7
     - -0.036
     - 0
     - 0
     - design area 3,275,378 um2 with macros, 44%; 8.44 m of global route
     - flow-rebuild.rst
   * - fourth build finished without the repair after routing, in a folder of its own; ``signoff run --only clocks,antenna``
     - 1959b77 (repair round stopped with GRT-0703, also at a0d0afd)
     - final from the detailed route; sign-off clocks and antenna groups
     - -0.303 (final report)
     - -1.651
     - -0.149
     - -
     - -
     - 0 antenna nets (clock diodes still in); clock pin slew 91 pins over 150 ps at tt (worst 318.5 ps); port skew 0.555 ns (``clk``), 1.633 ns (``ring_clk``, shift)
     - flow-route.rst
   * - fourth build, repair after routing, first round, second round and antenna round in sessions of their own
     - ed1d91d (first round), 67d0ddc (second round), 0fb4563 (antenna round from the first)
     - first round clean in 8 passes; second round stalled at 10,296 violations; antenna round stalled at 986 violations, 15 antenna nets left
     - -0.041 (first round's extraction)
     - -
     - +0.029
     - -
     - 10,296 and 986
     - 161 cells added, 1,237 resized or moved by the first round
     - flow-route.rst
   * - tree stage with the port registers balanced per clock, then global routing, in a scratch folder at 3 threads (not kept)
     - ed1d91d with the balance step rewritten (not committed)
     - clock tree; global route's repair stopped
     - -1.063 (global route's repair, stopped)
     - -
     - -
     - -
     - -
     - port registers 4.667 to 5.122 ns (``clk``), 2.599 to 3.088 ns (``ring_clk``) at the tree
     - flow-cts.rst
   * - fourth build, repair after routing with buffer removal left out and its antenna rounds in its own session
     - 15abda1
     - final; route 9 passes to 0, three antenna rounds to 0, no antenna net
     - -0.071 (final report)
     - -0.258
     - -0.100 (fast report, station 0 input and scan endpoints of the flow's constraints)
     - -
     - 0
     - 161 cells added, 1,239 resized or moved by the repair; 133 diodes
     - flow-route.rst
   * - final reports again on the fourth build's final database, constraints read after the parasitics
     - d16107a
     - final reports
     - -0.071 (final report)
     - -0.258
     - +0.023 (fast report, equal to sign-off's 20 worst)
     - -
     - -
     - port budgets on sign-off's reference register
     - flow-route.rst
   * - time window on the fourth build's final database: apply by hierarchy, repair of its own nets, route of every signal wire
     - 1a96136
     - final; route 10 passes to 0, antenna rounds 95 and 1 nets to 0, no antenna net
     - -0.273 (final report, flow-only test_mode paths to u_cfg/rdata); -0.075 on revision A's paths
     - -0.817
     - +0.025 (fast report)
     - -
     - 0
     - 342 cells added (132 logic, 67 repair, 143 diodes), 0 start cells moved
     - eco-scripts.rst
   * - whole ``signoff run`` on the fourth build's final database
     - 15abda1
     - sign-off, SIGNOFF FAIL (24 groups pass)
     - -0.071 (sign-off)
     - -0.258
     - +0.023
     - -
     - 0 (DRC and LVS pass)
     - 31 slew pins, 79 clock pins over 150 ps, port skew 0.571 and 1.637 ns
     - signoff.rst
   * - whole ``signoff run`` of the time window on its final database
     - 1a96136 (route stage)
     - sign-off, SIGNOFF FAIL (25 groups pass)
     - -0.075 (sign-off, revision A's path)
     - -0.187
     - +0.025
     - -
     - 0 (DRC and LVS pass)
     - 199 cells added against a goal of 160; 11 start cells moved, 23 resized
     - eco-scripts.rst
   * - overflow flags on the time window's final database, first route
     - 6030d41
     - route repair, stopped at RSZ-3006
     - -0.280 (before the repair)
     - -
     - -0.308 (before the repair)
     - -
     - -
     - 24 cells added by the apply
     - eco-scripts.rst
   * - overflow flags, second route (held loads freed per step)
     - 41d72ef
     - final; route 7 passes to 0, antenna round 92 nets to 0
     - -1.220 (final report, reset tree root loaded from the flags)
     - -235.3
     - +0.024 (fast report)
     - -
     - 0
     - 10 repair cells; set aside
     - eco-scripts.rst
   * - overflow flags, third route (reset on its branch, change's nets estimated, start cells held by name)
     - 12add8e
     - final; route 9 passes to 0, antenna rounds 96 and 2 nets to 0
     - -0.352 (final report, flow-only test_mode paths); -0.026 on revision A's paths
     - -1.251
     - +0.042 (fast report)
     - -
     - 0
     - 12 repair cells, no start cell changed
     - eco-scripts.rst
   * - whole ``signoff run`` of revision B on its final database
     - 12add8e (route stage)
     - sign-off, SIGNOFF FAIL (26 groups pass)
     - -0.026 (sign-off, revision A's path)
     - -0.039
     - +0.042
     - -
     - 0 (DRC and LVS pass)
     - 36 cells added against a goal of 60; 0 moved, 0 resized
     - eco-scripts.rst
   * - fifth build: stages to placement again (machine replaced), tree stage with leaf copies
     - 4d4295f (to placement), 564fa31 (tree)
     - clock tree; +0.016 / +0.038 ns after its repair
     - +0.016
     - 0.000
     - +0.038
     - -
     - -
     - 0 clock pins over 150 ps at tt on the estimate (37 before); 75 copies, 20 buffers
     - flow-cts.rst
   * - fifth build, global route of the tree above
     - 564fa31
     - global route; -2.575 / -0.040 ns before its repair
     - -0.230
     - -4.667
     - -0.056
     - 0 (met1 to met4 at 34, 34, 29 and 14%)
     - -
     - 4,418 diodes in five rounds, 192 taken off clock nets; 36 nets over the antenna rule left for detailed routing
     - flow-cts.rst
   * - fifth build, detailed route
     - 564fa31
     - detailed route, 9 passes to 0 violations (74,377 first), three antenna rounds (209, 14 and 1 nets; 372 diodes) to 0, 45 min at 12 threads
     - -0.158 (the repair stage's report before its repair)
     - -
     - -0.029
     - 0
     - 0
     - -
     - flow-cts.rst
   * - fifth build, repair after routing, antenna rounds, final; whole ``signoff run``
     - 564fa31
     - repair (setup -0.130 to +0.108 at 3 endpoints, hold to +0.050, 146 cells added, 1,172 resized or moved), full route in 8 passes to 0, antenna rounds 6 nets to 0; sign-off: electrical and clocks fail, setup passes
     - +0.081 (sign-off)
     - 0.000
     - +0.042 (sign-off)
     - -
     - 0 (DRC and LVS pass)
     - 72 slew pins, 1 capacitance pin, 51 clock pins over 150 ps, clk port skew 0.581 ns
     - signoff.rst
   * - sixth build: ``make signoff`` from a clean checkout of the mended RTL, stages to the clock tree
     - 985b58a
     - clock tree; -0.011 / +0.023 ns after its repair
     - -0.011
     - -0.011
     - +0.023
     - -
     - -
     - 115,035 synthesized; port registers 4.532 to 5.551 ns about a mean of 4.991 ns on the estimate, 61 leaf nets over 0.20 ns left at ss
     - flow-sixth.rst
   * - sixth build, global route
     - 985b58a
     - global route; -3.302 / -0.072 ns before its repair
     - -0.487
     - -72.565 (largest share on reset pins behind ``test_mode``, which sign-off's modes hold)
     - -0.025
     - 0 (met1 to met4 at 39, 35, 29 and 14%)
     - -
     - 5,042 diodes in five rounds, 192 taken off clock nets; worst paths from ``bx_now`` to the builders' late flags at -0.39 ns
     - flow-sixth.rst
   * - sixth build, detailed route
     - 985b58a
     - detailed route, 10 passes to 0 violations (75,265 first), three antenna rounds (200, 12 and 1 nets; 315 diodes) to 0, 71 min at 12 threads
     - -
     - -
     - -
     - 0
     - 0
     - -
     - flow-sixth.rst
   * - sixth build, repair after routing
     - 985b58a
     - repair (setup -0.037 to +0.057 at 11 endpoints, hold -0.045 to +0.050 ns by 119 resized cells, slew repair 1,083 resized and 49 buffers), full route in 12 passes to 0 (77,523 first), antenna rounds of 125, 5 and 1 nets (153 diodes) with one antenna net left
     - +0.057 (the repair's own report)
     - 0.000
     - +0.050
     - -
     - 0 after the third antenna round
     - -
     - flow-sixth.rst
   * - sixth build, antenna check stage as at commit 985b58a
     - 985b58a
     - stopped: one diode added, 33 routed clock diodes taken off, route stopped at DRT-1231, ran again and ended at DRT-0206 (98 violations)
     - -
     - -
     - -
     - -
     - 98
     - -
     - flow-sixth.rst
   * - sixth build, antenna check stage with only its own clock diodes taken off, outside the build, no pass limit
     - 571e1f4
     - route held 8 violations from its second pass to its 60th, then stopped on the scratch folder's missing report folder (ODB-0269)
     - -
     - -
     - -
     - -
     - 8
     - -
     - flow-sixth.rst
   * - sixth build, antenna check stage given up after 10 passes, final stage and views
     - cac529f
     - final; the repair's database goes on with one antenna net (FLW-0043)
     - -
     - -
     - -
     - -
     - 0 in the database handed on
     - -
     - flow-sixth.rst
   * - whole ``signoff run`` on the sixth build's final database
     - cac529f (flow), RTL of 985b58a
     - sign-off, SIGNOFF FAIL (24 groups pass)
     - +0.066 (sign-off)
     - 0.000
     - +0.011
     - -
     - 0 (DRC and LVS pass)
     - 1,277,032 um2 of cells; 1 antenna net; port skew 1.622 ns; 38 clock pins over 150 ps; 88 slew pins
     - signoff.rst
   * - sixth build's placement, tree stage with the slew step's lone-sink buffer once, ``scan_in`` chain heads and late port registers balanced, outside the build
     - 9b8dd44
     - clock tree; +0.014 / +0.033 ns after its repair
     - +0.014
     - 0.000
     - +0.033
     - -
     - -
     - port registers 4.508 to 5.267 ns about 4.964 ns (sixth build 4.480 to 6.542); not routed
     - flow-sixth.rst
   * - global route on the mended tree, outside the build, 3 threads
     - 9b8dd44
     - global route; -3.775 ns before its repair
     - -0.588
     - -140.908
     - -0.034
     - -
     - -
     - worst a correlator slot gate enable; the sixth build read -0.487 at 12 threads
     - flow-sixth.rst
   * - time window on the sixth build's final database: route repair stopped at RSZ-3009 in its hold step
     - cac529f
     - route repair, stopped
     - +0.066 (before the repair)
     - -
     - -0.130 (before the repair)
     - -
     - -
     - 156 cells placed by the apply, 0 start cells moved
     - eco-scripts.rst
   * - time window on the sixth build, route again with the held loads of an RSZ-3009 driver freed, and its whole ``signoff run``
     - 31e786e
     - sign-off, SIGNOFF FAIL (24 groups pass)
     - +0.061 (sign-off)
     - 0.000
     - +0.014
     - -
     - 0 (DRC and LVS pass)
     - 234 cells added (goal 160), 0 moved; antenna rounds 79, 3 and 0 nets; 113 slew pins, 69 clock pins over 150 ps
     - eco-scripts.rst
   * - overflow flags on the sixth build's time window: route repair stopped at DRT-0222, a restitched net left with one pin
     - 31e786e
     - route repair, stopped
     - -
     - -
     - -
     - -
     - -
     - 25 cells placed by the apply, 0 start cells moved
     - eco-scripts.rst
   * - overflow flags, route again with one-pin nets cleared (route repair of 453ca22), and its whole ``signoff run``
     - 31e786e, 453ca22
     - sign-off, SIGNOFF FAIL (22 groups pass)
     - +0.065 (sign-off)
     - 0.000
     - +0.008
     - -
     - 1 short, 1 met2 spacing, 11 SRAM-edge LVS faults on one restitched net
     - 25 cells added (goal 60), 0 moved; 94 slew pins, 69 clock pins over 150 ps
     - eco-scripts.rst
   * - seventh build, RTL of the time base's two-station runs, tree stage of 9b8dd44: global route
     - 10033e7
     - global route (detailed route running)
     - -0.500 (after repair; -2.120 before)
     - -15.3
     - -
     - -
     - -
     - 19 setup endpoints left; the worst during the repair on the time base's ``out_end``, behind the freeze wire from the correlator
     - flow-seventh.rst
   * - seventh build: detailed route, route repair, final and whole ``signoff run`` (``make signoff``)
     - 10033e7
     - sign-off, SIGNOFF FAIL (24 groups pass)
     - +0.172 (sign-off)
     - 0.000
     - +0.049
     - -
     - 0 (DRC, LVS and routing pass)
     - 110,010 cells; 52 slew pins, 19 clock pins over 150 ps, ``clk`` port skew 0.501 ns; no antenna net
     - flow-seventh.rst
   * - time window on the seventh build: route repair, antennas, final
     - 65aa741
     - final (not signed off)
     - -0.012 (flow report)
     - -
     - +0.031
     - -
     - -
     - 82 cells added, 80 resized or moved
     - eco-scripts.rst
   * - overflow flags on that result: route repair, final, sign-off groups routing, antenna, DRC, LVS
     - 65aa741
     - final; the four groups find nothing
     - -0.214 (flow report, ``test_mode`` to ``u_cfg/rdata[0]``)
     - -0.422
     - +0.033
     - -
     - 0 (DRC, LVS and routing find nothing)
     - 3 cells added, 18 resized or moved
     - eco-scripts.rst
   * - eighth build, first start, RTL of commit b725e75 (two-station load, per-station bases)
     - b725e75
     - global route repair, stopped for the RTL of commit 6c9d27e
     - -0.607 after placement, +0.019 after the tree, -1.39 during the global route's repair
     - -
     - -
     - -
     - -
     - 121,195 cells with buffers and ties; the worst paths on the time base's ``reach``, ``base`` and ``hold_low``
     - -
   * - eighth build, RTL of commit 6c9d27e on the outline of the RTL freeze
     - 6c9d27e
     - placement, stopped for the outline
     - -0.118 (after placement)
     - -
     - -
     - -
     - -
     - 124,340 cells with buffers and ties; the floorplan read 45.66% utilization, outside 44% +/- 1
     - flow-floorplan.rst
   * - eighth build, RTL of commit 6c9d27e on the outline sized again, ``make handoff`` from a clean clone
     - 98ea02b
     - detailed route, 0 violations; route repair running when this table was written
     - -0.168 after placement, -0.111 after the tree, -0.429 after the global route's repair
     - -1.6 after the tree, -105.5 after the global route (888 endpoints)
     - -
     - -
     - -
     - floorplan 43.93%; after the global route the stage's path report gives the correlator's slot gates worst (-0.915 ns, against the repair's own -0.429), ``u_cfg/cfg[13]`` to the velocity fit, and station 2's ``bx`` to station 0's ingest through the load's pair compare, which decides whether a hit held 64 cycles is dropped
     - flow-floorplan.rst
   * - eighth build, RTL of commit 6c9d27e, ``make global-route`` from a clean clone of commit a15a0b6 on a machine whose build folders were gone
     - a15a0b6
     - placement's design repair, stopped for the RTL of commit a7084f4
     - -
     - -
     - -
     - -
     - -
     - 124,340 cells with buffers and ties, as before
     - -
   * - ninth build, first start, RTL of commit a7084f4 (one-link load, 72-crossing window)
     - a7084f4
     - placement's timing repair, stopped for the RTL of commit 5d6b063
     - -5.547 at the start of the repair, station 2's ``head_word`` through the load; -1.126 after 1,320 repair passes, on the velocity fit's sums
     - -647.1 at the start of the repair
     - -
     - -
     - -
     - 124,255 cells with buffers and ties; the time base 15,354; floorplan 43.95%
     - time-base-one-link-slow-sender-lag-top.rst
   * - ninth build, second start, RTL of commit 5d6b063 (unloaded hits held whatever the load)
     - 5d6b063
     - placement's timing repair, stopped for the RTL of commit 362db5e
     - -5.225 at the start of the repair, on the time base's ``whole``; -1.276 after 1,016 passes, on ``bx_live``
     - -773.1 at the start of the repair, -187.5 after 1,016 passes
     - -
     - -
     - -
     - 124,045 cells with buffers and ties; the time base 15,478; floorplan 43.97%
     - time-base-one-link-slow-sender-lag-top.rst
   * - ninth build, third start, RTL of commit 362db5e (load registered)
     - 362db5e
     - placement's timing repair, stopped for the RTL of commit 304bdb2
     - -4.658 at the start of the repair, on the time base's ``reach``; -0.540 after 1,693 passes and no better at 1,750, on ``load_end``, the load's window end computed from the pair compares
     - -510.0 at the start of the repair, -47.4 after 1,750 passes
     - -
     - -
     - -
     - the repair had stopped improving on the load's registers
     - time-base-one-link-slow-sender-lag-top.rst
   * - ninth build, fourth start, RTL of commit 304bdb2 (loads registered apart)
     - 304bdb2
     - placement; the tree stage running, stopped for the RTL of commit 492f664
     - -0.755 after placement, station 0's ``head_word`` through the time base's pull to station 3's ``reach``; the correlator's fit sums -0.653, engine 1's ``prod_sum`` -0.567
     - -79.2 after placement
     - -
     - -
     - -
     - 123,609 cells with buffers and ties; floorplan 43.92%; the paths from ``test_mode`` to reset pins at -0.55, which the sign-off's ``func`` mode holds at 0
     - time-base-one-link-slow-sender-lag-top.rst
   * - ninth build, RTL of commit 492f664, ``make signoff`` from a clean clone
     - 492f664
     - detailed route, 0 violations and no antenna net; the route repair's route was stopped with the session that ran it
     - -0.135 after placement, the output queue's count through ``freeze`` to the time base's ``whole``; then engines 1 to 3's ``prod_sum`` at -0.04 to -0.02; +0.010 after the tree, engine 2's ``prod_sum``; -0.571 at the end of the global route's repair and -1.010 in the stage's own report, station 2's ``head_word`` through the time base to every station's ``reach``; -0.448 on the detailed route's extraction, the time base's ``reach``, and +0.101 at the end of the route repair's setup repair, before its route
     - -0.276 after placement, 0 after the tree, -213.3 in the global route's report, -6.6 on the detailed route's extraction (147 endpoints), 0 after the route repair's setup repair
     - +0.031 after the tree, -0.002 after the global route, -0.012 on the detailed route's extraction, +0.050 after the route repair's hold repair
     - 0 after the global route's extra iterations
     - 0 after 6 passes (80,276 after the first); the antenna rounds left 7, 2 and then no antenna net
     - 123,662 cells with buffers and ties, the time base 15,350; floorplan 43.93%; 9.01 m of wire after the global route, 6.81 m after the detailed route, 19 antenna nets before the global route's repair; an own report of the worst path on the global route's parasitics and propagated clocks gives -0.402 ns, about 45 gates inside the time base and a capture clock 0.42 ns earlier than the launch
     - time-base-one-link-slow-sender-lag-top.rst
   * - tenth build, RTL of commit 492f664, ``make signoff`` from a clean clone, with the timing ECO on the routed database
     - 2525dff, 026daeb
     - sign-off of revision A; slack, electrical and clocks miss, routing passes, DRC, LVS and goals still running when this row was written
     - -0.135 after placement; +0.010 after the tree; -1.016 in the global route's report; -0.472 on the detailed route's extraction, +0.100 at the end of the route repair's setup repair; -0.188 on the antenna check's extraction, the correlator's slot gate enables and the time base; +0.051 after the timing ECO's sizing on the flow's estimate; -0.002 at sign-off, station 3's ``head_word`` to the time base's ``window_end``
     - -0.276 after placement, 0 after the tree, -307.7 in the global route's report, -0.002 at sign-off (1 endpoint)
     - +0.031 after the tree, +0.009 on the detailed route's extraction, +0.021 before the timing ECO
     - 0
     - 0 after the detailed route, the route repair's route and the timing ECO's route (4,335 violations to 0 in 9 passes); no antenna net
     - 123,662 cells with buffers and ties; floorplan 43.93%; timing ECO 78 cells sized up, 749 nets routed again; at sign-off 109 slew pins at ss, 2 capacitance pins over, 3 clock pins over 150 ps (worst 343.58 ps) and the ``clk`` port registers within 0.600 ns of their mean
     - flow-tenth.rst
   * - eleventh build, RTL of commit c99e086 (the mended time base), ``make route-repair`` and ``make final`` from a clean clone
     - c069e92, 7782ce0
     - final database; sign-off's slack, electrical and clocks groups only
     - -0.281 after placement, the correlator's fit sums; -0.069 after the tree, station 0's ``head_word`` to the time base's ``reach``; -1.147 in the global route's report; -0.716 on the detailed route's extraction, +0.006 at the end of the route repair's setup repair; -0.383 on the antenna check's extraction; -0.319 after the timing ECO's sizing on the flow's estimate; -0.359 at sign-off (52 endpoints), station 1's ``head_word`` to the time base's ``reach``
     - -5.4 after placement, -0.137 after the tree, -467.7 in the global route's report, -7.004 at sign-off
     - +0.043 after the tree, -0.096 in the global route's report, -0.064 on the detailed route's extraction, +0.050 after the route repair's hold repair, +0.035 before the timing ECO
     - 0
     - 0 after the detailed route, the route repair's route and the timing ECO's route (14,496 violations to 0); one antenna net, ``late_push_data[79]``
     - 124,190 cells with buffers and ties, 118,980 by sign-off's count, the time base 16,119; floorplan 43.98%; 9.07 m of wire after the global route, 6.88 m after the detailed route; route repair 331 cells added and 1,615 resized or moved; timing ECO 503 cells changed, 9 resizes taken back, 2,997 nets routed again
     - flow-eleventh.rst

Runs
====

One line for each run that decided something, newest last. Timing before
routing is from ``make report-modes`` or the flow's own reports (one session
per mode and corner, slow corner for setup, fast corner for hold, platform
RC estimate); after routing it is the sign-off's, with extracted parasitics.
Area is standard-cell area without fill; overflow is the global router's
total.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (func)
     - Hold WNS (func)
     - Overflow
     - DRC
     - Cell area
   * - ``synth-lanes``: LANES 2, 4, 8
     - 5b3d624
     - synthesis
     -
     -
     -
     -
     - 0.844 mm2 at LANES 2
   * - ``place-cts``: placement
     - a43bc5d
     - ``4_place``
     - +0.102 ns / 0
     - -0.292 ns, ideal clocks
     -
     -
     - 1.020 mm2
   * - ``place-cts``: clock tree
     - a43bc5d
     - ``5_cts``
     - +0.050 ns / 0
     - +0.047 ns
     - 8,688, not converged
     -
     - 1.197 mm2
   * - ``route-column-fix``: gaps and mouth buffers
     - db03352
     - ``6_0_global`` (global route)
     - +0.056 ns / 0
     - -0.756 ns, 2,173 endpoints
     - 1,150
     -
     - 1.029 mm2 placed
   * - ``route-hold``: ten congestion iterations, no repair on the routes
     - d5664e0
     - ``6_0_global``, detailed route started
     - +0.058 ns / 0
     - -0.456 ns, 545 endpoints
     - 547
     - 9,701 in the first iteration
     - 1.029 mm2 placed
   * - ``clock-channels``: clock nets kept in the channels, hold delay cells
     - 1bcafc0
     - ``5_cts``
     - -0.087 ns / -, both modes loaded
     - +0.023 ns
     -
     -
     -
   * - ``first-route``: first detailed route, fill, GDS and whole sign-off
     - cff9428
     - GDS, sign-off stopped in DRC's extra rules and gate simulation
     - -1.543 ns, extracted
     - -0.472 ns, 1,027 endpoints
     - 526
     - 35 router markers, 183 antenna nets
     - 1.247 mm2 routed
   * - ``second-route``: build from synthesis at the frozen RTL, repair margins, whole sign-off
     - 5b64420
     - GDS, whole sign-off
     - -0.763 ns, extracted
     - -0.361 ns fast, -0.551 ns slow (scan data)
     - 19
     - 129 Metal5 shorts, 154 antenna nets
     - 1.235 mm2 routed
   * - ``third-route``: balanced trees, fresh guides, two repair rounds on the routed design, whole sign-off
     - 9314d45
     - GDS, whole sign-off
     - -0.835 ns, extracted (55 endpoints)
     - met in every mode and corner
     - 38
     - 0 router violations, 10 antenna nets
     - 1.234 mm2 routed
   * - ``rc-calibration``: estimate fitted to the third layout's extraction
     - 53c8255
     - third layout's database, no build
     - -0.573 ns calibrated placement estimate against -0.835 ns extracted
     -
     -
     -
     -
   * - ``fourth-route``, first global route: new RTL, 1,935.36 um core, gate leaves, read registers at the pins
     - 60fcb1e
     - ``6_0_global``, stopped before detailed routing
     - -1.598 ns, calibrated global-route estimate
     - -0.763 ns (left to the repair after routing)
     - 606 (153 before repair), channels of pairs 1 and 2
     -
     -
   * - ``fourth-route``, second global route: 110 um channels, repair slew limit of 1.0 ns
     - 1d4db5e
     - ``6_0_global``, then detailed routing
     - -0.905 ns, calibrated global-route estimate
     - -0.530 ns (left to the repair after routing)
     - 68 (36 before repair)
     -
     -
   * - ``fourth-route``, trial without the read-register move (not kept)
     - 1d4db5e with the move taken out of the placement script
     - ``6_0_global``
     - -1.315 ns, calibrated global-route estimate
     - -0.406 ns
     - 109 (50 before repair)
     -
     -
   * - ``fourth-route``: third repair round and whole sign-off
     - 6697819
     - GDS, whole sign-off
     - -0.270 ns, extracted (24 endpoints)
     - met in every mode and corner
     - 68
     - 0 router violations, no antenna net
     - 1.214 mm2 routed
   * - ``fifth-route``, first global route: leaf buffer behind each gate copy, clusters within one column region, no buf_1 in repairs
     - da72083
     - ``6_0_global``, stopped before detailed routing
     - -0.571 ns, calibrated global-route estimate (9 endpoints)
     - -0.443 ns (left to the repair after routing)
     - 85 (35 before repair)
     -
     - 1.091 mm2 placed
   * - ``fifth-route``, second global route: register for each port's view in the release
     - 8d974b9
     - ``6_0_global``, stopped before detailed routing
     - -0.218 ns, calibrated global-route estimate (9 endpoints)
     - -0.153 ns (left to the repair after routing)
     - 7 (3 before repair)
     -
     -
   * - ``fifth-route``, third global route: kept prefix levels in the dropped-count conversion
     - f5819d9
     - ``6_0_global``, then detailed routing
     - +0.075 ns, calibrated global-route estimate
     - -0.182 ns (left to the repair after routing)
     - 1 (0 before repair)
     -
     -
   * - ``fifth-route``: three repair rounds after routing and whole sign-off (``make signoff``)
     - a2034f9
     - GDS, whole sign-off
     - +0.089 ns, extracted
     - met in every mode and corner (worst +0.051 ns)
     - 1
     - 0 router violations, no antenna net
     - 1.266 mm2 routed
   * - ``sixth-route``, global route: clock-gate clusters cut at 200 um
     - 8887ced
     - ``6_0_global``, then detailed routing
     - -0.082 ns, calibrated global-route estimate (6 endpoints)
     - -0.100 ns (left to the repair after routing)
     - 0
     -
     - 1.101 mm2 placed
   * - ``sixth-route``: four repair rounds after routing, the fourth splitting one slow clock net, and whole sign-off (``make signoff``, SIGNOFF PASS)
     - 31a97f2
     - GDS, whole sign-off
     - +0.107 ns, extracted
     - met in every mode and corner (worst +0.0496 ns)
     - 0
     - 0 router violations, no antenna net
     - 1.266 mm2 routed
   * - ``releases``: ``signoff run --release`` on the sixth layout's build, from a checkout of 4400250 outside the project's folder (lock not applicable there)
     - 4400250
     - GDS, whole sign-off under the release bars
     - +0.107 ns, extracted
     - met in every mode and corner (worst +0.0496 ns)
     - 0
     - 0 router violations, no antenna net; SIGNOFF PASS, 29 passed
     - 1.266 mm2 routed
   * - ``decap-m1b``: decap in every free site of the sixth layout's last repair round, Metal1 rules on the whole die, then the finish with decap under the sign-off's drc, lvs, routing, grid and placement
     - 7ccec9f with the finish of 4ff9882
     - GDS, partial sign-off
     - unchanged
     - unchanged
     - 0
     - no Metal1 marker; drc, lvs, routing pass
     - 1.266 mm2 routed, 3.69 nF of decap
   * - ``tree-placement``: buffers of the last level among their sinks, four threads
     - 7ccec9f
     - ``6_0_global``
     - -0.030 ns, calibrated global-route estimate
     - -0.147 ns (left to the repair after routing)
     - 2
     -
     - 1.101 mm2 placed
   * - ``seventh-route``: tree stage of 7ccec9f and decap at the finish, from the sixth layout's placement, eight threads
     - 4ff9882
     - GDS, four repair rounds (the fourth splitting nothing), whole sign-off outside ``make``
     - +0.174 ns, extracted
     - met in every mode and corner (worst +0.0501 ns)
     - 2
     - 0 router violations, no antenna net; SIGNOFF FAIL on the record alone (29 passed)
     - 1.266 mm2 routed, 3.69 nF of decap
   * - ``seventh-route``, record: ``signoff run --only`` of the eight checks that measure the recorded figures, ``--record``, on the trial folder; ``runs/signoff.csv`` for release 1.2
     - fbadcca
     - GDS, partial sign-off
     - +0.174 ns, extracted
     - +0.0501 ns
     -
     - 0 router violations; SIGNOFF PARTIAL, 8 passed
     - 1.265 mm2 routed, 3.69 nF of decap
   * - ``releases``: release 1.1, ``make release`` in a fresh clone with an empty build folder, then ``make signoff`` twice more on the same build and ``--record``
     - 2878aed
     - GDS, whole sign-off, own checks; ``--release`` and ``--record``
     - +0.107 ns, extracted
     - met in every mode and corner (worst +0.0496 ns)
     -
     - 0 router violations, no antenna net; SIGNOFF PASS, 30 passed (sign-off and ``--release``)
     - 1.266 mm2 routed
   * - ``releases``: release 1.2, ``make release`` in a fresh clone with an empty build folder, then ``make signoff`` again on the same build, ``--record`` and ``--release``
     - b9b546f
     - GDS, whole sign-off, own checks; ``--release`` and ``--record``
     - +0.174 ns, extracted
     - met in every mode and corner (worst +0.0501 ns)
     -
     - 0 router violations, no antenna net; SIGNOFF PASS, 30 passed (sign-off and ``--release``)
     - 1.265 mm2 routed, 3.69 nF of decap
   * - ``lane-charge``: release 1.2 rebuilt in a fresh clone, ``signoff run --only power``, ``make decap-budget`` with the lanes' tiles and the charge by kind of cell
     - b9b546f
     - GDS (SHA-256 equal to release 1.2's), power
     -
     -
     -
     -
     - lanes 174 mV, 1,085 of 1,725 pF; 1,096 ``sg13g2_buf_16`` tree buffers, 32.2 mW
   * - ``eighth-route``: lanes spread by a density limit in a second global placement, tree of ``sg13g2_buf_8`` with ``sg13g2_buf_4`` leaves, eight threads; stream failed at the keep-out; ``signoff run --only power,ir,slack,clocks,electrical,parasitics``
     - 29eca9f
     - routed and repaired database, no GDS; partial sign-off (6 passed)
     - +0.168 ns, extracted
     - met in every mode and corner (worst +0.0501 ns)
     - 24 before detailed routing
     - 0 router violations, no antenna net
     - lanes 94 mV with 2,014 pF of decap; 78.64 mW
   * - ``ninth-route``: keep-out blockage 5 um wider, in a clone of its own, eight threads; ``signoff run --only`` of the checks that need no deck
     - 2931f7b
     - GDS, keep-out clear; partial sign-off (11 passed)
     - +0.022 ns, extracted
     - met in every mode and corner (worst +0.0502 ns)
     - 11 before detailed routing
     - 0 violations, opens, shorts and antennas
     - 56,743 cells, 53.60%; lanes 94 mV with 2,023 pF of decap; 78.69 mW
   * - ``ninth-route``, whole sign-off: ``make signoff`` on the same build at c6bba10, and beside it ``signoff run --only`` of the eight measuring checks with ``--record``; ``runs/signoff.csv`` for release 1.3
     - c6bba10
     - GDS, whole sign-off, own checks
     - +0.022 ns (+0.021616)
     - +0.0502 ns (+0.050159)
     -
     - DRC and LVS pass; SIGNOFF PASS, 29 passed
     - 1.262 mm2 routed, 3.64 nF of decap
   * - ``releases``: release 1.3, ``make release`` in a fresh clone with an empty build folder on an otherwise idle machine, without interruption; then ``signoff run --only bench`` alone for the idle bench time
     - f60a033
     - GDS (SHA-256 equal to the ninth layout's build), whole sign-off, own checks; ``--release`` and ``--record``
     - +0.022 ns, extracted
     - met in every mode and corner (worst +0.0502 ns)
     -
     - 0 router violations, no antenna net; SIGNOFF PASS, 30 passed (sign-off and ``--release``)
     - 1.262 mm2 routed; lanes 94 mV, 97 of 334 tiles over 120 mV; bench 22.6 s idle
   * - ``cause-study``: release 1.3's routed database with the sign-off's extraction, release 1.2's and the eighth layout's beside it; worst endpoints by cause and insertion by segment
     - bbb3ebe
     - analysis of routed databases
     - +0.022 ns (18 of the worst 20 on lane 1's select)
     -
     -
     -
     -
   * - ``estimate-refit``: the wire estimate at global route against the detailed route and the final result of the seventh to ninth layouts, and the fit on all three
     - db720d2
     - analysis of routed databases
     - estimate -0.067 ns against +0.022 ns routed (ninth), old fit -0.254 ns
     -
     -
     -
     -
   * - ``tenth-route``: register copies, muxes beside their pads, ``sg13g2_buf_16`` levels 600 um apart, refitted estimate; held by the route gate
     - 655a7bc, tree levels 600 um apart and ten congestion iterations
     - ``6_0_global`` (global route), gate failed
     - -0.112 ns on the refitted estimate
     - -0.259 ns before the rounds after routing
     - 8
     -
     - 54 register copies; lanes' room 2,104 pF
   * - ``tenth-route``: eleventh layout, tree levels 400 um apart, 30 congestion iterations, 500 um wire limit in the global route's repair
     - 655a7bc with the wire limit
     - ``6_0_global``, gate failed
     - -1.321 ns on the refitted estimate
     -
     - 694
     -
     - 1,707 repair buffers on 958 long nets
   * - ``tenth-route``: twelfth layout, the eleventh without the wire limit
     - 655a7bc without the root move
     - ``6_0_global``, gate failed
     - -1.248 ns (a root in pair channel 2, 6 mm of route to its loads)
     - -1.461 ns before the rounds after routing
     - 0
     -
     -
   * - ``tenth-route``: thirteenth layout, roots moved beside the column
     - 655a7bc
     - ``6_0_global``, gate passed; detailed routing started
     - +0.167 ns on the refitted estimate
     - -0.181 ns before the rounds after routing
     - 0
     -
     - tree stage 31.13 mW of clock power
   * - ``tenth-route``: thirteenth layout routed, ``signoff run -j 8`` in its clone and a recording run beside it
     - 655a7bc
     - GDS, whole sign-off (own checks not run)
     - +0.162 ns, extracted
     - +0.0508 ns
     - 0
     - DRC and LVS pass; SIGNOFF PASS, 29 passed
     - 81.26 mW; core_clk spread 1.037 ns; lanes 98.9 mV, worst lane tile 332 mV; 1,253 hold buffers
   * - ``tenth-route``: fourteenth layout, SRAM clock chains and wider gate leaves, from the thirteenth's placement
     - 655a7bc with the changes of its section (not committed)
     - ``6_0_global``, gate failed
     - -0.030 ns on the refitted estimate
     - -0.067 ns before the rounds after routing
     - 0
     -
     - 215 of 1,417 gate leaves sg13g2_buf_8
   * - ``tenth-route``: fifteenth layout, channel registers copied too (77 copies)
     - 655a7bc with the changes of its section (not committed)
     - ``6_0_global``, gate failed
     - -0.080 ns on the refitted estimate
     - -0.081 ns before the rounds after routing
     - 0
     -
     -
   * - ``sixteenth-route``: sixteenth layout, gate leaves by estimated slew (23 ``sg13g2_buf_8``) and SRAM clock chains, from the thirteenth's placement
     - 722f9c4 with the changes of its section (not committed as such)
     - ``6_0_global``, gate failed
     - +0.043 ns on the refitted estimate
     - -0.148 ns before the rounds after routing
     - 0
     -
     - 31.23 mW of clock power at the global route
   * - ``sixteenth-route``: seventeenth layout, the sixteenth without dummy loads
     - 722f9c4 with the changes of its section (not committed as such)
     - ``6_0_global``, gate failed
     - -0.038 ns on the refitted estimate
     - -0.148 ns before the rounds after routing
     - 0
     -
     - 27.10 mW of clock power at the global route
   * - ``sixteenth-route``: nineteenth layout, BIST state held beside the column's middle, new placement
     - 722f9c4 with the changes of its section (not committed as such)
     - ``6_0_global``, gate failed on overflow
     - +0.153 ns on the refitted estimate
     - -0.231 ns before the rounds after routing
     - 4
     -
     -
   * - ``sixteenth-route``: twentieth layout, the nineteenth with channel-register copies
     - 722f9c4 with the changes of its section (not committed as such)
     - ``6_0_global``, gate failed
     - -0.135 ns on the refitted estimate
     - -0.318 ns before the rounds after routing
     - 3
     -
     -
   * - ``sixteenth-route``: nineteenth layout's global route with 60 congestion iterations
     - 722f9c4 with the changes of its section (not committed as such)
     - ``6_0_global``, gate failed
     - -0.245 ns on the refitted estimate
     - -0.471 ns before the rounds after routing
     - 4
     -
     -
   * - ``sixteenth-route``: nineteenth layout's global route with Metal3 0.45 and Metal5 0.10; gate passed, detailed routing started
     - abdadf6
     - ``6_0_global``, gate passed
     - +0.200 ns on the refitted estimate
     - -0.157 ns before the rounds after routing
     - 0
     -
     -
   * - ``sixteenth-route``: twenty-first layout, one chain ahead of an early gate cluster, from the nineteenth's placement
     - this record's commit with the change of its section (not committed)
     - ``6_0_global``, gate failed
     - -0.124 ns on the refitted estimate
     - -0.454 ns before the rounds after routing
     - 0
     -
     -
   * - ``sixteenth-route``: nineteenth layout routed, ``make signoff`` in its clone and a recording run beside it
     - abdadf6
     - GDS, whole sign-off (own checks not read)
     - +0.1887 ns, extracted
     - +0.0496 ns
     - 0
     - DRC and LVS pass; SIGNOFF PASS, 29 passed
     - 77.63 mW; core_clk spread 1.130 ns; lanes 92.5 mV, worst lane tile 249 mV; 1,802 hold buffers
   * - ``twenty-second-layout``: mended RTL, committed flow
     - 3b0219c
     - global placement, aborted (tool)
     -
     -
     -
     -
     -
   * - ``twenty-second-layout``: mended RTL with register copies of the hold bits, lane density pass reweighted once, rebuffer chains removed after the tree's second setup repair (committed flow)
     - b57d873
     - ``6_0_global``, gate failed
     - -0.253 ns on the refitted estimate
     - -0.189 ns before the rounds after routing
     - 0
     -
     -
   * - ``twenty-second-layout``: as above with weights up to 4 on the lane density pass (not committed: a divider register in the keep-out after global placement)
     - 7a01ee1
     - ``6_0_global``, gate failed
     - -0.127 ns on the refitted estimate
     - -0.429 ns before the rounds after routing
     - 0
     -
     -
   * - ``twenty-second-layout``: release logic held in one block for the lane density pass, weights up to 4 (not committed)
     - 6fc41da with the place stage of 6bd98ac and weights 4
     - ``6_0_global``
     - -0.344 ns on the refitted estimate (lane 0 hit stage)
     - -0.320 ns before the rounds after routing
     - 0
     -
     -
   * - ``twenty-second-layout``: release logic held in one block for the lane density pass, the placer's default weights; route gate's floor at -0.067 ns
     - 6bd98ac
     - ``6_0_global``, gate passed
     - -0.014 ns on the refitted estimate (BIST address of pair 3)
     - -0.335 ns before the rounds after routing
     - 0
     -
     -
   * - ``twenty-second-layout``: routed, four repair rounds, finish; ``signoff run --record`` and the own checks of ``make signoff``; ``runs/signoff.csv`` for this layout
     - 6bd98ac (flow), 4383b32 (sign-off)
     - GDS, whole sign-off, own checks
     - +0.043 ns (+0.043459), extracted
     - +0.047 ns (+0.047462)
     - 0
     - 0 router violations, no antenna net; DRC and LVS pass; SIGNOFF PASS, 29 passed
     - 1.242 mm2 routed, 3.706 nF of decap; 80.31 mW; IR 7.79 / 5.06 mV
   * - ``twenty-second-layout``: hold-bit comment of ``troon_regs`` reworded; ``make synth`` writes a ``1_synth.v`` byte-identical to the layout's (sha1 b45cd7b3), and ``signoff run`` (no ``--record``) on the layout's build
     - f298857
     - synthesis, whole sign-off
     - +0.043 ns (+0.043459), extracted
     - +0.047 ns (+0.047462)
     - 0
     - DRC and LVS pass; SIGNOFF PASS, 30 passed (record compares the figures with ``runs/signoff.csv``)
     - 1.242 mm2 routed; 80.31 mW; mutants 26 of 30, the same four survivors

Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added five cases. Each finding below was shown with a failing case, and
the plan and the specification carry the fix. The last column names the
testbench run (``+test=NAME``) or the flow run that covers it.

The last four rows come from the third and fourth layouts and from the sample
counters. Their fixes (a register stage in the register file, BIST access
registers per pair of banks, lost frames counted in the ADC domain, a register
for each port's view in the release) were worked through the same way. The register stage adds one core cycle to every reply. The reply
queue still holds at most one reply, because packets come at most once per 28
downlink symbols (about 94 core cycles) and a reply waits at most one hit
word. A write and a read of the same register in back-to-back packets are
just as far apart, against a pipeline of three cycles. A BIST start shows as
running from cycle 4 of its packet, and a hold bit acts at the end of cycle 2,
at least 2 core cycles before its reply starts. A read of ACCEPTED_LO takes
the low half and captures the snapshot at the same clock edge. None of these
cases failed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Hits written when a pulse ended left the merge out of order: a long
       pulse on channel 0 crossing at sample 1000 was stored behind a short
       one on channel 1 crossing at 1002, and a hit in bank 2 at 1001 left
       first.
     - high
     - Every hit closes a fixed 16 periods after its coarse time, and the
       merge releases a head only when every running lane has finished the
       entry at its time plus 16.
     - ``order``, ``workload``
   * - A lone hit that became oldest one cycle into an idle word started 15 to
       19 cycles later, because idle and CRC took whole words.
     - high
     - Idle is sent one bit time at a time, ``up_frame`` marks each word
       start, a hit for an empty bank goes straight to its head register,
       and the merge latency of 10 core cycles is budgeted with a CRC in
       progress.
     - RTL assertion in ``troon_merge``, ``latency``
   * - A baseline starting at 0 under a pedestal of 100 with a threshold of 20
       froze on the first sample and never moved, so the channel produced no
       hit.
     - high
     - The baseline loads from the first sample after reset or enable, and
       the freeze ends after the freeze limit.
     - ``pedestal``
   * - A core datapath reset stopped replies, because the uplink framer was
       in that reset.
     - medium
     - The uplink, its reply queue and the downlink are reset by ``rst_n``
       only.
     - ``core_reset``
   * - A reset of one side of an ADC FIFO replayed stale frames, the port kept
       accepting frames with the core held, and a restarted time base ranked
       new hits older than stored ones.
     - high
     - Each FIFO resets as a whole when either side resets, a port discards
       frames while either side is in reset, lanes drop open hits, and the
       time base is reset by ``rst_n`` only.
     - ``adc_reset``, ``core_reset``
   * - Scan shift cleared chains through asynchronous resets when a 0 was
       shifted onto a synchronizer output or a soft-reset bit.
     - high
     - In test mode every domain's reset comes straight from ``rst_n``, and
       the soft holds are forced off.
     - scan shift simulation of every chain on the final netlist (planned
       with the first full pass)
   * - BIST started during traffic lost lane writes uncounted and sent the
       last March pattern as hits at time 0.
     - medium
     - BIST holds the lanes, the bank pointers and the merge in reset, keeps
       both SRAM ports idle next to an ``A_BIST_EN`` change, and leaves every
       bank empty.
     - ``bist``
   * - After one lost downlink bit pair every later packet was parsed out of
       step until ``rst_n``.
     - medium
     - Packets start with a start code after at least 4 idle symbols, and a
       packet whose symbols stop is dropped after 64 core cycles.
     - ``config``
   * - The uplink outputs missed hold by about 0.53 ns at the fast corner, and
       delay cells to repair it cost about 1.15 ns of setup.
     - high
     - A hold multicycle of one core cycle from the uplink output flip-flops
       to ``up_data`` and ``up_frame``, with the phase enable as its reason,
       and assertions in the RTL and the testbench on that phase.
     - sign-off timing in every mode, assertion in every run
   * - The die estimate and the cell table were wrong, and SRAM input hold of
       about 1 ns was not planned for.
     - medium
     - Die and core derived in the plan, ``LANES`` set from the first
       synthesis, SRAM inputs driven from flip-flops with hold buffers in
       the bank channels.
     - first synthesis, floorplan run, ``scripts/check_floorplan.tcl``
   * - BIST of all eight banks at once drew about 61 mW in the SRAM column,
       more than the power virus.
     - medium
     - BIST tests one pair at a time.
     - BIST power against the workload's (planned with the first full pass)
   * - With the window counted from the trigger, a 1000-count pulse on
       channel 0 crossing at 104 closed before a 60-count pulse on channel 1
       crossing at 103, so their bank stored them out of order.
     - high
     - The window is counted from the coarse time of the crossing, and a
       crossing up to 2 samples before the trigger counts.
     - ``order``
   * - With one ADC port silent, its lane processed nothing, the merge
       released nothing and every bank filled. An ADC domain reset of over
       0.84 s left stored heads that compared as future hits.
     - high
     - Each port passes one entry per 20-cycle period, with or without a
       frame, and lanes of a port in reset take no part in the release, so
       stored hits drain during the reset.
     - ``adc_reset``
   * - A receiver that missed one frame pulse took CRC bit times for idle,
       and a lone reply got no CRC until 15 more words followed.
     - medium
     - ``up_frame`` is high in both CRC bit times, and a group is closed with
       a CRC whenever the link would go idle.
     - uplink receiver checks in every run, ``bist``, and a second
       receiver that misses one frame pulse (``single``, ``adc_reset``) or
       joins mid-stream (``single``, ``core_reset``)
   * - Hold between the former clock domains was never checked for the scan
       capture cycle, since ``func`` removes hold on crossings and ``shift``
       fixed ``scan_en`` at 1.
     - high
     - ``shift`` leaves ``scan_en`` free, so capture and shift are both timed
       at 40 ns, hold between domains included.
     - sign-off timing of ``shift`` at the fast corner
   * - A BIST run with the core datapath reset held reported a pass on a
       faulty SRAM, because the compare registers were held cleared.
     - high
     - The SRAM read register, the compare and the results are reset by
       ``rst_n`` only, and results are cleared at the start of a run.
     - ``bist`` (held reset, passing SRAMs); the injected fault needs an SRAM
       model with a stuck bit and is listed as open
   * - The third layout missed setup by 0.835 ns at the slow corner on 55
       endpoints, from the downlink's payload register through the address
       decode and the read multiplexer to the reply registers in one cycle
       (18 logic levels in synthesis).
     - high
     - The register file registers each accepted packet with its status and
       one select per register, and writes, reads and answers in the next
       cycle (at most 10 levels in each stage). The specification gives the
       cycles of a packet.
     - ``config``, ``chip_reset``, sign-off timing of the next layout
   * - One register drove the BIST address and the other BIST inputs of all
       eight SRAMs, and ``A_BIST_ADDR[4]`` of banks 4 and 5 reached a slew of
       1.708 ns against 0.595 ns.
     - medium
     - Each pair of banks has its own copy of the BIST access registers,
       placed next to its SRAMs. A copy is clocked only while its pair is
       under test, so synthesis cannot merge the copies.
     - ``bist``, ``make bist-fault``, sign-off slew of the next
       layout
   * - With the core clock stopped for 40 frame periods, 37 frames of a port
       were lost but its dropped-sample count grew by 15, because the lost
       frames travelled with the next entry in a field that saturated at 15.
     - medium
     - Lost frames are counted in the ADC domain in a 29-bit Gray counter,
       reset by ``rst_n`` only, which is synchronized into the core domain.
     - ``overrun``, whose last phase runs ``core_clk`` at 300 ns until more
       than 15 frames are lost between stored entries
   * - The fourth layout missed setup by 0.270 ns from lane 0's finished
       time into ``pair_time``, a path that crosses the core through the
       age compare of two ports in one cycle.
     - medium
     - Each port's finished time, its valid bit and whether it takes part
       are registered before the pairs compare them. The release then sees
       a finished entry two cycles after the banks hold its hits instead of
       one, which can only hold a head longer. The cycle is part of the
       bound that the plan derives from the last bit of the latest frame with
       time ``tc + 16`` (Merge latency), 54 core cycles against 64.
     - ``latency``, ``order``, ``adc_reset``, sign-off timing of the fifth
       layout

Layout review of the third layout
---------------------------------

A reading of the third layout's records raised eight findings. Each fix
below was built into the fourth layout; the last column names the run that
shows its effect.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - The stages before routing estimated wires with the platform's RC, 2
       ohm cuts and unscaled capacitance, while the sign-off extracts with
       20 ohm cuts and 1.12 times the capacitance; the same design read
       +0.05 ns after the tree and -0.835 ns at sign-off.
     - high
     - Per-layer R and C and the sign-off's cut resistances fitted to the
       third layout's extraction, per scene at its RC corner, in every
       stage.
     - ``runs/rc-calibration.rst``: signal wire capacitance 606.7 pF
       estimated against 606.5 pF extracted
   * - core_clk reached its registers at a mean of 3.2 ns at the slow corner
       with 2.0 ns of spread, because every clock gate had its own subtree
       and the free branches were padded to the gated ones.
     - high
     - Clock gates copied to leaf clusters and built as leaves; targets for
       insertion and spread in the plan; ``make clock-report`` on the
       sign-off's extraction.
     - ``runs/fourth-route.rst`` (insertion and spread per clock and mode);
       ``runs/sixth-route.rst`` (clock slew met at the typical corner, after
       gate clusters cut at 200 um and a split of one tree net on the
       routed design)
   * - 51 of the 55 failing endpoints ran from the payload register through
       the register file's decode in one cycle.
     - high
     - A register stage in the register file (see the table above).
     - ``config``, sign-off timing of the fourth layout
   * - Each repair round on the routed design removed every wire, and the
       new routes took back the repair. An incremental route had started
       from 545,269 violations.
     - medium
     - The extraction runs in a session of its own, because
       ``extract_parasitics`` had changed the wires that the router then
       resumed on; only changed nets are routed again.
     - ``runs/fourth-route.rst``: incremental routes from 6,329 violations
       to none in seven iterations
   * - The BIST address reached all eight SRAMs from one register (1.708 ns
       of slew), SRAM outputs drove up to 89.86 fF against 64 fF, and
       ``bank_word[37]_reg/Q`` drove 343.4 fF.
     - medium
     - BIST access registers per pair of banks; read registers moved to
       their SRAM pins after global placement; every repair holds nets to
       1.0 ns of slew on the calibrated estimate.
     - sign-off electrical check of the fourth layout
   * - Ten antenna nets were left after three rounds of diodes, the worst
       into a scan input.
     - medium
     - Each clock domain's scan serpentine starts at the corner nearest the
       end of the one before; up to six rounds of diodes, each followed by
       an incremental route, until ``check_antennas`` finds none.
     - sign-off antenna check of the fourth layout
   * - Power and IR drop were the mean of the whole workload run, drain
       included.
     - medium
     - The workload prints the start and end of its peak phase, and the
       sign-off reads power and IR drop in that window.
     - ``doc/ir_report.rst`` of the fourth layout
   * - The repair sessions cut the uplink outputs without a written reason.
     - low
     - The reason stands beside each cut: with both corners loaded OpenSTA
       mixes the forwarded clock's latencies. The sign-off and ``make
       report-modes`` time them with one corner loaded.
     - sign-off timing of ``up_data`` and ``up_frame``

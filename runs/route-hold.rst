Hold at global route and the first detailed route
=================================================

Hold after the tree was met in ``func`` but broke on the global routes, and
the cause is one kind of net. The congestion iterations of the global router
detour clock leaf nets round the SRAM column, so the capture clock of some
registers arrives late while their launch clock does not move. The worst
paths go from the hit registers of lane 0 to ``u_core.bank_word[*]_reg``,
whose clock comes through the lane's word gate on leaf net
``clkbuf_leaf_55_core_clk_pad``. The hold report of ``func`` at the fast
corner, taken on the committed tree database with global-route parasitics and
no repair, shows the leaf buffer's load and the gate's delay grow with the
number of congestion iterations::

  iterations  load of clkbuf_leaf_55   leaf delay   GCLK delay   capture clock at bank_word[58..59]
  1           0.09 pF                  0.09 ns      0.11 ns      1.31 ns
  10          0.24 pF                  0.30 ns      0.30 ns      1.82 ns
  30          0.38 pF                  0.41 ns      0.64 ns      2.32 ns

The launch clock at ``hit_channel[*]_reg`` stays near 1.0 ns in all three, so
the capture side alone makes the miss. The input ports play no part in
``func``. After one iteration the worst ``core_clk`` hold slack was -0.05 ns,
after ten -0.39 ns and after thirty -0.86 ns (TNS -368 ns).

The leaf net is one of the 17 clock nets that join two pair channels. Its
buffer stands in the channel of pair 0 (y = 626 um), beside the gates of
bank 1, and it also drives the word gate of lane 0 in the channel of pair 1
(y = 921 um), across the SRAM of bank 2. The global router models no
vertical track over an SRAM, so this wire can only go round the end of the
column, and every congestion iteration pushes it further out. The fix
belongs in the tree stage: no leaf may serve sinks in two channels, so such a
sink must be moved onto a buffer in its own channel before the repair after
the tree. That was not done in this pass.

Repair on the global routes cannot absorb this at a useful speed. Each hold
buffer reroutes its net, and on the main build 20 buffers took a minute
against 545 failing endpoints (WNS -0.456 ns, TNS -68.1 ns after
``repair_design`` and setup repair). The hold repair was therefore taken out
of the routing stage, and the congestion iterations were cut from 30 to 10.
Ten iterations took 2 min 43 s and left 547 overflow, against 982 after
thirty on the committed database (14 min 48 s, two threads).

The same mechanism stalled the antenna repair ahead of detailed routing. It
inserted 309 diodes and then stayed in ``GlobalRouter::updateDirtyRoutes``,
which rerouted the nets near the overflowing gcells (seen in a stack trace of
the running session). It had not ended after four minutes, and setting
``grt::set_allow_congestion 1`` beforehand did not shorten it within the
minute that was tried. Antenna repair is therefore out of the routing stage
for this pass. The 2,752 diodes at the SRAM pins stay, and
``check_antennas`` after detailed routing gives the count that is left.

In ``shift`` the chain heads missed hold because ``scan_in`` arrives at 0 ns
against about 2 ns of clock insertion, and ``repair_timing`` stopped with
RSZ-0064::

  final |  1 |  933 |  0 |  +1.8% |  -0.511 |  -7.289 | u_core.gen_bank[4].u_bank.head_word[22]_reg/SCD
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tree stage now puts ``sg13g2_dlygate4sd3_1`` cells in front of each
failing chain head until its hold is met (9 cells), and the ``scan_in``
paths now pass. The same repair also leaves the 20 ADC inputs
(``adc_data[*]``, ``adc_frame[*]``) in ``shift``, which have a minimum input
delay of 0 ns against ``core_clk``. After the tree the worst of them is
``adc_data[12]`` to ``u_core.gen_port[3].u_adc_port.push_entry[10]_reg`` at
-0.466 ns (TNS -6.140 ns). These paths were not treated. Delay cells there
would come out of the setup slack of the same ports in ``func``.

.. list-table::
   :header-rows: 1

   * - Database and stage
     - Setup WNS, func, slow
     - Hold WNS, func, fast
     - Hold WNS, shift, fast
     - Overflow
     - DRC
     - Runtime
   * - committed ``5_cts``, after the tree
     - +0.068 ns
     - +0.05 ns
     - -0.511 ns (TNS -7.289)
     -
     -
     - 3 min 5 s
   * - committed ``5_cts``, 30 iterations, no repair
     - -0.548 ns
     - -0.856 ns (TNS -368)
     - -0.856 ns
     - 982
     -
     - 14 min 48 s
   * - new ``5_cts``, after the tree
     - +0.068 ns
     - +0.046 ns
     - -0.466 ns (TNS -6.140, ADC inputs)
     -
     -
     - 4 min 23 s
   * - new ``5_cts``, 10 iterations, no repair
     - -0.578 ns
     - -0.392 ns (TNS -62)
     - -0.392 ns
     - 484
     -
     - 2 min 37 s
   * - new ``5_cts``, routing stage at global route, after ``repair_design`` and setup repair
     - +0.058 ns
     - -0.456 ns, worst of func and shift (545 endpoints, TNS -68.1)
     -
     - 547
     -
     - 2 min 17 s for the global route

The figures without repair come from a session of their own on the tree
database, with the routing stage's layer adjustments, two threads and no
antenna diodes, so their overflow differs a little from the stage's own.
The stage's summary counts overflow only from the report of the incremental
route after repair, which was not written in this run, so it reads 0 there.
The 547 of the full route is the figure to use.

Detailed routing (Metal2 to Metal5, at most 20 iterations) started on
``6_0_global.odb`` six minutes into the routing stage. Pin access took
6 min 23 s for 26,923 instance groups on six threads, and track assignment
took 26 s. The first routing iteration reached 90% after 11 minutes with
9,701 violations::

  [INFO DRT-0084]   Complete 26923 groups.
  [INFO DRT-0267] cpu time = 00:37:45, elapsed time = 00:06:23, memory = 1556.21 (MB), peak = 1616.62 (MB)
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 90% with 9701 violations.
      elapsed time = 00:11:02, memory = 4175.38 (MB).

The stage had not ended when this record was written, so the DRC count, the
antenna count and the timing with extracted parasitics are not known. Fill,
the GDS with seal ring and fill, the hand-off views and the timing of each
mode after routing were not reached. The floorplan check passes on
``6_0_global.odb`` (utilization 54.3%, chains of 2,908, 2,908, 2,907 and
2,907 flops, nothing in the keep-out) but was not run on a routed database.

The settings ``congestion_iterations``, ``route_iterations``,
``antenna_iterations`` and ``antenna_margin`` are no longer read by the
routing stage. They were left in place, because a change to the settings file
restarts the flow from synthesis.

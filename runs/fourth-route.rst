Fourth layout
=============

The fourth layout is built from synthesis on the new outline (1,935.36 um
core, 2,642 um die) with the RTL of fa2a9ec (reply pipeline, BIST access
registers per bank pair, lost frames counted in the ADC domain) and the
calibrated wire estimate of ``runs/rc-calibration.rst``.

Third layout's misses
---------------------

The sign-off of the third layout (d27fb3e) missed setup on 55 endpoints at
the slow corner. Grouped by start and end register:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst
     - From
     - To
   * - 18
     - -0.835 ns
     - ``u_core.packet_address[*]_reg``
     - ``u_core.reply_word[*]_reg``
   * - 32
     - -0.509 ns
     - ``u_core.packet_address[*]_reg``
     - channel-register clock gates (``u_core.u_regs.gen_channel[*].u_gate``)
   * - 2
     - -0.492 ns
     - ``u_core.bist_expected[*]_reg``
     - ``u_core.gen_bank[*].u_bank.bist_mismatch_reg``
   * - 1
     - -0.353 ns
     - ``u_core.gen_bank[*].u_bank.read_data[*]_reg``
     - ``u_core.gen_bank[*].u_bank.bist_mismatch_reg``
   * - 1
     - -0.206 ns
     - ``u_core.gen_bank[*].u_bank.head_take_reg``
     - ``u_core.hit_word[*]_reg``
   * - 1
     - -0.155 ns
     - ``u_core.packet_address[*]_reg``
     - ``u_core.bist_start_reg``

51 of the 55 start at the downlink's payload register and run through the
register file's decode in one cycle, the class that the register stage of
fa2a9ec cuts in two.

Global route
------------

The first global route (flow at 60fcb1e) ended with 606 overflow in the
channels of pairs 1 and 2 (153 before repair), where the 512 SRAM read
registers now stand at their pins, and setup of -1.598 ns on the calibrated
estimate. The worst path showed the cause of most of the rest:

::

     1    0.11    1.70    1.40    6.16 ^ _30161_/Y (sg13g2_o21ai_1)
     1    0.16    2.02    1.60   10.71 ^ _30190_/Y (sg13g2_xnor2_1)
                  2.02    0.04   10.75 ^ u_core.bank_word[56]_reg/D
                                 -1.60   slack (VIOLATED)

Liberty allows 2.5 ns of slew, so no repair touched gates driving 110 to
160 fF. The second global route (1d4db5e) gives the channels 110 um and a
GPL density of 0.45, and every repair holds nets to 1.0 ns of slew. A trial
without the read-register move, on the same scripts, overflowed more (109)
and read worse setup (-1.315 ns), so the move stays.

.. list-table::
   :header-rows: 1

   * - Stage (calibrated estimate, slow corner)
     - First global route
     - Second global route
   * - setup after the tree's repair
     - -0.854 ns
     - -0.049 ns
   * - setup at global route before repair
     - -2.488 ns
     - -1.747 ns
   * - setup after repair and the second global route
     - -1.598 ns
     - -0.905 ns
   * - hold (left to the repair after routing)
     - -0.763 ns
     - -0.530 ns
   * - overflow before and after repair
     - 153 / 606
     - 36 / 68

The second global route missed the +0.15 ns asked before detailed routing.
Its 47 failing endpoints were lane-to-merge paths (lane 0's active and
finished-time registers to ``pair_taking_part``, ``pair_holding`` and
``pair_time``), the lost-frame count into the counter snapshot, and lane
baseline updates. Detailed routing was started anyway, because a third
build through placement would not have left time for the sign-off of this
session; the repair rounds on the extraction were to take the rest.

Detailed route and repair rounds
--------------------------------

Detailed routing ended clean (0 violations, 182 antenna nets). Each repair
round reads the sign-off's extraction, made in a session of its own, and
routes only the changed nets again.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup before
     - Planned by the repair
     - Setup after the route
     - Hold after
     - Antenna nets after
   * - 1 (``func``)
     - -0.872 ns
     - -0.316 ns
     - -2.351 ns
     - +0.044 ns
     - 0
   * - 2 (``func`` and ``shift``)
     - -2.351 ns
     - -0.357 ns
     - -2.600 ns
     - +0.047 ns
     - 0
   * - 3 (``func`` and ``shift``, chains removed, design rules on the
       calibrated estimate)
     - -2.600 ns (-0.359 ns once the chains were gone)
     - +0.006 ns
     - -0.270 ns
     - +0.051 ns
     - 0

Both rounds lost their repair in the route. The worst path after each ran
through a fanout buffer that the round itself had inserted:

::

     9    0.50    3.14    2.26    7.13 ^ fanout39950/X (sg13g2_buf_1)
                                 -2.60   slack (VIOLATED)

A net that the repair makes has no extracted parasitics, so the repair saw
that buffer's net without wire; routed, it spans bank 6's channel and both
sides of the column (500 fF). The antenna diodes of the round before had
pushed the net over Liberty's fanout of 8, which is why a fanout buffer
was added at all. The path into ``pair_taking_part[0]_reg`` ran through 30
``rebuffer`` cells in a chain, 3.4 ns of buffers. A third round (``make
eco3``) removes such chains (150 buffers), repairs, and then repairs slew,
capacitance and fanout once more with every net on the calibrated estimate.

The third round removed 150 buffers in chains, and 18 merged nets lost their
wires; their stale guides made the round route globally again, and the
detailed route resumed on the rest (79, 1, then 0 violations in its last
iterations). It ended at -0.270 ns on its own extraction, hold +0.051 ns, no
router violation and no antenna net. The worst path left is again lane 0's
finished time into ``pair_time`` across the core, with the capture register
clocked 0.36 ns before the launch register:

::

     5    0.03    0.15    0.45    3.07 ^ u_core.u_lane_array.gen_lane[0].u_lane.finished_time[24]_reg/Q
     1    0.33    0.22    0.40    9.17 ^ wire28699/X (sg13g2_buf_8)
                  0.51    0.24    9.41 ^ u_core.u_lane_array.pair_time[3]_reg/D
                                 -0.27   slack (VIOLATED)

Sign-off
--------

``signoff run --record`` on the GDS of the third round (flow at 6697819).
Results against the third layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Third layout
     - Fourth layout
   * - setup, slow corner, func and bist
     - -0.835 ns, 55 endpoints
     - -0.270 ns, 24 endpoints
   * - hold, every mode and corner
     - met
     - met (worst +0.051 ns)
   * - routing
     - clean
     - clean
   * - antenna
     - 10 nets
     - none
   * - slew, slow corner
     - 14 pins
     - 306 pins
   * - capacitance and fanout, slow corner
     - 55 pins
     - 1 pin in func, 23 in shift; fanout 114 pins in shift
   * - clock slew, typical corner
     - met
     - 1,192 ps against 150 ps, 8,555 pins
   * - port skew
     - met
     - shift 1.509 ns against 1.2 ns
   * - IR drop at the virus power (VDD / VSS)
     - 6.19 / 10.74 mV, whole workload
     - 8.01 / 5.96 mV, peak window
   * - LVS
     - pass
     - pass

The 24 setup misses are three classes: 18 from the lanes' ``select_channel``
registers into ``stored_baseline`` (-0.266 ns), the baseline update that the
requirements name as the lanes' known risk, 5 from lane 0's
``finished_time`` into ``pair_time`` across the core (-0.270 ns), and one in
bank 6 (-0.038 ns). None of the register-file paths of the third layout is
left.

Clock trees
-----------

``make clock-report`` on the sign-off's extraction, func at the slow corner
(``runs/clock-report.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Third layout: min / mean / max, spread
     - Fourth layout: min / mean / max, spread
     - Plan's target: mean / max, spread
   * - core_clk
     - 1.893 / 3.226 / 3.861 ns, 1.967 ns
     - 2.063 / 2.571 / 4.162 ns, 2.100 ns
     - 2.5 / 3.0 ns, 1.0 ns
   * - adc_clk
     - 2.020 / 2.143 / 2.288 ns, 0.268 ns
     - 1.908 / 2.137 / 2.363 ns, 0.454 ns
     - 2.5 / 3.0 ns, 0.5 ns
   * - dl_clk
     - 1.482 / 1.540 / 1.572 ns, 0.090 ns
     - 1.267 / 1.348 / 1.399 ns, 0.132 ns
     - 2.0 / 2.5 ns, 0.3 ns

The gate leaves took core_clk's mean insertion down by 0.66 ns, and adc_clk
and dl_clk meet their targets. core_clk misses its maximum and spread: its
earliest sinks are the SRAM clocks (2.06 ns) and its latest the
``bank_word`` registers (4.07 to 4.16 ns), which hang on gate copies whose
clusters reach across a pair channel; the channel-crossing rule of the tree
stage moves and copies clock buffers, not gate copies. The copies also
broke the clock slew limit. A gate copy is an ``sg13g2_slgcp_1``, the kit's
only clock-gate size, and drives up to eight registers with no buffer, so
8,555 sink pins see more than 150 ps at the typical corner; the copies'
scan-enable pins, added after the placement's repair on a net that is
constant in func, account for most of the 306 slew misses. The next tree
puts a buffer behind each gate copy and keeps a copy's cluster within one
channel.

Unchecked
---------

The layout was built stage by stage with the committed scripts rather than
by one ``make signoff`` from a clean checkout. Two script changes came after
the stages that they touch had run, and their stamps were renewed by hand
because neither changes what those stages do: the placement's stop for CI
(``PLACE_STOP``, unset in the flow) and the third round's clean-up (set only
by ``make eco3``). A ``make views`` started at three threads ran synthesis,
floorplan and power grid again before it was stopped; the synthesized
netlist came out identical to the one of eight threads (same SHA-1), and
the sign-off, which read it, found it equivalent to the final netlist. The
calibration of the wire estimate was not repeated on this layout.

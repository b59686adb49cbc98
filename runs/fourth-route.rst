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

Twenty-second layout: the mended RTL and the placer's abort
=========================================================

The twenty-second layout is the first built from the RTL with the four
functional mends and the hold qualifiers (downlink symbols written at their
sampling edge, lane hit times across pauses, finished times kept through an
ADC domain reset, one threshold per sample, the uplink, counters and lanes
taking held logic only behind a qualifier). Its flow is the nineteenth
layout's (``runs/sixteenth-route.rst``). Each trial below ran ``make place``
or ``make global_route`` with ``THREADS=8`` in a clone of its own.

The abort
---------

On the mended RTL at 3b0219c, global placement aborted in its first call at
the second timing-driven pass (overflow 0.194)::

  [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
  [INFO GPL-0101]    Iter: 421, overflow: 0.194, keep resizer changes at: 0, HPWL: 2011213444
  ...stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
  sta::RequiredCmp::requiredsSave  sta::RequiredVisitor::visit  sta::Search::findRequireds
  rsz::Rebuffer::fullyRebuffer  rsz::Resizer::findResizeSlacks  gpl::TimingBase::executeTimingDriven

The abort repeats exactly, also with one thread, so it is no race. With the
resizer's rebuffer trace on, the last driver rebuffered before it was
``u_core.u_regs.request_valid_reg/Q`` (32,710th of the pass); with that net
kept out of the rebuffering, the abort came later, after
``u_lane_array.view_finished_time[9]_reg/Q``. The fault lies in the tool's
incremental required-time search after a rebuffered net, not in one net.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Flow change
     - Result
   * - committed flow
     - 3b0219c
     - none
     - abort, first call, pass 2 (0.194)
   * - passes moved
     - 3b0219c
     - timing-driven passes at overflows 0.64 and 0.25
     - abort at 0.243
   * - no buffer pruning
     - 3b0219c
     - ``set_opt_config -disable_buffer_pruning true``
     - abort at 0.194
   * - downlink pad nets untouched
     - 3b0219c
     - ``set_dont_touch`` on ``dl_data_pad[*]``
     - abort at 0.194
   * - hold fanout untouched
     - 3b0219c
     - ``set_dont_touch`` on the 2,094 nets behind the hold registers
     - abort at 0.195
   * - one pass, second call from the start
     - 3b0219c
     - first call without timing, second call from scratch, passes at 0.64
       (and at 0.64 and 0.40)
     - abort at 0.634
   * - no timing passes
     - 3b0219c
     - ``global_placement`` without ``-timing_driven``
     - placement ends; global route -0.560 ns setup (lane 1
       ``select_port_reg`` to its baseline ring), -0.238 ns hold
   * - lanes mended only
     - lanes of 3b0219c, rest of d9aca48
     - none
     - placement ends
   * - downlink mended only
     - downlink of c58cd45, rest of d9aca48
     - none
     - placement ends
   * - qualifiers only
     - core and reset control of c58cd45, rest of d9aca48
     - none
     - abort, first call, pass 1 (0.633)
   * - uplink qualifier only
     - 3b0219c less the other qualifiers
     - none
     - abort at 0.194
   * - counter qualifier only
     - 3b0219c less the other qualifiers
     - none
     - placement ends
   * - lane qualifiers only
     - 3b0219c less the other qualifiers
     - none
     - abort at 0.630
   * - qualifiers without ``test_mode``
     - 3b0219c, qualifiers ``~adc_hold`` and ``~(datapath_hold | bist_running)``
     - none
     - abort at 0.631
   * - register copies
     - 3d84db3
     - none
     - first call ends; second call aborts at its second pass (0.193)

The qualifiers as gates on the hold bits, whose nets also feed the reset
synchronizers, are what brought the abort on. The RTL now takes them from
register copies of the bits (3d84db3), which keeps their timing and their
edge and shares no gate with the reset logic. That cleared the first call,
and the lane density pass, which resumes from where the cells stand, then
aborted at its second pass.

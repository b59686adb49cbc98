Clock nets kept inside the pair channels
========================================

The global router has no vertical track over an SRAM, so a net with pins in
two pair channels detours round the end of the column. On the tree of
d5664e0, 17 clock nets did so and made the worst hold at global route
-0.456 ns (``route-hold``). The tree stage now checks every clock net whose
driver is a tree buffer. Pins beside the column stay with their buffer,
since the channel mouths reach them directly. A buffer that stands in one
channel while its sinks are in another, or above or below the column, is
moved to its sinks, and a net with sinks in several channels gets a copy of
its buffer in each channel, driven from the same net as the original. The
nets are visited three times, because a moved buffer changes its input
net. Buffers driven by a pad or a clock gate are left alone: the first
version of the change also copied the root buffer, whose seven copies hung
on the pad's output and took 1.46 ns, and the shift hold of the chain heads
fell to -2.15 ns.

On a scratch copy of the tree, the analysis of the clock nets gave::

  before                      16 nets with sinks in two channels, 2 buffers in the wrong channel
  after three passes          5 nets left, all at the top of a tree (root and first level)

In the flow run of this record the stage reported::

  [INFO FLW-0031] clock buffers moved to their sinks: 20, copied for sinks in another channel: 44

The nets that still cross are the root's and the first level's, whose
sinks are whole subtrees.

Hold after the tree
-------------------

``repair_timing -hold`` leaves misses behind (RSZ-0064): scan data inputs
between branches of the tree, SRAM address and data inputs, whose clock
comes from the tree's macro branch, the first stages of the FIFO pointer
synchronizers in shift, and registers behind input pads. The repair stage
now puts a ``sg13g2_dlygate4sd3_1`` in front of each remaining failing pin
whose setup slack is over 1 ns, for up to six rounds::

  [INFO RSZ-0046] Found 10926 endpoints with hold violations.
      final |       5 |     161 |            0 |    +2.3% |  -1.446 | -47.056 | u_core.gen_bank[4].u_bank.head_word[22]_reg/SCD
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO FLW-0070] 614 delay cells ahead of pins that repair_timing left short of hold

Port budgets
------------

For one run the port delays counted from the registers' mean clock arrival
(``at_mean_arrival``). In the flow's session with both modes OpenSTA
measured no arrival for the first mode read, so shift's inputs there still
counted from the ideal edge, and re-reading the SDC of a mode either wrote
into the other mode or crashed OpenSTA
(``ArrivalVisitor::enqueueRefPinInputDelays``) once both modes had reference
pins. The sign-off run on that layout then failed the budgets, because at
the pads it reads them against the pin edge::

  fail input_delay/func: adc_data[0], adc_data[10], adc_data[11] and 17 more: [2.9, 6.4] ns against the pin edge
    at slow_1p08V_125C (min at most 1, max at least 4.5)

The port delays are therefore back on the clock pins, which is also what
the flow's shift view had used. The hold repair had put five delay cells on
the ``rst_n`` path in shift, which left the 7.407 ns bound of ``rst_n`` in
func at -0.03 ns. The tester holds ``rst_n`` high while patterns shift and
capture, so ``constraints/shift.sdc`` now holds it at 1 by case analysis,
and the cells are no longer inserted.

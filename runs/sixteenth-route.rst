Sixteenth to twentieth layouts: the BIST's state, gate leaves, SRAM clocks, dummy loads
=======================================================================================

The thirteenth layout (``runs/tenth-route.rst``) met setup and most bars of
release 1.4 and missed three: core_clk's spread (1.037 ns against 1.0 ns,
the SRAMs of banks 2 to 5 earliest), the fourth repair round's split of one
clock net (bank 7's lost counter, 142 ps at the typical corner) and the
worst lane tile of the decap budget (332 mV against 330 mV). The layouts
below were built with ``make global_route THREADS=8 ROUTE_THREADS=12`` in
clones of their own, and judged by the route gate
(``scripts/route_gate.py``) on the refitted estimate. Worst paths were read
with the flow's own reports and with ``report_checks`` on each
``6_0_global.odb`` (calibrated global-route estimate, func at the slow
corner).

What the fourteenth layout lost
-------------------------------

The fourteenth layout's worst path at the global route, lane 1's
``shape_channel[0]_reg`` to ``u_cfd.middle_trigger_reg``, read +0.42 ns on
the thirteenth layout's global route and -0.03 ns on the fourteenth's. Its
clock term is nearly the same on both (launch 2.56 / 2.51 ns, capture
2.37 / 2.24 ns, both free registers of the same tree); the data path took
0.31 ns more, through a different buffering by the global route's repair
(``_37699_`` and three ``wire`` buffers where the thirteenth had
``_37673_``, an inverter and a ``rebuffer``), and the capture clock's first
level took 0.13 ns less wire delay. The SRAM chains and wide gate leaves do
not touch these registers; the gate's reading moves by that much between
layouts whose tree changes elsewhere.

Gate leaves by estimated slew
-----------------------------

The slew of each clock-gate leaf net at the slow corner on the placement
estimate of the thirteenth layout's ``5_cts.odb`` was read against the
routed slew at the typical corner before its fourth round
(``flow/clock_slew.tcl`` at 100 ps, 103 nets over it). The estimate ranks
the routed nets well: bank 7's lost counter (``clkbuf_gate_232_net``,
142 ps routed) is second of 1,417 at 0.218 ns, and the next routed nets
(129, 123, 120 ps) are 8th, 1st and 4th. Cluster span alone does not rank
them: spans of 388 um routed below 135 ps while that one, 348 um, did not.
The tree stage now gives ``sg13g2_buf_8`` to every gate leaf whose
estimated slew is over 0.185 ns (``gate_leaf_slew``), before the branches
are balanced: 23 of 1,417 on the sixteenth layout, where the fourteenth's
span rule took 215.

SRAM clock chains
-----------------

The fourteenth layout's chain ahead of each SRAM's clock pin, to no more
than 0.35 ns before the gated mean at the balance step, is kept. The SRAM
read paths have room for it: at the thirteenth layout's global route the
worst path from an SRAM clock pin had +1.30 ns and the worst path into an
SRAM input +4.34 ns.

Sixteenth and seventeenth layouts
---------------------------------

Both start from the thirteenth layout's placement. The sixteenth adds the
gate leaves by slew and the SRAM chains; the seventeenth adds to that the
tree builder's ``-dont_use_dummy_load`` (setting ``cts_dummy_loads``). The
thirteenth layout carried 692 dummy loads (147 ``sg13g2_inv_1``, 157
``inv_2``, 130 ``inv_4``, 32 ``inv_8``, 36 ``sg13g2_buf_4``, 131 ``buf_8``
and 59 ``buf_16``), cells that drive nothing and switch every cycle. Clock
power is ``scripts/clock_power.tcl`` on each ``6_0_global.odb`` with the
power virus's activity from the thirteenth layout's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - Thirteenth
     - Sixteenth
     - Seventeenth
   * - worst setup, refitted estimate
     - +0.167 ns
     - +0.043 ns
     - -0.038 ns
   * - worst path
     - lane 0 divider
     - ``u_bist.element[1]`` to ``bist_address[3]``
     - ``u_bist.element[1]`` to ``bist_write_data[0]``
   * - worst hold, func / shift, before the rounds after routing
     - -0.181 / -0.245 ns
     - -0.148 / -0.148 ns
     - -0.148 / -0.165 ns
   * - overflow
     - 0
     - 0
     - 0
   * - dummy loads
     - 692
     - 692
     - 0
   * - clock power / total, virus activity
     -
     - 31.23 / 82.92 mW
     - 27.10 / 78.81 mW

The gate held both back. Without the dummy loads the clock network drew
4.13 mW less, on 164.5 against 158.2 pF of clock nets, and the balance step
read the gated means nearly unchanged (core_clk 2.172 and 2.159 ns).

The BIST's state
----------------

The worst class on the fifteenth to seventeenth layouts is the BIST's next
address and data: the BIST computes them once, through about 20 gates from
the march element and the address counter, and each pair of banks
registers them in its own channel (the RTL keeps a copy of the access
registers for each pair). The placer put the BIST's state at the column's
north-west corner, beside pair 3 (its registers' centroid at 916, 1767 um),
so the way to pair 0's channel was about 1.5 mm: on the sixteenth layout
``element[1]`` to ``bist_address[3]`` took 3.3 ns of logic and 2.3 ns of
buffered wire. The placement now holds the registers that feed the pair
registers (20 of them: the element, address counter, data bits and the
march's state) beside the column's edge at the mean height of the four pair
channels (878, 1178 um) for the lane density pass, and frees them after it,
so that the logic between them settles there too. The farthest pair channel
is then about 1.0 mm away.

Nineteenth and twentieth layouts
--------------------------------

Both rerun the placement from release 1.3's floorplan with the BIST's state
held (the placement's log: ``20 BIST state registers held at (877.9,
1178.0) um, placed at (894.6, 1900.9) um``), and build the tree with the
gate leaves by slew, the SRAM chains and no dummy loads. The twentieth adds
the fifteenth's copies of the lanes' ``select_channel`` and
``shape_channel`` registers.

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - Nineteenth
     - Twentieth
   * - worst setup, refitted estimate
     - +0.153 ns
     - -0.135 ns
   * - worst path
     - ``u_bist.element[1]`` to ``bist_write_data[1]`` (launch 2.82 ns,
       capture 1.69 ns)
     - lane 0's ``divisor[2]`` to ``doubled[19]`` (launch 2.94 ns, capture
       2.01 ns)
   * - worst hold, func / shift, before the rounds after routing
     - -0.231 / -0.231 ns
     - -0.318 / -0.318 ns
   * - overflow
     - 4 (pair channel 2's mouths, Metal3 and Metal5, horizontal)
     - 3
   * - gate leaves with ``sg13g2_buf_8``
     - 22 of 1,405
     -

The gate held both back. On the nineteenth the BIST path is now within the
setup floor, and its clock term (1.13 ns between the free element register
and the gated pair register) is most of what is left of it. On the
twentieth both registers of the worst path are free registers of lane 0's
divider; the launch reaches them through two buffer copies that the
channel step made for sinks in pair channels 2 and 3 (0.33 and 0.62 ns).
The nineteenth's overflow is one or two over capacity in six gcells at the
west and east mouths of pair channel 2, where the tenth layout's overflow
also stood.

Nineteenth layout's global route again
--------------------------------------

Two global routes ran from the nineteenth layout's ``5_cts.odb``: one with
60 congestion iterations in place of 30, and one with the global router's
adjustment on Metal3 lowered from 0.5 to 0.45 and on Metal5 from 0.15 to
0.10, which gives the router 10% more Metal3 and 6% more Metal5 where the
overflow stood.

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - 30 iterations (nineteenth)
     - 60 iterations
     - Metal3 0.45, Metal5 0.10
   * - worst setup, refitted estimate
     - +0.153 ns
     - -0.245 ns
     - +0.200 ns
   * - worst hold, func / shift, before the rounds after routing
     - -0.231 / -0.231 ns
     - -0.471 / -0.471 ns
     - -0.157 / -0.176 ns
   * - overflow
     - 4
     - 4
     - 0

The lowered adjustments passed the gate, and detailed routing started from
it::

    route-gate PASS  setup +0.200 ns against +0.107 ns, overflow 0

Its worst endpoint at the global route is the merge's ``release_time[22]``
from lane array ``pair_time[1]``, at +0.200 ns; the BIST class is above it.
The flow now carries the lowered adjustments (``flow/settings/route.tcl``),
with the placement's BIST hold, the gate leaves by slew, the SRAM chains and
no dummy loads; this layout, built in its clone, is that flow's.

Nineteenth layout, routed
-------------------------

Detailed routing took 590 s and the four repair rounds after it 719, 534,
356 and 304 s (``ROUTE_THREADS=12``). Setup and hold on the flow's slow and
fast extractions:

.. list-table::
   :header-rows: 1

   * - Round
     - setup before
     - hold before
     - setup after
     - hold after
   * - first
     - +0.101 ns
     - -0.144 ns
     - +0.148 ns
     - +0.025 ns
   * - second
     - +0.148 ns
     - -0.133 ns
     - +0.189 ns
     - +0.050 ns
   * - third
     - +0.189 ns
     - +0.050 ns
     - +0.189 ns
     - +0.050 ns
   * - fourth (clock slew)
     - +0.189 ns
     - +0.050 ns
     - +0.189 ns
     - +0.050 ns

The fourth round split nothing: before it the worst register clock pin read
116.2 ps at the typical corner, none of 12,057 over 135 ps
(``eco4_before_clock_slew.txt``: ``worst 0.1162 ns, 12057 register clock
pins, 0 over 0.1350 ns``).

Nineteenth layout, signed off
-----------------------------

``make signoff`` in its clone (outside the project folder) ran the whole
sign-off, ``signoff run -j 8``, from 17:43 to 18:47 UTC, and ended in
SIGNOFF PASS (29 passed; lock, frozen, rebuilt, levels and faults not
applicable); the project's own checks that follow it in ``make signoff``
were still running when this record was written, and their result is not
read here. Beside it a recording run of the eight measuring checks
(``--record -j 4``) ended in SIGNOFF PARTIAL with those 8 passed, as it
should, and wrote that clone's ``runs/signoff.csv``, which is not committed.
``make clock-report``, ``make decap-budget`` and ``make cell-kinds`` ran on
the build afterwards.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off extraction
     - Release 1.3
     - Thirteenth layout
     - Nineteenth layout
     - Bar of release 1.4
   * - worst setup, slow corner
     - +0.0216 ns
     - +0.1621 ns
     - +0.1887 ns
     - at least +0.107 ns: met
   * - worst hold
     - +0.0502 ns
     - +0.0508 ns
     - +0.0496 ns
     - met
   * - core_clk min / mean / max, spread
     - 2.474 / 2.958 / 3.451 ns, 0.977 ns
     - 1.732 / 2.437 / 2.769 ns, 1.037 ns
     - 1.734 / 2.449 / 2.863 ns, 1.130 ns
     - 2.5 / 3.0 / 1.0 ns: spread missed by 0.130 ns
   * - adc_clk min / mean / max, spread
     - 2.558 / 2.799 / 2.934 ns, 0.376 ns
     - 1.768 / 2.026 / 2.124 ns, 0.356 ns
     - 1.768 / 2.022 / 2.147 ns, 0.379 ns
     - met
   * - dl_clk min / mean / max, spread
     - 1.383 / 1.475 / 1.532 ns, 0.149 ns
     - 1.262 / 1.272 / 1.286 ns, 0.024 ns
     - 1.327 / 1.339 / 1.346 ns, 0.019 ns
     - met
   * - clock slew, typical corner; fourth round
     - 134.2 ps; nothing split
     - 129.4 ps; one net split
     - 116.2 ps; nothing split
     - met
   * - power / clock power in the virus window
     - 78.69 / 27.72 mW
     - 81.26 mW /
     - 77.63 / 26.39 mW
     - beside release 1.3
   * - hold buffers
     - 1,554
     - 1,253
     - 1,802
     - no more than 1,554: missed by 248
   * - static IR drop, VDD / VSS
     - 7.74 / 5.17 mV
     -
     - 9.49 / 4.80 mV
     - within the 1.6% limit: met
   * - decap budget: lanes, tiles over 120 mV, worst lane tile
     - 93.8 mV, 97 of 334, 287 mV
     - 98.9 mV, 103 of 335, 332 mV
     - 92.5 mV, 101 of 333, 249 mV
     - 120 mV, 110, 330 mV: met
   * - mutants, control
     - 26 of 30, 19 of 20
     -
     - 26 of 30, 19 of 20
     - at the bar

Every region's droop bound is within 120 mV on the nineteenth layout
(merge and banks 67.2, rest 89.3, core 85.9 mV); the lanes' clock charge
fell from the thirteenth's 97.9 to 80.9 pC per cycle. The VDD drop's worst
point is core_clk's first tree buffer, ``clkbuf_0_core_clk_pad``, at the
column's east side beside pair channel 2.

It misses two bars. core_clk's spread is 1.130 ns: the earliest registers
are bank 5's gated write-data and head registers (1.734 ns), as early as the
thirteenth layout's SRAMs were, so the SRAM chains moved the minimum by
nothing, and the latest are lane 1's gated baseline registers (2.863 ns).
The hold buffers are 1,802, against the thirteenth's 1,253. Counted by where
each chain of hold buffers ends (a script on each ``final.odb``), 881 end at
SRAM data inputs against 641 on the thirteenth, the cost of the SRAM chains'
later clock, and 845 at other cells against 560.

Twenty-first layout: early gate clusters
----------------------------------------

The nineteenth layout's flow extraction after its fourth repair round
(``scripts/clock_report.tcl`` on ``6_4_eco.odb``, func at the slow corner)
reads core_clk at 1.734 / 2.449 / 2.863 ns, a spread of 1.130 ns: the
earliest registers are bank 5's gated write-data and head registers, the
latest lane 1's gated baseline registers. On the placement estimate of its
``5_cts.odb`` the same clock read 1.660 / 2.218 / 2.463 ns (spread 0.803
ns): routing moved the late end by 0.40 ns and the early end by 0.07 ns.

The twenty-first layout, from the nineteenth's placement, adds a chain ahead
of the clock pin of each core_clk gate whose cluster arrives more than 0.55
ns before the gated mean at the balance step. One cluster was (bank 2's
``clkbuf_gate_185``, 1.644 ns against a target of 1.684 ns, one buffer), so
its tree differs from the nineteenth's by one ``sg13g2_buf_4``; its global
route read -0.124 ns with no overflow, and the gate held it back::

    route-gate FAIL  setup -0.124 ns against +0.107 ns, overflow 0

The worst path is lane 0's ``hit_time[1]`` to ``bank_word[57]``, launched at
3.21 ns and captured at 1.77 ns. The change is not in the committed flow.
Two things follow from it. The gate's reading moved by 0.32 ns for one
buffer, as it moved by 0.31 ns between the thirteenth and fourteenth
layouts on a path that neither change touched. And the worst paths of the
twentieth and twenty-first layouts, like the late end of the nineteenth's
spread, are late lane registers (2.94 and 3.21 ns at the global route), so
the late end of core_clk's lane trees is the cause to take next, for the
spread and for the setup margin alike.

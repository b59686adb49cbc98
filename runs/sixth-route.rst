Sixth layout
============

The sixth layout is built by ``make signoff`` from synthesis, in an empty
build folder, with the RTL of the fifth layout and two flow changes for the
fifth layout's clock slew misses: clock-gate clusters cut at 200 um as well
as at eight registers (8887ced), and a fourth repair round on the routed
design that splits clock nets near the typical corner's limit (4bc1844).
The bench change of 3fd4444 (a ``scan_en`` pulse in ``+test=scan``) is in
the sign-off's function checks.

Clock-gate clusters
-------------------

The fifth layout's 60 register clock pins over 150 ps at the typical corner
hung on buffers behind clock-gate copies whose clusters were cut by count
alone, up to 757 um wide. Measured on the fifth layout's tree database,
1,022 of its 1,281 clusters spanned over 60 um, 598 over 100 um, 148 over
150 um, 24 over 200 um and 8 over 400 um, and every cluster over the limit
spanned 449 um or more. A limit of 80 um gave 2,117 gate copies and 2,404
leaf buffers, about twice the fifth layout's, and that run was stopped at
the tree. At 200 um the tree stage copied the gates 1,029 times with 1,316
leaf buffers (fifth layout 994 and 1,281), and the farthest register stands
140.2 um from its buffer.

Global route
------------

Flow at 8887ced, calibrated estimate, slow corner for setup, fast for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth layout (f5819d9)
     - Sixth layout (8887ced)
   * - setup after the tree's repair
     - +0.57 ns
     - +0.055 ns
   * - setup at global route before repair
     - -1.420 ns
     - -1.083 ns
   * - setup after repair and the second global route
     - +0.075 ns
     - -0.082 ns, 6 endpoints (``pair_time[0]_reg``)
   * - hold, ``func`` / ``shift`` at the fast corner
     - -0.182 / -0.151 ns
     - -0.100 / -0.134 ns (left to the repair after routing)
   * - overflow after repair
     - 1
     - 0

The tree stage removed 39 buffers of rebuffer chains. Detailed routing
started from this database: the fifth layout had gained 0.014 ns from its
global route to its first extraction, and the repair rounds on the routed
design had closed its remaining setup.

Detailed route and repair rounds
--------------------------------

Detailed routing ended with no violation (22,192 after the first pass) and
180 antenna nets, in 29.7 minutes on 12 threads. Each round's figures are
from its own extraction with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup before
     - Hold before
     - Changes
     - Setup after
     - Hold after
     - Antenna nets after
   * - 1 (``func``)
     - -0.183 ns
     - -0.088 ns
     - 203 diodes, 255 hold buffers, 7 buffers
     - +0.108 ns
     - +0.025 ns
     - 0
   * - 2 (``func`` and ``shift``)
     - +0.108 ns
     - -0.196 ns (``shift``)
     - 2 diodes, 30 hold buffers
     - +0.108 ns
     - +0.048 ns
     - 0
   * - 3 (chains removed)
     - +0.108 ns
     - +0.048 ns
     - 16 chained buffers removed, 2 diodes, 1 hold buffer
     - +0.108 ns
     - +0.051 ns
     - 0

Clock slew on the routed database
---------------------------------

``signoff run --only clocks -D stage=6_route`` on the routed database,
before the repair rounds, read two register clock pins over the limit at
the typical corner, against 60 on the fifth layout:

::

    fail slew/func/typ_1p20V_25C: 168.29 ps (at most 150), u_core.gen_bank[4].u_bank.stored[2]_reg/CLK; 2 of 11997 pins over

All three register pins over 110 ps hang on one net of the tree builder,
``clknet_6_26_0_core_clk_pad_regs``. Its ``sg13g2_buf_16`` stands at
(1499, 1718) um beside its parent, and its sinks, three leaf buffers and
three registers, lie 450 to 700 um away at (1758 to 1948, 1351 to 1518) um;
only a load inverter of the tree builder stands beside it.

::

    u_core.gen_bank[4].u_bank.stored[2]_reg/CLK          1831.6  1351.6  168.3 ps
    u_core.gen_bank[4].u_bank.stored[8]_reg/CLK          1806.2  1370.0  167.2 ps
    u_core.u_lane_array.view_finished_time[15]_reg/CLK   1761.6  1495.2  149.9 ps

The fourth repair round (``flow/eco_clock.tcl``) splits such nets on the
routed database: on a copy of this database it read the same 168.3 ps from
the flow's own extraction and moved the six far sinks to a copy of the
buffer, driven from the parent's net.

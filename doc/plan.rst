Troon-ROC implementation plan
=============================

Troon-ROC reads 32 strips of a GEM tracking chamber. Four ADC ports deliver
10-bit samples at 5 MS/s per channel, 160 MS/s in all. Two pickoff lanes
subtract each channel's baseline, trigger on pulses and time them by digital
constant fraction. Hit words are buffered in eight single-port SRAM banks, and
a merge drains them oldest-first to an 8-lane uplink. Configuration arrives on
a 2-lane downlink, and replies return on the uplink. The behaviour at the
ports and registers is specified in the Troon-ROC interface specification;
this document gives the structure, clocking, floorplan and budgets of the
implementation.

The chip is implemented flat as one level, ``troon_roc``, in IHP SG13G2 with
the kit's standard cells, its ``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAM and its
I/O pads. The top contains the 64 pads and one instance of ``troon_core``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - ``core_clk``
     - north pad
     - 7.407 ns
     - lanes, banks, merge, uplink, downlink parser, registers, BIST
   * - ``adc_clk``
     - west pad
     - 10.0 ns
     - ADC receivers, time base, FIFO write sides
   * - ``dl_clk``
     - east pad
     - 25.0 ns
     - downlink capture and FIFO write side
   * - ``up_clk``
     - east pad, output
     - 14.814 ns
     - forwarded clock, divide-by-2 of ``core_clk``

The three input clocks are asynchronous to each other. The uplink has no clock
of its own inside the chip. A divide-by-2 flip-flop on ``core_clk`` drives the
``up_clk`` pad, and the uplink output flip-flops load only on the core edge at
which that flip-flop falls. The constraints create ``up_clk`` as a generated
clock on its output port. The output flip-flops never change at a core edge at
which ``up_clk`` rises, so the hold check at that edge is false. It is moved
back one core cycle by a hold multicycle, whose reason is the phase enable, and
an assertion in the RTL and one in the testbench hold the outputs to that
phase.

Every crossing between clocks is a two-stage synchronizer or a Gray-coded FIFO
behind a wrapper (``troon_sync``, ``troon_reset_sync``, ``troon_async_fifo``).
Each crossing and each asynchronous input is bounded by a maximum delay of one
core period (7.407 ns) that ignores clock latency, with its hold check
removed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - core, ADC, downlink, uplink
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``bist``
     - ``constraints/bist.sdc``
     - as ``func``
     - as ``func``, with ``A_BIST_EN`` of every SRAM at 1
   * - ``shift``
     - ``constraints/shift.sdc``
     - one 40 ns clock on ``core_clk``
     - ``test_mode`` 1

In test mode the ADC and downlink domains are clocked from ``core_clk``
through clock multiplexer wrappers, so one clock shifts every chain. The
``shift`` mode leaves ``scan_en`` free, so that the capture cycle (``scan_en``
0) is timed at 40 ns as well as the shift. This matters because the capture
cycle is the only place where hold between the former clock domains is
checked: in ``func`` the crossings have no hold check.

Uncertainty is 0.22 ns for setup and 0.05 ns for hold on every clock in every
mode. Timing is signed off at ``slow_1p08V_125C`` with maximum RC and at
``fast_1p32V_m40C`` with minimum RC, with 5% on-chip variation on cells and
nets. The SRAM has no view at -40 C, so its ``fast_1p32V_m55C`` view stands in
at the fast corner.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Margin left for the chip
   * - ``adc_data``, ``adc_frame``
     - ``adc_clk``
     - input delay 1.0 ns min, 4.5 ns max
     - 10.0 - 4.5 - 0.22 = 5.28 ns for pad, capture and clock insertion
       difference; 1.0 - 0.05 = 0.95 ns of hold against the clock insertion
   * - ``dl_data``
     - ``dl_clk``
     - input delay 0 ns min, 11 ns max
     - 25 - 11 - 0.22 = 13.78 ns
   * - ``up_data``, ``up_frame``
     - ``up_clk``
     - output delay 0 ns min, 6.0 ns max
     - data launched one core period (7.407 ns) before the capturing
       ``up_clk`` edge: 7.407 - 6.0 - 0.22 = 1.19 ns for the difference
       between the data and ``up_clk`` paths, both pad drivers on 5 pF
   * - scan ports, and every port in ``shift``
     - ``core_clk`` at 40 ns
     - 0 ns min, 20 ns max
     - 40 - 20 - 0.22 = 19.78 ns
   * - ``rst_n``
     - none
     - asynchronous, bounded by 7.407 ns to its synchronizers
     -
   * - ``test_mode``, ``scan_en``
     - none
     - static in each mode
     -

Budgets count from the clock edge at the clock's pad pin. Inputs are driven by
``sg13g2_buf_8`` and outputs drive 5 pF. The output pads' Liberty limits lie
below that load, so the pad pins are held to their tables' range instead.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ADC port (``troon_adc_port``)
     - 4
     - receiver, frame check, one entry per 20-cycle period, 4-entry FIFO
   * - time base (``troon_time_base``)
     - 1
     - period counter in the ADC domain, reset by ``rst_n`` only
   * - pickoff lane (``troon_lane``)
     - ``LANES`` = 2
     - baseline, trigger, constant fraction, hit window, hit word
   * - bank (``troon_bank``)
     - 8
     - SRAM circular FIFO, head register, BIST compare
   * - merge (``troon_merge``)
     - 1
     - eligibility, oldest-first selection
   * - uplink (``troon_uplink``)
     - 1
     - word and idle scheduler, CRC-16, serializer, reply queue, ``up_clk``
   * - downlink (``troon_dl_rx``, ``troon_downlink``)
     - 1
     - symbol FIFO, packet parser, CRC-16, time-out
   * - registers (``troon_regs``)
     - 1
     - configuration, counters, replies
   * - BIST (``troon_bist``)
     - 1
     - March C- over one bank pair at a time

Rates
~~~~~

Each port delivers 8 samples per 20 ``adc_clk`` cycles, one entry every 200 ns
or 27 core cycles. A lane takes one sample per core cycle. An entry holds it
for 8 cycles and the next entry starts a cycle later, so at ``LANES`` = 2 a
lane that serves two ports is occupied 18 of every 27 cycles (67%).

``LANES`` was set from the first synthesis to the count nearest the planned
31,000 cells: 34,300 cells without buffers and ties at ``LANES`` = 2, 40,437
at 4 and 51,522 at 8 (run record ``runs/synth-lanes.rst``). Most of the
excess over the plan is per-channel state that the specification requires. The uplink sends 16 words in 130 bit times of 14.814 ns,
8.31 million words per second. Back-to-back pulses on all 32 channels produce
one hit per channel every 16 to 17 samples, 9.4 to 10 million hits per
second, so the banks fill and drop in the power-virus workload, as intended.

Port FIFO
~~~~~~~~~

The specification bounds the time from a port passing an entry to its lane
taking it at 39 core cycles while both clocks run at their nominal
frequencies. At ``LANES`` = 2, counted from the ``adc_clk`` edge that writes
the entry:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles, at most
   * - first core edge after the write
     - 1
   * - two synchronizer stages and the registered empty flag, one edge more
       when the first stage resolves late, then the start of an idle lane
     - 4
   * - each entry that the lane starts ahead of it
     - 9
   * - from its start to the edge after ``entry_take``, which is registered
       at count 6
     - 8

Entries of one port are passed at least 20 ``adc_clk`` cycles apart, except
that a frame can follow the empty entry of the period before by one cycle,
which happens when a port starts sending frames (after an ADC domain reset,
for example). A port therefore passes at most two entries in any 20
``adc_clk`` cycles and at most three in any 40. With entries 20 cycles apart
at most one entry of the other port goes ahead, and a lane takes an entry at
most 1 + 4 + 9 + 8 = 22 core cycles after its write. The worst case is both
ports of a lane passing an empty entry and then a frame one ``adc_clk`` cycle
later. The lane is idle then, because the entries before were passed at least
20 ``adc_clk`` cycles earlier, and the four entries start 9 cycles apart. The
last one is taken at most 1 + 4 + 27 + 8 = 40 core cycles after the first
write, and so at most 38.65 after its own, which is 10 ns (1.35 core cycles)
later.

The read side of a FIFO leaves reset two core edges after the ADC domain and
reads at the third, at most 4 core cycles (29.6 ns) after it, while the
write side accepts its first entry at the fourth ``adc_clk`` edge (40 ns).
The release of an ADC domain reset therefore adds no wait.

The write side sees a removal through its own synchronizer at most 5
``adc_clk`` cycles later, so an entry keeps its place for at most
39 x 7.407 + 50 = 339 ns, 34 ``adc_clk`` cycles. Four entries of a port span
at least 41 ``adc_clk`` cycles, so the FIFO never holds more than three and
one of its four places is spare.

Order of hits
~~~~~~~~~~~~~

Every hit closes exactly 16 periods after its coarse time, so each lane hands
its hits to the banks in time order. A lane finishes the entry with time
``T`` only after every hit that closes in it has reached its bank, and from
then on every later hit has a coarse time above ``T - 16``. The merge
therefore releases a head with time ``tc`` once every running lane has
finished ``tc + 16``. A bank that holds hits but has not yet loaded its head
register blocks all releases, so no older hit can hide in an SRAM. Lanes of a
port in reset take no part, so stored hits drain during an ADC domain reset.
Each port's finished time is registered once before the pairs of ports are
compared, because the lanes of a pair stand far apart. The release then lags
the banks by two cycles, which holds a head longer but never releases it
early.

Merge latency
~~~~~~~~~~~~~

The specification allows 10 core cycles from a head becoming the oldest
eligible head to the first bit time of its word. Edge 0 below is the core edge
at which the head register or the release time first makes the head the
oldest eligible one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - head or release time visible to the merge
   * - 1
     - eligibility of the 8 heads and the 28 pairwise age bits registered
   * - 2
     - winner registered as ``head_take``
   * - 3
     - hit register loaded, bank head cleared
   * - 4 or 5
     - first edge at which ``up_clk`` falls: ``up_frame`` rises with bits 63:56

A CRC starts only at the first free bit time after a word, so when the head
becomes eligible at or after the end of a word the CRC overlaps edges 1 to 3
and the word still starts at edge 4 or 5. The worst case, with an early CRC
starting just before, is 7 cycles. An assertion in ``troon_merge`` checks the
bound in every simulation.

From outside, the specification bounds an isolated hit at 64 core cycles from
the last bit of the latest frame with time ``tc + 16`` among the four ports,
or from the end of the period for a port with no frame in it (the reference
edge below). Edge ``S`` is the core edge at which a lane starts the last of
its entries with that time, at ``LANES`` = 2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - ``S``
     - the lane starts the entry (count 0)
   * - ``S`` + 8
     - last slot (count 7) leaves the sequencer, entry taken from the FIFO
   * - ``S`` + 12
     - last slot's hit word and the port's finished time registered
   * - ``S`` + 13
     - hit in its bank's head register, port view registered
   * - ``S`` + 14
     - pair compare registered
   * - ``S`` + 15
     - release time registered, edge 0 of the table above
   * - ``S`` + 22
     - latest first bit time of the word, a CRC included

A frame's entry is written 10 ns (1.35 core cycles) after the reference edge,
and an empty entry at it. By the steps of the section Port FIFO, ``S`` lies
at most 1 + 4 + 9 = 14 core cycles after that write when the entry of the
lane's other port goes first, so the word starts at most 1.35 + 14 + 22 =
37.35 core cycles after the reference edge. The worst case is both ports of
a lane passing an empty entry with time ``tc + 15``, at the start of period
``tc + 16`` and so no later than the reference edge, and a frame with time
``tc + 16`` one ``adc_clk`` cycle later. The last of the four entries then
starts at most 1 + 4 + 27 = 32 core cycles after the reference edge, and the
word at most 32 + 22 = 54 core cycles after it. That bound is 57 with the
specification's 10 cycles in place of 7, and both lie within 64. At
``LANES`` = 4 and 8 a lane serves one port, and the bound is lower. The
testbench run ``latency`` checks every isolated hit against 64 cycles from
the reference edge. Its worst of 21 hits was 27.4 core cycles
(``signoff run signoff/troon_roc.toml --only bench`` on fe274f7), in a run
whose two ports of a lane end their frames 5 or 15 ``adc_clk`` cycles apart.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each domain. CONTROL bit 0 holds the ADC receivers in reset,
and CONTROL bit 1 or a BIST run holds the lanes, the banks' pointers and the
merge. The register file, the uplink with its reply queue, the downlink and
the time base are reset by ``rst_n`` only. Each port FIFO is reset as a whole
when either of its sides is reset. In test mode every domain's reset comes
straight from ``rst_n``.

A hold bit clears its logic through the asynchronous set of a synchronizer,
part way through the core cycle after the bit's edge, and static timing
follows no path through a clear arc. The uplink, the accepted-sample
counters and, during an ADC hold, the lanes keep running, and they take the
held logic's outputs behind copies of the hold bits: the uplink takes
``hit_valid`` and the accepted-sample counters take the lanes' counts only
while no datapath hold or BIST run is set, and the lanes take the port
FIFOs' entries only while the ADC hold is clear. The copies are registers
of their own, loaded at the same edge as the bits, so these gates act on
timed core paths and share no gate with the reset logic.

The downlink FIFO writes each symbol at the ``dl_clk`` edge that samples it,
so that a stopped ``dl_clk`` holds back no symbol. Its write side opens two
edges after ``dl_rst_n`` without a second synchronizer, because the core
reset is asserted only together with ``dl_rst_n``, so the first symbol
written is that of the fourth edge after ``rst_n`` rises.

Memories
--------

The eight banks use ``RM_IHPSG13_1P_256x64_c2_bm_bist``, each 784.48 um by
118.78 um, with every signal pin on Metal2 along one long edge. Clock to data
out is 5.15 ns at the slow corner, so ``A_DOUT`` is registered right at the
pins, which leaves about 1.4 ns for the wire and the register's setup. Hold on
the SRAM inputs is about 1 ns at the slow corner, so they are driven from
flip-flops and hold buffers are expected in the bank channels. ``A_BM``,
``A_BIST_BM`` and ``A_DLY`` are tied high. Both ports' enables are held low in
test mode and in the cycle on either side of a change of ``A_BIST_EN``.

Floorplan
---------

Size
~~~~

Utilization counts standard cells (without fill, taps and decap) and macros
over the whole core, on the routed design. The eight SRAMs cover
8 x 784.48 x 118.78 um = 0.745 mm2. On the third routed layout the standard
cells covered 1.234 mm2 in 53,311 instances, 54.5% of a 1,905.12 um core.
At 53% that needs a square core of 1,932.5 um, and the side is taken as
64 x 30.24 um = 1,935.36 um (52.8% on those figures). The step of 30.24 um
is the least common multiple of the site width (0.48 um) and the row height
(3.78 um). The RTL changes of the fourth layout add about 1,000 cells, which
the 0.9 points of margin between 52.8% and the 53% target do not fully
carry, so the routed utilization is measured again on every layout.

The pad ring takes 70 um of seal-ring offset, a 70 um bond pad, the 180 um
pad and the core ring (2 + 8 + 2 + 8 um with 3 um of clearance), 343 um in
all. The core origin sits on the 30.24 um grid at 362.88 um, and the die is
rounded up to whole microns, 2,642 um square (6.98 mm2). Each edge then has
about 1,980 um of pad row between the corner cells, and the longest edge
holds 17 pads of 80 um (1,360 um), so the pads are spread with fillers. On
the south and east edges no pad faces the keep-out.

Pads
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order
     - Count
   * - west (south to north)
     - IOVDD, IOVSS, VDD, VSS, ADC port 0, ``adc_clk``, ADC port 1
     - 15
   * - north (west to east)
     - ADC port 2, ADC port 3, VDD, VSS, ``core_clk``, VDD, VSS, IOVDD, IOVSS
     - 17
   * - east (north to south)
     - ``dl_clk``, ``dl_data[1:0]``, VDD, VSS, IOVDD, IOVSS, ``up_clk``,
       ``up_frame``, ``up_data[7:0]``
     - 17
   * - south (west to east)
     - VDD, VSS, IOVDD, IOVSS, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - 15

An ADC port is ``adc_data[4p+3:4p]`` and ``adc_frame[p]``. The ADC ports sit
near the north-west corner so that the ADC clock tree stays short. No core
supply pad lies in the south-east quarter, and the uplink pads face the core
just north of the keep-out.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The SRAMs form a column in the middle of the core, four pairs stacked from
south to north. Pair ``P`` holds banks ``2P`` and ``2P + 1``, with bank ``2P``
below. The lower SRAM is mirrored so that both face a shared channel of 110 um,
which holds both banks' logic and registers; at 90 um the channels of the
middle pairs overflowed once the read registers stood at the SRAM pins
(``runs/fourth-route.rst``). Pairs are 41 um apart.
At ``LANES`` = 2 each lane writes two pairs and sits between them: lane 0 in
the west strip between pairs 0 and 1, lane 1 between pairs 2 and 3 near the
ADC ports of the north edge. The merge sits in the east strip at the east mouths, the uplink
below it next to the uplink pads, and the downlink, registers and BIST in the
north-east.

The global router reads no vertical track over an SRAM on Metal2 or Metal4,
although the view leaves gaps between its Metal4 supply straps, and Metal5
runs horizontally. A net that joins two pair channels therefore has to run in
the strips beside the column. The gaps between pairs and a band of 60 um
above and below the column take no cells, and every net that joins two
channels, or a channel and the area above the column, is buffered at each
channel's mouth on the driver's side, so that its long wire lies beside the
column (run record ``runs/route-column-fix.rst``).

Three kinds of register drive loads spread far beyond their own
neighbourhood: each lane's ``select_port_reg``, which selects the read of
both baseline rings, the two BIST expected bits, each feeding 256
comparators in all eight banks, and the BIST's March element register,
which feeds the address and data registers of all four pairs. On release
1.3 the select register stood 190 to 540 um from its ring's muxes and took
1.33 ns from its clock to the first mux gate, and an expected bit took 3.4
ns of buffers before its first compare gate. After global placement each
such register gets a copy for every group of its loads that lies more than
100 um from it, a group spanning at most 300 um, placed at the group's
centre (``flow/place.tcl``). A copy takes its original's data, reset and
clock, and is chained for scan like any flop, so in functional mode it holds
the original's state; the sign-off's equivalence check proves the copies as
cloned registers. The RTL is unchanged, and the worst-path report of release
1.3 is the reason (run record ``runs/cause-study.rst``).

The BIST's next address and data are computed once and registered by each
pair in its own channel, so copies of the element register do nothing for
them: the logic between it and the pair registers is what runs far. The
placer put the BIST's state at the column's north-west corner, about 1.5 mm
from pair 0's channel. After global placement the registers that feed the
pair registers are held beside the column's edge, 60 um out, at the mean
height of the four pair channels, for the lane density pass, and freed
after it (``flow/place.tcl``), so that the farthest pair channel is about
1.0 mm from the state (run record ``runs/sixteenth-route.rst``).

The lane array's release logic compares the four ports' finished times in
pairs and then the two pairs. Its view, pair and release registers are held
in one block, eight to a row, for the lane density pass, at the mean position
of the pair and release registers after the first global placement (off the
SRAM column where that mean falls on it), and the gates of the compare start
spread over the block; the registers are free again afterwards
(``flow/place.tcl``). Placed freely, the view registers of ports 0 and 1
stood on both sides of the column and the compare's carry crossed it twice
(run record ``runs/twenty-second-layout.rst``). Global placement weighs a
placement blockage as density only, so any cell that it leaves over one is
moved to the blockage's nearest edge inside the core before legalization.

The south-east corner of the core, 300 um square, holds no cells, no routing
and no grid below TopMetal2. It is kept for the process monitor of the analog
group.

Power grid
----------

Standard-cell rails are on Metal1. Straps run on Metal5 (horizontal),
TopMetal1 (vertical) and TopMetal2 (horizontal), with a core ring on TopMetal1
and TopMetal2 fed by five VDD and five VSS pads. Metal5 straps cross the SRAMs
to reach their Metal4 supply pins. Only TopMetal2 crosses the keep-out, so the
supply current of the south-east corner, next to the uplink, detours around
it on the upper layers. Signals use Metal1 to Metal5.

The limit is 2% static drop on each rail at 1.25 times the power-virus power.
Static drop is linear in current, so the drop at the virus power itself is
held to 2% / 1.25 = 1.6%, which is 19.2 mV of the 1.2 V typical supply. The
chip is flat, so the whole budget belongs to one level.

Decoupling capacitance
----------------------

Decap fills every free site of the core. The finish places
``sg13g2_decap_8`` and ``sg13g2_decap_4`` after the last repair round, and
plain fill only in the gaps of one to three sites that no decap cell fits.
Decap therefore never takes a site that a hold buffer or an antenna diode of
the repair rounds needs, and the route and the timing that those rounds
close are not touched. Signals are routed on Metal2 to Metal5, so the only
routed Metal1 is the Via1 pads on the cells' pins. The router never sees the
decap, so a decap whose Metal1 comes within 0.22 um of such a pad (M1.e) is
replaced by plain fill of its width.

The budget sets the charge that each region draws in one core cycle of the
power virus against the capacitance there. The charge is the instance power
of the sixth layout's sign-off in the virus window over 1.2 V and 135 MHz
(run record ``runs/decap-budget.rst``). The capacitance is the
decap, 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``,
and the cells' own, both simulated between the rails on the kit's cell
netlist at the typical corner. The cells and nets that switch in the cycle
do not count. Regions are 100 um tiles, each owned by the region with most
logic area in it, and a clock cell's charge counts where it stands. The
droop bound takes a whole cycle's charge from that capacitance alone, with no
help from the grid, and its target is 120 mV, 10% of the typical supply.
``make decap-budget`` gives the table for a final database.

.. list-table::
   :header-rows: 1

   * - Region
     - Charge per cycle (clock share)
     - Own capacitance
     - Decap in every free site
     - Droop bound
     - Decap needed for 120 mV
   * - lanes
     - 246.8 pC (109.8)
     - 338 pF
     - 1,147 pF
     - 166 mV
     - 1,719 pF
   * - merge and banks
     - 76.8 pC (59.4)
     - 227 pF
     - 639 pF
     - 89 mV
     - 413 pF
   * - rest
     - 131.9 pC (71.6)
     - 222 pF
     - 1,156 pF
     - 96 mV
     - 878 pF
   * - core
     - 456.2 pC (241.6)
     - 786 pF
     - 3,685 pF
     - 102 mV
     - 3,016 pF

The core needs 3.0 nF of decap, 82% of what its free sites hold, so no site
is held back. The budget is an estimate. The SRAMs' internal capacitance and
the wells are not counted, no dynamic IR analysis is run, and sign-off
judges static drop only.

Since every free site gets decap, a region's decap is set by where its cells
stand. In release 1.2 the lanes' 109 tiles stood at 59% density (logic over
logic, decap and fill), 74 of them at 60% or more, and held 1,085 pF against
the 1,725 pF that their 247 pC per cycle needs, a bound of 174 mV (run
record ``runs/lane-charge.rst``). Their tiles had to hold about 0.71 mm2 of
free sites once routed, against 0.44 mm2. Two changes give the room:

* Global placement runs at a density of 0.5 and then again, from where the
  cells stand, with a density limit over each 100 um tile whose named cells
  are mostly the lanes', and over the tiles beside them that hold no other
  region's cells. The limit of 0.62 fills such a tile to about 31%
  (``flow/place.tcl``). Both runs weight nets by timing with the resizer's
  changes discarded; the second does so once, at its start, because its
  later passes aborted in the tool's required-time
  search (run record ``runs/twenty-second-layout.rst``). The lanes spread into the tiles round them and into
  the core's empty edges. Lane 0 stays in the west strip below the ADC
  ports, and lane 1 east of the column, now reaching further south along
  it. The pair channels keep their own limit, 0.54, so they fill to 27% as
  before. A limit over the lanes alone, at a place density of
  0.6, packed the rest of the core to 60% in its tiles and left it short in
  turn, so the place density is lowered too.
* The tree builder chose ``sg13g2_buf_16`` for all 1,096 tree buffers, which
  drew 32.2 mW of the virus's 39.1 mW of clock power. The tree now takes
  ``sg13g2_buf_8`` between levels and ``sg13g2_buf_4`` at the leaves (see
  Clock trees), and the root keeps ``sg13g2_buf_16``.

``make decap-room`` gives each region's free sites in pF of decap on a
database before the finish, at 2.445 fF/um2. On release 1.2's routed
database it gave the lanes within 1% of the decap that the finish placed.
From placement to routing the lanes' tiles lost 0.06 mm2 of free sites to the
tree and the repairs, which the room at placement must allow for.

On the eighth layout the lanes' 149 tiles hold 2,014 pF against a charge of
221 pC, a bound of 94 mV, and every region is within 120 mV (run record
``runs/eighth-route.rst``). The ninth layout gives 94 mV as well (run
record ``runs/ninth-route.rst``); it is release 1.3, whose decap budget
puts the lanes at 93.8 mV, merge and banks at 63.5 mV and the rest at 95.0
mV, with 97 of 334 tiles over 120 mV on their own against 151 of 296 in
release 1.2 (``runs/release-1.3-compare.rst``). The smaller tree made core_clk's and adc_clk's
insertion about 0.4 ns and 0.9 ns longer, beyond the targets of the section
Clock trees.

The south-east keep-out's placement blockage is 5 um wider than the
keep-out, because the lanes now reach it and global placement left cells
straddling its edge, whose implant the stream then found inside it.

Clock trees
-----------

Each input clock gets its own tree, built with at most 8 sinks per buffer
because the kit's Liberty limits fanout to 8. The root and the levels below
it are ``sg13g2_buf_16``, placed up to 400 um apart, and the leaves
``sg13g2_buf_4``. A leaf drives at most 8 sinks within 60 um, the load that
the buffer behind a clock gate drives within the slew limit, and the small
leaves keep the tree's share of the clock charge low (section Decoupling
capacitance). Wires of a few hundred microns are short against a
``sg13g2_buf_16``'s drive, so the larger level buffers take levels out of
the tree rather than add charge: on release 1.3's placement the tree stage
put core_clk's gated mean at 2.14 to 2.37 ns against 2.79 ns with
``sg13g2_buf_8`` every 250 um, for 0.3 to 3.1 mW more clock power with the
power virus's activity (``scripts/clock_power.tcl``, run record
``runs/cause-study.rst``). At 600 um a level net drove up to eight buffers
over 1.0 to 1.8 mm, and neighbouring free and gated registers arrived up to
0.6 ns apart.

The way from each clock pad to its tree is short and driven. A
``sg13g2_buf_16`` beside the core_clk pad drives the roots alone, and a
second one beside it drives the clock multiplexers' test inputs, which only
test mode uses; on release 1.3 they shared one net of 2,923 um. The tree
builder moves the driver of each tree to the tree's root, which left the ADC
pad driving 1,165 um to its multiplexer and the ``sg13g2_mux2_2`` driving 990
um to the roots. After the tree each multiplexer goes back to the core's
edge beside its pad, and a ``sg13g2_buf_16`` beside it drives the way to the
roots. The tree builder puts each root at its sinks' centre, which lies in
pair channel 2, and a net from there to level buffers in other channels
leaves through the channel's mouths: on the twelfth layout core_clk's free
root drove four of them over 6 mm of global route, 1.67 ns to the farthest.
A root inside the column therefore moves beside it, 20 um from its edge on
the side of its driver, at the same height. The test inputs of the clock
multiplexers are kept off the core tree while it is built and joined
afterwards, which keeps the test-mode insertion of the ADC and downlink
domains short. After the tree the constraints are read again with the tree
built, so that port budgets follow it, and setup and hold are repaired with
``func`` and ``shift`` loaded together, since a tree built for ``func`` alone
left hold misses of up to 1.6 ns in ``shift``. The forwarded clock is judged
with one corner loaded at a time, because with two corners OpenSTA mixes the
latencies of the generated clock.

Every tree has the same shape below its root: the tree builder's buffer
levels from the root to leaf clusters of at most 8 sinks within 60 um, and
one leaf cell per cluster, a buffer for free registers or a clock gate for
gated ones. A clock gate that enables more than 8 registers is copied before
the tree is built, once for each cluster of its registers, and each copy is
placed at its cluster's centre with a ``sg13g2_buf_4`` beside it that drives
the cluster (``flow/clock_gates.tcl``). A gate's clusters never span two
regions of the column (the west and east sides, a pair channel, north and
south of the column), and each spans at most 200 um in x and in y. On the
fifth layout, whose clusters were cut by count alone, a few of a bank's head
registers that stood in the next pair channel formed clusters up to 757 um
wide, and their clock slew reached 207.5 ps at the typical corner. In that
layout 24 of 1,281 clusters were over 200 um, and all of those over the slew
limit were over 449 um. The gates' outputs are left out of the nets that the
tree builder builds, so that no subtree grows below a gate. The buffer is
needed because ``sg13g2_slgcp_1``, the only clock gate of the kit, reaches
the 150 ps clock slew limit of the typical corner at about 30 fF, and a
cluster of 8 registers loads it with about 37 fF. The gates' enable and
scan-enable nets are repaired once the copies stand, with the case analysis
of ``scan_en`` and ``test_mode`` lifted. On the third layout each gate got a subtree of
its own, two or three buffer levels deep, and the free registers were padded
to the gated ones' latency, which put core_clk's mean insertion at 3.2 ns
and its spread at 2.0 ns. The tree builder still counts a gate as a macro
sink, one buffer deeper than a free leaf, so after the tree buffers ahead of
each free branch's root bring its registers' mean arrival to that of the
gated registers, and buffers ahead of each clock multiplexer's test input
bring the ADC and downlink trees to core_clk's mean in test mode.

Three rules of the tree stage came from the thirteenth layout (run record
``runs/sixteenth-route.rst``). The SRAMs hang on the gates' branch without a
gate behind them and so arrive earliest; a chain of ``sg13g2_buf_4`` ahead
of each SRAM's clock pin brings it to no more than 0.35 ns before the gated
registers' mean at the balance step, since four SRAMs set core_clk's spread
to 1.037 ns on that layout and the SRAM read paths had 1.3 ns of setup to
spare. A clock-gate leaf whose placement-estimate slew at the slow corner
is over 0.185 ns at any of its sinks takes a ``sg13g2_buf_8`` in place of
its ``sg13g2_buf_4``, before the branches are balanced: that estimate
ranked the one net that the fourth repair round had to split second of
1,417, where the cluster's span did not rank it. The tree builder adds no
dummy loads (``-dont_use_dummy_load``): the 692 that it added on the
thirteenth layout's placement drove nothing and cost 4.13 mW of the virus's
clock power at the global route.
On the nineteenth layout, signed off in its clone, the SRAM chains moved
core_clk's minimum by nothing, since bank 5's gated registers arrived as
early (1.734 ns), and their later clock cost 240 hold buffers at SRAM data
inputs (1,802 in all against release 1.3's 1,554); the spread, 1.130 ns, is
set by those early clusters and by lane 1's gated registers at 2.863 ns, and
the late end of the lane trees is the cause to take next. The chains stay in
the flow until a layout without them is measured.

The targets at the slow corner, on the sign-off's extraction of the routed
design and measured by ``make clock-report``, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, mean
     - Insertion, maximum
     - Spread (maximum less minimum)
   * - core_clk
     - 2.5 ns
     - 3.0 ns
     - 1.0 ns
   * - adc_clk
     - 2.5 ns
     - 3.0 ns
     - 0.5 ns
   * - dl_clk
     - 2.0 ns
     - 2.5 ns
     - 0.3 ns

The spread counts every register, gate and SRAM of the clock, whether or not
they exchange data. Setup between two registers sees only the part of the
spread that is not common to both paths.

On the twenty-second layout, the mended RTL's (``runs/clock-report.txt``,
func), core_clk reads 1.911 / 2.316 / 3.309 ns (minimum, mean, maximum) with
a spread of 1.398 ns, so its maximum and spread miss the targets; adc_clk
reads 1.740 / 1.974 / 2.084 ns (0.344 ns) and dl_clk 1.197 / 1.201 /
1.215 ns (0.018 ns), both within them.

No clock net below the first level of a tree may join two pair channels,
for the same reason as the signal nets: its wire would detour round the
column and arrive late at its registers. After the tree is built, a buffer
that stands in one channel for sinks in another is moved to its sinks, and a
net with sinks in several channels gets a copy of its buffer in each of them
(run record ``runs/clock-channels.rst``). The tree builder keeps each branch
point one segment length from its parent (about 113 um at the last level),
also where it slides a point off an SRAM, so a buffer of the last level can
stand hundreds of microns from its sinks. Before the channel step, each
buffer of the last level that stands outside the bounding box of its sinks
is therefore moved to the box's centre, or to the sink nearest the centre
where an SRAM or a blockage lies under it (run record
``runs/tree-placement.rst``). The upper levels stay where the tree builder
put them, because moving them too lengthened the nets below the roots and
made core_clk's mean insertion 0.14 ns later. The channel step counts no
dummy load of the tree builder as a sink. The pins that timing repair leaves
short of hold (scan data between branches of the tree, SRAM inputs, the
first stages of the pointer synchronizers in ``shift``) get delay cells
where their setup slack allows it. After repair at global route the whole
design is routed globally again, and the stage fails if a net keeps guides
away from its pins. The global router runs up to 30 congestion iterations:
ten left the tenth layout with 8 gcells of overflow at pair channel 2's east
mouth, one or two over a capacity of 20, and the fifteenth iteration cleared
them.

Every stage estimates wires with the RC that ``scripts/calibrate_rc.py``
fitted to the detailed routes of the seventh to ninth layouts and their
extractions at the sign-off's rules, with the global routes of the same
netlists (run record ``runs/estimate-refit.rst``): per-layer resistance and
capacitance for the length that the global route gives each layer, cut
resistances per via of the estimate, and the corner's capacitance scaling.
The estimate's Metal2 carries the pin connections of every gcell and came
out 1.5 times the routed Metal2, which the fit takes out. The first fit, on
the third layout alone, read the worst setup 0.18 to 0.28 ns below the
final result on the seventh to ninth layouts, and the refit reads it 0.09 ns
below to 0.03 ns above. Repair at global route keeps a setup margin of 0.2
ns. Detailed routing starts only from a global route with no overflow and a
worst setup of at least -0.067 ns on that estimate (``scripts/route_gate.py``
holds the route stage back otherwise), so a layout that reads below is
fixed at placement or in the tree, not in the rounds after routing. The
floor is the ninth layout's reading on the refitted estimate, the lowest
from which a layout has closed after routing (+0.022 ns signed off); it was
+0.107 ns until the twenty-second layout (run record
``runs/twenty-second-layout.rst``).

Four rounds of repair follow detailed routing, each on the sign-off's
extraction, which runs in a session of its own. The first round
(``flow/eco.tcl``) repairs ``func``, the second ``func`` and ``shift``
together and gives a clock net whose sinks lie on both sides of the SRAM
column a second buffer on the side with fewer of them, and the third removes
chains of rebuffer cells and repairs once more. The fourth
(``flow/eco_clock.tcl``) reads the clock slew of every register clock pin at
the typical corner in a session with that corner alone
(``flow/clock_slew.tcl``), and splits each clock net with a pin over 135 ps,
15 ps below the limit: the sinks nearer to the slow pins than to the net's
driver move to a copy of the driver, placed among them and driven from the
driver's input net, so that they stay at the same level of the tree. The
sixth layout's routed database had one such net, whose buffer stood beside
its parent, 450 to 700 um from its sinks. Each round then repairs setup and
hold on the calibrated estimate of every net. Setup is repaired to a
margin of 0.15 ns, so that the rounds do not stop just above zero, as they
did at +0.022 ns on release 1.3. Antennas get a diode beside
each failing gate pin. Only the nets of new, moved or resized cells and nets
whose pins changed lose their wires, and the router resumes on the rest.
Where such a route ends with violations, the whole design is routed again
from its guides.

Port budgets are pin timing: each port delay counts from its clock's edge
at the clock pad, so the tree's insertion is inside the budget.

Test
----

Full scan with four balanced chains, whose lengths differ by at most one
flip-flop, starts and ends at the south pads and shifts at 25 MHz. Clock gates
are ``sg13g2_slgcp_1`` behind ``troon_clock_gate`` with ``scan_en`` as test
enable. The scan outputs are ``scan_out = test_mode & tail`` through one kit
AND gate each, so they are constant in ``func`` and ``bist``. The SRAMs are
not in the chains. The March C- BIST tests the eight banks at 135 MHz, one pair
at a time, because testing all eight together would draw about 61 mW in the
SRAM column, more than the power virus puts there, while one pair draws about
15 mW.

Placement and clock tree at LANES = 2
=====================================

The first placements of the real RTL with ``constraints/func.sdc`` missed
setup by far, and each miss had a cause in the flow rather than in the RTL.

``scan_en`` was never buffered. It reaches 11,912 scan flip-flops and clock
gates, and ``repair_design`` skips nets that case analysis holds constant, so
``shift`` read -186.9 ns. The flow now lifts that case analysis while it
repairs. Long single-driver fanout chains then gave -8.5 ns in ``func``;
timing-driven global placement and ``repair_timing`` after placement brought
it to +0.08 ns. The forwarded clock read about 5 ns wrong twice: before the
tree its source latency is missing, so the flow sets the measured divider and
pad delay as its source latency, and with both corners in one session its
latencies mix, so the uplink ports are left out of the repair sessions and
every report loads one corner.

After the tree, ``shift`` showed -1.64 ns of hold with the tree built and
repaired in ``func`` alone. Repair now loads ``func`` and ``shift`` together.
The clock-gate enables of the channel registers missed setup by 0.155 ns
behind the downlink payload register until the tree's buffer distance went
from 100 um to 250 um.

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Setup WNS, slow
     - Setup TNS
     - Hold WNS, fast
   * - ``4_place``
     - func, bist
     - +0.102 ns
     - 0
     - -0.292 ns (ideal clocks, SRAM inputs)
   * - ``4_place``
     - shift
     - +10.817 ns
     - 0
     - +0.120 ns
   * - ``5_cts``
     - func, bist
     - +0.050 ns
     - 0
     - +0.047 ns
   * - ``5_cts``
     - shift
     - +8.082 ns
     - 0
     - +0.046 ns

Each line comes from ``make report-modes`` (one session per mode and corner,
platform RC estimate, 5% derates from the constraints, 0.22 ns setup
uncertainty) on the flow of commit a43bc5d. The placed design holds 43,087
cells in 1.020 mm2; the tree stage adds 1,836 hold buffers and brings the
cells to 1.197 mm2, 53.5% of the 1,905 um core with the SRAMs. Core clock
insertion is 2.5 to 3.6 ns.

``signoff --early`` on the placed database passed lock, sdc (34 items),
constrained (26) and exceptions (3), with a note that the hold multicycle
of the uplink outputs needs the project's own proof: the assertion in
``troon_uplink`` and the testbench's check at the ports hold the outputs to
the falling edge of ``up_clk`` in every run.

Not checked at this stage: the skew of the registers at the ports against the
sign-off rule, and any timing with extracted parasitics.

Troon-ROC integration notes
===========================

Troon-ROC is delivered as a complete die with its pad ring, seal ring and
fill. This page lists what chip integration and the board need from it.

Pads
----

The die carries 64 pads of the IHP SG13G2 I/O library, with a 70 um bond pad
outside each. Signal inputs use ``sg13g2_IOPadIn``, the uplink outputs
``sg13g2_IOPadOut16mA`` and the scan outputs ``sg13g2_IOPadOut4mA``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order
   * - west, south to north
     - IOVDD, IOVSS, VDD, VSS, ``adc_data[3:0]``, ``adc_frame[0]``,
       ``adc_clk``, ``adc_data[7:4]``, ``adc_frame[1]``
   * - north, west to east
     - ``adc_data[11:8]``, ``adc_frame[2]``, ``adc_data[15:12]``,
       ``adc_frame[3]``, VDD, VSS, ``core_clk``, VDD, VSS, IOVDD, IOVSS
   * - east, north to south
     - ``dl_clk``, ``dl_data[1:0]``, VDD, VSS, IOVDD, IOVSS, ``up_clk``,
       ``up_frame``, ``up_data[7:0]``
   * - south, west to east
     - VDD, VSS, IOVDD, IOVSS, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``

Within a bus the pads run from the high bit to the low bit in the direction
given. The core supply is 1.2 V on five VDD and five VSS pads, none of them in
the south-east quarter of the die. The I/O supply is 3.3 V on four IOVDD and
four IOVSS pads.

Board conditions
----------------

The timing is signed off with every input driven by the equivalent of an
``sg13g2_buf_8`` and every output loaded with 5 pF. The budgets at the pads
are those of the plan: ADC data 1.0 ns to 4.5 ns after ``adc_clk``, downlink
data up to 11 ns after ``dl_clk``, uplink data valid from 6.0 ns before the
rising edge of ``up_clk`` to that edge, and scan ports 20 ns at 25 MHz.
The budgets count from the clock's edge at its pad.
``test_mode`` and ``scan_en`` must be tied low in operation. In test mode the
tester must hold ``rst_n`` high while patterns shift and capture, and pulse
it only between patterns, since its timing against ``core_clk`` is not
checked in ``shift``.

The south-east corner of the core, 300 um square, holds no cells, routing or
grid below TopMetal2. It is reserved for the analog group's process monitor,
which can use TopMetal2 only across it.

Views
-----

``make views`` writes the hand-off views under ``build/troon_roc/views/``
from the final database: the GDS with seal ring and fill, the LEF abstract,
the Liberty timing model at each corner, the Verilog netlist, the SPEF of each
RC corner, and the SDC of each mode. None of them is committed.

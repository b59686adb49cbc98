Global route after the column fixes
===================================

The congestion over the SRAM column had one cause in the router's model. The
global router takes the obstruction of each SRAM layer as one box over the
whole macro, so it reads no vertical track across an SRAM on Metal2 or Metal4,
although the SRAM view leaves gaps of 3.3 um between its Metal4 straps every
11.24 um. Metal5 runs horizontally, so every net that had to go north or south
within the column's width overflowed. The congestion report of the tree
database (one congestion iteration, Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15) shows it::

  violation type: Vertical congestion
  comment: capacity:0 usage:1 overflow:1
  8951 of the vertical congested gcells over the SRAMs, 8936 of them with capacity 0

Of a vertical overflow of 32,090, 27,177 lay over the macros. The nets that
crossed them were of three kinds. The BIST sequencer's address, data and
enables reach the BIST pins of all eight SRAMs, and the buffer trees that
repair built for them ran from channel to channel. The lanes' write data reach
the write registers of four banks in two pairs. Bank logic had also been
placed in the 40 um gaps between pairs and in the strips just above and below
the column, from where it reaches its own SRAM's pins across that SRAM (banks
0, 1, 6 and 7 led the list).

Two changes went in. The gaps between pairs and a band of 60 um above and
below the column take no cells (``flow/floorplan.tcl``). After placement
repair, every signal net that joins two pair channels, or a channel and the
area above the column, gets one buffer for each channel's loads at that
channel's mouth on the driver's side (``flow/place.tcl``, 419 buffers), so
that the wire between channels runs in the strip beside the column. Only 50
nets of the tree database still join two such areas, 17 of them clock nets.
The layer adjustments then moved the remaining overflow out of the strips
beside the column.

.. list-table::
   :header-rows: 1

   * - Database
     - Change
     - Overflow, one iteration
     - Overflow, full run
     - Setup WNS, func, slow
   * - ``5_cts``
     - none (commit a43bc5d)
     - 16,215
     - 8,688 (stopped)
     - +0.050 ns
   * - ``4_place``
     - gaps and bands blocked
     - 6,284
     - not converged after 40 iterations (stopped)
     - +0.066 ns
   * - ``4_place``
     - as above, channel density 0.75
     - 7,216
     - not run
     - +0.237 ns
   * - ``4_place``
     - gaps blocked and mouth buffers
     - 1,094
     - 0 (1 min 43 s)
     - +0.066 ns
   * - ``5_cts``
     - as above
     - 3,916
     - not run
     - +0.068 ns
   * - ``5_cts``
     - as above, Metal2 0.5 and Metal4 0.05
     - 2,879 (strips 108 instead of 2,122)
     - not run
     - +0.068 ns
   * - ``5_cts``
     - as above, tree rules dropped
     - 2,296
     - 1,150 after 30 iterations (12 min 29 s)
     - +0.056 ns at global route

The routing stage now allows the remaining overflow and reports it. The
global router's last report::

  Metal2          499679        137874           27.59%             1 /  2 / 454
  Metal3          640213        189396           29.58%             4 /  1 / 308
  Metal4          999764        102966           10.30%             1 /  2 / 245
  Metal5         1090612         99130            9.09%             4 /  0 / 143
  Total          3230268        529366           16.39%            10 /  5 / 1150

Of the 1,150, 964 lie over the SRAMs of pairs 1 and 2 and at the mouths of
their channels, where the router wraps wires round the macros' corners. Zero
overflow was reached on the placed database but not after the tree, whose
clock nets still join channels (17 of the 50 nets above) and whose 933 hold
buffers sit at the channel mouths.

Hold moved with the routes. After the tree, ``shift`` missed hold by 0.511 ns
at the first flip-flop of chain 1 (``scan_in[1]`` to
``u_core.gen_bank[4].u_bank.head_word[22]_reg/SCD``), where repair stopped
with RSZ-0064 after three delay cells. On the global routes ``func`` showed
2,173 hold misses with a worst of -0.756 ns (``u_core.bank_word[58]_reg/D``).
The likely cause is the clock wires that join channels and now run round the
column, but the paths were not examined. Setup was +0.056 ns after the repair
on the global routes.

Placement regions for the lanes, merge and uplink were not tried. The macro
grid's Metal5 straps were left as they are, because Metal5 runs horizontally
and carried almost none of the overflow.

The hold repair on the global routes had not finished its first pass after
29 minutes and was stopped, so detailed routing, fill, the GDS and the views
were not reached on this database. Hold after the tree and on the global
routes is the next work, ahead of another detailed route.

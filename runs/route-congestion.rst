Global route over the SRAM column
=================================

The first global route of the tree database (commit a43bc5d) did not
converge. After three congestion iterations 6,189 gcells were congested with
a total overflow of 8,688, and 5,191 of them were vertical, almost all over
the SRAM column between x = 923 um and 1,707 um, over the macros rather than
in their channels. A full 50-iteration attempt on an earlier database reached
iteration 15 in 12 minutes and was stopped. Detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - Change at global route
     - Total overflow
   * - Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - 8,216
   * - every layer 0.3
     - 7,899
   * - Metal2 0.5, Metal3 0.3, Metal4 and Metal5 0.15
     - 6,408
   * - placement density 0.5 instead of 0.6
     - about the same
   * - placement density 0.45
     - not judged, setup 0.35 ns worse

The layer adjustments only move the overflow, so the cause lies in the
placement. The SRAM view blocks Metal1 and Metal3 over the whole macro and
Metal2 and Metal4 in part, and the macro grid takes Metal5 tracks, so little
vertical capacity is left over the column. Global placement had put lane 1 in
the north-east and the register file in the middle of the east strip, away
from the positions of the plan, so their nets cross the column. The next run
places the units in the regions of the plan and is judged at global route.

First synthesis and the choice of LANES
=======================================

The whole RTL was synthesized flat with ``flow/synth.tcl`` (Yosys, ABC mapped
for delay at the slow corner) once for each lane count that the plan allows.
The count that decides is standard cells without buffers and ties, because
the ABC buffers are removed at the floorplan and re-inserted by repair.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers and ties
     - Flip-flops
     - Cell area (synthesis, incl. buffers)
   * - 2
     - 41,184
     - 34,300
     - 11,630
     - 0.844 mm2
   * - 4
     - 48,958
     - 40,437
     - 12,690
     - 0.955 mm2
   * - 8
     - 104,577
     - 51,522
     - 14,495
     - 1.541 mm2

Cell area is the synthesis report's chip area less the 64 pads
(0.922 mm2) and the eight SRAMs (0.745 mm2).

The plan puts the chip at about 31,000 cells, so ``LANES`` = 2 was chosen
(34,300, 11% over). Most of the excess over the plan is per-channel state
that the specification requires: 32 channels of baseline, delay line, hit
state and crossing memory, about 5,000 flip-flops, and the four-entry port
FIFOs of 108-bit entries. At ``LANES`` = 2 each lane takes 16 samples in every
27 core cycles (59%), so the throughput holds.

All three runs used the RTL of commit 5b3d624, with only the ``LANES``
default of ``troon_core`` changed between them.

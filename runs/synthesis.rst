First synthesis and the lane count
==================================

Run 1 synthesized the whole `tmcc_top` at the slow corner with registers kept under their RTL names.
It gave 42,861 cells (7,803 registers) and 4.318 mm2 with the macros, so 726,646 um2 of standard
cells. The planned 31,000 cells came from the architecture's unit estimates. Synthesis of each unit
alone gave the split below.

.. list-table:: Cells by unit, each synthesized alone
   :header-rows: 1

   * - unit
     - planned
     - synthesized
   * - ldpc_decoder (17 lanes)
     - 13,800
     - 17,279
   * - frame_sync
     - 5,500
     - 11,784
   * - derotator
     - 2,500
     - 5,995
   * - bch_decoder
     - 5,000
     - 5,093
   * - symbol_buffer
     - 1,000
     - 1,163
   * - ahb_regfile
     - 1,500
     - 1,419
   * - tmcc_output
     - 500
     - 302

The front end is the largest overrun. Its sums are kept at their exact widths (20 to 22 bits), the
kit has no full-adder cell, so an adder bit costs three to four cells, and the derotator holds the
4,096-point sine table that the 12-bit phase asks for.

The lane count was to be set to 17 or 22, whichever lands nearer 31,000 cells. The lanes make up
about 58% of the decoder and scale with the count, so 22 lanes would add about 3,000 cells.
The count stays at 17. The locked cell limit of 62,000 (size check at 1.5 times that) holds with room.

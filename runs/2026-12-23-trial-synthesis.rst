Trial synthesis and the choice of DEPTH
=======================================

Run ``synth-1`` at commit ``183b6a3`` synthesized the tile at DEPTH 32, 40
and 48 (the parameter given on the synthesis command line) and the block's
own logic with the tile as a box, at SS with the LVT and SLVT cells.

.. list-table::
   :header-rows: 1

   * - level
     - DEPTH
     - cells
     - registers
     - area (um2)
   * - tile
     - 32
     - 22,564
     - 4,274
     - 2,777.8
   * - tile
     - 40
     - 26,747
     - 4,920
     - 3,266.5
   * - tile
     - 48
     - 31,097
     - 5,488
     - 3,761.1
   * - top
     - 
     - 35,856
     - 13,662
     - 5,865.8

The cell count grows by about 540 cells an entry, so the planned 32,500 would
need a depth past the accepted range; 48 comes nearest and is the RTL's
default from then on. The tile met the clock by the synthesis estimate of the
layout (5 ps to spare at DEPTH 32, 2 ps at 48). The top missed by 96 ps on the
group table's slot read and update (see the block placement record).

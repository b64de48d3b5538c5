First synthesis
===============

The first synthesis of the full RTL (commit 97c1c4c) at the slow corner gave 57,964
cells, 16,535 of them registers, and 0.68 mm2 of logic beside the twelve macros
(4.09 mm2 in all). The requirements plan about 85,000 cells and allow two to four
lanes. Four lanes is the largest count allowed and the nearest to 85,000, so
``NUM_LANES`` stays at 4, and no logic was added to reach the planned size. The
specification's size table is corrected from this count.

.. list-table::
   :header-rows: 1

   * - instance
     - cells
     - area (um2)
   * - lane receive (four lanes, deskew)
     - 22,242
     - 309,551
   * - gain loops, pilot energy, combiner
     - 23,597
     - 239,285
   * - soft demap
     - 5,883
     - 57,021
   * - deinterleaver (with the macros)
     - 2,885
     - 3,451,306
   * - frame lock detector
     - 1,067
     - 15,673
   * - configuration port
     - 822
     - 9,474
   * - header decode, output, clocks and resets
     - 1,468
     - 11,459

Synthesis estimated a worst slack of -1.38 ns by ideal clocks and fan-out wires,
before any repair. The worst endpoints were the repetition sum in the demapper (fed
by the combiner's output register), the gain pick in the gain loops and the gain
loop's error term. Later synthesis runs of the changed RTL gave 57,892 to 58,069
cells.

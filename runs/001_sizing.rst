Run 001: first synthesis and the choice of CORR_BINS
=====================================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
project's synthesis settings, once for each allowed number of correlator bins,
and each unit group was synthesized alone to split the count. Cells are
standard cells without the six macros. Logic cells leave out buffers and tie
cells, as the sign-off size check counts them. Slacks are the synthesis
estimate with ideal clocks and wires by fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - CORR_BINS
     - cells
     - buffers and ties
     - logic cells
     - registers
     - worst slack (ns)
   * - 2
     - 39,553
     - 3,001
     - 36,552
     - 6,426
     -
   * - 4
     - 51,070
     - 3,962
     - 47,108
     - 8,202
     - -0.56
   * - 8
     - 74,268
     - 5,837
     - 68,431
     - 11,754
     -

By unit (each synthesized alone, so the sums differ slightly from the whole):

.. list-table::
   :header-rows: 1

   * - unit group
     - plan estimate
     - cells
     - registers
   * - input stage and FIFO (``tdmr_input``)
     - 2,000
     - 2,292
     - 425
   * - matched filter and timing (``tdmr_timing``)
     - 7,000
     - 8,856
     - 1,541
   * - acquisition, N = 2 / 4 / 8 (``tdmr_acquisition``)
     - 11,300 at N = 4
     - 13,427 / 21,336 / 37,299
     - 2,228 / 4,004 / 7,556
   * - buffer, demux, deinterleaver (``tdmr_back_end``)
     - 5,200
     - 3,705
     - 1,328
   * - AHB, bridge, registers (``tdmr_ahb``)
     - 2,000
     - 3,945
     - 898

A correlator bin costs about 3,950 cells and 890 registers alone, and about
5,760 cells inside the whole design, against the plan's 2,500. Its P-symbol
delay line of 4-bit rails (768 flops) is 58% of its area, and its two 10x10
product-sums about 20%. The register file is twice its estimate because every
frame setting has a live and an active copy (about 600 flops, 384 of them the
preamble).

Decision: ``CORR_BINS`` = 2, the value nearest 31,000 logic cells (36,552).
The search of 16 bins then takes 8 passes. N = 4 would be 47,108 logic cells,
16,000 over the estimate. The estimate table in the specification is corrected
to these figures.

Not run here: placement. The N = 4 netlist was the first to reach placement
(run 002).

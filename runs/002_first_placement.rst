Run 002: first placement of the full design
===========================================

The full RTL with ``CORR_BINS`` = 2 was synthesized, floorplanned on the L and
placed (``make place``): macros by query as the specification's floorplan
gives, strip registers in their regions, pins by interface, scan flops swapped
after the floorplan and eight chains stitched by location after a first global
placement, then timing-driven global placement, repair of slew and fanout, and
legalization. Timing was read at the slow corner with 5% OCV, 0.3 ns of
uncertainty, ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline, W x H
     - 3,144.96 x 1,572.48 um (51.9% over the L)
   * - placed cells, area
     - 44,721 cells, 742,064 um2, 52.8% over the L
   * - worst setup, clk
     - +1.356 ns, correlator input ``symbol_i[1]`` to bin 0's delay line
   * - crossings, reset recovery
     - +1.60 ns, +2.88 ns
   * - adc_clk, hclk
     - +8.07 ns, +5.57 ns
   * - worst hold
     - -0.688 ns at the SRAM ``A_DIN`` pins
   * - trial global route
     - routable, worst spot 135% at the west pins just below strip 1
   * - floorplan and scan check
     - 23 of 23 items pass, 8 chains, none across a clock or ending on a synchronizer's first stage
   * - equivalence of the placed netlist with the RTL
     - proved, about 30 s

Two faults were found and fixed on the way. In shift mode ``hresetn``, timed as
an AHB input with 20 ns of delay, reached a core-domain synchronizer through
the ``test_mode`` bypass of the reset synchronizer and failed by 11.68 ns. In
shift mode it is now bounded like the other asynchronous resets (shift setup
+2.26 ns afterwards). The early sign-off run then failed only on the
functional-mode delays of the scan ports, which the locked limits budget in
shift mode alone. They now have half a core period in functional mode, stated
in ``signoff/tdmr.toml``, and the early run passes lock, sdc, constrained and
exceptions.

The hold misses into the SRAMs are expected before the clock tree: the macros
need 0.85 ns of address hold and 1.05 ns of data hold at the slow corner, so
the clock-tree stage repairs hold with margin there. The routing congestion at
the west pins is the next thing to watch.

Not checked in this run: the clock tree, routing, parasitics, the fast corner
and shift-mode hold.

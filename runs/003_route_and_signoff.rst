Run 003: clock trees, routing, GDS and the first full sign-off
==============================================================

The placed design of run 002 was taken through clock-tree synthesis, global and
detailed routing, antenna repair and fill, then streamed to GDS and run
through the full sign-off in both modes at the slow, typical and fast corners.

Clock trees and hold
--------------------

The trees were built with at most 8 sinks a leaf, which the library's fanout
limit asks, and skew bounded to 0.15 ns. The SDC is read again on the built
tree so that the port budgets count from the mean arrival at the port
registers. The clk tree has 983 buffers, 1.37 to 1.52 ns of latency and 149 ps
of skew. Hold repair with 0.1 ns of margin took the SRAM data-input misses of
placement (-0.69 ns) to +0.215 ns at the slow corner. Each SRAM clock pin is
checked against the registers that launch into it, and one (bank 0) arrived
7 ps late and was moved to an earlier tree net of its own gated branch.

Routing
-------

The stock global-route adjustments (0.65, 0.5, 0.15 on Metal2, Metal3,
Metal4 and Metal5) left 4,259 tracks over the adjusted capacity. A study on the
clock-tree database found the overflow in three places: the 14 um gap between
the west edge and strips 0 and 1, the channel between those strips, and the
inner corner.

.. list-table::
   :header-rows: 1

   * - adjustment Metal2 / Metal3 / Metal4-5
     - tracks over the adjusted capacity
     - tightest gcell
   * - 0.65 / 0.5 / 0.15
     - 4,259 on 1,879 edges
     - 133%, west pins
   * - 0.3 / 0.2 / 0.05 (kept)
     - 339 on 155 edges
     - 122%, west pins
   * - 0.2 / 0.1 / 0
     - 6 on 6 edges
     - 120%, strip channel

No setting overflowed the real capacity, and detailed routing cleared every
edge in 16 to 51 s. The first detailed route left 42 shorts, all where the ADC
pins on the notch's edges touched the routing obstructions over the notch. The
obstructions now stand 0.3 um inside the notch, and detailed routing ends with
0 violations.

The first electrical sign-off found 7 reset pins of strip 1 with a slew of
2.74 ns against 2.507: setup repair had strung weak buffers on the tie-high net
that holds unused resets, which the layout tool's timer takes for a constant.
Buffers behind tie cells are now sized up. One correlator net then read
320 fF against 300 after extraction, and repair on the global routes now keeps
margins of 20% on slew and 35% on capacitance.

Full sign-off
-------------

The run took 57 minutes, most of it in DRC with the extra rules.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - FAIL: rtl, structure, crossings and record failed, mutants open; every layout, timing and deck check passed
   * - setup slack, slow corner
     - +1.276 ns (strip 2 DOUT to its capture register)
   * - hold slack, fast corner
     - +0.019 ns (strip 2 ``A_DIN[9]``)
   * - router violations, DRC markers, LVS
     - 0, 0, 11 of 11 items
   * - power (workload, typical corner), IR drop
     - 37.1 mW, 0.076% on each rail
   * - clock slew at the typical corner, port skew
     - 56 ps, 81 ps
   * - cells, cell area, utilization with macros
     - 47,659, 780,047 um2, 40.6% of the core's bounding box

The four failures lie outside the layout. ``htrans[0]`` is read by nothing,
since an AHB-Lite slave decodes a transfer from ``htrans[1]``, and is now listed
with that reason. The crossings had no entries, and the seven entries written
from the run's drafts pass the crossings check. The rtl check found 15 register
bits of the register file and bridge whose next states differ from the RTL in
states that no reset reaches (two write strobes at once); the netlist is proved
equal to the RTL from reset by the equivalence checker, and those registers are
listed as changed by synthesis. ``runs/signoff.csv`` did not exist yet.

Afterwards, on the same layout, the structure, crossings and rtl checks were
run alone with the new entries and passed (rtl in 11 minutes, with the register
file's next states resting on random runs where the proof was incomplete), and
a run of size, placement, routing, slack, clocks, electrical, power and ir with
``--record`` wrote ``runs/signoff.csv``. That run's goals item reported an
error only because the testbench was not part of it. A whole run on the final
configuration has not been repeated.

Still thin: hold into the SRAMs at the fast corner. The 0.1 ns margin holds at
global route, but 60 to 80 ps go in detailed routing and extraction. Not run:
the stricter antenna deck on the GDS.

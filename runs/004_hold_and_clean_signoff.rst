Run 004: hold into the memories, mutants, sign-off from a clean checkout
========================================================================

Run 003 left two things open on a clean layout: hold into the SRAMs at the
fast corner was +0.019 ns, and the testbench caught 23 of 30 mutants where 26
are needed. The whole sign-off had also never run as ``make signoff`` from a
fresh clone. This run fixes the first two and then does the third.

Hold into the memories
----------------------

Hold was repaired with 0.1 ns of margin on global routes, and the memory data
inputs came out of repair at +0.100 ns at the fast corner. Detailed routing and
extraction then took 60 to 80 ps from them. The worst path in the flow's
extracted timing was strip 2 ``A_DIN[9]``:

.. code-block:: text

   0.620   clock network delay (propagated)
   0.208   access_data[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.177   rebuffer3664/Y (sg13g2_inv_1)
   0.048   rebuffer3665/Y (sg13g2_inv_16)
   0.622   clock network delay at A_CLK
   0.368   library hold time
   0.037   slack (MET)

Rather than raise the margin on all 33,000 endpoints, the route stage now puts
0.13 ns of hold uncertainty on the six memory clock pins (0.08 ns above the
clocks' own 0.05) while hold is repaired on global routes, and takes it off
again before the reports. Repair then found 8 endpoints and added 5 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - flow, fast corner, global route: worst hold
     - +0.100 ns
     - +0.112 ns
   * - flow, fast corner, extracted: worst hold into a memory
     - +0.037 ns (strip 2 ``A_DIN[9]``)
     - +0.118 ns (strip 2 ``A_DIN[21]``)
   * - sign-off, fast corner: worst hold
     - +0.019 ns (strip 2 ``A_DIN[9]``)
     - +0.039 ns (``scan_in[3]`` to a correlator flop's scan input)
   * - sign-off, slow corner: worst setup
     - +1.276 ns
     - +1.265 ns

The worst hold path at sign-off is now a scan input port, timed in functional
mode against its own budget with a minimum input delay of 0.

Mutants
-------

Four of the seven survivors were looked at on a local build of the sign-off's
mutant netlist, and three now fail a run. Each new check rests on a sentence
that the interface now states.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survived
     - new check
   * - held read data loads in every core cycle, not only when a read is taken
     - no read was timed against a register change
     - ``workload``: a read of ``FRAME_COUNT`` whose data phase spans the drain's last read of a frame returns the old count
   * - one bit of the held write data toggles every ``hclk`` cycle
     - at 50 MHz exactly one ``hclk`` edge falls in the 29 to 39 ns before the core samples the data, so the bit is always back at its value
     - ``resets_core``: four writes and read-backs of ``IQ_CORRECTION`` with ``hclk`` at 25 MHz
   * - the ``hclk`` reset synchronizer loses its asynchronous reset
     - no check looked at the slave's outputs right after ``hresetn`` falls
     - ``resets_core``, ``reset_adc``, ``flywheel_overrun``: the slave and ``irq`` are at rest 0.5 ns after ``hresetn`` falls, and ``hrdata`` holds the last OKAY read in every cycle

The four that survive:

- haddr bit 11 stuck at 0 in the ``OVERRUN_COUNT`` read decode. Synthesis
  split the decode by bit group, and the mutated comparator selects only
  ``read_data[7]``, so it shows only at a count of 128 or more, about 34 ms of
  simulated time. The bench reads the alias at a count of 2.
- The half select of frame buffer 0 inverted on both write and read, which
  changes nothing at the ports.
- A 2 LSB change of the input stage's negative clip, below one LSB after the
  matched filter. The bench has no bit-exact model of the data path.
- Strip 3's access clock gate stuck enabled, which changes power only.

Sign-off from a clean checkout
------------------------------

``make signoff`` was run in a fresh clone at commit ``0565862``, with ``build/``
empty. Synthesis to GDS took 3 minutes and the sign-off 57. Every check passed
except record, where ``runs/signoff.csv`` lacked seven figures that the earlier
partial run had not measured, and mutants at 23 of 30, with the testbench of
that commit.

The final run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit ``d09a38a``, the configuration that this README describes.

It ended in SIGNOFF PASS after about 68 minutes, 67 of them in DRC, with the mutants'
pending row removed once the run before it showed nothing failing under it.
The project's own checks then passed: floorplan and pins, scan shift through
all eight chains of the final netlist, no unknown control output after reset
on the RTL and both netlists, and the carrier loop at 6 cycles.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +1.265 ns (strip 2 DOUT to its capture register)
   * - hold slack, fast corner
     - +0.039 ns (``scan_in[3]`` to a correlator flop's scan input)
   * - removal, fast corner
     - +0.100 ns (``hresetn`` to the hclk reset synchronizer)
   * - router violations, DRC markers, LVS
     - 0, 0, 11 of 11 items
   * - power (workload, typical corner), IR drop
     - 37.1 mW, 0.076% on each rail
   * - clock slew at the typical corner, port skew
     - 56 ps, 88 ps
   * - cells, cell area, utilization with macros
     - 47,796, 781,651 um2, 40.7% of the core's bounding box
   * - coverage, lines and branches
     - 99.7%, 99.5%
   * - mutants, all modules and control logic
     - 26 of 30, 20 of 20
   * - testbench runs together
     - 40 s, at the sign-off's guide for gatesim and mutants

Not checked: metal density, which the sign-off DRC leaves out, and the insides
of the SRAM macros, which LVS and DRC take as black boxes.

Stricter antenna deck
---------------------

Sign-off's antenna check counts a driver that only a higher metal joins, which
can pass nets into the SRAMs that break the rule. The kit's antenna deck, with
the diode credit taken out, was run in KLayout on the GDS of run 003 and on the
final GDS (33 minutes each). Neither has a marker. This deck is not part of
``make signoff``.

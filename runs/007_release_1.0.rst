Run 007: release 1.0
====================

Release 1.0 is commit ``5ae5d80`` (tag ``v1.0``). This run built it from a
fresh clone with an empty ``build/``, signed it off under the release bars
and built the hand-off package.

What ran
--------

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - synthesis to GDS
     - ``make final``
     - 4 min 5 s
     - routed DEF and netlist byte-identical to run 006's; the GDS equal to
       run 006's record by record apart from its date stamps
   * - sign-off and the project's own checks
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 32 min 12 s
     - SIGNOFF PASS, own checks pass
   * - hand-off package
     - ``make handoff``
     - 2 min 17 s
     - 19 files with the manifest, 243 MB, every view read back

The release bars mean nothing may be open: no ``signoff/pending``, and the
recorded figures of ``runs/signoff.csv`` (run 006) must be met. Every figure of
the sign-off report equals run 006's but the simulation time (52 s against
54 s).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 252 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 1469 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1524 s
   PASS  rtl          7 of 7 items passed, 1674 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 109 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels

Under the release bars the DRC leaves out the kit's extra rules. They ran in
run 006, on the same routed DEF, with no marker.

The project's own checks that follow the sign-off passed: floorplan, pins and
notch (``check_floorplan: 0 failed``), all eight scan chains shifting on the
final netlist, no unknown control output after reset on the RTL and both
netlists, and the carrier loop at 6 cycles on the RTL and on a synthesized
netlist. ``make memory-hold`` gave +0.108 ns (strip 2 ``A_DIN[20]``) and
``make clock-arrivals`` the figures of the integration notes, both as in run
006.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +1.336 ns (strip 1 ``A_DOUT[57]`` to its capture register)
   * - hold slack, fast corner, functional and shift modes
     - +0.093 ns (``adc_q[6]`` to its input register), +0.107 ns
   * - hold into the SRAMs, fast corner
     - +0.108 ns
   * - router violations, DRC markers, LVS
     - 0, 0, 11 of 11 items
   * - power (workload, typical corner), IR drop
     - 36.4 mW; 0.091% on VDD, 0.076% on VSS
   * - cells, cell area, utilization with macros
     - 47,844, 785,802 um2, 40.8% of the core's bounding box
   * - coverage, lines and branches
     - 99.7%, 99.6%
   * - mutants, all modules and control logic
     - 26 of 30, 20 of 20
   * - faults of the design caught
     - 4 of 4

The package
-----------

``make handoff`` wrote ``build/tdmr/handoff/package``:

- ``tdmr.gds`` (top cell ``tdmr``), ``tdmr.lef`` (the L, TopMetal2 supply
  pins), ``tdmr.v`` (the final netlist);
- ``tdmr_<corner>.lib`` and ``tdmr_<corner>.spef`` for the slow, typical and
  fast corners, and ``tdmr_func_<corner>.sdc`` and ``tdmr_shift_<corner>.sdc``
  for each mode and corner;
- ``report.json`` and ``signoff_summary.txt`` of this run, ``banking.rst``;
- ``manifest.tsv`` with each file's size and SHA-256.

Each view was read back: the LEF and each Liberty view linked with the
netlist's 165 port bits in a chip top, the GDS with its top cell, bounding
box, L and empty notch, and every SDC alone on the netlist with its three
clocks. The port timing tables at the slow and fast corners are identical to
those of run 006's views.

Not checked, as in run 006: metal density, the insides of the SRAM macros,
and late resolution of the synchronizers.

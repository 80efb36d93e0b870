Run 012: release 1.1.1, the correlator bins' phase as an ECO
=============================================================

Release 1.1.1 mends review case 31 on release 1.1's routed database. A gated
correlator bin never saw its phase clear, because its clock stopped on the
same ``bins_running`` that cleared it, and every bin derotated the first
symbol of a search with the phasor left from before. Now the gated bins' gate
also opens on ``bins_running``'s D input, so their phase clears on the idle
edge on which ``bins_running`` sets, and the phasor registers of every bin are
reset in the cycle after each search start, when ``clear_peak`` is high.

Directed test first
-------------------

The test (``eco/bin_phase_tb.sv`` with the model ``eco/tdmr_bins_model_pkg.sv``)
drives the block through its ports, captures the symbols at the correlator's
input, reads every bin's metric register by name at each correlator output and
compares it with the model fed with those symbols. One run holds a search from
idle, a stop and restart inside one symbol's turn, one across idle cycles, a
lock timeout from tracking and a core reset in mid-search. On release 1.1 it
failed at every kind of search start (``make bin-phase-released`` and
``make bin-phase-released-netlist``, which pass only when the test fails with
each line of ``tests/cases/bin_phase_released.expect``)::

    ERROR: bin-phase: bin 0, search 1 (from idle after power-on), output 1: metric 46, model 48 (head of this symbol 0 0)
    ERROR: bin-phase: bin 1, search 2 (stop and restart within one turn), output 1: metric 40, model 36 (head of this symbol 0 0)
    bin-phase: search 3 (stop and restart across idle cycles): 4050 outputs compared (bin 0: 4050, 4 differ, largest 124; bin 1: 4050, 3525 differ, largest 126)
    bin-phase: 3629 metrics differ from the model

On the patched RTL and on the ECO's netlist every compared metric agrees. A
netlist with the first phasor leaf's reset pins tied high again fails it
(the ``phasor_reset_cut`` fault of ``signoff/tdmr-eco.toml``).

The patch and the stage
-----------------------

``eco/rtl.patch`` changes the correlator and its bins and carries
``test_mode`` to the correlator. Make applies it to a copy of ``rtl/`` and
synthesizes the copy with release 1.1's record of its operators, and
``flow/eco.tcl`` makes the same change on release 1.1's routed database with
spare cells found by kind and distance:

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - OR of ``bins_running``'s D and Q into bin 1's clock gate
     - ``spare_2_5_nor2``, ``spare_2_4_inv``
   * - phasor reset, NOT (``clear_peak`` AND NOT ``test_mode``)
     - ``spare_1_5_inv``, ``spare_1_5_nand2`` (root)
   * - five leaves of eight reset pins each
     - ``spare_1_5_xor2``, ``spare_1_5_mux2``, ``spare_2_5_mux2``, ``spare_1_6_xor2``, ``spare_1_6_mux2``

The stage removes the wires of the 28 nets that gained or lost a pin, routes
them again incrementally and detail-routes with no violation and no antenna to
mend, in under a minute. The router moved five neighbouring nets as well, so
sign-off counts 33 nets rerouted. 404 spares remain, one for every 101.5
logic cells of the placement, with free cells of every kind.

The plan's reset also took ``rst_n``. With it, synthesis of the patched RTL
knew the phasors after a core reset and built the four derotator products
differently from release 1.1, and the sign-off's equivalence check left 28
``rail`` next states undecided (41 before synthesis built the other operators
as release 1.1 did). Every search starts with ``clear_peak``, so the core
reset adds nothing to the behaviour, and without it 105 of the 107 operators
are built alike and 7 next states stay undecided, bit 0 to 6 of bin 0's
``rail_i``. Neither a larger time budget (patience 16), another register
policy in the resynthesis nor the project's own equivalence checker (30
minutes, inconclusive) decided them. They are a ``tool:`` row in
``signoff/pending``.

Release run
-----------

Commit ``8a0065e`` was cloned fresh with an empty ``build/`` and built with
``make -k -j2 signoff SIGNOFF_FLAGS=--release`` (53 minutes), which builds
release 1.1 and the ECO and runs both sign-off configurations side by side.
Release 1.1's DEF came out byte-identical to run 011's and the ECO's to the
development build's. ``make own-checks-eco`` then ran the ECO's own checks,
since the failed sign-off stops that recipe. From the reports::

    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels
    ERROR equiv        5 of 6 items passed, 1871 s
            error registers: 7 of 6497 registers' next states are undecided: u_acquisition.u_correlator.gen_bin[0].u_bin.rail_i[0], ...
    PASS  frozen       11 of 11 items passed, 704 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 123 s
    SIGNOFF FAIL tdmr-eco (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1 (ECO)
   * - setup slack, slow corner
     - +1.4235 ns
     - +1.4235 ns
   * - hold slack, fast corner
     - +0.0987 ns
     - +0.0988 ns
   * - recovery, slow corner
     - +4.254 ns
     - +4.252 ns
   * - removal, fast corner
     - +0.139 ns
     - +0.139 ns
   * - bin 1's clock gate enable, slow corner
     - (``bins_running``)
     - setup +2.60 ns, hold +2.92 ns
   * - workload power, typical corner
     - 17.473 mW
     - 17.474 mW
   * - synthesized cells
     - 35,602
     - 35,660 (the patched RTL)
   * - placed cells
     - 44,474
     - 44,474, none added, moved or removed
   * - spare cells in use
     - 0 of 413
     - 9 of 413
   * - nets rerouted
     - 
     - 33 (28 of the change)
   * - wire length
     - 3,780,563 um
     - 3,782,048 um
   * - DRC markers, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.4%, 97.1%
     - 99.5%, 97.1%

The phasor reset adds nothing to the worst recovery or removal. Its removal
check, from ``clear_peak`` through the root and a leaf, had +0.93 ns at the
fast corner in the development build.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``0ea0a4b`` in
20.5 minutes, a little over the 20-minute aim: the unit testbenches and their
self-test, sign-off's lock, design, bench, coverage and mutants on release
1.1's configuration (mutants 838 s, since the bench's nine runs now take about
115 s together), the ECO's bench on the patched RTL and the directed test on
both RTLs, the flow through placement with its checks, ``make equiv``
(EQUIVALENT) and the early sign-off.

What failed or went unchecked
-----------------------------

- The equivalence of the ECO's netlist with the resynthesized patched RTL
  leaves bin 0's ``rail_i`` next states undecided, so release 1.1.1 is not
  signed off and ``make handoff`` refuses its run (a ``tool:`` row in
  ``signoff/pending``). Sign-off's ``rtl`` check, gate-level simulation and
  the directed test on the ECO's netlist pass.
- The ECO's configuration draws one survivor that release 1.1's does not:
  bin 1's ``bin_sin`` without its reset. The sign-off testbench cannot read
  the bins' metrics; the directed test fails with the phasor's reset removed.
- CI took 20.5 minutes, over its 20-minute aim.
- The directed test runs one set of frame settings, one carrier offset and no
  noise, with ``CORR_BINS`` = 2, and takes the bin step from the value the
  bench wrote; the sync timeout is not exercised.

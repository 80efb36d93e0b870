Run 013: release 1.1.1 signed off
=================================

Run 012 left release 1.1.1 one check short: the sign-off's equivalence of
the ECO's routed netlist with the resynthesized patched RTL left bin 0's
seven ``rail_i`` next states undecided. This run mends the cause and signs
the release off from a clean checkout of commit ``17d7e90``.

The cause
---------

The sign-off command was at version 1.6d, whose notes asked for every
``tool:`` row to be tried again. Its equivalence check, run alone on run
012's build, again left the same seven next states undecided (784 s).

The ECO's synthesis builds each operator as release 1.1 did where it finds
the operator unchanged, by release 1.1's record of its operators. Two of 107
did not match: bin 0's two derotator products, the multiply-adds on the
phasor registers. Their record differed only in the times at their inputs.
The phasor registers now have a reset, driven from ``clear_peak`` through the
reset root, and the arc from their reset pins to their outputs made those
outputs look later to synthesis than their clock-to-output alone. The
products were then planned anew and came out as another circuit, which the
check's SAT budget does not pair with release 1.1's build, which the layout
keeps.

``eco/synthesis.sdc`` is read after the block's constraints by the ECO's
synthesis alone. Its one line is a false path through the phasor reset net,
so that synthesis sees the products' inputs as release 1.1's synthesis saw
them. The synthesis then built 107 of 107 operators as release 1.1 did, and
the equivalence check alone on run 012's layout passed in 40 s::

    PASS  equiv        6 of 6 items passed, 40 s

A constraint steers how synthesis builds logic, not what the logic computes.
No layout step, timing view or sign-off run reads the file. The path it
names is a real path of the block (the first symbol of a search is derotated
with the reset phasor), and the sign-off times it on the ECO's layout under
the block's own, unchanged constraints, where every setup path has at least
+1.423 ns and every removal check at least +0.139 ns. The synthesis of
release 1.1 is unchanged: its netlist came out byte-identical.

Release runs
------------

Commands, in order, on a fresh clone with an empty ``build/``::

    make -k -j2 signoff SIGNOFF_FLAGS=--release
    make -j8 handoff
    make handoff-selftest
    make -k check-floorplan-selftest check-floorplan-spares-selftest slip-summary-selftest \
        check-replay-selftest check-scan-selftest check-xprop-selftest check-loop-selftest \
        endpoints-selftest unit-tests-selftest

Two release runs before this one found faults in the project's own checks,
not in the design, and are recorded here:

- ``3a8cb63``: both configurations SIGNOFF PASS and both sets of own checks
  passed, but ``make signoff`` runs the two sets side by side and both
  worked in ``build/tdmr/checks``, so the scan, unknowns, loop and replay
  checks of one set could read the other's files. ``56f1a25`` gives the
  ECO's set ``build/eco/checks``.
- ``56f1a25``: both configurations SIGNOFF PASS; the ECO's
  ``check-half-swap`` then failed, because the proof's script named its
  macro model at a fixed path under ``build/tdmr/checks``. ``17d7e90`` writes
  the script into the check's own folder.

Sign-off
--------

``make -k -j2 signoff SIGNOFF_FLAGS=--release`` built release 1.1 and the
ECO and ran both configurations side by side in 43 minutes, each followed by
its own checks, which passed. Release 1.1's and the ECO's routed DEFs are
byte-identical to run 012's, and the ECO's synthesized netlist to the
development build's. From the reports::

    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  equiv        6 of 6 items passed, 303 s
            registers: 6497 of 6497 registers' next states proved equal to the synthesised netlist
    PASS  frozen       11 of 11 items passed, 541 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  drc          3 of 3 items passed, 1915 s
    PASS  lvs          11 of 11 items passed, 1958 s
    SIGNOFF PASS tdmr-eco: 32 passed; not applicable: rebuilt, levels

The ECO's own checks: the floorplan with nine spares in use and 404 left
(one per 101.5 placed logic cells, 109 per mm2 of the L) and its self-test
with a spare left out of the record, the scan chains, unknowns after reset on
the patched RTL and both ECO netlists, the carrier loop at 6 cycles, the
replay, the gate timing and its self-test, the hold into the SRAMs, the
half-select proof, and the directed test of the bins' phase, passing on the
patched RTL and the ECO's netlist and failing on release 1.1's RTL and
netlist at every kind of search start. Gate timing and memory hold on the
ECO (``make gate-timing``, ``make memory-hold``)::

    func_slow_1p08V_125C: worst setup 2.176 ns at u_host.u_registers.u_active_set_gate.u_cell, worst hold 0.633 ns
    func_fast_1p32V_m40C: worst setup 4.006 ns, worst hold 0.223 ns at clockgate$_10
    bin 1's gate: setup +2.630 ns and hold +2.904 ns slow, +6.921 ns and +1.007 ns fast
    worst 0.133 ns at u_back_end.u_deinterleaver.u_strip3.u_sram.u_macro/A_DIN[33]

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
   * - workload power, typical corner
     - 17.473 mW
     - 17.474 mW
   * - synthesized cells (sign-off's count)
     - 35,602
     - 35,622 (the patched RTL; 35,660 in run 012)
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
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - equivalence with the synthesized netlist
     - 6,497 of 6,497 next states
     - 6,497 of 6,497 next states (6,490 in run 012)
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.4%, 97.1%
     - 99.5%, 97.1%

Every self-test named above failed its bad input as it should: the floorplan
check's three cases, the scan check's three, the slip summary, the replay
comparison, the reset check, the loop check, the endpoint check and the unit
benches without the window cap (2.5 minutes).

Hand-off
--------

``make -j8 handoff`` (21 minutes) built the package of 21 files from the
ECO's database and this run's ECO sign-off (``build/eco/handoff/package``),
read every view back and compared every arc of the six Liberty views with the
block's own timing. No figure flatters the block; the largest pessimism is
10.5 ps::

    view_check: 123781 figures of 55 port groups in build/eco/handoff/package/tdmr_func_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0105 ns
    view_check: 123781 figures of 55 port groups in build/eco/handoff/package/tdmr_func_fast_1p32V_m40C.lib, none flatters the block; largest pessimism 0.0070 ns
    view_check: 123393 figures of 53 port groups in build/eco/handoff/package/tdmr_shift_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0105 ns
    readback_gds: build/eco/handoff/package/tdmr.gds has the top cell tdmr, the DEF's bounding box and the floorplan's L, and an empty notch

``make handoff-selftest`` rejected all nine bad cases. A trial hand-off of
the ``3a8cb63`` build, run beside this run's sign-off, had passed too.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``a76be64``, the
commit that records this run, in 14.3 minutes with nothing else running,
within the 20-minute aim. On a clean clone of ``3a8cb63`` it had passed in
24.2 minutes with a release run beside it (load 20 to 31 on 15 cores); run
012's 20.5 minutes also shared the machine.

What failed or went unchecked
-----------------------------

- The ECO's reference netlist rests on ``eco/synthesis.sdc``; a different
  synthesis of the patched RTL, without it, is not proved against the
  layout.
- The ECO's configuration keeps one mutant survivor that release 1.1's does
  not: bin 1's ``bin_sin`` without its reset. The sign-off testbench may not
  read inside the block; the directed test fails on it.
- The project's own equivalence proof of the ECO's routed netlist against the
  patched RTL (``make equiv-eco``) ended INCONCLUSIVE after 30 minutes in run
  012 and was not run again.
- ``runs/signoff.csv`` keeps the ECO's figures of its development build
  (``984425b``); the record check passed with every figure within 2%.

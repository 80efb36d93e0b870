Run 011: release 1.1
====================

Release 1.1 is commit ``e9f16e0``: release 1.0.1's block with clock gates by
update rate and spare cells (run 010), and ``runs/signoff.csv`` renewed from
run 010's build. This run built it from a fresh clone with an empty
``build/`` and checked it under the release bars.

Commands, in order::

    make signoff SIGNOFF_FLAGS=--release
    make -j8 handoff
    make handoff-selftest
    make -k check-floorplan-selftest check-floorplan-spares-selftest slip-summary-selftest \
        check-replay-selftest check-scan-selftest check-xprop-selftest check-loop-selftest

Sign-off
--------

The sign-off command ended in SIGNOFF PASS (31 passed; frozen, rebuilt and
levels not applicable) in 37 minutes with every figure within 2% of run
010's, and the project's own checks after it passed: the floorplan and scan
targets, the scan shift of all eight chains, unknowns after reset on the RTL
and both netlists, the carrier loop at 6 cycles on RTL and netlist, the
replay, the gate timing with its self-test, and the hold into the SRAMs. The
routed DEF and netlist are byte-identical to run 010's. From the report::

    PASS  slack        39 of 39 items passed, 265 s
    PASS  power        5 of 5 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 1455 s
    PASS  lvs          11 of 11 items passed, 1508 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels

Gate timing (``make gate-timing``)::

    func_slow_1p08V_125C: worst setup 2.177 ns at u_host.u_registers.u_active_set_gate.u_cell worst hold 0.633 ns at clockgate$_10
    func_fast_1p32V_m40C: worst setup 4.007 ns at u_back_end.u_deinterleaver.u_drain_address.u_walk_gate.u_cell worst hold 0.223 ns at clockgate$_10
    shift_slow_1p08V_125C: worst setup 3.938 ns at u_input.u_sample_gate.u_cell worst hold 0.633 ns at clockgate$_10
    shift_fast_1p32V_m40C: worst setup 7.498 ns at u_input.u_sample_gate.u_cell worst hold 0.223 ns at clockgate$_10

Every self-test of the project passed on this commit: the floorplan check's
three bad cases (macro in the notch, an unparsed DEF line, the design without
spare cells), the scan check's three (swapped links, a lost test enable, a
spare flop renamed), the reset check, the loop check, the replay comparison,
the slip summary and the gate timing at a 3 ns clock.

Hand-off
--------

``make -j8 handoff`` (30 minutes) built the package of 22 files from this
run's database and sign-off, read every view back, and compared every arc of
the six Liberty views with the block's own timing. No figure flatters the
block. The margins are 1 to 9.5 ps and the largest pessimism 10.4 ps::

    view_check: 123781 figures of 55 port groups in build/tdmr/handoff/package/tdmr_func_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0104 ns
    view_check: 123781 figures of 55 port groups in build/tdmr/handoff/package/tdmr_func_fast_1p32V_m40C.lib, none flatters the block; largest pessimism 0.0070 ns
    view_check: 123393 figures of 53 port groups in build/tdmr/handoff/package/tdmr_shift_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0104 ns

``make handoff-selftest`` rejected all nine bad cases. The clock insertion
delays of ``clk`` grew with the gates, from 1.36 to 1.71 ns to 1.62 to 2.14 ns
at the slow corner, and the routed tree reaches its registers at 1.79 to
2.13 ns (mean 1.98 ns, ``make clock-arrivals``); ``adc_clk`` and ``hclk``
read 0.45 to 0.54 and 0.36 to 0.46 ns. The integration notes carry the new
figures.

Not run here
------------

``make ci`` is not part of the release run. Run afterwards on a clean clone of
the release commit, it failed in the flow's endpoint check::

    Warning: There are 59 unclocked register/latch pins.
      spare_0_5_flop/CLK
    build/tdmr/place/reports/check_setup.rpt: unconstrained endpoints

The 59 pins are the spare flops' clock pins, which sit on tie nets by design,
and the check read any unclocked register as a failure. Commit ``98dc971``
allows exactly those pins, and a self-test shows it still failing on any other
unclocked register; the design and the sign-off are unchanged.

The proof against release 1.0.1's RTL (``make equiv-gating``, 75 minutes) was
run on the same RTL in run 010 and not repeated. The carrier slip measurement
was not repeated: the gated loop is proved equal to release 1.0.1's.

Run 014: release 1.2
====================

Release 1.2 rebuilds the block from synthesis in release 1.1.1's outline,
floorplan and flow. The RTL takes release 1.1.1's ECO as a synchronous
phasor clear, moves bin 0 to phase 0 from tracking's first symbol, lets each
delay-line bank shift only on an insert into it, and drops the hold
multiplexers behind the gates that open while the core reset is low
wherever a register loads on every other term of its enable. The spare
cells are placed again.

What changed
------------

Each bin kept its 96 symbols in four banks of 24 entries, and every bank
turned once in the 24 steps of every symbol's sum, so all 768 flops of each
line took a clock edge and most of them a new value 24 times a symbol. A
full turn leaves a bank as it was, so the banks need not move to be read.
Each bank now has its own clock gate, opened only by an insert into it (one
symbol in four), and step t reads entry 23 - t of every bank through a
one-hot AND-OR multiplexer. Its select is a 24-bit ring in the correlator's
controller, loaded with entry 23 on the insert and shifted on each step, so
no decoder and no select fan-out sit in the step cycle. Each ring bit drives
64 multiplexer inputs over both bins; repair buffered them, and the read
path has the least setup slack of the block::

    select    24 registers  worst setup   1.167 ns  u_acquisition.u_correlator.read_select[1]$_DFFE_PP0P_/Q -> u_acquisition.u_correlator.gen_bin[0].u_bin.accumulator_re[11]$_DFFE_PP_/D
    banks   1536 registers  worst setup   1.722 ns  u_acquisition.u_correlator.gen_bin[1].u_bin.gen_bank[1].line[1][1]$_DFF_P_/Q -> u_acquisition.u_correlator.gen_bin[1].u_bin.accumulator_im[11]$_DFFE_PP_/D

Bin 0's phasor is set to phase 0's (sine 0, cosine 511) on ``seed``, over
any step of a symbol in progress, and every phasor it forms outside the
search comes from phase 0. The seed can fall before, in or after the turn of
a symbol that comes 42 cycles after the last pass's last symbol; the bins'
directed test saw it one cycle before the next symbol at k = 9, in its
``derotate`` cycle at k = 10 and one to five cycles after it at k = 11 to 15.
The acquisition unit bench's ``quadrant`` test passed on seeds 1 to 100 (it
failed seeds 17 and 58 on release 1.1.1's RTL).

In the input stage, timing recovery, carrier loop and register file, the
gates that also open while the core reset is low keep that term, since the
sign-off testbench starts with the synchronized reset already low. A register
that loads on every other term of its gate's enable now loads on every edge
of its gated clock: an edge that the reset opens meets the register's reset
branch. That took 1,402 logic cells out (904 of them in the register file).
Registers that load on only some terms keep their conditions: the input
stage's ``step_i`` and ``step_q`` and ``gain_term``, the timing NCO's
fraction, ``on_time_next`` and ``held_correction``, the timing error
detector, the carrier lock flag and the register file's live set.

Power
-----

``scripts/power_clock_pins.tcl`` and ``scripts/power_breakdown.py`` on run
013's sign-off of release 1.1.1 and on this run's. Register data is a
register's power less its clock pin's; the clock network is the tree's
buffers and the clock gates.

.. table::

   ===================  ===============  ===========
   class (mW)           release 1.1.1    release 1.2
   ===================  ===============  ===========
   register clock pins  5.90             3.42
   register data        4.30             1.83
   clock network        4.64             3.54
   combinational logic  2.25             1.60
   SRAMs                0.37             0.37
   total                17.47            10.75
   ===================  ===============  ===========

.. table::

   ==========================  ====================  ====================
   unit, registers (mW)        release 1.1.1         release 1.2
                               clock pins / data     clock pins / data
   ==========================  ====================  ====================
   u_acquisition.u_correlator  3.01 / 2.59           0.53 / 0.20
   u_timing.u_filter           1.14 / 1.33           1.15 / 1.32
   u_acquisition.u_carrier     0.33 / 0.04           0.33 / 0.02
   u_input.u_fifo              0.25 / 0.05           0.25 / 0.05
   u_input                     0.13 / 0.10           0.13 / 0.09
   u_acquisition.u_search      0.20 / 0.00           0.21 / 0.00
   u_timing                    0.09 / 0.05           0.09 / 0.09
   u_host.u_registers          0.14 / 0.01           0.14 / 0.01
   ==========================  ====================  ====================

The two delay lines' registers drew 5.03 mW and now 0.12 mW, their sixteen
gates 0.01 mW and the select ring 0.06 mW. Other units move by 0.04 mW at
most. The matched filter's line (1,000 bits, 1.08 mW) is now the largest
register family.

Cells
-----

Synthesis, release 1.1 (whose cells release 1.1.1's layout keeps) against
release 1.2, by kind:

.. table::

   ==========================  ===========  ===========  =======
   cells                       release 1.1  release 1.2  change
   ==========================  ===========  ===========  =======
   inverters                   4,796        2,910        -1,886
   AOI22                       6,423        5,037        -1,386
   AOI21, OAI21, AO21, AOI221  5,350        5,088        -262
   XOR, XNOR                   2,592        2,550        -42
   NAND, NOR, AND, OR          7,437        7,781        +344
   flops                       6,497        6,521        +24
   clock gates                 81           89           +8
   other                       8            7            -1
   logic cells                 33,184       29,983       -3,201
   buffers                     2,416        1,827        -589
   ==========================  ===========  ===========  =======

The 24 new flops are the select ring. The gates gain the eight banks' and
bin 0's accumulator gate, and lose bin 0's line gate.

Development sign-off
--------------------

``make final`` took the new RTL from synthesis to the GDS in under two
minutes, and ``signoff run signoff/tdmr.toml`` passed 29 checks in
62 minutes (the DRC deck alone took 54, beside other runs). Two failed: the
record, whose figures moved as intended, and the fault
``carrier_loop_register``, whose patch no longer applied to the carrier loop
once the NCO's phase lost its hold condition. The patch was written again on
the new text and fails ``make check-loop`` with "7 is over 6"; a run with
``--only ... --record`` renewed ``runs/signoff.csv``. From the reports::

    PASS  equiv        6 of 6 items passed, 174 s
    PASS  slack        39 of 39 items passed, 221 s
    PASS  power        5 of 5 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 3263 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: synth_cells=31812 cell_area_um2=7.4264e+05 wire_length_um=3.7654e+06 power_mw=10.754 setup_slack_ns=1.1669 hold_slack_ns=0.066668

Six mutants survive, 29 of 30 and 14 of 20 caught, so the control bar of
70% is met exactly. Three are release 1.1's (``port_half[0]``, proved to
change no output; ``columns_left`` bit 9; ``overrun_count`` bit 13). Bin
1's bank 3 gate with its bank compare inverted fails the bins' directed test
(155,664 metrics differ), and the input stage's estimate gate held closed
fails the input unit bench on its gate assertion, now a fault of the
configuration. ``read_select`` without its reset and the carrier table's
gate held open change nothing at any output by reasoning: the ring is read
only in the steps, which an insert starts by loading it, and the table's
extra loads come after the phasor has taken its value. Neither is proved.

Release run
-----------

Commands, in order, on a fresh clone of ``d727887`` with an empty
``build/``::

    make -k -j2 signoff SIGNOFF_FLAGS=--release
    make -j8 handoff
    make handoff-selftest
    make -k check-floorplan-selftest check-floorplan-spares-selftest slip-summary-selftest \
        check-replay-selftest check-scan-selftest check-xprop-selftest check-loop-selftest \
        endpoints-selftest unit-tests-selftest

``make signoff`` built the block from synthesis and signed it off under the
release bars in 36 minutes, own checks included. The routed DEF is
byte-identical to the development build's. From the report::

    PASS  equiv        6 of 6 items passed, 221 s
            registers: 6521 of 6521 registers' next states proved equal to the synthesised netlist
    PASS  mutants      2 of 2 items passed, 1308 s
            all: 29 of 30 caught; control: 15 of 20 caught (75 %)
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  goals        5 of 5 items passed, 0 s
            power_mw 10.754 (at most 14)
    PASS  faults       7 of 7 items passed, 135 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels

This run set the carrier table's gate held open aside by rule and redrew it,
so five control mutants survive here. Every own check passed: the floorplan
(51.6% placed, 420 spares, one per 88 logic cells), the logic cells (29,983
of 35,000) and their self-test, the scan chains, unknowns after reset on the
RTL and both netlists, the carrier loop at 6 cycles, the replay, the gate
timing and its self-test, the hold into the SRAMs, the read path and its
self-test, the half-select proof, and the bins' directed test, passing on
the RTL and the routed netlist at P = 13 and P = 96 and failing on release
1.1.1's RTL. From them::

    func_slow_1p08V_125C: worst setup 2.515 ns at u_back_end.u_deinterleaver.u_drain_address.u_walk_gate.u_cell worst hold 0.636 ns at clockgate$_10
    func_fast_1p32V_m40C: worst setup 4.043 ns at u_back_end.u_deinterleaver.u_drain_address.u_walk_gate.u_cell worst hold 0.230 ns at clockgate$_10
    worst 0.144 ns at u_back_end.u_deinterleaver.u_strip1.u_sram.u_macro/A_DIN[35]
    select    24 registers  worst setup   1.167 ns
    the bins' phase test fails release 1.1.1's RTL at tracking's first symbol and at every 42-cycle gap

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (run 013)
     - release 1.2
   * - setup slack, slow corner
     - +1.4235 ns
     - +1.1669 ns (the read path)
   * - hold slack, fast corner
     - +0.0988 ns
     - +0.0667 ns
   * - recovery, removal
     - +4.252 ns, +0.139 ns
     - +2.510 ns, +0.128 ns
   * - workload power, typical corner
     - 17.474 mW
     - 10.754 mW
   * - logic cells after synthesis
     - 33,184 (release 1.1's synthesis)
     - 29,983
   * - placed cells, cell area
     - 44,474, 767,346 um2
     - 40,578, 742,641 um2
   * - wire length
     - 3,782,048 um
     - 3,765,380 um
   * - IR drop, worse rail
     - 0.070%
     - 0.046%
   * - coverage, lines and branches
     - 99.5%, 97.1%
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 15 of 20
   * - equivalence with the synthesized netlist
     - 6,497 of 6,497 next states
     - 6,521 of 6,521 next states
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

Hand-off
--------

``make -j8 handoff`` (23 minutes) built the package of 21 files from the
release run's database and sign-off (``build/tdmr/handoff/package``), read
every view back and compared every arc of the six Liberty views with the
block's own timing. No figure flatters the block; the largest pessimism is
27.6 ps::

    view_check: 123781 figures of 55 port groups in build/tdmr/handoff/package/tdmr_func_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0276 ns
    view_check: 123781 figures of 55 port groups in build/tdmr/handoff/package/tdmr_func_fast_1p32V_m40C.lib, none flatters the block; largest pessimism 0.0166 ns
    view_check: 123393 figures of 53 port groups in build/tdmr/handoff/package/tdmr_shift_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0276 ns
    readback_gds: build/tdmr/handoff/package/tdmr.gds has the top cell tdmr, the DEF's bounding box and the floorplan's L, and an empty notch

Each view was written in a session of its own for its corner. The clock
insertion delays of the functional views at a 0.02 ns clock slew, and the
routed tree's arrival at the registers (``make clock-arrivals``, slow
corner)::

    clk      slow 1.39 to 1.80 ns, typical 0.89 to 1.16 ns, fast 0.61 to 0.81 ns
    adc_clk  slow 0.38 to 0.43 ns, typical 0.25 to 0.29 ns, fast 0.18 to 0.21 ns
    hclk     slow 0.38 to 0.45 ns, typical 0.25 to 0.30 ns, fast 0.17 to 0.20 ns
    clk at slow_1p08V_125C: 6228 register clock pins, 1.525 to 1.787 ns, mean 1.663 ns; 6 without an arrival

The six pins without an arrival are the SRAMs' tied BIST clocks.
``make handoff-selftest`` rejected all nine bad cases.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` and a bare environment passed on a clean
clone of ``a850978``, the commit that records this run, in 13.3 minutes with
nothing else running, within the 20-minute aim. It now runs the bins'
directed test on the RTL and on release 1.1.1's RTL and the cell count, and
no longer the ECO's bench.

What failed or went unchecked
-----------------------------

- The development run drew the carrier table's gate held open as a survivor
  and caught 14 of 20 control mutants, the bar exactly; the release run set
  that mutant aside and caught 15 of 20. ``read_select`` without its reset
  survives both, and changes no output by reasoning only.
- Registers without a hold multiplexer behind the gates that open in reset
  rely on the reset still holding at the edge at which it is released. The
  sign-off's removal check covers it in silicon; in zero-delay simulation of
  the routed netlist the order of events was not traced.
- The bins' directed test covers the 42-cycle gap only for best bins 9 to 15,
  and its P = 96 run one search from power-on. It is built for two bins.
- The read path is now the block's least setup slack (+1.167 ns); the ring's
  24 bits each drive 64 multiplexer inputs through repair buffers.

Run 015: release 1.3, the four-bin derivative
=============================================

Release 1.3 adds the derivative ``tdmr-bins4``, the same RTL with four
correlator bins, beside the two-bin block ``tdmr``. The bin count is now the
define ``TDMR_CORR_BINS`` (2 when unset), which the derivative's design
description sets to 4 for the RTL and the testbench. Both configurations
keep the top ``tdmr``, its pins and hierarchy, the outline, macros,
floorplan and flow, and both are built and signed off by ``make signoff``.

What changed
------------

The RTL changed only where ``rtl/tdmr.sv`` takes its bin count from the
define. The synthesized netlist of ``tdmr`` and its routed DEF are
byte-identical to release 1.2's (run 014), so every layout figure of ``tdmr``
is run 014's. The derivative's read path kept 1.3 ns of setup slack (below),
far above the 0.5 ns at which a copy of the select ring for each pair of
bins would have been added, so no ring copy went in.

The testbench takes its passes from the define (16/N) and measures the
workload's search from the ``ENABLE`` write to ``SEARCHING`` falling:

.. table::

   ======================  =========  ============
   workload search         ``tdmr``   ``tdmr-bins4``
   ======================  =========  ============
   passes                  8          4
   symbols                 4,345.5    2,173.6
   milliseconds            2.362      1.181
   ======================  =========  ============

The workload's frame is 512 symbols with P = 32, so a pass is 543 symbols.
``drain_channels`` now has a tuner DC offset of 100 and -70 LSB with DC
removal on, which catches release 1.2's surviving mutant of the input
stage's estimate enable.

Cells and area
--------------

Synthesis of both configurations, and of the correlator and the acquisition
unit alone (``tools/sizing.tcl``, which builds one unit as the top). The
rest of the block is the full synthesis less the acquisition unit alone.
Logic cells leave out macros, buffers and tie cells.

.. table::

   ================================  ===============  ===============
   unit, logic cells / area (um2)    ``tdmr``         ``tdmr-bins4``
   ================================  ===============  ===============
   correlator                        9,193 / 162,808  18,069 / 317,637
   search, carrier, frame sync       4,665 / 61,699   4,440 / 59,772
   rest of the block                 16,125 / 320,904 16,410 / 323,443
   whole block                       29,983 / 545,411 38,919 / 700,852
   flops                             6,521            8,297
   ================================  ===============  ===============

The two further bins add exactly 1,776 flops (888 each, 768 in the banks
and 120 behind the bins' gate) and 7,160 other logic cells, 181,213 um2
with scan flops, or 4.9 points of the L. Placed utilization rose from 51.6%
to 56.8% against a prediction of 56.5%, inside the derivative's window of 54
to 58%:

::

    PASS utilization: 56.8% of the L (2108268 of 3709040 um2), allowed 54 to 58%
    PASS spare cells: 532 spare cells for 47553 logic cells, one per 89 (at most 100)

Layout
------

The derivative went from synthesis to the GDS in about five minutes with
the release 1.2 flow unchanged. After the tree the slow corner had 1.48 ns
of setup slack and the fast corner 0.10 ns of hold slack. The four bins read
the ring, the preamble rows and the step strobes in every cycle of a turn,
and the placer put them west and south of the notch's inner corner, where
the strips' registers already crowd the routing. We judged congestion at
global route before the detailed route (``make congestion-picture``,
``doc/congestion_tdmr-bins4.png``; the routed layout is
``doc/layout_tdmr-bins4.png``):

.. table::

   =================================  =============  ================
   global route                       ``tdmr``       ``tdmr-bins4``
   =================================  =============  ================
   usage of all layers                18.2%          22.5%
   over the adjusted capacity         640 tracks     677 tracks
   edges over the real capacity       0              0
   tightest area                      132%           137%
   =================================  =============  ================

The tightest area is the same in both, the west edge at the AHB pins
(0 to 28.8 um, 1,094 to 1,123 um), and every edge over the adjusted
capacity still had free tracks. The detailed route ended with 0 violations. The heat map shows the bins' logic spreading further east
along the south band and north into the west leg, with the densest usage
west of the inner corner in both configurations.

The read path, on the sign-off's database and extraction (``make
read-path``)::

    select    24 registers  worst setup   1.302 ns  u_acquisition.u_correlator.read_select[4]$_DFFE_PP0P_/Q -> u_acquisition.u_correlator.gen_bin[3].u_bin.accumulator_re[11]$_DFFE_PP_/D
    banks   3072 registers  worst setup   1.876 ns  u_acquisition.u_correlator.gen_bin[2].u_bin.gen_bank[3].line[1][4]$_DFF_P_/Q -> u_acquisition.u_correlator.gen_bin[2].u_bin.accumulator_im[11]$_DFFE_PP_/D

Each ring bit now drives 128 multiplexer inputs, and repair buffered them
with slack to spare. The ring's path has 0.135 ns more slack than in
``tdmr`` (+1.167 ns), so the doubled load did not bind.

Power
-----

``scripts/power_clock_pins.tcl`` and ``scripts/power_breakdown.py`` on both
development sign-off runs, typical corner, workload activity:

.. table::

   ===================  ========  ==============
   class (mW)           ``tdmr``  ``tdmr-bins4``
   ===================  ========  ==============
   register clock pins  3.42      3.66
   register data        1.83      1.96
   clock network        3.54      4.03
   combinational logic  1.60      1.93
   SRAMs                0.37      0.41
   total                10.75     12.00
   ===================  ========  ==============

.. table::

   ==========================  ==================  ==================
   unit, registers (mW)        ``tdmr``            ``tdmr-bins4``
                               clock pins / data   clock pins / data
   ==========================  ==================  ==================
   u_timing.u_filter           1.15 / 1.32         1.14 / 1.41
   u_acquisition.u_correlator  0.53 / 0.20         0.85 / 0.23
   u_acquisition.u_carrier     0.33 / 0.02         0.26 / 0.02
   u_input.u_fifo              0.25 / 0.05         0.25 / 0.05
   u_acquisition.u_search      0.21 / 0.00         0.21 / 0.00
   u_input                     0.13 / 0.09         0.13 / 0.10
   ==========================  ==================  ==================

The bins' gate is open for 0.527 of the workload in ``tdmr`` and 0.382 in
the derivative, whose search is half as long, so three gated bins cost less
than three times one. The derivative draws 1.25 mW more, 0.49 mW of it in
the clock tree that serves its 1,776 further flops.

Tests
-----

The bins' directed test, the acquisition unit bench and the testbench run
at both bin counts. The bins' test swept the best bin from 11 - N to 15 after
a 42-cycle gap and put the seed on every cycle from one before the next
symbol's ``derotate`` to after its second step: k = 9 to 15 (offsets -1 to
+5) at N = 2 and k = 7 to 15 (offsets -1 to +7) at N = 4, with no metric
mismatch at P = 13 and P = 96, on the RTL and the routed netlist. Its P = 96
run read every entry of every bank of every bin. The derivative's faults
``bin3_entry_index`` (bin 3 reads entry 16 of bank 1 for 17: P = 13 passes,
P = 96 fails) and ``bin2_bank_gate`` (bin 2's bank 0 also shifts on inserts
into bank 3) fail it. ``make quadrant-seeds`` passed 200 of 200 runs (seeds
1 to 100 at each size) in 145 s. The acquisition bench now also compares bin
0's metric with its reference at every tracking output once the line holds
only tracking symbols; release 1.1.1's RTL fails that on every seed at both
sizes, where the seed sweep alone had caught it on 2 seeds at four bins.

Development sign-off
--------------------

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` rebuilt both layouts and ran
both sign-offs side by side, beside other simulations (load average up to
45), in about 95 minutes, the DRC deck taking most of it. Both ended in
SIGNOFF PASS with 30 checks passed, and both configurations' own checks
passed (the two new proofs were added to the own checks after this run and
pass on their own). The derivative's routed DEF is byte-identical to the one
built before the run. From the reports::

    SIGNOFF PASS tdmr: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: bench_search_passes=8 bench_search_symbols=4345.5 ... power_mw=10.754 setup_slack_ns=1.1669 hold_slack_ns=0.066668
    SIGNOFF PASS tdmr-bins4: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: bench_search_passes=4 bench_search_symbols=2173.6 ... synth_cells=41058 cell_area_um2=9.4285e+05 power_mw=11.996 setup_slack_ns=1.3025 hold_slack_ns=0.073135
    mutants: pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants: pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 3 set aside)

.. table::

   ===============================  ==================  ==================
   check                            ``tdmr``            ``tdmr-bins4``
   ===============================  ==================  ==================
   setup, slow corner               +1.167 ns           +1.302 ns
   hold, fast corner                +0.067 ns           +0.073 ns
   recovery, removal                +2.510, +0.128 ns   +2.731, +0.106 ns
   gate enables, setup and hold     +2.52, +0.23 ns     +2.32, +0.19 ns
   hold into the SRAMs              +0.144 ns           +0.122 ns
   IR drop, worse rail              0.046%              0.072%
   workload power                   10.75 mW            12.00 mW
   coverage, lines and branches     99.5%, 99.1%        99.5%, 99.1%
   mutants, all and control         29 of 30, 15 of 20  27 of 30, 16 of 20
   ===============================  ==================  ==================

The derivative's two new survivors, bit 2 of bin 3's bank 1 entries stuck at
1 and bit 3 of the matched filter's second coefficient lane inverted, leave
the best bin and every soft bit of the sign-off testbench as they were. The
bins' test fails on the first (8,599 metric mismatches at P = 13) and the
timing unit bench on the second (1,400 symbols differ from its model); both
are now faults of ``signoff/tdmr-bins4.toml``, and ``--only faults`` caught
all four of its faults. ``read_select`` without its reset is proved to change
no output (``make check-read-select-reset``, 3 s), and the carrier table's
gate held open is proved harmless while the loop stays open for two cycles
or more, which the search is proved to keep (``make check-carrier-gate``,
10 s). ``runs/signoff.csv`` now holds both configurations' figures.

Release run
-----------

From a clean clone of ``2649130`` with an empty ``build/``, ``make -k -j2
signoff SIGNOFF_FLAGS=--release`` built both configurations from synthesis
and signed both off in 45 minutes, each SIGNOFF PASS with 31 checks passed
(the record among them) and its own checks passing, the two new proofs and
the bins' test on the routed netlists included::

    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdmr-bins4: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off figures equal the development run's. Every self-test outside
the own checks (floorplan, spares, endpoints, scan, unknowns, loop, replay,
slips and unit benches) rejected its bad cases for both configurations.
``make -j8 handoff`` then built both 21-file packages from the release
run's databases in 56 minutes and read every view back. No Liberty figure
of either package flatters its block, and the largest pessimism of any port
group is 27.6 ps in both (slow corner). ``make handoff-selftest`` rejected
all nine bad cases of each package. Every text view's first line names its
configuration::

    library (tdmr_bins4_func_slow_1p08V_125C) {
    /* Configuration tdmr-bins4, 4 correlator bins, cell tdmr */

The derivative's clock tree reaches its registers later than ``tdmr``'s, as
it serves 1,776 more flops at ``clk`` (slow corner,
``make clock-arrivals``)::

    clk at slow_1p08V_125C: 8004 register clock pins, 1.731 to 2.045 ns, mean 1.953 ns; 6 without an arrival

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``2c7265c``
in 959 s (16.0 minutes) with nothing else running, the derivative's bench,
bins' test, flow through placement, equivalence proof and early check
included. Beside the release run it had taken 28.7 minutes on ``2649130``.

Unchecked
---------

CI leaves out the derivative's coverage, mutants, faults and every stage
after placement. The congestion picture is drawn by the open router's own
global route of the clock-tree DEF, not by the layout tool's, though with the
same layers and capacity. Cells by unit come from syntheses of the
correlator and the acquisition unit alone, since the full synthesis is flat.

Run 016: release 1.3.1, preamble cap and ADC-domain reset
=========================================================

Release 1.3.1 mends two data faults that both configurations shared, and
lays both out again from synthesis with the release 1.3 flow unchanged.

Causes and fixes
----------------

A ``PREAMBLE_LENGTH`` above 96 was capped only in the correlator. The search's
pass length, frame sync's flywheel period and window cap, and the demux's
preamble skip took the field as written, so with P = 97 the search ran
passes of 673 symbols, the first frame after sync came out right and every
later one was shifted by P - 96 symbols. The register file now caps the
active copy at 96 when a ``COMMIT`` applies, and compares the capped value
to decide whether the frame changed, so a ``COMMIT`` of 97 over an active 96
keeps sync. ``FRAME`` still reads back as written. The correlator's own cap
went, since it can no longer see a value above 96; ``tdmr`` lost 93 logic
cells (29,983 to 29,890) and ``tdmr-bins4`` 93 (38,919 to 38,826).

After ``adc_rst_n`` alone, frame sync and the demux went on counting symbols
from the confirmed peak across the samples that the FIFO had dropped, so
the frame that held the gap and the next MISS_LIMIT - 1 frames came out
whole and shifted by the lost symbols. The FIFO now tells the core while
the ADC domain's reset holds its core half (the inverted output of the
two-stage synchronizer that already resets that half), and the top ORs it
into frame sync's ``resync``. Frame sync then leaves sync or its candidate
and hunts again, the demux discards the frame in progress, and the loops
keep running. The signal is a registered synchronizer output in the core
domain, so it adds no crossing, and ``crossings`` passed unchanged.

Tests
-----

A new testbench run, ``preamble_above_96``, starts with P = 97, S = 5, the
96-symbol preamble, ``SYNC_THRESHOLD`` 504 and ``SYNC_WINDOW`` 64, while the
source sends 96 preamble symbols. It checks the search's length and every
frame, then commits P = 127, 96 and 97 in sync and requires sync to hold.
``reset_adc`` now leaves only the frame that holds each gap unchecked, and
applies ``adc_rst_n`` for 272 ns and for 3 us in the middle of a frame's
slots, and for 272 ns in a confirmation window. The host unit bench expects
the active P capped at 96. On the RTL of release 1.3::

    tdmr:       BENCH FAIL the search takes 5385.4 symbols, 8 passes of a frame and P - 1 take 5368 (1 under to 3 over)
    tdmr:       BENCH FAIL a COMMIT in sync of P = 97 over P = 96 drops sync: STATUS 0x00000257, IRQ_STATUS 0x0000000c
    tdmr:       BENCH FAIL first word 0x400381f8 of the drain is not tx frame 20's 0x40e07e07, nor that of a frame near it
    tdmr-bins4: BENCH FAIL the search takes 2693.5 symbols, 4 passes of a frame and P - 1 take 2684 (1 under to 3 over)
    tdmr-bins4: BENCH FAIL first word 0x78fc0007 of the drain is not tx frame 16's 0x7f0001ff, nor that of a frame near it
    ahb.commit: BENCH FAIL at 4400.000 ns: resync for P = 97 committed over P = 96, both acting as 96

With the mend, both runs pass in both configurations: the search takes
5,369.5 symbols at two bins and 2,685.6 at four (16/N passes of 671), every
frame of ``preamble_above_96`` is exact, and ``reset_adc`` drains 8 exact
frames with no frame that holds a gap delivered. The testbench's ten runs
take 45 to 55 s of simulation per configuration, up from 38 to 45 s.

The first development sign-off failed ``faults`` in both configurations:
the bins' directed test, which reads the testbench's symbol source, had no
model package in its file list after the source began to import it. The
list now carries it, and ``--only faults`` passed 7 of 7 and 4 of 4.

Layout
------

Both configurations went from synthesis to the GDS in about five minutes
each, side by side at four threads. At global route:

.. table::

   =================================  =============  ================
   global route                       ``tdmr``       ``tdmr-bins4``
   =================================  =============  ================
   usage of all layers                18.5%          22.0%
   over the adjusted capacity         404 tracks     286 tracks
   tightest area                      123%           117%
   =================================  =============  ================

The tightest area of ``tdmr`` is still the west edge at the AHB pins; that
of the derivative moved to the west leg's inner edge at (763, 1,123 um). The
detailed route ended with 0 violations in both.

Development sign-off
--------------------

``signoff run signoff/CONFIG.toml --record`` on both layouts, side by side,
took about 45 minutes, the DRC deck most of it. Both ended in SIGNOFF PASS,
and both configurations' own checks passed on the first development run's
databases, which are the same layouts::

    SIGNOFF PASS tdmr: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... synth_cells=31820 ... power_mw=10.56 setup_slack_ns=1.3935 hold_slack_ns=0.093432
    SIGNOFF PASS tdmr-bins4: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... synth_cells=41107 ... power_mw=11.668 setup_slack_ns=1.3661 hold_slack_ns=0.082018


.. table::

   ===============================  ========================  ========================
   check                            ``tdmr``                  ``tdmr-bins4``
   ===============================  ========================  ========================
   setup, slow corner               +1.394 ns (1.3: +1.167)   +1.366 ns (1.3: +1.302)
   worst setup path                 strip 3 SRAM to capture   strip 2 SRAM to capture
   read path, ring and banks        +1.479, +1.872 ns         +1.459, +2.003 ns
   hold, fast corner                +0.093 ns (1.3: +0.067)   +0.082 ns (1.3: +0.073)
   recovery, removal                +3.218, +0.093 ns         +2.829, +0.104 ns
   gate enables, setup and hold     +2.54, +0.26 ns           +2.44, +0.23 ns
   hold into the SRAMs              +0.129 ns                 +0.112 ns
   IR drop, worse rail              0.049%                    0.058%
   workload power                   10.56 mW (1.3: 10.75)     11.67 mW (1.3: 12.00)
   logic cells after synthesis      29,890                    38,826
   placed utilization of the L      51.6%                     56.9%
   coverage, lines and branches     99.5%, 99.1%              99.5%, 99.1%
   mutants, all and control         29 of 30, 16 of 20        27 of 30, 16 of 20
   ===============================  ========================  ========================

The worst setup path of both is now an SRAM's read into a strip's capture
register, 0.09 ns ahead of the correlator's read path, which is the other
place the block's timing has always come down to. ``tdmr``'s worst hold is
the removal of ``hresetn`` at the AHB slave's state, the derivative's a scan
input into the register file's preamble. The mutant draw follows the
netlist, so ``tdmr``'s draw no longer holds the carrier table's gate, which
``make check-carrier-gate`` still proves harmless; its survivors are those
of release 1.3 otherwise.

Release run
-----------

From a clean clone of ``f0fe1be`` with an empty ``build/``, ``make -k -j2
signoff SIGNOFF_FLAGS=--release`` built both configurations from synthesis
and signed both off in 32 minutes, beside the CI run below, each with its
own checks passing, the three proofs and the bins' test on the routed
netlists included::

    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdmr-bins4: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off figures equal the development run's. Every self-test outside
the own checks (floorplan, spares, endpoints, scan, unknowns, loop, replay,
slips and unit benches) rejected its bad cases for both configurations.
``make -j8 handoff`` then built both 21-file packages from the release
run's databases in 32 minutes and read every view back. No Liberty figure
of either package flatters its block, and the largest pessimism of any port
group is 11.2 ps in ``tdmr`` and 10.3 ps in ``tdmr-bins4`` (slow corner).
``make handoff-selftest`` rejected all nine bad cases of each package. The
new clock trees reach the registers at ``clk`` (slow corner, ``make
clock-arrivals``)::

    tdmr:       clk at slow_1p08V_125C: 6228 register clock pins, 1.636 to 1.861 ns, mean 1.771 ns; 6 without an arrival
    tdmr-bins4: clk at slow_1p08V_125C: 8004 register clock pins, 1.470 to 1.786 ns, mean 1.667 ns; 6 without an arrival

``tdmr``'s tree is 0.11 ns later than release 1.3's and the derivative's
0.28 ns earlier, so the integration notes give both packages' insertion
delays anew.

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``f0fe1be``
in 1,289 s (21.5 minutes) beside the release run, and on a clean clone of
``251093f``, which adds only this record's release section and the
documents, in 604 s (10.1 minutes) with nothing else running.

Unchecked
---------

CI leaves out the derivative's coverage, mutants, faults and every stage
after placement. ``preamble_above_96`` runs a search only at P = 97, and
``reset_adc`` does not require sync to drop after a gap; the README lists
both with the other weaknesses.

Run 018: release 1.3.3, the symbol phase across an ADC-domain reset
===================================================================

Release 1.3.3 keeps the timing loop's symbol phase across ``adc_rst_n``
alone, in both configurations, and lays both out again from synthesis with
the same flow.

Cause and fix
-------------

A gap in the samples loses a count of samples that is in general not a
multiple of eight, so release 1.3.2's timing loop saw its phase step by up
to half a symbol. Near half a symbol the Gardner detector gives little
error, and at the reset gains the loop then hung and rang for several
hundred symbols. Frame sync held off only ``P + 16`` correlator outputs
after the FIFO left reset, so a preamble that came during the pull-in could
pass the threshold and its frame drain with wrong decisions (``tdmr``), or
fall just below it, and sync came a frame late (both configurations).

We first tried a settle detector that held frame sync until the loop's
on-time outputs summed to 19/16 of its mid-symbol outputs over four blocks
of 64 symbols. A float model of the loop supported the threshold on a clean
signal, but in ``low_snr`` at 4 dB the settled ratio was only about 1.09,
below any threshold that also rejects the ring after a half-symbol step, and
the run never found sync. The detector was dropped before it was committed.

The mend removes the phase step instead. Each ADC word now carries a 3-bit
count of ``adc_clk`` edges. The count runs through ``adc_rst_n`` and is
cleared only by the core reset, through a reset synchronizer of its own on
``adc_clk`` (``u_count_reset``). The FIFO's read half passes a word on only
if its count is one more than that of the last sample taken, and otherwise
drops it and the words after it until the count matches, so the samples lost
make up a whole number of symbols. The first form (``c0444a6``) passed one
zero sample for each lost sample instead. The unit benches found two faults
in it: a reset of the read half could clear ``read_valid`` in the cycle it
rose while the expected count had already moved, and the zero samples, one
every six cycles, let the FIFO fill just after a gap. In the present form
(``d23cb31``) the count moves only with ``read_valid`` and words are
dropped two cycles apart. Frame sync is unchanged. The change adds 60 flops;
logic cells went from 30,217 to 30,189 in ``tdmr`` and from 38,944 to
39,191 in ``tdmr-bins4``, synthesis choosing differently elsewhere.

Working out where the hold ends also corrected the documented boundary. The
hold ends at the correlator output of the symbol about 14.3 symbols after
``adc_rst_n`` rises, so the first preamble that starts more than 16 symbols
after it always gives sync and one that starts fewer than 13 after it never
does; the earlier text said 16 for both.

Tests
-----

A new testbench run, ``adc_gap_timing``, sets P = 96, S = 5, eight
channels, ``SYNC_THRESHOLD`` 504, ``LOCK_WINDOW`` 8, ``SYNC_WINDOW`` 64 and
``MISS_LIMIT`` 3, the reset timing gains and a clean signal of 178 LSB a
rail, and applies eleven gaps in sync: 395 ns and 378 ns at 18.1 and 18.9
symbols and 895 ns at 28.5 symbols before a preamble's first symbol, seven
of 4.3 to 11.1 ``adc_clk`` periods from 62 to 296 symbols before one, whose
counts of lost samples cover every residue modulo eight, and one of 842 ns
that ends 11 symbols before a preamble. After each, sync must drop, no
preamble that starts fewer than 13 symbols after the gap may give sync, the
first that starts more than 16 after it must give sync if none before did,
and every frame that drains must be exact. ``adc_gap_preamble`` takes the
same checks. The testbench also stopped counting a frame with wrong words
as exact for those checks (the words themselves already failed the run).
On the RTL of release 1.3.2 (``1c80f62``)::

    BENCH FAIL no sync by tx frame N's preamble           (after the gaps at 18.1, 18.9 and 28.5 symbols)
    BENCH FAIL in sync on tx frame N+1 ..., past tx frame N
    BENCH FAIL tx frame N never drained
    9 checks failed, in tdmr and in tdmr-bins4

With the mend both runs pass in both configurations; ``adc_gap_timing``
simulates 10.81 ms with two bins and 9.35 ms with four. A copy of frame
sync with its hold cut to ``P + 4`` fails the 11-symbol gap. On release
1.3.2 in ``tdmr``, the run's first form, which expected the settle
detector's later sync, saw a frame drain with a wrong word after a gap of
four ``adc_clk`` periods (``0x78e06fd0`` where ``0x78e07fc0`` was sent),
and a scratch copy of ``adc_gap_preamble`` with twelve gaps of 272 to
900 ns saw three (``tx frame 22 word 1 is 0x42bf9e3c, expected
0x401ffe3f``). The committed stimulus catches that release through the
late sync alone. A scratch copy
with twelve gaps of 20 to 240 us gave sync on the first preamble after each
gap and every frame exact in both configurations; those long gaps are not
committed.

The ADC FIFO unit bench now writes each word with the bench's own count and
checks that every output is a written word, in order, taken with both
resets high, at least six cycles apart, that the samples lost between two
outputs are a multiple of eight and no more words are dropped than that
needs, that the first output after a core reset is the first word written,
and that no sample is lost in steady flow. Its default run adds gaps that
need every number of dropped words from 0 to 7, and one that clears
``read_valid`` as it rises. The input unit bench adds eight ``adc_rst_n``
gaps and checks that each loses a whole number of symbols. The unit
self-test now requires the FIFO bench to fail on a FIFO without its count
check (``9 samples lost, not a multiple of eight``). All 40 unit bench runs
pass in both configurations.

Layout
------

Both configurations went from synthesis to the GDS side by side at four
threads. At global route:

.. table::

   ==========================  =======================  ======================
   global route                ``tdmr``                 ``tdmr-bins4``
   ==========================  =======================  ======================
   usage of all layers         17.8% (1.3.2: 17.6%)     22.2% (1.3.2: 25.8%)
   over the adjusted capacity  539 tracks (1.3.2: 199)  281 tracks (1.3.2: 35)
   edges short of tracks       0                        6
   ==========================  =======================  ======================

The detailed route ended with 0 violations in both, and 0 antenna
violations.

Development sign-off
--------------------

``signoff run signoff/CONFIG.toml --record`` ran on both layouts side by
side, and both configurations' own checks passed on those databases::

    SIGNOFF PASS tdmr: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... synth_cells=32036 ... power_mw=10.71 setup_slack_ns=1.3708 hold_slack_ns=0.069549
    SIGNOFF PASS tdmr-bins4: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... synth_cells=41340 ... power_mw=12.317 setup_slack_ns=1.2165 hold_slack_ns=0.099961

.. table::

   ============================  =========================  =========================
   check                         ``tdmr``                   ``tdmr-bins4``
   ============================  =========================  =========================
   setup, slow corner            +1.371 ns (1.3.2: +1.375)  +1.217 ns (1.3.2: +1.335)
   worst setup path              strip 3 SRAM to capture    ``IQ_PHASE`` to product
   read path, ring and banks     +1.455, +1.585 ns          +1.284, +1.473 ns
   hold, fast corner             +0.070 ns (1.3.2: +0.070)  +0.100 ns (1.3.2: +0.066)
   recovery, removal             +1.852, +0.135 ns          +2.389, +0.105 ns
   gate enables, setup and hold  +2.28, +0.28 ns            +2.23, +0.21 ns
   hold into the SRAMs           +0.131 ns                  +0.139 ns
   IR drop, worse rail           0.057%                     0.050%
   workload power                10.71 mW (1.3.2: 10.64)    12.32 mW (1.3.2: 12.13)
   logic cells after synthesis   30,189                     39,191
   placed utilization of the L   51.8%                      57.0%
   coverage, lines and branches  99.5%, 99.1%               99.5%, 99.1%
   mutants, all and control      28 of 30, 16 of 20         26 of 30, 16 of 20
   ============================  =========================  =========================

``tdmr``'s worst hold is ``scan_in[3]`` into a correlator delay line's scan
input in functional mode, the derivative's an AHB write data input into the
bridge. The derivative's worst setup path moved to the input stage's
I/Q product, which the change placed differently. Its worst recovery is in
shift mode. The twelve bench runs took 74 s in ``tdmr`` and 61 s in
``tdmr-bins4``, against 55 s and 44 s for eleven in run 017.

One new mutant survived in both configurations: ``u_count_reset.stage[1]``
stuck at 1, so that the count is never cleared by a core reset. No port
shows it, because the first word after a core reset sets the expected
count and only differences between counts matter. ``make
check-count-reset`` now proves it: two copies of the ADC register and count,
one with the mutant, feed the unmodified FIFO under free, independent clocks,
and k-induction shows ``read_valid``, ``read_data`` and ``adc_in_reset``
equal in every step, while a broken FIFO whose first word after a core
reset does not set the count fails at step 27. The proof assumes each reset
pin low over two edges of the far clock and both copies alike apart from
their counts at the start, and leaves out the input stage after the FIFO,
which never reads the count. The other survivors are those of release
1.3.2.

Found on the way
----------------

``signoff/pending``'s row on mutant survivors still described release
1.3.2's draw at the release commit ``1f83038``. No check failed, so the row
decided nothing in either sign-off; it now names release 1.3.3's survivors,
the count reset's among them.

Release run
-----------

From a clean clone of ``1f83038`` with an empty ``build/``, ``make -k -j2
signoff SIGNOFF_FLAGS=--release`` built both configurations from synthesis
and signed both off in 31 minutes, each with its own checks passing::

    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdmr-bins4: 31 passed; not applicable: frozen, rebuilt, levels

Every sign-off figure equals the development run's, and so do the mutant
counts; the bench's simulation took 67 s and 56 s against 74 s and 61 s.
Every self-test outside the own checks (floorplan, spares, endpoints, scan,
unknowns, loop, replay, slips and unit benches) rejected its bad cases for
both configurations on the development build of the same commit, and all
40 unit bench runs passed for both. ``make -j8 handoff`` then built both
packages (21 files and a manifest each) from the release run's databases in
33 minutes and read every view back. No Liberty figure of either package
flatters its block, and the largest pessimism of any port group is 10.8 ps
in ``tdmr`` and 7.9 ps in ``tdmr-bins4``. ``make handoff-selftest``
rejected all nine bad cases of each package. The new clock trees reach the
registers at ``clk`` (slow corner, ``make clock-arrivals``)::

    tdmr:       clk at slow_1p08V_125C: 6264 register clock pins, 1.684 to 1.949 ns, mean 1.793 ns; 6 without an arrival
    tdmr-bins4: clk at slow_1p08V_125C: 8040 register clock pins, 1.593 to 1.839 ns, mean 1.731 ns; 6 without an arrival

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``1f83038``
in 15 minutes beside the hand-off build, and on a clean clone of
``0f63cf5``, the commit that records this release, in 12.2 minutes with
nothing else running.

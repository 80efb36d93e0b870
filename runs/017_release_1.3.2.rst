Run 017: release 1.3.2, frame sync after an ADC-domain reset
============================================================

Release 1.3.2 finishes the mend of ``adc_rst_n`` alone that release 1.3.1
began, in both configurations, and lays both out again from synthesis with
the same flow.

Cause and fix
-------------

Release 1.3.1 made frame sync hunt again while the ADC domain's reset held
the FIFO's core half, and no longer. When that half left reset, the symbols
made from samples before the gap were still in the matched filter's
50-sample line and in the correlator's window of the last P symbols, so
frame sync could take a peak at once whose timing was that of the symbols
before the gap. A gap of 272 ns just after a preamble gave sync again about
66 symbols later on that same preamble, and a gap of 1,917 ns late inside a
preamble a candidate four symbols after its end. Frames k and k + 1 then
came out with every word shifted by one or four symbols, and the flywheel
expected every later preamble at the wrong symbol.

Frame sync now takes the FIFO's reset as an input of its own
(``samples_lost``) and stays in HUNT, loading nothing, while it is high and
for P + 16 correlator outputs after it falls. That covers the P symbols of
the window, up to seven symbols whose filter taps reach back before the gap,
one output in flight, and eight to spare while the timing loop pulls in. The
first candidate after the gap is then the first preamble that starts more
than 16 symbols after it. A ``COMMIT``'s resync is unchanged. The counter
adds 8 flops; logic cells went from 29,890 to 30,217 in ``tdmr`` and from
38,826 to 38,944 in ``tdmr-bins4``, most of the difference being synthesis
choosing differently elsewhere.

Tests
-----

A new testbench run, ``adc_gap_preamble``, sets P = 96, S = 5, eight
channels, ``SYNC_THRESHOLD`` 504, ``SYNC_WINDOW`` 64 and ``MISS_LIMIT`` 3,
and applies nine gaps in sync, two frames or more apart: six of 272 ns that
start from one symbol before to four symbols after the centre of a
preamble's last symbol at the ADC, and three of 1,917 ns that start at
preamble symbols 70.6, 72.6 and 76.7. No frame is excused. Sync must drop,
must be confirmed again on the next frame's preamble, and that frame must
drain exact. On the RTL of release 1.3.1::

    tdmr:       BENCH FAIL first word 0x781c7e07 of the drain is not tx frame 19's 0x471f81f8, nor that of a frame near it
    tdmr:       BENCH FAIL neither of the two frames after the gap in tx frame 19 drains exact
    tdmr:       BENCH FAIL 17 frames not exact, 0 mismatches with the original banking
    tdmr-bins4: BENCH FAIL first word 0x401c0e38 of the drain is not tx frame 15's 0x47038e00, nor that of a frame near it
    tdmr-bins4: BENCH FAIL 17 frames not exact, 0 mismatches with the original banking

These lines come from the run's first form, which allowed sync on the
second preamble after a gap. The present form requires it on the first, and
a copy of the RTL whose hold reaches past that preamble fails it
(``no sync on tx frame 20's preamble after adc_rst_n of 272 ns from -1.00
symbols after tx frame 19's last preamble symbol``). With the mend the run
passes in both configurations and on seeds 1 to 3, with sync confirmed at
symbol 159 to 162 of the next frame and all 11 delivered frames exact. It
simulates 9.56 ms with two bins and 8.10 ms with four, within the
testbench's 12 ms watchdog. ``reset_adc`` and ``preamble_above_96`` pass
unchanged, and so do the 40 unit bench runs, with the acquisition unit
bench tying ``samples_lost`` low.

Layout
------

Both configurations went from synthesis to the GDS side by side at four
threads. At global route:

.. table::

   ==========================  =======================  ======================
   global route                ``tdmr``                 ``tdmr-bins4``
   ==========================  =======================  ======================
   usage of all layers         17.6% (1.3.1: 18.5%)     25.8% (1.3.1: 22.0%)
   over the adjusted capacity  199 tracks (1.3.1: 404)  35 tracks (1.3.1: 286)
   ==========================  =======================  ======================

Every edge over the adjusted capacity still had free tracks, and the
detailed route ended with 0 violations in both.

Development sign-off
--------------------

The first ``make -k -j2 signoff`` ran before the new testbench run was in
and failed only ``record``, since ``runs/signoff.csv`` held release 1.3.1's
figures. ``signoff run signoff/CONFIG.toml --record`` then ran on the same
layouts with the new run in the bench, and both configurations' own checks
passed on those databases::

    SIGNOFF PASS tdmr: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... synth_cells=31934 ... power_mw=10.642 setup_slack_ns=1.3751 hold_slack_ns=0.069541
    SIGNOFF PASS tdmr-bins4: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... synth_cells=41134 ... power_mw=12.126 setup_slack_ns=1.3351 hold_slack_ns=0.066388

.. table::

   ============================  =========================  =========================
   check                         ``tdmr``                   ``tdmr-bins4``
   ============================  =========================  =========================
   setup, slow corner            +1.375 ns (1.3.1: +1.394)  +1.335 ns (1.3.1: +1.366)
   worst setup path              strip 3 SRAM to capture    strip 1 read to the queue
   read path, ring and banks     +1.476, +1.630 ns          +1.476, +1.765 ns
   hold, fast corner             +0.070 ns (1.3.1: +0.093)  +0.066 ns (1.3.1: +0.082)
   recovery, removal             +2.371, +0.122 ns          +2.774, +0.246 ns
   gate enables, setup and hold  +1.98, +0.30 ns            +2.14, +0.35 ns
   hold into the SRAMs           +0.070 ns                  +0.121 ns
   IR drop, worse rail           0.047%                     0.052%
   workload power                10.64 mW (1.3.1: 10.56)    12.13 mW (1.3.1: 11.67)
   logic cells after synthesis   30,217                     38,944
   placed utilization of the L   51.6%                      56.9%
   coverage, lines and branches  99.5%, 99.1%               99.5%, 99.1%
   mutants, all and control      29 of 30, 16 of 20         27 of 30, 16 of 20
   ============================  =========================  =========================

``tdmr``'s worst hold is now a strip's write data into its SRAM, which
``make memory-hold`` reads as the same +0.070 ns; the derivative's is the
ADC input ``adc_q[1]`` into the ADC register. The worst gate enable of
``tdmr`` is the drain's walk gate at the slow corner. The derivative's
power rose by 0.46 mW on the same workload, nearly all of it switching power
(4.16 mW against 3.79 mW), since its placement came out with 5.32 m of wire
against 4.53 m; its global-route usage rose the same way. The mutant
survivors are those of release 1.3.1, the same mutants in each
configuration's draw.

Found on the way
----------------

The first CI run of the release candidate (``ffd71d0``) failed
``unit-tests-selftest``. Its copy of the acquisition bench for release
1.1.1's RTL still connected the new ``samples_lost`` input, so the
simulator stopped on ``tdmr_acquisition has no port samples_lost`` and the
self-test reported that the bench failed for another reason. The copy now
drops that connection and checks that it did (``1c80f62``), and the
self-test again rejects both bad cases in both configurations. The release
run already started on ``ffd71d0`` was stopped and started again on the
mended commit.

Release run
-----------

From a clean clone of ``1c80f62`` with an empty ``build/``, ``make -k -j2
signoff SIGNOFF_FLAGS=--release`` built both configurations from synthesis
and signed both off in 34 minutes, beside the CI run, each with its own
checks passing::

    SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tdmr-bins4: 31 passed; not applicable: frozen, rebuilt, levels

Every sign-off figure equals the development run's except the bench's
simulation time (60.2 s and 48.6 s against 55.4 s and 44.0 s). Every
self-test outside the own checks (floorplan, spares, endpoints, scan,
unknowns, loop, replay, slips and unit benches) rejected its bad cases for
both configurations. ``make -j8 handoff`` then built both 21-file packages
from the release run's databases in about 36 minutes and read every view
back. No Liberty figure of either package flatters its block, and the
largest pessimism of any port group is 13.3 ps in ``tdmr`` and 13.4 ps in
``tdmr-bins4``. ``make handoff-selftest`` rejected all nine bad cases of
each package. The new clock trees reach the registers at ``clk`` (slow
corner, ``make clock-arrivals``)::

    tdmr:       clk at slow_1p08V_125C: 6236 register clock pins, 1.663 to 1.902 ns, mean 1.831 ns; 6 without an arrival
    tdmr-bins4: clk at slow_1p08V_125C: 8012 register clock pins, 1.404 to 1.933 ns, mean 1.774 ns; 6 without an arrival

``.ci/run`` with an empty ``HOME`` passed on a clean clone of ``1c80f62``
in 23.2 minutes beside the release run, and on a clean clone of
``6a7a5ab``, the commit that records this release, in 10.9 minutes with
nothing else running.

Layout runs
===========

One row for each layout run that decided something. Slacks are at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of setup uncertainty, in
functional mode unless noted. Before the clock tree they use ideal clocks and
wires estimated from placement. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - 001 sizing
     - synthesis, N = 2, 4, 8
     - -0.56 (N = 4, synthesis estimate)
     -
     -
     -
     -
     - 617,642 (N = 2)
   * - 002 first placement
     - global and detailed placement, N = 2
     - +1.356
     - 0
     - -0.688 (SRAM data inputs)
     - none expected (trial route, 135% at worst spot)
     -
     - 742,064

   * - 003 route and full sign-off
     - GDS, full sign-off (slow setup, fast hold, extracted)
     - +1.276
     - 0
     - +0.019 (fast corner, SRAM data input)
     - 339 tracks over the adjusted capacity, none over the real one
     - 0 router violations, 0 DRC markers
     - 780,047
   * - 004 memory hold margin, sign-off from a clean checkout
     - GDS, full sign-off: SIGNOFF PASS
     - +1.265
     - 0
     - +0.039 (fast corner, scan input port); +0.118 into the SRAMs (flow, extracted)
     - 62 tracks over the adjusted capacity, none over the real one
     - 0 router violations, 0 DRC markers
     - 781,651
   * - 006 receiver and reset fixes, closure in the frozen outline
     - GDS, full sign-off: SIGNOFF PASS, recorded
     - +1.336
     - 0
     - +0.093 (fast corner, ``adc_q[6]``); +0.108 into the SRAMs (sign-off extraction)
     - 327 tracks over the adjusted capacity, none over the real one
     - 0 router violations, 0 DRC markers
     - 785,802
   * - 007 release 1.0
     - GDS, full sign-off under the release bars: SIGNOFF PASS; hand-off package
     - +1.336
     - 0
     - +0.093 (as run 006)
     - as run 006
     - 0 router violations, 0 DRC markers
     - 785,802
   * - 008 release 1.0.1, views from the block's own timing
     - GDS, full sign-off under the release bars: SIGNOFF PASS; hand-off package with every Liberty arc checked
     - +1.336
     - 0
     - +0.093 (as run 006)
     - as run 006
     - 0 router violations, 0 DRC markers
     - 785,802
   * - 009 power of release 1.0.1 by unit and class
     - analysis of run 008's sign-off, no build
     - as run 008
     -
     -
     -
     -
     - 785,802
   * - 010 clock gates and spare cells, development build
     - GDS, full sign-off: every check passed but ``record`` (figures moved), then recorded
     - +1.424
     - 0
     - +0.099 (fast corner, ``scan_in[4]``); +0.133 into the SRAMs (sign-off extraction)
     - 315 tracks over the adjusted capacity, none over the real one
     - 0 router violations, 0 DRC markers
     - 767,346
   * - 011 release 1.1
     - GDS, full sign-off under the release bars: SIGNOFF PASS; hand-off package with every Liberty arc checked
     - +1.424
     - 0
     - +0.099 (as run 010)
     - as run 010
     - 0 router violations, 0 DRC markers
     - 767,346

   * - 012 release 1.1.1, the correlator bins' ECO on release 1.1
     - metal-only ECO (nine spares, 33 nets), full sign-off of both configurations under the release bars: release 1.1 SIGNOFF PASS, the ECO SIGNOFF FAIL on equivalence alone
     - +1.424
     - 0
     - +0.099 (as run 010)
     - as run 010
     - 0 router violations, 0 DRC markers
     - 767,346

   * - 013 release 1.1.1 signed off
     - the same layouts as run 012 (byte-identical DEFs); the ECO's synthesis builds every operator as release 1.1 did, full sign-off of both configurations under the release bars: SIGNOFF PASS for both; hand-off package of the ECO with every Liberty arc checked
     - +1.424
     - 0
     - +0.099 (as run 010)
     - as run 010
     - 0 router violations, 0 DRC markers
     - 767,346

   * - 014 release 1.2
     - full-layer revision from synthesis (bins' phase and tracking start in the RTL, banks that shift only on an insert, hold multiplexers dropped), full sign-off: the development build failed the record and one stale fault patch alone; the release run of ``d727887`` SIGNOFF PASS under the release bars, hand-off package with every Liberty arc checked
     - +1.167 (the read path)
     - 0
     - +0.067
     - none
     - 0 router violations, 0 DRC markers
     - 742,641
   * - 015 release 1.3, ``tdmr-bins4``
     - the four-bin derivative from synthesis in the same outline and flow, full sign-off of both configurations (``tdmr`` byte-identical to release 1.2); 677 tracks over the adjusted capacity at global route, none over the real capacity
     - +1.302 (the read path)
     - 0
     - +0.073
     - none
     - 0 router violations, 0 DRC markers
     - 942,848
   * - 016 release 1.3.1, both configurations
     - the active preamble capped at 96 and frame sync's hunt after an ADC-domain reset, both layouts from synthesis in the same flow, full sign-off of both; 404 and 286 tracks over the adjusted capacity at global route
     - +1.394 (``tdmr``, an SRAM read); +1.366 (``tdmr-bins4``)
     - 0
     - +0.093; +0.082
     - none
     - 0 router violations, 0 DRC markers
     - 739,709; 945,879
   * - 017 release 1.3.2, both configurations
     - frame sync holds off for P + 16 correlator outputs after an ADC-domain reset, both layouts from synthesis in the same flow, full sign-off of both; 199 and 35 tracks over the adjusted capacity at global route
     - +1.375 (``tdmr``, an SRAM read); +1.335 (``tdmr-bins4``)
     - 0
     - +0.070; +0.066
     - none
     - 0 router violations, 0 DRC markers
     - 739,402; 947,659
   * - 018 release 1.3.3, both configurations
     - the ADC words carry a sample count and the FIFO drops words after an ADC-domain reset until a whole number of symbols is lost, both layouts from synthesis in the same flow, full sign-off of both; 539 and 281 tracks over the adjusted capacity at global route
     - +1.371 (``tdmr``, an SRAM read); +1.217 (``tdmr-bins4``)
     - 0
     - +0.070; +0.100
     - none
     - 0 router violations, 0 DRC markers
     - 747,072; 958,132

Records: ``001_sizing.rst``, ``002_first_placement.rst``,
``003_route_and_signoff.rst``, ``004_hold_and_clean_signoff.rst``,
``005_handoff_views.rst``, ``006_receiver_fixes_and_closure.rst``,
``007_release_1.0.rst``, ``008_views_replay_release_1.0.1.rst``,
``009_power_before_gating.rst``, ``010_clock_gating.rst``,
``011_release_1.1.rst``, ``012_release_1.1.1.rst``,
``013_release_1.1.1_signoff.rst``, ``014_release_1.2.rst``,
``015_release_1.3.rst``, ``016_release_1.3.1.rst``,
``017_release_1.3.2.rst``, ``018_release_1.3.3.rst``.
``signoff.csv`` holds the figures of the last recorded sign-off runs, one
set for each configuration, from the development builds of run 018.

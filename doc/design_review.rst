Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only faults they could show. A second reading of the plan and
the requirements later added cases 9 to 12. The plan and the specification
carry every fix below. The last column names the testbench run (``+test=NAME``
in ``design.json``) or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After seven AHB transfers both toggles are 1. ``rst_n`` alone clears the acknowledge, and two core cycles later the core replays the transfer still held in the bridge, so a register leaves reset at the written value. With both FIFO pointers at 6, ``adc_rst_n`` alone clears the write pointer and the core sees 10 entries in an 8-entry FIFO.
     - high
     - A reset of either domain resets both halves of every crossing, each half released on its own clock. The AHB slave answers ERROR and samples are dropped until both halves are out of reset.
     - ``resets_core``, ``reset_adc``, ``flywheel_overrun`` (``hresetn``)
   * - 2
     - Unit clock gates opened on the sample or symbol strobe clock each register once per strobe. The six-stage carrier loop then takes six symbols, the demux never catches up, and a strip's capture registers miss the last reads of a run.
     - high
     - A gate opens while any stage it clocks holds valid data. Strips gate their cycle-1 and cycle-3 registers separately.
     - carrier loop latency check (``make check-loop``), ``workload`` (drain with ``out_ready`` high and random), ``drain_channels`` (catch-up)
   * - 3
     - The correlator stops after the search, so nothing gives candidates, confirms a window, checks later preambles or resolves the ambiguity after lock. Sync could also confirm before the NCO is seeded.
     - high
     - Bin 0 runs at zero offset on the loop's output and never stops. Frame sync waits for lock and takes only bin 0 peaks.
     - ``flywheel_overrun``, ``low_snr``
   * - 4
     - A search pass of exactly one frame puts the bin change at the same frame phase every pass, so a preamble across it is seen mixed in every pass and the search can repeat forever.
     - high
     - A pass lasts one frame plus P - 1 symbols and ignores its first P - 1 outputs.
     - ``workload`` and ``low_snr`` (preamble across a bin change)
   * - 5
     - Frame buffer 1 side by side needs 1,568.96 um, wider than the southeast quarter at a small outline. The stacked pair confined to the northwest quarter fails the same way.
     - high
     - Strip 3 against the east edge with strip 2 reaching west past the inner corner, and the stacked pair free to reach below the inner-corner line. The floorplan check holds every macro and halo inside the L.
     - floorplan check in CI, placement legality in the early sign-off run
   * - 6
     - With a 2,048-symbol window, the next symbol after confirmation overwrites the first stored one.
     - medium
     - Window capped at 2,032 symbols.
     - ``drain_channels`` (a 1,904-symbol window; the cap of 2,032 itself is not run)
   * - 7
     - One operation a stage with registered gain multipliers gives seven or eight loop stages, over the bound of six.
     - medium
     - The loop is listed register by register in six stages, with shift gains and no registered multiplier. The derotator was synthesized alone at the slow corner.
     - carrier loop latency check (``make check-loop``), placed slow-corner timing
   * - 8
     - N chosen by cell count alone admits N = 5 or 7, whose extra bins shorten no search.
     - medium
     - N is 2, 4 or 8, whichever comes nearest 31,000 logic cells at the first synthesis.
     - first synthesis record in ``runs/``
   * - 9
     - A search that locks onto a noise peak (no signal at switch-on) never restarts, so the receiver hangs when the signal appears outside the loop's pull-in range.
     - high
     - The search restarts when lock is not reached, or stays lost, for ``LOCK_TIMEOUT`` symbols.
     - ``search_restart``
   * - 10
     - A reset of one domain asynchronously clears the half of a crossing that a running domain samples, so a register-file write can load only some bits.
     - high
     - The far half is reset through a two-stage synchronizer, so its reset asserts on its own clock, and the data synchronizers have three stages. Address and data holding registers have no reset.
     - ``resets_core`` and ``flywheel_overrun`` (reset sweeps over a transfer), host unit bench
   * - 11
     - The plan did not say when new frame settings take effect, so writer and drain could use different R and C, or a channel change could split a slot.
     - medium
     - Frame settings are copied together at the next frame start after a ``COMMIT`` write, and each frame buffer keeps its own copy until its drain ends.
     - ``drain_channels``
   * - 12
     - The order of selected channels in the output stream was undefined.
     - medium
     - Channels leave in selection-entry order, entry k stored from its own base, disabled entries skipped.
     - ``drain_channels``

Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only faults they could show. A second reading of the plan and
the requirements later added cases 9 to 12. Cases 13 to 18 come from reading
the signed-off block as a chip team would before taking it, and cases 19 to 27
from three readings of the changed specification, each by a reader with only
the requirements and the specification, after the fixes for cases 13 to 17
changed the architecture. Cases 28 to 31 come from reading the release 1.0
hand-off as a chip team would, and cases 32 to 36 from reading the plan for
release 1.1's clock gates, whose first draft opened each gate on its unit's
strobe. Cases 37 to 41 come from reading the plan for release 1.1.1, the ECO
that mends case 31, against the released RTL and the spare cells, and cases
42 to 47 from two readings of the plan for release 1.2, each with the
released RTL, the ECO's patch, the specification and runs 010 and 013.
Cases 48 to 50 come from a reading of the plan for release 1.3's derivative
``tdmr-bins4`` with the released correlator, bins, search and top, the
specification's search, correlator and floorplan sections, runs 001 and 014,
the sign-off testbench, the design description and the sign-off
configurations. The plan and the specification carry every fix
below. The last column names the testbench run (``+test=NAME``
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
   * - 13
     - The loop can lock on a quarter-turn alias of the signal (a seed about a quarter turn a symbol off), or keep lock while the frame structure is lost. The lock timeout never fires because the loop reports lock, so the receiver waits forever without output.
     - high
     - The search also restarts when frame sync has not been in sync for ``SYNC_TIMEOUT`` symbols since the loop closed (new register, reset 524,288 symbols, 2.1 longest frames).
     - ``search_restart`` (false lock on the alias, then a restart and exact frames; a lost preamble with the loop locked; ``SYNC_TIMEOUT`` = 0 and a value below the count)
   * - 14
     - An AHB-Lite master may start a transfer at the first ``hclk`` edge after ``hresetn`` rises. The slave was still held by its reset synchronizer, answered OKAY with ``hreadyout`` high, and the write was lost.
     - medium
     - The slave's own state takes ``hresetn`` directly, as AHB-Lite defines it, and holds a transfer in wait states until the bridge is ready. The rule that a master keeps ``htrans`` idle for two edges is withdrawn.
     - ``resets_core`` (a write and a read-back at each of the first edges after a minimum ``hresetn``, from a random state), ``resets_core`` and ``reset_adc`` (power-on with ``hresetn`` ending before or after the core reset)
   * - 15
     - With ``hclk`` stopped over a whole core reset, the hclk half never saw the reset and the core half replayed the last transfer.
     - medium
     - A core reset leaves the request and acknowledge toggles alone. Only ``hresetn`` resets them, and the core half's acknowledge follows the request without an access while it is in reset and for 16 cycles after.
     - ``resets_core`` (a write, ``hclk`` stopped, a minimum ``rst_n``, ``hclk`` restarted at several moments, a read-back at the first edge)
   * - 16
     - At 4 dB the reset gains (KP 6, integral gain 1) slipped a quadrant every 2,700 symbols on the RTL loop, about 900 times short of ten longest frames (2,458,560 symbols).
     - medium
     - Four fraction bits in the integral, and separate acquisition and tracking gains. No slip in 200 million symbols with the tracking gains (mean above 66 million at 95%), 2 in 25 million at rails of 150 LSB; slips after a pull-in come only within 3,729 symbols of the lock.
     - ``make measure-slips`` and ``make measure-slips-long`` (run 006); the loop is still six cycles (``make check-loop``)
   * - 17
     - With a confirmation window longer than a frame, later preambles pass unchecked before sync, and the demux, catching up, gives every frame in the buffer the first frame's ambiguity.
     - low
     - ``SYNC_WINDOW`` is also capped at ``P + 96S - 1``, so the flywheel checks the next preamble.
     - ``acquisition`` (P = 94, S = 5, ``SYNC_WINDOW`` 2,047, a quarter turn between the two preambles, sync at the cap and both frames exact)
   * - 18
     - Three surviving mutants could be caught by better tests: the ``OVERRUN_COUNT`` alias decode, the input stage's clip and strip 3's access clock gate stuck enabled. Frame buffer 0's half select inverted on both sides is invisible at the ports.
     - low
     - Tests only, the design is unchanged. The alias decode drives one read-data bit in the netlist and shows only at 128 dropped frames; in the new draw it is proved equivalent and replaced. The clip error stays below one LSB of the symbol rails, and the stuck gate only loads idle values, so neither shows at the ports; both survive with the half select and a new matched-filter LSB mutant.
     - mutants in the full sign-off (run 006): 26 of 30 and 20 of 20
   * - 19
     - With ``hclk`` stopped between the two stages of the hclk half's core-reset synchronizer, its later reset cleared the request toggle and the settled core half replayed the last write.
     - high
     - A core reset no longer resets the hclk half (see case 15).
     - ``resets_core``
   * - 20
     - After a restart, a first transfer ended with ERROR and a second one got OKAY before it was done, because the acknowledge had not come back to the request.
     - high
     - A request goes out only while the bridge is ready and the acknowledge equals the request.
     - ``resets_core``
   * - 21
     - With ``hclk`` stopped one edge into a core reset, the acknowledge synchronizer could hold the cleared acknowledge while the ready synchronizer still showed ready, and a read after the restart ended OKAY before the core had done it.
     - high
     - Only ``hresetn`` resets the core half's toggles, through a synchronizer with no reset of its own (see case 15).
     - ``resets_core``
   * - 22
     - The interface and the specification disagreed on a transfer at the first edge after ``hresetn`` while the core is in reset, and gave no edge for its ERROR.
     - medium
     - The transfer waits and turns to ERROR at the fifth edge; the ERROR window is given as edge ranges for late resolution.
     - ``resets_core`` (``hresetn`` ending while the core is still in reset)
   * - 23
     - The slip figures after a pull-in did not support the target, and lock under the acquisition gains at 4 dB was not shown.
     - medium
     - Two sets of 2,400 pull-ins measured: all locked within 7,168 symbols, every slip within 3,729 symbols of lock, none later. The specification says so and what the bench leaves out.
     - ``make measure-slips-long`` (run 006)
   * - 24
     - Whether a search restart for want of sync clears lock, and so starts on the acquisition gains, was unstated.
     - medium
     - Opening the loop clears the lock detector, so every search closes on the acquisition gains. Now stated.
     - ``search_restart``
   * - 25
     - The 16-cycle settle bound did not add up as written.
     - low
     - Restated: a request sent as a core reset begins reaches the core by 339 ns at 10 MHz, and the core half is ready no earlier than about 440 ns.
     - review of the text
   * - 26
     - Unstated: a ``SYNC_TIMEOUT`` written at or below the count, the count's wrap, whether the window cap uses live or active settings, which of lock and the lock timeout wins on one symbol, the seed's scaling.
     - low
     - Each now stated: restart at the next symbol, wrap at 2^20, active settings, lock wins, integral seeded with f(k) << 4.
     - ``search_restart`` (a value below the count)
   * - 27
     - The loop filter stage with a gain select and two adds in series was estimated at 8.8 ns against 8.3 ns.
     - low
     - The gains in use are registered outside the loop, and the frequency is one three-input add.
     - setup at the slow corner in the full sign-off (run 006)
   * - 28
     - The Liberty views flatter the block: their arcs leave out the derates, and their checks the clock uncertainty, so early clock-to-output was up to 0.23 ns late at the slow corner and 0.10 ns at the fast one, and input setup up to 0.31 ns short of the block's own timing.
     - high
     - The layout tool's arcs are replaced by the block's own timing, measured under the sign-off's constraints, extraction, derates and uncertainty on a 7 x 7 grid, with a margin per port group from the gaps measured between its points; the largest pessimism left is 11.6 ps.
     - ``make handoff`` compares every arc at every corner and mode and fails on one that flatters (run 008)
   * - 29
     - No view covers shift mode, so the chip cannot time its scan from the package.
     - medium
     - A shift-mode view at each corner, held to the same rule.
     - ``make handoff`` (run 008)
   * - 30
     - A replay of a bench run once read ``CARRIER_FREQUENCY`` one LSB apart.
     - medium
     - Not reproduced: replays agree bit for bit in both simulators. A core reset ending one cycle later against the ADC samples reads one or a few LSB apart, so the two runs cannot have had the same stimulus.
     - ``make check-replay`` (run 008)
   * - 31
     - The correlator bins' phasor registers have no reset, so a gated bin derotates the first symbol after a core reset with its old phasor, and a gated bin keeps its NCO phase across a search restart.
     - low
     - Mended in release 1.1.1 by an ECO on release 1.1's layout: the gated bins' clock gate also opens on ``bins_running``'s D input, and every bin's phasor pair is reset in the cycle after each search start (see cases 37 to 41). In releases 1.0 to 1.1 no register read or output word changed in any run.
     - probe of run 008; the directed test ``make bin-phase-released`` fails on 1.1 and ``make bin-phase-rtl`` and ``make bin-phase-netlist`` pass on 1.1.1 (run 012)
   * - 32
     - Timing recovery gated on the sample or symbol strobe: the timing error detector forms its error one bit a cycle for 11 cycles after an on-time output, but the strobes give about 9 edges a symbol, so ``detector_valid`` never rises, the correction stays 0, and at 200 ppm the sampling point slips one sample in 625 symbols and lock is lost.
     - high
     - The detector's gate opens on ``result_valid`` and while ``detector_count`` is not 0, and each loop filter register's gate on the valid bit before it.
     - per-gate assertions; ``make equiv-gating`` at release 1.1 (run 010); ``acquisition``, ``low_snr``, ``workload``
   * - 33
     - Correlator bin 0 and its controller gated on insert, rotate or finish: ``derotate`` loads in a cycle with none of them, so no turn starts and the search never ends, and ``bins_running`` loads between symbols, so bin 1 never runs and bin 0's phase clear holds it at zero offset.
     - high
     - The controller stays on the free clock. Bin 0's gates open on every load of its registers, ``derotate``, the turn and ``finish`` among them.
     - per-gate assertions; ``make equiv-gating`` at release 1.1 (run 010); ``acquisition``, ``search_restart``
   * - 34
     - Carrier loop gated on the OR of ``valid1`` to ``valid5``: the seed arrives 34 to 49 cycles after a symbol, when all are low, so the loop closes at zero frequency and an offset of four bins never locks. Without ``symbol_valid`` in the OR, ``valid1`` never sets.
     - high
     - Each stage's gate opens on the valid bit before it, the loop filter's also on ``seed`` and while the loop is open, and the derotator's on ``symbol_valid``.
     - per-gate assertions; ``make check-loop`` (6 cycles); ``acquisition``
   * - 35
     - Frame sync, the soft-symbol buffer and the demux gated on symbol valid: the metric arrives 28 cycles after the symbol and ``candidate`` and ``confirm`` one cycle later, so no frame is found. With only those added, the demux advances once a symbol and never drains its backlog (case 2), and 21 setup cycles a frame overrun a 2,032-symbol window.
     - high
     - Frame sync opens on ``metric_valid`` and its own pulses, the buffer's pointers on writes, reads and the sync pulses, the demux sequencer on its read grant and setup state, so it still catches up at a symbol a cycle.
     - per-gate assertions; ``make equiv-gating`` at release 1.1 (run 010); ``workload``, ``drain_channels``, ``flywheel_overrun``
   * - 36
     - Register file gated on AHB write strobes: ``COMMIT`` outside sync copies the live set in the cycle after the write, and status bits and counters load on events, so the active channel enables stay 0, ``irq`` never rises and counters lose events.
     - high
     - Each written register's gate opens on its write strobe, the active set's on ``apply``, each counter's on its event and its clear.
     - per-gate assertions; ``make equiv-gating`` at release 1.1 (run 010); the register and interrupt checks of every bench run
   * - 37
     - Acquisition stopped at the start of a symbol and started again about 15 cycles later: ``bins_running`` stays 1 through the busy cycles, falls and rises again in the idle cycles after the turn, so bin 0's phase clears, but its phasor, which loads only on the steps, still holds the old search's phase at the new search's first ``derotate``. The first draft of the plan left bin 0 out.
     - high
     - Every bin's phasor, bin 0's included, is reset in the cycle after each search start.
     - the directed test's stop and restart inside one symbol's turn (``make bin-phase-rtl``, ``make bin-phase-netlist``)
   * - 38
     - Reset flops can only give a phasor of zero, while bin 0 derotated the first symbol of a search with sine 0 and cosine 511, so a model written from "the NCO is cleared" disagrees with the gated bins by one symbol.
     - low
     - Every bin's phasor is zero at the first ``derotate`` of a search. The specification and the bins' model say that the first symbol enters every delay line as zero.
     - the directed test against the model
   * - 39
     - The phasor reset on one spare output drives 40 reset pins against the library's default fanout limit of 8, and a metal-only change cannot call repair to buffer it.
     - medium
     - A root NAND2 and five leaf buffers (spare XOR2 and MUX2 cells with their other inputs tied) beside the phasor registers, each leaf driving eight reset pins.
     - sign-off's electrical check on the ECO (run 012)
   * - 40
     - A spare flop for the search-start pulse has its clock on a tie net and no spare clock buffer, so it would add a sink to a full leaf of the frozen clock tree and a register outside the scan chains.
     - medium
     - The reset uses ``clear_peak``, a free-clock flop with a reset that is high for exactly the cycle after every search start, and ``test_mode`` holds it off in test. The plan's reset also took ``rst_n``; it is left out, because every search starts with ``clear_peak`` and a phasor known after a core reset made synthesis build the derotators' products otherwise than release 1.1, which the equivalence check could not pair. Without ``rst_n``, bin 0's two products were still built anew until the ECO's synthesis took the new reset arc out of its timing (``eco/synthesis.sdc``); the check then proves every next state (run 013).
     - sign-off's frozen check (clock tree kept), ``make check-scan`` with the ECO's spares, recovery and removal in sign-off's timing (run 012)
   * - 41
     - A test that compares two runs with different histories fails on correct RTL, because a core reset restarts DC removal and timing recovery and the searches derotate other symbols. At the ports only the best bin and bin 0's peak are visible, and case 37 shows only when both writes fall in one symbol's busy cycles.
     - medium
     - The directed test compares every bin's metric, read by name, with the model fed with the symbols captured at the correlator's input in the same run, on the RTL and on the netlist, with a restart inside one turn, one across an idle cycle, a lock timeout and a core reset in mid-search.
     - the directed test (``make bin-phase-rtl``, ``make bin-phase-netlist``)
   * - 42
     - The last pass's metric is out 28 cycles after its symbol, the seed starts at 32 and lasts k cycles for best bin k, and ``bins_running`` stays set through it. A symbol 42 cycles after the last one is derotated at 43, so for k of 11 or more bin 0 still holds the last pass's phase there, and the phasor formed in that symbol's turn comes from a phase stepped by a seeding offset: two tracking symbols are wrong, not one. A fix keyed on the loop closing is overwritten by the turn's loads (k = 11) or meets ``derotate`` in the same cycle (k = 10).
     - high
     - Tracking's first symbol is the first ``derotate`` after ``seed``, and bin 0 derotates it and every later symbol at phase 0 (sine 0, cosine 511) whatever the spacing. Bin 0's phasor takes phase 0's on ``seed``, and every phasor it forms outside the search comes from phase 0.
     - the bins' directed test with a symbol 42 cycles after the last pass's last symbol for best bins 9 to 15 (``make bin-phase-rtl``, ``make bin-phase-netlist``), which fails on release 1.1.1 (``make bin-phase-released``); the acquisition unit bench's ``quadrant`` test on seeds 1 to 100 (run 014), with seeds 17 and 58 in ``make unit-tests``
   * - 43
     - The read path adds a 5-to-24 decode of ``step``, a select fanned out to 64 multiplexer inputs over both bins and a three-level AND-OR in front of the negation, the term sums and the 12-bit accumulation, about 1.5 to 1.8 ns in a cycle that already holds an estimated 6.5 to 7 ns of logic.
     - medium
     - A one-hot select, registered one step ahead, in a 24-bit ring that the insert loads and each step shifts, shared by the bins. The read path's slow-corner slack is reported on its own.
     - sign-off timing and ``make read-path`` (+1.167 ns from the ring, +1.722 ns from the banks, run 014)
   * - 44
     - A core reset in step 5 of a turn leaves release 1.1.1's banks, which have no reset, turned by six entries, while release 1.2's never turn, so the two releases' metrics differ for the next 96 symbols, against the plan's claim that every register outside the banks loads the same values in the same cycles.
     - low
     - The claim excepts a core reset in mid-turn. No search accepts those outputs, and any comparison with release 1.1.1 leaves them out.
     - the bins' directed test, whose model takes no metric after a core reset in mid-turn until every bank has taken 24 inserts
   * - 45
     - The bins' directed test runs at P = 13, whose rows start at step 20 for class 0 and 21 for the others, so only entries 0 to 3 of each bank ever reach a metric. Bin 1's read multiplexer swapping entries 8 and 9 of bank 2, or bin 1's bank 3 shifting on step 0, leaves every metric equal to the model, and nothing else checks bin 1's metric exactly.
     - high
     - The directed test also runs at P = 96, where every step carries a row, and a planted read-index fault sits where P = 13 cannot see it.
     - ``make bin-phase-rtl-p96``; the sign-off fault ``tests/faults/bin_entry_swap.patch`` (bin 1's entries 8 and 9 of bank 2 swapped), which passes at P = 13 and fails at P = 96, and ``tests/faults/bin_bank_gate.patch``
   * - 46
     - Release 1.1.1's bins' model derotates tracking's first symbol with the previous phasor, as its RTL does, and the lock-timeout part of the test compares about ten tracking outputs whose windows hold that symbol, so a correct release 1.2 RTL would fail the moved test.
     - medium
     - The bins' model follows case 42, and release 1.1.1's expected failures gain that case.
     - the bins' directed test on release 1.2's RTL and netlist, and on release 1.1.1's RTL (``make bin-phase-released``)
   * - 47
     - "Every target of release 1.1.1 holds" takes in the ECO's own goals (no cell added, at most 33 nets rerouted, frozen base layers, placement and clock tree), which a rebuild from synthesis breaks.
     - low
     - The plan names the locked limits, release 1.1.1's sign-off figures and checks, and the two new goals, not the ECO's goals.
     - the release 1.2 sign-off configuration (``signoff/tdmr.toml``), run 014
   * - 48
     - The derivative synthesizes to about 38,000 to 39,000 logic cells, and the logic-cell check holds every synthesis to 35,000, so the derivative's CI flow would stop after synthesis and its sign-off would fail, though the plan asks it to pass every check of release 1.2.
     - medium
     - The logic-cell check takes its ceiling from the configuration: 35,000 for ``tdmr`` and 42,000 for ``tdmr-bins4``.
     - ``make check-cells`` for each configuration (29,983 and 38,919 logic cells, run 015) and ``make check-cells-selftest``, which rejects one cell over each ceiling
   * - 49
     - The seed rises 31 + N + k cycles after the last pass's last symbol. A symbol 42 cycles later has its ``derotate`` at 43 and its ``second_step`` at 46, so at N = 4 the seed meets it only for k = 8 to 11, and a sweep over the last pass's bins (k = 12 to 15) misses every case that release 1.2 covered at N = 2.
     - medium
     - The best bin is swept from 11 - N to 15, a range the test derives from N, and the test fails unless the seed fell on every cycle from one before the symbol's ``derotate`` to after its ``second_step``.
     - the bins' directed test at N = 2 (k = 9 to 15, seed offsets -1 to +5 from ``derotate``) and N = 4 (k = 7 to 15, offsets -1 to +7), on the RTL and on the routed netlist (``make bin-phase-rtl``, ``make bin-phase-netlist`` for each configuration)
   * - 50
     - Each bin has 888 flops, not 768, so the two further bins add 1,776 scan flops (113,000 um2) and 166,000 to 192,000 um2 in all, 4.5 to 5.2 points of the L, not about 4. Placed utilization reaches 56 to 57% and leaves 1 to 2 points below the floorplan check's ceiling of 58%.
     - low
     - The specification derives the derivative's area from every flop and the measured average logic cell, states the margin to 58% and sets the derivative's window (54 to 58%) with 58% as its ceiling.
     - ``make check-floorplan`` on the derivative (56.8% placed, run 015); the specification's area table

Sheepshead-TDMR specification
=============================

Sheepshead-TDMR is the QPSK TDM demodulator and service deinterleaver of a
portable satellite radio receiver. It takes 10-bit I and Q samples from the
tuner's ADC at 14.72 MS/s (eight samples per symbol of the 1.84 Msym/s
downlink), recovers symbol timing and carrier, finds the frame, selects up to
eight of the frame's 96 prime-rate channels and hands their deinterleaved 3-bit
soft bits to the Viterbi and Reed-Solomon decoder as a 32-bit valid/ready
stream. It is one flat block, ``tdmr``, on IHP SG13G2 with six SRAM macros,
closed at 103 MHz at the slow corner. Ports, registers and what is seen at
them are in ``interface.rst``. The banking of the deinterleaver is drawn in
``banking.rst``.

Configurations
--------------

The RTL is built in two configurations that differ only in the number of
correlator bins N. The main one, ``tdmr``, has two bins. The derivative
``tdmr-bins4`` has four, which halves the search after a channel change or a
lost signal. N reaches the RTL as the define ``TDMR_CORR_BINS``, which
``rtl/tdmr.sv`` sets to 2 when it is not given. The derivative's design
description (``designs/tdmr-bins4.json``) defines it as 4 for the RTL and the
testbench, and the Makefile passes it to synthesis and every simulation from
``CONFIG``. Both configurations keep the top module ``tdmr``, its pins and
hierarchy, the outline, macros, floorplan and flow, so the constraints and
every own check serve both.

We planned the block at about 31,000 logic cells with four bins. At the first
synthesis four bins came to 47,108 logic cells, so the block was built with
two. Release 1.2 removed the delay lines' rotate and hold multiplexers and
stops bins 1 to N - 1 in tracking, so a bin now costs about 4,500 logic cells
and four bins fit the same outline. Logic cells are counted after synthesis
without macros, buffers and tie cells (``make check-cells``), and the ceiling
of each configuration is about 8% over its estimate.

.. list-table::
   :header-rows: 1

   * - configuration
     - N
     - search passes
     - estimate (logic cells)
     - at synthesis in run 018 (logic cells)
     - ceiling
     - flops
   * - ``tdmr``
     - 2
     - 8
     - 31,000
     - 30,189
     - 35,000
     - 6,589
   * - ``tdmr-bins4``
     - 4
     - 4
     - 38,000 to 39,000
     - 39,191
     - 42,000
     - 8,365

Each bin beyond bin 0 has 888 flops, 768 in its four delay-line banks and 120
behind its clock gate. The two
further bins of the derivative add exactly 1,776 flops, and 7,226 other
logic cells in run 018's synthesis.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
   * - core
     - ``clk``
     - 9.708 ns (103.0 MHz)
     - chip clock generator
   * - ADC
     - ``adc_clk``
     - 67.93 ns (14.72 MHz)
     - tuner ADC
   * - AHB
     - ``hclk``
     - 20.0 ns (50 MHz)
     - system fabric

The three clocks are asynchronous. 103 MHz is 0.04% below seven times
14.72 MHz, so the core sees 6.997 cycles per sample on average, and with
crystal tolerance one sample can follow the previous one after six cycles.
Every sample-rate unit accepts a new sample every 6 cycles, and every
symbol-rate unit a new symbol every 42 cycles (seven samples, when the
interpolator slips). A symbol arrives every 55.98 cycles on average.

A register-to-register path at the slow corner has about 8.3 ns for logic,
after 0.3 ns of uncertainty, about 0.3 ns of scan flop setup, 0.4 ns of clock
to output and the 5% derate. The library has no full-adder cell, so a carry
chain costs about 0.3 ns a bit in xor2 cells, and the RTL is pipelined to
that budget.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - rate
   * - input stage: ADC register, clock-crossing FIFO, DC removal, I/Q correction
     - ``tdmr_input``, ``tdmr_adc_fifo``
     - sample
   * - polyphase RRC matched filter and interpolator, Gardner timing loop
     - ``tdmr_matched_filter``, ``tdmr_timing``
     - sample, two outputs a symbol
   * - carrier recovery: derotator, phase detector, loop filter, NCO, lock detector, search control
     - ``tdmr_carrier``, ``tdmr_search``
     - symbol
   * - preamble correlator, ``CORR_BINS`` frequency bins, peak search
     - ``tdmr_correlator``, ``tdmr_correlator_bin``
     - symbol
   * - frame sync: threshold, confirmation window, flywheel, phase ambiguity
     - ``tdmr_frame_sync``
     - symbol
   * - soft-symbol buffer controller (two 512x32)
     - ``tdmr_symbol_buffer``
     - symbol
   * - demultiplexer: channel select, 3-bit quantizer, word packer
     - ``tdmr_demux``
     - symbol
   * - deinterleaver: frame buffers, stride address generator, four strips, output queue
     - ``tdmr_deinterleaver``, ``tdmr_strip``, ``tdmr_output_queue``
     - word a cycle
   * - AHB-Lite slave, clock-crossing bridge, register file, interrupt
     - ``tdmr_ahb``, ``tdmr_registers``
     - AHB
   * - wrappers: SRAM, clock gate, synchronizer, reset synchronizer
     - ``tdmr_sram_1024x64``, ``tdmr_sram_512x32``, ``tdmr_clock_gate``, ``tdmr_sync``, ``tdmr_reset_sync``
     -

A valid bit travels with the data through every pipeline stage. The ADC
register and the write half of the FIFO run on ``adc_clk``, the AHB slave and
the bridge's hclk half on ``hclk``, and everything else on ``clk``.

Input stage
~~~~~~~~~~~

``adc_i`` and ``adc_q`` are two's complement and are registered on every
rising edge of ``adc_clk``, together with a 3-bit count of those edges. Each
sample is written with its count into an 8-entry FIFO of 23-bit words. Its
pointers are 4-bit Gray counts, and each crosses through a three-stage
synchronizer. The core takes a word into a holding register in the cycle after
the synchronized write pointer shows it, straight from the write side's
registers, and passes samples on no closer than six cycles apart, because
synchronizer settling can show two writes five cycles apart. A sample that
finds the FIFO full is dropped. The FIFO cannot fill in normal operation.

The count keeps the sample phase across lost samples. It runs through
``adc_rst_n`` and is cleared only by a core reset, through a reset
synchronizer of its own on ``adc_clk``. The core passes on a word only if its
count is one more than that of the last sample it passed. A word with another
count follows samples that were dropped while ``adc_rst_n`` held the FIFO, or
while it was full, and the core drops it and the words after it until the
count matches again. The samples lost then make up a whole number of symbols
(eight samples each), so the samples after the gap keep their place in the
symbol and the timing loop keeps its phase. For example, a gap of 13
``adc_clk`` periods that loses 15 samples of the signal makes the core drop
one more word, so that two symbols go missing. The first word after a core
reset sets the count. Words are dropped two cycles apart, faster than they
arrive, so the FIFO does not fill.

DC removal keeps one estimate per rail with 8 fraction bits,
``dc <= dc + (((x << 8) - dc) >>> k)``, and gives ``y = x - (dc >>> 8)``,
saturated to 10 bits, where ``y`` uses the estimate from before this sample's
update. ``k`` is ``DC_SHIFT`` (1 to 15). ``DC_SHIFT`` = 0 turns DC removal off
(``y = x``, estimate cleared at once and held at zero). Shifts below 12 let the
estimate follow the signal (an EVM of about 5.6% at 10 and 4.1% at 11 on a clean
signal).

I/Q correction leaves I alone and corrects Q:
``q' = sat10(yq + ((yq * IQ_GAIN) >>> 10) - ((yi * IQ_PHASE) >>> 10))``, where
``IQ_GAIN`` and ``IQ_PHASE`` are signed 10-bit register fields and the shifts
round toward minus infinity. Both reset to zero, which is the identity.

Matched filter and timing recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The matched filter is a root-raised-cosine filter with a roll-off of 0.35 and a
span of 6 symbols, 48 taps at 8 samples a symbol. It is built as a polyphase
interpolator. Its coefficient table holds the filter at 8 fractional phases
between input samples (1/64 symbol), and each output is computed only when the
timing loop asks for it, as the 48-tap sum over the last 48 samples with the
coefficients of the requested phase. Coefficient m (0 to 383) is
``round(320 g((m - 191.5) / 64))`` of the unit-energy RRC pulse g, tap j of phase
f is coefficient ``8j + f``, and an output is ``(2048 + sum(c x)) >>> 12``, a gain
of 0.625. A 50-sample delay line per rail (48 taps and two samples that can
arrive during a sum) feeds three multiply-accumulate units per rail, so an
output takes 16 cycles and is ready 20 cycles after its request. That fits the
shortest output interval of three samples (18 cycles). The coefficients are
generated by ``scripts/gen_rrc.py``, which writes the table into the RTL.

The timing loop asks for two outputs a symbol, the on-time and the mid-symbol
point. Its NCO holds the next output position in samples ahead of the newest
sample, with 16 fraction bits. It requests an output at phase
``floor(8 * fraction)`` with the sample after which the position falls below
one, and advances by four samples plus the correction, which is limited to half
a sample and held for both outputs of a symbol. The Gardner detector gives
``e = Im(mid) * (Im(prev) - Im(on)) + Re(mid) * (Re(prev) - Re(on))`` on every
on-time output. The loop filter is ``integral <= sat16(integral + round(e /
2^TIMING_KI))`` and ``correction = sat16(round(e / 2^TIMING_KP) + integral)``, in
units of 2^-16 sample, rounded half up. ``TIMING_KP`` and ``TIMING_KI`` reset to
4 and 10, the values that every run of the top-level testbench but
``exact_rails`` uses (that run holds the loop with the largest shifts, so that
its rails stay exact). In a unit testbench
with gains of 2 and 13 the loop settled within 217 symbols in 200 trials from
random phases at up to 200 ppm of sample clock offset. Without an AGC the loop
gain goes with the square of the amplitude.

The on-time output is the symbol, 10 bits per rail, that goes to the carrier
loop. An RRC-shaped input of symbol amplitude A per rail gives on-time rails of
0.625 A (125 LSB for 200).

Carrier recovery
~~~~~~~~~~~~~~~~

The carrier loop derotates each symbol by the NCO's phase, measures the phase
error of the decision-directed detector, filters it in a second-order loop and
advances the NCO. The loop was designed for a delay of six cycles from the
derotator back to the derotator, and its gain margin at low Es/N0 rests on
that delay. It holds exactly these six registers, and no registered multiplier:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - contents
   * - 1
     - derotator output
     - ``I' = (I cos + Q sin) >>> 9``, ``Q' = (Q cos - I sin) >>> 9``, one merged product-and-sum stage
   * - 2
     - phase detector
     - ``e = sgn(I') Q' - sgn(Q') I'``
   * - 3
     - loop filter
     - ``integral <= integral + (e << KI)``, ``frequency = ((integral + (e << KI)) >>> 4) + (e << KP)``
   * - 4
     - NCO
     - ``phase <= phase + frequency``
   * - 5
     - sine table
     - ``cos(phase)``, ``sin(phase)``, 10-bit signed, amplitude 511
   * - 6
     - spare
     - the phasor, registered beside the derotator

The phase is a 20-bit fraction of a turn, and the frequency a 20-bit signed
fraction of a turn per symbol. The integral has 24 bits, four of them below the
frequency's LSB, so the integral gain is 2^(KI - 4) and the proportional gain
2^KP. The sine table is indexed by the phase's top 10 bits. ``sgn`` is +1 for
zero and positive values. A symbol enters stage 1 once the phasor of the
previous symbol has passed stage 6, so the loop applies each symbol's error to
the next one.

The loop has two sets of gains. Until the lock detector reports lock it uses
the acquisition gains ``CARRIER_KP`` and ``CARRIER_KI`` (reset 6 and 2, an
integral gain of 1/4), which pull in from a seed one bin off. While locked it
uses the tracking gains ``TRACK_KP`` and ``TRACK_KI`` (reset 4 and 0, an
integral gain of 1/16), whose noise bandwidth is narrow enough to hold lock at
4 dB without slipping (see `Receiver performance`_). A loss of lock returns
the loop to the acquisition gains, and so does every search, since opening the
loop clears the lock detector. The gains in use are registered beside the loop
and change a cycle after the lock state. A seed loads f(k) into the frequency
and f(k) << 4 into the integral. A single gain set cannot do both: with an
integral gain of 1 and KP = 6, the set the loop first had, the natural
frequency stays near 0.04 rad a symbol whatever KP is, and the loop slipped
every 2,700 symbols at 4 dB, while gains narrow enough for tracking missed
pull-in from one bin off in about one trial in twelve.

The lock detector counts, over a window of ``2^LOCK_WINDOW`` symbols, the
symbols whose phase error lies within about 14 degrees
(``|e| < (|I'| + |Q'|) >> 2``). The loop is locked once a window's count
reaches ``LOCK_ON / 64`` of the window, and unlocked once a window's count falls
below ``LOCK_OFF / 64`` of it. ``LOCK_WINDOW`` values below 6 act as 6, and
above 10 as 10. The detector's first window starts when the loop closes after a
search, so at high Es/N0 the loop is locked one window after the search ends. Random data (an unlocked loop) gives about 31%, and a locked
loop at the lowest specified Es/N0 of 4 dB about 39 to 40% with the loop's own
jitter (43% with a perfect phase), so the thresholds reset to 24/64 and 21/64
with a window of 1,024 symbols.

Frequency search
~~~~~~~~~~~~~~~~

Acquisition tests 16 frequency offsets, ``f(k) = (k - 8) * BIN_STEP`` for
``k = 0`` to 15, in units of the NCO frequency. The correlator holds
``CORR_BINS`` = N bins side by side, so the search runs in 16/N passes, and bin
b tests ``k = pass * N + b``. N is 2, 4 or 8, since another value adds bins that
shorten no search. Each bin's NCO is cleared when the search starts and
advances by the bin's offset once a symbol until the search ends.
At the first symbol of every search each bin holds phase 0 and a phasor of
zero, so that symbol enters every bin's delay line as zero, and symbol n of
the search is derotated by n times the bin's offset. This holds for a search
after a core reset, after a lock or sync timeout, and after acquisition is
stopped and started again through ``CONTROL``, however quickly. The phase is
not cleared between passes. A pass's first symbol is derotated at the phase
that the bin reached with the previous pass's offset, and each later symbol of
the pass one offset further on. The correlator's metrics in a search therefore
depend only on the symbols that the search derotated and on what its delay
lines held before it.

Tracking starts at the first symbol that the correlator takes in (its
``derotate`` cycle) after the ``seed`` cycle in which the loop closes. Bin 0
derotates that symbol and every later one at phase 0, with a sine of zero and
a cosine of 511, however the symbols fall around the seed. A symbol taken in
during the seed, or in the seed cycle itself, still belongs to the search.
The seed comes N + k + 3 cycles after the last pass's last correlator output,
once the peak scan has read the N bins and f(k) has been built in k adds. The
next symbol's ``derotate`` can come 15 cycles after that output, when it
follows the previous symbol by 42 cycles, so with k from 11 - N to 15 the seed
falls on every cycle from one before that ``derotate`` to after the symbol's
phasor is formed three cycles later (k = 9 to 15 at N = 2, 7 to 15 at N = 4).
Release 1.1 kept a gated bin's phase and every bin's phasor across a search
restart. Release 1.1.1 cleared them, and release 1.2 also moves bin 0 to
phase 0 at tracking's first symbol, which it previously derotated with the
last pass's phasor (two symbols when a symbol fell inside a long seed). The main
configuration ``tdmr`` has N = 2, so a search takes 8 passes, and the
derivative ``tdmr-bins4`` has N = 4 and searches in 4 (see Configurations).
During the search the carrier NCO stands at zero frequency
and phase, and the loop is open.

A pass lasts one frame plus ``P - 1`` symbols, and its first ``P - 1``
correlator outputs are ignored, because the bins' delay lines still hold
symbols turned by the previous pass's offsets. A pass therefore sees every
preamble position once with clean delay lines. After the last pass the offset
of the largest metric seeds the NCO, both as the loop integral and as the
frequency, and the loop closes in decision-directed mode. Ties go to the lower
k. The metric varies by up to 3 dB with the phase of C, so the search may pick
the neighbouring bin, from which the loop pulls in. ``16 * BIN_STEP`` must stay
below 2^18, because offsets a quarter turn apart look the same to the
decision-directed loop, and about ``2^19 / P`` is a good step (0x1555 for
P = 96).

If the loop does not lock within ``LOCK_TIMEOUT`` symbols of closing, or stays
unlocked for ``LOCK_TIMEOUT`` symbols after losing lock, the search restarts
from pass 0 with the NCO at zero and every bin clocked. This covers a start
with no signal, and a signal that returns at another offset. ``LOCK_TIMEOUT``
= 0 turns this restart off. The lock detector decides on a window's last
symbol before that symbol's correlator output, on which the timeout is counted,
so a lock on the symbol at which the timeout would end prevents the restart.

A lock is not proof of the right offset. A seed near a quarter-turn alias can
leave the decision-directed loop locked on a rotating constellation, and a
locked loop can also lose the frame structure for good. So the search also
restarts when frame sync has not been in sync for ``SYNC_TIMEOUT`` symbols in a
row since the loop closed. The count runs on every symbol after the loop closes
while frame sync is not in sync, locked or not, and is cleared by sync and by
each search. The search restarts at the first symbol at which the count
reaches ``SYNC_TIMEOUT``, so a value written at or below the current count
restarts it at the next symbol. The count, like the lock timeout's, wraps
at 2^20. The timeout must cover lock, one whole frame and the confirmation window,
with room for a missed preamble, so the reset value of 524,288 symbols (285 ms)
is 2.1 longest frames. ``SYNC_TIMEOUT`` = 0 turns this restart off. Either
restart raises the ``SEARCH_RESTART`` interrupt.

Preamble correlator
~~~~~~~~~~~~~~~~~~~

Each bin derotates the carrier loop's output by its own offset with an NCO and
a sine table of its own, keeps the last P symbols in a delay line (4 bits per
rail, ``sat4(x >>> 5)``, where the shift rounds toward minus infinity), and
computes
``C = sum(conj(p[m]) * x[n - P + 1 + m])`` over the preamble symbols ``p[m]``
(``m = 0`` to ``P - 1``), whose rails are +1 or -1. The metric is
``M = |Re C| + |Im C|``. The sum is formed over several cycles within the
symbol interval. A peak of M sits at the preamble's last symbol. In tracking
the peak is about 7P for rails of 120 LSB, so ``SYNC_THRESHOLD`` resets to 448
(0x01C0) for P = 96. Each bin keeps
its delay line in four banks of 24 entries by symbol index modulo 4. A bank
shifts only when a symbol is inserted into it, and the sum is formed in 24
steps after the insert. Step t reads entry 23 - t of every bank, where entry 0
is the newest, so the metric is ready 27 cycles after the symbol. Until
release 1.1.1 all four banks turned once in every sum, and a core reset in
the middle of a turn left them turned part way, so for the next 96 symbols
its metrics differ from release 1.2's. No search accepts those outputs.

During tracking, bin 0 runs at zero offset on the carrier loop's output and
never stops. It gives frame sync its candidates, its flywheel checks and the
phase of each peak. Bins 1 to N-1 are stopped by their clock gates.

Frame sync
~~~~~~~~~~

Frame sync waits for the lock detector. It then takes a bin 0 metric of at
least ``SYNC_THRESHOLD`` as a candidate and starts the soft-symbol buffer at
the next symbol. A larger metric within ``SYNC_WINDOW`` symbols replaces the
candidate and restarts the buffer. When ``SYNC_WINDOW`` symbols pass without a
larger metric, sync is confirmed, and the symbol after the candidate's peak is
symbol 0 of slot 0. ``SYNC_WINDOW`` is capped at 2,032 symbols, so the
2,048-symbol buffer keeps 16 symbols of margin for the decision latency. It is
also capped at one symbol less than a frame (``P + 96 * S - 1``, from the
active settings), so sync is
confirmed before the next frame's preamble reaches the flywheel, which then
checks it and sets q for that frame. Without this cap a window of a frame or
more lets later preambles pass unchecked while the buffer fills, and the demux,
which catches up after confirmation, would give every frame in the buffer the
ambiguity of the first. Larger values act as the cap. ``SYNC_WINDOW`` = 0 and
``MISS_LIMIT`` = 0 act as 1.

The phase of C at the peak resolves the carrier loop's 90-degree ambiguity.
The quadrant q is 0 where ``|Re C| >= |Im C|`` and ``Re C >= 0``, 1 where
``|Im C| > |Re C|`` and ``Im C >= 0``, 2 where ``|Re C| >= |Im C|`` and
``Re C < 0``, and 3 otherwise. The demux turns each symbol by ``-q * 90``
degrees.

Once in sync, the flywheel expects a peak every ``P + 96 * S`` symbols. A
metric of at least ``SYNC_THRESHOLD`` at the expected symbol is a hit and
updates q for the frame that follows. A miss leaves q as it was. After
``MISS_LIMIT`` consecutive misses sync is lost and frame sync hunts again. On
a loss of lock sync is lost and frame sync waits for lock.

While ``adc_rst_n`` holds the FIFO's core half in reset, samples are lost and
the symbol count from the peak no longer matches the frame. Frame sync drops
sync or its candidate, and the demux discards the frame in progress. The
FIFO drops samples after the gap until a whole number of symbols is lost
(see `Input stage`_), so the timing loop keeps its phase and need not pull in
again.
Without them, a count lost that is not a multiple of eight would step the
phase by up to half a symbol, and at the reset gains the loop can then hang
near the detector's null and ring for several hundred symbols while
decisions are wrong. Symbols made before the gap are still in the matched
filter and the correlator's window when samples return, and a peak over them
would carry their timing. Frame sync therefore takes no candidate until
``P + 16`` correlator outputs after the FIFO leaves reset: the P symbols of
the window, up to seven whose filter taps reach back before the gap, one
output in flight and eight to spare while the loops settle from the outputs
that mix both sides of the gap. A preamble gives sync only if its last
symbol's correlator output comes after output ``P + 16``. The core half
leaves reset about 0.3 symbols after ``adc_rst_n`` rises, and the matched
filter delays each symbol's output by three symbols, so the hold ends at the
output of the symbol about 14.3 symbols after the rising edge. The first
preamble that starts more than 16 symbols after ``adc_rst_n`` rises
therefore always gives sync, and a preamble that starts fewer than 13
symbols after it never does. In between, the outcome depends on the phases
of the clocks and of the symbol timing. For example, a gap of 272 ns one
symbol after frame k's preamble loses frame k, and frame k + 1 is the first
delivered, and a gap in the last 13 symbols before a preamble loses that
preamble's frame as well. This holds while ``adc_clk`` runs through the
reset, as its minimum length requires, since the count that keeps the phase
counts ``adc_clk`` edges.

Soft-symbol buffer
~~~~~~~~~~~~~~~~~~

The buffer holds 2,048 symbols of 16 bits (8-bit I and Q, ``x >>> 2`` of the
carrier loop's 10-bit output, I in bits 15:8), two symbols a 32-bit word, in two
512x32 macros. Symbol s is in word ``s / 2``, bits 15:0 for even s, and the
word's bit 9 selects the macro. A symbol is written with the half's bit mask in
the cycle after it arrives.
After a candidate, symbols from the one after the peak on are written from
entry 0, and a new candidate starts again at entry 0. After confirmation the
buffer is a 2,048-symbol FIFO. The demux reads it from entry 0, at up to one
symbol a cycle until it has caught up, and then at the arrival rate. A write
takes its macro when a read wants the same macro in the same cycle, and the read
waits one cycle.

Demultiplexer
~~~~~~~~~~~~~

A frame is P preamble symbols followed by 96 slots of S symbols, both
programmable (P from 8 to 96, S a multiple of 5 from 5 to 2,560). The demux
follows the frame from slot 0, skips the P preamble symbols that precede every
later frame, and latches q at the start of each frame. A frame starts once the
first symbol of its slot 0 is in the buffer, so frame sync has decided q for it.
The demux then pulses ``frame_start``, takes its copy of the active settings and
q in the next cycle, and reads no symbol for 19 more cycles while it finds L by a
serial division and the entry bases by repeated addition.

Eight selection entries name the channels to keep. Entry k (``CHANNEL0`` to
``CHANNEL7``) has an enable and a channel number (0 to 95). Where two enabled
entries name the same channel, only the lower entry takes it, and the higher
one is handled as disabled. An enabled entry whose channel number is above 95 is
handled as disabled too.

Each symbol of a selected slot gives two soft bits, I first, after the
ambiguity rotation. A rail value x, the 8-bit value held in the soft-symbol
buffer, becomes ``v = 3 - clamp(x >>> QUANT_SHIFT, -4, 3)``, so 0 is a confident
0 bit (a positive rail) and 7 a confident 1 bit. With rails of about 30 in the
buffer, soft bits saturate at high SNR for ``QUANT_SHIFT`` of 2 or less.
Five symbols fill one 30-bit word, symbol t's I bit in bits ``6t+2:6t`` and its
Q bit in bits ``6t+5:6t+3``. An entry's channel has ``L = S / 5`` words. Word w
of entry k is written to frame buffer word ``k * L + w``, row by row, so entries
keep their own regions whether or not the others are enabled.

A frame buffer is complete when the demux has finished slot 95. It goes to the
drain if the drain is idle, and the writer moves to the other frame buffer.
Otherwise the frame is dropped, ``OVERRUN_COUNT`` counts it, the overrun
interrupt is raised, and the writer fills the same buffer again with the next
frame. A frame in progress when sync is lost, ``ENABLE`` falls or a new candidate
comes is discarded.

Deinterleaver
~~~~~~~~~~~~~

There are two frame buffers of 4,096 words of 32 bits. Each is split over two
1024x64 macros (strips) by word address bit 1. Word w of frame buffer f is in
strip ``2f + w[1]``, at macro word ``w[11:2]``, in half ``w[0]`` (half 1 is bits
63:32). The original banking put word w at word ``w[11:1]`` and half ``w[0]``
of one 2048x64 macro per frame buffer. A write goes to one half of one strip,
with its bit mask decoded at the strip and the 32-bit data duplicated there.
The writer fills one frame buffer while the drain empties the other, so a read
and a write never meet on one strip.

The drain reads each frame column by column. For every enabled entry k in
order, for column c from 0 to C-1 and row r from 0 to R-1, it reads word
``k * L + r * C + c``. The address generator steps by the stride C every cycle
and wraps to the next column after R steps, with adds only. R and C come from
the frame buffer's own copy of the settings, and ``R * C`` should equal L. The
drain always reads ``R * C`` words an entry.

Bit 30 of an output word marks the first word of a channel (r = 0, c = 0), and
bit 31 the last word of the frame (the last enabled entry's r = R-1, c = C-1).
The flags are added by the drain. A frame with no enabled entry gives no
words and still counts as drained.

The drain pipeline has exactly four cycles from the address register to the
output register, as the original banking had:

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - 0
     - address generator
     - address and strip enables in the frame buffer's port registers
   * - 1
     - strip channel
     - address, enables and half select registered beside the macro
   * - 2
     - macro
     - read, about 7.4 ns clock to output at the slow corner
   * - 3
     - strip channel
     - all 64 output bits captured beside the pins, half selected
   * - 4
     - output
     - strip mux, output register drives ``out_data``

The drain takes a complete frame at the clock edge that ends the cycle in which
the demux finishes slot 95, and its first read enters the address register two
cycles after that edge, or later if no credit is free. Reads then follow one a
cycle while credits last, across entries without a gap.

The 1024x64's clock to output leaves about 1.4 ns for the capture after
derate and uncertainty, and its outputs may drive 64 fF at most, so the
capture registers sit within a few tens of microns of the pins. The withdrawn
2048x64 needs about 9.0 ns, which could not close.

Flow control is a credit count over a five-entry output queue whose head is
the output register. A read is issued at a clock edge only while the words in
flight and in the queue, less a word transferred at that edge, are fewer than
five. Five entries cover the five cycles from issue
to the return of a credit, so with ``out_ready`` high the drain gives one word
a cycle, and each word goes straight into the output register.

Frame settings
~~~~~~~~~~~~~~

The frame settings (``FRAME``, ``INTERLEAVE``, ``QUANT``, ``CHANNEL0`` to
``CHANNEL7``, ``PREAMBLE0`` to ``PREAMBLE5``) are written into live registers
and take effect together. A write of 1 to ``COMMIT`` copies every live frame
setting into the active set at the next frame start, which is the first symbol
of slot 0 of a frame the demux begins, or on the next core clock edge while
frame sync is not in sync. Each frame buffer keeps its own copy of R, C, L and
the entries until its drain ends. A write to a live register up to and
including the frame start edge is part of that copy. A ``COMMIT`` on that edge
joins a commit already pending, and otherwise waits for the next frame start. If
the copy changes P, S or any preamble register (bits beyond symbol P - 1
included) while frame sync is in sync, frame sync drops sync and hunts again
with the new settings. The copy takes a ``PREAMBLE_LENGTH`` above 96 as 96,
so every unit sees the same frame, ``FRAME`` reads back as written, and a copy
that moves P only between values of 96 and above changes nothing.

Receiver performance
~~~~~~~~~~~~~~~~~~~~

Es/N0 is the symbol energy over the noise density at the matched filter, with
the noise low-pass filtered on each rail to 0.75 of the symbol rate
(``|f| < 0.75 Rs``) ahead of the ADC. The lowest specified Es/N0 is 4 dB.
There the block must acquire from any offset inside the search range, hold lock and sync, and give hard decisions (soft bit of 4 or
more read as 1) with an error rate no worse than ideal QPSK with 1 dB of
implementation loss (7.86%). A carrier cycle slip rotates whole channel
blocks until the next preamble corrects the quadrant, so slips must be rare
against the longest frame, 96 x 2,560 + 96 = 245,856 symbols (134 ms). The
target is a mean of at least ten longest frames (2,458,560 symbols) between
slips.

The slip rate was measured on the RTL loop alone (``make measure-slips-long``:
eight runs of 25 million symbols of the slip bench, two more at other rails,
and 2,400 pull-ins, each with a fixed seed), fed with symbols of rails of 125
LSB and independent white noise at 4 dB (78.9 LSB a rail), with no timing
jitter. A slip is a move of the loop's phase error, averaged over 64 symbols,
to within 1/16 turn of another quarter turn. With the reset gains no slip was
seen in 200 million symbols from exact seeds at zero and at three bins of
offset, so the mean interval is above 66 million symbols (95%), about 270
longest frames. The lowest lock share in any window of those runs was
22.2/64, above ``LOCK_OFF``. The loop's gain follows the signal's amplitude:
rails of 100 LSB gave no slip in 25 million symbols, and rails of 150 LSB
gave 2, a mean of 12.5 million symbols (above 3.9 million at 95%, 16 longest
frames), still above the target.

Pulled in from a seed one bin off, at zero and at three bins of offset, 2,400
trials of 50,000 symbols all locked under the acquisition gains, after 2,618
symbols on average and 6,144 at most. 11 of them slipped, 19 slips in all, and
every slip came within 2,183 symbols of the lock, while the tracking gains
take out what frequency error the acquisition gains left. An earlier set of
2,400 trials with other seeds gave the same picture: all locked, within 7,168
symbols, and 43 slips in 12 trials, all within 3,729 symbols of the lock, 28
of them from one trial that locked with a residual offset and turned a
quarter every 80 symbols until it lost lock and pulled in again. No trial
slipped later. A slip so early falls before sync in almost every case,
because frame sync needs a candidate and the confirmation window after lock.
The measurement leaves out timing jitter, frequency drift and phase noise.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage reset synchronizer on its own clock. The core reset has a
second synchronizer on ``adc_clk``, for the ADC sample count alone. The domain leaves
reset on the second rising edge of its clock after its reset pin rises, and
that edge is the end of the reset wherever this page or the interface counts
from it. The AHB slave's own registers are the one exception, described
below. A reset of either domain of the FIFO resets both of its halves, and
``hresetn`` resets both halves of the AHB bridge, because a half left running
would replay a stale request or count a false FIFO fill. The other half is
reset through a two-stage synchronizer on its own clock, so that the assertion
is synchronous there and disturbs no register of that domain that stays out of
reset. The data synchronizers of a crossing have three stages, so the far half
is always in reset before the near half's cleared toggle or pointer reaches it.
A core reset resets only the core half of the bridge, which then takes up the
hclk half's request level as described below. Holding registers for AHB
address, write data and read data have no reset, so a reset of the other
domain does not change them while they are sampled.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what keeps running
   * - ``rst_n``
     - 4 periods of ``adc_clk`` (272 ns)
     - the whole core, register file included, the core half of the bridge (its toggle synchronizer and acknowledge aside), both halves of the FIFO and the ADC sample count
     - the AHB slave answers ERROR; ADC samples are dropped
   * - ``adc_rst_n``
     - 4 periods of ``adc_clk`` (272 ns)
     - the ADC register and both halves of the FIFO
     - the ADC sample count, and the core, which sees a gap of a whole number of symbols; the loops keep running and may stay locked, and frame sync finds sync again at the first preamble that starts more than 16 symbols after the gap at the latest, so no frame is delivered with symbols from both sides of it
   * - ``hresetn``
     - 4 periods of ``hclk`` (80 ns)
     - the AHB slave, both halves of the bridge, the interrupt synchronizer
     - the core and its registers, which keep their values

The minimum lengths leave at least two edges of every running clock that a
reset must reach through a synchronizer. No port accepts a transfer while the
logic behind it is in reset: ``out_valid`` stays low during a core reset, and
ADC samples are dropped until both halves of the FIFO are out of reset.

A core reset clears the register file and every control and state register
of the core. The registers without a reset hold data that is written before
it is read, such as the carrier loop's derotated symbol, error and lock hit,
the correlator's delay lines and metrics, and the FIFO and buffer memories, so
their old contents do not reach a result. The phasor registers of each
correlator bin (``bin_sin`` and ``bin_cos``) have no reset either. They are
cleared in the cycle after every search start, when ``clear_peak`` is high,
so each search's first symbol is derotated with a phasor of zero, and bin 0's
are set to phase 0's on ``seed``. A core reset ends every search and the next
one starts with that clear, so a phasor left from before a core reset can
only turn symbols between the reset and the first search, whose correlator
outputs no search takes. The gated bins' clock gate opens for the clear, and
in the idle cycle in which ``bins_running`` is about to set, so their phase
clears there. In release 1.1.1 the clear drove the phasors' reset pins, since
it was made from spare cells in release 1.1's layout. In release 1.1 the
phasors were never cleared (found in run 008), and a gated bin kept its phase
across a search restart, because its phase clear was never seen at an edge of
its stopped clock.

The release cycle itself matters. Moving the end of a core reset by one core
cycle against the ADC samples starts the symbol stream at another sample, so
the receiver acquires slightly differently and can read ``CARRIER_FREQUENCY``
one or a few LSB apart (run 008). Two runs with the same stimulus agree bit
for bit (``make check-replay``).

The AHB slave's data-phase state, ``hreadyout``, ``hresp`` and ``hrdata`` take
``hresetn`` directly, as AHB-Lite defines that reset: asserted asynchronously
and released synchronously to ``hclk``. The functional constraints time it as
an input of the ``hclk`` domain. So the slave is out of reset at the first
rising edge of ``hclk`` after ``hresetn`` rises, and a master may start a
transfer there. The bridge behind the slave follows through the ``hclk`` reset
synchronizer and the core half's own release, and the slave holds a transfer
that finds the bridge not yet ready in wait states (``hreadyout`` low) until it
is. A transfer is never completed with OKAY before the register access behind
it has been done.

The slave tells a bridge that is coming out of reset from a core that is in
reset by the hclk half's two-stage synchronizer of the core reset. While that
synchronizer shows the core in reset, a transfer gets ERROR and does nothing.
That is from the second or third ``hclk`` edge after ``rst_n`` falls (third if
the synchronizer resolves late) to the second or third after the core reset
ends.
The synchronizer is reset with the hclk half and samples at the third and
fourth ``hclk`` edges after ``hresetn`` rises, and until the fourth edge the
core is taken as running. So a transfer taken at the first edges waits, and if
the core is in reset after all, it turns to ERROR at the fifth edge (``hresp``
high from then on).

The core half of the bridge does not rely on ``hclk`` to learn of a core reset,
and a core reset leaves the request and acknowledge toggles of both halves
alone. Only ``hresetn`` resets them, in the core domain through a two-stage
synchronizer that a core reset does not touch, so the two toggles stay equal
over a core reset whether ``hclk`` runs or not. While the core half is in
reset, and for 16 core cycles after, its acknowledge follows the synchronized
request without a register access, and only then does it report ready. So a
request that the hclk half sent just as a core reset began is answered without
an access while the hclk half ends that transfer with ERROR. The hclk half can
still send one for three ``hclk`` edges after the reset begins (its ready
synchronizer resolving late), so such a request reaches the core at most
339 ns after the reset begins at 10 MHz (three periods and four core cycles).
With the minimum ``rst_n`` of 272 ns, the release through the reset
synchronizer and the 16 cycles, the core half is not ready before about
440 ns. The hclk half sends a request only while it sees the core half ready
and the acknowledge equal to its request.

A transfer whose acknowledge has not reached the slave when the core reset
does ends with ERROR, since the hclk half sees the ready level fall (two
stages) before any acknowledge that follows (three stages), and the slave
checks the ready level first in every cycle of the data phase. A write in it
has been done whole or not at all. One in progress when ``hresetn`` is asserted is
abandoned with the master, with the same rule for a write.

``hclk`` may be stopped over a core reset, provided no transfer is in progress
when it stops. When it restarts, the hclk half's synchronizers still hold what
they held when it stopped, so for two edges the slave can take the bridge as
ready while the core half is still in reset or settling. The acknowledge
synchronizer cannot hold a stale value, since the acknowledge does not change
over a core reset. The ready level falls at the second edge after the restart,
before any acknowledge can return, so a transfer started in those two edges
ends with ERROR, and a write in it has been done whole or not at all. No
transfer is ever repeated.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - ADC samples to core
     - asynchronous FIFO, Gray pointers through three-stage synchronizers, words read from the write side's registers into a holding register
   * - AHB to core and back
     - toggle request and acknowledge through three-stage synchronizers, address, write data and read data held for the whole handshake
   * - interrupt
     - core level through a two-stage synchronizer into ``hclk``
   * - bridge and FIFO ready and reset requests
     - levels through two-stage synchronizers
   * - resets
     - reset synchronizers

The constraints bound every crossing with ``set_max_delay
-ignore_clock_latency`` of one core period and ``set_false_path -hold``, and
use no clock groups, because groups would remove the bound.

Test and clock gating
---------------------

Full scan replaces every flop with ``sg13g2_sdfrbp``. The eight chains are
stitched by placement, six in the core domain (chains 0 to 5), one in the ADC
domain (chain 6) and one in the hclk domain (chain 7), so no chain crosses a
clock and none needs a lockup latch. No chain ends on a synchronizer's first
stage. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` drives
the test enable of every clock gate.

Clock gates are ``sg13g2_slgcp_1`` behind ``tdmr_clock_gate``, each
instantiated in the RTL beside the registers it clocks. Most registers load
once a sample, once a symbol, during the correlator's turn or on an AHB write,
so their clock is gated by that rate. A gate's enable is the OR of every
condition under which a register behind it loads, shifts or clears, taken
from the registers' own code and never from a unit's strobe alone, and an
assertion beside each gate fails the simulation in the first cycle in which
a register would load with its gate closed. Where a pipeline's stages carry
valid bits, each stage's gate opens on the valid bit before it, so every
latency stays as before: the carrier loop takes six cycles, the drain four,
and the demux catches up at a symbol a cycle. Registers that load every
cycle, the valid bits, the correlator's controller and groups of fewer than
16 bits stay on the free clock. Explicit gates also stop correlator bins 1 to
N-1 after acquisition, and clock each strip's cycle-1 and cycle-3 registers
separately. Synthesis infers ten more gates on ``hclk``, for the bridge's
address and write data, which have no reset.

Asynchronous resets act with the clock stopped, so no reset value depends on
a gate. A simulator that acts on reset edges alone sees no falling edge when
the core reset starts low at power-on, and would leave registers behind a
closed gate out of reset. The gates over registers with a reset in the input
stage, timing recovery, carrier loop and register file therefore also open
while the core reset is low, and frame sync's while the receiver is disabled.
An edge that the core reset opens meets the registers' reset branch, and in
silicon the asynchronous reset holds them through it. In those four units a
register that loads under every other term of its gate's enable is therefore
written to load on every edge of its gated clock, and has no hold
multiplexer. A register that loads under only some of the terms keeps its own
load condition and its multiplexer, as the carrier loop's lock flag does
behind the lock window's gate. Frame sync's decision registers keep theirs,
since the disabled receiver opens their gate without loading them.
``scan_en`` opens every gate, so shift clocks every flop.

The table lists every gate of ``tdmr``. The duty is the share of the
workload in which the gate's enable is high, on the routed netlist of run
018; the table is written by ``scripts/gate_table.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 6 32 6

   * - unit
     - gate
     - registers
     - bits
     - enable
     - duty
   * - (synthesis)
     - clockgate$_1
     - hrdata
     - 8
     - ``inferred by synthesis``
     - 0.036
   * - (synthesis)
     - clockgate$_10
     - address, write
     - 5
     - ``inferred by synthesis``
     - 0.007
   * - (synthesis)
     - clockgate$_2
     - hrdata
     - 8
     - ``inferred by synthesis``
     - 0.036
   * - (synthesis)
     - clockgate$_3
     - hrdata
     - 8
     - ``inferred by synthesis``
     - 0.036
   * - (synthesis)
     - clockgate$_4
     - hrdata
     - 8
     - ``inferred by synthesis``
     - 0.036
   * - (synthesis)
     - clockgate$_5
     - write_data
     - 8
     - ``inferred by synthesis``
     - 0.000
   * - (synthesis)
     - clockgate$_6
     - write_data
     - 8
     - ``inferred by synthesis``
     - 0.000
   * - (synthesis)
     - clockgate$_7
     - write_data
     - 8
     - ``inferred by synthesis``
     - 0.000
   * - (synthesis)
     - clockgate$_8
     - write_data
     - 8
     - ``inferred by synthesis``
     - 0.000
   * - (synthesis)
     - clockgate$_9
     - address
     - 6
     - ``inferred by synthesis``
     - 0.007
   * - u_acquisition.u_carrier
     - u_derotator_gate
     - derotated_i, derotated_q
     - 22
     - ``symbol_valid``
     - 0.018
   * - u_acquisition.u_carrier
     - u_error_gate
     - error, error_bound
     - 22
     - ``valid1``
     - 0.018
   * - u_acquisition.u_carrier
     - u_filter_gate
     - frequency, integral
     - 44
     - ``seed | ~loop_closed | valid2 | ~rst_n``
     - 0.540
   * - u_acquisition.u_carrier
     - u_nco_gate
     - phase
     - 20
     - ``~loop_closed | valid3 | ~rst_n``
     - 0.540
   * - u_acquisition.u_carrier
     - u_phasor_gate
     - phasor_cos, phasor_sin
     - 20
     - ``valid5 | ~loop_closed | ~rst_n``
     - 0.540
   * - u_acquisition.u_carrier
     - u_table_gate
     - table_cos, table_sin
     - 20
     - ``valid4 | ~loop_closed | ~rst_n``
     - 0.540
   * - u_acquisition.u_carrier
     - u_window_gate
     - hit_count, locked, window_count
     - 22
     - ``~loop_closed | valid3 | ~rst_n``
     - 0.540
   * - u_acquisition.u_correlator.gen_bin[0].u_bin.gen_bank[0]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.004
   * - u_acquisition.u_correlator.gen_bin[0].u_bin.gen_bank[1]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.004
   * - u_acquisition.u_correlator.gen_bin[0].u_bin.gen_bank[2]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.004
   * - u_acquisition.u_correlator.gen_bin[0].u_bin.gen_bank[3]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.004
   * - u_acquisition.u_correlator.gen_bin[0].u_bin
     - u_accumulator_gate
     - accumulator_im, accumulator_re
     - 24
     - ``rotate``
     - 0.429
   * - u_acquisition.u_correlator.gen_bin[0].u_bin
     - u_phase_gate
     - phase
     - 20
     - ``phase_clear || derotate``
     - 0.482
   * - u_acquisition.u_correlator.gen_bin[0].u_bin
     - u_symbol_gate
     - bin_cos, bin_sin, metric, rail_i, rail_q, table_index, table_negative
     - 56
     - ``derotate || insert || first_step || second_step || finish || clear_peak || seed``
     - 0.089
   * - u_acquisition.u_correlator.gen_bin[1]
     - u_gate
     - accumulator_im, accumulator_re, bin_cos, bin_sin, metric, offset_register, phase, rail_i, rail_q, table_index, table_negative
     - 120
     - ``bins_running || bins_running_next || clear_peak``
     - 0.527
   * - u_acquisition.u_correlator.gen_bin[1].u_bin.gen_bank[0]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.002
   * - u_acquisition.u_correlator.gen_bin[1].u_bin.gen_bank[1]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.002
   * - u_acquisition.u_correlator.gen_bin[1].u_bin.gen_bank[2]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.002
   * - u_acquisition.u_correlator.gen_bin[1].u_bin.gen_bank[3]
     - u_bank_gate
     - line
     - 192
     - ``insert && insert_bank == 2'(bank) && running``
     - 0.002
   * - u_acquisition.u_correlator
     - u_input_gate
     - symbol_i, symbol_q
     - 20
     - ``carrier_valid``
     - 0.018
   * - u_acquisition.u_correlator
     - u_peak_gate
     - best_k, best_metric, scan_index, scan_pass, scanning
     - 21
     - ``metric_valid || scanning || clear_peak``
     - 0.036
   * - u_acquisition.u_correlator
     - u_row_gate
     - bank_rotation, preamble_sign, preamble_valid, read_select, row
     - 62
     - ``derotate || insert || stepping``
     - 0.464
   * - u_acquisition.u_frame_sync
     - u_decision_gate
     - ambiguity, candidate_metric, candidate_quadrant, misses, peak_metric, position, window_count
     - 66
     - ``!enable || decision_load``
     - 0.012
   * - u_acquisition.u_search
     - u_counter_gate
     - base, best_bin, outputs, pass, seed_count, unlocked_symbols, unsynced_symbols
     - 90
     - ``!enable || metric_valid || state == SETTLE || state == SEED``
     - 0.022
   * - u_back_end.u_deinterleaver
     - u_data_gate
     - port_data
     - 60
     - ``write_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_drain_address
     - u_copy_gate
     - entry_base, entry_enable, last_column, last_row, stride
     - 121
     - ``start``
     - 0.000
   * - u_back_end.u_deinterleaver.u_drain_address
     - u_walk_gate
     - active, address, column_address, columns_left, first_word, next_base, next_entry, next_valid, pending, rows_left
     - 63
     - ``start || advance``
     - 0.000
   * - u_back_end.u_deinterleaver.u_output_queue
     - u_entry_gate
     - entry
     - 128
     - ``push``
     - 0.000
   * - u_back_end.u_deinterleaver.u_output_queue
     - u_head_gate
     - out_data
     - 32
     - ``take_stored || (head_free && push)``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip0
     - u_access_gate
     - access_address, access_data, access_half, access_valid, access_write, read_half
     - 44
     - ``access || access_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip0
     - u_capture_gate
     - capture_data, capture_half, read_valid
     - 62
     - ``read_pending || read_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip1
     - u_access_gate
     - access_address, access_data, access_half, access_valid, access_write, read_half
     - 44
     - ``access || access_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip1
     - u_capture_gate
     - capture_data, capture_half, read_valid
     - 62
     - ``read_pending || read_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip2
     - u_access_gate
     - access_address, access_data, access_half, access_valid, access_write, read_half
     - 44
     - ``access || access_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip2
     - u_capture_gate
     - capture_data, capture_half, read_valid
     - 62
     - ``read_pending || read_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip3
     - u_access_gate
     - access_address, access_data, access_half, access_valid, access_write, read_half
     - 44
     - ``access || access_valid``
     - 0.000
   * - u_back_end.u_deinterleaver.u_strip3
     - u_capture_gate
     - capture_data, capture_half, read_valid
     - 62
     - ``read_pending || read_valid``
     - 0.000
   * - u_back_end.u_demux
     - u_base_gate
     - base
     - 84
     - ``state == STATE_LATCH || (state == STATE_SETUP && setup_step >= DIVIDE_STEPS)``
     - 0.000
   * - u_back_end.u_demux
     - u_control_gate
     - preamble_left, setup_step, slot, state, symbols_left, word_symbol
     - 37
     - ``sync_lost || !enable || confirm || candidate || read_grant || (state != STATE_IDLE && state != STATE_SLOTS && state != STATE_PREAMBLE) || (state == STATE_PREAMBLE && frame_wait_over)``
     - 0.011
   * - u_back_end.u_demux
     - u_copy_gate
     - copy_ambiguity, copy_channel_enable, copy_channel_number, copy_preamble_length, copy_quant_shift, copy_slot_length, frame_columns, frame_rows
     - 109
     - ``state == STATE_LATCH``
     - 0.000
   * - u_back_end.u_demux
     - u_divide_gate
     - dividend, remainder, words_per_slot
     - 25
     - ``state == STATE_LATCH || (state == STATE_SETUP && setup_step < DIVIDE_STEPS)``
     - 0.000
   * - u_back_end.u_demux
     - u_packer_gate
     - packed_symbols
     - 24
     - ``tag_data.valid && !tag_data.word_last``
     - 0.005
   * - u_back_end.u_demux
     - u_progress_gate
     - data_slot, slot_fresh, taken
     - 16
     - ``state == STATE_START || tag_data.valid``
     - 0.006
   * - u_back_end.u_demux
     - u_write_gate
     - write_address, write_data
     - 42
     - ``tag_data.valid && tag_data.word_last && slot_selected``
     - 0.000
   * - u_back_end.u_symbol_buffer
     - u_arrival_gate
     - arrival_symbol
     - 16
     - ``carrier_valid``
     - 0.018
   * - u_back_end.u_symbol_buffer
     - u_pointer_gate
     - read_pointer, write_pointer
     - 24
     - ``candidate || arrival_valid || confirm || read_grant``
     - 0.013
   * - u_back_end.u_symbol_buffer
     - u_word_gate
     - read_word, word_half
     - 33
     - ``read_valid``
     - 0.007
   * - u_host.u_bridge_core
     - u_held_read_data_gate
     - held_read_data
     - 32
     - ``pending & ~write & ready``
     - 0.003
   * - u_host.u_registers
     - u_active_set_gate
     - channel_enable, channel_number, columns, preamble, preamble_length, quant_shift, rows, slot_length
     - 299
     - ``apply | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_bin_step_gate
     - bin_step
     - 16
     - ``written[word(SEARCH_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_carrier_gains_gate
     - carrier_ki, carrier_kp, track_ki, track_kp
     - 20
     - ``written[word(CARRIER_GAINS_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_frame_count_gate
     - frame_count
     - 16
     - ``frame_drained_event | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_iq_correction_gate
     - iq_gain, iq_phase
     - 20
     - ``written[word(IQ_CORRECTION_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_live_channel_word_gate
     - live_channel_enable, live_channel_number
     - 64
     - ``|written[word(CHANNEL_ADDRESS) +: CHANNELS] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_live_frame_gate
     - live_preamble_length, live_slot_length
     - 19
     - ``written[word(FRAME_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_live_interleave_gate
     - live_columns, live_rows
     - 20
     - ``written[word(INTERLEAVE_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_live_preamble_gate
     - live_preamble
     - 192
     - ``|written[word(PREAMBLE_ADDRESS) +: PREAMBLE_WORDS] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_lock_gate
     - lock_off, lock_on, lock_window
     - 16
     - ``written[word(LOCK_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_lock_timeout_gate
     - lock_timeout
     - 20
     - ``written[word(LOCK_TIMEOUT_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_overrun_count_gate
     - overrun_count
     - 16
     - ``written[word(OVERRUN_COUNT_ADDRESS)] | (overrun_event & ~&overrun_count) | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_sync_threshold_gate
     - sync_threshold
     - 16
     - ``written[word(SYNC_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_sync_timeout_gate
     - sync_timeout
     - 20
     - ``written[word(SYNC_TIMEOUT_ADDRESS)] | in_reset``
     - 0.000
   * - u_host.u_registers
     - u_sync_window_gate
     - miss_limit, sync_window
     - 15
     - ``written[word(SYNC_WINDOW_ADDRESS)] | in_reset``
     - 0.000
   * - u_input
     - u_estimate_gate
     - dc_i, dc_q, gain_term
     - 46
     - ``(dc_shift == 4'd0) | valid_2 | ~rst_n``
     - 0.145
   * - u_input
     - u_level_gate
     - level_i, level_q, residual_i, residual_q
     - 58
     - ``fifo_valid | ~rst_n``
     - 0.143
   * - u_input
     - u_sample_gate
     - sample_i, sample_q
     - 20
     - ``valid_3 | ~rst_n``
     - 0.143
   * - u_input
     - u_step_gate
     - product, step_i, step_q
     - 46
     - ``valid_1 | valid_2 | ~rst_n``
     - 0.286
   * - u_timing
     - u_correction_gate
     - correction
     - 16
     - ``integral_valid | ~rst_n``
     - 0.018
   * - u_timing
     - u_detector_gate
     - detector_count, detector_sum, difference_sum, middle_i, middle_q
     - 57
     - ``result_valid | (detector_count != 4'd0) | ~rst_n``
     - 0.232
   * - u_timing.u_filter
     - u_accumulator_gate
     - accumulator_i, accumulator_q
     - 44
     - ``partial_valid``
     - 0.572
   * - u_timing.u_filter
     - u_line_gate
     - line_i, line_q
     - 1000
     - ``sample_valid``
     - 0.143
   * - u_timing.u_filter
     - u_operand_gate
     - operand_i, operand_q, weight
     - 90
     - ``active``
     - 0.572
   * - u_timing.u_filter
     - u_partial_gate
     - partial_i, partial_q
     - 42
     - ``product_valid``
     - 0.572
   * - u_timing.u_filter
     - u_product_gate
     - product_i, product_q
     - 114
     - ``read_valid``
     - 0.572
   * - u_timing.u_filter
     - u_sequencer_gate
     - active, offset, on_time, phase, tap
     - 27
     - ``request | active``
     - 0.607
   * - u_timing
     - u_integral_gate
     - integral
     - 16
     - ``proportional_valid | ~rst_n``
     - 0.018
   * - u_timing
     - u_nco_gate
     - held_correction, on_time_next, position
     - 36
     - ``sample_valid | ~rst_n``
     - 0.143
   * - u_timing
     - u_symbol_gate
     - difference_i, difference_q, symbol_i, symbol_q
     - 42
     - ``on_time_result | ~rst_n``
     - 0.018
   * - u_timing
     - u_term_gate
     - integral_step, proportional
     - 42
     - ``detector_valid | ~rst_n``
     - 0.018

89 gates over 5995 register bits.

The 89 gates clock 5,995 of the 6,589 flops of ``tdmr`` (run 018), and the
other 594 run on the free clocks.

The modes are ``func`` (``test_mode`` and ``scan_en`` at 0, the three
functional clocks) and ``shift`` (both at 1, every clock at 50 ns). Each mode
has its own SDC file.

Clock trees and margins
-----------------------

Each of ``clk``, ``adc_clk`` and ``hclk`` gets its own tree, with at most eight
sinks a leaf because the library's fanout limit of 8 holds on clock nets too,
and skew bounded to 0.15 ns. Every SRAM clock pin must arrive no later than the
registers that launch into it. A pin that arrives late is moved to an earlier
net of its own branch, because the memories' hold times (about 0.37 ns at the
fast corner) leave little room for skew.

The flow repairs setup with 0.05 ns of margin and hold with 0.1 ns, after the
tree and again on global routes. Detailed routing and extraction then take 60
to 80 ps of hold from the memory data inputs, so on global routes the memory
clock pins carry 0.08 ns more hold uncertainty while hold is repaired. With
that, the extracted fast-corner hold into the memories went from +0.037 ns to
+0.118 ns in the flow's own timing (run 004), and it is +0.122 ns there and
+0.108 ns on the sign-off's extraction (``make memory-hold``) with the RTL of
run 006.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - soft-symbol buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - 2,048 symbols of 16 bits, two a word
   * - frame buffers
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - two per frame buffer, 4,096 words of 32 bits per frame buffer

The memory release withdrew the 2048x64 single-port macro. The kit set-up
script makes a run-time copy of the SRAM views for the two macros above only,
and every flow step reads that copy, so a stray reference to the withdrawn
macro fails the build. Each macro sits behind a wrapper that ties its BIST
inputs inactive and ``A_DLY`` high.

Floorplan
---------

The outline is a 2:1 rectangle, W = 2H, with its northeast quarter cut out for
the tuner ADC and its reference. The block's core is the L that remains, 0.75 W
H. The notch stays empty on every layer: the die is drawn as the L polygon,
and a placement blockage and routing obstructions on every layer cover the
notch as well.

The outline is sized from the synthesized cell area at 52% utilization over the
L, macros included. With the first full synthesis (run 001, N = 2):

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis
     - 617,642
   * - growth from scan flops (6,426 flops)
     - 93,282
   * - macros (four 784.48 x 336.46, two 416.64 x 191.34)
     - 1,215,224
   * - L at 52%: (617,642 + 93,282 + 1,215,224) / 0.52
     - 3,704,131

H is rounded up to a multiple of 30.24 um (the least common multiple of the
site width and two rows), so W/2 and H/2 fall on the placement grid. That gives
W = 3,144.96 um and H = 1,572.48 um, an L of 3,709,040 um2 (51.9%) inside a
bounding box of 4,945,387 um2. Each quarter is 1,572.48 x 786.24 um. Two
1024x64 side by side need 1,568.96 um, so strip 2 reaches west past the
inner-corner line, as the plan allows.

The RTL is frozen since the first full sign-off (run 003), and with it the
outline: W = 3,144.96 um, H = 1,572.48 um, a bounding box of 4,945,387 um2
(``die_area_um2``), held in ``flow/floorplan.toml``. The macros fit it with
their halos, as the floorplan check shows on every run. From now on an RTL
change needs a reason from a report, a review or a failing test. The one
change since (run 006) came from the review cases 13 to 17 of
``design_review.rst``, each with its failing test or measured figure, and
kept the outline, which is now also a locked goal of the sign-off.

The derivative ``tdmr-bins4`` is built in the same outline. Its area follows
from the two configurations' synthesis, with one point of the L being
37,090 um2:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - points of the L
   * - 1,776 scan flops of the two further bins, 63.50 um2 each
     - 112,783
     - 3.04
   * - 7,160 other logic cells, at their measured average of 9.56 um2
     - 68,430
     - 1.84
   * - added in all
     - 181,213
     - 4.89
   * - ``tdmr`` placed (run 018)
     -
     - 51.8
   * - ``tdmr-bins4`` placed, predicted
     -
     - 56.7
   * - ``tdmr-bins4`` placed, measured (run 018)
     -
     - 57.0

That leaves 1.0 point below the floorplan check's ceiling of 58% for the
clock trees and hold buffers that come after placement. The derivative's
window in ``flow/floorplan.toml`` starts 2.7 points below the prediction, at
54%, and keeps 58% as its ceiling.

SRAMs keep their orientation family (R0 or MX, never rotated), and all their
pins lie on one long edge on Metal2, so each pin edge faces logic. Every SRAM
has a 10 um halo.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - orientation
   * - frame buffer 0, strips 0 and 1
     - stacked against the west edge from the top of the west leg down, pins facing each other across a 90 um channel that holds both strips' registers
     - strip 0 R0, strip 1 MX
   * - frame buffer 1, strips 2 and 3
     - side by side along the south edge, strip 3 against the east edge
     - MX, pins north
   * - soft-symbol buffer, banks 0 and 1
     - side by side along the south edge at the southwest corner
     - MX, pins north
   * - input stage, ADC pins
     - at the notch's inner corner, pins within 150 um of it
     -
   * - DSP chain, correlator, frame sync
     - around the inner corner, west and south of it
     -
   * - demux, address generator, output register, stream pins
     - south edge between the soft-symbol buffer and frame buffer 1 (654 um)
     -
   * - AHB, clock, reset and test pins
     - west edge below frame buffer 0 (567 um)
     -

Each strip's cycle-1 and cycle-3 registers are kept in a 25 um band on its pin
side by a placement region. Macros block Metal1 to Metal4 and Metal5 runs
east-west, so a strip is a wall to north-south signals. From the address
generator to strip 0 is about 2.5 mm, one whole cycle each way.

Spare cells for metal-only changes stand in clusters of seven (NAND2, NOR2,
inverter, AOI22, XOR2, MUX2 and a resettable flop), on a grid over the free
rows of the L and in a row along each strip's register band, about one spare
cell for every 100 logic cells. Their inputs sit on tie-low cells of their
own and their outputs are open. They are placed after global placement and
kept from repair under the names ``spare_*``, and the floorplan and scan
checks count them: the spare flops are the only flops outside the scan
chains. With them the placed cells take 51.8% of the L in ``tdmr`` and 57.0%
in ``tdmr-bins4`` (run 018).

Power grid
----------

Metal1 follow-pin rails, TopMetal1 stripes north-south and TopMetal2 stripes
east-west over the whole L, and Metal5 stripes over every SRAM that cross its
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. There is no core ring. The
block's supply pins are its TopMetal2 stripes, where the chip grid lands. The
rows stand one row and eight sites inside every edge, the notch's too, so the
outer rails lie wholly inside the L. Static IR drop stays within 3% of the
supply on VDD and on VSS.

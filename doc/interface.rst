Sheepshead-TDMR interface
=========================

This page gives what an integrator and a testbench see at the block's pins
and registers. The behaviour behind it is in the specification
(``specification.rst``). Every time is at the block's pins.

Ports
-----

Every input is driven by a ``sg13g2_buf_4`` cell. Outputs are loaded with
20 fF, and with 50 fF on the AHB side (``h*`` ports and ``irq``).

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 10 56

   * - port
     - dir
     - clock
     - edge
     - description
   * - ``clk``
     - in
     -
     - west
     - core clock, 103 MHz (9.708 ns)
   * - ``rst_n``
     - in
     - async
     - west
     - core reset, active low
   * - ``adc_clk``
     - in
     -
     - notch
     - tuner ADC clock, 14.72 MHz (67.93 ns), asynchronous to ``clk``
   * - ``adc_rst_n``
     - in
     - async
     - west
     - ADC domain reset, active low
   * - ``adc_i[9:0]``
     - in
     - ``adc_clk``
     - notch
     - in-phase sample, two's complement, valid 30 ns after the rising edge of ``adc_clk`` at the pin
   * - ``adc_q[9:0]``
     - in
     - ``adc_clk``
     - notch
     - quadrature sample, as ``adc_i``
   * - ``out_data[31:0]``
     - out
     - ``clk``
     - south
     - output word (see `Output stream`_)
   * - ``out_valid``
     - out
     - ``clk``
     - south
     - ``out_data`` holds a word
   * - ``out_ready``
     - in
     - ``clk``
     - south
     - the decoder takes the word in this cycle
   * - ``hclk``
     - in
     -
     - west
     - AHB clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - west
     - AHB reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``hclk``
     - west
     - interrupt, active high level
   * - ``test_mode``
     - in
     - static
     - west
     - 1 in every test mode
   * - ``scan_en``
     - in
     - static
     - west
     - 1 while the scan chains shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - per chain
     - west
     - scan chains 0 to 7 (see `Scan`_)

Port timing in functional mode:

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input delay (ns)
     - output delay (ns)
   * - ``adc_i``, ``adc_q``
     - ``adc_clk`` at the pin
     - 30.0
     -
   * - ``out_ready``, ``out_valid``, ``out_data``
     - ``clk`` at the registers' mean arrival
     - 4.4
     - 3.9
   * - AHB ports, ``irq``
     - ``hclk`` at the registers' mean arrival
     - 10.0
     - 9.0

In scan shift every clock port carries the 20 MHz tester clock (50 ns) and
every data port has 20 ns of input and output delay.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]`` when ``hsel`` is high. It takes 32-bit
transfers only (``hsize`` = 2) at word-aligned addresses. A transfer of another
size, or an unaligned one, gets an ERROR response and changes nothing. Every
transfer crosses into the core through a toggle handshake, so with ``hclk`` at
50 MHz the slave holds ``hreadyout`` low for 5 ``hclk`` cycles on a read and 6
on a write, and for one cycle more when a synchronizer resolves late. The core
takes a read on the fourth rising edge of ``clk`` after the ``hclk`` edge that
ends its address phase, or on the fifth when a synchronizer resolves late. An
OKAY read returns the register's value in the core cycle that ends at that
edge, even when the register changes before the data phase ends. ``hrdata``
holds the data of the last read that ended OKAY until the next one does.
Addresses that hold no register read as zero and ignore writes, with an OKAY
response.

``hclk`` may also run slower than 50 MHz, down to 10 MHz, because the bridge is
a full handshake and assumes no ratio between ``hclk`` and ``clk``. At 10 MHz a
``rst_n`` of the minimum length still spans two ``hclk`` edges.

ERROR is the usual two-cycle response: ``hresp`` high with ``hreadyout`` low,
then ``hresp`` high with ``hreadyout`` high. The slave answers ERROR, and does
nothing, while it sees the core in reset. That is from the second or third
``hclk`` edge after the core reset begins until the second or third ``hclk``
edge after it ends (the third where a synchronizer resolves late).

The slave itself is out of reset at the first rising edge of ``hclk`` after
``hresetn`` rises, and takes a transfer there. While the bridge behind it comes
out of a reset (``hresetn`` or the core's), a transfer waits with ``hreadyout``
low and is then done, unless the core turns out to be in reset, which gives
ERROR from the fifth ``hclk`` edge after ``hresetn`` rises. At 50 MHz the
bridge is ready by the 16th ``hclk`` edge after ``hresetn`` rises or after a
core reset ends. A transfer whose request
has been sent when a core reset reaches the slave ends with ERROR, and a write
in it has been done whole or not at all. A transfer that gets OKAY has been
done exactly once.

``hclk`` may be stopped over a core reset, provided no transfer is in progress
when it stops. No transfer is repeated after such a reset. A transfer that
starts within two ``hclk`` edges of the restart may end with ERROR, because
the slave's view of the bridge is still the one from before the stop, and a
write in it has then been done whole or not at all. Later transfers are
answered as above.

While ``hresetn`` is low the slave drives ``hreadyout`` high, ``hresp`` low and
``hrdata`` zero, and ``irq`` is low until the end of the ``hclk`` reset.
``hrdata`` then stays zero until the first read that ends OKAY.

Registers
---------

Fields not listed read as zero. RW registers reset to zero unless a value is
given. The frame settings (marked F) take effect through ``COMMIT``, as the
specification describes, and a read of one returns its live value. Other RW fields act at once.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 20 50

   * - address
     - name
     - type
     - field
     - description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x5444_4D52
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 ``ENABLE``
     - 1 starts acquisition, and writing 1 while ``ENABLE`` is 1 changes nothing; 0 stops it, clears the search, lock and sync state and holds the carrier NCO at zero, while a frame already in the drain is still delivered
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``LOCKED``, 2:1 ``SYNC_STATE``, 3 ``SEARCHING``, 7:4 ``BEST_BIN``, 9:8 ``AMBIGUITY``, 10 ``DRAINING``, 11 ``COMMIT_PENDING``
     - ``SYNC_STATE``: 0 waiting for lock, 1 hunting, 2 candidate, 3 in sync; ``BEST_BIN`` is the k that seeded the NCO; ``DRAINING`` is 1 from the hand-off of a frame until its last read is issued; ``SEARCHING`` is 1 from the start of a search until the loop closes at the seeded offset. ``LOCKED`` clears one core cycle after a search starts or ``ENABLE`` falls, and ``SYNC_STATE`` follows a change of ``LOCKED`` one cycle later, so for one cycle a read can show them out of step.
   * - 0x00C
     - ``COMMIT``
     - WO
     - 0 ``COMMIT``
     - writing 1 copies the frame settings at the next frame start; reads as zero
   * - 0x010
     - ``FRAME``
     - RW F
     - 6:0 ``PREAMBLE_LENGTH``, 27:16 ``SLOT_LENGTH``
     - P (8 to 96, reset 96; above 96 acts as 96 and reads back as written) and S (5 to 2,560, a multiple of 5, reset 2,560)
   * - 0x014
     - ``INTERLEAVE``
     - RW F
     - 9:0 ``ROWS``, 25:16 ``COLUMNS``
     - R and C (1 to 512 each, reset 16 and 32), ``R * C`` = S / 5
   * - 0x018
     - ``QUANT``
     - RW F
     - 3:0 ``QUANT_SHIFT``
     - soft-bit scale, reset 2
   * - 0x020 + 4k
     - ``CHANNEL0`` to ``CHANNEL7``
     - RW F
     - 6:0 ``NUMBER``, 8 ``ENABLE``
     - channel of selection entry k (0 to 95)
   * - 0x040 + 4j
     - ``PREAMBLE0`` to ``PREAMBLE5``
     - RW F
     - 31:0
     - preamble symbol m in register m / 16, bits 2(m mod 16)+1:2(m mod 16); bit 0 set means I = -1, bit 1 set means Q = -1
   * - 0x060
     - ``SYNC``
     - RW
     - 15:0 ``SYNC_THRESHOLD``
     - candidate and flywheel threshold on the bin 0 metric M, reset 0x01C0 (for P = 96)
   * - 0x064
     - ``SYNC_WINDOW``
     - RW
     - 10:0 ``WINDOW``, 19:16 ``MISS_LIMIT``
     - confirmation window in symbols (reset 256; reads back as written, and frame sync takes any value above 2,032, or above P + 96S - 1, as the lower of the two) and missed preambles before sync is lost (reset 3)
   * - 0x068
     - ``SEARCH``
     - RW
     - 15:0 ``BIN_STEP``
     - frequency step between bins, in NCO units of 2^-20 turn per symbol, reset 0x1555
   * - 0x06C
     - ``LOCK``
     - RW
     - 5:0 ``LOCK_ON``, 13:8 ``LOCK_OFF``, 19:16 ``LOCK_WINDOW``
     - thresholds in 1/64 of a window (reset 24 and 21), window 2^LOCK_WINDOW symbols (values below 6 act as 6, above 10 as 10, reset 10)
   * - 0x070
     - ``LOCK_TIMEOUT``
     - RW
     - 19:0
     - symbols without lock before the search restarts, 0 = never (reset 16,384)
   * - 0x074
     - ``CARRIER_GAINS``
     - RW
     - 4:0 ``CARRIER_KP``, 12:8 ``CARRIER_KI``, 20:16 ``TRACK_KP``, 28:24 ``TRACK_KI``
     - carrier loop gains, 2^KP and 2^(KI - 4), for acquisition until lock (reset 6 and 2) and for tracking while locked (reset 4 and 0)
   * - 0x078
     - ``TIMING_GAINS``
     - RW
     - 4:0 ``TIMING_KP``, 12:8 ``TIMING_KI``
     - timing loop filter shifts (reset 4 and 10)
   * - 0x07C
     - ``INPUT``
     - RW
     - 3:0 ``DC_SHIFT``
     - DC removal time constant, 0 = off
   * - 0x080
     - ``IQ_CORRECTION``
     - RW
     - 9:0 ``IQ_GAIN``, 25:16 ``IQ_PHASE``
     - signed Q gain and phase corrections in 2^-10
   * - 0x084
     - ``SYNC_TIMEOUT``
     - RW
     - 19:0
     - symbols out of sync, after the loop closes, before the search restarts, 0 = never (reset 524,288); the search restarts once the count reaches the value, so a value at or below the count restarts it at the next symbol
   * - 0x090
     - ``IRQ_STATUS``
     - RW1C
     - 0 ``OVERRUN``, 1 ``LOCK``, 2 ``SYNC``, 3 ``SYNC_LOST``, 4 ``SEARCH_RESTART``
     - set by the event, cleared by writing 1
   * - 0x094
     - ``IRQ_ENABLE``
     - RW
     - 4:0
     - ``irq`` is high while any enabled status bit is set
   * - 0x098
     - ``OVERRUN_COUNT``
     - RO
     - 15:0
     - dropped frames, saturating; a write of any value clears it
   * - 0x09C
     - ``FRAME_COUNT``
     - RO
     - 15:0
     - frames drained, counted at the clock edge after the one that issues the last read, wrapping
   * - 0x0A0
     - ``CARRIER_FREQUENCY``
     - RO
     - 19:0
     - the carrier NCO's frequency word, signed, bits 31:20 read as zero
   * - 0x0A4
     - ``PEAK``
     - RO
     - 15:0
     - the bin 0 metric of the last candidate or flywheel check, hit or miss

Output stream
-------------

A word is transferred on each rising edge of ``clk`` at which ``out_valid``
and ``out_ready`` are both high. ``out_valid`` and ``out_data`` come from
registers and hold until the transfer. ``out_valid`` never falls without a
transfer. ``out_ready`` may change in any cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - contents
   * - 29:0
     - ten 3-bit soft bits, symbol t's I in 6t+2:6t and its Q in 6t+5:6t+3
   * - 30
     - first word of a channel
   * - 31
     - last word of the frame

A frame's words leave in selection-entry order, and within an entry column by
column. With ``out_ready`` high the drain gives one word a cycle. The
latency from the drain's address register to ``out_data`` is four cycles, and
``out_valid`` follows ``out_ready`` with the cycle timing of the original
banking: when ``out_ready`` falls, the words already in flight fill the
five-entry queue, and when it rises again the queue empties first at one word
a cycle while new reads refill it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB write to ``IRQ_STATUS`` in the cycle an event sets the same bit
     - the bit stays set
   * - write to ``OVERRUN_COUNT`` in the cycle a frame is dropped
     - the count becomes 1
   * - write to a live frame setting between ``COMMIT`` and the frame start
     - the new value is part of the copy
   * - a second ``COMMIT`` before the frame start
     - one copy is made, of the values at the frame start
   * - ``COMMIT`` while not in sync
     - the copy is made at once
   * - writer and drain on one strip
     - cannot happen: they always use different frame buffers
   * - a frame completes while the other buffer still drains
     - the frame is dropped and counted, and the overrun interrupt is raised
   * - a frame completes at the edge at which the drain issues the other buffer's last read
     - the frame is dropped and counted, and the drain takes frames from the next edge on
   * - ``out_ready`` low while words are in flight
     - the words wait in the queue, none is lost or repeated
   * - two selection entries name the same channel
     - the lower entry takes it, the higher one gives no words
   * - an AHB transfer while the slave sees the core in reset
     - ERROR, and nothing is written or read
   * - an AHB transfer while the bridge comes out of a reset, or at the first ``hclk`` edge after ``hresetn`` rises
     - wait states until the bridge is ready, then done once; if the core is in reset, ERROR from the fifth ``hclk`` edge after ``hresetn`` rises
   * - ``hclk`` stopped over a core reset with no transfer in progress
     - no transfer is repeated; a transfer in the first two ``hclk`` edges after the restart may end with ERROR, a write in it done whole or not at all
   * - ADC samples while either FIFO half is in reset
     - dropped, with up to seven more after the gap so that a whole number of symbols is lost; after ``adc_rst_n`` alone, the frame in progress is discarded and frame sync finds sync again at the first preamble that starts more than 16 symbols after ``adc_rst_n`` rises at the latest (a preamble that starts fewer than 13 symbols after it is lost)
   * - ``CONTROL`` written 0 and then 1 within one symbol, or a lock or sync timeout, while the correlator turns its banks
     - a new search starts at the next correlator output, and every bin starts it at phase 0 with its first symbol entered as zero (release 1.1.1; in release 1.1 the gated bins kept their phase and every bin its last phasor)

Scan
----

In ``shift`` mode (``test_mode`` and ``scan_en`` at 1) chains 0 to 5 shift on
``clk``, chain 6 on ``adc_clk`` and chain 7 on ``hclk``, each from
``scan_in[n]`` to ``scan_out[n]``. In functional mode ``scan_out`` is low in the
RTL, and the chains are stitched in the layout.

Run 006: receiver and reset fixes, closure in the frozen outline
=================================================================

Run 004 signed off a frozen RTL. A reading of that block as a chip team reads
it found six cases (``doc/design_review.rst``, cases 13 to 18), four of them
from the README's own list of weaknesses. Five needed an RTL change after the
freeze; this run records those changes, the measurements behind them, and the
layout closed again in the same outline with the same flow.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - case
     - change
     - test or figure
   * - 13, sync never follows lock
     - ``SYNC_TIMEOUT`` (0x084, bits 19:0, reset 524,288 symbols, 0 = off):
       the search restarts when frame sync has not been in sync for that many
       symbols since the loop closed
     - ``search_restart``: a seed at the quarter-turn alias locks falsely,
       the search restarts, locks, syncs and the output is exact; the same
       after the preamble is lost with lock kept
   * - 14, AHB transfer at the first ``hclk`` edge
     - the slave's state and ``hrdata`` take ``hresetn`` directly; a transfer
       waits while the bridge is not ready, and ends with ERROR while the
       core is in reset
     - ``resets_core``, ``reset_adc``: a write and a read-back at each of the
       first edges after a minimum ``hresetn``, from a random state
   * - 15, ``hclk`` stopped over a core reset
     - only ``hresetn`` resets the bridge's toggles; the core half answers
       without an access while in reset and for 16 cycles after
     - ``resets_core``: a write, ``hclk`` stopped, a minimum ``rst_n``,
       ``hclk`` restarted at several moments, a read-back
   * - 16, carrier slips at 4 dB
     - four fraction bits in the loop's integral, acquisition gains
       (``CARRIER_KP``/``CARRIER_KI``, reset 6 and 2) until lock and tracking
       gains (``TRACK_KP``/``TRACK_KI``, reset 4 and 0) while locked; the gains
       in use are registered outside the loop and the frequency is one
       three-input add, so the loop stays at six cycles
     - ``make measure-slips``, ``make measure-slips-long``, ``make check-loop``
   * - 17, the demux's ambiguity during catch-up
     - ``SYNC_WINDOW`` is capped at ``P + 96S - 1`` of the active settings
     - ``acquisition``: P = 94, S = 5, window 2,047, a quarter turn between
       the two preambles, both frames exact
   * - 18, surviving mutants
     - none (tests only)
     - see `Mutants`_

Carrier slips
-------------

With the gains that run 004 signed off (KP 6, integral gain 1, no fraction
bits) the RTL loop slipped a quadrant every 2,700 symbols at 4 dB, about 900
times short of ten longest frames (2,458,560 symbols). With the new loop,
``make measure-slips-long`` (fixed seeds, under two minutes with ``-j7``) gave:

.. code-block:: text

   seeded at the signal: 8 runs, 0 slips in 200000000 symbols, mean interval above 66761640 symbols (95%)
   rails of 100 and 150 LSB: 2 runs, 2 slips in 50000000 symbols, mean interval above 7941811 symbols (95%)
   pulled in from one bin off: 2400 of 2400 trials locked, after 2618 symbols on average and 6144 at most; 19 slips in 11 trials, the latest 2183 symbols after lock

Both slips at other rails came at 150 LSB (25 million symbols, a mean of 12.5
million, above 3.97 million at 95%): the loop's gain follows the input level.
An earlier set of the same measurement, run by hand with seeds that were not
kept, gave 0 slips in 200 million symbols, none at either rail, and 43 slips
in 12 of 2,400 pull-ins, all within 3,729 symbols of the lock. The bench
leaves out timing jitter, frequency drift and phase noise.

Layout
------

The flow, the floorplan and every setting are those of run 004; the outline is
the locked 3,144.96 x 1,572.48 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (``d09a38a``)
     - run 006 (``8b1c568``)
   * - sign-off setup slack, slow corner
     - +1.265 ns
     - +1.336 ns (strip 1 ``A_DOUT[57]`` to its capture register)
   * - sign-off hold slack, fast corner, both modes
     - +0.039 ns (``scan_in[3]``)
     - +0.093 ns (``adc_q[6]`` to its input register); shift +0.107 ns
   * - hold into the SRAMs, fast corner, sign-off extraction (``make memory-hold``)
     - +0.101 ns (strip 2 ``A_DIN[21]``)
     - +0.108 ns (strip 2 ``A_DIN[20]``)
   * - hold into the SRAMs, fast corner, the flow's extraction
     - +0.118 ns
     - +0.122 ns
   * - removal, fast corner
     - +0.100 ns
     - +0.153 ns (``hresetn`` to the slave's state)
   * - cells after synthesis, logic cells, placed cells
     - 39,542, 36,544, 47,796
     - 39,933, 36,928, 47,844
   * - cell area
     - 781,651 um2
     - 785,802 um2
   * - global-route overflow against the adjusted capacity
     - 64 tracks
     - 327 tracks on 196 gcell edges, 0 edges short of real tracks
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - wire length
     - 3.69 m
     - 3.76 m
   * - power on the workload, typical corner
     - 37.1 mW
     - 36.4 mW
   * - static IR drop
     - 0.076% on each rail
     - 0.091% (1.09 mV) on VDD, 0.076% (0.92 mV) on VSS
   * - clock slew (typical), port skew
     - 56 ps, 88 ps
     - 57 ps, 75 ps
   * - timed and excepted endpoints, exceptions
     - 33,576, 9,764, 16
     - 34,014, 10,022, 16

The run 004 column for memory hold was measured by ``make memory-hold`` on a
rebuild of ``d09a38a`` with the sign-off's parasitics step alone; its flow
extraction gave the same +0.118 ns that run 004 recorded. The hold margin
into the memories is kept.

The overflow against the adjusted capacity sits at x = 763 to 778 um,
y = 1,145 to 1,188 um, where the correlator's bins meet strip 1's data west
of the inner corner. No edge is short of real tracks, and detailed routing
ended with 0 violations. The 16 exceptions are unchanged; they cover 258
more endpoints than in run 004, as the register file and the bridge grew
(not broken down further).

Mutants
-------

The sign-off drew 30 mutants again. 26 were caught and 20 of 20 in control
logic; the ``OVERRUN_COUNT`` alias mutant of run 004 was proved equivalent
in the new draw and replaced. The four that survive:

- frame buffer 0's half select inverted on write and read alike, which
  changes nothing at the ports;
- a 2 LSB change of the input stage's negative clip, below one LSB of the
  symbol rails after the matched filter;
- strip 3's access clock gate stuck enabled, whose extra captures load only
  idle values;
- one LSB of a matched-filter tap's offset product stuck at 0 (new in this
  draw), again below one LSB of the symbol rails.

Sign-off
--------

A trial ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
``987f68d`` passed every check but record, where the excepted endpoints
(10,022) differed from the recorded 9,764 of run 004.

The recorded run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of ``8b1c568``, with an empty ``build/``. The sign-off took 72 minutes, 68 of
them in DRC. The commits after it up to the release change documents and
the project's own scripts only.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 306 s
   PASS  gatesim      16 of 16 items passed, 851 s
   PASS  mutants      2 of 2 items passed, 1282 s
   PASS  lvs          11 of 11 items passed, 1801 s
   PASS  rtl          7 of 7 items passed, 2031 s
   PASS  drc          3 of 3 items passed, 4070 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 100 s
   SIGNOFF PASS tdmr: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks then passed: floorplan, pins and notch (0 failed),
scan shift through the eight chains of the final netlist (six of 1,033 flops
on ``clk``, 206 on ``adc_clk``, 93 on ``hclk``), no unknown control output
after reset on the RTL and both netlists, and the carrier loop at 6 cycles on
the RTL and on a synthesized netlist.

The bench's eight runs took 54 s together, over the sign-off's guide of 40 s
for gatesim and mutants (a note, not a failure).

Stricter antenna deck
---------------------

The kit's antenna deck with the diode credit taken out, as in run 004, was
run in KLayout on the final GDS of this run (38 minutes). It has no marker in
any of its 31 categories. This deck is not part of ``make signoff``.

Not checked: metal density, which the sign-off DRC leaves out; the insides of
the SRAM macros; late resolution of the synchronizers, which zero-delay
simulation cannot show. One observation from the bench's development stays
open: a replay of a run with an ``rst_n`` pulse once read ``CARRIER_FREQUENCY``
one LSB apart from the first run; it was not investigated.

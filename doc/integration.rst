Integration notes
=================

Sheepshead-TDMR is delivered as a hard block with its GDS, LEF abstract,
Liberty views at the slow, typical and fast corners, the final netlist, SPEF
and the SDC of each mode. ``make handoff`` builds them under
``build/tdmr/handoff/``.

Outline and pins
----------------

The block is an L: a 2:1 rectangle whose northeast quarter is left to the
tuner ADC and its reference. The notch stays empty on every layer, and the
LEF abstract describes it with OVERLAP and OBS shapes, so the chip's router and
placer can use it. ADC samples and ``adc_clk`` enter on the notch's inner edges
near the inner corner, the decoder stream leaves on the south edge, and AHB,
clock, reset and test pins are on the west edge.

Supplies
--------

The block's supply pins are its TopMetal2 stripes (VDD and VSS). The chip grid
lands on them. There is no core ring. The static IR drop limit of 3% a rail is
shared with the chip grid, so the chip's own drop from its pads to the block's
TopMetal2 stripes must be added to the block's figure.

Fill
----

The rows carry filler cells only. The GDS has no metal or active fill, and
the block's sign-off does not check density, so the chip's fill step must
cover the L as well.

Clocks and resets
-----------------

``clk``, ``adc_clk`` and ``hclk`` are asynchronous to each other, and no
timing is assumed between them. Each reset is asserted asynchronously and
released inside the block through a reset synchronizer, with the minimum
lengths given in the specification. ``hresetn`` is timed as an AHB input with
10 ns of budget. A master must keep ``htrans`` idle while ``hresetn`` is low
and for the two ``hclk`` edges after it rises.

``hclk`` may run at any rate from 10 to 50 MHz. It must keep running while
``rst_n`` is low, for two edges at least, because the AHB half of the bridge
learns of a core reset through a synchronizer on ``hclk``. With ``hclk``
stopped over a core reset, the bridge would see its old request again once the
core leaves reset and repeat the last transfer.

Port budgets
------------

The decoder stream and AHB budgets count from the mean clock arrival at the
block's port registers, so the chip's clock tree must deliver ``clk`` and
``hclk`` to the block's clock pins with the latency the block's Liberty view
states. ADC inputs are timed from ``adc_clk`` at the block's pin.

Test
----

In ``shift`` mode (``test_mode`` and ``scan_en`` high) the eight chains shift
from ``scan_in[n]`` to ``scan_out[n]`` at 20 MHz. Chains 0 to 5 are clocked by
``clk``, chain 6 by ``adc_clk`` and chain 7 by ``hclk``, so the tester must
pulse all three clocks. ``test_mode`` bypasses the reset synchronizers, so the
reset pins act directly on the flops in every test mode.

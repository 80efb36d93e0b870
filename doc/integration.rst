Integration notes
=================

Sheepshead-TDMR is one flat hard block, ``tdmr``, on IHP SG13G2, in two
configurations (``tdmr`` and ``tdmr-bins4``, see `Hand-off package`_). It is an L
of 3,144.96 x 1,572.48 um with the northeast quarter cut out for the tuner ADC,
powered from its own TopMetal2 stripes, with three asynchronous clocks and
three resets. This page gives what the chip needs to place, route, power, time
and test it. Ports and registers are in ``interface.rst``, and the frame buffer
banking in ``banking.rst``.

Hand-off package
----------------

The block comes in two configurations built from one RTL, ``tdmr`` with two
correlator bins and the derivative ``tdmr-bins4`` with four, whose frequency
search takes 4 passes of a frame instead of 8 (``specification.rst``,
Configurations). Both have the same outline, pins, supplies, clocks and
registers, so everything on this page holds for both unless a figure is given
for each. ``make handoff`` builds one package for each configuration, in
``build/tdmr/handoff/package/`` and ``build/tdmr-bins4/handoff/package/``,
from the routed database of release 1.3 and from the sign-off run that passed
on it. It refuses a run whose verdict is not PASS, or one that read another
DEF, GDS or SDC than the ones packaged. ``manifest.tsv`` lists every file with
its size and SHA-256.

.. list-table::
   :header-rows: 1

   * - file (``<config>`` is ``tdmr`` or ``tdmr-bins4``)
     - contents
   * - ``<config>.gds``
     - layout, top cell ``tdmr``, standard cells and SRAMs merged in
   * - ``<config>.lef``
     - abstract of the L (see `Outline and pins`_)
   * - ``<config>_func_<corner>.lib``, ``<config>_shift_<corner>.lib``
     - timing models of functional mode and of scan shift, at the slow, typical and fast corners (see `Timing views`_)
   * - ``<config>.v``
     - final netlist, without filler cells (see `Netlist`_)
   * - ``<config>_<corner>.spef``
     - the sign-off run's parasitics of each corner
   * - ``<config>_func_<corner>.sdc``, ``<config>_shift_<corner>.sdc``
     - constraints of each mode as sign-off timed them, in one file each
   * - ``report.json``, ``signoff_summary.txt``
     - the sign-off report and its verdict lines
   * - ``banking.rst``
     - the deinterleaver's memory map

The two packages are told apart by their file names and by the first line of
every text view, which names the configuration, its number of bins and the
cell (``Configuration tdmr-bins4, 4 correlator bins, cell tdmr`` as a comment
in the Liberty, LEF, netlist, SDC and manifest files). The Liberty libraries
are named after the configuration too (``tdmr_bins4_func_slow_1p08V_125C``),
and ``report.json`` and the verdict line of ``signoff_summary.txt`` carry the
sign-off configuration's name. The GDS and SPEF files carry it in their file
names only, and their SHA-256 in the manifest ties them to the package.

The cell is ``tdmr`` in both packages, in the GDS, LEF, Liberty and netlist
alike. We keep the name because the two configurations fit the same slot in
a chip: same outline, pins, supplies and timing budgets, so a chip top
instantiates either one in the same way, and a chip team can swap packages
without editing its netlist. Renaming the cell would also mean editing the
signed-off GDS and netlist after sign-off, so that the packaged files would no
longer be the ones the sign-off judged. The price is that one chip cannot hold
both configurations, since their cells would clash by name.

The build also reads every view back as a chip team would. The LEF and each
Liberty view are linked in a small top with every netlist port and direction,
the GDS is opened in KLayout and compared with the DEF and the floorplan, each
SDC is loaded alone on the netlist, and every arc of each Liberty view is
compared with the block's own timing. ``make handoff-selftest`` shows each of
those checks rejecting a bad case.

Netlist
-------

The sign-off's equivalence check of the netlist against the RTL is not a full
proof. It compares with ``scan_en`` and ``test_mode`` at 0, and 179 of its
21,024 compare points rest on 64 random runs of 20,000 cycles with no
difference rather than on a proof. In release 1.0.1 the 175 such points were
the registers behind the multipliers: ``derotated_i`` and ``derotated_q`` of the carrier loop,
``accumulator_re``, ``accumulator_im``, ``rail_i`` and ``rail_q`` of
correlator bins 0 and 1, ``product`` of the input scaler and ``product_i`` and
``product_q`` of the matched filter. The project's own proof of the placed
netlist (``make equiv``, part of ``make ci``) compares it with the synthesis
tool's reading of the RTL and ends EQUIVALENT with a checked certificate,
every one of its 1,551 compare points (the 68 outputs, the 1,456 SRAM input
pins and 27 register inputs) decided (runs 008 and 010). It pairs no
registers, so it covers the effect of those registers on every output and
SRAM pin from reset in full, but not their next states one by one, and it too
holds ``scan_en`` and ``test_mode`` at 0. Release 1.1's clock gates change no
function: its synthesized netlist is proved equivalent to release 1.0.1's RTL
in the same way, with each clock gate taken as the enable of its registers
(``make equiv-gating`` of release 1.1, run 010). The scan path is checked by shifting
every chain in simulation instead (``make check-scan``).

Outline and pins
----------------

The outline is a 2:1 rectangle (W = 3,144.96 um, H = 1,572.48 um) without its
northeast quarter, so the notch runs from (1,572.48, 786.24) to the top right
corner. The LEF gives the bounding box as ``SIZE`` and the L itself as an
``OVERLAP`` polygon, so a placer that reads the polygon can put cells, macros
and the ADC into the notch.

Signal pins are 0.20 x 0.72 um rectangles that start at the edge and reach
0.72 um into the block.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order along the edge
     - span (um)
   * - west (x = 0), bottom up
     - Metal3
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``, ``hwdata``, ``haddr``, ``htrans``, ``hsize``, ``hwrite``, ``hsel``, ``hready``, ``hresetn``, ``hclk``, ``adc_rst_n``, ``rst_n``, ``clk``
     - y 282.1 to 740.1, 4.2 pitch
   * - south (y = 0), west to east
     - Metal2
     - ``out_data[31:0]``, ``out_valid``, ``out_ready``
     - x 1,039.6 to 1,372.4, 10.08 pitch
   * - notch, south side (y = 786.24), from the inner corner east
     - Metal2
     - ``adc_clk``, ``adc_i[9:0]``
     - x 1,592.5 to 1,650.3
   * - notch, west side (x = 1,572.48), from the inner corner north
     - Metal3
     - ``adc_q[9:0]``
     - y 806.3 to 859.4

Every ADC pin lies within 80 um of the notch's inner corner, so the ADC can
sit in the notch against that corner.

Using the notch
---------------

The notch is empty on every layer of the GDS, and the build checks that no
shape of any layer reaches into it. The chip may place cells and macros there
and route through it on every layer. Over the L itself the LEF obstructs
Metal1 to Metal5 and TopMetal1 (which carries the block's north-south supply
stripes). TopMetal2 is not obstructed. Its only shapes are the supply pins, so
the chip may route TopMetal2 signals between them at the usual spacing.

The block's signals stay on Metal2 to Metal5, and its pins are on Metal2 and
Metal3 at the edges, so the chip's nets reach them from outside the L.

Supplies
--------

The supply pins are the block's TopMetal2 stripes, 21 for ``VDD`` and 21 for
``VSS``. They run east-west, 2.2 um wide, alternating every 37.8 um (75.6 um
pitch for each rail), from x = 3.84 um to 1,570.48 um in the west leg and to
3,141.12 um in the foot. ``VDD`` stripes start at y = 54.08 um and ``VSS``
stripes at y = 16.28 um. There is no core ring. The chip grid lands on these
stripes and must reach every one of them, since the block's own figure
assumes all 21 of each rail held at the supply.

Static IR drop is limited to 3% of the supply on each rail, from the pads to
the block's cells. Run 018 measured 0.057% (0.68 mV) on the worse rail of
``tdmr`` at the typical corner on the workload, 10.71 mW, and 0.050%
(0.60 mV) on the worse rail of ``tdmr-bins4``, 12.32 mW (release 1.1 drew
17.5 mW and release 1.0.1 36.4 mW). Most registers sit behind clock gates, so the block's current
steps with the data rate: it draws more while the correlator searches and a
drain runs than between symbols. The
block claims 0.5% of the limit, over five times its measured figure, and leaves 2.5% for the chip from its
pads to the TopMetal2 stripes.

Fill
----

The rows carry filler cells only. The GDS has no metal or active fill, and
metal density was not checked at the block's sign-off, so the chip's fill and
density check must cover the L too. The notch has no shapes, so it needs fill
like any other free area of the chip.

Spare cells
-----------

The rows hold spare cells for metal-only changes: clusters of a NAND2, a NOR2,
an inverter, an AOI22 (``sg13g2_a22oi_1``), an XOR2, a MUX2 and a resettable
flop (``sg13g2_dfrbpq_1``), with their inputs on tie-low cells of their own
and their outputs open. Release 1.2 has 60 clusters, 420 spare cells and
180 tie cells, one spare cell for every 88 logic cells of the placed design,
all of them free. They stand on a grid of about 233 um over the whole L, and
in a row along each strip's register band in the channels, so every part of
the logic has a cluster within about one pitch. Each cell is named
``spare_ROW_COLUMN_KIND`` (``spare_strip2_3_xor2`` in a band), its tie cells
``spare_..._tieN`` and their nets ``spare_..._lowN``. ``make check-floorplan``
counts them and checks that every input of each free spare sits on its own
tie cell.

Changes after release
---------------------

A change to the released block is made as an ECO on its routed database, so
the placement, the clock tree, the pins and every cell stay as signed off.
Release 1.1.1 was one, on release 1.1: it mended the correlator bins' phase
at the start of a search with nine spare cells and new wires on 28 nets.
Release 1.2 is a full-layer revision that takes that change into the RTL, so
its ECO stage, patch and configuration are not part of this release's build.
They stand in ``eco/release-1.1.1``, outside the build and CI, and run at
tag ``v1.1.1`` (``17d7e90``), as the pattern for the next ECO. Releases
1.3.1, 1.3.2 and 1.3.3 are full-layer revisions as well. Their mends touch
the register file, the correlator, the input stage and ADC FIFO, frame sync
and the top in both configurations, and the flow rebuilds each layout from
synthesis in minutes. Release 1.3.3 alone adds 60 flops, among them a reset
synchronizer on ``adc_clk`` and three bits in each FIFO word, which the 60
spare flops could not have given with scan chains and clock tree intact.

The next ECO is made the same way, in three parts. A patch to
``rtl/`` is applied by make to a copy, and that copy is synthesized with
the release's record of how it built each operator (``choices.txt`` of
``build/tdmr/synth``, the fourth argument of the synthesis script, see
``tools/README.rst``), so that the equivalence check can pair the unchanged
logic. A new reset or enable arc into an operator's registers can make
synthesis rebuild that operator; a constraint file read only by that
synthesis (its fifth argument) takes such an arc out of its timing, as
release 1.1.1's ``eco/synthesis.sdc`` did. The layout stage, after
``flow/eco.tcl`` of tag ``v1.1.1``, reads ``build/tdmr/route/tdmr.odb``,
finds the nets of the change by name, takes the nearest free spare of each
kind, removes the wires of every net that gained or lost a pin, routes them
again incrementally and writes the database, the DEF and the record of the
spares in use. Its sign-off configuration, after that tag's
``signoff/tdmr-eco.toml``, includes the same locked limits and freezes the
base layers, placement, clock tree, ports, pins and outline to
``build/tdmr/final/tdmr.def``, with its own goals for cells added and nets
rerouted. ``scripts/check_floorplan.py`` and ``scripts/check_scan.py`` take
the record of spares in use (``--spares-used``).

A change that needs a register should take one of the spare flops, whose clock
and reset pins are on tie nets: it has to be joined to a branch of the clock
tree and, to be tested, stitched into a scan chain, which the frozen clock
tree and the scan check will show. Spares sit on a grid about 233 um apart,
so a wire across the grid to the changed logic is normal, and a spare that
drives more than eight pins breaks the library's fanout limit.

Clocks
------

The three clocks are asynchronous to each other, and no timing is assumed
between them.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - Liberty insertion delay, slow / typical / fast (ns)
     - routed tree at the registers, slow (ns)
   * - ``clk``, ``tdmr``
     - 9.708 ns (103 MHz)
     - 1.53 to 1.96 / 0.97 to 1.26 / 0.65 to 0.85
     - 1.68 to 1.95, mean 1.79
   * - ``clk``, ``tdmr-bins4``
     - 9.708 ns (103 MHz)
     - 1.45 to 1.85 / 0.93 to 1.19 / 0.63 to 0.82
     - 1.59 to 1.84, mean 1.73
   * - ``adc_clk``, ``tdmr``
     - 67.93 ns (14.72 MHz)
     - 0.47 to 0.58 / 0.31 to 0.38 / 0.21 to 0.26
     - 0.51 to 0.56, mean 0.55
   * - ``adc_clk``, ``tdmr-bins4``
     - 67.93 ns (14.72 MHz)
     - 0.61 to 0.73 / 0.40 to 0.48 / 0.27 to 0.33
     - 0.67 to 0.72, mean 0.69
   * - ``hclk``, ``tdmr``
     - 20 ns (50 MHz), 10 to 50 MHz allowed
     - 0.58 to 0.66 / 0.38 to 0.44 / 0.26 to 0.31
     - 0.63 to 0.65, mean 0.64
   * - ``hclk``, ``tdmr-bins4``
     - 20 ns (50 MHz), 10 to 50 MHz allowed
     - 0.40 to 0.47 / 0.26 to 0.31 / 0.18 to 0.21
     - 0.43 to 0.46, mean 0.44

The insertion delays are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin's rising edge in the functional views, the
earliest and the latest register with the 5% early and late derates of the
block's sign-off, read at a clock slew of 0.02 ns at the pin. They grow by
about 0.2 ns at 0.64 ns of slew. The chip's clock tree should treat each
clock pin as one sink with that insertion delay. Release 1.3.3 builds both
layouts anew, so its clock trees differ from release 1.3.2's: at ``clk``
(slow corner, routed mean) both configurations' are 0.04 ns earlier, the
derivative's ``adc_clk`` is 0.11 ns later, and ``hclk`` reaches its
registers 0.07 ns earlier in ``tdmr`` and 0.33 ns earlier in the
derivative. A chip timed with release 1.3.2's views must take release
1.3.3's and time again,
as must a chip that swaps one configuration's package for the other's. The
timing arcs of the ports count from the block's clock pin and already
include the internal tree, so the chip needs no other latency figure for
them.

The block's own port budgets (in ``interface.rst``) count from the mean clock
arrival at the block's registers. The packaged SDC files name that point as a
register clock pin chosen by sign-off at each corner (``-reference_pin``),
which is why there is one SDC file for each mode and corner.

Resets
------

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer on its own clock. A domain leaves reset on the second rising edge
of its clock after the pin rises. The AHB slave's own state is the exception:
it takes ``hresetn`` directly, as AHB-Lite defines that reset, and is out of
reset at the first ``hclk`` edge after ``hresetn`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what keeps running
   * - ``rst_n``
     - 272 ns (4 periods of ``adc_clk``)
     - the whole core with its registers, the core half of the AHB bridge (its request and acknowledge toggles aside), both halves of the ADC FIFO and the ADC sample count
     - the AHB slave, which answers ERROR, and the ADC pins, whose samples are dropped
   * - ``adc_rst_n``
     - 272 ns (4 periods of ``adc_clk``)
     - the ADC input register and both halves of the ADC FIFO
     - the core, which sees a gap of a whole number of symbols while ``adc_clk`` runs, and may stay locked; it finds sync again at the first preamble that starts more than 16 symbols after ``adc_rst_n`` rises at the latest and delivers no frame with symbols from both sides of the gap
   * - ``hresetn``
     - 80 ns (4 periods of ``hclk``)
     - the AHB slave, both halves of the bridge and the interrupt synchronizer
     - the core, whose registers keep their values

``hresetn`` is timed as an AHB input with 10 ns of budget, so the chip must
release it synchronously to ``hclk``, as AHB-Lite asks. ``rst_n`` and
``adc_rst_n`` are bounded to one core period of spread and need no timing at
the chip beyond their minimum length. ``out_valid`` stays low during a core
reset.

AHB-Lite
--------

The slave takes 32-bit transfers (``hsize`` = 2) at word-aligned addresses in
its 4 KB window. Any other size or an unaligned address gets the two-cycle
ERROR response and changes nothing. ``htrans[0]`` is not read, so SEQ and
NONSEQ are treated alike. Every transfer crosses into the core through a
handshake, so at 50 MHz the slave holds ``hreadyout`` low for 5 ``hclk``
cycles on a read and 6 on a write, one more when a synchronizer resolves late.
``hclk`` may run at any rate from 10 to 50 MHz, because no ratio to ``clk`` is
assumed.

A master may start a transfer at the first ``hclk`` edge after ``hresetn``
rises. While the bridge behind the slave comes out of a reset, of ``hresetn``
or of the core, a transfer waits with ``hreadyout`` low and is then done. At
50 MHz the bridge is ready by the 16th ``hclk`` edge after ``hresetn`` rises or
after a core reset ends. While the slave sees the core in reset, from the
second or third ``hclk`` edge after ``rst_n`` falls to the second or third
after the core reset ends, it answers ERROR and does nothing, and a transfer waiting after
``hresetn`` turns to ERROR at the fifth edge if the core is in reset. A
transfer whose request is in flight when a core reset begins ends with ERROR,
and a write in it has been done whole or not at all. A transfer that ends OKAY
has been done exactly once. While ``hresetn`` is low the slave drives
``hreadyout`` high, ``hresp`` low and ``hrdata`` zero, and ``irq`` is low
until the end of the ``hclk`` reset.

``hclk`` may be stopped over a core reset, provided no transfer is in progress
when it stops, and no transfer is repeated after it. A transfer started within
two ``hclk`` edges of the restart may end with ERROR, with a write in it done
whole or not at all, because the slave's view of the bridge is still the one
from before the stop.

Timing views
------------

There is a Liberty view for each mode and corner. ``tdmr_func_<corner>.lib``
is functional mode (``test_mode`` and ``scan_en`` at 0), and
``tdmr_shift_<corner>.lib`` is scan shift (both at 1, the reset synchronizers
bypassed, the clock gates open, and the three clocks at 50 ns as
``constraints/shift.sdc`` gives them). Both have the same pins, capacitances
and limits, and their arcs differ.

Every arc is the block's own timing as its sign-off measures it: on the
routed database with the sign-off run's parasitics of the corner, under the
mode's constraints with their 5% early and late derates on cells and nets and
the clock uncertainty (0.3 ns for setup, 0.05 ns for hold), with propagated
clocks and the port delays taken at the clock pin. A setup or hold constraint
is how long before or after the clock edge at the pin the data must arrive or
stay. A clock-to-output arc is the arrival at the pin when the clock edge is
at 0 at the clock pin, and the early one is the timing group with an
``sdf_cond``. A timer takes the latest of a pin's arcs for setup and the
earliest for hold, so it reads both from one view. The insertion delays are
the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs, the latest and
the earliest register of each clock.

Because the input constraints hold the block's own uncertainty, a chip that
adds its own on those checks counts it twice there. The clock-to-output arcs
hold none, and the chip's uncertainty at its capturing register applies. The
views leave out the driving cell that the block's SDC puts on every input,
because the chip times its own driver into the pin. Output pins have a
capacitance of 0, and their tables count the whole load that the chip puts on
the pin. The rest of the block's pin loads are the layout tool's.

Each table has 7 clock slews (0.02 to 0.64 ns) by 7 data slews (0.02 to
1.26 ns) or loads (2 fF to 0.3 pF), and the pins' ``max_transition`` and
``max_capacitance`` stop at the same values, so that the chip's electrical
checks flag anything beyond them. A timer reads a table linearly between its
points, and the block's timing is not linear there. So each port group's
tables carry a margin: twice the largest gap measured halfway along the
clock slew plus twice the largest halfway along the other axis, or twice the
largest at a cell's centre, since a kink inside a cell can double the gap,
and no less than the gap at the constraints' own drivers and loads or 1 ps. The
minimum period is a single number in Liberty, so it is the longest over the
tables' clock slews.

``make handoff`` compares every arc of every view with the block's own timing
at every point of the tables, at the halfway points, at the constraints'
drivers and loads, and at 24 points drawn at random over the tables that the
margins do not see. It fails when an arc flatters the block by more than
0.01 ps anywhere, and writes
``build/tdmr/handoff/view_check_<mode>_<corner>.rst`` with each port group's
margin and the least and largest pessimism of its arcs over all those points.
In run 011 (release 1.1) no figure of any view flattered the block. The
margins are 1 to 9.5 ps, and the largest pessimism of any port group in any
view is 10.4 ps (slow corner), so the views are as close to the block's
timing as they are safe.

``rst_n`` and ``adc_rst_n``, and in shift mode ``hresetn`` too, have no arcs.
The block times them as asynchronous inputs, bounded to one core period from
the pin (``set_max_delay -ignore_clock_latency``), which no Liberty arc can
state, so the chip must take that bound from the packaged SDC. ``test_mode``
and ``scan_en`` have no arcs either, since each mode holds them constant.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high) the eight chains shift from
``scan_in[n]`` to ``scan_out[n]`` at up to 20 MHz, with 20 ns of input and
output budget at every data port. ``test_mode`` bypasses the reset
synchronizers, so the reset pins act directly on the flops in every test
mode, and ``scan_en`` holds every clock gate open.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 5
     - ``clk``
     - 1,033 each
   * - 6
     - ``adc_clk``
     - 206
   * - 7
     - ``hclk``
     - 93

No chain crosses a clock, so the tester must pulse all three clocks. In
functional mode ``test_mode`` and ``scan_en`` must be tied low, and the
``scan_in`` pins should be tied too.

Known weaknesses
----------------

- The netlist's equivalence with the RTL rests partly on random simulation
  (see `Netlist`_).
- Six of 50 drawn mutants survive the sign-off testbench: one is proved to
  change no output, one shows only outside the specified ``COLUMNS`` range,
  one needs 8,192 dropped frames, two are caught by the project's own tests,
  and one changes nothing visible by reasoning (the README lists them).
- Behind the gates that also open while the core reset is low, registers
  without a hold multiplexer rely on the reset still holding at the edge at
  which it is released, which the sign-off's removal check covers.
- Right after a pull-in from one bin off, the carrier loop can slip before the
  tracking gains have taken out the remaining frequency error: 11 and 12 of
  two sets of 2,400 trials at 4 dB slipped, all within 3,729 symbols of lock,
  normally before sync. In steady tracking no slip was seen in 200 million
  symbols at rails of 125 LSB; rails of 150 LSB slipped twice in 25 million
  (the loop's gain follows the input level, and the block has no AGC).
- With P = 16, data sidelobes beat the preamble about once in seven searches,
  and the lock timeout and the flywheel recover.
- The timing loop has no AGC, so its gain goes with the square of the input
  amplitude, and Gardner hang-up gives acquisition a tail with no hard bound.
- No simulation tells the three-stage synchronizers and the FIFO's read-ready
  level from two-stage ones, and none resolves a synchronizer late, so the
  "second or third edge" ranges of the AHB rules are tested at one end only.
- Metal density is not checked and the block has no fill (see `Fill`_).

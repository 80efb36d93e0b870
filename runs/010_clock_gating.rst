Run 010: clock gates by update rate and spare cells
===================================================

Run 009 found 80% of release 1.0.1's workload power in the registers' clock
pins and the clock tree, with the registers changing in at most one cycle in
nine. This run puts a clock gate in the RTL beside every group of about 16
registers or more that idles for a good share of the workload, adds spare
cells to the layout, and closes the block again in its locked outline. It
is the development run of commit ``be963e6``, built from an empty
``build/`` with ``make signoff``.

What changed
------------

Seventy-one gates are instantiated in the RTL, 62 of them new, each opening
on the OR of its registers' own load conditions and each with an assertion
that holds those conditions to its enable. The specification lists every
gate with its registers, bits, enable and duty on this run's workload. Where
a register's load condition equals its gate's enable, its hold multiplexer
went. In the input stage, timing recovery, carrier loop and register file
the gates also open while the core reset is low, so that a simulator that
acts on reset edges alone (the testbench's Verilator runs start with the
synchronized reset low and no falling edge) still resets their registers,
and those registers keep their load conditions and multiplexers. Without
that, ``reset_adc`` failed with no lock and sync within 3,539 us and the
power-on register read of 0x010 gave 0 instead of 0x0a000060. With it and the
multiplexers dropped, the equivalence check against release 1.0.1's RTL
ended NOT EQUIVALENT for the input stage (at ``u_input.sample_i``) and for the
register file, and undecided for the correlator, while each unit with only
one of the two changes was proved equal. Those multiplexers stay, and frame
sync's gate opens while the receiver is disabled instead, which covers reset
since the enable bit resets to 0.

The layout adds 59 clusters of seven spare cells (NAND2, NOR2, inverter,
AOI22, XOR2, MUX2, resettable flop) with their tie cells, on a grid over
the L and in a row along each strip's band, after global placement. Each
clock gate moves to the centre of its registers before legalization. Repair
took ``hresetn``'s port buffer apart at placement and left the reset mux and
flops on the pin, which the sign-off's electrical check failed in an earlier
trial; every input port but the clocks now gets its buffer back after each
stage's repair.

Results
-------

The whole sign-off of the development build passed every check but
``record``, which held four figures to run 006's recording: synthesized cells
(35,602 against 39,933), cell area (767,346 against 785,802 um2), excepted
endpoints (10,138 against 10,022) and power (17.473 against 36.385 mW). The
file was renewed from this build (``--record`` with the checks that give
those figures) for the release run. From its report::

    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       14 of 18 items passed
    figures: synth_cells=35602 cell_area_um2=7.6735e+05 power_mw=17.473
        setup_slack_ns=1.4235 hold_slack_ns=0.098685

Worst setup is +1.424 ns (strip 1's read data into its capture register),
worst hold +0.099 ns (``scan_in[4]`` into a scan input of bin 0), hold into the
SRAMs +0.133 ns (``make memory-hold``). Every gate's enable meets setup and
hold in both modes at both corners, by +2.18 ns and +0.22 ns at worst
(``make gate-timing``); the farthest gate, the demux's write gate, lies
239 um from the centre of its registers, which spread to both frame buffers'
ports. The check of the floorplan counts 413 spare cells for 41,010 logic
cells (one per 99) and 52.3% utilization over the L, and the scan check
shifts all eight chains with the 59 spare flops outside them.

Equivalence with release 1.0.1
------------------------------

``make equiv-gating`` proved the synthesized netlist of this RTL (commit
``407960e`` and later, the RTL of the release) equivalent to release 1.0.1's
RTL with the clock gates taken as enables: all 1,551 compare points (the 68
outputs, the 1,456 SRAM input pins and 27 register inputs) compared from
reset with no difference and a checked certificate, registers not paired,
``scan_en`` and ``test_mode`` at 0. It took 4,482 s at 8 threads and 9.5 GB.
Its report also notes that its hint ladder ran out of time with 10,772
points undecided; the verdict does not rest on them. Each unit's gates were
first proved alone in the same way (20 to 26 minutes each at 4 threads).


Power before and after, on the workload at the typical corner
(``scripts/power_breakdown.py``, from run 008's sign-off and this run's):

.. table::

   ====================  ============  ==========
   class                 1.0.1 (mW)    1.1 (mW)
   ====================  ============  ==========
   register clock pins   20.16         5.90
   register data         3.97          4.30
   clock network         9.27          4.64
   combinational logic   2.62          2.25
   SRAMs                 0.37          0.37
   total                 36.39         17.47
   ====================  ============  ==========

.. table::

   =====================================  ============  ==========  ================
   registers of                           1.0.1 (mW)    1.1 (mW)    predicted saving
   =====================================  ============  ==========  ================
   correlator                             7.45          5.60        1.9
   matched filter                         5.62          2.47        4.4
   register file and bridge               3.73          0.20        4.2
   demux, drain, output queue, buffer     3.72          0.45        3.9
   timing, carrier, input, search, sync   3.13          1.05        3.0
   =====================================  ============  ==========  ================

The unit figures are the registers' own power, clock pins and data; the
saving in the clock tree behind the gates (4.6 mW) is in the class table.
The largest loads left are the correlator's two delay lines, 2.70 mW for
bin 0 and 2.34 mW for bin 1, whose gates stay open for the 24-step turn of
every symbol (duty 0.45 and 0.53). The filter's operand to accumulator
stages are open 57% of the time, since every output takes 16 taps.

Not run or not checked here
---------------------------

The hand-off package is rebuilt by the release run, not this one.

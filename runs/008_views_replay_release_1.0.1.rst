Run 008: timing views that never flatter the block, a shift-mode view, the replay, release 1.0.1
===============================================================================================

Release 1.0's Liberty views were less pessimistic than the block's own
sign-off timing at several ports, and no view covered shift mode. The design,
its RTL, floorplan and layout flow are those of release 1.0; this run changes
how the views are written and checked, answers the register read that changed
on a replay, states what the equivalence check leaves unproven, and releases
the block again as 1.0.1.

Why the views flattered the block
---------------------------------

The layout tool's ``write_timing_model`` leaves the SDC's derates out of its
arcs. Written with and without ``set_timing_derate`` on the same database and
SPEF, its slow-corner views held the same tables, and ``out_valid``'s early
arc read 2.724 ns at a sharp clock and 20 fF, where OpenROAD with the 5% early
derate gives 2.588 ns and without it 2.725 ns. Its setup and hold constraints
also leave out the clock uncertainty (0.3 and 0.05 ns). Run 005 put two thirds
of the early gap on the derate and left the rest open. The rest was in the
comparison itself: ``scripts/port_timing.py`` read an output's table at the
slew of the launching register's Q pin (0.61 ns for ``out_valid``) instead of
the clock pin's (0.06 ns), so the views looked later still.

While the new characterization was written, OpenROAD showed one more trap. A
load set on an output after the parasitics are read and timed is timed as the
old load until the SPEF is read again (``out_valid`` read 2.928 ns at 2 fF and
again at 20 fF, and 3.014 ns at 20 fF after reading the SPEF again). Each new
load is therefore followed by a new reading of the SPEF.

What changed
------------

The views keep the layout tool's pins, capacitances, limits and pulse widths,
and take every port arc, the clock insertion delays and the minimum period
from the block's own timing. ``flow/characterize.tcl`` times the routed block
in OpenROAD as sign-off does: the sign-off SPEF of the corner, the mode's SDC
with its derates and uncertainty, propagated clocks, and port delays taken at
the clock pin. It does so on a 7 x 7 grid of clock slew against data slew or
output load, halfway between the grid lines, at the slews and loads of the
constraints' own drivers, and at 24 random points. ``flow/timing_view.py``
writes the grid into the views, with a margin per port group from the gaps
off the grid, and ``scripts/view_check.py`` compares every arc of every view
at every one of those points and fails on any arc that flatters the block.
There is a view of shift mode at each corner too. Output pins now have a
capacitance of 0, so that their tables count the chip's whole load, and the
views' slew and load limits stop where their tables do.

The margin rule took three tries, all on the release's routed database. With
1.5 times the largest gap at a quarter, a half and three quarters of the way
along the cell's diagonal, the random points found arcs short by up to 27 ps,
and the loads were then still timed wrongly (the trap above). With the sum of
the halfway gaps along each axis they found arcs up to 2 ps short, because
the block's timing has kinks inside a cell, where the gap can reach twice its
halfway value. The rule now is twice the largest halfway gap along the clock
slew plus twice the largest along the other axis, or twice the largest at a
cell's centre, and no less than the gap at the constraints' drivers or 1 ps.
The check points at random were then drawn afresh for the release, so that
no rule had seen them. In this run the margins are 1 to 10.6 ps (largest on
``scan_in`` setup to ``clk`` at the slow corner), and over all six views and
all 123,000 figures of each the largest pessimism of any port group is
11.6 ps, so no group needs a reason for more than 0.1 ns.

Before and after
----------------

The table compares release 1.0's functional views and this release's with
the block's own timing at the same points (``scripts/view_check.py`` on this
run's characterization). A negative figure is how far the view flatters the
block at its worst; for 1.0 the port group is named. The 1.0 views had no
recovery or removal arc (``hresetn`` had setup and hold arcs instead), and
gave ``rst_n`` a setup arc that the block does not have.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, slow: worst (ns)
     - 1.0, typ: worst (ns)
     - 1.0, fast: worst (ns)
     - 1.0.1, slow: least to largest (ns)
     - 1.0.1, typ: least to largest (ns)
     - 1.0.1, fast: least to largest (ns)
   * - setup
     - -0.306 (``scan_in``)
     - -0.304 (``scan_in``)
     - -0.303 (``scan_in``)
     - +0.0002 to +0.0116
     - +0.0004 to +0.0086
     - +0.0004 to +0.0058
   * - hold
     - -0.052 (``scan_in``)
     - -0.052 (``adc_i``)
     - -0.052 (``scan_in``)
     - +0.0005 to +0.0069
     - +0.0005 to +0.0056
     - +0.0006 to +0.0037
   * - recovery
     - no arc
     - no arc
     - no arc
     - +0.0004 to +0.0012
     - +0.0004 to +0.0014
     - +0.0004 to +0.0013
   * - removal
     - no arc
     - no arc
     - no arc
     - +0.0007 to +0.0015
     - +0.0007 to +0.0017
     - +0.0007 to +0.0015
   * - clock to output, late
     - -0.232 (``scan_out``)
     - -0.146 (``scan_out``)
     - -0.095 (``scan_out``)
     - +0.0007 to +0.0084
     - +0.0008 to +0.0072
     - +0.0006 to +0.0062
   * - clock to output, early
     - -0.234 (``scan_out``)
     - -0.147 (``scan_out``)
     - -0.097 (``scan_out``)
     - +0.0004 to +0.0093
     - +0.0007 to +0.0089
     - +0.0006 to +0.0085
   * - insertion delay, latest
     - -0.092 (``clk``)
     - -0.062 (``clk``)
     - -0.044 (``clk``)
     - +0.0005 to +0.0026
     - +0.0004 to +0.0018
     - +0.0005 to +0.0015
   * - insertion delay, earliest
     - -0.083 (``clk``)
     - -0.055 (``clk``)
     - -0.038 (``clk``)
     - +0.0009 to +0.0025
     - +0.0009 to +0.0021
     - +0.0010 to +0.0018
   * - minimum period
     - +0.000 (``hclk``)
     - +0.000 (``hclk``)
     - +0.000 (``hclk``)
     - +0.0000 to +0.0018
     - +0.0000 to +0.0015
     - +0.0000 to +0.0008


At the fast corner, where hold at the chip binds, 1.0's early clock-to-output
flattered the block by 0.063 ns (``hresp``) to 0.097 ns (``scan_out``); its
setup constraints were short by the 0.3 ns setup uncertainty and its hold
constraints by the 0.05 ns hold uncertainty on every input. The shift-mode
views of 1.0.1 have the same pins and arcs but ``hresetn``'s, which shift mode
times as an asynchronous input, and none of their figures flatters the block
either (least pessimism 0.0002 ns, largest 0.0116 ns).

The register read that changed on a replay
------------------------------------------

The README and run 006 recorded that a replay of a bench run with an
``rst_n`` pulse once read ``CARRIER_FREQUENCY`` one LSB apart from the first
run. With ``+trace`` the bench now prints every AHB transfer and every output
word, so that two runs compare with a plain diff.

.. list-table::
   :header-rows: 1

   * - runs
     - result
   * - ``resets_core``: 4 in Verilator (seed 11 twice, 21, 31), 7 in the simulator (four-state at one and four threads, and from three random start states)
     - all 11 logs hold the same 5,565 trace lines; the two reads in lock are ``0x0fc86`` and ``0x0fc06`` every time
   * - ``reset_adc`` and ``flywheel_overrun``: 4 in Verilator each (their seed twice and two others)
     - equal
   * - every reset edge of the eight bench runs
     - none in the same time step as a clock edge, so there is no race at a reset edge
   * - assertion of ``rst_n`` moved over 56 cycles in 7-cycle steps, release fixed, against a run held in reset from power-on to the same release
     - all equal to the fresh run (1,491 trace lines)
   * - release of ``rst_n`` moved one core cycle at a time, cycles 8 to 16
     - 8 to 15 read the same; 16 reads ``0xe8fca`` instead of ``0xe8fc7``; in a wider sweep neighbouring releases read ``0xe901a`` and ``0xe901b``

So the read depends on the core cycle in which the core reset ends against
the ADC samples, which sets where the symbol stream starts, and on nothing
from before the reset. The bench fixes that cycle, so a replay cannot move
it: the two runs of the old observation, made while the bench was being
written, cannot have had the same stimulus. Neither the bench nor the design
is at fault for it, and the bench needs no fix beyond the trace.
``make check-replay`` now runs ``resets_core`` twice with one seed and one set
of plusargs and compares every trace line (29 s); ``make
check-replay-selftest`` shows it rejecting two logs one LSB apart, and runs in
CI.

.. code-block:: text

   replay, first run: pass
   replay, second run: pass
   replay_compare: both runs agree on 5565 trace lines (5102 reads, 18 output words)

The same probes found state that does survive a core reset. The correlator
bins' phasor registers ``bin_sin`` and ``bin_cos`` have no reset, and a bin on
a gated clock derotates the first symbol of the next search with the phasor
it held before the reset. That symbol falls in the first correlator output
that pass 0 of the search takes. Its metric was 84 after a locked history (the
zero-phase value), unknown in a four-state run from power-on, and 90 and 92
from two random start states; it never won the peak, and no register read or
output word changed. A reset of the pair to zero phase was tried in a copy of
the RTL: the eight bench runs pass with it in both simulators, the fresh and
the locked run then both give 84, and the reads stay the same. Since nothing
at the ports changes, this release does not carry it; it would be a
functional ECO, and no directed test could yet make it show at the ports. The
probes also showed that a gated bin never sees its phase clear, because its
clock stops on the same condition, so it keeps its NCO phase across a search
restart without a core reset. Both are review case 31 and stand in the
specification's section on resets.

What the equivalence check leaves unproven
------------------------------------------

The sign-off of ``e776a42`` from a clean checkout reported in its ``rtl``
group, and this run's report (``build/signoff-full/report.json``) says again:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1907 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 175 of 21024 compare points rest on 20000 random cycles (u_acquisition.u_carrier.derotated_i[0], u_acquisition.u_carrier.derotated_i[10], u_acquisition.u_carrier.derotated_i[1] and 172 more)

Its items say that 68 of 68 outputs and 1,456 of 1,456 SRAM inputs were
proved equal to the RTL, 6,325 of 6,500 registers' next states, and every
register's clock, edge and reset, and that 64 random runs of 20,000 cycles
found no difference.

From the check's own list of the 175 (``build/signoff-full/rtl/points.txt``,
each an undecided register), they are the registers behind the multipliers:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
   * - ``u_acquisition.u_carrier.derotated_i``, ``derotated_q``
     - 22
   * - ``u_acquisition.u_correlator.gen_bin[0].u_bin``: ``accumulator_re``, ``accumulator_im``, ``rail_i``, ``rail_q``
     - 34
   * - ``u_acquisition.u_correlator.gen_bin[1].u_bin``: the same
     - 34
   * - ``u_input.product``
     - 10
   * - ``u_timing.u_filter.product_i``, ``product_q``
     - 75

The project's own proof, ``make equiv`` in ``make ci``, compares the placed
netlist with the synthesis tool's reading of the same RTL. Run in this
release's checkout after the sign-off (29 s), its log ends:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
   test_mode=0; the run starts from a reset, ...

and its report compares all 1,551 of its compare points (68 outputs, 1,456
SRAM input pins and 27 register inputs), with none open or broken. Because it
pairs no registers, the 175 registers are not compare points of their own.
Their effect on every output and SRAM pin is covered in full by that proof
from reset, but their next states are not proved one by one, and it too holds
``scan_en`` and ``test_mode`` at 0.

The README's weaknesses and the integration notes now say so.

Release run
-----------

Release 1.0.1 is commit ``9c22241``. From a fresh clone of it with an empty
``build/``:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - synthesis to GDS, sign-off and the project's own checks
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 40 min 20 s
     - SIGNOFF PASS, 31 passed; own checks pass, the replay check among them; routed DEF and netlist byte-identical to release 1.0's; all 100 sign-off figures equal to run 007's but the simulation time
   * - hand-off package
     - ``make -j8 handoff``
     - 36 min 30 s
     - 21 files with the manifest, every view read back, no Liberty figure flatters the block in any of the six views
   * - self-tests of the read-back and view checks
     - ``make handoff-selftest``
     - 42 s
     - at ``9c22241`` the view check rejected the early arc moved late, but the unparsed-line case failed for another reason (its bad report and the check's log shared a file); fixed in ``463c67e``, after which all nine cases were rejected as expected in the same build
   * - proof of the placed netlist
     - ``make equiv``
     - 29 s
     - EQUIVALENT, see above

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1907 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, rebuilt, levels
   view_check: 123781 figures of 55 port groups in build/tdmr/handoff/package/tdmr_func_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0116 ns
   view_check: 123781 figures of 55 port groups in build/tdmr/handoff/package/tdmr_func_fast_1p32V_m40C.lib, none flatters the block; largest pessimism 0.0085 ns
   view_check: 123393 figures of 53 port groups in build/tdmr/handoff/package/tdmr_shift_slow_1p08V_125C.lib, none flatters the block; largest pessimism 0.0116 ns
   replay_compare: both runs agree on 5565 trace lines (5102 reads, 18 output words)
   the read-back and view checks reject all nine bad cases

Under the release bars the DRC leaves out the kit's extra rules, which ran
with no marker on this routed DEF in run 006.

Not checked
-----------

- The pulse width arcs of the clock pins are the layout tool's and are
  neither characterized nor compared.
- The views were compared as a chip timed with propagated clocks reads them
  (OpenSTA on a one-instance top gave exactly the arcs' late and early
  figures). With an ideal clock at the chip, OpenSTA takes the insertion delay
  off the clock-to-output arcs; that reading was not compared.
- ``rst_n``, ``adc_rst_n`` and, in shift mode, ``hresetn`` have no arcs; their
  bound is in the packaged SDC only.
- The first set of random check points shaped the margin rule twice (the sum
  of halfway gaps left arcs up to 2 ps short of the block there, then the
  kink factor left 0.1 ps), so this run's views were checked on a second set
  drawn with another seed, which no rule has seen.
- The correlator bins' phasors are not reset, and no directed test shows
  them at the ports (review case 31).
- ``make memory-hold`` and ``make clock-arrivals`` were not run again: the
  routed DEF and the sign-off's figures are those of run 006.
- Metal density, the SRAMs' insides and the synchronizers' late resolution
  stay unchecked, as in run 006.

Run 009: where release 1.0.1's workload power goes
==================================================

Release 1.0.1 draws 36.4 mW on the workload at the typical corner. This run
splits that figure by unit and by class, lists the register groups with how
often they change, explains why synthesis gated so few of them, and predicts
what gating each group in the RTL saves. It is the reason the RTL changes
after its freeze for release 1.1. Nothing was built for it: it reads the
sign-off run of release 1.0.1's release build (run 008, commit 9c22241).

How it was measured
-------------------

Sign-off's power step writes each instance's power on the workload
(``power/instances.tsv``) and the activity that it used
(``activity/activity.tcl``). ``scripts/power_clock_pins.tcl`` reads the same
database, typical SPEF, port loads and activity in OpenROAD, sets every
register pin but the clock to no toggling, and writes each register's power
again, which is what its clock pin alone draws. ``scripts/power_breakdown.py``
joins the three. Register data is a register's power less its clock-pin
share. The clock network is the tree's buffers and the clock gates.
Combinational cells carry no unit in their names after synthesis, so they
are given as one class only. A change rate is the Q pin's toggles over two,
per core cycle and bit.

Commands::

    SIGNOFF_DIR=build/signoff-full OUT=build/power/clock_pins.tsv \
        openroad -no_splash -no_init -threads 1 -exit scripts/power_clock_pins.tcl
    python3 scripts/power_breakdown.py build/signoff-full build/power/clock_pins.tsv --families 40

Power by class
--------------

.. table::

   ===================  =====  =====
   class                mW     share
   ===================  =====  =====
   register clock pins  20.16  55%  
   register data        3.97   11%  
   clock network        9.27   25%  
   combinational logic  2.62   7%   
   SRAMs                0.37   1%   
   total                36.39  100% 
   ===================  =====  =====

Register clock pins and the clock tree are 80% of the total. A register's
clock pin draws about 3.1 uW at 103 MHz whether or not its value changes,
and the registers hold their value in nearly every cycle: the largest
families change in at most one cycle in nine.

Registers by unit
-----------------

.. table::

   ==========================================  =========  =============  =======
   unit                                        registers  clock pins mW  data mW
   ==========================================  =========  =============  =======
   u_acquisition.u_correlator                  1850       4.94           2.51
   u_timing.u_filter                           1328       4.47           1.15
   u_host.u_registers                          801        3.55           0.01
   u_back_end.u_demux                          368        1.52           0.00
   u_back_end.u_deinterleaver.u_drain_address  185        0.79           0.00
   u_timing                                    213        0.72           0.05
   u_back_end.u_deinterleaver.u_output_queue   171        0.72           0.00
   u_acquisition.u_carrier                     187        0.70           0.01
   u_input                                     194        0.62           0.09
   u_acquisition.u_search                      135        0.57           0.00
   u_back_end.u_deinterleaver                  98         0.39           0.00
   u_acquisition.u_frame_sync                  90         0.37           0.00
   u_back_end.u_symbol_buffer                  78         0.29           0.01
   u_input.u_fifo                              231        0.25           0.06
   u_host.u_bridge_core                        38         0.16           0.00
   u_back_end.u_deinterleaver.u_strip0         107        0.00           0.03
   u_back_end.u_deinterleaver.u_strip1         107        0.00           0.02
   u_back_end.u_deinterleaver.u_strip2         107        0.00           0.02
   u_back_end.u_deinterleaver.u_strip3         107        0.00           0.00
   u_host                                      36         0.01           0.00
   u_host.u_bridge_hclk                        46         0.01           0.00
   ==========================================  =========  =============  =======

The SRAMs draw 0.37 mW in all. The strips' registers already sit behind the
released access and capture gates, and bin 1 of the correlator behind its
search gate (open 53% of the workload).

Largest register families
--------------------------

.. table::

   =====================================================  ====  ====  =====================
   register                                               bits  mW    changes a cycle a bit
   =====================================================  ====  ====  =====================
   u_acquisition.u_correlator.gen_bin[0].u_bin.line       768   4.04  0.108                
   u_acquisition.u_correlator.gen_bin[1].u_bin.line       768   2.34  0.056                
   u_timing.u_filter.line_q                               500   1.95  0.028                
   u_timing.u_filter.line_i                               500   1.94  0.028                
   u_host.u_registers.preamble                            192   0.86  0.000                
   u_host.u_registers.live_preamble                       192   0.85  0.000                
   u_back_end.u_deinterleaver.u_output_queue.entry        128   0.55  0.000                
   u_back_end.u_demux.base                                84    0.36  0.000                
   u_back_end.u_deinterleaver.u_drain_address.entry_base  84    0.36  0.000                
   u_timing.u_filter.product_q                            57    0.32  0.116                
   u_timing.u_filter.product_i                            57    0.32  0.116                
   u_host.u_registers.live_channel_number                 56    0.25  0.000                
   u_host.u_registers.channel_number                      56    0.25  0.000                
   u_back_end.u_deinterleaver.port_data                   60    0.23  0.000                
   u_back_end.u_demux.copy_channel_number                 56    0.22  0.000                
   u_timing.u_filter.weight                               30    0.15  0.099                
   u_timing.u_filter.operand_i                            30    0.15  0.114                
   u_timing.u_filter.operand_q                            30    0.15  0.114                
   u_host.u_bridge_core.held_read_data                    32    0.14  0.000                
   u_back_end.u_symbol_buffer.read_word                   32    0.13  0.001                
   u_back_end.u_deinterleaver.u_output_queue.out_data     32    0.12  0.000                
   u_acquisition.u_correlator.row                         24    0.12  0.077                
   u_timing.u_filter.accumulator_i                        22    0.12  0.115                
   u_back_end.u_demux.write_data                          30    0.11  0.000                
   u_timing.u_filter.partial_q                            21    0.11  0.116                
   u_timing.u_filter.accumulator_q                        22    0.11  0.115                
   u_timing.u_filter.partial_i                            21    0.11  0.116                
   u_acquisition.u_carrier.integral                       24    0.09  0.001                
   u_back_end.u_demux.packed_symbols                      24    0.09  0.001                
   u_input.u_fifo.memory                                  160   0.09  0.004                
   u_host.u_registers.sync_timeout                        20    0.09  0.000                
   u_host.u_registers.lock_timeout                        20    0.09  0.000                
   u_timing.u_filter.offset                               18    0.09  0.032                
   u_acquisition.u_search.unlocked_symbols                20    0.09  0.000                
   u_back_end.u_deinterleaver.port_address                20    0.09  0.000                
   u_acquisition.u_search.ignored                         19    0.09  0.000                
   u_acquisition.u_search.unsynced_symbols                20    0.09  0.000                
   u_acquisition.u_frame_sync.frame_last                  19    0.08  0.000                
   u_acquisition.u_correlator.gen_bin[0].u_bin.phase      20    0.08  0.000                
   u_acquisition.u_search.base                            20    0.08  0.000                
   =====================================================  ====  ====  =====================

Why synthesis gated so few registers
------------------------------------

The synthesis log reports 10 inferred gates over 75 bits (of which 43 keep a
multiplexer) and 42 bits with a late or untimed enable. All ten gates sit on
``hclk``, in front of the AHB bridge's address and write data, which are the
only enabled registers without an asynchronous reset. Every other register
is cleared by a synchronized reset, ``core_reset`` or ``adc_reset``, that a
register of the reset synchronizer drives. Synthesis takes only the reset
ports (``rst_n``, ``adc_rst_n``, ``hresetn``) for resets, and an enable
behind any other clear keeps its multiplexer. Synthesis of the same RTL
without the kept-register policy, without the 8-bit minimum, or with power
as its goal still found gates for at most 75 bits. The multiplexers stayed:
the 1.0.1 synthesized netlist has 7,623 AOI22 cells, about one for each enabled register
bit.

Groups and predicted saving
---------------------------

Gates instantiated in the RTL do not depend on that inference. The saving of
a group is about its clock-pin power times the share of cycles its gate stays
shut, plus the leaf buffers of the tree behind it (926 leaf buffers draw
6.8 mW for about 6,500 sinks, about 1 uW a sink). Duties are the load rates
of each group's registers on the workload as the RTL states them.

.. table::

   ====================================  =========  ==========  ===============  ======
   group                                 bits       clock pins  duty             saving
                                                    (mW)                         (mW)
   ====================================  =========  ==========  ===============  ======
   matched filter delay line             1,000      3.4         1 in 7           3.8
   matched filter operands to sums       about 300  1.1         16 in 28         0.6
   correlator bin 0 delay line           768        2.4         about 0.4        1.9
   register file                         801        3.5         near 0           4.2
   demux, drain address, output queue    about 900  3.4         low              3.9
   timing, carrier, input, search, sync  about 820  2.9         1/7 to 1/56      3.0
   ====================================  =========  ==========  ===============  ======

Together about 17 mW, so the workload should come to about 19 to 20 mW with
the hold multiplexers gone. The bars that stand are 24 mW at the typical
corner and every target of release 1.0.1.

Not measured
------------

Glitch power is not counted by the sign-off's power step. The duties above
are predicted from the RTL's load conditions, not measured; release 1.1's
own run measures each gate's enable on the workload.

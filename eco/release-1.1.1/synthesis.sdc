# Release 1.1.1: a setting of the ECO's synthesis alone. Read after
# constraints/func.sdc when the patched RTL is synthesized as the reference
# netlist of the ECO's equivalence check. No layout, timing view or sign-off
# run reads this file: the block's constraints are unchanged, and sign-off
# times the path below in full on the ECO's layout.
#
# The ECO's layout keeps release 1.1's build of each bin's derotator, a
# multiply-add on the phasor registers. The new phasor reset adds an arc from
# clear_peak through the phasors' reset pins to their outputs, which makes the
# products' inputs look later to synthesis than release 1.1's did; synthesis
# then plans bin 0's two products anew (105 of 107 operators followed release
# 1.1's record), and the equivalence check did not decide the two builds of
# bin 0's rail_i. Without the arc, every operator is built as release 1.1
# built it (107 of 107). A constraint changes how synthesis builds the logic,
# never what the logic computes; sign-off's equiv check then proves the
# layout against this netlist, and its rtl check and gatesim compare it with
# the patched RTL.
set_false_path -through [get_nets u_acquisition.u_correlator.phasor_rst_n]

Release 1.1.1 ECO
=================

The phase clear and phasor reset of the correlator bins, made from spare
cells on release 1.1's routed database. These files stood at
``eco/rtl.patch``, ``eco/synthesis.sdc``, ``flow/eco.tcl``,
``flow/eco_design.py`` and ``signoff/tdmr-eco.toml`` in commit ``17d7e90``
(tag ``v1.1.1``), whose ``make eco`` and ``make signoff`` run them. Release
1.2 and later build a new layout from the RTL, so no make target or CI job
of this tree reads them. The bins' directed test that the ECO brought is in
``tests/bins``.

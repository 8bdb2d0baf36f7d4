.. ---------------------------------------------------------------
.. README.rst : power tables of release 3.0.2, generated
.. ---------------------------------------------------------------

===============================
Power Tables of Release 3.0.2
===============================

The files of this folder are generated from the sign-off runs of run
020 (Specification, section 12) and are not edited by hand. The
breakdowns of the fast and slow points were made from the same runs'
folders after the release commit, when ``make power-points-breakdown``
gained them. They are
listed below with the script that writes each.

===================================  ===============================  ==========================================================
File                                 Generator                        Content
===================================  ===============================  ==========================================================
``points.tsv``                       ``scripts/power_summary.py``     every point of both levels with sign-off's figures and drop
``partition_taken.tsv``              ``scripts/power_summary.py``     each partition's figure against the one the top counted
``<level>_<mode>.rst``               ``scripts/power_breakdown.py``   units, categories, top consumers and register groups of
                                                                      readout and idle at the typical corner
``<level>_<point>.rst``              ``scripts/power_breakdown.py``   the same for the fast points and the slow idle point
``<level>_<...>_registers.tsv``      ``scripts/power_breakdown.py``   every register group: gated share, change share and
                                                                      clock pin power in each window
``sram_readout_func_typ.rst``        ``scripts/macro_energy.py``      every SRAM's counted, weighted and sign-off power at
                                                                      readout, 140 MHz, typical
``sram_<mode>_<corner>.tsv``         ``scripts/macro_energy.py``      the same for each grade and corner of a readout point
===================================  ===============================  ==========================================================

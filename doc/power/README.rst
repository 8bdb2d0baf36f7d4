.. ---------------------------------------------------------------
.. README.rst : power tables of release 4.0.2, generated
.. ---------------------------------------------------------------

===============================
Power Tables of Release 4.0.2
===============================

The files of this folder are generated from the sign-off runs of run
025 (Specification, sections 12 to 15) and are not edited by hand; the
partition's tables and the SRAM tables equal release 4.0's, release
4.0.1's tables (run 024) are those of commit ``2e7f7af``, release 4.0's
(run 023) those of commit ``3ca296f`` and release 3.0.2's (run 020)
those of commit ``4bad651``. They
are listed below with the script that writes each.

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

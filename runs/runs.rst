.. ---------------------------------------------------------------
.. runs.rst : table of the layout and sign-off runs
.. ---------------------------------------------------------------

==========================================
Bidasoa-ROC Runs
==========================================

Each run below has a record beside this table. Slack figures are in ns,
setup at the slow corner and hold at the worst corner; area is the
standard-cell area in um2 (macros and partitions excluded). A dash means
that the stage did not produce the figure.

===  =========  ===============  ======  =====  ======  ========  ===  =======  ==============================================
Run  Level      Stage reached    WNS     TNS    Hold    Overflow  DRC  Area     Outcome
===  =========  ===============  ======  =====  ======  ========  ===  =======  ==============================================
001  partition  synthesis        ---     ---    ---     ---       ---  96,776   ``LANES`` = 4, a third of the planned cells
002  partition  placement        +0.626  0      -0.753  ---       ---  123,938  height held at 722 um: block only 5.17:1
002  partition  placement        +0.928  0      -0.670  ---       ---  124,842  outline solved for 8:1 and 54%
002  top        placement        +1.166  0      -0.904  ---       ---  118,025  first top placement, no scan
003  partition  sign-off         +0.912  0      +0.081  0         0    134,572  SIGNOFF PASS
004  top        sign-off         +1.037  0      +0.064  0         0    158,758  gatesim 0 of 16: divider race in simulation
005  both       flat timing      +0.232  0      -0.105  ---       ---  ---      818 hold misses across the hierarchy (shift)
006  partition  sign-off         +0.762  0      +0.061  0         0    142,977  SIGNOFF PASS
006  top        sign-off         +0.249  0      +0.064  0         0    158,163  SIGNOFF PASS, own checks pass
007  partition  sign-off         +0.804  0      +0.041  0         0    141,877  outline at 53.86%, only record fails
007  top        sign-off         +0.327  0      +0.069  0         0    157,348  7.971:1, only record and levels fail
008  partition  sign-off         +0.804  0      +0.051  0         0    141,906  SIGNOFF PASS, ECO stage: 4 hold buffers
008  top        sign-off         +0.327  0      +0.069  0         0    157,348  SIGNOFF PASS, own checks and views pass
009  both       release          +0.327  0      +0.051  0         0    ---      release 1.0 (ab77e20): both PASS with --release
010  top 1.1    ECO patch        -0.811  ---    +0.063  0         0    ---      new loads on hub 4's crc_strobe: 4.9 ns slew
010  top 1.1    sign-off         +0.361  0      +0.069  0         0    158,259  idle-word ECO: all but a fault's message pass
011  all        sign-off         +0.327  0      +0.051  0         0    ---      clean clone (d586fe3): three SIGNOFF PASS, checks pass
011  all        release          +0.327  0      +0.051  0         0    ---      release 1.1 (d586fe3): three PASS with --release
012  partition  sign-off         +0.602  0      +0.098  0         0    148,547  release 2.0 with 12 spare groups: SIGNOFF PASS
012  top        sign-off         +0.733  0      +0.061  0         0    166,999  release 2.0 with 21 spare groups: SIGNOFF PASS
013  top 2.0    metal trial      +0.733  0      +0.061  0         ---  ---      frozen and timing pass: 9 nets rerouted, no cell
014  both       sign-off         +0.602  0      +0.061  0         0    ---      clean clone (d1aef5b): both PASS, checks pass
014  both       release          +0.602  0      +0.061  0         0    ---      release 2.0: both PASS with --release
015  top 2.1    metal change     +0.733  0      +0.061  0         0    166,999  BURST tail from spares: 38 nets, no cell; PASS
016  all        sign-off         +0.602  0      +0.061  0         0    ---      clean clone (72efd6b): three PASS, checks pass
016  all        release          +0.602  0      +0.061  0         0    ---      release 2.1: three PASS with --release
017  both       placement        -0.303  ---    ---     ---       ---  ---      160 MHz (func160): partition +0.181, top -0.303
017  both       flat timing      -0.092  -0.33  +0.053  ---       ---  ---      first pass: scan_in padded for slow hold, fixed
017  both       sign-off         +0.143  0      +0.060  0         0    ---      RTL freeze (782074c): both PASS in 3 modes
018  both       release          +0.143  0      +0.060  0         0    ---      first try (9d4d908): top faults 17 of 18, stale patch
018  both       sign-off         +0.143  0      +0.060  0         0    ---      clean clone (4d5ff4a): both PASS, lock compared
018  both       release          +0.143  0      +0.060  0         0    ---      release 3.0: both PASS with --release, views 252
019  both       sign-off         +0.143  0      +0.060  0         0    ---      first try (52c14c7): partition gatesim, bench's start
019  both       sign-off         +0.143  0      +0.060  0         0    ---      clean clone (5f47f37): both PASS, bench at 2 grades
019  both       release          +0.143  0      +0.060  0         0    ---      5f47f37: all but gatesim (power-up judge)
019  top        gatesim          ---     ---    ---     ---       ---  ---      release 3.0.1 (43cad7f): 28 of 28, scan both
020  both       sign-off         +0.143  0      +0.060  0         0    ---      clean clone (4e08515): both PASS, readout power
020  both       power points     ---     ---    ---     ---       ---  ---      six points at both levels, every drop < 1.5%
020  both       release          +0.143  0      +0.060  0         0    ---      4e08515: both PASS with --release, gatesim 28
021  partition  ECO, 4 RTLs      +0.170  0      ---     ---       ---  149,410  levers one at a time: v0 (3.0.2), 28.38 mW
021  partition  ECO, 4 RTLs      +0.114  0      ---     ---       ---  164,924  v3 (b2a8d37): 24.00 mW readout, idle 0.0027
022  both       sign-off         +0.112  0      +0.052  0         0    164,873  695eaf0: die area over its goal, port skew 0.59
022  both       sign-off         +0.350  0      +0.072  0         0    164,390  cf31657: utilization fault, handshake core_reset
023  both       sign-off         +0.167  0      +0.071  0         0    164,390  clean clone (3b48798): both OPEN (utilization)
023  both       power points     ---     ---    ---     ---       ---  ---      14 points, every goal met, drops < 0.53%
023  both       release          +0.167  0      +0.071  0         0    ---      3dfe00d: both FAIL --release (open), gatesim 27/28
024  both       sign-off         +0.351  0      +0.072  0         0    164,390  74bc023 main build: both OPEN (utilization), record moves
024  both       sign-off         +0.351  0      +0.072  0         0    164,390  clean clone (bfed85f): both OPEN, flat func160 +0.208
024  both       release          +0.351  0      +0.072  0         0    ---      22f45f2: FAIL --release (open), views 250/252, gatesim 31/32
025  top        ECO              +0.380  0      +0.072  0         0    170,586  dcabf57 main build: test_mode cells at strength 4, views 252/252
025  both       sign-off         +0.351  0      +0.072  0         0    164,390  clean clone (a6a27e0): both OPEN (utilization), record moves
025  both       release          +0.351  0      +0.072  0         0    ---      a6a27e0: FAIL --release (open), views 252/252, gatesim 31/32
===  =========  ===============  ======  =====  ======  ========  ===  =======  ==============================================

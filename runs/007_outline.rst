.. ---------------------------------------------------------------
.. 007_outline.rst : outline at 54% and 8:1
.. ---------------------------------------------------------------

==========================================
Run 007: outline at 54% and 8:1
==========================================

Run 006 signed off a partition that read 55.46% and a block of 7.91:1,
and its die areas (759,522 and 3,703,440 um2) lie under the outline
goals of the specification (770,000 to 790,000 and 3,720,000 to
3,880,000 um2).

Two causes were found. The partition outline was solved with a growth
of 17.5% from the synthesized netlist (with scan twins) to the routed
one, while run 006 grew by 24.65% (114,703 to 142,977 um2), and the
height was rounded up to whole rows, which took the block further from
8:1. The utilization check also counted the rows' bounding box without
the height of the last row, so run 006 really read 55.09%, not 55.46%.

The outline is now solved with the measured growth and the height is
rounded to the nearest row, the width keeping the area. The
utilization check counts the full rows and holds 54.0% within 0.5
points, a new outline check holds the block to 8:1 within 0.5%, and
the top's feed points are written from its routed DEF
(``make power-sources``) and compared by ``check-power-sources``. Both
checks were seen to fail on the layout of run 006 (55.09% and
7.9116:1, -1.10%). Nothing else of the floorplan changed: bands,
channels, macro places and orientations, and pin order stay as they
were.

The flow then ran from RTL to GDS at both levels, followed by a whole
sign-off run of each level (without ``--record``) and the project's
checks on the same layout.

=============================  ====================  ====================
Figure                         Run 006               Run 007
=============================  ====================  ====================
Partition die                  1313.28 x 578.34 um   1331.04 x 582.12 um
Partition die area             759,522 um2           774,825 um2
Partition core (rows)          1309.44 x 570.78 um   1327.20 x 574.56 um
Partition routed cells         142,977 um2           141,877 um2
Partition utilization          55.09%                53.86%
Block die                      5412.96 x 684.18 um   5484.00 x 687.96 um
Block die area                 3,703,440 um2         3,772,773 um2
Block aspect                   7.912:1 (-1.10%)      7.971:1 (-0.36%)
Partition setup / hold         +0.762 / +0.061 ns    +0.804 / +0.041 ns
Top setup / hold               +0.249 / +0.064 ns    +0.327 / +0.069 ns
Flat setup / hold              +0.232 / +0.043 ns    +0.309 / +0.026 ns
Insertion                      4.317 ns              4.303 ns
Static IR drop, top            0.292%                0.258%
=============================  ====================  ====================

The whole runs gave every check a pass but two that the change itself
causes: ``record`` (die and core area of the partition, wire length of
the top, all outside their 2% of the recorded run 006) and, at the top,
``levels``, which reads the partition's verdict. Both are cleared by
the recorded runs that follow.

The kit's density check, run once on this top GDS for information
(the block carries no fill), read Activ 31.95%, Metal1 24.70%, Metal2
13.63%, Metal3 17.98%, Metal4 16.34%, Metal5 16.42%, TopMetal1 9.96%
and TopMetal2 32.56%, against minimum densities of 35% (Activ and
Metal1 to Metal5) and 25% (TopMetal1 and TopMetal2).

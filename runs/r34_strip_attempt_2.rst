Run 34: the strip in one band
=============================

Run 34 is the second attempt at the top logic's starting utilization of
56% (run 22 was the first). It was built from commit 085aa86 with
``STRIP_ROWS = band`` in the top's configuration, on eight threads, in a
worktree of its own, on the partition built in the same session from the
same commit, whose global route and layout repeat run 32's. It was judged
at global route against run 32's top.

The floorplan
-------------

``rows.tcl`` sums the top logic's cell area by unit at floorplan and keeps
as many of the strip's 44 full rows as that area needs at 56%. In this
form the kept rows are the lowest 27, a band from 1489.32 to 1591.38
against the partitions' pin bands, and the 17 rows under the north edge
have no rows left. The map assembler (110,250 um2) and the calibration
engine (92,738 um2) are 91% of the logic and serve every link, so the band
was meant to keep them next to the partitions' frame pins, with their
outputs crossing the rowless rows to the map pins. The floorplan check
read::

    pass  strip utilization: 54.9% of 407280 um2, target 56% within 2 points
    37 passed, 0 failed

Placement needed three steps that the earlier trial builds of the band,
whose databases were not kept, showed to be missing. With the routability
pass on, global placement inflated the map's cells and spilled them into
the free rows south of the partitions, up to 1,450 um from their logic.
With those rows open, it also spread cells there. And cells that it left
in the keep-out stopped the legalizer (``DPL-0036``), as in run 22's first
form. So the routability pass is off at the top, a partial blockage holds
the south rows to 20% while cells are spread, and the placement script
moves any cell left in the keep-out, or in the south rows without a sample
port on its nets, to the nearest edge of the rows (one cell in run 34)
before it removes the blockage and legalizes. The clock nets are typed as
clock before the tree, since without the routability pass no global route
runs before it.

Figures
-------

=========================================  ===============  ===============
figure                                     run 32           run 34
=========================================  ===============  ===============
strip utilization at floorplan             33.7%            54.9%
placement, func setup slow (ns)            +0.882           +0.282
global route, func setup slow / fast (ns)  +0.228 / +2.751  +0.152 / +2.514
global route, hold slow / fast (ns)        +0.266 / +0.065  +0.222 / +0.071
global route overflow                      0                0
global route wire length (um)              2,462,277        2,795,565
Metal3 / Metal5 use                        42.6% / 36.3%    47.5% / 37.7%
hold buffers, tree / global route          98 / 2           526 / 171
register clock arrival, slow (ns)          4.916            5.730
port register furthest from the mean (ns)   0.141            0.244
=========================================  ===============  ===============

Run 32's column is its top built again in the same session from commit
90a70d0, whose flow and sources are run 32's, on the same partition, to global route, which repeated
run 32's figures exactly. Its strip pictures are runs/r32_strip_placed.png
and runs/r32_strip_congestion.png.

The worst path at global route is the register bus's read-back from the
east partition, ``u_part3/reg_ack`` into ``u_regs/ack_rdata[14]``
(+0.152 ns). The register block spreads east along the band towards the
partitions that it serves (mean x 1,291 um, 1,347 in run 35), and in the
packed band its read-back logic has slow edges (a ``sg13g2_nor2b_2``
output at 1.24 ns of slew). The register tree is longer and deeper than run 32's, 0.81 ns
later on average, and the hold repair needed 697 buffers against 100. The
congestion map (runs/r34_strip_congestion.png) shows the hottest gcells in
a horizontal stripe just above the band, where the map's and the register
bus's wires leave it, while the rowless rows under the north edge stay
cool. The placement picture is runs/r34_strip_placed.png.

Result
------

The band meets the utilization, places legally and routes globally with
no overflow, but it loses 0.076 ns of setup at global route against run 32
and adds 13.5% of wire. Its wiring has nowhere to go but the rows right
above it. This is the case that the third attempt (run 35) answers, with
the same rows spread over the strip's height so that each rowless row is a
channel beside the cells that use it.

Not run: detailed routing, extraction and sign-off.

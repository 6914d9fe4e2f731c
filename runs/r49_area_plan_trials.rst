Run 49: the area plan's changes, at synthesis, placement and global route
=========================================================================

Run 49 judges the area plan (implementation plan, section Area plan) step
by step. Each change was synthesized on top of the one before, with the
new mapping, in an integration worktree (/work/wt_int), and the whole was
then taken through placement, the clock tree and global routing of the
partition with the flow as committed, on eight threads.

Synthesis
---------

=====================  ===========  =================  ===========  ==============
step                   logic cells  area with scan     flip-flops   commit
=====================  ===========  =================  ===========  ==============
release 1.3, mapping   33,409       730,365 um2        6,862        c6b7136
phase tracker          31,446       702,509 um2        6,766        21ff384
delay line             31,465       697,077 um2        6,670        ade74dc
frame aligner          30,340       686,501 um2        6,670        2ae972d
frame store            30,533       682,898 um2        6,670        e0b6af4
=====================  ===========  =================  ===========  ==============

The register slave's read select grouped by four links gave 30,582 cells
and 684,010 um2 with the frame store, 49 cells and 1,112 um2 more than
without it, so it was left out. A flat synthesis of the final RTL
(``SYNTH_HIERARCHICAL=0``) gave 29,935 cells and 670,338 um2 with scan and
6,601 flip-flops, where 69 duplicate flip-flops merged across unit
boundaries. A delay target of 5.5 ns for ABC instead of the clock period
gave the same netlist. The floorplan split the tie cells, for 686,872 um2
of cell area at floorplan (release 1.3: 790,325).

Every changed unit is proven equal to release 1.3's by ``make
equivalence`` (tracker under the partition's window counter, delay line
under the aligner's three kinds of frame, which a further proof shows from
reset), and ``make equivalence-catch`` fails both set-ups on a changed
unit. ``signoff run --only lock,design,bench,coverage,mutants`` passed at
both levels (run on commit e47d7c4 with the two extra benches):

======================  ====================  ====================
figure                  link_partition        sesheke_laf
======================  ====================  ====================
lines covered           100% (366 of 366)     99.674% (611 of 613)
branches covered        99.338% (150 of 151)  99.293% (281 of 283)
mutants caught          28 of 30              27 of 30
control mutants caught  20 of 20              19 of 20
======================  ====================  ====================

Release 1.3 had 100% and 98.684% (partition) and 99.358% and 98.592%
(top). Before the extra benches the same RTL had 98.675% of the
partition's branches and 99.347% and 98.587% of the top's lines and
branches: the same places were uncovered, out of fewer.

Placement and global route
--------------------------

================================  ==============  ==============
figure                            run 46          run 49
================================  ==============  ==============
outline                           1209.60 x       1139.04 x
                                  1451.52         1366.85
cell area at placement            838,656 um2     737,583 um2
setup after placement             +0.210 ns       +0.238 ns
setup after the tree              +0.272 ns       +0.253 ns
setup on the global routes        +0.337 ns       +0.060 ns
hold on the global routes (fast)  +0.047 ns       +0.035 ns
spread on the global routes       0.256 ns        0.374 ns
overflow                          0               0
wire on the global routes         3,344,695 um    2,953,555 um
================================  ==============  ==============

The worst setup path on the global routes runs from the tracker's
``bits[0]`` through the aligner's window checks to ``frame_byte[3]``
(+0.060 ns, 15 cells, 6.5 ns of data path). The new mapping puts
small-drive cells with several loads on the hunt path (a ``nor4_1`` with
0.68 ns of output slew, ``nand3_1`` and ``nor2_1`` driving 4 to 7 loads).
The run of the mapping alone (run 48) had the same path worst after the
tree, so the path follows from the mapping, not from the aligner's change.

The spread widens on the global routes because the stores' registers in
the channel between the SRAMs are clocked 0.2 ns after the mean (1.727
against 1.519 ns). The tree drives them through buffers placed on their
side of the macro, fed from the leaf's parent net south of the lower SRAM.
That net routes round the pair's west end: clock_split_9's net read
0.20 pF at placement and 0.40 pF on the global routes, and the stage it
drives took 0.355 ns instead of 0.159. Release 1.3 had the same scheme with
shorter detours.

Two trials held the rest of the channel east of its mouth to 10% density
and to none, to keep the stores' selects out. Both routed far worse (7,725
and 7,788 gcells over, 21% more wire), since the stores' logic then sat
outside with every SRAM pin's wire running the channel's length, so the
channel keeps its cells.

Three trials of the tree's repair step (``cts_repair.tcl``) drove the
buffers of channel sinks from a net of the ungated tree whose driver stands
west of the SRAMs, near the channel's mouth. The first took the nearest
such net and gave a spread of 0.597 ns after the tree, since some of those
nets were up to 0.4 ns earlier. The second took the nearest among nets up
to 0.1 ns earlier than the buffer's own parent: 0.320 ns after the tree,
0.355 ns on the global routes, setup +0.066 and hold +0.053 ns, because the
lateness moved from the hidden detour into the wire along the channel,
which the estimate sees. The third also moved late groups to an earlier
feeder at the end of the step, and gave 0.447 ns after the tree, since the
feeders' other loads came later. None is taken, and the flow keeps release
1.3's repair step. The partition's spread is therefore expected near
0.37 ns at sign-off, over release 1.3's 0.283 ns.

Run 48: the new mapping alone, through the flow
===============================================

Run 48 is ``make -j2 signoff`` of commit c6b7136 from a fresh clone
(/work/r48) with an empty build folder, on eight threads per level. The
commit changes only the ABC mapping script (``flow/lib/synth.tcl``), so its
RTL is that of release 1.3. It was started as a trial of the mapping through
the whole flow, beside other work, and is not a release run.

Synthesis gave the partition 33,409 logic cells and 730,365 um2 with scan
(release 1.3: 46,377 and 785,971), with the same 6,862 flip-flops. The
outline followed at 1172.16 x 1406.60 (release 1.3: 1209.60 x 1451.52).
Placement and the clock tree passed. Global routing of the partition
failed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          292222        137382           47.01%             0 /  1 /  1
    Metal3          467408        135362           28.96%             1 /  0 /  4
    Metal4          321466         21368            6.65%             1 /  1 / 17
    Metal5          465691          9516            2.04%             2 /  1 / 23
    Total          1546787        303628           19.63%             4 /  3 / 45
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lies at the west end of the channel between the two
SRAMs (x 460 to 526, y 1173 to 1289), where every wire into the pair enters.
The channel held about 720 cells after placement, against about 250 in
release 1.3: the 12-to-1 write selects of both stores, now trees of
``sg13g2_mux4_1``, were placed in the channel beside the SRAM pins, with
the delay line of link 22. Each select pulls its 384 packing-word wires
through the channel's mouth instead of its 32 outputs.

No fix was made in the flow. The frame store of the area plan (run 49)
selects the write word from the registered phase and count, one term per
link. With it the channel held 259 cells after placement, and the
partition routes with no overflow (run 49). The run was stopped at the
failure, so the top was not built.

Run 52: second start of release 1.4, stopped for the channel's clock
====================================================================

Run 52 is ``make -j2 signoff`` of commit c16f779, which holds the GDS to
the floorplan's outline (run 51), from a fresh clone (/work/rel14b) with
an empty build folder, started at 16:16 UTC. Its partition reached the
global routes in 19 minutes, with the same netlist, placement, tree and
routes as runs 49 and 51 (spread 0.374 ns, setup +0.060 ns, hold +0.035 ns
at the fast corner, no overflow). Since run 51's extraction had shown that
this tree spreads the partition's registers over 0.400 ns, over release
1.3's own target of 0.328 ns, the run could not give release 1.4. It was
stopped at 16:35, when the channel feed of run 53 went into the flow, and
run 54 started from commit 1c62731.

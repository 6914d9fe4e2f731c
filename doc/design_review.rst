Design review
=============

The plan was read against the requirements before design work, by readers
who had no part in it and worked concrete cases through it. Each finding
below was shown with a failing case. The plan and the specification carry
every fix. A second reading of the plan found R12 to R16, which are handled
the same way. R17 to R23 come from a reading of the top floorplan as
changed for the strip's starting utilization (runs 34 and 35), by a reader
who had no part in that change. A1 to A12 come from a reading of the area
plan of release 1.4 and of its RTL against the specification, by a reader
who had no part in the plan, before the changes entered the design. The
reader worked the listed cases through the changed units, ran release 1.3's
and release 1.4's partitions side by side on the same inputs for about 9.4
million cycles with every port compared in every cycle (no difference),
and ran each equivalence proof against a deliberately wrong unit. Run 32 is the sign-off of release 1.1, and in a row that
names it, the bench runs and checks that the row names passed in that run.
Run 37, the sign-off of release 1.2, passed the sign-off command and every
own check but the pending layer RC correlation at both levels, so the bench
runs and checks that the rows name passed in it as well. Its top repeats
run 35's: its placement moved no cell from the keep-out or from below the
strip, and its floorplan check passed with the strip at 54.9% of
407,280 um2.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
R1     high      A core reset during an AHB write leaves the     Either reset clears both halves of the          bench runs ``resets`` and ``reset_min``; run 32
                 request toggle flipped, so the stale write      handshake. An access outstanding at a core
                 runs after the reset. An AHB reset after an     reset ends with ERROR, later ones get ERROR
                 odd number of accesses leaves the toggles       until the reset ends. Minimum reset length is
                 unequal, giving a phantom access.               four hclk cycles.
R2     high      All links of a store complete their words in    Frames are retimed to one crossing phase,       bench run ``delays`` (d = 16 to 19 and 53
                 one cycle but are written over 16 cycles, and   word boundaries are staggered by link index     to 56 on every group and slot); RTL
                 reads for different delays land over 16         mod 4, and the unpacking buffer keeps three     assertions on retiming entries and
                 cycles, so one-word buffers lose frames.        bytes of the previous word.                     packing bytes; run 32
R3     medium    A phase step across 3 and 0 repeats or skips    The tracker passes one, two or three bits,      bench run ``drift``; run 32
                 one bit, the aligner loses lock and counts      so the bit stream stays continuous and a
                 errors on a healthy link.                       slip costs no error.
R4     medium    A late strobe shortens a crossing, the          Each crossing's entry has a presence flag and   bench run ``strobe``; partition bench
                 packing slot keeps an old byte marked valid,    commits as no data without a frame. The         case ``partition_cut`` (frame outputs
                 and old hits reach the map.                     re-phased crossing shows no data (see R15).     held through a cut after phase 2); run 32
R5     medium    A delay change from 20 to 23 shows a frame      The unpacking buffer carries its word           bench run ``delays`` (writes during
                 four crossings off, marked valid.               numbers, and a byte not in it shows no data.    traffic, jumps between 16 and 56); run 32
R6     medium    The sample ports need buffers and the           Rows below the partitions hold port buffers     floorplan check; run 7 (no overflow);
                 partition inputs antenna cells, where the       and antenna cells. The outline is derived       run 32 (chain inputs buffered)
                 plan had only a margin. The keep-out            from the south rows, 1.2P, the clearance
                 clearance above the east partition is a few     and H/10.
                 microns.
R7     medium    The column west of the SRAMs cannot hold the    The column holds only the frame output          placed partition, congestion map and paths
                 unpacking and output registers at 52%.          registers. Packing and unpacking form a band    in runs/; run 32
                                                                 south of the SRAM pair.
R8     medium    Utilization over the core less macros counts    Utilization is measured over the area that      floorplan check and its bad case with
                 the keep-out, so a strip at 61% reads 49%.      can take cells, and the strip on its own.       the keep-out counted; the strip at 54.9%
                                                                                                                 in run 35 (33.7% in run 32)
R9     low       At phase 3 a frame's last sample falls in the   Each frame is tagged with the crossing of its   bench run ``phases``; run 32
                 next cycle, so a tag from the sampling cycle    last sample at the pins (see R12 for drift).
                 is one crossing early.
R10    low       At 40 links a store needs 320 words and 20      N is chosen from 24 to 32 and the conflict is   run 2 (trial synthesis, N = 24 chosen)
                 writes in 16 cycles.                            recorded in the specification.
R11    rejected  Claim that the top's clock latency eats the     No change. Port budgets count from the mean     routed top, port budgets and port skew
                                                                                                                 (run 32 sign-off)
                 map outputs' 3.4 ns budget.                     clock arrival at the port registers.
R12    high      A one-sample drift moves a frame's last sample  The tag is fixed at lock by an anchor, and a    bench run ``drift``; model test of the tag
                 into the next crossing, so the link's hits      drift count keeps it until the drift reaches    rule; run 32
                 show one crossing late with status valid.       half a crossing.
R13    high      An AHB reset asserts asynchronously into the    Each reset enters the other domain only         bench runs ``resets`` and ``reset_min``;
                 core domain during a register write, so a       through a synchroniser, as a synchronous        crossing check of the sign-off command; run 32
                 6-bit delay can load a mix of old and new       flag. The toggles pass one more register
                 bits (63 from 16 to 47).                        than the flags, so no toggle from a reset is
                                                                 seen before its flag.
R14    high      A stuck-high fast-OR bit makes every rotation   The hunt keeps eight candidate offsets, drops   bench run ``stuck``; model test; run 32
                 of a constant frame pass, so the link locks     one at its first error and locks only when
                 at a wrong offset.                              exactly one is left.
R15    high      An early strobe skips write slots, and old      A re-phase restarts every store's fill count,   bench run ``strobe`` (off-phase strobe at
                 words reach the map as valid 64 crossings       so every link shows no data for 64 crossings.   each phase, map checked for 64 crossings); run 32
                 later.
R16    high      Real hits 101010 equal a loopback pattern       The loopback frame has marker 0 (0x15), which   bench run ``stuck`` (hits 101010 with
                 with marker 1, so they vanish from the map and  no data frame can form.                         marker 1 pass); bench run ``calibration``; run 32
                 upset the calibration.
R17    medium    A top cell that global placement leaves over a  The placement script moves every cell below     run 35's placement log (no cell left
                 partition, at y 600, is nearer the south rows   the strip without a sample port on its nets,    below the strip); run 34 (one cell
                 than the strip, so the legalizer puts it        whether over a partition, in a channel or in    moved); floorplan check of run 35
                 there. The plan named only cells south of the   the south rows, to the strip's nearest edge.
                 partitions.                                     The plan now says so.
R18    medium    Cells moved after stitching, port buffering     The move runs right after global placement,     run 35 (scan-shift and floorplan
                 and repair leave chains and repeaters sized     ahead of stitching, buffering and repair, in    check of the chains after the move)
                 for a wire of 1,470 that no longer exists.      the same script. The plan now says so.
R19    medium    Counting the keep-out's W/5 x H/10 off the      Strip utilization is the cell area at           floorplan check (strip rule) and its
                 strip gives 92.6%, and counting the south       floorplan over the strip's rows, above the      bad cases; run 35 (54.9% of 407,280)
                 rows, which are open at floorplan, 46.3%.       partitions and west of the keep-out; neither
                                                                 the keep-out nor the south rows enter it, as
                                                                 the check computes it.
R20    low       One row is 2.1 points, so rounding the row      ``rows.tcl`` stops the floorplan (FLW-0973)     run 35; ``rows.tcl`` on run 35's
                 count up gives 53.9% for logic of 219,700       when the kept rows miss 56% by more than 2      floorplan with 3,800 um2 less logic
                 um2, which fails the check after placement.     points, so such a netlist fails at once.        stops with FLW-0973 at 54.0%
R21    low       770 north pins need 3,999 at a pitch of 5.2,    None in the layout. The pins are spread         floorplan check (map pins) of run 35
                 over a span of 3,966.                           evenly, 5.15 apart on average, and the plan
                                                                 now says so.
R22    low       The Outline's equation gives five south rows    None in the layout. The plan now states the     floorplan check (keep-out clearance
                 and 18.90 of clearance, but the partitions      built figures: 24.12 in the south, 13.68 of     13.68) of run 35
                 are raised 5.22, which leaves 13.68 and a       clearance, and 10% in the south rows.
                 south of 24.12 at 10%, not 13%.
R23    low       If rows are cut before scan replacement, the    ``rows.tcl`` runs after scan replacement and    run 35 (2,333 scan flip-flops at
                 count is 33,829 um2 short and the strip ends    the tie split, and reads the same cell area     floorplan, 223,563 um2 in both)
                 at 64.4%.                                       as the floorplan check. The plan now says so.
=====  ========  ==============================================  ==============================================  ==========================================

Clock plan of release 1.3
-------------------------

The Clocking section of the plan was read against the requirements before
the first layout run of release 1.3, by a reader who had no part in it and
who worked six cases through the plan and the flow changes: the farthest
sink of each level, a gated subtree, the SRAM branch and its hold, scan
shift, hold at the fast corner, and the top's balance against a partition
view. The reader used the trials of run 41 on run 37's placement and the
Liberty tables, and ran no layout. Run 42 is the first sign-off run of
release 1.3's trees. Its partition was read by the sign-off command, which
covers the partition's part of the rows below, but its top stopped at the
global route, so the rows' top parts that name run 42 were not covered by
it. Run 46, release 1.3, took both levels through the sign-off command, the
release runs and every own check, and covers those top parts in its place:
the top's clock report reads a spread of 1.22 ns and port registers within
-0.180 and +0.138 ns of the mean (C1, whose spread stays the release's
missed target); the partitions' registers read -0.18 to -0.09 ns against
the top's mean, outside C2's expected -0.14 to -0.06 ns but inside the
budgets' 0.2 ns, and flat timing passes; the top's own clock draws 5.0 mW
at the workload (C3); the top's clock-path slew is 212 ps at worst (C8);
scan shift and both modes' hold at both corners pass (C14, C15). C10
expected 3.15 to 3.26 ns; the top's mean is 2.83 ns, below that range and
the 3.50 ns target, and 0.20 ns earlier than run 45's 3.04 ns once the long
clock nets took the spacing rule.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
C1     high      At the top, ``u_map/g_mask[10].word[14]`` is    The chain's start walks up through the          top clock trace of run 41 after the fix;
                 0.405 ns after the mean on the estimate,        builder's balance nets too. Clustering the      clock report spread and port registers
                 behind three repeaters added right below its    gates and the partitions' pins within 400 um,   in run 42
                 leaf. The chain's start stopped at the          as proposed, left a gated map slice 0.39 ns
                 builder's balance net above the leaf, and the   early in run 41, so the builder keeps its own
                 builder's clusters left far sinks to the        clusters.
                 repair steps. The spread came to about 0.97 ns
                 against 0.74.
C2     medium    The top balances a partition with the view's    None in the flow. The trial leaves the          flat clock report (port registers within
                 late insertion delay against the top's mean.    partitions +0.001 to +0.082 ns on the           300 ps) and flat timing in run 42; the
                 In run 37 the partitions read 0.10 to 0.15 ns   estimate, so about -0.14 to -0.06 ns is         partitions' offsets are given in its
                 earlier at sign-off than at the tree, so the    expected, inside the 0.2 ns that the budgets    record
                 balance can drift toward the 0.2 ns allowance.  keep.
C3     medium    The 16x tree drew 11% more clock power than     Each 16x clock buffer on a net within 250 um    ``report_power`` on the trial trees of run
                 release 1.2's on the same placement, against    becomes an 8x one. Measured on the trials: the  41; sign-off power with the workload's
                 the target of a lower clock power.              partition's clock group 17.5 mW against         activity in run 42
                                                                 18.3 mW for release 1.2, and the top's 6.9 mW
                                                                 against 8.2 mW, on the placement estimate.
C4     medium    The plan named 8x buffers below the clock       The plan now states the rule as built, and      plan's Clocking section; clock trace of
                 gates, while the step swapped every 16x buffer  the pin buffers and the top's trunk are left    run 41
                 on a short clock net, the top's last trunk      out of it.
                 buffer among them, after the builder had
                 balanced the tree.
C5     medium    Two of release 1.2's 16x drivers of nets round  The swap runs ahead of the step that sets       run 41's log (five drivers set to 16x
                 the SRAMs span under 250 um. Made 8x, such a    those drivers, so they stay 16x.                after the swap); clock-slew check of run 42
                 net routed round the pair's west end (1 mm)
                 reads about 0.28 ns of slew against 0.22.
C6     medium    The plan's stage counts (six for an ungated     The plan now gives the trial's counts, eight    plan's Clocking section; clock report of
                 register) did not match the trial (eight), and  and nine, and the expected mean from the        run 42
                 its 1.5 ns estimate left the margin unstated.   global routes (1.53 ns, about 1.44 at
                                                                 sign-off).
C7     medium    The SRAM lead was read only at the tap, before  The lead is read again on the global routes     run 41 (0.79 ns on the global routes);
                 later steps, and a loss like run 10's 0.21 ns   (0.79 ns). The tap is a tree buffer with no     sign-off's hold at the SRAM inputs and the
                 would leave 0.57 ns. The chosen tap is on the   gate above it, as the plan now says.            clock report's SRAM lead in run 42
                 gate tree, not the register tree.
C8     medium    The reach was taken with 8x loads, but the      The plan gives the reach with 16x loads         plan's Clocking section;
                 branches drive 16x inputs: 589 um on Metal3,    (589 um on Metal3), which the spacing of 600    ``tests/test_clock_reach.py``; clock-slew
                 not 802. The 1.3 ratio of extracted to          now matches. Clock pins of registers stay on    checks of run 42 at every corner
                 global-route slew is from one net.              8x leaves, as in release 1.2.
C9     medium    The traces offered as evidence came from an     The traces and power figures of run 41 come     run 41
                 earlier rule than the one in the flow.          from the flow as it lands.
C10    low       The plan's top mean of 3.1 ns mixes an          None. Expected 3.15 to 3.26 ns at sign-off,     clock report of run 42
                 estimated pin arrival with a sign-off           under the 3.50 ns target.
                 insertion delay.
C11    low       The step that sets 16x drivers round the        The step takes clock nets only.                 run 41's log; run 42's timing
                 SRAMs also took data buffers: 33 of release
                 1.2's 40 16x buffers are on data nets.
C12    low       The technology set-up lists ``sg13g2_buf_16``   The plan's Clock cells table gives the tree     plan's technology set-up section
                 as dont-use while the trees use it.             buffer, and the 16x buffer stays dont-use for
                                                                 every other step.
C13    none      The partition pin's 1.3 mm wire reads 0.148 ns  None.                                           run 40
                 on the estimate and 0.154 ns at sign-off.
C14    none      Scan shift: ``scan_en`` holds every gate open,  None.                                           scan-shift check and shift-mode timing of
                 the tree is the same in both modes, and no                                                      run 42
                 swap inverts the clock.
C15    low       Hold at the fast corner: the swaps shift        None. Hold repair runs after the swaps at       sign-off hold at both corners and modes in
                 stages by at most 25 ps against the 0.10 ns     both levels.                                    run 42
                 margin, and 8x drivers are more sensitive to
                 wire that the estimate does not see.
A1     low       The area plan's step rows did not add up to     Each step is measured on the whole partition    plan's Area plan; run 49
                 its totals (30,544 against 30,533 cells),       after the step before it, so the rows add up.
                 because two steps gave their units' changes
                 rather than the partition's.
A2     low       The area gap was set against the synthesis      The gap is stated at floorplan: 686,872         plan's Area plan; run 49's floorplan
                 area, while the target is the cell area at      against 632,000 um2, so logic, gates and ties
                 floorplan, where the split tie cells add about  must fall a further 21%.
                 4,000 um2.
A3     low       The plan said that every unit held only needed  The claim is corrected, and the unused saving   plan's Area plan; the frame kinds proof in
                 state, but the aligner's frame_byte[7] always   of 24 flip-flops is listed.                     make equivalence
                 equals bit 0 with bit 6 clear (proven from
                 reset).
A4     low       The delay line's proof assumes the aligner's    The three kinds are proven from reset in make   make equivalence and equivalence-catch in
                 three kinds of frame, which nothing in the      equivalence, with a catch that must fail. Scan  CI
                 repository proved. A state loaded by scan and   patterns come from the netlist, so the scan
                 captured without a reset could commit 0xC0 as   case has no functional effect.
                 0x40.
A5     low       The synthesis log named the stock area script,  Only the stock area script is removed, and the  synthesis log of run 49 and of the release
                 which did not run, and the wrapper would have   ABC command that runs is printed.               run
                 removed any other ABC script too.
A6     low       The specification gave one 6-bit counter per    The specification states both.                  none needed
                 position, while the RTL keeps the counts by
                 their offset from the phase.
A7     none      Loss and regain of lock: error_run wraps from   None.                                           aligner equivalence; bench runs errors and
                 3 to 0 as before, so the lock ends on the                                                       drift
                 fourth consecutive error, and a lost lock
                 starts the hunt as before.
A8     none      Slips at the window's end in both directions,   None.                                           tracker equivalence; bench run drift
                 with ties: phase 0 with counts 5, 20, 4, 20
                 steps down, phase 3 with 5, 4, 20, 20 steps
                 up, phase 3 with 20, 4, 1, 20 steps down. The
                 tracker equals release 1.3's only under the
                 partition's window counter, which the proof
                 copies.
A9     none      Delays of 16 and 56 and a delay written while   None.                                           store and delay line equivalence; bench
                 links run: the display is unchanged, and the                                                    run delays
                 store's read delay is proven with the delays
                 free in every cycle.
A10    none      The error counter at the threshold, at 0xffff   None.                                           aligner equivalence; partition checks run
                 and with a clear in the cycle of an error: the                                                  errors
                 ripple compare with a carry-in of 1 is count
                 >= threshold, and the clear wins.
A11    none      Calibration loopback: an entry keeps 0x15 and   None.                                           delay line equivalence; bench run
                 bit 7 is rebuilt, so 0x95 is committed as                                                       calibration
                 before.
A12    none      Scan shift and reset: the changed registers     None.                                           scan-shift and X checks of the release run
                 reset to 0 as before, and the scan-shift and X
                 checks pass on the placed netlist.
=====  ========  ==============================================  ==============================================  ==========================================

Run 2: first synthesis of the partition
========================================

The first synthesis of the real ``link_partition`` RTL, hierarchical, with
the ABC area script on the slow corner's Liberty. Counts are from Yosys' own
statistics of ``1_2_yosys.v``. Buffers and tie cells are counted apart, since
the floorplan step removes the buffers and splits the ties, and the area with
scan counts every flip-flop at the size of its scan twin.

The RTL changed during the day from 32 to 24 links per partition
(``LINKS_PER_PARTITION``), so both syntheses are listed.

=============================  ===============  ===============
figure                         N = 32           N = 24
=============================  ===============  ===============
logic cells                    63,601           46,464
logic area                     916,893 um2      688,840 um2
buffers                        2,479            1,607
buffer area                    28,980 um2       15,840 um2
tie cells                      73               55
flip-flops                     8,892            6,862
clock gates                    227              267
SRAMs                          2                2
logic area with scan           1,045,962 um2    788,443 um2
=============================  ===============  ===============

Per link at N = 24 (logic cells, flip-flops):

=================  ==========  ==========  ============
module             cells       flip-flops  area (um2)
=================  ==========  ==========  ============
``frame_aligner``  852         75          10,533
``phase_tracker``  588         53          7,150
``delay_line``     376         140         9,117
=================  ==========  ==========  ============

The two ``frame_store`` instances add 1,156 cells each (without the SRAM) and
``partition_regs`` 1,922.

Diagnosis
---------

The plan is 17,000 cells for 32 links, about 530 a link, and the sign-off
bar is 34,000. The RTL gives about 1,990 a link at N = 32 and 1,936 at
N = 24, so the partition is 3.7 times the plan at N = 32 and 2.7 times at
N = 24, and it is over the bar at both sizes. Flip-flops are close to the
estimate (278 a link against about 270); the excess is combinational. The
frame aligner is the largest module, at 852 cells a link. It checks three
8-bit windows a cycle, one for each bit that the tracker can pass, against
the eight hunt offsets, and computes the frame tag from the anchor and the
drift. The phase tracker's four 7-bit transition counters and their
comparisons come next.

Fix
---

No RTL change was made here. The outline follows the cell area instead of a
fixed estimate: ``flow/lib/outline.py`` takes the area with scan and the ties
and finds the smallest P whose rows reach 52%. At N = 32 that was P = 1372.80;
at N = 24 it is P = 1212.00. The cell count against the plan and the bar is
left to the RTL owners and the architecture.

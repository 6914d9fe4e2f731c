Run 47: where the partition's cells go
======================================

Run 47 counts the cells of release 1.3's partition netlist by unit, by
register and by combinational cone, and sets each unit against a floor. The
input is run 46's synthesis of commit a1dec23. A fresh ``make
synth-link_partition`` of that commit gave a byte-identical netlist and the
same statistics, 46,377 logic cells and 785,970.9 um2 of logic area with scan
flops. No RTL or flow setting was changed.

The tables below come from ``flow/lib/unit_area.py``, which reads the
hierarchical netlist and Yosys' statistics of the same synthesis::

    python3 flow/lib/unit_area.py build/link_partition/synth.v \
        build/link_partition/reports/ihp-sg13g2/link_partition/base/synth_stat.txt

Cells are counted as run 2 counts them. Logic cells are every standard cell
but buffers (``sg13g2_buf*``, ``sg13g2_dlygate*``), tie cells and the SRAM
macros, so flip-flops are included. The area with scan counts each
flip-flop at the size of its scan twin (``sg13g2_sdfrbpq_1``, 14.5152 um2
more).

Cells per unit
--------------

The clock gates (``sg13g2_slgcp_1``) are listed with the unit that
instantiates them, apart from its logic cells, and their area is included
in the unit's area. A unit's logic cells are therefore the cells of its own
module in Yosys' statistics, and the logic cells and the clock gates
together give the partition's 46,377.

==============  =========  ===========  ============  ==========  ===========  ==============  ==================  =====================
unit            instances  logic cells  range         flip-flops  clock gates  area with scan  logic cells, total  area with scan, total
==============  =========  ===========  ============  ==========  ===========  ==============  ==================  =====================
delay_line      24         367.2        355 to 379    140.0       10.0         11,369          8,814               272,848
frame_aligner   24         818.8        808 to 831    75.0        0.0          11,215          19,651              269,160
frame_store     2          1066.5       1062 to 1071  106.0       0.0          15,129          2,133               30,259
link_partition  1          46.0         46 to 46      14.0        0.0          1,205           46                  1,205
partition_regs  1          1804.0       1804 to 1804  202.0       27.0         26,205          1,804               26,205
phase_tracker   24         568.7        563 to 631    53.0        0.0          7,757           13,648              186,173
reset_sync      1          6.0          6 to 6        2.0         0.0          167             6                   167
sram_2p_256x32  2          4.0          4 to 4        0.0         0.0          36              8                   73
total                                                 6,862       267                          46,110              786,089
==============  =========  ===========  ============  ==========  ===========  ==============  ==================  =====================

Per instance, the figures are means over the instances, and the range gives
the fewest and the most logic cells of one instance. The per-link units of
one link add up to 1,754.7 logic cells and 30,341 um2. With the shared units
spread over the 24 links, the partition spends 1,932 cells a link. The delay
lines differ by their group (``GROUP``, 0 to 3), which changes the constants
of the commit and display arithmetic. Tracker 9 maps to 631 cells against
563 to 568 for the other 23 from the same RTL, which is a variation of the
mapping.

The area here is computed from each cell type's area as Yosys prints it with
the most digits, so it is exact to 0.1 um2. ``cell_count.py`` sums the
hierarchy section's rounded totals (for example ``2.61E+04`` for the
``sg13g2_o21ai_1`` cells), which gives 785,970.9 um2 instead of 786,089 um2.

At the scan size, the 6,862 flip-flops take 435,764 um2, which is 55% of
the area. The combinational logic takes 342,089 um2, and the clock gates
take 8,236 um2.

Flip-flops by register
----------------------

Yosys names each flip-flop after its RTL register (``\frame_out[0]$_DFF_PN0_``),
so the flip-flops are grouped by that name without the bit index. Copies
counts the generate instances of a register (``g_pack[k]``). The tables
are of link 0's units and of store 0. Every instance of a unit has the same
flip-flops.

``phase_tracker``: the transition counters are half of the state.

===============  ======  ====
register         copies  bits
===============  ======  ====
counts           1       28
samples          1       8
bits             1       3
last_position    1       3
bit_count        1       2
pending_step     1       2
phase            1       2
step             1       2
first_position   1       1
previous_sample  1       1
word_valid       1       1
total                    53
===============  ======  ====

The output positions are held in four flip-flops, because synthesis removed
the constant and duplicate bits of ``first_position`` and
``last_position``.

``frame_aligner``: the error counter is the largest register.

==============  ======  ====
register        copies  bits
==============  ======  ====
error_count     1       16
candidates      1       8
frame_byte      1       8
history         1       7
drift           1       6
hunt_bits       1       6
anchor          1       5
frame_position  1       4
bit_offset      1       3
lock_offset     1       3
error_run       1       2
latest_status   1       2
anchor_pending  1       1
confirming      1       1
failed          1       1
frame_valid     1       1
locked          1       1
total                   75
==============  ======  ====

``delay_line``: the retiming entries (36 bits with their flags), the packing
bytes (32), the read words (``word_new`` and ``word_old``, 56 bits, with their
word numbers, 8) and the display byte (8).

=========================  ======  ====
register                   copies  bits
=========================  ======  ====
g_pack[k].pack_byte        4       32
g_retime[k].entry_byte     4       32
word_new                   1       32
word_old                   1       24
frame_out                  1       8
g_retime[k].entry_present  4       4
number_new                 1       4
number_old                 1       4
total                              140
=========================  ======  ====

``frame_store``: the write request and the read capture hold one SRAM word
each.

=============  ======  ====
register       copies  bits
=============  ======  ====
read_word      1       32
write_data     1       32
pending_addr   1       8
word_addr      1       8
write_addr     1       8
read_addr      1       7
fill_count     1       6
filled         1       1
pending_valid  1       1
read_request   1       1
word_valid     1       1
write_request  1       1
total                  106
=============  ======  ====

Bit 6 of the read and the write address always agree, and synthesis kept
one flip-flop for both.

``partition_regs``: the delays are 71% of the register slave's state.

===================  ======  ====
register             copies  bits
===================  ======  ====
g_link[k].delay_reg  24      144
reg_rdata            1       16
request_wdata        1       16
threshold            1       16
request_addr         1       7
access               1       1
reg_ack              1       1
request_write        1       1
total                        202
===================  ======  ====

Bits 31:16 of ``reg_rdata`` are always 0 and were removed.

Largest combinational cones
---------------------------

A cone is the set of combinational cells in the fan-in of a register's data
inputs, or of an output port, back to flip-flops, ports and clock gates
inside the module. Buffers are traced through but not counted. Shared
counts the cells of a cone that also belong to another cone. Every
combinational cell of the three units lies in some cone (row "all cones"),
so none of them is unused.

``phase_tracker`` of link 0, 515 combinational cells:

================  ====  =====  ======
register or port  bits  cells  shared
================  ====  =====  ======
phase             2     457    447
pending_step      2     448    447
counts            28    160    132
bits              3     33     16
bit_count         2     12     11
first_position    1     6      6
last_position     3     4      0
all cones               515
================  ====  =====  ======

The phase decision is the tracker's logic. ``phase`` and ``pending_step``
share 447 cells, which come from these statements:

- the four sums ``totals[k] = counts[k] + transitions[k] + transitions[k + 4]``
  (131 cells, shared with ``counts``)
- the busiest position ``leads``, six compares of two 7-bit totals
- ``edge_limit``, the total at ``edge_position`` plus ``HYSTERESIS``
- ``margin_met``, four compares of every total against ``edge_limit``
- ``decision``, from ``busiest - edge_position``

``phase`` adds ten cells for ``phase + decision``. Of the ``counts`` cone, 28
cells are its own, the clear ``window_end ? '0 : totals[k]``. ``bits``,
``bit_count`` and the positions come from the bit selection
(``samples[{1'b1, phase}]``, ``samples[{1'b0, phase}]``) and the slip cases
``slip_late`` and ``slip_early``.

``frame_aligner`` of link 0, 749 combinational cells:

================  ====  =====  ======
register or port  bits  cells  shared
================  ====  =====  ======
candidates        8     252    186
frame_byte        8     245    210
error_run         2     224    213
frame_position    4     216    198
locked            1     211    210
confirming        1     200    197
frame_valid       1     193    193
anchor_pending    1     167    166
lock_offset       3     165    155
failed            1     134    57
all cones               749
================  ====  =====  ======

Nine of the ten largest cones are the hunt and lock logic, and they overlap.
A core of 132 cells is shared by all nine. It checks the three
windows that end at each new bit (``window_fit``, marker and parity, and
``window_loopback``), forms their ``offsets`` and ``removal`` masks, splits
them at the round's end (``late``, ``removed_early``, ``removed_late``) and
decides ``lock_now``, ``at_lock``, ``locked_error`` and ``lose_lock``. On top
of that core:

- ``candidates`` has 66 cells of its own, for ``remaining`` and the update
  at the round's end and at loss of lock (``removed_after``)
- ``frame_byte`` has 35, the selection ``frame_next`` of one window of three
  with its status code
- ``lock_offset`` and ``confirming`` take ``single(remaining)`` and
  ``index_of(remaining)``

``failed`` is the counter and the threshold. Its 134 cells are the
saturating ``error_count_next`` (55 cells, shared with ``error_count``) and
the compare ``threshold != 16'd0 && error_count_next >= threshold`` (77).
Outside the ten largest, ``hunt_bits`` has 121 cells, ``error_count`` 99
(43 of its own, the increment's saturation and ``clear``), the port
``frame_tag`` 69 (``sample_time``, ``tag_offset`` and the sum with
``xing_count``) and ``drift`` 49 (``drift_sum`` and the wrap at
``DRIFT_LIMIT``). The split of shared cells by statement was read from
the groups of cones that use each cell. That split was made once by hand
and is not a table of the script.

``delay_line`` of link 0, 239 combinational cells:

===============================  ====  =====  ======
register or port                 bits  cells  shared
===============================  ====  =====  ======
frame_out                        8     168    2
g_pack[k].pack_byte              32    51     13
g_retime[k].entry_present        4     33     25
g_pack[k].u_pack_gate.enable     4     14     14
g_retime[k].u_entry_gate.enable  4     7      7
u_display_gate.enable            1     2      0
all cones                              239
===============================  ====  =====  ======

The display is 70% of the delay line's logic. ``frame_out`` comes from
``display_tag = xing_count + 6'd1 - delay`` and ``display_offset``, the two
word compares ``hit_new`` and ``hit_old``, and the byte select
``buffer_bytes[display_select]``, eight bytes wide with the empty byte,
gated by ``store_filled``. ``pack_byte`` is ``commit_byte``, one of the four
retiming entries, with ``retime_present[commit_entry]`` and ``failed``.
The presence flags and the gate enables decode ``frame_tag`` and
``commit_entry``.

Mapping
-------

The ABC script also sets the count. Each unit was read alone (clock gates
and the SRAM wrapper as black boxes, the store at 12 links) and mapped on
the slow library in two ways: with the project's script,
``abc -script $FLOW_HOME/scripts/abc_area.script -D 7352``, and with
Yosys' default ``abc -liberty``. The commands were::

    yosys -p "read_slang -D SYNTHESIS rtl/laf_pkg.sv STUBS rtl/UNIT.sv --top UNIT;
              hierarchy -top UNIT; synth -top UNIT; dfflibmap -liberty SLOW_LIB;
              ABC; opt_clean; stat -liberty SLOW_LIB"

STUBS declares ``clock_gate`` and ``sram_2p_256x32`` as black boxes, SLOW_LIB
is the slow corner's standard-cell Liberty, and ABC is one of the two
``abc`` commands.

================  ===========  ==============  ==============  ============  ====================
unit              netlist      alone, project  alone, default  default's     area with scan,
                  (run 46)     script          script          mux4 cells    netlist to default
================  ===========  ==============  ==============  ============  ====================
phase_tracker     568.7        559             368             6             7,757 to 6,761
frame_aligner     818.8        814             650             7             11,215 to 10,641
delay_line        367.2        382             295             8             11,061 to 10,764
frame_store       1066.5       1063            431             111           15,129 to 12,877
partition_regs    1804         1780            871             0             25,372 to 19,527
================  ===========  ==============  ==============  ============  ====================

Cells are logic cells without buffers and clock gates, and the areas leave
out the clock gates. The project's script reproduces the netlist within 4%
per unit, so the units alone stand for the partition. The default script
maps the same RTL to 20% to 60% fewer cells and 3% to 23% less area. Its
gain is largest where the logic is wide multiplexers. A 12-to-1 select of
32 bits alone maps to 884 cells with the project's script and 227 with the
default. Summed over the partition, with the rest as built, the default
mapping comes to about 33,600 logic cells and 731,000 um2. These are
estimates. The mapping was not timed, placed or run through the flow, and
the default script uses ``sg13g2_mux4_1``, which the project's script does
not.

Floors
------

The floor of a unit is the state that the specification needs, plus the
state and logic that the chosen microarchitecture needs beyond it. The
state is counted from the specification and the interface, section by
section. The logic is estimated from blocks, each mapped alone with the
default script (below), and from small glue counted by hand. The gap is the
built unit's logic cells less the floor. Figures are per instance, in logic
cells, without clock gates.

===============  ==========  =================  =====  ======  =====
unit             spec state  microarchitecture  floor  built   gap
===============  ==========  =================  =====  ======  =====
phase_tracker    51          2 + 309            362    568.7   207
frame_aligner    70          5 + 501            576    818.8   243
delay_line       140         0 + 127            267    367.2   100
frame_store      106         0 + 358            464    1066.5  603
partition_regs   162         40 + 431           633    1804    1,171
===============  ==========  =================  =====  ======  =====

``phase_tracker``
  The specification names the sample register and the previous sample 7
  (9 bits), the four 7-bit counters (28), the phase (2), the output
  register with up to three bits, their count, the first position and the
  step (11), and a flag that keeps the reset contents from passing bits
  (1). The microarchitecture adds ``pending_step``, which applies a step in
  the cycle after the decision. The logic is eight transition gates, four
  counters with clear (88), the busiest of four totals (91), the edge's
  total plus 4 (16), four margin compares (76) and about 30 cells of
  decision and bit selection. The specification's rule needs one margin
  compare, of the busiest total. The RTL compares all four to keep the
  argmax out of the one-cycle loop, at about 50 cells more. The unit alone
  maps to 368 cells with the default script, 6 above the floor, so the gap
  is the mapping.

``frame_aligner``
  The specification names the bit history and the bit count modulo 8 (10
  bits), the candidates, the round's bit count, the previous round's offset
  and its flag (18), the lock and the run of errors (3), the error counter
  and the mask (17), the anchor and the drift (11), the frame register (9)
  and the latest status for ``LINK_CFG`` (2). The microarchitecture adds
  the frame's position for the tag one cycle later (4) and
  ``anchor_pending`` (1). The logic is three window checks (29), offsets,
  removal masks and the candidate update (79), the single-candidate and
  lock tests (46), the frame and position select (44), the shifts and
  counts of the hunt (48), the error counter (59), the threshold compare
  (59), the tag and drift (119), and the status and the register enables
  (18), with 151 of the 501 cells counted by hand. The unit alone maps to
  650 cells with the default script, so 169 cells of the gap are the
  mapping and 74 are logic beyond the blocks.

``delay_line``
  The specification's Delay line section fixes the retiming buffer (four
  bytes and flags, 36 bits), the packing register (32), the unpacking buffer
  of seven bytes with both word numbers (64) and the frame output register
  (8), so the floor takes all 140 flip-flops as given. The logic is the
  commit select (18), the entry and packing decodes (32), the display (75),
  which is the tag difference, two word compares and an eight-byte select,
  and the display's gate enable (2). The unit alone maps to 295 cells with
  the default script, so 72 cells of the gap are the mapping and 28 are
  glue.

``frame_store``
  The specification names the write request register (41 bits), the read
  request (9), the two capture stages of the read (50) and the fill count
  (7). Synthesis shares one address bit, which leaves 106. The logic is the
  selection of one of 12 packing words for the write (227), the selection
  and subtraction of the read link's delay (72), the slot and address
  arithmetic, the unpack decode and the fill count (59). The unit alone
  maps to 431 cells with the default script, under this floor, so the block
  estimate is high by about 10% here. The whole gap is the mapping, and the
  12-way select of the write word alone maps to 657 cells more with the
  project's script.

``partition_regs``
  The interface needs the 24 delays (144 bits), the threshold (16) and two
  handshake stages that give ``reg_ack`` two cycles after ``reg_req`` (2).
  The RTL also captures the request (24), which the bus holds until the
  acknowledge, and registers the read data (16). The logic is the read
  select of 24 links' 28 bits (326) with the final select by register
  (32), the write decodes of the 24 links (48), the delay clamp (15) and the
  threshold decode and handshake (10). The unit alone maps to 871 cells
  with the default script, so 933 cells of the gap are the mapping and 238
  are logic beyond the blocks. The RTL writes the read select as a compare
  of ``request_link`` with every link in turn.

For the partition, the floors add up to 30,808 logic cells (24 links of
1,205, the stores, the slave, the clock gates and the top's glue as built),
against 46,377 built. The netlist holds 208 flip-flops more than the
specification names. They are ``pending_step``, ``frame_position`` and
``anchor_pending`` in every link, and the slave's request and read data
registers. With the 6,862 flip-flops at scan size, the
area target of 632,000 um2 leaves 196,236 um2 for the combinational logic
and the clock gates, against 350,325 um2 in the netlist.

Estimates
~~~~~~~~~

Each block was written as a small combinational module and mapped alone on
the slow library, with no timing, in logic cells:

========================================================  ==============  ==============
block                                                     default script  project script
========================================================  ==============  ==============
7-bit count plus two 1-bit inputs, with clear             22              32
busiest of four 7-bit counts, ties to the lower           91              124
one of four 7-bit counts, plus 4                          16              59
7-bit count against an 8-bit limit (>=)                   19              28
16-bit compare (>=)                                       51              67
16-bit saturating increment                               43              56
8-bit window against a constant                           5               10
8-bit parity                                              7               15
3-bit compare (==), 4-bit compare (==)                    4, 5            5, 7
3-to-8 decode with enable                                 13              17
one bit of eight set, and its index                       16              29
three 3-bit sums with constants                           8               13
3-bit sum, 6-bit sum with a 2-bit count                   9, 14           18, 19
10-bit stream shifted by 0 to 3, low 7 bits               7               50
7-bit sum of three terms, signed                          57              88
6-bit drift plus a step, wrapped at 16                    37              48
6-bit difference plus 1                                   29              34
one of three bytes (one-hot), four bytes, eight bytes     24, 8, 24       32, 73, 173
one of 12 words of 32 bits                                227             884
one of 24 words of 28 bits                                326             1,585
========================================================  ==============  ==============

The hand counts cover decodes of a few bits, enables and small selects. The
floors are estimates. The frame store's case shows that they can be off
by about 10%.

Failure check
-------------

The script stops with a message and exit status 1 when it cannot count.
A copy of the statistics cut after 4,000 lines, one with a module's section
removed and one with a changed cell line gave::

    unit_area: /tmp/synth_stat_truncated.txt: no design hierarchy section
    unit_area: no statistics section for partition_regs$link_partition.u_regs
    unit_area: /tmp/synth_stat_bad_line.txt:4555: cannot parse: 1   12.701   sg13g2_a21o_1 x

A missing file gives ``No such file or directory`` and status 1 as well.

Not measured
------------

The mapping of the units alone with the default script was not timed or
placed. The floors' logic is an estimate from blocks and hand counts, not a
synthesis of a minimal design. Only link 0's units and store 0 were traced
by cone and by register. Area floors were not derived, apart from the scan
area of the flip-flops.

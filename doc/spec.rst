Sesheke-LAF specification
=========================

Sesheke-LAF is the fast-OR link alignment frontend of a pixel trigger
concentrator. It receives the serial fast-OR links of the 128 front-end chips
of one detector sector, recovers one frame per link and bunch crossing, delays
each link by a programmed number of crossings so that all links line up, and
presents the aligned 768-bit chip map to the trigger logic once per crossing.
It is built in IHP SG13G2 as four identical hardened link partitions and a
top level, at a core clock of 136 MHz.

The ports and registers are specified in the Sesheke-LAF interface. The
floorplan, clock tree and power grid are derived in the Sesheke-LAF
implementation plan, and the port budgets in Timing budgets.

Rates and sizes
---------------

========================  ==========================================
quantity                  value
========================  ==========================================
core clock ``core_clk``   136 MHz, period 7.352 ns
bunch crossing            every fourth core cycle (29.41 ns)
link rate                 272 Mb/s, two bits per core cycle
samples                   four per bit, eight per core cycle
frame                     8 bits, one per crossing
links per partition N     24 (``LINKS_PER_PARTITION`` in ``laf_pkg``)
links                     4N = 96
chip map                  6 bits and a 2-bit status per link (576 and
                          192 bits)
fabric clock ``hclk``     50 MHz, asynchronous to ``core_clk``
scan shift                25 MHz on both clocks
========================  ==========================================

The link count per partition was chosen from 24 to 32 by trial synthesis,
as the value that comes nearest the planned 17,000 cells per partition. At
32 links a partition synthesised to about 64,000 logic cells, so 24 links
were chosen and the chip serves 96 links. The trial is recorded in the run
records. The requirements accept 24 to 40 links, but they also fix eight
256x32 SRAMs. One SRAM has one write port and 256 words, and each link needs
16 words (64 crossings, see `Delay line`_) and one write slot in every 16
cycles, so one SRAM serves at most 16 links and a partition at most 32.
Values from 33 to 40 cannot be built with eight SRAMs. Both stores of a
partition are always present. Store 0 takes links 0 to ceil(N/2) - 1 and
store 1 the rest.

Frame format and link status
----------------------------

Each front-end chip sends one 8-bit frame per crossing, first bit first.

===  ============  ===========================================
bit  name          meaning
===  ============  ===========================================
0-5  f0 to f5      fast-OR bits, f0 sent first
6    marker        1 in a data frame, 0 in the loopback frame
7    parity        makes the number of ones in the frame odd
===  ============  ===========================================

An idle data frame is 0x40. The loopback frame is f0 to f5 = 1, 0, 1, 0, 1, 0
with marker 0 and parity 0 (0x15). A data frame always has marker 1, so no
combination of fast-OR bits can be taken for the loopback frame. The
front-end chips send the loopback frame once when they receive the loopback
command that the trigger logic forwards after ``cal_trigger``.

Every link carries a 2-bit status with each crossing.

====  =============  ==================================================
code  name           meaning
====  =============  ==================================================
00    no data        link not locked, no frame for the crossing, frame
                     with an error, or the crossing is not available
01    valid          a good data frame
10    test pattern   the loopback frame
11    failed         the link is masked after too many errors
====  =============  ==================================================

The map passes fast-OR bits only for valid links. For every other status the
six map bits of the link are 0.

Crossing timing
---------------

``bx_strobe`` is high in the first cycle of every crossing. The crossing
timer (``bunch_timer``) registers it and keeps a 2-bit crossing phase that
counts 0 to 3. A strobe in the cycle where the phase would be 0 confirms the
timing. A strobe at any other phase re-phases the timer, so that the phase
restarts at 0 there and the crossing before it is cut short. Without a strobe
the phase keeps counting, so the timer free-runs if the strobe stops. Every
re-phase sets the sticky ``REPHASED`` status bit.

The following cycle numbers refer to the top-level pins. A sample word at
``phy_sample`` in cycle c belongs to the crossing that contains cycle c. The
timer drives ``xing_phase`` to all partitions two cycles later, so
``xing_phase`` in cycle c + 2 is the phase of pin cycle c. ``xing_rephase`` is
high in the cycle in which ``xing_phase`` shows the 0 of a re-phased crossing.
``xing_phase`` and ``xing_rephase`` come from registers at the top.

Each partition numbers crossings with its own 6-bit counter, which is 0 after
reset and advances when ``xing_phase`` is 0 at its port, so on the
registered phase the crossing of pin cycle r (section Resets, Start-up) is
partition crossing 1. Its own reset does not enter the crossing timing, so
partitions that leave reset in different cycles still agree on the phase.

The chip map for crossing Y appears at the pins three cycles after the first
pin cycle of Y, and ``map_strobe`` is high in that first map cycle. With the
strobe in cycle c, the map of that crossing is driven in cycles c + 3 to
c + 6.

Phase tracker
-------------

The phase tracker of each link registers the eight samples of the link in
every cycle. Sample 0 is the earliest.

Transitions
  A transition at sample i (0 to 7) is a difference between sample i and the
  sample before it (for i = 0, sample 7 of the previous word). It counts for
  position i mod 4. Each link counts the transitions of each position in a
  6-bit counter. The counters are kept by their offset from the phase, which
  moves only when they restart, so the edge position's count is always
  offset 2. A count gains at most two a cycle over a 32-cycle window,
  so a stored count holds at most 62, and only the totals of a window's
  last cycle, which are never stored, reach 64.

Phase
  The phase p (0 to 3) is the sample position at which bits are taken. In a
  normal cycle the tracker passes two bits, sample p and sample p + 4. Edges
  are then expected at position e = (p + 2) mod 4. The phase resets to 0.

Decision
  A window is 32 cycles long and is counted by one counter for the whole
  partition, which is 0 in the first cycle after reset. In the last cycle of a window the counts, including the
  transitions of that cycle's sample word, decide the phase for the next
  cycle, and all counters then restart from 0. Let b be the busiest position,
  ties going to e and then to the lowest position. If b = e, or if
  count(b) < count(e) + 4, the phase stays. If b = e + 1 or b = e + 2 (mod 4)
  the phase steps to p + 1 (mod 4). If b = e - 1 (mod 4) the phase steps to
  p - 1 (mod 4). A phase therefore moves by one position at most per window,
  and a tracker that starts opposite the eye reaches it in two windows. The
  margin of 4 is the hysteresis.

Slips
  A step from phase 3 to phase 0 moves the sampling point one sample later,
  into the next cycle, so sample 0 of the next word is the bit just taken at
  sample 7. In that cycle the tracker passes one bit (sample 4). A step from
  phase 0 to phase 3 moves the sampling point one sample earlier, so the bit
  at sample 7 of the previous word has not been taken. In that cycle the
  tracker passes three bits (sample 7 of the previous word, then samples 3
  and 7). Steps between other phases pass two bits at the new positions. The
  bit stream to the aligner therefore has no repeated and no missing bit.

Output
  The tracker's output register holds 1, 2 or 3 bits, their count, and the
  sample position of each bit, -1 to 7, where -1 is sample 7 of the previous
  word. It also passes the direction of a phase step (+1, -1 or 0). The
  decision loop, from the sample register through the counts to the phase
  register, closes in one cycle. The sample register's reset contents pass
  no bits, and the first word after reset is compared with a previous sample
  7 of 0.

Frame aligner and checker
-------------------------

The aligner shifts the tracker's bits into a register and counts them modulo
8. Each arriving bit completes one 8-bit window, and the window's offset is
the bit count modulo 8 after that bit.

Hunt
  The hunt runs in rounds of 64 bits (eight frames). Each round starts with
  all eight offsets as candidates, and each window whose marker is not 1 or
  whose parity is even removes its offset. The aligner locks when two
  consecutive rounds both end with exactly one candidate, and it is the same
  offset. The shift register is cleared at reset. A round that starts with the
  cleared register, from a link that has just started or from a loss of lock
  can leave a single wrong offset, and the second round does not repeat it. A
  link whose frames are the same in every crossing (a stuck fast-OR bit, for
  example) keeps several candidates and never locks, which is safer than a
  lock at a wrong offset. Rounds start at reset and at loss of lock, and a
  link locks at the earliest after 128 bits (16 crossings). While hunting, the
  link status is no data. A loopback frame in a round removes the true offset
  from that round, so a link that receives loopback frames more often than
  every eighth crossing does not lock.

Lock
  When locked, the window at the locked offset is a frame. A frame with
  marker 1 and odd parity is good, and its status is valid. The loopback
  frame (0x15) is good, with status test pattern. Every other frame is an
  error. It is stored as no data, adds one to the link's 16-bit error
  counter, which saturates, and adds one to a count of consecutive errors. A
  good frame clears that count. Four consecutive errors end the lock, and
  the hunt starts again.

Masking
  When the error counter reaches the partition's threshold (``THRESHOLD``,
  reset value 64; 0 turns masking off), the link is masked and its status is
  failed in every crossing committed from then on. The error is counted at the
  edge that writes the frame's retiming entry, and every later commit shows
  failed. Because the mask acts at the commit, up to three crossings before
  the tag of the frame that reached the threshold can also show failed. Only a
  write to the link's ``LINK_ERR`` register clears the counter and the mask.
  Lock and hunt go on while the link is masked.

Frame tagging
  Each frame is tagged with a crossing number. At lock, the tag is the
  crossing in which the frame's last bit was sampled at the pins, and the
  aligner records that sample's position in the crossing as the anchor a (0
  to 31, eight samples per cycle). From then on, the aligner adds every phase
  step of the tracker to a drift count s. If s would reach +17 it becomes
  -15, and if it would reach -17 it becomes +15. A frame whose last bit was
  sampled at position u (-1 to 31) of crossing X is tagged

      T = X + floor((u - s + 16 - a) / 32).

  The tag of each frame is then one more than the tag of the frame before,
  however the phase moves, until the drift has reached half a crossing (16
  samples, 14.7 ns). At that point the tags jump by one crossing, so that a
  crossing gets no frame (drift to later samples) or two (drift to earlier
  samples). A slow drift of up to 16 samples leaves every link aligned.

Delay line
----------

The delay line of link L shows the frame tagged T on the map in crossing
T + d, where d is the link's programmed delay (``LINK_CFG``, 16 to 56
crossings, reset value 32). The latency from a frame's last sample at the
pins to its bits at the map pins is therefore exactly d crossings at lock.
Each crossing's stored byte holds the six fast-OR bits and the status in
bits 7:6, so the status is delayed with the bits.

Retiming
  The aligner writes each frame into one of four entries of a retiming
  buffer, entry T mod 4, with a presence flag. An entry holds bits 6:0 of
  the frame. The aligner makes only three kinds of frame (valid, test
  pattern and no data as 0), so bit 7 is rebuilt at the commit as bit 0
  with bit 6 clear. In the first cycle of
  crossing T + 3 the entry of tag T is committed into the packing register,
  and its flag is cleared. An entry without a frame commits as no data (bits
  0). A second frame with the same tag replaces the first, so the later one
  is kept. A masked link commits status failed with bits 0. A frame tagged T
  reaches the buffer at most 1.5 crossings plus four cycles after the start
  of T, and a frame tagged T + 4 arrives at the earliest in the third cycle
  of crossing T + 3, after the commit.

Packing
  Link j of a store (j = 0 to 15) has group g = j mod 4 and slot q = j div 4.
  Its words start at tags T with T mod 4 = g, so four links of a store
  complete a word in every crossing. Byte k of a word is tag 4n + g + k,
  where n is the word number, modulo 16. The committed byte of tag T goes to
  byte (T - g) mod 4 of the link's packing register.

Writes
  A word completes when its byte 3 is committed, in crossing X with
  X mod 4 = (g + 2) mod 4. The store loads the link's packing register into
  its write request register q + 1 cycles after that commit, and the SRAM
  writes it at the next clock edge, at address 16j + n. The next commit into
  byte 0 comes four cycles after the completing one, at the same edge as the
  latest request load, which still takes the old byte.

Reads
  Link j is read in crossing X_r with X_r mod 4 = g, at the SRAM edge that
  ends cycle q of that crossing. The address is the word that holds tag
  X_r + 5 - d. The address is formed in the cycle before that edge, from the
  delay of that cycle. The read data is captured one cycle later, and moved
  into the link's unpacking buffer one cycle after that. On that move, bytes 1
  to 3 of the old word are kept as the previous word, so the buffer holds
  seven bytes, with the word numbers of both words.

Display
  The frame output register of link L is loaded in the cycle in which
  ``xing_phase`` is 3, with the byte of tag Y - d for the crossing Y that
  begins next. Four reads apart, the buffer always holds the four tags that
  the displays between two reads need. If the byte's word is not in the
  buffer, which happens for a few crossings after a delay write, the link
  shows no data for that crossing.

Fill
  Each store counts crossings after reset and after every re-phase, up to
  64, and while the count is below 64 every link of the store shows no
  data. At the pins, with the crossing that contains the first cycle of
  ``core_rst_n`` high taken as crossing 0, the map shows no data in crossings
  0 to 63 after reset. After a re-phase it shows no data in the re-phased
  crossing and the 64 crossings that follow it. The SRAM holds unknown data
  after power-up, and after a re-phase some write slots have been lost, so
  its words are not trusted until all 16 of every link have been written
  again.

Collisions
  A link's read slot lies in a crossing with X mod 4 = g and its write slot
  in a crossing with X mod 4 = g + 2 or g + 3. One SRAM port A edge and one
  port B edge happen in every cycle, and a word is never read at the edge at
  which it is written, since two slots in the same cycle always belong to
  different links.

Latency
~~~~~~~

The table follows one frame of tag T through a partition at steady crossing
timing. Cycle 0 is the first pin cycle of crossing T, and each entry is the
latest cycle in which the step can happen. A frame tagged T has its last
sample at the pins between sample time 32T - 16 and 32T + 47, since the
anchor is at most 31 and the drift at most 16.

=================================================  =================
step                                               cycle, at latest
=================================================  =================
last sample at the pins (sample time 32T + 47)     5
sample register                                    6
tracker output register                            7
aligner frame register, tag computed               8
retiming entry written                             9
commit of tag T (first cycle of crossing T + 3     15
at the partition's registered phase)
last byte of T's word committed (T first in word)  27
write request register loaded (slot q = 3)         31
SRAM write edge                                    32
=================================================  =================

A frame tagged T + 4 reaches the retiming buffer in cycle 18 at the
earliest, after the commit of T in cycle 15.

The read that fetches a word with first tag F happens at the edge ending
cycle 4X_r + 3 + q with X_r >= F + d - 5, so at cycle 4F + 4d - 17 at the
earliest. The same word is written at the latest at the edge ending cycle
4F + 32. The read follows the write by at least 4d - 49 cycles, 15 cycles at
d = 16, so delays down to 13 would work. The word is overwritten when the
word with first tag F + 64 is written, at cycle 4F + 4 x 67 + 17 at the
earliest, which is 287 - 4d cycles after the latest read of it, so
delays up to 71 would work. The register range of 16 to 56 leaves three
crossings of margin at the short end and fifteen at the long end.

The display of crossing Y = T + d loads the frame output register at the
end of cycle 4Y + 1, the map register at the end of cycle 4Y + 2, and the map
is at the pins from cycle 4Y + 3, which is the third cycle after the first
pin cycle of crossing Y, as stated under `Crossing timing`_.

Map assembler
-------------

At the top, in the cycle in which the timer's phase register is 0, the map
assembler loads the map register from the partitions' frame outputs and sets
``map_strobe`` for the next cycle. Each map bit is the frame bit ANDed with
the inverse of its ``MASK`` bit and with the link's status being valid.
``map_status`` is the link's status, unmasked. In the crossing that starts
with a re-phase, every link shows no data, since the partitions' outputs
still hold the crossing before the cut.

Around a shortened crossing the map is held for fewer than four cycles, and
``map_strobe`` marks each load. After a re-phase the stores restart their
fill count, so every link shows no data for 64 crossings.

Calibration engine
------------------

A calibration starts on ``cal_start`` (high in any cycle while idle) or on a
write of 1 to ``CTRL.CAL_GO``. A start while a calibration runs is ignored.
Both in the same cycle start one calibration. ``cal_start`` passes a port
register first, so it is the registered pin that meets the register write.
One cycle after the start all arrival results are set to 255.
``cal_trigger`` rises with the first ``map_strobe`` whose map is loaded after
the start, and is high for that map crossing K (until the next
``map_strobe``).

For each link the engine then records the number of map crossings from K to
the first later map crossing whose ``map_status`` shows test pattern: 1 to
254. A link not seen within 254 crossings keeps 255, which means not seen.
The calibration ends, and ``STATUS.CAL_BUSY`` falls, when every link has been
seen or 254 crossings have passed. ``STATUS.CAL_BUSY`` falls at the end of
the ``map_strobe`` cycle of crossing K + 254, or two cycles after the end of
the ``map_strobe`` cycle of the map in which the last link is seen. A start in
a later cycle is taken.

The recorded number is the round trip to the front-end chip plus the link's
programmed delay. Software then programs the delays so that all links show
the same crossing.

Register access
---------------

The AHB-Lite slave runs on ``hclk``. Every transfer to a mapped register
becomes one register transaction in the core domain. The slave holds the
address, write data and direction, toggles a request signal, and waits in the
data phase with ``HREADYOUT`` low until the core domain toggles its
acknowledge, which carries the read data and the response. The request is
synchronised by two flip-flops and registered once more in the core domain,
and the acknowledge likewise in the hclk domain. The extra stage ensures that
a toggle caused by a reset of the other domain is never seen before that
reset's own flag (below).

The core side decodes the address. Top registers are answered at once.
Partition registers are passed on the partition's register bus, which
acknowledges within four cycles. Unmapped addresses get an ERROR response.
The hclk side answers a transfer with a size other than 32 bits or an
unaligned address with ERROR, without a core transaction.

Resets
------

``core_rst_n`` and ``hresetn`` are active low. Each is asserted
asynchronously and released through a two-flop synchroniser in its own
domain, in the top and in each partition. In test mode the synchronisers pass
the pin straight through, so that scan controls every reset.

Each reset also reaches the other domain through a two-flop synchroniser,
for assertion as well as release. The result is a synchronous flag there, so
no register of one domain is ever reset asynchronously by the other domain's
reset.

Core reset alone
  Every core register, in the top and in the partitions, returns to its reset
  value. The hclk side raises its core-in-reset flag two or three hclk cycles
  after the pin falls. An access outstanding at that moment ends with ERROR,
  unless the core domain had already answered it, which can happen when the
  pin falls in the last three hclk cycles of the access. An access that ends
  with ERROR this way may already have been done by the core domain. Its
  register effect is then cleared by the reset, but a ``cal_trigger`` that a
  CAL_GO write had already started is not withdrawn. Every later access
  gets ERROR until the flag falls, two or three hclk cycles after the pin
  rises. While the flag is high the hclk side clears its request toggle, so
  both halves of the handshake agree when the core leaves reset. The core
  side acts on a request two core cycles after it captures it, and the hclk
  side answers three hclk cycles after it takes the acknowledge, so that a
  reset of the other domain in between can never leave a mixed command or a
  corrupted answer.

AHB reset alone
  The hclk side returns to idle at once (``HREADYOUT`` high, ``HRESP`` OKAY).
  The core domain sees the flag two or three core cycles later and clears its
  half of the handshake. A register transaction that the core side has already
  started completes, so a register write is done whole or not at all, and a
  register never holds a mix of old and new bits. Core registers keep their
  values. The slave's logic leaves reset at the second hclk edge after
  ``hresetn`` rises, and a transfer must not start before the third edge,
  since the slave cannot see it. The core-in-reset flag comes out of a bus
  reset clear and has seen the pin two cycles later. A transfer taken before
  then waits in its data phase until the flag is valid, and then ends with
  ERROR and no effect if the core is in reset, or is done normally.

Both together
  Both domains are cleared, and the handshake starts from idle.

Start-up
  The pins' reset releases the logic behind each synchroniser two cycles of
  its clock after ``core_rst_n`` (or ``hresetn``) rises. If ``core_rst_n``
  is high from pin cycle r on, the crossing timer, the partitions' window
  counters, crossing counters and aligners all start from 0 in cycle r + 2.
  The timer's phase register then counts from 0 in that cycle as if a strobe
  had come two cycles earlier. A strobe in pin cycles r and r + 1 is
  ignored. Every link starts hunting, every store starts its fill count, and
  the map shows no data until the fill count has reached 64. A release near
  a clock edge can reach the synchronisers one cycle apart, and a
  partition's first data crossing is then 63 or 65.

Minimum length
  Each reset must be held low for at least four hclk cycles (80 ns), which
  covers the two-flop synchroniser into the slower clock with margin.
  Shorter pulses are not supported.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq``). Each partition has
four chains, and the top has three chains on ``core_clk`` and one on
``hclk``, so no chain changes clock. ``scan_in`` and ``scan_out`` at the top
carry chains 0 to 15 of the partitions (partition p, chain k at 4p + k), then
the top's core chains at 16 to 18 and its hclk chain at 19. No chain ends on
the first stage of a synchroniser.

Register groups that load at most once per crossing (the map registers, the
packing and unpacking buffers, the frame output registers, the arrival
results and the configuration registers) are clocked through ``clock_gate``
(``sg13g2_slgcp_1``), whose test enable is ``scan_en``, so that shift clocks
every register.

In test mode (``test_mode`` = 1) both SRAM enables are held off, so shift
and capture never write or read the memories. The modes are ``func``
(``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, both clocks at
40 ns).

Verification
------------

A Python reference model implements this specification cycle by cycle at
the pins. The self-checking bench (tb/) drives link
sources with phase offsets, drift through both wrap directions, bit errors,
loss and regain of lock, the loopback frame with a round trip per link, an
AHB-Lite master, and a scoreboard. Its assertions cover the store's
invariants: no word is read at the edge at which it is written, no retiming
entry or packing byte is overwritten before it is used, and every frame
reaches the map exactly d crossings after its tag. A second testbench
(``link_partition_tb``) drives one partition from the model's cases and
compares its frame outputs and status with the model in every cycle, which
shows loads that the map's sampling hides.

Layer RC correlation
~~~~~~~~~~~~~~~~~~~~

The layer table is judged on each routed level against the sign-off
command's extraction of the same layout. Every signal and clock net whose
routed centre line is longer than 100 um is counted. Its estimate is the sum,
over the routing layers, of its routed length on each layer times that
layer's capacitance per micron in the table that the flow uses for the
level. The estimate is compared with the net's total extracted capacitance,
ground and coupling together, without pin capacitance. A net is within
tolerance when the two differ by at most 10% of the extracted value, and a
level meets the target when at least 90% of its counted nets are within
tolerance. The typical table is held to the nominal extraction, and the slow
and fast tables to that extraction scaled by 1.12 and 0.88, as sign-off
scales it. The table gives vias resistance only, so they add nothing to the
estimate.

Design freeze
-------------

The RTL is frozen as of the first pass through layout at both levels. That
pass called for no RTL change, so the frozen RTL is that of commit 4fa8a0a.
From here on an RTL change needs a reason from a report, a review finding
or a failing test, and the change is recorded with that reason.

The freeze fixes the outlines derived in the implementation plan (sections
Partition floorplan and Top floorplan):

==================  ======================  ======================================
level               outline (um)            derived from
==================  ======================  ======================================
``link_partition``  1209.60 x 1451.52       cell area at 24 links, 52% utilization,
                                            1.2:1
``sesheke_laf``     4989.60 x 1663.20       partition row, channels, keep-out, 3:1
==================  ======================  ======================================

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===============================================  ===============================
change                 reason                                           effect on the netlist
=====================  ===============================================  ===============================
partition assertions   Sign-off's gate-level simulation of the top      none: the synthesized partition
                       failed all 24 runs on ``window_bounded`` at the  netlist is unchanged
                       first clock edge. The partitions are simulated
                       as RTL from random register values there, and
                       the assertions sampled them before any reset
                       had acted. The invariants of the phase tracker,
                       frame aligner, delay line and frame store now
                       hold from the first reset on, and not during
                       reset.
read path assertion    The top missed setup by 0.294 ns at sign-off     none: the assertion is for
                       (run 16) on the register read path, from         simulation only
                       ``command_addr`` through the mask readback to
                       ``ack_rdata``, and lost 0.30 to 0.58 ns there
                       between global route and extraction. The path
                       is given two cycles in the SDC, since the
                       command is loaded in IDLE and answered from
                       EXEC or PART at least three cycles later. The
                       assertion ``command_held`` in ``core_regs``
                       checks that the address has held for the two
                       cycles before every answer.
fill after reset       The bench's exact check of the hunt failed the   the partition's fill count
                       runs ``phases``, ``delays`` and ``model_case``:  loses one enable term and one
                       after reset the map showed no data in crossing   register
                       64 too (link 1 at delay 16, and every link
                       whose first locked frame falls there). The
                       store treated the first crossing after reset
                       as a re-phased one and did not count it. It now
                       counts the crossing of the release, as section
                       Delay line, Fill specifies.
display after a cut    The partition's case ``partition_cut`` failed    one input more on each delay
                       in cycles 1007 to 1009. A re-phase ended a       line, the pin's phase, and a
                       crossing after phase 2, and every link's frame   compare of it in place of the
                       outputs changed at the end of the re-phased      registered phase's
                       cycle, three cycles before the model, which
                       holds them until the end of a cycle with phase
                       3 (section Delay line, Display). The delay
                       lines loaded after a registered phase of 2,
                       which a re-phase does not undo. They now load
                       in the cycle in which ``xing_phase`` is 3, as
                       that section states. The map never showed the
                       load, since it shows no data in the re-phased
                       crossing.
mapping                Release 1.3's partition held 46,377 logic        partition 46,377 to 33,409
                       cells against 34,000 (run 47). The stock ABC     logic cells, top 10,809 to
                       area script mapped wide selects into trees of    7,150; RTL unchanged
                       two-input cells. Synthesis now maps with
                       Yosys' own script for a Liberty library.
tracker counts         The edge select, the six pairwise compares and   53 to 49 flip-flops and 377 to
                       the four margin compares were 447 of the         295 logic cells a link
                       tracker's 515 combinational cells (run 47). The
                       counts are kept by their offset from the
                       phase, so the edge count is always offset 2,
                       and in 6 bits (section Phase tracker).
retiming entries       The delay line's 140 flip-flops were the         140 to 136 flip-flops a link
                       largest share of the area (run 47). An entry
                       keeps bits 6:0, and bit 7 is rebuilt at the
                       commit (section Delay line, Retiming).
aligner windows        The hunt checked three windows for a frame and   648 to 601 logic cells a link
                       formed three offsets by addition (run 47).
                       Only the window at the locked offset is taken
                       for the frame, offsets are compared without
                       adders, and the lock test encodes the single
                       candidate with an OR.
store selects          The write word and the read delay were picked    store area 12,837 to
                       through a subtraction and a padded 16-slot       11,104 um2 each
                       array (run 47). Each link's term is now
                       decoded from the registered phase and count.
=====================  ===============================================  ===============================

Sesheke-LAF interface
=====================

This is what is seen at the ports and registers of Sesheke-LAF, given fully
enough to verify the design from. N is ``LINKS_PER_PARTITION`` (24). The
behaviour behind the ports is in the Sesheke-LAF specification.

Top-level ports
---------------

Input budgets count from the clock edge at the pins before the cycle named.
Outputs change only after a rising edge of their clock.

==============  ===  ========  ========  ==============================================
port            dir  width     clock     function
==============  ===  ========  ========  ==============================================
core_clk        in   1                   core clock, 136 MHz
core_rst_n      in   1                   core reset, active low, asynchronous assertion
phy_sample      in   32N       core_clk  eight samples per link and cycle; link L uses
                                         bits 8L+7:8L, bit 8L is the earliest sample
bx_strobe       in   1         core_clk  high in the first cycle of every crossing
cal_start       in   1         core_clk  starts a calibration when high while idle
cal_trigger     out  1         core_clk  high for one map crossing at a calibration start
map_bits        out  24N       core_clk  chip map, bits 6L+5:6L for link L (f0 in 6L)
map_status      out  8N        core_clk  link status, bits 2L+1:2L for link L
map_strobe      out  1         core_clk  high in the first cycle of each crossing's map
hclk            in   1                   AHB clock, 50 MHz
hresetn         in   1                   AHB reset, active low, asynchronous assertion
hsel            in   1         hclk      AHB-Lite slave select
haddr           in   32        hclk      byte address; bits 11:0 are decoded
htrans          in   2         hclk      transfer type
hwrite          in   1         hclk      write
hsize           in   3         hclk      transfer size; only 32 bits (010) is accepted
hwdata          in   32        hclk      write data
hready          in   1         hclk      previous transfer has ended
hrdata          out  32        hclk      read data
hreadyout       out  1         hclk      transfer done
hresp           out  1         hclk      1 for ERROR
scan_en         in   1         both      scan shift enable
test_mode       in   1         both      test mode: reset bypass, SRAMs off
scan_in         in   20        both      chain inputs (see the specification)
scan_out        out  20        both      chain outputs
==============  ===  ========  ========  ==============================================

``scan_out`` shows the last flip-flop of each chain outside shift. Some
chains end on an SRAM read capture register, so ``scan_out`` can be unknown
after reset until the stores have been written. It carries no function
outside the shift mode.

A sample word at ``phy_sample`` in cycle c belongs to the crossing that
contains cycle c. The map of crossing Y is driven from the third cycle after
the first cycle of Y until the next map. A frame whose last sample was at the
pins in crossing T when its link locked appears in map crossing T + d, where
d is the link's delay.

Partition ports
---------------

``link_partition`` is hardened and instantiated four times as ``u_part0`` to
``u_part3``, in link order from west to east. Partition p serves links Np to
Np + N - 1.

==============  ===  ========  =====================================================
port            dir  width     function
==============  ===  ========  =====================================================
core_clk        in   1         core clock
core_rst_n      in   1         core reset, active low (the top's pin)
sample_in       in   8N        the partition's slice of ``phy_sample``, same cycle
xing_phase      in   2         crossing phase of the sample word at ``sample_in``
                               two cycles earlier
xing_rephase    in   1         high with the phase 0 of a re-phased crossing
frame_bits      out  6N        fast-OR bits of the displayed crossing
frame_status    out  2N        status of the displayed crossing
reg_req         in   1         register request, held until ``reg_ack``
reg_write       in   1         1 for a write, held with ``reg_req``
reg_addr        in   7         word address, held with ``reg_req``
reg_wdata       in   32        write data, held with ``reg_req``
reg_rdata       out  32        read data, valid while ``reg_ack`` is high
reg_ack         out  1         high for one cycle per request
scan_en         in   1         scan shift enable
test_mode       in   1         test mode
scan_in         in   4         chain inputs
scan_out        out  4         chain outputs
==============  ===  ========  =====================================================

``frame_bits`` and ``frame_status`` change at the end of each cycle in which
``xing_phase`` is 3, and then hold the display of the crossing whose phase 0
``xing_phase`` shows next. ``reg_ack`` comes two cycles after ``reg_req``
rises. ``reg_req`` falls in the cycle after ``reg_ack``, and the next request
can start in the cycle after that. A write takes effect at the edge that ends
the ``reg_ack`` cycle. Words that are not mapped read 0 and ignore writes.

AHB-Lite transfers
------------------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high. An
IDLE or BUSY transfer gets OKAY with no wait state. A NONSEQ or SEQ transfer
is answered in its data phase, with ``hreadyout`` low until the core domain
has answered. ERROR is the usual two-cycle response, ``hresp`` high with
``hreadyout`` low and then with ``hreadyout`` high. ``hrdata`` is 0 for writes
and errors. Only one transfer is outstanding at a time.

================================================  ==========================
transfer                                          response
================================================  ==========================
``hsize`` other than 010, or ``haddr[1:0]`` != 0  ERROR, no register change
address not in the register map                   ERROR, no register change
core domain in reset, or reset during the access  ERROR
write to a read-only register                     OKAY, ignored
any other transfer                                OKAY
================================================  ==========================

``hburst`` and ``hprot`` are not ports and are taken as don't care.

Registers
---------

Addresses are byte addresses in ``haddr[11:0]``. Reserved bits read 0 and
ignore writes. Partition p (0 to 3) has its block at 0x800 + 0x200 p, and
link L of that partition (0 to N - 1) has two registers in it.

===============  ======================  ======  ========  ===================================
name             address                 access  reset     contents
===============  ======================  ======  ========  ===================================
ID               0x000                   RO      4C414631  block identifier
CTRL             0x004                   WO      0         bit 0 CAL_GO: 1 starts a calibration;
                                                           reads 0
STATUS           0x008                   R/W1C   0         bit 0 CAL_BUSY (RO), bit 1 REPHASED
LINKS            0x00C                   RO      4N        number of links
MASK[k]          0x100 + 4k, k < 3N/4    RW      0         bit i masks map bit 32k + i
ARRIVAL[k]       0x200 + 4k, k < N       RO      FFFFFFFF  byte i: link 4k + i's arrival count
LINK_CFG         0x800 + 0x200p + 8L     RW/RO   32        see below
LINK_ERR         0x804 + 0x200p + 8L     RO/W    0         bits 15:0 error count; a write clears
THRESHOLD        0x900 + 0x200p          RW      64        bits 15:0 error threshold, 0 = off
===============  ======================  ======  ========  ===================================

LINK_CFG fields:

=====  ===========  ======  =================================================
bits   field        access  meaning
=====  ===========  ======  =================================================
5:0    DELAY        RW      delay in crossings; a field value below 16 stores 16
                            and one above 56 stores 56
9:8    STATUS       RO      status of the link's latest frame, before the delay
10     LOCKED       RO      aligner locked
11     FAILED       RO      link masked after too many errors
13:12  PHASE        RO      phase tracker's phase
=====  ===========  ======  =================================================

The partition's register bus uses word addresses: LINK_CFG of link L is
2L, LINK_ERR is 2L + 1, THRESHOLD is 64.

Requests that meet
------------------

==============================================  ================================================
case                                            outcome
==============================================  ================================================
LINK_ERR write and an error of the same link    the write wins: count 0, link not masked, and
in the same cycle                               that error is not counted
LINK_ERR write in the cycle the count reaches   the write wins: the link is not masked
the threshold
LINK_ERR write and a commit of the same link    the commit shows failed
in the same cycle
THRESHOLD write below a link's current count    that link is masked at its next error frame
DELAY write during traffic                      the new delay is used from the next display.
                                                A cut by k crossings skips k crossings. A raise
                                                by k shows the last k crossings again. Any
                                                crossing whose byte is not in the unpacking
                                                buffer shows no data, for at most eight
                                                crossings after the write
MASK write                                      used from the next map load
calibration start while one runs                ignored
``cal_start`` and ``CAL_GO`` in the same cycle  one calibration
DELAY write during a calibration                allowed; the recorded count then mixes the two
                                                delays and software must repeat the calibration
STATUS write of 1 to REPHASED in the cycle of   REPHASED stays set
a new re-phase
``bx_strobe`` off phase                         timer re-phases, REPHASED is set, the map of
                                                that crossing shows no data, and every link
                                                shows no data for the next 64 crossings
``bx_strobe`` missing                           timer free-runs, the map goes on unchanged
AHB transfer while ``core_rst_n`` is low        ERROR
``core_rst_n`` falls during a transfer          that transfer ends with ERROR, or with OKAY if the
                                                pin fell in its last three hclk cycles, after the
                                                core had answered
``hresetn`` falls during a transfer             bus side idle at once; a register write already
                                                passed to the core completes whole, otherwise it
                                                is not done
transfer at the second hclk edge after          not allowed: the slave's logic is still in reset
``hresetn`` rises, or earlier                   and does not see it
transfer from the third hclk edge after         waits until the core-in-reset flag is valid
``hresetn`` rises                               (fifth edge), then ERROR without effect if the
                                                core domain is in reset, else done normally; a
                                                size or alignment error is answered at once,
                                                as above
==============================================  ================================================

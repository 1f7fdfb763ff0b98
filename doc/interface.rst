Nassau-ULC interface
====================

This document gives everything that is seen at the ports and registers of ``nassau_ulc`` and of the hardened slice ``ulc_slice``. The behaviour behind it is described in the specification (document "Nassau-ULC specification").

Clocks and resets
-----------------

==========  ===  ======================================================================================================================
Port        Dir  Description
==========  ===  ======================================================================================================================
core_clk    in   core clock, 1.06 GHz (943 ps in the SDC)
axi_clk     in   AXI clock, 530 MHz, divided from core_clk off chip; its rising edges coincide with every other rising edge of core_clk
scan_clk    in   scan clock, 100 MHz, asynchronous to both
core_rst_n  in   core domain reset, active low, asynchronous assertion
axi_rst_n   in   AXI domain reset, active low, asynchronous assertion
==========  ===  ======================================================================================================================

All valid/ready interfaces follow the usual rule: a transfer happens at a rising edge of the port's clock where both valid and ready are high, and a source must not withdraw valid or change data until the transfer. Ready signals are register outputs.

Ingress
-------

=========  ===  =====  ============================
Port       Dir  Width  Description
=========  ===  =====  ============================
ing_valid  in   6      one valid per ingress port
ing_desc   in   576    port p in bits 96p+95 to 96p
ing_ready  out  6      one ready per port
=========  ===  =====  ============================

Descriptor fields (96 bits):

=====  =========  ========================
Bits   Field      Description
=====  =========  ========================
95:88  frame      frame number
87:84  subframe   subframe number
83:78  slot       slot number
77:74  symbol     symbol number, 0 to 13
73:58  eaxc       eAxC ID
57:46  section    U-plane section ID
45:37  start_prb  first PRB of the section
36:28  num_prb    PRB count, 1 to 273
27:13  beam       beam ID
12:0   --         ignored
=====  =========  ========================

The section covers PRBs start_prb to start_prb + num_prb - 1, saturated at 511. A descriptor with num_prb equal to 0 or a symbol above 13 is dropped at the ingress and counted in ``ING_DROP_FORMAT`` only, whatever its steering entry. The steering key is (eaxc >> ``STEER_SHIFT``) & 31, formed with the ``STEER_SHIFT`` value of the edge at which the descriptor is accepted. The steering entry is read in the cycle in which the descriptor is written into its queue, which is later than the acceptance while that queue is full. A key whose steering table entry is not enabled drops the descriptor and counts it in ``ING_DROP_STEER``. Descriptors of one port to one slice keep their order. Descriptors of different ports to one slice are taken round-robin, so their order is free. The descriptors of one stream (every steering entry that names one slice and stream) must therefore arrive on one port and in symbol identity order, since the slices release a list once each enabled stream has sent a newer identity (specification, "Stream tracking and release"). The release rule sees a descriptor once it is in its port's queue for its slice, which holds two descriptors; a descriptor that waits in the port's edge register behind a full queue is not seen, and the slice then waits for a release timer. Streams of one slice that share a port must therefore keep to this rule: a stream's first descriptor of a symbol must reach the port before any other stream on that port sends a descriptor of a later symbol, and, while other ports hold the slice's input with descriptors of a later symbol, it may follow at most one descriptor of other streams on that port that the slice has not yet taken. Streams that cannot keep to it must have ports of their own. Streams of different slices may share a port only while no descriptor of their slices waits at the head for its list, that is, while each of their lists is loaded before the first descriptor of its symbol reaches the slice. The list loader sends headers in order and loads a list only into a free bank, so a slice that waits for its list can wait on a bank of another slice. When that slice's lagging stream shares a port with the waiting slice's streams, its newer descriptor cannot pass the waiting slice's descriptors on that port. Both slices then wait for their release timers, and descriptors are dropped as stale or as having no list. Keeping the streams of the shared port in one symbol does not prevent this. Where the lists cannot be promised in time, for example when the radio units of a slice may run a symbol apart, the streams of each slice must use ports that no other slice's streams use. Each of the six ports then carries the streams of at most one slice, and a slice's streams may use several ports. Evenly mixed steering, for which the block keeps one descriptor per cycle per slice, has every list in place.

Inside the block the ingress replaces the eaxc field with the stream index, in bits 60:58 with bits 73:61 zero. This is the format at the slice's ``desc_data``.

C-plane requests
----------------

========  ===  =====  =========================
Port      Dir  Width  Description
========  ===  =====  =========================
cp_valid  in   1      request valid
cp_req    in   64     list header or list entry
cp_ready  out  1      request ready
========  ===  =====  =========================

The DU-side parser sends, for each symbol and cell, one header and then the entries in non-decreasing start PRB order.

List header (bit 63 set):

=====  ========  =======================================
Bits   Field     Description
=====  ========  =======================================
63     header    1
62:55  frame     frame number
54:51  subframe  subframe number
50:45  slot      slot number
44:41  symbol    symbol number, 0 to 13
40:37  cell      cell index, looked up in the cell table
36     empty     1 when the list has no entries
35:0   --        must be 0
=====  ========  =======================================

List entry (bit 63 clear), also the 64-bit word kept in the list SRAM:

=====  ===========  =================================================
Bits   Field        Description
=====  ===========  =================================================
63     header       0
62     last         1 on the final entry of the list
61:53  start_prb    first PRB of the interval
52:44  end_prb      last PRB of the interval
43:29  beam         beam ID
28:17  section      C-plane section ID
16:3   symbol_mask  bit k set when the request covers symbol k
2:1    --           must be 0
0      close        0 from the DU; set by the loader only (see below)
=====  ===========  =================================================

The loader checks each request in order and flags faults in ``LOAD_STATUS`` (sticky, write 1 to clear) and counts dropped entries in ``CP_DROP``:

==========================================================  =============================================================
Case                                                        Outcome
==========================================================  =============================================================
entry after a list ended                                    dropped, flag ``no_header``
entry with end_prb below start_prb                          dropped, flag ``format``
entry whose start_prb is below the previous stored entry's  dropped, flag ``order``
entry number 257 and later of one list                      dropped, flag ``overflow``
header whose cell maps to no slice                          the list is dropped with its entries, flag ``no_target``
header while a list is still open                           the open list is closed with a close word, flag ``truncated``
==========================================================  =============================================================

A dropped entry does not end its list, even with ``last`` set. The next header closes the list (flag ``truncated``), and descriptors of that symbol wait at the head until then.

A close word is an entry with ``last`` and ``close`` set and all other fields 0. The slice ends the list on it and does not store it. After a core reset, and after a memory BIST run, the loader drops every entry until the next header, with no flag and no count in ``CP_DROP``. When a BIST run closes the ports, the loader takes no further request and closes an open list at once with a close word, with no flag. Requests still held in the block are lost with the lists.

Entries of an open list are accepted at one per cycle. The loader holds a header while any of its target slices has no free bank, and in the two cycles after the end of a list has gone to any of them. A header that cuts an open list also waits one cycle for the close word. While the loader holds a header, it takes one more request, and ``cp_ready`` is low from then until the header goes out. No request is lost. For example, with both banks of slice 4 ready, a header for cell 4 (slice 4 alone) is taken at edge h. With nothing behind it, ``cp_ready`` stays high. With its entries right behind it, the first entry is taken at edge h+1 and ``cp_ready`` falls there. ``cp_ready`` is also low while the core domain is in reset and during a BIST run.

Commands
--------

=========  ===  =====  =============================
Port       Dir  Width  Description
=========  ===  =====  =============================
cmd_valid  out  6      one valid per slice
cmd_data   out  384    slice s in bits 64s+63 to 64s
cmd_ready  in   6      one ready per slice
=========  ===  =====  =============================

Command fields (64 bits):

=====  ==========  =======================================
Bits   Field       Description
=====  ==========  =======================================
63:58  --          0
57:46  section     U-plane section ID
45:34  cp_section  C-plane section ID of the interval
33:25  first_prb   first PRB of the overlap
24:16  num_prb     PRB count of the overlap
15:7   offset      first_prb minus the section's start_prb
6:4    stream      stream index inside the slice
3:0    symbol      symbol number
=====  ==========  =======================================

Commands of one slice come out in descriptor order. The commands of one descriptor come out in list order of their intervals.

AXI4-Lite
---------

The slave has a 12-bit byte address and 32-bit data, on ``axi_clk``. Ports are the standard AXI4-Lite set with the prefix ``s_axil_``: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``. The protection bits are ignored, and so are the two low address bits.

The slave serves one access at a time. A write needs both its address and its data, and they may arrive in either order or together. When a write and a read are both waiting in the same cycle, the write goes first, so a read of the same register returns the written value. Byte strobes apply to every writable register. An access to an address not in the map returns SLVERR, with read data 0, and changes nothing. A write to a read-only register returns OKAY and changes nothing.

The ready signals are low while the slave or the core domain is in reset, and they change only at ``axi_clk`` edges. After an AXI reset, ``bresp`` and ``rresp`` read OKAY and ``rdata`` reads 0 until the first response.

* After ``axi_rst_n`` falls, the readys fall at the second ``axi_clk`` edge, where the slave itself enters reset. An access accepted at the first edge is abandoned with no response. A write already passed to the core completes there. After ``axi_rst_n`` rises, the readys rise at the fourth ``axi_clk`` edge.
* A core reset request is taken at the first ``core_clk`` edge after ``core_rst_n`` falls. The readys fall at the second ``axi_clk`` edge after that core edge, which is three or four core cycles after it, depending on the phase of ``axi_clk``, and never later than the edge at which the core logic enters reset (four core cycles after the request). An access accepted before the readys fall, and one already passed to the core, is completed with SLVERR and read data 0. ``ing_ready`` and ``cp_ready`` rise three core cycles after the core logic leaves reset. The AXI readys rise again at the first ``axi_clk`` edge that is two or more core cycles after that, so two or three core cycles after ``ing_ready`` and ``cp_ready``, depending on the phase of ``axi_clk``.

Register map
~~~~~~~~~~~~

===========  =================  ======  ==========  ========================================================================
Offset       Name               Access  Reset       Description
===========  =================  ======  ==========  ========================================================================
0x000        ID                 RO      0x554C4301  block identity and version
0x004        CONTROL            WO      0           bit 0 starts a memory BIST run, bit 1 clears every counter, reads as 0
0x008        STATUS             RO      0           bit 0 BIST running, bit 1 BIST done, bit 2 BIST fail
0x00C        STEER_SHIFT        RW      0           bits 3:0, right shift of the eAxC ID that gives the steering key
0x010        BIST_FAIL          RO      0           bits 11:0, fail bit of SRAM b of slice s at bit 2s+b
0x014        LOAD_STATUS        RW1C    0           bit 0 no_header, 1 format, 2 order, 3 overflow, 4 no_target, 5 truncated
0x018        ING_DROP_STEER     RO      0           descriptors dropped for an unused steering key
0x01C        ING_DROP_FORMAT    RO      0           descriptors dropped for a bad count or symbol
0x020        CP_DROP            RO      0           C-plane entries dropped by the loader
0x080-0x0FC  STEER[k]           RW      0           entry k at 0x080 + 4k: bit 8 enable, bits 6:4 slice, bits 2:0 stream
0x100-0x13C  CELL[c]            RW      0           entry c at 0x100 + 4c: bits 5:0 slice mask
0x200-0x37C  slice s registers  --      --          slice s at 0x200 + 0x40s, offsets below
===========  =================  ======  ==========  ========================================================================

A steering entry that names slice 6 or 7 is treated as not enabled. The slice masks of cells in use must not overlap. A descriptor carries no cell, so two lists of one symbol in one slice would take both of its banks, and a section would be matched against only one of them. Counters are 32 bits wide, saturate at their maximum and are cleared by ``CONTROL`` bit 1. A clear and an increment in the same cycle leave the counter at 0.

Slice registers, at 0x200 + 0x40s plus:

======  ================  ======  =====  ====================================================================
Offset  Name              Access  Reset  Description
======  ================  ======  =====  ====================================================================
0x00    STREAM_ENABLE     RW      0xFF   bits 7:0, streams that the release rule waits for
0x04    RELEASE_TIMEOUT   RW      4096   bits 15:0, release timer and list wait limit in cycles
0x08    DESC_COUNT        RO      0      descriptors retired or dropped
0x0C    CMD_COUNT         RO      0      commands issued
0x10    DROP_STALE        RO      0      descriptors older than the held lists
0x14    DROP_NO_LIST      RO      0      descriptors that waited too long for a list
0x18    ORDER_ERRORS      RO      0      sections below their stream's previous start
0x1C    WALK_ENTRIES      RO      0      entries read by behind and side walks
0x20    TIMEOUT_RELEASES  RO      0      banks released by the timer
0x24    BANK_STATUS       RO      0      bits 1:0 bank 0 state, 3:2 bank 1 state (0 free, 1 loading, 2 ready)
======  ================  ======  =====  ====================================================================

A ``RELEASE_TIMEOUT`` of 0 is taken as 1. A write to it applies at once. The time that a bank's timer or a waiting head has already counted is then compared with the new value. Bank b in ``BANK_STATUS`` is kept in SRAM b of the slice, whose BIST result is bit 2s+b of ``BIST_FAIL``.

Memory BIST and test
--------------------

===========  ===  ================================================================================================================================================
Port         Dir  Description
===========  ===  ================================================================================================================================================
test_mode    in   static; 1 selects scan_clk, bypasses the SRAMs and the reset synchronizers
scan_en      in   1 shifts the scan chains and enables every clock gate; 0 in operation, changed only between shift and capture (integration notes, "Test access")
mbist_mode   in   static; 1 routes every SRAM to its BIST collar and closes the functional ports
mbist_start  in   a rising edge starts a BIST run, on core_clk
mbist_done   out  high from the end of a run until the next start
mbist_fail   out  valid while mbist_done is high, 1 when any SRAM failed
scan_in      in   28 chains, chain k of slice s at index 4s+k, the top's own chains at 24 to 27
scan_out     out  28 chains, same mapping
===========  ===  ================================================================================================================================================

A BIST start while a run is going on is ignored. A run takes about 5,200 core cycles after the slices have drained. A start in the middle of traffic is allowed: the block stops accepting, drains, tests and resumes as described in the specification. Commands that the slices had already built come out before the run starts, as long as ``cmd_ready`` lets them.

Where requests meet
-------------------

=================================================================================  ============================================================================================================================================
Case                                                                               Outcome
=================================================================================  ============================================================================================================================================
two ingress ports send to one slice in one cycle                                   both are queued; the crossbar serves them round-robin, so the order between ports is free
an ingress port and the register interface change the steering entry in one cycle  the lookup uses the old entry in that cycle and the new one from the next
a load and a release on one bank                                                   a bank is loaded only after it is free; the release takes effect in the cycle it is decided and the loader sees ``ld_ready`` one cycle later
a header for a slice with no free bank                                             the header waits until every target slice has a free bank; one more request is taken, and ``cp_ready`` is then low
a descriptor for a list still loading                                              the descriptor waits at the head until the list is ready
an AXI write and read of one register                                              the write is served first
a counter clear and a counter increment                                            the counter ends at 0
a BIST start in the middle of traffic                                              ports close, the slices drain, the run starts; lists are lost and traffic resumes at the next header
a core reset during an AXI access                                                  the access completes with SLVERR
an AXI reset during an access                                                      the access is abandoned, a write already passed to the core takes effect
=================================================================================  ============================================================================================================================================

Slice ports
-----------

The slice is only seen through the top, but its ports are the boundary of a hardened block and are listed here for integration. All are on the slice's spine edge and on ``core_clk``. Every input is registered inside the slice and every output comes from a register.

=============  ===  =====  ===================================================================================================
Port           Dir  Width  Description
=============  ===  =====  ===================================================================================================
core_clk       in   1      clock, carries scan_clk in test mode
rst_n          in   1      synchronous reset, active low
desc_valid     in   1      descriptor valid
desc_data      in   96     descriptor, with the stream index in bits 60:58
desc_ready     out  1      descriptor ready
ld_valid       in   1      load word valid
ld_last        in   1      final word of a list
ld_data        in   64     list header, entry or close word
ld_ready       out  1      high while the slice has a free bank or is in the middle of a list
cmd_valid      out  1      command valid
cmd_data       out  64     command
cmd_ready      in   1      command ready
reg_valid      in   1      register access, one cycle
reg_write      in   1      1 for a write
reg_addr       in   4      word address of the slice register (offset / 4)
reg_wdata      in   32     write data
reg_rvalid     out  1      read data valid, two cycles after a read
reg_rdata      out  32     read data
newest_valid   in   1      newest_symbol holds an identity
newest_symbol  in   22     newest symbol identity seen in the block, frame in bits 21:14, subframe 13:10, slot 9:4, symbol 3:0
front_valid    in   1      the top reports the oldest descriptor of one stream that it holds for the slice, in any cycle
front_stream   in   3      stream of that descriptor
front_symbol   in   22     symbol identity of that descriptor, laid out as newest_symbol
idle           out  1      no descriptor or command is held in the slice
bist_hold      in   1      holds the functional logic in reset, configuration and counters kept
bist_active    in   1      a BIST run owns the SRAMs
bist_write     in   1      write both SRAMs at bist_addr
bist_read      in   1      read both SRAMs at bist_addr and compare
bist_addr      in   8      SRAM address
bist_pattern   in   2      bit 0 data value, bit 1 checkerboard
bist_clear     in   1      clears both fail bits
bist_fail      out  2      sticky fail bit of SRAM 0 and SRAM 1
test_mode      in   1      as at the top
scan_en        in   1      as at the top
mbist_mode     in   1      as at the top
scan_in        in   4      four scan chains
scan_out       out  4      four scan chains
=============  ===  =====  ===================================================================================================

A report on ``front_valid`` is taken at the edge at which it is sampled. The slice ignores it when its head or port register holds a descriptor of ``front_stream`` at that edge, and otherwise marks the stream as moved on, at the next edge, in every held bank whose tag is older than ``front_symbol``. The top must report only an identity that is no newer than every descriptor of that stream which it still holds for the slice or offers on ``desc_data`` at that edge.

The BIST data word is bit 0 of ``bist_pattern`` in every bit. With bit 1 set, bit i of the word at address a is inverted when i + a is odd. A read compares the SRAM output with the same word and sets the fail bit of that SRAM on any difference.

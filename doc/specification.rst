Nassau-ULC specification
========================

Nassau-ULC is the uplink section intersector of the shared-cell fronthaul multiplexer. The U-plane parser hands it one 96-bit descriptor per uplink section, and the DU-side parser hands it the C-plane requests of each symbol as a list of intervals sorted by start PRB. For every section we find each request interval that overlaps it in PRBs, has the same beam and includes the section's symbol, and we emit one 64-bit accumulate command for each such overlap. The commands go to the combine-buffer bank that belongs to the slice.

The block is built as two levels in ASAP7. The slice ``ulc_slice`` does the matching and is hardened once and placed six times (``u_slice0`` to ``u_slice5``). The top ``nassau_ulc`` steers descriptors to slices, distributes and loads the C-plane lists, carries commands out, and holds the AXI4-Lite registers, memory BIST and test access. Ports, field layouts and registers are given in the interface specification (document "Nassau-ULC interface"), and this document refers to fields by name.

Data flow
---------

A descriptor enters at one of six ingress ports. ``ulc_ingress`` extracts a 5-bit steering key from its eAxC ID, looks the key up in a 32-entry steering table and so finds the target slice and the stream index (0 to 7) inside that slice. The descriptor is written into the virtual output queue of its port and target slice. ``ulc_xbar`` picks one queue per slice each cycle, round-robin over the six ports, and a spine register stage takes it to the slice.

Inside the slice the descriptor is registered at the port, decoded (end PRB computed, symbol bit selected) and broadcast to the compare logic of both list banks. The bank whose symbol tag equals the descriptor's symbol identity matches it. ``ulc_window`` compares the descriptor against every entry of the bank's match window in one cycle and selects the first overlap not yet served. ``ulc_split`` cuts that overlap to the common PRB range and builds the command. The command leaves through the slice's output register, a spine register and the output register at the east edge.

C-plane requests arrive at ``cp_req``. Each list starts with a header that carries the symbol identity and the cell, followed by the entries. ``ulc_cplane_dist`` looks the cell up in a 16-entry cell table that gives the slices serving the cell, and ``ulc_list_loader`` writes the list into a free bank of every such slice over a shared load bus with a valid per slice.

Pipeline and latency
--------------------

Every stage below is one register. The cycle count is measured from the rising edge at which ``ing_valid`` and ``ing_ready`` are both sampled high to the rising edge at which the first command of that descriptor is sampled with ``cmd_valid`` and ``cmd_ready`` high.

====  =====  ===========================================
Edge  Level  Register loaded at that edge
====  =====  ===========================================
0     top    ingress register at the west edge
1     top    steering lookup result
2     top    crossbar select (virtual output queue read)
3     top    spine register to the slice
4     slice  port register
5     slice  decode and broadcast register
6     slice  compare and first-overlap select result
7     slice  command build and port register
8     top    spine command register
9     top    output register at the east edge
10    --     first command sampled by the consumer
====  =====  ===========================================

The latency is therefore exactly 10 cycles for a descriptor that fits the window, when the slice has finished every earlier descriptor, no queue in front of it holds another descriptor for the same slice, and ``cmd_ready`` is high. A descriptor fits the window when all its overlaps are in the window at the cycle it reaches the compare stage, the first prefetched entry starts after its end PRB, and it needs no behind walk (see below). The requirement allows 12 cycles, so we keep two in hand. Further commands of the same descriptor follow one per cycle.

The skid registers on the valid/ready hops across the level boundary add no latency while they are empty.

List banks and symbol identity
------------------------------

A slice has two list banks. Each bank is one ``ulc_sram_256x64`` and holds the list of one symbol, at most 256 entries sorted by start PRB. A bank is in one of three states:

=======  ====================================================================
State    Meaning
=======  ====================================================================
free     holds nothing and can take the next list
loading  a header was accepted and entries are being written
ready    the list is complete (its last entry was written) and can be matched
=======  ====================================================================

Each bank carries a tag, the full symbol identity (frame, subframe, slot and symbol) from its header. A descriptor carries the same identity. Identities are ordered by frame, then subframe, slot and symbol. Frame numbers wrap at 256, so frame a is older than frame b when (b - a) mod 256 lies between 1 and 127. Two identities are equal only when all four fields are equal, so a wrap does no harm.

When the descriptor at the compare stage (the head) has an identity that

* equals the tag of a ready bank, it is matched against that bank;
* equals the tag of a loading bank, it waits until the bank is ready;
* is older than the tag of some held bank and equals none, it is dropped and counted as stale;
* is newer than every held tag, or no bank is held, it waits for its list. A descriptor that has waited for ``RELEASE_TIMEOUT`` cycles in this state is dropped and counted as having no list.

A held bank is released to the loader (it becomes free) when every stream enabled for the slice (register ``STREAM_ENABLE``) has moved on past its tag, or when its release timer expires. A stream has moved on past a tag once the block has taken a descriptor of that stream with a newer identity and every earlier descriptor of the stream has left the head. Where that newer descriptor waits does not matter: at the head, behind the head in the slice's port register, behind other streams' descriptors, or in a queue of the top. A descriptor that still waits in its ingress port's edge register or skid, because the port's queue for its slice is full, is seen only once it enters the queue. The timer of a bank starts when the bank is ready and a newer identity has been seen anywhere in the block. The top tracks the newest identity of every descriptor that passes the format check, whether or not its steering entry is enabled, and broadcasts it to all slices (``newest_symbol``), so a slice whose own streams are idle still frees its old list in time for the other slices. One descriptor whose identity lies far ahead starts the timer of every older list at once, until the traffic catches up, so every eAxC on the ingress must follow one symbol timing.

The release rule is evaluated every cycle, so a write to ``STREAM_ENABLE`` takes effect at once. A bank is not released while the head is matched to it, nor while the descriptor behind the head in the port register is matched to it, unless the head is waiting and stays at the head in that cycle. A bank can therefore stay held past its timer while descriptors of its symbol keep coming. The default of ``RELEASE_TIMEOUT`` is 4,096 cycles (3.9 us). At 120 kHz subcarrier spacing a symbol lasts about 9,400 cycles, and loading a full list into six slices with different cells takes 6 x 257 cycles, so the next-but-one list can be in place before its symbol starts. Apart from the timer, a list is never freed while an enabled stream may still need it.

Loading
-------

The loader sends a header to a slice only while that slice's ``ld_ready`` is high, and the slice raises ``ld_ready`` only while it has a free bank or is in the middle of a list. While a list is loading the slice accepts one entry per cycle. The entries are written to the SRAM in order from address 0. The first ``WINDOW_DEPTH`` entries are also written into the bank's window and the next three into its prefetch queue, so the first descriptor of a symbol sees a full window. The bank becomes ready in the cycle after the entry with ``last`` set is written, or after a header with ``empty`` set, which gives a ready bank with no entries.

Match window
------------

Each bank has its own window, so two symbols can be matched side by side while the radio units of a cell cross a symbol boundary out of step. A window holds up to ``WINDOW_DEPTH`` list entries (12 by default) in list order, with the list index of each. Behind it, a three-entry prefetch queue holds entries F, F+1 and F+2, read ahead from the SRAM, where the frontier F is the list index of the first entry that has never entered the window. The SRAM address always comes from a register, and the prefetch queue refills one entry per cycle. A read takes three cycles from the address register to the queue, and a walk holds the SRAM port while it runs, so the queue is three entries deep to keep one advance per cycle going while the refill catches up after a walk. Each queue entry takes the read data of its own list index, so a read that comes back out of order after a walk is kept, and the refill always reads the lowest queue entry that is neither held nor on its way.

For each bank the slice tracks, per stream (``ulc_stream_track``):

* whether the stream has been seen in this symbol, meaning one of its descriptors has reached the head;
* its current start PRB, the start PRB of its latest descriptor at the head;
* its behind pointer, the lowest list index that may still overlap the stream's sections. It is 0 when the list is loaded.

The low-water mark is the lowest current start PRB over the streams seen in this symbol, or 0 when none has been seen. The departed end is the highest end PRB of every entry that has left the window, or none.

Background moves
~~~~~~~~~~~~~~~~

Every cycle in which no walk runs, two moves can happen in the background.

* Departure. The lowest-indexed window entry whose end PRB is below the low-water mark leaves. The departed end is updated, and the entries above it close up.
* Advance. When the window has a free slot at the start of the cycle and the prefetch queue holds entry F, that entry joins the tail of the window and F increases by one.

A live entry, one whose end PRB is at or above the low-water mark, never leaves the window.

Serving the head
~~~~~~~~~~~~~~~~

Every cycle the window compares each valid entry against the head. An entry overlaps the head when its start PRB is at most the head's end PRB, its end PRB is at least the head's start PRB, its beam equals the head's beam, and its symbol mask has the bit of the head's symbol set. Overlaps already served for this head are masked off, and the first remaining one in list order is selected. One command is issued per cycle.

The head needs entries beyond the window when entry F exists (F is below the list length) and either the prefetch queue does not hold it yet or its start PRB is at most the head's end PRB. Because the list is sorted by start PRB, no entry after the last one that starts at or before the head's end can overlap.

The head is handled in this order.

1. Behind walk. When the head arrives with a start PRB at or below the departed end, an entry that has already left may overlap it. This happens when a stream starts late in the symbol, after the low-water mark has moved past intervals it needs, or when a stream goes back to a lower PRB. The walk reads the list from the stream's behind pointer upwards, one entry per cycle, compares each entry that is not in the window and issues a command for each overlap in the cycle of the comparison. It stops before the first entry that starts after the head's end PRB, or at the frontier. While the entries at the front of the walk end below the head's start PRB, the behind pointer moves past them. The walk costs two cycles to start (the SRAM read latency) and one cycle for each entry read, and it is taken once per descriptor. Entries leave the window out of list order, so the window may not hold one unbroken run of list indices up to F - 1. In that case the walk also serves the window entries in its range, so that commands stay in list order. Those entries count among the walk's entries and are not served again at the window.
2. Window. Every overlap in the window is served, one per cycle, in list order.
3. Beyond the window. When the head needs entries beyond the window and the window has a free slot, or an entry can depart, the head waits while the background moves bring the entries in, and they are served from the window. A departure frees its slot for the advance of the next cycle. In the head's first cycle the low-water mark does not yet include the head's own start PRB, and that mark decides there between waiting and a side walk. An entry that ends at or above the head's start PRB does not depart while the head is matched to its bank, even in that cycle. When the window holds only live entries, a side walk reads entries F, F+1 and so on into the side register, one per cycle, starting from the prefetch queue and continuing from the SRAM, compares each and issues a command for each overlap in the same cycle. It stops before the first entry that starts after the head's end PRB, or at the end of the list. The side walk leaves the window and F unchanged.
4. Retire. The head retires in the cycle in which it has no unserved overlap left in the window other than the one issued in that cycle, needs nothing beyond the window, and has no walk to do. The next descriptor becomes the head in the following cycle.

A stream's sections are expected in non-decreasing start PRB order within a symbol. A section that starts below its stream's previous start is still matched in full, because its start lies at or below the departed end whenever an entry it needs has left. Its stream's behind pointer restarts at 0, and the slice counts it in ``ORDER_ERRORS``.

Cost in cycles
~~~~~~~~~~~~~~

A head spends the following number of cycles at the compare stage, when ``cmd_ready`` is high and its bank is ready:

================================  =====================================
Case                              Cycles
================================  =====================================
fits the window, with k overlaps  max(1, k)
waits for departure or advance    one more for each cycle of waiting
side walk over n entries          n more, its own overlaps included
behind walk over n entries        2 + n more, its own overlaps included
================================  =====================================

A section that overlaps exactly one interval in the window therefore takes one cycle, which gives one descriptor per cycle per slice and 6.0 descriptors per cycle for the block.

Worked examples
~~~~~~~~~~~~~~~

With ``WINDOW_DEPTH`` 12, a list of 13 intervals that each cover PRBs 0 to 272 with their own beam fills the window with live entries. A section on PRBs 0 to 9 overlaps one window entry (its beam) and needs entry 12, so a side walk of one entry follows. It takes two cycles. The next section of the same stream takes two cycles as well, since nothing was evicted and nothing is re-read.

A list holds 40 intervals of 5 PRBs each (0-4, 5-9 and so on) for one beam. Stream 0 alone has reached PRB 100, so intervals 0 to 19 have left and the departed end is 99. Stream 1 now sends its first section, PRBs 0 to 4. Its start lies at or below 99, so a behind walk reads entry 0, issues one command and stops before entry 1, which starts at 5. The section takes four cycles: one at the window, two to start the walk and one for the entry read. Stream 1's next section, PRBs 5 to 9, finds its behind pointer still at 0, because entry 0 ends at or above the first section's start. The walk reads entries 0 and 1, moves the pointer past entry 0 and issues one command for entry 1, so this section takes five cycles.

Stream tracking and release
---------------------------

A descriptor at the head marks its stream as seen in its own bank and sets the stream's current start PRB. It also marks its stream as moved on in every held bank whose tag is older than its identity.

A stream's newer descriptor can be held up behind a head that waits for its list, so the slice also looks behind the head. A descriptor that is the oldest of its stream in the slice shows that every earlier descriptor of the stream has left the head, since a stream's descriptors keep their order. The slice checks its two port register entries in turn, one per cycle, and marks the stream of an entry that is the oldest of its stream as moved on in every held bank whose tag is older than the entry's identity.

The top does the same for the descriptors that it holds for the slice. The crossbar visits them one per cycle: the spine register, its skid, the select register and then, while the select register is stalled, the head and the second entry of each virtual output queue, read through the queue's pop multiplexer. A queue's second entry counts only when its head was read in the cycle before. The visited descriptor is registered, and in the next cycle the crossbar reports to the slice the stream and identity of the oldest descriptor of that stream that it still holds (``front_valid``, ``front_stream``, ``front_symbol``), or the visited one's own identity if that has just gone to the slice. The slice applies a report when it holds no descriptor of that stream itself. A report can come late, because a stream's older descriptors are past the head by then in any case. While the select register stays stalled, every descriptor held for a slice is visited within 15 cycles, which is small against a symbol. The visits start again at the spine register whenever the select register moves. The rule relies on the descriptors of one stream entering the block through one ingress port in identity order, as a radio unit sends them, because the top does not compare a stream's descriptors across queues. Every steering entry that names the same slice and stream counts as that one stream.

Two limits remain, and both end in a timer release. A stream whose newer descriptor is stuck behind a full queue is not seen: when port 0 alone feeds slice 0 and stream 1 leads stream 0 on that port by eight descriptors or more, the slice's head, port register, spine, skid and select registers and the port's queue are all full of stream 1's sections, and stream 0's first newer section waits in the edge register. When other ports keep the slice's input full, a lead of two descriptors is enough, because a port's queue for a slice holds two. Streams of different slices that share a port can also hold each other up. The loader sends headers in order, so a slice that waits for its list also waits for every header ahead of it, and each of those waits for a bank of its own slice and so for that slice's lagging stream. When the lagging stream's newer section enters through a port that the waiting slice's sections fill, it stands in the port's edge register or outside the block, where the release rule cannot see it, and only the timers end the wait. Keeping the streams on the shared port in step does not help. With the lists of every cell in identity order, slice 1 can wait for its list of n2 because its stream on a port of its own runs a symbol ahead, while its stream 0 and slice 0's stream 0 share port 0 and are both in n1. Slice 0's first n1 section then cannot pass slice 1's sections on port 0, cell 0's n2 header waits for slice 0's bank n0, and cell 1's n2 header waits behind it. The timers free the banks and sections are lost. The interface's ingress rules keep clear of both limits. Streams of one slice that share a port keep an order between them, and streams of different slices share a port only while none of their descriptors waits for its list.

For example, take slice 0 with streams 0 and 1 enabled, banks holding the lists of symbols n0 and n1, and a section of stream 1 for symbol n2 waiting at the head for its list. Stream 0 has finished n0, and its first n1 section waits behind the head, in the port register or in a queue of the top. When the slice checks that entry, or the crossbar reports it, stream 0 is marked as moved on past n0, and the slice releases that bank, since stream 1 moved on past n0 with its own n1 sections. The list of n2 then loads into the freed bank, and the waiting section is matched without the timer.

The release rule then compares the moved-on streams with ``STREAM_ENABLE``. A stream that is enabled but sends nothing in a symbol holds that bank until its timer expires. Banks released by the timer are counted in ``TIMEOUT_RELEASES``.

Command
-------

``ulc_split`` cuts the selected overlap to the PRBs common to the section and the interval. For a section on PRBs s to e and an interval on PRBs a to b the command carries first PRB max(s, a), PRB count min(e, b) - max(s, a) + 1, and offset max(s, a) - s into the section. It also carries the U-plane section ID, the C-plane section ID of the interval, the stream and the symbol. The beam is left out because the C-plane section ID already identifies the request and its beam. Commands of one slice leave in descriptor order, and the commands of one descriptor leave in list order of their intervals.

Registers and reset
-------------------

Configuration, status and counters are read and written over AXI4-Lite. ``ulc_axil_slave`` runs on ``axi_clk``, and the registers (``ulc_regs``) run on ``core_clk``. The slice registers sit inside each slice behind the narrow ``reg_`` port. Every counter and every table is listed in the interface specification with its reset value.

Each clock domain has its own active-low reset. Assertion at the pin is asynchronous, and release goes through ``ulc_reset_sync``. Every valid bit, pointer, count, state register, table and counter has a synchronous reset. In the top, registers that only carry data under a valid bit (queue entries, edge, skid and spine data, the load bus word) have none.

Core reset alone (``core_rst_n``)
  The reset request is synchronized and first lowers the AXI ready signals, the ingress ready signals and ``cp_ready``. Four core cycles later the core logic enters synchronous reset: the slices lose their lists, windows and descriptors, and every table, control and counter returns to its reset value. An AXI access already accepted when the request arrives is completed with SLVERR, and none is accepted until the core logic has left reset. After release the loader discards C-plane requests until the next header, so a list cut by the reset is never used. Commands that were in flight are lost.

AXI reset alone (``axi_rst_n``)
  The AXI slave returns to idle and holds its ready signals low until it leaves reset. A write already passed to the core completes there. Its response is not sent. The core logic and traffic are not disturbed.

Memory BIST
  A start from ``mbist_start`` or from the ``CONTROL`` register first lowers ``ing_ready`` and ``cp_ready`` and waits until every slice and the top's queues are idle. A list that is still loading when the ports close is ended at once with a close word and no flag, so heads that wait for it are matched against the entries loaded so far and the slices can drain. The run then holds the functional logic of the slices and the loader in synchronous reset (``bist_hold``) while configuration and counters keep their values, runs March C- with a solid and a checkerboard background on all twelve SRAMs at once, and releases the hold. The banks come out free, and traffic resumes from the next symbol's list.

Modes
-----

=======  ======================  =========  =======  ==========
Mode     Clock on the registers  test_mode  scan_en  mbist_mode
=======  ======================  =========  =======  ==========
func     core_clk, axi_clk       0          0        0
shift    scan_clk                1          1        0
capture  scan_clk                1          0        0
mbist    core_clk, axi_clk       0          0        1
=======  ======================  =========  =======  ==========

In test mode the clock muxes at the roots of both trees select ``scan_clk``, the reset synchronizers are bypassed so that the reset pins act directly, and every SRAM wrapper drives its read data from a bypass register of scan flops that captures the SRAM's write data. No SRAM output reaches a scan flop, which is the X-bounding practice of the reference "X-Handling & X-Bounding in LBIST", section 4. We add the ``capture`` mode to the three of the plan because scan capture (``test_mode`` 1 with ``scan_en`` 0) is otherwise never timed, for example the path from an SRAM bypass register through the read-data multiplexer to a prefetch flop.

In ``mbist`` mode the SRAM wrappers take their address, data and enables from the BIST collar, the functional logic is held as during a BIST run, and the ingress and C-plane ports stay closed.

RTL freeze
----------

The RTL of both levels was frozen at commit 2f5c8e9. From then on an RTL change needs a reason from a report, a review finding or a failing test, and its commit message gives that reason.

Changes after the freeze:

=====================================  ==========================================================
Change                                 Reason
=====================================  ==========================================================
Three-entry prefetch queue, exact      ``+test=far_streams`` failed on the frozen RTL with
early read for a behind walk (T1 in    commands up to 12 cycles late (design review, T1)
the design review)
A stream moves on once its oldest      a head that waited for its list held the slice until a
descriptor not yet past the head is    release timer expired, 4,044 cycles in the reported case,
newer than a bank's tag; the slice     when two streams of a slice were a symbol apart; the four
checks its port register and the       release tests of ``+test=late_stream`` failed on the RTL
crossbar reports what it holds (L1     before the change (design review, L1)
in the design review)
=====================================  ==========================================================

Nassau-ULC design review
========================

Before design work started, the plan was reviewed by working concrete cases through it and recomputing its budgets. Findings R1 to R13 come from that review, and R14 to R17 from a reading of top run 11. C1 to C6 were found later by a second reading of the plan, and their fixes changed the architecture as well. T1 was found after RTL freeze by a failing bench test, and its fix deepens the prefetch queue of the plan from two entries to three. T2 to T6 come from a review of that change, worked from the requirements, the plan and the specification's text, and each became a bench scenario. Every fix below is the one that the specification and the interface specification now carry. A layout run that has not been made yet is marked as not run.

.. list-table::
   :header-rows: 1
   :widths: 5 14 32 7 30 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Radio units out of step at a symbol boundary
     - Streams 0 and 1 of one cell share a slice, and stream 1 runs a few sections behind. Stream 0's first descriptor of symbol n+1 swapped the one list, so stream 1's last sections of symbol n were matched against list n+1. Holding the swap instead blocked the slice's only input.
     - High
     - Two banks, each with its own window and symbol tag. A descriptor is matched only against the bank whose tag equals its identity, and a bank is freed only by the release rules (see C2 and C3).
     - ``+test=boundary``
   * - R2
     - Lists without a symbol identity
     - A core reset in the middle of a list left half a list, which was taken as the next symbol's. From then on symbol k was matched against list k+1. A symbol with no sections for one slice shifted the lists in the same way.
     - High
     - Every list carries frame, subframe, slot and symbol from its header, and a descriptor must match all four. After a core reset the loader drops requests until the next header. Stale descriptors are dropped and counted in ``DROP_STALE``.
     - ``+test=core_reset``, and ``+test=boundary`` with a symbol that has no sections for one slice
   * - R3
     - A silent slice stopped the block
     - A slice whose radio units sent nothing kept both banks. Its next list then held ``cp_ready`` low, and no other slice received a list.
     - High
     - A held bank is also released by its timer (``RELEASE_TIMEOUT``). C3 changed when the timer starts.
     - ``+test=silent``
   * - R4
     - A long interval forced rewinds
     - A full-band interval on another beam stood at the head of the window and was pushed out by a forced advance. Its end PRB then made every later section re-read the list, about 20 times slower than required.
     - High
     - Only entries that end below the low-water mark leave the window, wherever they stand. After C5 a live entry never leaves.
     - ``+test=overlaps``
   * - R5
     - Two streams far apart
     - Stream 0 ran 32 intervals ahead of stream 1, which drove alternate advances and rewinds to entry 0. The slice fell below 0.06 descriptors per cycle.
     - Medium
     - A head that needs entries beyond a window of live entries reads them through the side register. A stream that needs departed entries walks from its own behind pointer, never from entry 0. The specification gives the cost of each case in cycles.
     - ``+test=far_streams``, with its cycle counts checked against the cost table
   * - R6
     - First descriptor of a symbol missed the latency
     - After a swap the window refilled at one entry per cycle. A section overlapping entry 15 took 26 cycles against the 12 allowed.
     - High
     - While a list loads, its first ``WINDOW_DEPTH`` entries are also written into the bank's window and the next entries into its prefetch queue (two, three since T1).
     - The bench's latency assertion on every descriptor that fits the window, in every run
   * - R7
     - The command did not fit 64 bits
     - Both section IDs, first PRB, count, offset, beam and stream needed 67 to 69 bits.
     - High
     - The beam is left out because the C-plane section ID identifies the request. With the symbol the command holds 58 bits.
     - The command field table of the interface specification and the bench's command check
   * - R8
     - Head-of-line blocking at the crossbar
     - With one queue per ingress port and evenly mixed steering, a six-port crossbar saturates near 63% of the port rate, about 3.8 descriptors per cycle instead of 6.0.
     - Medium
     - One virtual output queue per port and slice, 36 in all, with the depth set from the model.
     - ``+test=mixed``, which reports its rate
   * - R9
     - SRAM address inside the window loop
     - The next read address depended on this cycle's window advance, so the SRAM's 50 ps address setup came at the end of the compare and select path. The estimate left 68 ps of slack at depth 16, and negative slack with an early SRAM clock.
     - Medium
     - A prefetch queue (two entries, three since T1), so the SRAM address always comes from a register. The SRAM clock pins hang on the register tree.
     - Placed timing of the slice with its worst paths (slice run 6: -4.7 ps at SS with the SRAM address register on the worst path)
   * - R10
     - Spine sized from a short count
     - A recount of the signals between slice columns 0 and 1 gave 808 to 1,032 instead of 620, which needed a spine of 47 to 60 um.
     - Medium
     - The steering table is copied into the ingress unit, one load bus serves all slices with a valid per slice, slice registers use a narrow port, and C-plane and AXI enter over the middle slice. The spine is 46 um. The count with the final ports is in the physical design chapter, section "Spine".
     - The top's global route (top run 11: no overflow after one cycle of extra iterations, routed clean in detailed routing)
   * - R11
     - Core-domain signal on an AXI output
     - The core-reset status gated an ``s_axil_`` ready signal. It was launched on a core edge one core period (943 ps) before the capturing AXI edge and then met 943 ps of output delay, which left about -240 ps of slack.
     - Medium
     - No ``s_axil_`` port has a combinational path to or from a ``core_clk`` register. The status is registered on ``axi_clk`` before it gates a ready.
     - Placed timing of the top at SS (top run 3, met with ideal clocks), and the sign-off ``func`` timing of top run 12 after its ECO, where every ``s_axil_`` path meets setup at SS (worst of the run +2.45 ps)
   * - R12
     - IR split left the top without margin
     - At an estimated 2.2 W/mm2 in a slice, the top's grid would use all of a 1.8% share and exceed it in the hot band near the SRAMs, while a slice would use about 0.3% of its 0.6%.
     - Medium (estimate)
     - 2.0% for the top and 0.4% inside a slice, at the virus load. The split is checked against the first placed power maps, and each slice's hot band gets denser M8 and M9 straps.
     - The IR maps of both levels under the virus load (top run 11 on slice run 13: 1.233% on VSS and 1.113% on VDD at the top), and the own check of the drop through the hierarchy at 1.25 times the virus load (1.975% on VSS, 1.852% on VDD, against 3%)
   * - R13
     - Memory BIST under live traffic
     - The ports stayed open during a BIST run, so the loader marked lists complete that never reached the SRAMs. After the run, sections were matched against March patterns.
     - Medium
     - A start lowers ``ing_ready`` and ``cp_ready``, waits until the slices and the top's queues are idle and holds the functional logic in reset for the run. The banks come out free, and the loader drops requests until the next header.
     - ``+test=mbist``
   * - R14
     - North ports with no cell near their pins
     - The C-plane and AXI pins stood on M7 over the middle of ``u_slice1``, about 116 um from the nearest row. Each port net was a bare minimum-width wire down to a buffer at the spine. In top run 11, 38 input buffers saw up to 531 ps of slew at SS, and ``cp_req[40]`` missed setup by 31.3 ps (47.2 ps flat). Most of those nets ran along the strip above the slices and down a channel at the minimum width, 128 to 226 um long (finding N6).
     - High
     - The AXI pins stand over the first upper channel and the C-plane pins over the second, each over the channel and 4.5 um either side, where rows now reach the north edge. Each port's buffer is moved beside its pin, and its net down the channel is left to repair. The floorplan check holds every north pin within 5 um of a row.
     - Floorplan check ``north_pin_rows`` (fails on top run 11, 174 of 178 pins, and passes on top run 12's floorplan). Sign-off of top run 12 after its ECO: no north pin over the slew limit (run 11: 38), and setup met in every mode (``runs/top_run12.rst``)
   * - R15
     - No stage repaired or guarded hold in the scan modes
     - The tree stage took each scan input chain's buffers to SLVT under the build constraints, and the shift and capture modes then missed hold by 10.7 ps at SS on ``scan_in[24]``. Flat timing also showed 59 endpoints at FF in capture. Flat timing counts the port budgets from the register nearest the mean clock arrival of every register, the slices' included, which was 15.8 ps later at SS than the top's own reference (493.8 against 478.0 ps), so ``cp_req[40]``, wholly in the top, read -47.2 ps flat and -31.3 ps at sign-off.
     - High
     - The scan input buffers stay LVT, and the swap stage reads its list under each mode's constraints in turn and drops every swap that breaks a mode. The installed OpenSTA's multi-mode analysis aborts on the constraints' reference-pin input delays, so the modes are read one session each.
     - Swap stage on top run 11's database (no swap lies on a shift-mode miss). Sign-off of top run 12 after its ECO meets hold in every mode and corner; its flat timing reads -0.38 ps at FF in shift on ``ing_ready[3]_reg/D`` and meets hold in capture (run 11: 59 endpoints), so flat hold is still open by 0.38 ps. Top run 13 (ECO of commit 0651c29, which repairs hold under the build constraints only) misses hold in shift and capture at sign-off by 17.6 ps at SS, on slice outputs to the command egress, so the finding is open again; its flat timing reads -29.9 ps in shift and -46.5 ps in capture at SS. The kit's clock gates carry their clock arc only when ``(ENA) + (!ENA * SE)``, so with ``scan_en`` at 1 OpenSTA left every gated register untimed in the flow's scan-mode sessions (shift hold +9.3 ps at SS on top run 13's swapped top, against sign-off's -17.6 ps). Top run 14's closing ECO stage reads each mode at each corner as sign-off does, with that condition taken out, and buffers every endpoint that any mode lists: sign-off meets hold in every mode and corner (+3.2 ps at FF in shift and capture, ``runs/top_run14.rst``). Its flat timing, now with the gated registers timed, reads -37.7 ps in shift and capture at SS on C-plane inputs, whose flat budgets count from a reference register over all registers, so flat hold stays open
   * - R16
     - Hold buffers as many as the top's flops
     - Top run 11 had 10,376 hold buffers for 10,375 flops. 7,512 stood on scan shift links, 7,368 of them on links between registers of different clock gates or roots, and none on a link within one clock leaf. 2,012 stood on port inputs.
     - Medium
     - The top's chains are stitched again after the tree, leaf by leaf, so that nearly every link stays within one leaf.
     - Hold buffers by class (``scripts/hold_classes.py``) before and after, top run 11 against top run 12
   * - R17
     - Memory BIST had not run on the whole final netlist
     - The sign-off command simulates the top's netlist with the slice as RTL, and the slice's netlist alone. Neither is the block's final netlist.
     - Medium
     - A Verilator run of the top's final netlist with six copies of the slice's final netlist runs the bench's BIST test on all twelve SRAMs, and a stuck bit in one SRAM must fail and be named in ``BIST_FAIL``.
     - ``bist_netlist`` and its spoiled run in ``make signoff`` (top run 11 and slice run 13, and top run 12 after its ECO with slice run 14: both BIST runs pass; a stuck bit in ``u_slice4.u_sram1`` is named)
   * - C1
     - A late stream missed departed intervals
     - A list holds 40 intervals of 5 PRBs for one beam. Stream 0 has reached PRB 100, so intervals 0 to 19 have left the window. Stream 1's first section, on PRBs 0 to 4, found nothing in the window and got no command.
     - High
     - A head that starts at or below the departed end takes a behind walk from its stream's behind pointer. In the example the walk reads entry 0, issues one command and stops at entry 1.
     - ``+test=late_stream``
   * - C2
     - A bank freed before a late radio unit used it
     - The release counted only streams already seen in the symbol, so a stream that had not yet sent anything in symbol n found list n gone when the others moved to n+1. A loaded list older than the head descriptor was also discarded, though a late stream still needed it.
     - High
     - A bank is released only when every stream enabled for the slice (``STREAM_ENABLE``) has moved on, or when its timer expires. The discard rule is removed.
     - ``+test=boundary``
   * - C3
     - One idle stream delayed every slice's list
     - The old timer let a slice whose streams were idle hold its old bank, and with it the C-plane path, for a full symbol period (about 9,400 cycles at 120 kHz spacing). The other slices' next lists arrived late, and their sections were dropped.
     - High
     - The timer starts once the bank is ready and a newer symbol has been seen anywhere in the block, which the top broadcasts on ``newest_symbol``. The default of 4,096 cycles lets a full list reach six slices (6 x 257 cycles) before the next-but-one symbol starts.
     - ``+test=silent``
   * - C4
     - Scan capture was never timed
     - With ``test_mode`` 1 and ``scan_en`` 0 no mode timed the capture paths. The path from an SRAM bypass register through the read-data multiplexer into a prefetch flop, for example, could fail hold unseen.
     - Medium
     - A fourth mode, ``capture``, at both levels.
     - ``capture`` timing of both levels on the routed layout: slice run 14's sign-off passes it, top run 12's sign-off after its ECO meets setup and hold in it at every corner, and flat timing of that run meets capture hold at FF (+0.52 ps)
   * - C5
     - Evicting a live entry made every section re-read the list
     - With ``WINDOW_DEPTH`` 16, 17 intervals on PRBs 0 to 272, each on its own beam, fill the window with live entries. Fetching entry 16 evicted one of them, so every later section re-read the list and took 17 cycles instead of 2.
     - High
     - A live entry never leaves. Entries beyond a full window pass through the side register, and the re-read is removed.
     - ``+test=overlaps``, with ``WINDOW_DEPTH`` + 1 such intervals (13 at the default depth of 12)
   * - C6
     - A core reset alone could hang or drop an AXI access
     - An accepted read could be left without a response, which hangs the master. A write could be lost because ``s_axil_wready`` was still high at the first AXI edge after the reset began.
     - High
     - The reset request is synchronized and lowers the AXI ready signals first. The core logic enters reset four core cycles later, and an access already accepted completes with SLVERR.
     - ``+test=core_reset``
   * - T1
     - A walk's SRAM reads starved the prefetch queue
     - A list of 40 one-PRB intervals on one beam. A stream's section arrives while an entry leaves, and the read for a behind walk starts although no walk follows. The two-entry queue then lost its refill slot, dropped the read that came back next and advanced only every other cycle, so commands came up to 12 cycles late. Two walks back to back left the queue one entry short for the side walk that followed (one cycle late).
     - High
     - The early read starts only when the entry that actually leaves puts the head at or below the departed end. The queue holds three entries, each takes the read data of its own index, and the refill reads the lowest missing one.
     - ``+test=far_streams`` (early_read_scenarios, long_walk_scenarios, refill_scenarios), and seeds 2 to 13 of it by hand
   * - T2
     - A departure after arrival puts a section behind the window
     - A late stream's section waits in decode behind a head that waits while entries leave. The entry it needs leaves after it arrived, so the exact early read of T1 was not started, and the walk would cost more than 2 + n or lose the overlap.
     - High
     - None needed. The walk test at the compare stage comes from the departed end register, and the walk's first read is issued in the section's last cycle in decode, which sees a departure up to then.
     - ``late_departure_scenarios`` in ``+test=far_streams``, departures swept over the wait, both banks
   * - T3
     - A head retires while entry F is still being read
     - Read literally, "the queue holds entry F" is false while F is on its way after a walk, so a head that overlaps F could retire without it.
     - High
     - The specification now says that the head needs entries beyond the window while F exists and the queue does not hold it yet.
     - ``frontier_in_flight_scenarios`` in ``+test=far_streams``. The hazard was not reached, because the refill restarts in a walk's last cycles and the tightest case had a cycle to spare
   * - T4
     - A walk during advances delays the next waiting head
     - A behind walk starts while a stream far ahead keeps entries leaving, and the next head waits for an advance. The two early-read cycles advance the window with no refill behind them.
     - Medium
     - None needed. The scenario's costs match the cost table on every delay.
     - ``walk_in_advance_scenarios`` in ``+test=far_streams``
   * - T5
     - A behind walk right after a side walk
     - A side walk over three or more entries holds the SRAM port when the next head's early read is due, so the behind walk could cost 3 + n.
     - Medium
     - None needed. The scenario's costs match 2 + n for side walks of 3 to 8 entries.
     - ``side_then_behind_scenarios`` in ``+test=far_streams``
   * - T6
     - Entries of an older, longer list
     - A list of 18 entries loaded into a bank that held 40. A read past the new length would return an old entry that could match with an old section ID.
     - High
     - None needed. The refill neither reads nor holds an index at or past the list length.
     - ``shorter_list_scenarios`` in ``+test=far_streams``, lengths 0, 1 and 11 to 18

Review of the north-interface change
------------------------------------

The fix of R14 was reviewed against the requirements and the changed plan by working cases through it on top run 11's database and on top run 12's floorplan. The review ran while top run 12's first stages were built, so its fixes wait for the next rebuild of the top.

.. list-table::
   :header-rows: 1
   :widths: 5 14 32 7 30 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - AXI inputs lose the wire that held them in the scan modes
     - In the scan modes scan_clk reaches the AXI tree through the AXI clock mux, about 45 ps later than in func. On top run 11's database an AXI input needs about 111 ps of path for hold in shift at SS (func 61.6 ps). Run 11's paths were 300 to 470 ps long. With the pin, its buffer and the AXI slave within about 30 um, the path is 55 to 75 ps, and the build repairs hold only to func plus 5 ps, so about 60 inputs would miss by up to about 45 ps at SS.
     - High
     - The AXI inputs get a minimum input delay about 60 ps early in the build constraints, with its reason, as the reset pins have, or hold is repaired under each mode's constraints.
     - Top run 12's global route read -27.2 ps at FF in capture on the AXI inputs, and its routed database -28.7 ps (shift -13.7 ps). Its ECO stage, under build constraints with the early minimum input delay, repaired them, and its sign-off run meets hold in shift and capture at SS, TT and FF (``runs/top_run12.rst``). The early delay is built from placement on only in the release run, which has not reached sign-off
   * - N2
     - VSS reaches the strip's outer rows only along the rails
     - The strip's VSS rails over the slice edges are fed only by the channels' M5 straps, since the strip has no VSS strap on M6 and the M7 VSS straps end above it unconnected. An estimate at the virus load gives about 9 mV (1.3%) at the C-plane buffers farthest from a strap, before the grid's own drop. VDD has a full M6 strap there.
     - Medium (estimate)
     - An M6 pair for VSS and VDD in the strip over both stretches, joining the M5 pieces and the M7 straps.
     - Sign-off IR of top run 12 after its ECO: over the strip's rows the worst drop is 6.96 mV (0.99%) on VSS at x = 224.5 um, above the second channel, against 2.78 mV on VDD, so VSS is about 2.5 times weaker there, as the finding says; the die's worst is 8.65 mV on VSS at ``u_slice2``, within the top's 2.0%. At 1.25 times the load the strip holds the top's own worst VSS point (8.85 mV, ``scripts/ir_hier.py``). No fix is built
   * - N3
     - Long C-plane nets may keep no repeater
     - A model calibrated on seven of run 11's north nets gives 256 ps at 161 um from a BUFx2, and sign-off read about 1.35 times the flow's figure, so a net of 150 to 160 um that repair leaves alone would reach 300 to 370 ps. The farthest distributor registers lie about 206 um from their pins.
     - Low
     - A buffer at the foot of the second channel on each C-plane net whose loads lie more than about 40 um along the spine.
     - Sign-off electrical check of top run 12 after its ECO: no C-plane net over the slew limit at any corner (the one pin over it is ``scan_out[0]``'s output buffer)
   * - N4
     - The buffer move skips port nets driven by synthesis buffers
     - ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are driven by buffers from synthesis fed by a tie cell, whose names the move does not match, and their nets are then marked do-not-touch. In run 11 the driver of ``s_axil_bresp[0]`` stood 118 um below its pin at 360 ps of slew.
     - Low
     - Move the port net's only other cell whatever its name, and stop the stage if a north port net keeps a cell more than 15 um from its pin (5 um at first; the hold buffers of the AXI inputs stood up to 12.1 um away in the release run's first try).
     - That stage check, and the sign-off electrical check
   * - N5
     - The pin placement models the M7 straps half a strap off
     - The straps are centred at 1.54 + 10.8k um, so the pin exclusion starts 0.028 um from a VSS strap's edge, not 0.3 um. The pins end 1.15 um above the straps, so no short results now.
     - Low
     - Read the strap positions from the database.
     - DRC of the routed top
   * - N6
     - Run 11's slew was put down to the wrong wire
     - The routed DEF of run 11 shows that only 33 of the 167 north nets carried more than 50 um of M7. The rest ran along the strip on M2, M4 and M6 and down a channel on M3 and M5, 128 to 226 um long. The slew came from those minimum-width wires.
     - Low
     - The text of R14 and of the physical design chapter names the real route.
     - None needed

Review of the release-rule change
---------------------------------

The first finding below (L1) was found after the release run, in a case worked through the plan and then simulated, and its fix changed the slice's ports. The fix was then reviewed against the requirements and the changed plan, by cases worked through the plan and simulated on the RTL in a bench of the review's own (L2 to L5). The layout run on the changed RTL is top run 15 with slice run 15.

.. list-table::
   :header-rows: 1
   :widths: 5 14 32 7 30 12

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A head that waits for its list held the slice until a timer freed a bank
     - Slice 0 with streams 0 and 1 enabled and banks holding n0 and n1. Stream 1's first section of n2 reaches the head and waits for its list, which the loader holds for a free bank. Stream 0's first n1 section is taken two cycles later and waits behind the head. A stream counted as moved on only when one of its descriptors reached the head, so nothing freed bank n0 until its timer expired 4,044 cycles later (``TIMEOUT_RELEASES`` 2). The same followed with the n1 section behind other streams' sections or in a queue of the top.
     - High
     - A stream has moved on once its oldest descriptor not yet past the head is newer than the tag, wherever it waits. The slice checks its port register entries in turn, and the crossbar reports the oldest descriptor of each stream that it holds for the slice (``front_valid``, ``front_stream``, ``front_symbol``).
     - ``+test=late_stream``, whose four release tests (the report's input, the n1 section behind other streams' sections in a queue of the top, behind a stall with the crossbar serving the n2 section first, and symbol timing with the radio units a symbol and a half apart, scaled down tenfold) each waited 1,980 to 4,024 cycles before the fix and 22 to 66 after it, with ``TIMEOUT_RELEASES`` unchanged; the release chain (every stream lagging once in each bank with its newer section in the slice's port register) and the probe test (all six slices stalled with lagging sections in the queues of port pairs), which answer two mutants of the fix
   * - L2
     - A newer descriptor in the ingress edge register is not seen
     - Streams 0 and 1 of slice 0 on port 0 alone, banks n0 and n1. Stream 1 sends eight or more n2 sections before stream 0's first n1 section, which then waits in the port's edge register behind a full queue. No report covers it, and bank n0 waited for its timer (4,050 cycles). With seven, the section reached the queue, was reported, and n0 was released at once.
     - Medium
     - None in the logic. The specification states the limit, and the interface's ingress section gives the rule that streams sharing a port must keep.
     - Review's own simulation; the seven-section case is not in the bench
   * - L3
     - Streams of two slices on one port hold each other up
     - Port 0 carries stream 0 of slice 0 and stream 0 of slice 1. Slice 1 frees both banks and waits for its n2 list, whose header the loader holds behind cell 0's n2 header, and cell 0's header waits for a bank of slice 0. Slice 0's bank n0 waits for its stream's n1 section, which cannot enter port 0 past slice 1's sections. Both slices waited for their timers, and two sections were then dropped (one as having no list, one as stale).
     - Medium
     - None in the logic, since the loader keeps headers in order. The specification states the limit, and the interface's ingress section lets streams of different slices share a port only while none of their descriptors waits for its list, and otherwise requires ports of their own. The earlier rule, that streams sharing a port keep in step, does not keep clear of it: with the lists of two cells out of identity order, or with a third stream a symbol ahead on a port of its own, streams that kept that rule still waited for the timers and lost sections.
     - Review's own simulation of the first case only. None of the cases is in the bench.
   * - L4
     - Two steering entries for one slice and stream on different ports
     - Keys 0 and 8 both name slice 0, stream 0, on ports 0 and 1. A visit of port 1's queue reports n1 while port 0's queue still holds the stream's n0 section, which is then stale. Order at the head between ports had the same gap before the change.
     - Low
     - The interface states that every steering entry naming one slice and stream is one stream and must arrive on one port in identity order.
     - None (a usage rule)
   * - L5
     - The visit bound and the slice's report input were not specified
     - The plan gave 15 cycles for the visits, which holds only while the select register stays stalled, and it did not say when the slice applies a report or what the top must guarantee about it.
     - Low
     - The specification gives the bound for a stalled select register, and the interface gives the slice's timing of a report and the top's obligation.
     - None needed


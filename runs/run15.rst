Slice run 15 and top run 15: the mended release rule
=====================================================

Slice run 15 and top run 15 build both levels from synthesis on the RTL of commits 3009438 (slice) and f522524 (top), in which a stream counts as moved on once its oldest descriptor not yet past the head is newer than a bank's tag, wherever that descriptor waits (design review L1). The slice gained the inputs ``front_valid``, ``front_stream`` and ``front_symbol``, and the top the crossbar's visits of the descriptors that it holds for each slice. The constraints carry two new bounds: a 30 ps phase tolerance between the ``core_clk`` and ``axi_clk`` pins, as inter-clock uncertainty on the paths between the two clocks (58 ps setup, 38 ps hold), and the ``scan_en`` settle time, free in the ``capture`` mode with a bound of 2.0 ns in each level (4.0 ns flat). The build folder was empty, since the build machine had been replaced. The slice ran at eight threads and the top at twelve.

Synthesis
---------

=====  ===========================  ============  ===========================================
Level  Cells (flops, clock gates)   Cell area     Against the RTL before the change
=====  ===========================  ============  ===========================================
slice  27,207 (4,001, 53)           4,906.4 um2   26,913 cells in slice run 11
top    26,612 (10,579, 179)         4,738.8 um2   24,425 cells and 4,472.4 um2 (commit bcfc217)
=====  ===========================  ============  ===========================================

A first version of the top's report searched every entry of the 36 queues for the named stream and gave 30,243 cells (+5,818). The final version reads one queue entry a cycle through the queue's pop multiplexer while the slice's select register is stalled, for +2,187 cells, 204 of them flops.

The slice's outline is held at the RTL freeze's 77.436 x 113.400 um, since the top's die is built on it and its area is one of the specification's goals. The floorplan printed::

    Slice outline: cells 3838.3 um2 / 0.53 + SRAMs 1404.5 um2 = 8646.6 um2 gives 77.868 x 113.940 um; held at 77.436 x 113.400 um, starting utilization 53.5%

(the cell area after scan replacement of the first slice version; the final one is smaller).

Slice run 15
------------

==========  ==============  ==============  ====================  ========================================
Stage       Setup SS (ps)   Hold (ps)       Other                 Notes
==========  ==============  ==============  ====================  ========================================
placement   -4.4            +6.1 (FF)       overflow 0.0993       64% utilization (5,510 um2)
tree        -15.5           +6.0 (FF)
global rt   -17.6           +5.4 (FF)       no overflow           23 endpoints, ``desc_data[29]`` to ``port_entry1[18]_reg/D``
routed      --              --              0 violations          41 min 32 s, 196,480 um of wire
ECO         -13.2           +4.0 (FF)       382 instances         extracted figures before the edits; 813 nets routed again
swap        -6.1            -14.2 (FF)      139 swaps kept        guard sessions per mode
closing     +0.8            +4.0 (FF)       35 instances          first pass: 32 hold buffers, 75 nets routed again; second pass edited nothing
==========  ==============  ==============  ====================  ========================================

The closing figures are those of the second pass's find sessions, which read as sign-off does; the final stage's own report reads -2.5 ps at SS, the known misreading of port paths. ``capture`` at SS reads +291.8 ps with the ``scan_en`` bound.

The ECO stage stopped twice on RSZ-0074 (a loaded guide that does not join all of its net's pins). Its first setup repair cloned a gate (``clone8952``) before it stopped, and the repeat without buffering and then the hold repair stopped on that clone's net. The stage no longer clones on the routed database, and a repeat that stops as well is reported and left to the later stages (commit b58ad4f). On the third try both setup repairs still stopped on RSZ-0074, and the stage ended at -13.2 ps, which the swaps and the closing stage recovered.

The first ``scan_en`` bound inside the slice was 0.8 ns. The swap guard and the closing stage's find sessions read ``capture`` at -908.4 ps at SS on 2,317 scan enables (``g_bank[1].u_refill.queue2_entry[37]_reg/SE`` first), since the slice's build constraints time only ``scan_en``'s hold and its tree reaches the far scan enables in about 1.7 ns at SS. The tester drives the pins half a 10 ns scan period from the edges, so the bound became 2.0 ns in each level (commit 9735146), and the swap and closing stages ran again.

The slice's sign-off runs (``scripts/signoff.sh`` with ``SIGNOFF_LEVELS=ulc_slice``) ran beside the top's stages. The first, at commit 9735146, failed only ``record``, whose figures had moved with the change::

    fail cell_area_um2: 4385.6, recorded as 4267.5 (within 85.3)
    fail excepted_endpoints: 8108, recorded as 0 (within 0.02)
    fail power_mw: 21.902, recorded as 21.46 (within 0.429)
    SIGNOFF FAIL ulc_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` took the slice's figures from that run's report (``scripts/signoff_figures.py``), with the new figure ``max_delays_ns`` added, and the second run on the same database ended::

    SIGNOFF PASS ulc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ==================  ==================
Figure                            Slice run 14        Slice run 15
================================  ==================  ==================
Setup at SS, every mode           +3.6 ps             +0.8 ps
Hold, every mode and corner       +6.45 ps (FF)       +4.0 ps (FF)
``capture`` setup at SS           (scan_en tied)      +291.8 ps
Clock latency and skew at SS      --                  230.2 ps, 46.3 ps
Clock pin slew at TT              --                  54.3 ps
Static IR drop, virus load        0.348%              0.348% (2.44 mV)
Power, virus load, TT             21.46 mW            21.90 mW
Wire                              186,775 um          198,597 um
Mutants (general, control)        90%, 75%            90%, 75%
================================  ==================  ==================

The scan shift check on the slice's final netlist alone (``scripts/scan_shift.py --level ulc_slice``) passed (6 passed: every clock gate has its test enable on ``scan_en`` or ``test_mode``, the chain reports match the netlist's 4,001 scan flops, and chains of 1,000, 1,000, 1,000 and 1,001 flops shift with the expected lengths and inversion in Icarus). The other own checks need the top's final netlist. The 8,108 excepted endpoints are those of the ``scan_en`` settle bound in ``capture``. Hold at +4.0 ps is short of the 6 ps that the plan keeps inside a slice for the flat run.

The slice's hand-off views were written from its final database (``make -f mk/handoff.mk handoff-level HANDOFF_LEVEL=ulc_slice``, three threads) and timed from those files alone (``handoff-check-level``), every mode at every corner:

=======  =============  =============  =============  =============
Mode     Setup SS (ps)  Setup TT (ps)  Setup FF (ps)  Hold (ps)
=======  =============  =============  =============  =============
func     +0.3           +112.4         +165.1         +4.0 (FF)
shift    +4,097.9       +4,191.6       +4,241.4       +8.6 (FF)
capture  +291.8         +793.4         +1,024.0       +4.0 (FF)
mbist    +0.3           +112.4         +171.5         +4.0 (FF)
=======  =============  =============  =============  =============

Setup at SS reads 0.5 ps below sign-off's +0.8 ps. The check reads the flat SDC's one reference register for SS and FF together and the kit's clock gates, where sign-off chooses the register at each corner and reads the gates without their condition; which of the two gives this difference was not traced.

Top run 15
----------

The first top placement, on slice run 15's views and the RTL of commit 3009438, read setup -2.8 ps at SS and hold +5.0 ps at FF with placement parasitics, global placement overflow 0.0997, 58,767 um2 (66%). The worst paths run from the crossbar's round-robin state to its select registers and through the pop multiplexer to the new report registers (-0.8 ps at ``front_symbol``).

The tree stage stopped on its own check of the north port cells: legalization after hold repair left three of them 15.1 to 16.0 um from their pins (``output1070`` on ``s_axil_bvalid``, ``output1084`` on ``s_axil_rdata[21]``, ``hold8927`` on ``s_axil_wdata[26]``), over the 15 um that the check allows. The stage now returns any port cell more than 10 um from its pin beside it and legalizes the rows around it with the other port cells locked, before the check. On the second try it returned 17 cells and passed.

In that second try the setup repair after the tree worked for several hundred iterations at -18.6 ps on 201 endpoints of the new report registers (``front_symbol[50]_reg/D`` first), whose paths ran from the crossbar's round-robin state through the queues' pop multiplexer, the stream compares with the spine, skid and select registers and the identity multiplexer. The stage ended at -0.0 ps at SS and -0.7 ps of hold at FF. Rather than carry those paths into routing, the crossbar now registers the visited descriptor first and does the compares from registers in the next cycle (commit f522524), which adds 156 flops and 444 cells (27,056 cells, 10,735 flops). The top was started again from synthesis on it, and its placement met setup: +5.9 ps at SS and +5.0 ps of hold at FF, overflow 0.0991, 58,809 um2 (66%), with no failing endpoint.

==========  ==============  ==============  =======================  ==============================================================
Stage       Setup SS (ps)   Hold (ps)       Other                    Notes
==========  ==============  ==============  =======================  ==============================================================
placement   +5.9            +5.0 (FF)       overflow 0.0991          58,809 um2 (66%)
tree        -71.0           +4.8 (FF)       2 port cells returned    two endpoints, ``ing_desc[509]`` to ``u_ingress.g_port[5].main_data[45]_reg/D``
global rt   -7.2            +2.7 (FF)       no overflow              ``u_slice2/scan_out[2]`` to ``scan_out[10]`` in func; 777 hold buffers; 59,794 um2 (67%)
==========  ==============  ==============  =======================  ==============================================================

The tree stage's -71.0 ps sat on two format-check inputs of ingress port 5, whose edge register the tree clocked early against the port budgets' reference register; global routing's timing repair took it back. The tree's register groups ended with means of 449.1 to 484.9 ps at SS (the release run's 448.0 to 484.4 ps), with 822 clock delay buffers. The global route's clock report reads ``core_clk`` from 237.0 ps at ``u_slice3/core_clk`` to 647.0 ps at ``u_xbar.g_slice[5].select_data[33]_reg/CLK``, behind the select register's clock gate, whose two leaf drivers were already BUFx16f and were not taken up. These are estimated wires; the flat clock check (595 ps insertion, 100 ps skew) judges the final database.

The global route also left nine clock pins over the slew limit at SS, all on one leaf net of ``u_xbar.g_slice[5]``'s select-register clock gate (482.8 ps against 320, estimated wires; ``grt_electrical.txt``). The gate stands at x = 144 um, beside slice 4, while slice 5's ``select_data`` registers were placed from x = 41.6 um in the west column, beside the queues that feed them, to x = 144 um; one leaf driver (BUFx16f) reaches sinks over 98 um in x, and a repair buffer and three clock delay buffers stand on the branch to ``select_data[33]_reg``. Slice 5 itself lies at x = 240 to 318 um. The ECO stage's clock edits split a leaf whose sinks span more than 60 um, but no stage has yet shown the routed figure. The insertion of 647.0 ps at that register is over the 595 ps that flat timing allows.

Detailed routing started from the global route at twelve threads (``make gds LEVEL=nassau_ulc``, commit f0fcaa2, no stage input changed since f522524). It converged far more slowly than in earlier top runs:

=========  ==========  ========  ==========
Iteration  Violations  Elapsed   CPU time
=========  ==========  ========  ==========
0          25,668      25 min    4 h 06 min
1          6,868       36 min    5 h 39 min
2          6,004       31 min    4 h 17 min
3          2,195       44 min    3 h 20 min
4          1,610       33 min    1 h 28 min
5          1,272       27 min    55 min
6          1,202       26 min    54 min
7          1,141       26 min    50 min
8          1,136       32 min    48 min
=========  ==========  ========  ==========

Top run 12's routing fell to 235 violations after its third optimization iteration and ended clean after 2 h 17 min, and the release run's ended clean after 8 iterations in 2 h 1 min; here the count stands above 1,100 after 4 h, and from the fifth iteration on about two of the twelve threads are busy, so a few tiles take most of each iteration. The last breakdown by layer is mostly end-of-line keep-out, spacing and shorts on M2 to M4 (150, 129 and 120 end-of-line keep-out markers on M2, M3 and M4). The stage's router writes no marker file before it ends, so the tiles were not known when it was stopped. A count of the global-route database in 10 um tiles gives the densest pin areas on the west edge (x = 0 to 10 um, y = 100 to 160 um: about 2,800 cell pins a tile, of which 268 to 337 hold buffers on the ingress port inputs in each) and at the north AXI pins (x = 140 to 150 um, y = 260 to 280 um: 246 hold buffers and 54 clock delay buffers in one tile); whether the slow tiles are these was not checked.

The routing was stopped after its eighth optimization iteration (1,136 violations, 4 h 44 min), as not converging. No routed database of the top was written, so the ECO, swap, closing and final stages, the top's sign-off and the own checks that need the top have not been run on top run 15. A diagnostic routing of the same global route was then started outside the flow, in a scratch folder, with the same settings and thread count and a marker report after every iteration (``detailed_route -drc_report_iter_step 1 -droute_end_iter 4``). Its first three iterations repeated the stage's counts exactly (25,668, 6,868 and 6,004 violations).

The markers after the diagnostic routing's first optimization iteration (``route_drc.rpt-1.rpt``), binned in 10 um tiles by their centres, put 2,933 of the 6,868 in five tiles at x = 110 to 140 um, y = 140 to 160 um, at the top of the spine under ``u_slice0``'s east end and beside the first upper channel's mouth. Tile x = 120 to 130 um, y = 150 to 160 um alone holds 1,341; the next densest tiles elsewhere hold about 120 (on the west edge). In that spot, a window of 12 x 9 um (x = 120 to 132, y = 148 to 157 um) of the global-route database holds 30 of the 32 clock gates of the ingress steering table (``u_ingress.g_table[k].u_table_gate``), their 30 root buffers (``clkbuf_0_u_ingress.g_table[k].table_clk``, BUFx12f) and 9 more BUFx12f of their trees, 93 clock delay buffers and 109 OA222x2 of the table's read multiplexer, 67 um2 of cells in 108 um2. The markers there are end-of-line keep-out, spacing and shorts on M2 to M4 between the table clocks' root nets, the delay buffers' nets, the supply rails and the read multiplexer's nets. The tree stage's group balance puts each delay buffer at the location of the branch's driver, so the delay buffers of the 30 gated branches land on the gates' one spot. The top's earlier runs had the same balance and routed in about two hours; whether their table gates stood together was not checked.

After the second optimization iteration (``route_drc.rpt-2.rpt``) the same five tiles hold 2,951 of the 6,004 markers (49%), 1,468 of them in the tile at x = 120 to 130 um, y = 150 to 160 um, while the count elsewhere fell. The cluster is the tree stage's: in the placed database the same window held 38.6 um2 of cells and none of the table's gates, which stood together 15 to 20 um to the south-east (for example ``g_table[0]`` at x = 142.5, y = 145.5 um and ``g_table[29]`` at 144.7, 142.6 um); the tree stage's database has them at x = 124.0 to 128.8 um, y = 149.9 to 153.6 um, with the 93 delay buffers and 39 BUFx12f beside them and 66.8 um2 in the window. Which step of the stage moved the gates (the legalizations after the tree and after the port-cell return, or the leaf-driver moves) was not traced. The mend to try is in the tree stage: delay buffers and clock gates spread rather than stacked at the branch's driver (or a placement padding on them), judged by the cell count of that window at global route before routing again.



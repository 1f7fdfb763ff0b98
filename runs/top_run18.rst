Top run 18: spreading the steering table's read logic at placement
===================================================================

Top run 18 and its trials start from top run 15's floorplan (``2_floorplan.odb``, slice run 15's views, RTL of commit 3009438) and run global placement again, then the stages after it to global route, at twelve threads (``make grt LEVEL=nassau_ulc``, the trials with ``BUILD=`` and the settings named below). Top run 17's detailed routing had put 2,994 of its 6,904 markers after the first optimization iteration in 30 x 20 um at x = 110 to 140, y = 140 to 160 um, on the nets of the steering table's registers and its six read ports' AND-OR logic (``runs/top_run16.rst``).

The spot at placement and global route
--------------------------------------

Two measures were read on each database with scratch scripts (not part of the flow): signal pins per 10 x 10 um tile, and the global route's guide length per tile on M2 to M5, as a share of the tile's track length on each layer, averaged over the four layers. On top run 15's placement the five densest tiles lay in that window, 1,191 to 1,355 signal pins each; the tiles on the west edge, where the ingress ports' edge registers stand, had up to 1,166 at placement and up to 1,679 after the tree stage, and held about 150 markers each in run 17. On run 17's global route the window's tiles read 0.82, 0.71, 0.71, 0.69 and 0.65 of their M2 to M5 tracks (M2 alone 1.02 in the densest); the densest tile elsewhere read 0.67. The window's markers were spacing, end-of-line and short markers between two nets on M2 to M5, not pin-access markers, so the demand there is wiring.

Two trial global routes of run 17's tree database with more capacity held back on M2 to M4 (35% and 45% in place of 25%) were still running extra congestion iterations after 30 and 27 of them and were stopped: the window needs more of those layers than global routing can leave free.

Trials
------

======  ========================================  ==============  ==================================================
Trial   Global placement                          Densest tile    Result
======  ========================================  ==============  ==================================================
A       routability-driven global placement       1,174 pins      its wire estimate counted 57.9% of all tiles as
        (-routability_driven) at density 0.55                     overflowing (the tiles over the slices), so it
                                                                  inflated cells by 1.5% only; global route clean
                                                                  after 11 extra iterations, then the incremental
                                                                  route after electrical repair stopped on two
                                                                  gcells overflowing by one track near (74, 120) um
                                                                  (GRT-0116)
B       routability-driven at density 0.45        1,055 pins      tree stage -492.0 ps at SS on the scan output path
                                                                  axi_logic_rst_n_reg to scan_out[27]; global route
                                                                  still iterating after 18 extra iterations, stopped
B2      density 0.45                              --              setup repair at global route stayed at -491 ps on
                                                                  the same scan output path; stopped
C       density 0.55, partial placement blockage  1,270 pins at   global route clean after 30 extra iterations;
        of 50% over x = 105 to 145, y = 135 to    (90, 150)       setup -27.4 ps at SS, hold +3.9 ps at FF; guide
        165 um                                                    share 0.75 in the densest tile
D       density 0.55, partial blockage of 40%     1,421 pins at   the read logic moved to x = 70 to 90 um and packed
        over x = 95 to 150, y = 125 to 163 um     (80, 150)       tighter; setup repair at global route began at
                                                                  -563.7 ps; stopped
======  ========================================  ==============  ==================================================

A partial blockage does not spread the read logic; it moves the cluster to the blockage's edge. With 50% over the window (trial C) the window held 710 cells after placement, against 1,490 in run 15's placement, and the densest tiles moved to x = 90 to 110 um, where the guide share read 0.75, 0.69, 0.69, 0.68, 0.67 and 0.66 in six tiles, against 0.82 to 0.65 in five in run 17: the peak is lower and the hot area wider. The table's read ports are farther from the crossbar, which cost setup: global route began its setup repair at -218.8 ps on 229 endpoints (run 17: -72.3 ps on 161) and ended at -27.4 ps on ``u_ingress.g_queue[26].filled_reg`` to ``u_xbar.g_slice[4].select_data[4]_reg`` and -25.3 ps on ``steer_shift[0]_reg`` to ``u_ingress.g_port[5].key[4]_reg``.

A further trial changed the RTL in a scratch copy of the repository (not committed): each of ports 1 to 5 got its own copy of the table's lookup fields (target and stream, 32 x 9 bits) inside ``ulc_ingress``, written and cleared with the table, and port 0 kept reading the table itself. Synthesis gave 28,800 cells, 12,175 flops and 339 clock gates (27,056, 10,735 and 179 without the copies). The top's bench passed (17 of 17) and its coverage passed; its mutant run was stopped before it ended. Placed with run 18's settings, the densest tile held 1,131 signal pins (on the west edge), and global route (20 extra iterations, no overflow) put the densest tile at 0.70 of its M2 to M5 tracks, with no cluster. Setup at global route was -38.2 ps at SS, from ``u_ingress.g_port[0].key[2]_reg`` to the queues' entry gates: port 0's lookup stayed on the table, which the register block's read-back pulls away from the ports. Hold was +0.7 ps at FF. With run 18's routing converging (below), the RTL was left as it is.

Trial C is top run 18: ``PLACE_RELIEF = 105 135 145 165 50`` in ``flow/nassau_ulc.mk``, applied by ``flow/global_place.tcl`` and taken out of the database after global placement. Its detailed routing (``make route``, twelve threads) kept falling where run 15's had stalled:

==========  ==========  ==========  ==========  ==========
Iteration   Top run 12  Top run 15  Top run 16  Top run 18
==========  ==========  ==========  ==========  ==========
0           --          25,668      24,582      26,269
1           4,847       6,868       6,252       6,162
2           3,855       6,004       5,111       5,093
3           235         2,195       --          875
4           --          1,610       --          452
5           --          1,272       --          311
6           --          1,202       --          236
7           --          1,141       --          175
8           --          1,136       --          91
9           --          --          --          58
10          --          --          --          16
11          --          --          --          12
12          --          --          --          8
13          --          --          --          8
14 to 20    --          --          --          1
21          --          --          --          0
==========  ==========  ==========  ==========  ==========

Run 12 ended clean after 2 h 17 min in all (its counts after the third iteration are not recorded), and run 15 was stopped after its eighth. Run 18's count falls by a quarter or more an iteration from the fourth on. Its iterations took about ten minutes up to the eighth and about twenty from the ninth, when one thread worked on the table's spot alone. The first routing was stopped in its thirteenth optimization iteration, before it wrote a database. The routing stage now writes one after every iteration (``route_snapshots/full/drt_iterN.odb``), and ``make gds LEVEL=nassau_ulc`` routed again from the same global route at twelve threads: every count up to the thirteenth iteration repeated exactly, and iterations 0 to 8 took the same 3 h 4 min. From the fourteenth iteration one marker remained, and each iteration took half a minute to five minutes. The twenty-first ended clean, 4 h 39 min after the routing started (peak memory 27.7 GB). The session then stopped on its next line without writing ``5_2_route.odb``: ``flow/route.tcl`` had been changed and committed while the stage ran, and OpenROAD reads its script as it goes. The stage was resumed from the snapshot of the twentieth iteration (``ROUTE_RESUME``). Its first session stopped after 6 minutes on a pin without an access point (DRT-1231 on ``u_ingress.g_port[3].main_data[70]_reg/SE``), and the second, with that net's wires taken up, read 1,930, 1,909 and 1,907 violations after its first three iterations (about 33, 15 and 15 minutes), then 42, 19, 9, 7 and 7, and 1 from the eighth iteration to the fifteenth, the same marker against the keep-out's edge that the full routing cleared in its twenty-first. It was still routing at the last commit, 2 h 45 min after the resume began. The first three iterations of a resumed routing keep the standing wires and only add to them, as on the slice (below). The last marker was an M6 spacing marker between net ``net11929`` and the routing obstruction of the keep-out for the chip's monitor, at its east edge (x = 43.000 um, y = 163.9 um). The net runs from ``wire11930`` (x = 2.6, y = 162.5 um, just south of the keep-out) to ``place6558`` (x = 43.25, y = 176.9 um), whose row starts 0.25 um east of the keep-out, so the net climbs along the keep-out's edge. After the third optimization iteration the spot's tiles held 224 (x = 90 to 100, y = 140 to 150 um), 117, 71 and 65 markers, against 1,468 in run 15's densest tile after its second.

==================================  ===============  ===============
Figure                              Top run 17       Top run 18
==================================  ===============  ===============
Setup at global route, SS           -3.5 ps          -27.4 ps
Hold at global route, FF            +5.0 ps          +3.9 ps
Extra global-route iterations       5                30
Densest tile, signal pins (place)   1,355 (run 15)   1,270
Densest tile, M2 to M5 guide share  0.82             0.75
Design area                         59,535 um2       59,675 um2
==================================  ===============  ===============

Resuming a stopped routing
--------------------------

``ROUTE_RESUME`` was tried on slice run 15's global route in a scratch folder at three threads. The routing was stopped after its first snapshot (10,724 violations after iteration 0, as in slice run 15) and resumed from it. The first resumed session stopped within six minutes on a pin without an access point (DRT-1231 on ``g_bank[1].u_refill.queue2_entry[9]_reg/SI``), and the stage listed the pin's net. The second session, with that net's wires taken up, ended clean after 2 h 14 min:

==============  ===============================  ==========================
Iteration       Slice run 15 (eight threads)     Resumed (three threads)
==============  ===============================  ==========================
0               10,724                           8,085
1               1,777                            8,080
2               1,504                            8,080
3               32                               3,277
4 and later     1, 1, 0                          39, 1, 1, 0
CPU time        4 h 56 min                       6 h 31 min
==============  ===============================  ==========================

In its first three iterations the router keeps the standing wires of an incremental routing and only adds to them, so a resume from an early snapshot costs more than it saves. The option is meant for a routing stopped late, with few markers left. The resumed slice database was not compared with slice run 15's.

Timing of the routed snapshot
-----------------------------

The snapshot after the full routing's twentieth iteration (one marker) was extracted and reported with the ECO stage's own script in a scratch folder (``ECO_PHASE=extract``, then ``ECO_PHASE=repair`` with ``ECO_ROUTE=0``, which reports and edits nothing). It shows what the ECO stage will meet; the resumed routing's database will differ in detail.

======  ==========================  ==========================
Corner  Setup WNS and TNS           Hold WNS and TNS
======  ==========================  ==========================
SS      -59.4 ps, -1,198.5 ps       -0.6 ps, -0.6 ps
TT      +78.3 ps                    +2.0 ps
FF      +168.0 ps                   -14.5 ps, -33.2 ps
======  ==========================  ==========================

At SS, 45 endpoints fail from ``u_ingress`` to ``u_xbar`` and 21 inside ``u_xbar``. The worst, ``u_ingress.g_queue[28].filled_reg`` to ``u_xbar.g_slice[4].select_data[24]_reg``, ends on a net of 57.9 fF from ``place5023`` (BUFx12) with 893 ps of slew and 297 ps of wire delay at the register's input. Eleven pins break the 320 ps slew limit at SS: nine inputs of ``select_data`` registers of slices 1, 4 and 5 (899 ps at the worst), the input of a buffer on slice 5's select clock (338 ps, the long branch named in the README's weaknesses) and one gate output. Those long nets are the ECO's first repair. Routing cost 32 ps of setup against global route (-27.4 ps), less than the 60 ps of earlier runs.

Rebuild on a replaced build machine
-----------------------------------

The build machine was replaced while the resumed routing ran, and its build folder, with the routing's snapshots, was lost. The new machine has 15 cores of an AMD EPYC at 2.0 GHz and 47 GB. Both levels were built again from an empty build folder at commit 4a6bb66, whose stage scripts differ from those that built slice run 15 and top run 18 only in the routing stage's snapshots and resume (commits 4bc0a55 and af925eb), the slice at eight threads and the top at twelve, with ``make gds views LEVEL=ulc_slice`` and then ``make gds LEVEL=nassau_ulc``.

The slice repeated slice run 15's record at every stage:

==========  ===============  ===============  =============================================
Stage       Slice run 15     Rebuild          Time on the new machine
==========  ===============  ===============  =============================================
synthesis   27,207 cells     27,207 cells     2 min
tree        -15.5 / +6.0 ps  -15.5 / +6.0 ps  floorplan to tree 25 min
global rt   -17.6 / +5.4 ps  -17.6 / +5.4 ps  8 min
routing     0 violations     0 violations     58 min (10,724, 1,777, 1,504 after iterations 0 to 2, as before)
ECO         -13.2 / +4.0 ps  -13.2 / +4.0 ps  35 min
swap        139 swaps        139 swaps        5 min, guards -6.1 ps at SS and -14.2 ps at FF in func
closing     +0.8 / +4.0 ps   +0.8 / +4.0 ps   32 min for both passes (the second edited nothing)
final       -2.5 / +4.0 ps   -2.5 / +4.0 ps   GDS and views by 2 h 48 min after the start
==========  ===============  ===============  =============================================

(setup at SS / hold at FF with the build constraints, but the closing row, which gives the find sessions' reading as sign-off reads.) Its sign-off run (``signoff run signoff/ulc_slice.toml -j 4``, beside the top's stages) ended ``SIGNOFF PASS ulc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 43 minutes, with setup +0.765 ps at SS, hold +3.977 ps at FF, clock slew 54.3 ps at TT, IR 0.348% (2.44 mV) on VDD, and power 21.921 mW against 21.902 mW in slice run 15's first sign-off run (within the record's tolerance; the cause of the 0.02 mW was not looked for). The slice's hand-off views were built again (``make -f mk/handoff.mk handoff-level HANDOFF_LEVEL=ulc_slice``), and ``handoff-check-level`` timed every mode and corner from them alone: setup +0.3 ps at SS in func and mbist, hold +4.0 ps at FF in func, capture and mbist, and at least +8.6 ps elsewhere. The clock latency at the port budgets' reference register, which the check now reports, is 210.2 ps early and 250.2 ps late at SS, 155.3 and 183.1 ps at TT and 124.8 and 146.0 ps at FF for ``core_clk`` at ``u_split.command[57]_reg`` (func, mbist; ``scan_clk`` in capture), and 247.6 ps late at SS for ``scan_clk`` in shift at ``g_bank[0].u_refill.read_index[1]_reg``. Early and late differ by the constraints' 5% derates.

The top, started once the slice's views were written, repeated top run 18's figures up to its global route: the same 30 extra global-route iterations, then setup -27.4 ps at SS (TNS -189.7 ps) and hold +3.9 ps at FF with the build constraints. Floorplan and power grid took 15 minutes, global placement 10, repair and legalization 1.5, the tree stage 6 and global route with its repairs 54. Detailed routing started at 18:48 on the global route written at 18:47, with the same settings and twelve threads. Its first iteration took 29 minutes and left 26,240 violations, against 26,269 in top run 18, its second 43 minutes and 6,420, against 6,162, and its third and fourth 4,834 and 963, against 5,093 and 875, so the rebuilt global route equals run 18's in its figures but not in every wire, and the routing need not repeat run 18's course. On the former machine it took 4 h 39 min to end clean, and the slice's routing here took 1.4 times its former time. Read from its log while it ran, the fifth to ninth iterations left 394, 213, 184, 77 and 72 violations (run 18: 452, 311, 236, 175 and 91). The routing was stopped after its ninth iteration, the build machine was then replaced again, and the build folder with the routing's snapshots was lost, so this rebuild has no routed top and no record beyond these counts.

The slice was built once more from an empty folder on the next replacement machine, at commit 9ac69bd and eight threads, whose ECO stage finds its clock drivers by database name and makes the estimate again after edits outside the resizer. It took 2 h 11 min to its views, and its figures equal those of the table above where the table has them: the ECO stage split one leaf (``clkbuf_leaf_0_core_clk_regs``, 81.5 ps at TT), edited 382 instances and routed 813 nets again clean, the swap stage kept 139 swaps, the closing stage went from -2.1 ps to +3.3 ps of setup with 32 hold buffers, and the final stage reads -2.5 ps at SS and +4.0 ps at FF. Its sign-off run (``signoff run signoff/ulc_slice.toml -j 6``, 27 minutes) ended ``SIGNOFF PASS ulc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with setup +0.765 ps, hold +3.977 ps and 21.921 mW. The top was not built on this machine.

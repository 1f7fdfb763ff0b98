Top run 19: the top of the current RTL from an empty build folder
==================================================================

Top run 19 is ``make signoff`` started in a clean checkout of commit a85dd9e, on the build machine of slice run 15's last rebuild (15 cores, 47 GB), with that rebuild's build folder in place: the slice built from an empty folder at commit 9ac69bd, whose stage inputs equal those of commit a85dd9e, so that ``make gds views LEVEL=ulc_slice`` found nothing to do and the slice's views of slice run 15 stood. ``make gds LEVEL=nassau_ulc`` then built the top from an empty folder at twelve threads, with top run 18's settings (``PLACE_RELIEF = 105 135 145 165 50``). Its stages up to detailed routing are those that built top run 18, so run 19 is top run 18's third build; it takes a number of its own because its ECO stage is the one changed at commit 9ac69bd, through which no top had gone.

To global route
---------------

=====================  ==========================  ==========================  ========================
Stage                  Setup at SS (WNS, TNS)      Hold (SS, FF)               Written at (elapsed)
=====================  ==========================  ==========================  ========================
synthesis              --                          --                          0 h 01 min
floorplan and grid     --                          --                          0 h 03 min
global placement       --                          --                          0 h 17 min
placement              -0.5 ps, -0.5 ps            +21.6 ps, +5.0 ps           0 h 19 min
clock tree             -29.6 ps, -85.7 ps          +8.6 ps, +5.0 ps            0 h 27 min
global route           -27.4 ps, -189.7 ps         +5.2 ps, +3.9 ps            1 h 18 min
=====================  ==========================  ==========================  ========================

(figures of the stages' own summaries, build constraints; times from the make start at 22:34:55 to the database's date.) Synthesis gave 27,056 cells, 10,735 flops and 179 clock gates, and global route needed 30 extra iterations and ended with no overflow and a design area of 59,675 um2 (67%), as in top run 18 and its first rebuild.

Detailed routing
----------------

Detailed routing started on the global route at twelve threads. Its counts after each optimization iteration, read from the stage's log, with the snapshot's date:

=========  ==========  ==============  ==========  ==============
Iteration  Top run 19  Written         Top run 18  Run 18 rebuild
=========  ==========  ==============  ==========  ==============
0          26,335      00:15           26,269      26,240
1          6,055       00:44           6,162       6,420
2          4,895       01:07           5,093       4,834
3          877         01:24           875         963
4          429         01:33           452         394
5          307         01:39           311         213
6          231         01:45           236         184
7          148         01:51           175         77
8          102         01:57           91          72
9          76          02:04           58          --
10         20          02:13           16          --
11         13          02:20           12          --
12         9           02:24           8           --
13         9           02:28           8           --
14         7           02:45           1           --
15         7           02:49           1           --
16         5           02:59           1           --
17         5           03:06           1           --
18         5           03:08           1           --
19         4           03:15           1           --
20         3           03:17           1           --
21 to 41   1 to 3      03:19 to 03:51  0 at 21     --
42         0           03:52           --          --
=========  ==========  ==============  ==========  ==============

The three builds of one global route differ from the first iteration on, so the routing does not repeat across builds in its wires, though its figures at global route do. The row of iterations 21 to 41 gives the range of their counts and of their snapshots' dates: the log prints a count line for most but not all of these iterations, so they are not listed one by one. Iteration 0 ended 23 minutes after the stage began (about one minute of it before the iteration, in pin access and the guides), the next three took 29, 22 and 17 minutes, iterations 4 to 9 6 to 9 minutes each, and the later ones under a minute to 17 minutes. After iteration 13 eight of the nine markers lay over the steering table's gated clocks (x = 104 to 131 um, y = 141 to 152 um: M2 to M4 spacing against the ``table_clk`` nets of ``u_ingress.g_table[8]``, ``[18]``, ``[20]`` and ``[25]``, and one V3 cut spacing), and one was an M2 spacing marker between ``net6411`` and the monitor keep-out's routing obstruction at its east edge (x = 43.0 um, y = 165.0 um), the edge on which top run 18's last marker stood. The keep-out's marker was gone by iteration 38; the last, M2 spacing between ``_11738_`` and ``u_ingress.g_table[18].table_clk`` at (121.7, 148.7) um, went in the last, iteration 42, whose snapshot is ``drt_iter42.odb``. The router reported 29 h 58 min of CPU time and 4 h 03 min elapsed, with a peak of 27.6 GB, and ``5_2_route.odb`` was written at 03:56, 4 h 04 min after the global route, clean.

Stages after routing
--------------------

The ECO stage began at 03:56 with its extraction session (37,534 nets) and its repair session at 03:58, which the routing of the touched nets followed. Read from its log while its routing ran:

* The clock edits found 32 slow leaf drivers, all of them the steering table's clock gates ``u_ingress.g_table[0..31].u_table_gate.u_icg`` (``ICGx2_ASAP7_75t_L``), each driving its 13 registers directly over 72 to 83 um, with 99.2 to 130.5 ps of clock slew at TT against the limit of 60 ps. Each is 0.8 to 5.8 um from its sinks' centre, so before the repairs the stage only upsizes it, and the clock cells that it upsizes are buffers: it printed "has no larger step" for each gate and changed none. No later stage repairs clock slew, so sign-off will find these 416 register clock pins over the limit unless the flow is mended. The table's registers lie spread over that span because the partial placement blockage of top run 18 pushed the table's logic out of the spot; top run 14, placed without it, read 55.4 ps at sign-off. Scratch sessions (not part of the flow) read the routed database with the ECO's extracted wires at TT: with every table gate of one size the worst and best of the 32 leaves were 130.5 and 99.2 ps for ``ICGx2`` (the ECO's figures), 100.5 and 71.7 for ``ICGx3``, 86.7 and 58.6 for ``ICGx4``, 79.7 and 52.0 for ``ICGx5`` and 68.0 and 39.4 for ``ICGx8DC``; with a ``BUFx12f`` or ``BUFx16f`` put beside each gate to drive its leaf over the same extracted wires (as the group delays are), 64.0 and 62.4 ps at the worst. So no stronger driver at the gate meets 60 ps: the leaves' wires are too long, and the mend must split them or keep the table's registers together.
* The group delays put a buffer after 14 leaf drivers clocked 37.8 to 48.6 ps before the mean (band 37.7 ps): eight leaves of ``u_ingress.g_queue[33].g_entry[0]`` and six of ``u_xbar.g_slice[3]``; a second round found none.
* After the clock edits the extracted wires read setup -61.4 ps and hold -13.7 ps. The electrical repair found 11 slew violations and inserted one buffer. The setup repair, from -61.4 ps on 128 endpoints (``u_xbar.g_slice[4].select_data[24]_reg/D``), reached -33.3 ps after 13 iterations and then stopped on ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``; repeated without buffering it stopped on the same error at -33.5 ps on 47 endpoints. The stage goes on after such a stop by design and leaves the rest to the swap and closing stages; the net behind the error was not looked for. The hold repair went from -13.7 ps (356 endpoints) to above its margin with 55 buffers, and no endpoint needed a buffer of its own after it.
* 461 instances were edited, and 1,015 nets were routed again beside the standing wires.

``make signoff`` was stopped at 04:44, 47 minutes into the ECO's repair session, in the second optimization iteration of its routing (7,007 violations over the whole top after the first), because the clock slew above needs the top built again from its tree stage. Top run 19 has no ECO database; the swap, closing, final and GDS stages and the sign-off runs did not run.

Top run 20: the tree stage with the span bound
----------------------------------------------

The tree stage's small gated trees (``flow/cts_small_gates.tcl``, commit ab3e2da) now take the builder's buffers away only from a gate whose sinks span at most 40 um. Measured on run 19's tree database, the 16 register bank gates' sinks span 8.5 to 15.9 um and the 32 table gates' 72.0 to 82.6 um. Top run 20 is run 19's placement (its build folder up to ``3_place.odb`` copied with its stamps, which ``make`` found up to date) through the tree stage and global route of commit 7bb9715, at twelve threads, in a folder of its own (``make grt LEVEL=nassau_ulc BUILD=build/nassau_ulc_t20``), beside run 19's ECO stage and a CI run.

=================================================  ===================  ===================
Figure                                             Top run 19           Top run 20
=================================================  ===================  ===================
Gates that drive their registers, gates with tree  48, 0                16, 32
Leaf drivers over 65 ps at SS after the tree       35, then 33          3, then 1
Tree stage, setup at SS (WNS, TNS)                 -29.6 ps, -85.7 ps   -38.5 ps, -167.1 ps
Tree stage, hold at SS and FF                      +8.6 ps, +5.0 ps     +9.5 ps, +4.9 ps
Global route, extra iterations, overflow           30, none             29, none
Global route, setup at SS (WNS, TNS)               -27.4 ps, -189.7 ps  -26.2 ps, -151.5 ps
Global route, hold at SS and FF                    +5.2 ps, +3.9 ps     -11.8 ps, -160.5 ps
Latest core_clk arrival at SS, global route        736.6 ps             949.4 ps
=================================================  ===================  ===================

The one leaf driver left over 65 ps in run 20 is ``clkbuf_4_4_0_axi_clk_root`` (BUFx16f, no larger step), as in run 19. The mend does what it is for at the tree stage, but run 20's global route fails hold: its hold repair began at -263.2 ps on 508 endpoints and ended at -167.6 ps (RSZ-0064) on ``u_xbar.g_slice[5].select_data[32]_reg/D``. The latest clock arrival is at ``u_xbar.g_slice[5]``'s select registers in both runs (the long select leaf named in the README's weaknesses), 949.4 ps at SS in run 20 against 736.6 ps in run 19, so their hold paths from registers clocked about 470 ps earlier cannot be padded. Where those 200 ps come from (the tree stage's last balance put every register group's mean between 460.3 and 506.9 ps in run 19 and between 460.3 and 507.8 ps in run 20, so the difference arises after the tree stage, in global route or its repairs) was not found, and run 20 was not routed. A scratch session (global-route parasitics at SS, ``report_checks -path_delay min -format full_clock_expanded``) reads the same clock path in both runs: ``clkbuf_3_3_0_u_xbar.g_slice[5].select_clk`` at (140.1, 31.3) um drives only ``wire8567`` (BUFx16f) at (78.0, 119.3) um, about 150 um away, which the tree stage adds (it is in ``4_cts.odb`` and not in ``3_place.odb``) and which drives four ``select_data`` registers at (98, 118) um and a chain of three delay buffers from (37.3, 119.6) um. ``wire8567`` reads 159.8 ps of delay to its far sink in run 19 and 304.7 ps in run 20, on the same cells and places, so the wires of that net differ between the two global routes. The leaf from (140, 31) to (37, 120) um is the fault; its repair is open.

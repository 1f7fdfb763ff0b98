Top runs 16 and 17: the tree stage without the clock-cell cluster
=================================================================

Top runs 16 and 17 start from top run 15's placed database (``3_place.odb``, slice run 15's views, RTL of commit 3009438) and run the top's tree stage again, then global and detailed routing, at twelve threads (``make grt`` and ``make route`` with ``LEVEL=nassau_ulc``): run 16 with ``flow/cts_top.tcl`` of commit 4b68233, run 17 with that of commit 6724e93. Run 17's tree and global route were built in a second build folder (``BUILD=``) while run 16's routing went on, and the folder then took the level's place.

What moved the table's clock gates
----------------------------------

Top run 15's detailed routing did not converge over a 12 x 9 um window at the top of the spine (x = 120 to 132, y = 148 to 157 um), where the tree stage had gathered 30 of the steering table's 32 clock gates, their root buffers and 93 clock delay buffers over the table's read multiplexer (``runs/run15.rst``). A scratch session that loaded the placed database, ran the stage's script up to and including ``clock_tree_synthesis`` and printed the gates' locations showed the tree builder itself moving every gate: ``u_ingress.g_table[7].u_table_gate.u_icg`` went from (140.4, 145.0) to (127.9, 151.2) um, the centre of its 13 registers being (129.6, 150.8) um. The table's 32 groups of 13 registers are interleaved in one area, so all 32 gates land on the same spot. With the gates set FIRM during the builder's run they stayed at their placed locations (a second scratch run of the whole stage at four threads): the gated trees grew longer, the stage added 912 delay buffers and ended with the top's registers at 535.0 ps mean insertion at SS against 509.8 ps in top run 15, so the gates were left to the builder.

Three causes of the cluster were found in the stage's own steps:

* The register groups' balance put a chain of delay buffers in front of each late group's pad at the pad's location. The 30 gates on the spot took three each (93), all on the two leaf nets that feed the gates.
* Fifteen of the 16 leaf drivers of ``axi_clk`` stand together at the tree's root, and each took its own chain: 74 delay buffers in the 10 x 10 um tile at x = 140 to 150, y = 250 to 260 um in top run 15, and 135 (nine in front of each) in the trial without dummy loads below.
* The tree builder balanced its branches with 823 dummy loads, inverters up to CKINVDCx20 beside its buffers. A leaf with a dummy load was passed over by the stage's far-driver moves and leaf splits, whose rule asks that every sink be a clock pin, and the register groups counted 135 CKINVDC loads as registers.

The stage now gives groups with one pad (a gate's clock pin, or a leaf delayed in front of its driver) that sit on one net and need the same delay one shared chain, builds the tree without dummy loads (``-dont_use_dummy_load``), and pads clock cells by two sites a side at its legalization (other cells one). Two trials came first, each a whole tree stage and global route: shared chains for clock gates alone with the dummy loads kept (twelve threads) gave 646 delay buffers and a window of 58.2 um2, and its global route began hold repair at -294.4 ps at FF behind slice 5's select gate, where it was stopped; the same without dummy loads (twelve threads) gave 625 delay buffers, 75 far leaf drivers moved and 36 leaves split, and was stopped in its global route when the chains of the ``axi_clk`` leaves were found. The stage's comment on those chains gives 16 drivers and 144 buffers; the count read was 135 on 15 drivers (the sixteenth stands at y = 180 um). It is to be corrected with the stage's next change, since any change of the script's text reruns the stage and the stages after it.

In top run 16 the tile at x = 140 to 150, y = 250 to 260 um holds 60 delay buffers (BUFx8, shared chains).

==================================  ===============  ===============
Tree stage                          Top run 15       Top run 16
==================================  ===============  ===============
Clock delay buffers                 822              431
Dummy loads                         823              0
Far leaf drivers moved              18               75
Leaves split                        21               36
Register group means at SS          449.1-484.9 ps   449.7-490.0 ps
Top / slice registers at SS         509.8 / 501.8    512.7 / 501.8
Window x 120-132, y 148-157 um      66.4 um2         58.0 um2
Delay buffers in that window        93               7
Stage's own setup / hold            -71.0 / +4.8     -45.5 / -18.9
==================================  ===============  ===============

(The window figures count cell area by cell centre in the stage's databases; the stage's own figures are its summary's at SS for setup and FF for hold. The stage's hold repair ended at -19.3 ps on ``u_xbar.g_slice[5].select_data[40]_reg/D``; global routing's repair closed it.)

Global route
------------

==================================  ===============  ===============
Global route                        Top run 15       Top run 16
==================================  ===============  ===============
Setup at SS (WNS)                   -7.2 ps          -12.1 ps
Hold at FF (WNS)                    +2.7 ps          +4.6 ps
Extra iterations for overflow       11               9
Overflow at the end                 0                0
Wire                                630,895 um       620,874 um
Design area                         59,794 um2       59,601 um2
Clock pins over the slew limit      9                0
Latest core_clk sink at SS          647.0 ps         687.6 ps
==================================  ===============  ===============

(Global route's own figures, from its summary, clock and electrical reports.)

The worst setup path runs from ``u_ingress.g_queue[20].filled_reg`` to ``u_ingress.g_port[0].u_main_gate.u_icg/ENA``. The latest ``core_clk`` sink is still behind slice 5's select gate, ``u_xbar.g_slice[5].select_data[4]_reg`` at 687.6 ps with global-route parasitics: the gate's branch to the west column crosses about 100 um, with 83.6 and 73.7 ps of wire on two of its stages at SS and three delay buffers of the group balance behind them (read in a scratch session on the global-route database). That is over the 595 ps that flat timing allows; the ECO stage's clock edits come after routing.

Detailed routing of top run 16
------------------------------

==========  =====================  =====================
Iteration   Top run 15             Top run 16
==========  =====================  =====================
0           25,668                 24,582
1           6,868                  6,252
2           6,004                  5,111
3, at 60%   3,963                  3,306
3           2,195                  --
==========  =====================  =====================

The counts stayed within 10 to 20% of run 15's, where a cleared hot spot (49% of run 15's markers after the second iteration) would have shown more, and the router writes no marker file before it ends, so run 16 was stopped during the third iteration after 2 h 15 min. Its log of the third iteration was lost when the build folders were exchanged; the figure at 60% was read from it while it ran.

Top run 17: gates without a tree of their own
---------------------------------------------

In run 15's diagnostic markers the nets beside the table's gates were the gated roots' nets, the delay buffers' nets and the read multiplexer's. With the delay buffers shared, the roots remained: the builder gives each table gate a BUFx12f root and two leaf buffers for its 13 registers. Commit 6724e93 lets a gate with at most 16 sinks drive them itself once the tree is built (ICGx1 taken to ICGx2): 48 gates, 144 tree buffers removed. The stage's register groups then balance the gated registers as before (444 delay buffers).

==================================  ===============  ===============  ===============
Figure                              Top run 15       Top run 16       Top run 17
==================================  ===============  ===============  ===============
Tree stage setup at SS / hold FF    -71.0 / +4.8     -45.5 / -18.9    -26.3 / +5.0
Clock delay buffers                 822              431              444
Window x 120-132, y 148-157 um      66.4 um2         58.0 um2         48.5 um2
BUFx12f in that window              39               39               0
Global route setup at SS            -7.2 ps          -12.1 ps         -3.5 ps
Global route hold at FF             +2.7 ps          +4.6 ps          +5.0 ps
Extra iterations for overflow       11               9                5
Wire at global route                630,895 um       620,874 um       617,217 um
Design area                         59,794 um2       59,601 um2       59,535 um2
Latest core_clk sink at SS          647.0 ps         687.6 ps         685.9 ps
==================================  ===============  ===============  ===============

Run 17's worst setup path at global route runs from ``u_ingress.g_queue[34].filled_reg`` to ``u_xbar.g_slice[5].select_data[40]_reg/D``. Its electrical report holds one data pin over the slew limit, ``u_xbar.g_slice[5].select_data[5]_reg/D`` at 405.2 ps against 320 at SS, and no clock pin. The latest ``core_clk`` sink is ``u_xbar.g_slice[5].select_data[33]_reg`` at 685.9 ps, behind the same long branch of slice 5's select gate as in run 16.

Run 17's detailed routing (``make route``, twelve threads) read 26,662 violations after iteration 0 and 6,904 after the first optimization iteration, about as many as runs 15 (25,668 and 6,868) and 16 (24,582 and 6,252), so the counts do not show the hot spot cleared. It was stopped at the start of its second optimization iteration (1 h 13 min), and the stage was given a marker report after every optimization iteration (``-drc_report_iter_step 1``, commit e77dbd0), the option with which top run 15's diagnostic routing had repeated the stage's counts exactly. Top run 12's routing, which ended clean, had read 4,847 and 3,855 violations after its first two optimization iterations and 235 after the third, so the first iterations' counts alone do not show whether a routing converges. The routing of run 17 was then started again from its global route with the new stage.

The stage's marker report after the restarted routing's first optimization iteration (``route_drc.rpt-1.rpt``, 6,904 markers, the same count as the first try), binned in 10 um tiles by marker centre, puts 2,994 markers in the same 30 x 20 um at x = 110 to 140, y = 140 to 160 um as in run 15 (2,933 of 6,868 there), 798 of them in the tile at x = 120 to 130, y = 150 to 160 um (run 15: 1,341); the next densest tiles elsewhere hold about 150 (on the west edge). The spot is not cleared. Its markers are end-of-line keep-out, shorts and spacing on M2 to M4 (891 end-of-line keep-out on M2 alone). Counted by the nets that they name, 3,313 name synthesized logic nets (``_N_``), 1,857 repair and buffer nets (``netN``), 463 the table's gated clocks (``u_ingress.g_table[k].table_clk``, which now run from each gate to its 13 registers), 49 the gates' enables and 159 the supply rails. The clock cells were therefore not the main cause: the spot is signal congestion of the steering table's registers and read logic, which global routing (no overflow with 25% of each layer's capacity held back) does not see. The next mend to try is at placement, a lower density or cell padding for the table and its read logic, judged by the marker report of the first optimization iteration.

The restarted routing was still running when this record was last written (its second optimization iteration, 21:16 UTC).

Top run 12: north pins over the channels, chains by clock leaf
==============================================================

Top run 12 rebuilds the top from its floorplan on the views of slice run 13 (``make grt`` and ``make gds LEVEL=nassau_ulc THREADS=12``, with the flow of commit 6b40ae7). It takes up findings R14 to R16 of the design review at once. This record covers the stages to global route, which were judged before detailed routing was started. The routed figures and the sign-off run follow in this record when they exist.

Changes
-------

* North pins (R14). The 112 AXI pins stand on M7 over the first upper channel and 4.5 um either side of it (x = 134.78 to 154.77 um), and the 66 C-plane pins over the second (x = 224.20 to 244.19 um), on free tracks between the M7 straps at M7's minimum width. The rows of the strip above the upper slices are kept over those two stretches. The tree stage moves each port buffer beside its pin, and the buffer's own net to the logic is repaired like any other. The north output buffers are no longer taken to ``BUFx6f``.
* Scan chains by clock leaf (R16). After the tree, the top's four chains are cut and joined again leaf by leaf, along a serpentine of the leaves' centres and along a serpentine within each leaf (``flow/cts_top.tcl``). The floorplan log reports ``scan chains again: 10371 registers on 1174 leaves, 1172 links between leaves, 64 link buffers and 1 lockup latches removed``.
* Scan input buffers stay LVT (R15). In run 11 the tree stage took them to ``BUFx12f_ASAP7_75t_SL`` under the build constraints, and the shift and capture modes missed hold by 10.7 ps on ``scan_in[24]``.
* Spread clock leaves. A leaf whose sinks span more than 60 um is split at the widest gap between them, and the far part gets a ``BUFx8`` at its centre, up to three times (9 leaves). The AXI reset synchronizer's leaf spanned 137 um in run 11 and gave 61.4 ps of clock slew at TT.
* Slice outputs whose loads lie more than 50 um away get a ``BUFx4`` beside the slice pin (180 pins). In run 11 ``scan_out[2]`` ran about 120 um from ``u_slice0`` and read 372 ps of slew at its port buffer.

The first try split leaves only where every sink was a clock pin, which caught one leaf, and five leaf drivers stayed over 65 ps at SS at their largest size. It was stopped after the tree and started again from the tree with the split counting the group delay buffers as sinks. Its global route (on the first try's tree) had read -7.7 ps at SS.

Figures to global route
-----------------------

================================  =====================  =====================
Figure                            Top run 11             Top run 12
================================  =====================  =====================
Setup after the tree, SS          -4.3 ps                -34.9 ps (TNS -80.1)
Setup at global route, SS         -13.2 ps (TNS -45.7)   -10.0 ps (TNS -15.9)
Hold at global route, SS and FF   +4.3 ps                +6.1 ps and -0.6 ps
Global route overflow             0                      0
Global route wire                 --                     585,660 um
Electrical misses at global rt    --                     0
Design area at global route       59,817 um2 (67%)       59,356 um2 (67%)
Hold buffers                      10,376 (routed)        4,131 (global route)
================================  =====================  =====================

After the tree the worst paths were the new chain ends: ``u_axil_slave.w_data[26]_reg`` to ``scan_out[27]`` (-34.9 ps) and ``u_slice1/scan_out[0]`` to ``scan_out[4]`` (-18.3 ps), because chain 27 now ends in the AXI slave at the top of the first channel. Repair at global route met both. The worst path at global route is ``scan_in[8]`` into ``u_slice2/scan_in[0]`` (-10.0 ps), then an ICG enable in ``u_ingress`` (-5.8 ps).

Hold buffers by class (``scripts/hold_classes.py``), on run 11's final database and on run 12's global route:

======================================  ===========  ===========
Class                                   Run 11       Run 12
======================================  ===========  ===========
Scan shift links                        7,512        618
Port inputs                             2,012        2,420
Between registers, functional           346          725
Slice outputs                           384          341
Functional and scan on one net          122          27
All                                     10,376       4,131
======================================  ===========  ===========

======================================  ==================  ==================
Scan links                              Run 11              Run 12
======================================  ==================  ==================
Within one leaf                         1,818 (0 buffers)   9,184 (0 buffers)
Same gate or root, another leaf         1,217 (264)         164 (17)
Another gate or root                    7,215 (7,368)       1,005 (627)
======================================  ==================  ==================

Routed wire in the spine (``scripts/spine_wire.py`` on the routed DEF) was 208,440 um of top run 11's 511,357 um: 42,444 um on M2, 51,735 on M3, 60,293 on M4, 22,295 on M5, 30,572 on M6 and 1,101 on M7, over 14,906 um2. The same figure for run 12 needs its routed DEF.

The largest class is now the port inputs. Their budgets count from the mean clock arrival, and about 2,400 buffers go to registers clocked after the mean. Area at global route fell by 461 um2, and the global route's use of M3 and M4 is 21% and 23%. Routing time, power and the spine's congestion after routing are recorded when the run ends.

Modes at global route
---------------------

Each mode's constraints were read in turn on the global-route database, with the wires estimated from the global routes (``estimate_parasitics -global_routing``):

=======  =================  =================  ===============================================
Mode     Hold at SS (ps)    Hold at FF (ps)    Worst hold endpoints
=======  =================  =================  ===============================================
func     +6.1               -0.6               AXI slave registers, 5 to 7 ps at SS
shift    +14.7              -5.8               --
capture  -22.8              -27.2              ``u_axil_slave.aw_addr[3]_reg/D`` and other AXI inputs
=======  =================  =================  ===============================================

So finding N1 of the review shows as about -27 ps at FF in capture on the AXI inputs, less than the review's estimate of -45 ps at SS. A minimum input delay 60 ps early on the AXI inputs in the build constraints reads -55.7 ps on the tree database (``u_axil_slave.w_data[31]_reg/D``), so hold repair would give those inputs the delay that the scan modes need. The change was not put into run 12, whose later stages read the build constraints again.

Flat timing against sign-off on a path in the top
-------------------------------------------------

In top run 11, ``cp_req[40]`` into ``u_cplane_dist.word[40]_reg`` read -31.3 ps at SS in the sign-off run and -47.2 ps in flat timing, although the path lies wholly in the top. Both count the port's budget from the register nearest the mean clock arrival (``at_mean_arrival``). At the top alone the slices are macros and their registers are not sinks, so the reference was a top register clocked at 478.0 ps (``u_ingress.g_queue[17].g_entry[0].value_n[55]_reg``). Flat timing averages over all 33,926 registers, and the slices' registers arrive later at SS (438.9 to 501.1 ps, the top's 411.0 to 470.5 ps), so its reference was ``steer_table[55]_reg`` at 493.8 ps. The 15.8 ps between the two references is the difference between the two slacks. At FF the shift goes the other way. In capture the top alone took ``u_ingress.g_queue[28].g_entry[1].value_n[34]_reg`` at 300.0 ps and flat timing ``steer_table[209]_reg`` at 290.8 ps, so ``scan_in[24]`` read -9.1 ps at sign-off and -18.3 ps flat. That is why the 59 capture endpoints at FF, all behind input ports (``scan_in[24]``, ``mbist_start`` at -12.0 ps, the reset pins and ingress inputs at -5.9 ps and less), were seen only flat. A port's budget thus moves by up to 16 ps between the two analyses, and the build must repair both the setup and the hold of input ports with that much margin, or balance the top's registers to the slices' arrival at every corner.

Review of the change
--------------------

The north-interface change was reviewed against the requirements and the changed plan while the run's first stages were built, not before, so its findings go into the next rebuild. The findings are in the design review, section "Review of the north-interface change". The one of high severity is that the AXI inputs lose the long wire that held them in the scan modes. In shift at SS they need about 111 ps of path for hold (61.6 ps in func), and the build repairs hold only to func plus 5 ps, so about 60 AXI inputs are expected to miss hold by up to about 45 ps at SS in shift and capture.

Detailed routing
----------------

Detailed routing had run 2 h 13 min on twelve threads when this record was last written, longer than run 11's whole routing (1 h 53 min), and had not ended. Its violations after each optimization iteration:

=========  ===========
Iteration  Violations
=========  ===========
0          23,391
1          4,847
2          3,855
3          235
4 to 6     30, 16, 14
=========  ===========

The last 14 (metal spacing and shorts on M2 to M4) stayed through the later iterations. The wire was 511,320 um, against run 11's 511,357 um routed, so removing 6,000 hold buffers shortened neither the routing time nor the wire. The time goes to the first three iterations, which cleared M2 and M3 end-of-line and spacing markers in the dense west part of the spine.

Not run
-------

The end of detailed routing, the swap stage with its mode guards, the final stage, the sign-off run and the own checks on this run. The session ended before them. The AXI inputs' earlier minimum input delay (finding N1) was put into the build constraints after this run's global route and is not in run 12.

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

Detailed routing, end
---------------------

Detailed routing ended with no violations after 2 h 17 min (iteration 8, stubborn tiles), at 511,329 um of wire. Read with the build constraints on the extracted wires (top run 12's ECO session, before its edits): setup -61.1 ps at SS (``u_slice0/scan_out[0]`` to its port, then clock-gate enables and crossbar ``select_data`` registers, 53 endpoints), hold -54.7 ps at FF on the AXI inputs (the build constraints' early minimum delay of finding N1 was read here, though run 12's earlier stages were built without it), three pins over the slew limit at SS (``output1106/A``, ``scan_out[0]``'s output buffer, 359.8 ps). Under each mode's constraints, one session each on the routed database: func and mbist setup -61.1 ps at SS and hold -7.4 ps at FF; shift hold -13.7 ps at FF and capture -28.7 ps at FF, both on ``u_axil_slave`` AXI inputs (finding N1 as the review expected). At TT seven clock leaf drivers saw up to 97.4 ps of clock slew against 60: the leaves of ``u_cplane_dist``'s gated clocks stood 44 to 74 um from their registers, which had moved to the foot of the second channel with the C-plane pins, one ``u_regs.access_clk`` leaf spanned 135 um, and a repair buffer on a clock net stood 109 um from its two sinks.

ECO on the routed database
--------------------------

The ECO stage of commit 7b91a3f (run by hand on a copy of the scripts in a scratch folder, twelve threads, with the build constraints of 436daf4, since the stamps of run 12's earlier stages no longer matched the build constraints) extracted the routed top in a session of its own and then:

* repaired setup against the extracted wires (72 cells resized, 44 of them to a faster flavour; 0.45 ps short of the 10 ps margin on ``scan_out[0]``) and hold with the level's margin plus 3 ps (25 hold buffers, on the AXI inputs among others);
* moved six clock leaf drivers to the centre of their sinks (44.0 to 108.6 um) and split the ``u_regs.access_clk`` leaf;
* legalized only the 1,349 cells it added, resized or moved, and took up the wires of 2,314 nets.

Two tries failed first. The first stopped on a script edit made while it ran. The second routed the touched nets for 1 h 10 min (5,537 and 1,454 violations after the first two iterations) and stopped on ``[ERROR DRT-1231] Pin u_ingress.g_queue\[1\].read_pointer_reg/SI does not have access point`` (and a scan enable pin of ``u_ingress.g_queue[2].g_entry[1].value_n[2]_reg``), on nets that the ECO had not touched. The stage now takes up such nets and routes again. The third try also ran OpenROAD's pin access ahead of routing as a check (no pin without an access point), and its first routing iteration then ended with 24,054 violations (the second try: 5,537), so that the router in effect routed the top again: 24,054, 5,099, 4,049, 319, 8, 5, ... 1, 0 violations in 1 h 56 min beside other runs on the machine. That check has been taken out of the stage.

The swap stage (the same copy of the scripts) then listed 72 swaps against the extracted wires; the capture mode's guard dropped one (hold -4.3 ps at FF in capture, which no swap caused), and 71 were applied.

==============================  ===================  =====================================
Build constraints               Routed (before ECO)  Final (after ECO and swaps)
==============================  ===================  =====================================
Setup WNS at SS                 -61.1 ps             -6.3 ps (1 endpoint, ``scan_out[0]``)
Setup TNS at SS                 -510.5 ps            -6.3 ps
Hold WNS at FF                  -54.7 ps             +5.5 ps
Hold WNS at SS                  -14.1 ps             +11.0 ps
Pins over the slew limit at SS  3                    1 (``output1106/A``, 364.7 ps)
Design area                     59,356 um2           59,416 um2
==============================  ===================  =====================================

Sign-off of run 12 after its ECO
--------------------------------

The final database, netlist, SPEF and GDS were copied into the top's build folder, and ``signoff run signoff/nassau_ulc.toml -j 8`` ran on commit e84ac8d's configuration, with the slice of slice run 14 (its views are those run 12 was built on apart from slice run 14's ECO edits inside the slice). First results:

* ``slack``: every mode and corner meets setup and hold; the check fails only because the pending row ``nassau_ulc:slack`` has nothing left to cover, and the row is removed (run 11: -31.3 ps setup, -10.7 ps hold).
* ``electrical``: one pin over the slew limit, ``output1106/A`` (``scan_out[0]``'s output buffer) at 364.7 ps at SS, 335.1 ps at TT and 320.7 ps at FF against 320 (run 11: 41 pins up to 531 ps). The north inputs' slew is gone. The net from ``u_slice0/scan_out[0]``'s buffer ``place6132`` (``BUFx3``) to the output buffer carries 46.4 fF. The ECO stage now runs ``repair_design`` on the extracted wires for this, which run 12 has not had.
* ``clocks``: passes; it fails only because the pending row ``nassau_ulc:clocks`` has nothing left to cover, and the row is removed (run 11: 61.4 ps at TT on 3 pins; run 12 before its ECO read up to 97.4 ps in the flow's own session).
* ``routing`` and ``drc``: one place, at 60.38, 146.63 um beside ``u_slice0``'s east edge: an M4 end-of-line keep-out and spacing marker between VDD and ``net5540`` in the routing check, and two M4.S.1 markers (24 nm vertical spacing) in the deck, on 185 of 924 windows. The router had ended with none. Both stand in ``signoff/pending``.
* ``ir``: passes. Worst drop 8.65 mV (1.236%) on VSS at ``u_slice2`` and 7.79 mV (1.112%) on VDD at ``u_slice4`` (``scripts/ir_map.py`` on the run's voltages; run 11: 1.233% and 1.113%). Over the strip's rows (y above 276.5 um) the worst is 6.96 mV on VSS above the second channel and 2.78 mV on VDD (design review N2).
* ``gatesim``, ``lvs``, ``grid``, ``power``, ``corners``, ``placement``, ``equiv``, ``crossings``, ``rtl``, ``sdc``, ``constrained``, ``exceptions``, ``parasitics``, ``macros``, ``bench`` and ``coverage`` pass.

The run ended ``SIGNOFF FAIL nassau_ulc (not signed off): 24 passed; failed: routing, drc, slack, clocks, record; open: electrical`` in 47 minutes. ``slack`` and ``clocks`` failed only on their emptied pending rows, and ``record`` on figures that moved since top run 11 (setup slack +2.45 ps against -31.3 ps recorded, cell area 6,466.9 um2 against 6,869.2 um2); ``runs/signoff.csv`` now holds this run's figures. Hold is +5.5 ps, power 148.5 mW, wire 512,600 um; ``mutants`` passes.

The static drop through the hierarchy at 1.25 times the virus load (``scripts/ir_hier.py`` on this run and slice run 14) passes: 13.84 mV (1.977%) on VSS at ``u_slice2``'s SRAM corner against 21 mV, 4.07 mV within 10 um of the keep-out. The top's own worst VSS point is in the strip over the second channel (8.85 mV at 224.53, 278.64 um), which is design review N2's place. The IR maps ``runs/nassau_ulc_ir_VDD.png`` and ``runs/nassau_ulc_ir_VSS.png`` are this run's, and the slice's are slice run 14's.

Own checks (``SIGNOFF_ONLY=checks bash scripts/signoff.sh`` on the same databases): floorplan of both levels and its spoiled test, scan shift through every chain of both levels and its spoiled test, four-state reset and its spoiled test, memory BIST of all twelve SRAMs on both final netlists and its spoiled test, and the SLVT share and its spoiled test pass. Flat timing fails:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      -17.11      +11.01
func     FF      +150.59     +5.52
shift    FF      +4696.50    -0.38
capture  FF      +4683.01    +0.52
mbist    SS      -17.11      +11.01
=======  ======  ==========  =========

The setup misses are ``u_cmd_egress.g_slice[0].u_edge_gate.u_icg/ENA`` (-17.1 ps) and ``u_ingress.g_port[4].key[2]_reg/D`` (-6.0 ps), the hold miss ``ing_ready[3]_reg/D`` in shift at FF. Top run 11 read -47.2 ps and -20.8 ps. The flat clock check fails on skew: 146.2 ps at SS against 100 (insertion 532.5 ps against 595), between ``u_list_loader.ld_data_n[61]_reg`` at 386.3 ps and ``scan_lockup_27_0`` at 571.1 ps late arrival; run 11 read 90.0 ps. The ECO's moves of clock leaf drivers came after its timing repair and were not balanced, which is the first place to look. Read out afterwards on the final database at SS: ``scan_lockup_27_0`` hangs on the ECO's split buffer ``eco_clock_split_1`` (79.1 ps of delay into a long wire), which the ECO gave it because it stood 135 um from the rest of its leaf (``clkbuf_2_2__f_u_regs.access_clk``, behind ``u_regs.u_access_gate``). Without the latch the spread is still 106.4 ps, from the slices' latest register (``u_slice4``, 492.7 ps) to ``u_ingress.g_queue[20]`` (386.3 ps). The setup miss on the clock-gate enable comes from ``cmd_ready[0]``, whose budget flat timing counts from a register in ``u_slice3`` clocked at 488.9 ps, while the gate's clock arrives at 318.1 ps, the reference effect of the paragraph above.

How run 12 was made
-------------------

Run 12's earlier stages (placement to global route) were built before the AXI inputs' earlier minimum input delay (finding N1) was put into the build constraints; its ECO stage read the new constraints. Run 12 is not a state that ``make`` reproduces from one commit: it is the record of the trial that led to the release run.

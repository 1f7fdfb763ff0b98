Slice clock tree and routing
============================

We took the slice from placement through the clock tree, global and detailed routing, fill and extraction to GDS and its views (``make gds views LEVEL=ulc_slice``, eight threads). Run 7 stopped in detailed routing. Run 8 is the same flow with the SRAMs moved onto their pin tracks, rebuilt from the floorplan.

Clock tree
----------

The tree builder would give the two SRAMs a tree of their own, so ``flow/cts.tcl`` takes their clock pins off the net, builds the tree and then hangs each SRAM on the nearest leaf net that drives registers. In the first try of run 7 that leaf was one of the clock-gate tree's, which clocked ``u_sram0`` at 179 ps against registers at up to 303 ps (SS). The script now skips leaves that drive a clock gate. The log of run 8 gives::

    u_sram0.u_ram/clk on clknet_leaf_0_core_clk_regs, 9.6 um from clkbuf_leaf_0_core_clk_regs
    u_sram1.u_ram/clk on clknet_leaf_35_core_clk_regs, 5.0 um from clkbuf_leaf_35_core_clk_regs

The tree has 51 clock gates, each with its own subtree, so the gated registers sit one gate and one or two buffers deeper than the free ones. At SS the register clock pins of run 8 span 182 to 266 ps after extraction. That is inside the 250 ps budget on average, but the spread of about 84 ps uses most of the 100 ps skew budget of the hierarchy (60 ps was planned for one slice).

Hold repair after the tree added 1,575 buffers and global routing another 65. Most of them are on scan shift paths between neighbours in different gated subtrees, and on the SRAM write-data pins, which need 50 ps of hold.

Run 7: no path to SRAM pins
---------------------------

Global routing of run 7 ended with no overflow, at -2.0 ps (SS). Detailed routing stopped in its first iteration::

    Failed to find a path between pin u_sram0.u_ram/rd_out[34] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_sram0.memory_data\[34\] in worker of routeBox ( 15960 7980 ) ( 19950 11970 ).

The floorplan placed both SRAMs with ``place_macro -exact`` at the 0.54 um margin, and that height puts their M4 pins between M4 tracks. Without ``-exact``, ``place_macro`` moves each SRAM up to 0.576 um, where the pins sit on tracks. Run 8 starts from that floorplan and routed clean.

Run 8
-----

==============================  ==============  ==============  ==============  ==============
Figure                          Placement       Clock tree      Global route    Routed, RCX
==============================  ==============  ==============  ==============  ==============
Setup WNS at SS                 -6.0 ps         -18.8 ps        -8.8 ps         -2.9 ps
Setup TNS at SS                 -36.4 ps        -278.9 ps       -90.7 ps        -12.1 ps
Hold WNS at SS                  +18.5 ps        +11.6 ps        +12.3 ps        +11.5 ps
Hold WNS at FF                  +6.1 ps         +5.9 ps         +6.0 ps         +2.8 ps
Global route overflow                                           0
Router violations                                                               0
==============================  ==============  ==============  ==============  ==============

Clock figures use propagated clocks from the tree on. The design area at global route is 5,451 um2, 67% of the core with the SRAMs and taps. Wire length is 172,396 um, mostly on M2 and M3 (53% and 57% of their capacity at global route). Detailed routing took 78 minutes, from 9,444 violations after the first pass to none after the seventh iteration.

The worst path after extraction is the same kind as at placement, a descriptor input through the port's compare into ``port_entry0``, 2.9 ps short. The FF hold margin of 2.8 ps is less than the 6 ps that the slice keeps for the top's spread, so the flat run must show whether it holds.

The layout picture is ``ulc_slice_route.png`` (cells coloured by kind, fill not drawn).

Not checked here: sign-off timing in every mode (these figures use the build constraints), DRC and LVS, IR drop and the flat clock figures. They are in the sign-off record.

Slice run 10: the RTL of commit 2f5c8e9
---------------------------------------

Slice run 10 builds the slice from synthesis on the RTL frozen at commit 2f5c8e9, which holds the window moves in every cycle of a behind walk and bounds a walk at the lowest window entry past the head. Synthesis gave 25,899 cells (3,853 flops), 1,074 more than run 8, so the outline that the floorplan derives from the 53% starting utilization grew from 75.708 x 110.160 um to 76.572 x 111.240 um (8,517.9 um2): cells 3,649.9 um2 / 0.53 + SRAMs 1,404.5 um2 = 8,291.1 um2 of core, rounded to sites and rows. Eight threads throughout.

==========================  ==========  ==========  ============  ==========
Figure (build constraints)  Placement   Clock tree  Global route  Routed
==========================  ==========  ==========  ============  ==========
Setup WNS at SS             -4.7 ps     -13.1 ps    -6.1 ps       -5.3 ps
Setup TNS at SS             -43.4 ps    -149.7 ps   -37.7 ps      -25.8 ps
Hold WNS at FF              +6.2 ps     +6.0 ps     +5.6 ps       +2.6 ps
==========================  ==========  ==========  ============  ==========

The routed figures are the extracted ones that the ECO stage reports before its edits. The tree and global routing added 1,420 and 74 hold buffers, and the design area at global route is 5,560 um2 (67% of the core). Detailed routing took 31 minutes. Before the ECO one leaf buffer (``clkbuf_leaf_0_core_clk_regs``) gave 66.3 ps of clock slew at TT, against the limit of 60.

The first ECO run routed the level again in 29 minutes and then stopped on ``[ERROR STA-0341] incomplete command at end of file``, because ``flow/eco.tcl`` was edited while the run read it. It was run again unchanged.

The ECO run upsized that buffer to ``BUFx12f``, repaired setup against global routes (setup margin 5 ps) and hold (6 ps), changed 248 instances and routed the level again (29 minutes, no violations left). The final extracted timing with the build constraints is -0.2 ps at SS and +3.6 ps of hold at FF: the 5 ps margin against global routes did not survive the new routing in full, unlike run 9's trial.

Whole sign-off run of slice run 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ulc_slice.toml -j 8 --record`` on commit b07eb39 with the slice built from 2f5c8e9 ended ``SIGNOFF FAIL``: 21 checks passed, ``gatesim`` failed, and ``slack``, ``clocks`` and ``record`` failed only because their pending rows had nothing left to cover (the rows were removed). Bench, coverage and mutants are open on the ``far_streams`` failure.

====================================  ==========================================
Figure                                Slice run 10, sign-off
====================================  ==========================================
Setup slack, worst mode and corner    +2.8 ps (func, SS); mbist +3.8 ps
Hold slack, worst mode and corner     +2.7 ps (FF)
Clock slew at registers, TT           55.2 ps (limit 60)
Clock latency and skew, SS            230.4 ps and 44.4 ps
DRC, LVS, antenna                     0 violations, LVS passes, antenna N/A
Routed wire                           176,834 um, 0 router violations
Power, virus workload, TT             21.1 mW (SRAMs 12.0 mW, clock 2.4 mW)
Static IR drop                        0.348% (2.44 mV) on VDD at u_sram0
Die, core utilization                 76.572 x 111.240 um, 66.9%
Cells placed (with fill and taps)     30,291
====================================  ==========================================

``gatesim`` fails ``far_streams`` on the synthesized and final netlists exactly as the RTL does (156 errors, seeds 1 to 3 and all-ones); its other 22 items pass, the memory BIST run on the final netlist among them. The IR maps of both rails are ``runs/ulc_slice_ir_VDD.png`` and ``runs/ulc_slice_ir_VSS.png`` (bins of about 1 um, red at the worst drop). The worst drops, 2.44 mV on VDD and 2.38 mV on VSS, sit at the two SRAMs' supply pins. The standard cells' own worst drop was not read out separately.

Slice run 11: the three-entry prefetch queue
--------------------------------------------

Slice run 11 builds the slice from synthesis on the RTL of commit 97a15e3, which fixes design review T1 after the freeze: the prefetch queue holds three entries, each filled by its own list index, and the behind walk's early read starts only for the entry that actually leaves. Synthesis gave 26,913 cells (3,948 flops), 1,014 more than run 10, so the outline from the 53% starting utilization grew to 77.436 x 113.400 um (8,781.2 um2): cells 3,780.2 um2 / 0.53 + SRAMs 1,404.5 um2 = 8,536.9 um2 of core, rounded to sites and rows. Eight threads throughout, built in a separate build folder while top run 8 routed.

==========================  ==========  ==========  ============  ==========  ==========
Figure (build constraints)  Placement   Clock tree  Global route  Routed      After ECO
==========================  ==========  ==========  ============  ==========  ==========
Setup WNS at SS             -5.9 ps     -19.8 ps    -1.7 ps       -5.3 ps     -2.9 ps
Setup TNS at SS             -23.7 ps    -182.1 ps   -5.2 ps       -5.3 ps     -2.9 ps
Hold WNS at FF              +5.9 ps     +5.9 ps     +6.0 ps       +3.5 ps     +3.7 ps
==========================  ==========  ==========  ============  ==========  ==========

Hold repair added 118, 1,515, 91 and 25 buffers at placement, the tree, global route and the ECO. Detailed routing took 43 minutes. The ECO stage upsized two leaf buffers (59.2 and 60.5 ps of clock slew at TT), changed 440 instances and routed the level again (37 minutes, clean).

Whole sign-off run of slice run 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ulc_slice.toml -j 6 --record`` on commit d33a03e (the pending list of a2081d2) ended ``SIGNOFF FAIL`` with 24 checks passed. ``gatesim`` passed every run and failed only on its stale pending row, which was then removed. Two items fail:

* ``slack``: setup -2.9 ps at SS in ``func`` and ``mbist``, one endpoint (``port_entry1[25]_reg`` to ``g_bank[0].u_window.fresh_overlap[0]_reg``).
* ``electrical``: ``scan_in[0]`` meets the first flop of its chain with no buffer between. The chains are stitched after ``buffer_ports`` has run, so a scan input gets a buffer only if hold repair puts one there, which it did in run 10 and not here.

====================================  ==========================================
Figure                                Slice run 11, sign-off
====================================  ==========================================
Setup slack, worst mode and corner    -2.9 ps (func and mbist, SS), one endpoint
Hold slack, worst mode and corner     +3.7 ps (FF)
Clock slew at registers, TT           52.2 ps (limit 60)
Clock latency and skew, SS            230.2 ps and 41.3 ps
DRC, LVS, antenna                     0 violations, LVS passes, antenna N/A
Routed wire                           186,717 um, 0 router violations
Power, virus workload, TT             21.4 mW (SRAMs 12.0 mW, clock 2.5 mW)
Static IR drop                        0.348% (2.44 mV) on VDD at u_sram0
Die, core utilization                 77.436 x 113.400 um, 66.3%
Bench, coverage, mutants              every run passes; mutants 27 of 30 and 15 of 20
====================================  ==========================================

The IR maps are ``runs/ulc_slice_ir_VDD.png`` and ``runs/ulc_slice_ir_VSS.png`` (VSS: 2.27 mV at u_sram1). The top has not yet been built on this slice, so its outline and views are not used anywhere yet.

Slice runs 12 and 13: the port buffer, margins and threshold-voltage swaps
--------------------------------------------------------------------------

Both runs start from run 11's routed database (``5_2_route.odb``, RTL of 97a15e3) and redo only the stages after it, with eight threads.

Run 12 reran the ECO stage with three changes in ``flow/eco.tcl``: an input port that meets logic with no buffer gets one beside its pin (``scan_in[0]``, the ``electrical`` miss of run 11), and the repairs against global routes aim at 10 ps of setup margin and the level's hold margin plus 3 ps. The stage upsized two leaf buffers again, inserted ``eco_port_1`` (``BUFx2``) and changed 1,483 instances; setup repair stopped at +2.4 ps on global routes and hold repair added 330 buffers. The second routing took 30 minutes and was clean.

::

    ECO: scan_in[0] meets logic directly, buffer eco_port_1 (BUFx2_ASAP7_75t_L) inserted
    ECO: extracted setup WNS -3.8 ps, hold WNS -4.8 ps, 2 clock drivers upsized, 1 port buffers

The final extracted timing was -3.7 ps at SS (ten endpoints, ``desc_data[38]`` through a comparator to ``port_entry1[16]_reg``) and +4.8 ps of hold at FF. The whole sign-off run of run 12 (``-j 4``, commit 0c1d705) ended ``SIGNOFF FAIL``: ``electrical`` passed, so its pending row had nothing left to cover, and ``slack`` stayed open at -0.46 ps at SS on that endpoint. So the 10 ps margin did not survive the second routing either.

Run 13 adds the threshold-voltage swap stage (``flow/vt_swap.tcl``) between the ECO and the final stage. It reads the extracted wires, moves every cell of a setup path within 2 ps of failing one step faster (R to L to SL), and every cell of a hold path within the level's margin (6 ps) one step slower, each kept only if the other check still holds at the cell's pins. The flavours share one layout, so nothing is placed or routed again.

::

    vt swap round 0: 14 swaps, setup WNS 2.6 ps at ss, hold WNS 6.2 ps at ff
    vt swap round 1: 0 swaps, setup WNS 2.6 ps at ss, hold WNS 6.2 ps at ff

==========================  ==========  ============  ==========
Figure (build constraints)  Run 11      Run 12        Run 13
==========================  ==========  ============  ==========
Setup WNS at SS             -2.9 ps     -3.7 ps       +2.6 ps
Hold WNS at FF              +3.7 ps     +4.8 ps       +6.2 ps
==========================  ==========  ============  ==========

Whole sign-off run of slice run 13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ulc_slice.toml -j 6 --record`` on commit 8c1dbb0, with no pending row for the slice, ended ``SIGNOFF PASS ulc_slice: 27 passed``. This is the slice's first pass.

====================================  ==========================================
Figure                                Slice run 13, sign-off
====================================  ==========================================
Setup slack, worst mode and corner    +5.8 ps (func and mbist, SS)
Hold slack, worst mode and corner     +6.2 ps (FF)
Clock slew at registers, TT           48.7 ps (limit 60)
Clock latency and skew, SS            231.6 ps and 42.3 ps
DRC, LVS, antenna                     0 violations, LVS passes, antenna N/A
Routed wire                           188,010 um, 0 router violations
Power, virus workload, TT             21.5 mW (SRAMs 12.0 mW, clock 2.5 mW)
Static IR drop                        0.348% (2.44 mV) on VDD at u_sram0
Die, core utilization                 77.436 x 113.400 um, 66.6%
Bench, coverage, mutants              every run passes; mutants 27 of 30 and 15 of 20
====================================  ==========================================

The IR maps ``runs/ulc_slice_ir_VDD.png`` and ``runs/ulc_slice_ir_VSS.png`` are now those of run 13 (VSS: 2.27 mV at u_sram1). The top run of this session (top run 10) was started on run 12's views before run 13 existed, so the top does not yet use run 13; the two differ in the flavour of 14 cells.

Run 13 rebuilt on a new build machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was lost with the machine, so ``make gds views LEVEL=ulc_slice THREADS=8`` rebuilt the slice from synthesis in an empty folder on commit 53b6bb3 (RTL of 97a15e3). Every stage repeated run 11's, run 12's and run 13's figures::

    grt    ss  setup WNS     -1.7 ps  TNS       -5.2 ps  hold WNS     14.3 ps
    eco    ss  setup WNS     -5.3 ps  TNS       -5.3 ps  (before its edits)
    vt swap round 0: 14 swaps, setup WNS 2.6 ps at ss, hold WNS 6.2 ps at ff
    final  ss  setup WNS      2.6 ps  TNS        0.0 ps  ff  hold WNS      6.2 ps

The whole flow took 1 h 27 min (detailed routing 33 min, the ECO's second routing 33 min). ``signoff run signoff/ulc_slice.toml -j 4`` on the rebuilt slice ended ``SIGNOFF PASS ulc_slice: 28 passed`` (the command's ``record`` check is new) in 31 minutes, with every figure of ``runs/signoff.csv`` unchanged (setup +5.8 ps, hold +6.2 ps, 21.488 mW, 188,010 um of wire).

Run 14: the ECO routes only what it touched
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 14 is run 13's routed database (``5_2_route.odb``, unchanged) with the ECO stage of commit da065af, built by ``make gds views LEVEL=ulc_slice THREADS=8``. The stage now extracts in a session of its own (extraction drops the router's patches), loads the routed guides with ``global_route -start_incremental``, repairs setup and hold against the extracted wires, then moves or splits slow clock leaves and buffers bare input ports, legalizes only the cells it added, resized or moved (all others locked), takes up the wires of the nets on those cells or whose pins changed, and routes them beside the standing wires.

Two tries failed on the way, both in the resizer:

- With ``global_route -start_incremental`` before the repairs, setup repair stopped on ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_31040_/Y' and net '_09930_' ...: found route to 1 pins, expected 5``. The stage now repeats setup repair with ``-skip_buffering`` when that happens.
- With the router started only after the repairs, setup repair ended in a segmentation fault in ``grt::GRouteDbCbk::instItermsDirty``: with extracted parasitics read, the resizer follows its edits through the router's callbacks, which need the routes loaded.

The third try::

    eco    ss  setup WNS     -5.3 ps  (before its edits); ff hold WNS 3.5 ps
    ECO: setup repair stopped (RSZ-0074), repeated without buffering
    [INFO RSZ-0032] Inserted 352 hold buffers.
    ECO: 395 instances changed or added, 855 nets routed again
    detailed routing: 1,373 / 317 / 289 / 6 / 0 violations, 28 min (run 13's full second routing: 33 min)
    vt swap round 0: 2 swaps, setup 3.6 ps at ss; hold 6.5 ps at ff
    final  ss  setup WNS      3.6 ps  ff  hold WNS      6.5 ps

The detailed router still visits every tile in its first iterations, so routing 855 nets took 85% of the time of routing all of them. ``signoff run signoff/ulc_slice.toml -j 6`` ended ``SIGNOFF PASS ulc_slice: 29 passed`` in 27 minutes: setup +3.6 ps and hold +6.45 ps (run 13: +5.8 and +6.2), 21.46 mW, 186,775 um of wire, IR 2.44 mV (0.35%), clock slew 49.5 ps at TT. ``runs/signoff.csv`` now holds run 14's slice figures (``scripts/signoff_figures.py``).

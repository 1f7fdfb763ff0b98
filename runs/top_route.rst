Top clock tree and global route
===============================

Top run 5 builds the top on the views of slice run 8 (``make gds LEVEL=nassau_ulc``, eight threads), from the floorplan on. The flow is the slice's, with the slices as macros whose Liberty gives their internal clock latency. Its detailed routing had not finished when this record was written, so the figures end at global route.

==============================  ==============  ==============  ==============
Figure                          Placement       Clock tree      Global route
==============================  ==============  ==============  ==============
Setup WNS at SS                 +1.3 ps         -37.0 ps        -101.2 ps
Setup TNS at SS                 0               -289.3 ps       -1,260.5 ps
Hold WNS at SS                  +15.7 ps        +2.1 ps         +2.4 ps
Hold WNS at FF                  +2.0 ps         +1.4 ps         +0.8 ps
Global route overflow                                           0
==============================  ==============  ==============  ==============

The design area at global route is 57,175 um2, 67% of the core with the slices. Hold repair added 6,308 buffers after the tree and 1,206 at global route.

Worst paths at global route
---------------------------

::

    slack  count  path
   -101.2      1  cp_valid -> u_cplane_dist.u_skid_gate.u_icg/ENA
    -78.4      1  cp_valid -> u_cplane_dist.u_word_gate.u_icg/ENA
    -64.1      4  scan_in[10] -> u_slice2/scan_in[2]
    -38.0     47  cp_req[52] -> u_cplane_dist.skid_word[52]_reg/D
    -33.1      2  scan_in[20] -> u_slice5/scan_in[0]
    -17.8     15  u_xbar.g_slice[1].last_port[4]_reg/QN -> u_xbar.g_slice[1].select_data[53]_reg/D

The two worst paths run from the ``cp_valid`` port straight into the enables of two clock gates. A gate's clock pin is reached well before the registers that set the port budget, so the enable loses most of the insertion below the gate. The fix belongs in the RTL of ``ulc_cplane_dist``, where the skid buffer's gates should be enabled from a register, not from the port. The ``scan_in`` paths cross the die from the west edge to the far slices, and in ``func`` they are timed against ``core_clk`` through the slices' timing arcs.

Clock tree
----------

At SS the six slice clock pins are reached at 278 ps, and their registers at about 442 ps with the slice's own latency. The first stage of the core reset synchronizer is clocked at 720 ps, over the 595 ps limit on insertion delay. The AXI tree spans 225 to 358 ps. Neither tree is balanced to the plan yet.

Not checked: detailed routing, extraction and every sign-off figure of the top.

Top runs 6 and 7: the top's own clock trees
-------------------------------------------

Both runs build the top on early views of the slice: LEF and Liberty written from the slice's clock tree stage with estimated wires (``make early-views``), so that the top could be placed while the slice was routed. The LEF has the routed slice's outline, pins and obstructions. Eight threads (run 6 six).

Probe on the stock tree
~~~~~~~~~~~~~~~~~~~~~~~

With the cp_valid fix in the RTL, the stock tree on run 6's placement stopped in hold repair (``[ERROR RSZ-0060] Max buffer count reached`` after 7,640 buffers, worst -96 ps on an AXI-to-core path). A probe of the tree gave these arrivals at SS::

    mean core_clk ss 616.9
    mean axi_clk ss 265.3
    -298.3 slack (VIOLATED)   req_wdata[17]_reg (axi_clk) -> u_regs.access_wdata[17]_reg (core_clk)

The tree builder balanced the registers against the slices' Liberty insertion delay with a chain of ten ``delaybuf`` buffers, and clocked the top's registers 100 ps after the slices' own, while the AXI tree had no such chain. The core reset synchronizer was again clocked at 720 ps, at the end of a long leaf wire to the reset pin. ``flow/cts_top.tcl`` now builds the trees as ``doc/physical.rst`` (Clocking) describes: slice pins on a twin of the core mux, pin balance, branch balance, AXI delayed to the core, muxes one size up and the synchronizers beside the registers they release.

Run 6 (early views of slice run 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice pins were balanced to 296 to 308 ps at SS, four delay buffers brought the top's registers to 503.8 ps against 501.9 ps for the slices' registers, and eleven took the AXI registers to 500.4 ps. Hold repair after the tree added 7,213 buffers.

==============================  ==============  ==============  ==============
Figure                          Placement       Clock tree      Global route
==============================  ==============  ==============  ==============
Setup WNS at SS                 +1.7 ps         -4.5 ps         -29.4 ps
Hold WNS at FF                  +2.0 ps         +1.9 ps         +0.7 ps
Global route overflow                                           0
==============================  ==============  ==============  ==============

The worst paths at global route were ``u_slice0/scan_out[2]`` to the ``scan_out[2]`` port (-29.4 ps) and ``cp_req[13]`` to ``u_cplane_dist.word[13]_reg`` (-23.9 ps). Its detailed routing was stopped after 43 minutes, because the slice's outline changed with run 10.

Run 7 (early views of slice run 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die follows the larger slice: 318.384 x 275.400 um (87,683 um2), slice columns at x = 61.344 + k x 88.560 um, channels 11.988 um. The first tree run put the pins on the twin mux after the register tree. The pins then spread from 205 to 341 ps, and a balance that added one 24 ps buffer to every pin more than 12 ps early chased the pins past each other for ten rounds (to 393 to 412 ps). The top's registers followed to 620.9 ps, 61 delay buffers in all, and hold repair stopped at its buffer cap. In the second run the pins move to the twin before the tree and are balanced in one step per pin with an 18 ps band: 287.9 to 303.0 ps. Three delay buffers bring the top's registers to 500.0 ps against 495.3 ps, and ten the AXI registers to 493.6 ps. 21 delay buffers in all.

The top's own registers spread from 350.9 to 605.5 ps at SS, ungated ones early and those behind clock gates up to 250 ps later. The port budgets count from their mean, so an ``ing_desc`` bit that feeds an early register and a late one needs both its setup and its hold, and the hold repair of 10,536 buffers (with a cap raised to 40%) left ``ing_desc[512]`` to ``u_ingress.g_port[5].main_data[45]_reg`` 137 ps short at SS after the tree.

==============================  ==============  ==============  ==============
Figure                          Placement       Clock tree      Global route
==============================  ==============  ==============  ==============
Setup WNS at SS                 +0.7 ps         -137.1 ps       -56.0 ps
Setup TNS at SS                 0               -1,921.1 ps     -111.0 ps
Hold WNS at FF                  +1.9 ps         +1.3 ps         -7.3 ps
Global route overflow                                           0
==============================  ==============  ==============  ==============

At global route the worst paths are ``cp_req[21]`` to ``u_cplane_dist.word[21]_reg`` (-56.0 ps, 3 endpoints) and ``ing_desc[358]`` to ``u_ingress.g_port[3].key[4]_reg`` (-32.5 ps). The design area is 58,200 um2 (67%) with 1,213 more hold buffers. The spread of the top's tree is the open cause: the clock gates sit at the leaves of the register tree, so their registers come one gate and two buffer levels later.

Run 7's detailed routing started at 03:03 on eight threads. At the stop it was in its fourth pass (third optimization iteration) after 1 h 42 min::

    [INFO DRT-0199]   Number of violations = 21683.   (first pass)
    [INFO DRT-0199]   Number of violations = 4664.    (first optimization iteration)
    [INFO DRT-0199]   Number of violations = 3189.    (second optimization iteration)

Run 7 was stopped there, and top run 8 took its place on the routed slice's views.

Top run 8: register groups balanced, routed to GDS
--------------------------------------------------

Run 8 builds the top on the final views of slice run 10 (LEF and Liberty from the routed, extracted slice, one session a corner), from the floorplan on, with ``ECO_ROUTE=0`` (eight threads, commit a07bf28, RTL of 2f5c8e9). The die is run 7's.

A probe of run 7's tree showed where the spread came from. Of 10,323 registers, 9,399 sit behind 179 clock gates. The tree builder takes each gate as one sink, so its registers come one gate and two buffer levels (85 ps on average) after the ungated registers on the same leaf, and the gates themselves were spread from 383 to 456 ps::

    root core_clk_root ungated sinks 924: min 377.9 p50 394.1 max 452.1
    u_ingress.g_queue[28].g_entry[1].u_entry_gate.u_icg   clk 455.6 sinks 70 regs 551.8..561.1
    g_reg_return[1].u_reg_return_gate.u_icg               clk 386.5 sinks 32 regs 459.7..460.2

``flow/cts_top.tcl`` now balances the register tree in groups after it is built: the registers behind one gate, or the ungated registers on one leaf net, get delay buffers in front of the gate's clock pin or in front of the registers until their mean arrival is within half a buffer of the arrival below which three quarters of the registers lie::

    register groups 0: 244 groups, 10483 registers, means 241.1 to 461.3 ps, target 450.6 ps
    register groups 0: 504 delay buffers
    register groups 1: 244 groups, 10483 registers, means 402.8 to 483.3 ps, target 447.1 ps
    register groups 2: 244 groups, 10483 registers, means 426.9 to 477.7 ps, target 454.1 ps
    balance 2: top registers 494.8 ps, slice registers 487.0 ps

==============================  ==============  ==============  ==============  ==============
Figure                          Run 7, tree     Run 8, tree     Run 7, GRT      Run 8, GRT
==============================  ==============  ==============  ==============  ==============
Setup WNS at SS                 -137.1 ps       -29.6 ps        -56.0 ps        -37.2 ps
Setup TNS at SS                 -1,921.1 ps     -70.9 ps        -111.0 ps       -471.8 ps
Hold WNS at FF                  +1.3 ps         +1.7 ps         -7.3 ps         +2.0 ps
Hold buffers added              10,536          6,198           1,213           677
Clock tree stage                53 min          5 min
==============================  ==============  ==============  ==============  ==============

Detailed routing took 2 h 5 min on eight threads and ended clean (19,573 violations after the first pass, 3,614, 2,859 and 183 after the next three, 0 after the ninth). With ``ECO_ROUTE=0`` the ECO stage only extracts and reports. The routed top, with the build constraints and its own extraction:

==============================  ==============  ==============  ==============
Corner                          Setup WNS       Setup TNS       Hold WNS
==============================  ==============  ==============  ==============
SS                              -68.2 ps        -895.6 ps       -22.7 ps
TT                              +40.7 ps        0               -14.5 ps
FF                              +105.5 ps       0               -11.1 ps
==============================  ==============  ==============  ==============

The worst setup paths run from ``cp_req`` into ``u_cplane_dist.word`` (-68.2 ps, 30 endpoints). The ports sit on the north edge above the middle slice column, and repair put the input's wire buffer in the east channel and the input buffer in the west one, so the wire crosses the slice twice (the ``input43`` stage alone takes 237 ps at global route). The worst hold paths are scan shift paths between register groups of the crossbar (``u_xbar.g_slice[1].select_data`` to ``skid_data``, -11.1 ps at FF), whose groups came 48 ps apart after routing, although the balance had them within one buffer at the tree.

For the next run: more rounds and a narrower band in the group balance, measured on the global routes rather than on placement estimates, and the ``cp_req`` input buffers held near their pins. A routed-database ECO of the top needs its whole detailed routing again (about two hours) and was not run.

Whole sign-off runs of top run 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run (``signoff run signoff/nassau_ulc.toml -j 8 --record`` on commit 664f66e) ended ``SIGNOFF FAIL``. Besides the stale rows of top run 7 in the pending list, it found three faults of our own:

* ``routing`` and ``drc``: 21,896 minimum-area markers on M2, 23,281 V1 enclosure markers and some 3,000 corner-spacing markers on M2 and M3, although the router had ended with none. With ``ECO_ROUTE=0`` the ECO stage wrote the database after extraction, and extraction drops the router's patches. ``flow/eco.tcl`` now copies the routed database in both of its pass-through cases. The same fault took 15 short M2 stubs out of the GDS (``gds/wires``), where KLayout had joined the paths with a warning.
* ``structure``: the lockup latch of chain 27, the constant bit 0 of ``s_axil_bresp`` and ``s_axil_rresp``, and 88 unread inputs (descriptor bits 12:0 of each port, the AXI protection bits and two low address bits) were not listed. They now stand under ``[[allow]]`` with their reasons.
* ``power`` and ``ir``: the configuration named the SRAMs as the top's macros. Each slice now draws the 21.1 mW that its own sign-off run measured.

Final, extraction and GDS were made again from the routed database (no new routing), and the second run on commit 3c0e38e ended ``SIGNOFF OPEN`` with 20 checks passed: DRC (0 markers on 180 of 896 windows), LVS, routing, equivalence, crossings, structure, placement, grid, power, corners and the constraint checks.

====================================  ==========================================
Figure                                Top run 8, sign-off
====================================  ==========================================
Setup slack, worst                    -57.4 ps (func and mbist, SS), 40 endpoints
Hold slack, func and mbist            -11.1 ps (FF), 194 endpoints
Hold and removal, shift and capture   -142.2 ps (axi_rst_n removal, SS)
Clock latency and skew, worst at SS   533.7 ps and 103.8 ps (scan_clk)
Clock slew at registers, TT           103.2 ps (limit 60), 635 pins over
Power, virus workload, TT             147.7 mW (slices 126.6 mW, clock 8.3 mW)
Static IR drop                        3.57% (25.0 mV) on VSS, 2.35% on VDD
DRC, LVS, routing                     0 markers, LVS passes, 0 router markers
Routed wire, vias                     477,288 um, 450,496
Cells, all levels                     163,048
====================================  ==========================================

The bench, coverage and mutants fail on ``far_streams`` because the top's slices are still those of slice run 10. The worst setup paths come from ``cp_req`` into ``u_cplane_dist.word``, the worst hold paths in ``func`` are scan shift paths between register groups that came apart after routing, and in ``shift`` and ``capture`` the reset and AXI inputs miss hold and removal against ``scan_clk``, whose budgets count from the mean arrival of both trees. The clock slew comes from the group balance: its last delay buffer (``BUFx4``) drives a whole leaf of registers. The IR maps ``runs/nassau_ulc_ir_VDD.png`` and ``runs/nassau_ulc_ir_VSS.png`` put the worst VSS drop on the cell rows along both edges of the middle channel, next to the slices, and the worst VDD drop at the slices' own supply pins. Within 10 um of the keep-out the drop is 0.97% on VDD and 0.83% on VSS.

Own checks on top run 8
~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF_ONLY=checks bash scripts/signoff.sh`` on the first final database, with flat timing and its spoiled test made again on the second (the netlist is the same):

=========================  ======  ==========================================================
Check                      Result  Figures
=========================  ======  ==========================================================
Floorplan, both levels     pass    slice and top, and the spoiled copies fail
Scan shift                 pass    32 chains, 33,489 flops; the spoiled netlists fail
Four-state reset           pass    57 of 57 on RTL and both final netlists
SLVT share                 pass    7.92% of cells (limit 28%)
Flat timing                fail    setup -153.7 ps (func, SS), hold -11.1 ps (func, FF), hold -142.1 ps (capture, SS)
Flat clock tree            fail    insertion 510.9 ps (limit 595), skew 102.3 ps at SS (limit 100)
=========================  ======  ==========================================================

Flat timing's worst setup path runs from ``scan_in[9]`` through the top's input buffer, which drives about 240 um of wire to slice 2 (807 ps of slew at the slice's pin), into the first flop of that slice's chain. The top's own run does not see it, because the slice's Liberty view has no limit on that pin. The spoiled test of flat timing failed in its half-period case at first, for the wrong reason (its timing session ran in another folder and did not find the relative netlist path). ``scripts/flat_sta.py`` now makes every path absolute, and the spoiled test passes.

Not run: a routed-database ECO of the top, which would need its whole detailed routing again.

Top run 9 (trial, to global route, on slice run 11)
---------------------------------------------------

Run 9 places the top on slice run 11 (die 320.976 x 279.720 um, slice columns at x = 61.344 + k x 89.424 um, rows at y = 3.240 and 163.080 um, channels 11.988 um) with a trial of two changes to the group balance in ``flow/cts_top.tcl``: five rounds instead of three, and ``BUFx8`` instead of ``BUFx4`` for the delay buffers in front of a leaf's registers, since in run 8 the last of them drives the whole leaf and gave up to 103 ps of clock slew. Eight threads, RTL of the merge after 97a15e3, stopped after global route.

::

    register groups 0: 242 groups, 10483 registers, means 251.2 to 488.0 ps, target 472.9 ps
    register groups 4: 242 groups, 10483 registers, means 458.6 to 497.7 ps, target 475.2 ps
    clock delay buffers: 779

==============================  ==============  ==============  ==============
Figure                          Placement       Clock tree      Global route
==============================  ==============  ==============  ==============
Setup WNS at SS                 -8.8 ps         -0.3 ps         -258.5 ps
Setup WNS at FF                 +38.6 ps        +41.3 ps        -214.9 ps
Hold WNS at FF                  +1.9 ps         +1.7 ps         -5.2 ps
Hold buffers added                              6,812           1,752
==============================  ==============  ==============  ==============

The tree came out 29 ps better than run 8's. At global route the worst path is ``cp_ready_reg`` to the ``cp_ready`` port: its output buffer (``BUFx24``) drives 80.5 fF of wire to the pin on the north edge above the middle slice column, with 608 ps of wire delay and 1.8 ns of slew. It is the same fault as run 8's ``cp_req`` inputs, whose wire crossed the slice column twice, now on an output. Hold repair at global route then spent over 1,400 iterations on ``u_regs.access_wdata[9]_reg`` without moving it from -6.8 ps. ``cp_req`` into ``u_cplane_dist.word`` was -8.7 ps (run 8: -37.2 ps).

The two changes are not kept in the flow, because the global route does not show that they help: the clock slew they aim at was not measured, and the worst paths are those of the north-edge pins. The next top run needs the C-plane pins' buffers held at their pins, or their nets on M7 over the slice, before the balance can be judged.

Run 10: north pins on M7, leaf delays in front of the driver, and the new grid
------------------------------------------------------------------------------

Run 10 builds the top from synthesis on the views of slice run 12 (RTL of 97a15e3), eight threads, with the changes that runs 8 and 9 called for:

* The C-plane and AXI pins (178) stand on M7 tracks clear of the M7 straps, the strip above the upper slices has no rows, and after placement each of their port buffers is moved to the spine's edge below its pin (166 moved), so that the long wire is the pin's own, on M7 over ``u_slice1``.
* The group balance delays a leaf that holds only its own group in front of the leaf's driver. Where gates share a leaf, the delay buffers still drive the registers and are ``BUFx8``. Five rounds took 804 delay buffers and brought the group means to 434 to 476 ps.
* The grid's halo is 0.54 um above and below each slice, and M8 and M9 carry 1.8 um straps every 6.25 um, with the feed points regenerated from this grid (108 VDD, 120 VSS).
* After the pass-through ECO stage, the threshold-voltage swap stage (``flow/vt_swap.tcl``) swapped 1,106 cells against the extracted wires (890 to R, 105 to L, 111 to SL; 933 of them ``SDFHx1`` on hold paths).

The first attempt at the tree stopped with ``Ambiguous command name "t"``, because ``flow/cts_top.tcl`` was edited while a run read it. The run was started again from placement, and trials since run from a copy of the scripts. The run itself was started again once from the power grid, when the grid change above was adopted.

==============================  ==============  ==============  ==============  ==============  ==============
Figure (build constraints)      Placement       Clock tree      Global route    Routed          Final (swaps)
==============================  ==============  ==============  ==============  ==============  ==============
Setup WNS at SS                 +4.5 ps         -1.3 ps         -18.7 ps        -74.7 ps        -57.3 ps
Setup TNS at SS                 0               -1.3 ps         -59.2 ps        -1,145.0 ps     -427.5 ps
Hold WNS at FF                  +2.0 ps         +1.2 ps         -0.8 ps         -3.8 ps         -0.4 ps
Hold WNS at SS                  +15.7 ps        +2.1 ps         +1.8 ps         -6.2 ps         -5.0 ps
Hold buffers added              297             5,952           861
==============================  ==============  ==============  ==============  ==============  ==============

Detailed routing took 1 h 45 min and ended with no violations (504,956 um of wire). With the build constraints the worst setup paths are still ``cp_req`` into ``u_cplane_dist`` (-57.3 ps, 23 endpoints): the pin's own net now carries 34.8 fF and 124 ps, and a ``BUFx16f`` at the spine fans the bit out to several registers. In the swap stage's own session, the setup figures after a round read about -1,300 ps, while a fresh session on the written database gave the table's figures; the stage's setup guard therefore rests on figures that are not understood (see the weaknesses in the README). Applied in order to the routed database in a fresh session with the stage's SPEF, the 1,106 swaps gave -57.29 ps, the final stage's figure, so the error lies in the session's trial swaps and their undoing, not in the list.

Whole sign-off run of top run 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nassau_ulc.toml -j 8 --record`` on commit 0ee53ab ended ``SIGNOFF FAIL nassau_ulc: 23 passed``. ``gatesim`` and ``ir`` failed only on their pending rows, which had nothing left to cover and were then removed: every gate-level run passes with slices of the current RTL, and the IR drop is within its limit. Open:

* ``slack``: setup -40.7 ps at SS on ``scan_in[8]`` into ``u_slice2/scan_in[0]`` (8 endpoints); hold -5.0 ps at SS on 10 scan shift endpoints and -0.4 ps at FF on one; in shift and capture -89.8 ps of removal on ``axi_rst_n`` into the AXI reset synchronizer (4 endpoints). The scan modes' input delays are not seen by any repair in the flow.
* ``clocks``: 102.4 ps of clock slew at TT at ``scan_lockup_27_0/CLK``, 10 of 10,376 register pins over 60 ps (run 8: 635 pins).
* ``electrical``: 36 pins over the 320 ps slew limit at SS, up to 398 ps, all on the C-plane and AXI port buffers: an input's net is now driven from outside over about 116 um of M7, and an output's by a ``BUFx2``.
* ``levels``: the top reads slice run 12's sign-off report (setup -0.46 ps), since it is built on run 12's views.

====================================  ==========================================
Figure                                Top run 10, sign-off
====================================  ==========================================
Setup slack, worst mode and corner    -40.7 ps (func and mbist, SS)
Hold slack, worst mode and corner     -89.8 ps removal (shift, capture); -5.0 ps hold
Clock slew at registers, TT           102.4 ps, 10 pins over 60 ps
Clock latency and skew, SS            553.0 ps and 104.7 ps (the command's own measure)
DRC, LVS                              0 violations, LVS passes
Routed wire                           504,956 um, 0 router violations
Power, virus workload, TT             148.0 mW (slices 126.6 mW)
Static IR drop                        1.234% (8.64 mV) on VSS at u_slice1, 1.113% on VDD
Die, core utilization                 320.976 x 279.720 um (89,783 um2), 66.8%
====================================  ==========================================

The IR maps ``runs/nassau_ulc_ir_VDD.png`` and ``runs/nassau_ulc_ir_VSS.png`` are run 10's. Within 10 um of the keep-out the worst drop is 2.90 mV (0.41%) on VSS, at a clock buffer of the crossbar beside its south-east corner. The routed picture is ``runs/nassau_ulc_route.png``.

Own checks on top run 10
~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF_ONLY=checks bash scripts/signoff.sh`` on the same databases: the floorplan check, scan shift at both levels, the four-state reset run, the SLVT share (7.87% of cells) and every spoiled-input test pass. The flat clock check passes: at SS the insertion is 505.2 ps (limit 595) and the skew 88.4 ps (limit 100). Flat timing fails in 10 of its 12 sessions:

::

    func     ss        -141.08      -863.07     20      -5.00       -29.12     10     240
    shift    ss        4270.21         0.00      0    -113.14      -371.27      6     143
    capture  ff        4513.26         0.00      0     -66.01      -442.91     97     198

The setup misses are scan inputs that run from the south edge through the top and then inside a slice to its chain's first flop (``u_slice2/u_sram0.bypass_data[6]_reg/SI``, -141.1 ps); the slice's sign-off sees only its own part of that wire. The hold misses in the scan modes are the removal of ``axi_rst_n`` and, at FF in capture, 97 endpoints that were not read out in detail.

Top run 11: wide north wires, scan ports by column, reset removal in the build
------------------------------------------------------------------------------

Run 11 builds the top from its floorplan on the views of slice run 13 (RTL of 97a15e3, eight threads). ``make`` rebuilt the slice's swap, final, GDS and view stages first, since the swap stage's script had changed after run 13 (``group_path_count``); the rebuilt netlist, swap list, LEF and Liberty views are byte for byte run 13's, and the GDS differs only in its time stamp, so run 13's GDS file was put back and run 13's sign-off report stands for the slice. The changes against run 10, each from run 10's sign-off or own checks:

* The 178 C-plane and AXI nets over ``u_slice1`` get ``BUFx6f`` output buffers and are marked do-not-touch, and their pins are 0.16 um wide (run 10: about 5 kOhm a net and up to 398 ps of slew at SS). A wide-wire rule on them was tried and dropped (below).
* ``scan_in`` is timed at ``core_clk`` in the build constraints, as sign-off's func and mbist modes time it (run 10 had its setup false in the build, and sign-off found -40.7 ps on ``scan_in[8]``).
* The build keeps the removal checks of ``core_rst_n`` and ``axi_rst_n``, from 0 at the registers' mean clock arrival as the scan modes have it, and 60 ps early to cover the scan modes' path through the clock muxes (run 10: -89.8 ps in shift and capture).
* The top's hold margin is 5 ps (run 10: 2 ps, and -5.0 ps at SS after routing).
* Scan lockup latches stand beside their source register before the tree, and clock drivers whose sinks see more than 65 ps at SS are taken up to three sizes up (run 10: 10 clock pins over 60 ps at TT).
* The scan ports of slice columns 1 and 2 stand at the second channel, and every buffer on a scan input's chain is taken to ``BUFx12f`` before setup repair (run 10: ``scan_in[8]`` ran about 275 um from the first channel).

The first try ran with repeaters only after hold repair and every 180 um, the scan ports still split by name, and the wide-wire rule with 0.072 um spacing. After the tree it read -60.4 ps at SS on ``scan_in[8]`` into ``u_slice2``, whose input buffer and two repeaters took 221 ps over about 275 um from the first channel (one stretch alone 139 ps). Its global routing ran 50 extra iterations against overflow and dropped the wide-wire rule on 37 north nets (``GRT-0273``), because it counted each net as five M7 tracks. It was stopped in global routing.

The second try started from the floorplan with the scan ports of slice columns 1 and 2 at the second channel, repeaters every 100 um before setup repair as well as after, and the rule at M7's minimum spacing. Repair put 1,115 buffers on 909 long nets, and after the tree ``cp_valid`` to ``cp_ready_reg`` read -41.6 ps: a repeater on the port's own net had been legalized at the spine beside the port buffer (47 ps more). ``scan_in[0]`` and ``scan_in[8]`` read -29.5 and -21.8 ps, with the chains' ``BUFx2`` and ``BUFx3`` still in place. It was stopped in global routing.

The third try (from the tree) marked the north nets do-not-touch and took every buffer on a scan input's chain to ``BUFx12f`` (68 buffers). After the tree the worst path was ``scan_in[8]`` at -10.1 ps, with hold at -0.5 ps, and 7,190 hold buffers. Global routing again ran cycles of 50 extra iterations and dropped the wide-wire rule net by net (46 nets after six cycles, 38 minutes). A separate global route of the tree's database with three congestion iterations showed why::

    M3             1249522        277175           22.18%             0 /  7 / 11109
    Total          5265413        914681           17.37%             7 /  9 / 12291

About 200 overflowing cells on each north net, one for every cell of its path over the slice ("capacity:0 usage:1"), so global routing gives a wide net no room there at either spacing; and nets such as ``net9467``, whose repeater (``wire9467``) had been legalized in the second channel while its loads stand in the first, crossing ``u_slice1`` on layers that it owns. The try was stopped, and the fourth started from the tree with neither the wide-wire rule nor repeaters by wire length.

The fourth try (from the tree) is run 11 as recorded from here on. Its tree stage moved the one lockup latch, took 40 north output buffers to ``BUFx6f`` and 42 scan input buffers to ``BUFx12f``, and took three clock drivers one or two sizes up (one, already ``BUFx16f``, stayed over 65 ps at SS). The group balance took 847 delay buffers in five rounds (group means 445.0 to 478.5 ps, run 10: 434 to 476). Global routing ended with no overflow after one cycle of extra iterations.

==============================  ==============  ==============  ==============
Figure (build constraints)      Placement       Clock tree      Global route
==============================  ==============  ==============  ==============
Setup WNS at SS                 +7.2 ps         -4.3 ps         -13.2 ps
Setup TNS at SS                 0               -4.6 ps         -45.7 ps
Hold WNS at FF                  +5.0 ps         +4.6 ps         +4.3 ps
Hold WNS at SS                  +21.4 ps        +5.4 ps         +9.9 ps
Hold buffers added              703             8,547           1,125
==============================  ==============  ==============  ==============

At global route the worst paths are ``u_ingress.g_queue[31].filled_reg`` into ``u_xbar.g_slice[5].select_data`` (-13.2 ps, 4 endpoints) and ``cp_req[39]`` into ``u_cplane_dist.word_cell[1]_reg`` (-10.7 ps, 4 endpoints); no scan input and no reset pin is among the failing paths (run 10 at global route: -18.7 ps). The hold margin of 5 ps and the reset removal cost 2,500 more hold buffers at the tree than in run 10. Detailed routing started at 21:13 on eight threads and was stopped in its fourth pass (3,035 violations after the third), when the build machine was replaced with its build folder.

Run 11 routed
~~~~~~~~~~~~~

The top was then built again from synthesis with ``make gds LEVEL=nassau_ulc THREADS=12`` on commit 53b6bb3, on the views of slice run 13 rebuilt in the same empty folder (``runs/slice_route.rst``). Placement, the tree and global route repeated the fourth try's figures exactly at twelve threads, and detailed routing repeated the stopped run's counts (20,975, 4,130 and 3,035 violations after the first three passes, then 150, 5 and 2). It ended with no violations after the 54th pass, in 1 h 53 min, with 511,357 um of wire and 482,458 vias.

The routed figures are the ECO stage's report, which only extracts at the top. The swap stage then made 767 swaps in three rounds (557 to R, 105 to L and 105 to SL; 595 of them ``SDFHx1`` on hold paths)::

    vt swap round 0: 746 swaps, setup WNS -1299.0 ps at ss, hold WNS 1.5 ps at ff
    vt swap round 1: 33 swaps, setup WNS -1290.9 ps at ss, hold WNS 1.5 ps at ff
    vt swap round 2: 9 swaps, setup WNS -42.3 ps at ss, hold WNS 1.5 ps at ff

The in-session setup figures of the first two rounds are wrong in the same way as run 10's, and the final stage, in a fresh session, confirms -42.3 ps.

==============================  ==============  ==============  ==============  ==============  ==============
Figure (build constraints)      Placement       Clock tree      Global route    Routed          Final (swaps)
==============================  ==============  ==============  ==============  ==============  ==============
Setup WNS at SS                 +7.2 ps         -4.3 ps         -13.2 ps        -72.7 ps        -42.3 ps
Setup TNS at SS                 0               -4.6 ps         -45.7 ps        -1,512.2 ps     -115.4 ps
Hold WNS at FF                  +5.0 ps         +4.6 ps         +4.3 ps         -5.0 ps         +1.5 ps
Hold WNS at SS                  +21.4 ps        +5.4 ps         +9.9 ps         -6.1 ps         +0.9 ps
==============================  ==============  ==============  ==============  ==============  ==============

Routing cost 60 ps of setup again (run 10: from -18.7 to -74.7 ps). The worst routed paths were ``cp_req[39]`` into ``u_cplane_dist`` (-72.7 ps, 31 endpoints), whose port net carries 35.8 fF and 123.7 ps of delay, ``cp_valid`` to ``cp_ready_reg`` (-49.8 ps), and ``u_ingress.g_queue[31].filled_reg`` into ``u_xbar.g_slice[5].select_data`` (-33.2 ps, 13 endpoints). After the swaps only the two port paths fail with the build constraints: ``cp_req[40]`` into ``u_cplane_dist.word[40]_reg`` (-42.3 ps, 6 endpoints) and ``cp_valid`` (-24.7 ps). Every path between registers meets setup, and hold is met at both corners.

The north inputs' slew got worse rather than better. The AXI inputs reach their port buffers at up to 530.9 ps at SS (``s_axil_awvalid`` at ``input601/A``, a ``BUFx2`` at the spine; run 10: 398 ps), so the wide pins alone do not help a net that stays at the minimum width over 116 um of M7.

Whole sign-off run of top run 11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nassau_ulc.toml -j 8 --record`` on commit f88af4a ended ``SIGNOFF FAIL nassau_ulc (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical`` in about 50 minutes. ``levels`` failed only on its pending row, which had nothing left to cover and was then removed: the top is now built on the views of slice run 13, whose sign-off run passes. ``signoff run --only levels`` with the row removed passed (1 of 1 items). Open:

* ``slack``: setup -31.3 ps at SS in func and mbist on ``cp_req[40]`` into ``u_cplane_dist.word[40]_reg`` (3 endpoints), and -0.5 ps from ``u_slice0/scan_out[0]`` to its port. Hold -10.7 ps at SS in shift and capture, and -1.8 to -5.2 ps in func, on ``scan_in[24]`` into ``u_ingress.rest_identity[15]_reg/SI`` (one or two endpoints). That top chain's input runs through two ``BUFx12f`` buffers, which the swap stage took to SL, to a flop whose clock arrives after the earliest register that sets the port's budget. No removal check fails any longer (run 10: -89.8 ps).
* ``clocks``: 61.4 ps of clock slew at TT at ``u_reset_ctrl.u_axi_reset_sync.stage[0]_reg/CLK``, 3 of 10,376 register pins over 60 ps (run 10: 102.4 ps, 10 pins).
* ``electrical``: 41 pins over the 320 ps slew limit at SS (21 at TT, 12 at FF), up to 530.9 ps at ``input601/A`` (``s_axil_awvalid``). 38 are north input buffers at the spine; the others are the driver of ``s_axil_bresp[0]`` (a ``BUFx2`` from synthesis, not a port buffer that the tree stage resized), the input of ``scan_out[2]``'s output buffer and one crossbar register's output.

====================================  ==========================================
Figure                                Top run 11, sign-off
====================================  ==========================================
Setup slack, worst mode and corner    -31.3 ps (func and mbist, SS)
Hold slack, worst mode and corner     -10.7 ps (shift and capture, SS)
Clock slew at registers, TT           61.4 ps, 3 pins over 60 ps
Clock latency and skew                523.5 ps (scan_clk, SS) and 88.4 ps
Port skew, core_clk at SS             33.2 ps (limit 47.15 ps; run 10: 46.7 ps)
DRC, LVS                              0 violations, LVS passes
Routed wire                           511,357 um, 0 router violations
Power, virus workload, TT             148.3 mW (slices 126.6 mW)
Static IR drop                        1.233% (8.63 mV) on VSS at u_slice1, 1.113% on VDD at u_slice4
Die, core utilization                 320.976 x 279.720 um (89,783 um2), 67.1%
Mutants (general, control)            90% and 85%
====================================  ==========================================

The IR maps ``runs/nassau_ulc_ir_VDD.png`` and ``runs/nassau_ulc_ir_VSS.png`` are now run 11's. Within 10 um of the keep-out the worst drop is 3.66 mV (0.52%) on VDD, at ``clkbuf_leaf_15_core_clk_root`` beside its south-east corner. The routed picture ``runs/nassau_ulc_route.png`` is run 11's.

Own checks on top run 11
~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF_ONLY=checks bash scripts/signoff.sh`` on the same databases passed 11 of 12 steps: the floorplan check, scan shift at both levels, the four-state reset run, the SLVT share (7.80% of cells) and every spoiled-input test pass. The flat clock check passes (insertion 501.1 ps and skew 90.0 ps at SS). Flat timing fails in 10 of its 12 sessions::

    mode     corner   setup ps       tns ps  fails    hold ps       tns ps  fails  time s
    func     ss         -47.16      -184.14     11       0.85         0.00      0     262
    func     ff         107.25         0.00      0      -5.90        -5.90      1     267
    shift    ff        4522.46         0.00      0     -20.75       -35.19      3     157
    capture  ff        4518.89         0.00      0     -18.31      -160.61     59     246

Flat setup is the same ``cp_req`` path as sign-off's (-47.2 ps, run 10: -141.1 ps), and no scan input into a slice fails any longer. The worst flat hold is ``scan_in[24]`` into ``u_ingress.rest_identity[15]_reg/SI`` again (-20.8 ps at FF in shift, run 10: -113.1 ps), then ``u_mbist_ctrl.pin_sample_reg/D`` (-14.4 ps); the 59 endpoints at FF in capture were not read out one by one.

The swap stage's in-session figures were probed on run 11's database. A copy of its find phase that reads the stage's SPEF without extracting printed the same -1,299.0 ps after round 0, so the extraction is not the cause. In that session, after round 0, ``report_checks`` gave -45.4 ps for the worst path, and ``worst_slack`` gave -45.4 ps as well once every delay was invalidated (``sta::delays_invalid``). The wrong figure is therefore ``worst_slack``'s own incremental state after ``replace_cell``.

For the next run: a hold repair under the scan modes' input delays for the top's own chains (or ``BUFx12f`` only on the chains that run to a slice), the AXI input nets' slew, and the ``cp_req`` wire.

Top run 13: the release run's routed top through the new ECO stage
===================================================================

Top run 13 is the release run's routed top (its stages up to detailed routing unchanged, stage inputs of commit cbfc656) taken again through the ECO stage of commit 0651c29 and the stages after it, in the release run's clone and build folder. The slice's ECO stage reran too, since the stage's scripts changed: it made the same 395 edits, routed clean, and gave the same views byte for byte, so the top did not rerun before its ECO. The slice's sign-off run on it ended ``SIGNOFF PASS ulc_slice: 29 passed`` with every ``record`` figure unchanged (setup +3.558 ps, hold +6.45 ps, 21.46 mW).

Causes read out on the release run
----------------------------------

Both were read on the release run's databases, with the sign-off constraint helper's arrival functions.

* Hold (-22.5 ps from slice outputs) and flat skew (119.5 ps). The ECO's clock slew scan counted the slices' clock pins as register clock pins. ``clkbuf_1_0_0_core_clk_slices`` and ``clkbuf_1_1_0_core_clk_slices`` each drive two slice pins 160 um apart (``u_slice0`` and ``u_slice3``, ``u_slice2`` and ``u_slice5``) and one delay buffer, which alone leads to ``u_slice4`` and ``u_slice1``. The pins read 110 to 161 ps of slew at TT on the routed database (estimated at the tree stage: 194 to 199 ps), and the ECO moved both drivers after its hold repair. That made slices 0, 2, 3 and 5 about 40 ps earlier than 1 and 4. The release run's sign-off passed clock slew (55.3 ps) with those pins at 84 to 95 ps after the moves, so sign-off judges the registers' clock pins and not the slices'.
* Port skew (56.6 ps against 47.15). The mean over all ``core_clk`` registers at SS is 478.3 ps on the routed database and 478.2 ps on the final one, so the ECO did not shift it. At the tree stage every group lay within 38 ps of the mean but one lockup latch. On the routed, extracted tree 22 groups lay 40 to 57 ps before it: the word and skid groups of ``u_cplane_dist`` (whose leaf drivers the tree stage had moved 23 to 72 um to their registers), the eight edge groups of ``u_cmd_egress.g_slice[4]``, and two groups behind tree delay buffers (``cmd_valid``, ``u_ingress.g_queue[24]``). The tree stage balances on estimated wires, which put too much delay on those long leaf nets.

Changes (commit 0651c29)
------------------------

* The clock edits moved to ``flow/eco_clock.tcl``. The slice sources it after its repairs, as before; the top before them (``ECO_CLOCK_FIRST = 1``), where a driver is only upsized, since a move or split would leave the extracted wires that the repairs read stale.
* The slices' clock pins are left out of the slew scan.
* Every register group clocked more than 4% of the period before the mean at SS (37.7 ps for ``core_clk``) gets a buffer of its leaf driver's master between the driver and the leaf, up to two in turn (``ECO_GROUP_BAND = 0.04``). The leaf keeps its extracted wires in a copy of the parasitics (``5_3_eco_clock.spef``), driven from the new buffer, and the short net between the two is entered at 0.2 fF and 2 ohm. OpenROAD's ``read_spef`` drops the estimate of a net that the file lacks (tried on the slice: the leaf's wire capacitance read 0.00 fF), so the edited copy is read in full after ``estimate_parasitics``.
* An endpoint that the hold repair leaves below zero gets a hold buffer in front of its pin, where its setup slack leaves 25 ps.
* The stage writes its placed and globally routed database before routing. On DRT-1231 it lists the pin's net and ends, and make routes again from that database in a fresh session with every listed net taken up, up to twice.

The ECO stage
-------------

From the log of the repair phase:

::

    ECO: group delays, round 0: 22 groups clocked early
    ECO: clknet_3_4__leaf_u_cplane_dist.u_word_gate.gated_clk (core_clk, 11 registers of core_clk, 57.0 ps before the mean, band 37.7 ps) gets eco_clock_delay_1712538 (BUFx12f_ASAP7_75t_L) after clkbuf_3_4__f_u_cplane_dist.u_word_gate.gated_clk
    ECO: group delays, round 1: 2 groups clocked early
    ECO: clknet_3_4__leaf_u_cplane_dist.u_word_gate.gated_clk (core_clk, 11 registers of core_clk, 41.7 ps before the mean, band 37.7 ps) gets eco_clock_delay_2312544 (BUFx12f_ASAP7_75t_L) after eco_clock_delay_1712538
    ECO: after the clock edits, setup WNS -29.4 ps, hold WNS -15.3 ps
    [INFO RSZ-0051] Resized 53 instances: 8 up, 0 up match, 0 down, 45 VT
    [INFO RSZ-0046] Found 528 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 51 hold buffers.
    ECO: extracted setup WNS -29.4 ps, hold WNS -15.3 ps, 0 slow clock drivers (0 moved, 0 split), 24 group delays, 0 hold buffers after the repair, 0 port buffers, 591 instances edited

One buffer moved a group by about 15 ps at SS. Setup repair reached +10.1 ps and hold repair +8.0 ps, with no endpoint left. No clock driver was moved. 591 instances were edited and 1,235 nets taken up.

Routing of those nets stopped on DRT-1231 at the same two pins as in the release run: ``u_ingress.g_queue[31].g_entry[1].value_n[32]_reg/SE`` (net ``net6350``) in the repair session's first iteration (after 15 minutes, at 2,033 violations), and ``u_ingress.g_queue[8].g_entry[1].value_n[9]_reg/SI`` (net ``_04271_``) in the third iteration of the first fresh session, whose first two iterations ended at 3,310 and 1,141 violations (22 minutes each). The second fresh session, with both nets taken up, routed clean in 1 h 23 min:

::

    [INFO DRT-0199]   Number of violations = 3314.
    [INFO DRT-0199]   Number of violations = 1141.
    [INFO DRT-0199]   Number of violations = 1056.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

==========================  ===============  ===========  ==================
Session                     Start and end    Iterations   End
==========================  ===============  ===========  ==================
extraction                  09:38 to 09:39   --           --
repair and routing          09:39 to 10:02   1 (part)     DRT-1231
fresh routing 1             10:02 to 11:00   3 (part)     DRT-1231
fresh routing 2             11:00 to 12:24   8            0 violations
==========================  ===============  ===========  ==================

The ECO stage took 2 h 46 min, against 2 h 39 min in the release run, and this time it ended clean. The fresh-session retry served, but each try starts the routing over, and the router's first iterations visit every tile.

Swap and final stages
---------------------

The swap stage made 840 swaps (the release run: 68), nearly all of them on hold paths (a cell one step slower), and its four guard sessions dropped none. The final stage's report with the build constraints reads setup +2.6 ps at SS and hold -22.4 ps at SS (TNS -195.4 ps) and -18.9 ps at FF (TNS -981.7 ps), where the ECO's repair had ended at +8.0 ps. Every one of the 20 worst endpoints at FF is a register behind an input port: ``cp_req[54]`` to ``u_cplane_dist.skid_word[54]_reg`` (-18.9 ps), other C-plane inputs to skid registers that got a delay buffer, ``ing_desc`` inputs to ``u_ingress.g_port[n].skid_data`` registers, and ``mbist_start``.

The cause is the register from which the port budgets count. The SDC takes the register nearest the mean clock arrival at every corner (``at_mean_arrival``) when it is read, and the input's hold check launches from that register's early arrival. Each stage reads the SDC before its parasitics. Read so, it took:

=====================================================  ==========================================  ==========================================
Database, corners                                      SDC read before the parasitics              read again with the extracted wires
=====================================================  ==========================================  ==========================================
routed (the ECO's input), SS FF TT                     ``u_xbar.g_slice[2].spine_data_n[17]_reg``  ``u_xbar.g_slice[2].skid_data[53]_reg``
final, SS FF                                           ``u_cplane_dist.skid_word[12]_reg``         ``u_xbar.g_slice[2].spine_data_n[8]_reg``
=====================================================  ==========================================  ==========================================

So the ECO repaired the inputs' hold against a register on the crossbar, and the final stage judged them against a skid register of the C-plane distributor that the group delays had brought near the mean. Read with SS alone, the final database gives ``u_cplane_dist.skid_word[17]_reg``, whose early arrival at SS is 410.2 ps, while ``skid_word[54]_reg``, on another leaf of the same gated clock, is captured at 480.7 ps late; the path reads -26.4 ps there. No stage of the flow yet reads its SDC after its parasitics, or checks that its reference register is the one that sign-off takes.

After the sign-off run, the final database was read once more with one corner loaded and the SDC read again after the extracted wires (``constraints/nassau_ulc/flow.sdc`` and ``func.sdc`` alike). That gave sign-off's own choices: ``u_ingress.g_queue[30].g_entry[1].value_n[10]_reg`` and ``s_axil_rdata[27]_reg`` at SS, ``u_xbar.g_slice[2].skid_data[66]_reg`` and ``u_axil_slave.w_data[9]_reg`` at FF. With the SDC read before the wires, SS alone gave ``u_cplane_dist.skid_word[17]_reg`` and FF alone ``u_cplane_dist.skid_cell[0]_reg``. A stage that judges port paths as sign-off does must therefore load one corner and read its constraints after its parasitics.

Sign-off
--------

The top's sign-off run (``SIGNOFF_LEVELS=nassau_ulc make signoff`` in the same clone at commit 5d28bb6, with the slice's run of this database standing in its folder) ended::

    SIGNOFF FAIL nassau_ulc (not signed off): 26 passed; failed: clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

==============================  ==================================================  ==================================================
Check                           Release run                                         Top run 13
==============================  ==================================================  ==================================================
setup, every mode, SS           +3.0 ps                                             -16.3 ps in func and mbist, 1 endpoint (``ing_desc[456]`` to ``u_ingress.g_port[4].key[1]_reg/D``)
hold, func and mbist            -4.0 ps at FF (18 endpoints)                        met at SS, TT and FF
hold, shift and capture         -22.5 ps at TT and FF, -16.8 ps at SS               -17.6 ps at SS (51 endpoints), -9.5 ps at TT, -10.4 ps at FF (144), slice outputs ``cmd_data`` to ``u_cmd_egress.g_slice[n].spine_data`` registers
port skew, ``core_clk``, SS     56.6 ps (at most 47.15), 150 registers over         38.3 ps, none over (``u_cmd_egress.g_slice[4].edge_data_n[6]_reg``)
port skew, TT and FF            50.2 and 46.4 ps                                    35.4 and 34.7 ps
clock slew at TT                55.3 ps                                             55.3 ps
electrical                      clean                                               5 pins over the slew limit at SS, 343.1 ps against 320, all on the net of ``u_ingress.skid_valid[0]_reg/QN``
routing, DRC, LVS, grid         pass                                                pass
IR drop, VDD and VSS            1.112% and 1.236%                                   1.112% and 1.237% (7.78 and 8.66 mV)
power, virus load, TT           148.54 mW                                           148.64 mW
wire                            521,147 um                                          521,010 um
levels                          failed (the slice's folder emptied by the script)   pass
==============================  ==================================================  ==================================================

``clocks`` fails only on its pending row, which has nothing left to cover. ``record`` fails because setup moved from the recorded +3.0 ps.

* The setup miss is a port input whose budget counts from sign-off's reference register at SS, ``u_ingress.g_queue[30].g_entry[1].value_n[10]_reg``. Sign-off loads one corner a run and takes a reference register for each: ``value_n[10]`` at SS, ``u_ingress.g_queue[16].g_entry[0].value_n[66]_reg`` at TT and ``u_xbar.g_slice[2].skid_data[66]_reg`` at FF in func (``u_ingress.g_queue[14]`` and ``[16]`` registers for ``scan_clk``). The flow's stages, with SS and FF loaded together, took the registers in the table above, so no stage of the flow judged the port budgets that sign-off judges. The final stage read -22.4 ps of hold on port inputs that sign-off passes, and +2.6 ps of setup where sign-off reads -16.3 ps.
* The slew miss comes from the swap stage. Against the final stage's hold misses on port inputs, which sign-off does not see, it slowed 815 cells by one flavour, among them ``u_ingress.skid_valid[0]_reg`` (to ``SDFHx1_ASAP7_75t_R``, where its neighbours stay LVT), whose QN drives a long net to five pins. The swap guard reads timing only, not the slew limit.
* Hold in shift and capture stays, now on the boundary from the slices' outputs to the command egress, as in the release run but without the slices clocked 40 ps apart. The ECO's hold repair reads the build constraints only, and those time the slices and the top from ``core_clk``; in the scan modes both come from ``scan_clk`` through the clock muxes (design review R15).

Own checks
----------

``scripts/signoff.sh`` ran the own checks beside the top's run: 19 of 21 steps passed, failing ``signoff-nassau_ulc`` and ``flat_sta``. The floorplan, scan shift, four-state reset, BIST on the final netlists, Vt share, the IR maps and the hierarchical IR check pass, each with its spoiled input failing as it must. The hierarchical drop is 13.84 mV (1.977%) on VSS at ``u_slice2``'s SRAM, and 3.93 mV within 10 um of the keep-out.

Flat timing of both final netlists:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      -30.86      -13.91
func     TT      +70.42      -7.40
func     FF      +132.75     -3.19
shift    SS      +4482.17    -29.90
shift    FF      +4713.99    -17.37
capture  SS      +4453.99    -46.50
capture  FF      +4650.90    -20.01
=======  ======  ==========  =========

``mbist`` reads as ``func``. The setup miss is ``u_slice0/g_bank[0].u_window.g_slot[8].slot_q[38]_reg/SI``, fed from ``scan_in[1]``: in the release run's flat report that net, driven by ``place6207`` (``BUFx12f``) over about 200 um, is 50.8 fF and reaches the slice's pin with 364.9 ps of slew at SS, which the slice's hold buffers then carry in. The worst hold is ``cp_req[54]`` to ``u_cplane_dist.skid_word[54]_reg`` in capture at SS, a port budget again. The flat clock check reads 120.9 ps of skew at SS against 100 (insertion 534.1 ps): the six slices now lie within 32 ps of each other's earliest sinks (413.2 to 445.2 ps; the release run: two groups 40 ps apart), and the spread runs from ``u_slice3``'s earliest sink to the ``u_ingress.g_queue[15]`` registers at 534.1 ps, the late groups that the ECO's group delays cannot reach.

Hand-off
--------

``make -f mk/handoff.mk handoff HANDOFF_THREADS=2`` ran beside the sign-off run and built the views of both levels from these databases (12:36 to 12:48).

What it decided
---------------

The clock edits before the repairs and the group delays closed port skew (38.3 ps at SS) and kept the slices balanced; hold in func and mbist now passes at sign-off. The run opened two new misses, both traced to the port budgets' reference register, which the flow's stages choose differently from sign-off: a setup miss of 16.3 ps on one port input, and a slew miss from the swap stage's hold-driven flavour changes. Next: repair and judge port paths one corner a session with the constraints read after the parasitics, which reproduces sign-off's reference registers, let the swap guard read the slew limit, repair hold under the scan modes' constraints, and buffer the long scan input net to ``u_slice0``.

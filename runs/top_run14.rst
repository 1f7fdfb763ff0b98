Top run 14: the closing ECO stage on top run 13's swapped top
=============================================================

Top run 14 is top run 13's swapped database (the release run's routed top through the ECO and swap stages of commit 0651c29) taken through the new closing ECO stage in two passes (commits 8521368 to aea82d4) and the final and GDS stages, in the release run's clone and build folder, at twelve threads. The slice ran both passes too: its find sessions listed nothing, its database passed through unchanged, and its final stage and views came out byte for byte as before (LEF, the three Liberty files, netlist and database; the GDS and SPEF differ only in their dates), so the top did not rerun before the closing stage. The slice's sign-off run on it, made after the first pass with the netlist and views that the second pass left unchanged, ended ``SIGNOFF PASS ulc_slice: 29 passed``.

Why a closing stage
-------------------

Top run 13's sign-off failed setup by 16.3 ps on a port input and hold by 17.6 ps in shift and capture, and five pins exceeded the slew limit (run record "Top run 13"). Two causes were read out:

* The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``), which the SDC chooses when it is read. Sign-off loads one corner and reads the SDC after the parasitics; every flow stage reads it before them, over several corners, and takes another register.
* The kit's ten clock gates (``ICGx1`` to ``ICGx8DC``) carry their ``CLK`` to ``GCLK`` arc only ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 by the scan modes' case analysis, OpenSTA then passes no rising edge through the gate, and every register behind one is untimed. Sign-off reads copies of the libraries without that line in the ten clock arcs. The stage's copies leave out all 40 lines of the condition in each library (the clock arc, the minimum pulse width check and two internal power groups of each gate), which reads the same setup and hold (table below); the flat timing check now leaves out the clock arcs' ten, as sign-off does. Read with the kit's files, top run 13's swapped database gave a shift-mode hold WNS of +9.3 ps at SS (reference register ``u_xbar.g_slice[0].last_port[2]_reg``); read without the condition, -17.6 ps with sign-off's reference register ``u_ingress.g_queue[14].g_entry[1].value_n[62]_reg``. No flow stage had timed the gated registers in shift or capture; the swap guard still does not (its guard sessions read the kit's files).

The stage's find sessions (one mode and one corner each, the libraries without the condition, the extracted wires read before the constraints) gave on top run 13's swapped database:

=====  ======  ================  ====================  ===============  ===================
Mode   Corner  Setup, find (ps)  Setup, sign-off (ps)  Hold, find (ps)  Hold, sign-off (ps)
=====  ======  ================  ====================  ===============  ===================
func   SS      -16.3             -16.317               +4.4             +4.353
func   TT      +113.2            +113.235              +8.5             +8.488
func   FF      +169.2            +169.238              +6.3             +6.344
shift  SS      +4411.6           +4411.560             -17.6            -17.581
shift  TT      +4580.3           +4580.316             -9.5             -9.511
shift  FF      +4674.1           +4674.086             -10.4            -10.422
=====  ======  ================  ====================  ===============  ===================

``capture`` reads as ``shift`` and ``mbist`` as ``func``, in both. Each session took sign-off's reference registers. Twelve sessions ran in 1 min 28 s, four at a time at three threads.

First pass
----------

The find sessions listed 179 hold endpoints below 3 ps over all modes and corners (80 at SS, 110 at TT and 160 at FF in shift and capture, none in func or mbist) and one setup endpoint below zero (``u_ingress.g_port[4].key[1]_reg/D``, -16.32 ps). Every listed hold endpoint had at least 269.9 ps of setup slack in func at SS in top run 13's sign-off report. The edit session (func, SS) then:

* put a BUFx4 halfway along the wire in front of 427 slice inputs that the wire reached above 250 ps of slew at SS (250.9 to 1,271.1 ps; 247 above the library's 320 ps). Most are ``ld_data`` of ``u_slice0`` and ``u_slice3``, ``reg_wdata`` and ``newest_symbol`` of the others; the slowest are the ``test_mode`` pins (1,171 to 1,271 ps) and ``u_slice0/scan_in[1]`` read 361.1 ps, the pin behind top run 13's flat setup miss;
* repaired slew on one net (the net of ``u_ingress.skid_valid[0]_reg/QN``, two buffers);
* repaired setup on three endpoints (four cells resized, one buffer removed), to +3.2 ps on the estimated wires of the edited nets;
* put 244 hold buffers (BUFx2 RVT) in front of the 179 endpoints, one or two each;

and left no slew or capacitance violation at SS. 676 instances were edited and 1,003 nets routed again, clean in 1 h 10 min without a pin-access stop::

    [INFO DRT-0199]   Number of violations = 8744.
    [INFO DRT-0199]   Number of violations = 859.
    [INFO DRT-0199]   Number of violations = 692.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The first pass's final database was not signed off. Read by the same find sessions (which give sign-off's figures, table above), it stood at setup -13.5 ps at SS in func and mbist (``u_xbar.g_slice[2].select_data[62]_reg/D``, an internal path through ``place4578``, a BUFx2 SL now driving 22.0 fF at 126 ps of slew) and hold -4.8 ps at SS and -1.2 ps at FF in shift and capture (7 and 14 endpoints, ``g_reg_return[2].reg_return_data[n]_reg`` and ``u_cmd_egress.g_slice[2].spine_data[n]_reg``), with the core_clk reference register moved to ``u_xbar.g_slice[1].spine_data_n[15]_reg``.

The hold endpoints left were not on the first pass's list: ``g_reg_return[2].reg_return_data[2]_reg/D`` read +8.6 ps before the pass and -4.8 ps after it with no cell of its own changed. Its capture clock came 9.8 ps later at SS, spread along the top's clock trunk, where the new wires routed beside the trunk raised each net's capacitance:

===================================  ===========  ==========
Clock cell, shift, SS, capture path  Before (ps)  After (ps)
===================================  ===========  ==========
``load_slew11215/Y``                 190.8        193.0
``clkbuf_1_1_0_core_clk_root/Y``     315.8        319.7
``clkbuf_2_3_0_core_clk_root/Y``     356.7        362.7
``clkbuf_leaf_30_core_clk_root/Y``   454.7        464.2
register ``CLK``                     620.9        630.7
===================================  ===========  ==========

while its launch through the slices' tree moved by 2.8 ps (``u_slice2/core_clk`` at 274.2 and 277.0 ps). So a pass's own routing moves what the pass judged, and the stage runs a second time on its result (commit aea82d4): the first pass's database is extracted in a session of its own and the same script runs on it in ``build/LEVEL/close2``.

Second pass
-----------

The second pass extracted the first pass's routed database (``5_5_close.spef``) and ran the find sessions on it: setup -13.5 ps at SS in func and mbist (two endpoints in each), hold -4.8 ps at SS (13 endpoints below 3 ps in shift and capture), +0.9 ps at TT (4) and -1.2 ps at FF (47), 57 hold endpoints in all. The edit session

* put a BUFx4 in front of 7 more slice inputs (250.1 to 295.4 ps, on nets that the first pass's routing had changed, ``u_slice2/test_mode`` among them behind its first-pass buffer);
* repaired slew on one net (one buffer);
* repaired setup on seven endpoints (six cells one flavour faster, one buffer removed), to +3.2 ps on the estimated wires of the edited nets;
* put one hold buffer in front of each of the 57 endpoints;

71 instances in all, 150 nets routed again, clean in 59 min::

    [INFO DRT-0199]   Number of violations = 936.
    [INFO DRT-0199]   Number of violations = 298.
    [INFO DRT-0199]   Number of violations = 291.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The router's first iterations again visit every tile, so 150 nets took most of the hour that 1,003 nets took in the first pass.

The final stage's own report, which reads the build constraints with SS and FF loaded together before the parasitics, shows setup +3.7 ps at SS and hold -11.4 ps at SS and -14.2 ps at FF. Those hold figures are the misreading of top run 13 (the port budgets from another reference register than sign-off's): the find sessions on the final database, read as sign-off reads it, give

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +3.2        +14.4
func   TT      +105.8      +13.3
func   FF      +161.1      +4.3
shift  SS      +4418.2     +4.3
shift  TT      +4589.0     +8.8
shift  FF      +4669.6     +3.2
=====  ======  ==========  =========

with ``capture`` as ``shift`` and ``mbist`` as ``func``: met in every mode and corner.

Sign-off
--------

The first sign-off run of the top (``SIGNOFF_LEVELS=nassau_ulc make signoff`` at commit aea82d4, 37 min) ended::

    SIGNOFF FAIL nassau_ulc (not signed off): 26 passed; failed: slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

``slack`` and ``electrical`` failed only on their pending rows, which had nothing left to cover (``nothing fails under the pending row nassau_ulc:slack: remove the row``). ``levels`` failed because the slice's final stage had written its GDS again in the second pass, with a new date, after the slice's sign-off run (``no run of its own has judged this GDS``). ``record`` failed on the moved figures: setup +0.003202 ns against -0.016317, hold +0.003238 ns against -0.017581, wire 538,574 um against 521,012 um. The two pending rows were removed and ``runs/signoff.csv`` renewed from the run's report with ``scripts/signoff_figures.py`` (commit 825315d); the slice's sign-off run was made again on the GDS that the second pass wrote (``SIGNOFF PASS ulc_slice: 29 passed``, every figure as before: setup +3.558 ps, hold +6.45 ps, 21.46 mW); and the top's sign-off run was made again alone (``SIGNOFF_ONLY=signoff SIGNOFF_LEVELS=nassau_ulc bash scripts/signoff.sh`` at commit 825315d):

::

    SIGNOFF PASS nassau_ulc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with every figure as in the first run (setup +0.003202 ns, hold +0.003238 ns, 148.92 mW, 538,574 um of wire). The script's IR maps and hierarchical IR check ran after it again and passed. The top is signed off at its own level; flat timing, an own check, is not met (below).

==========================  ============================  ====================================
Check                       Top run 13                    Top run 14
==========================  ============================  ====================================
setup, every mode, SS       -16.3 ps (func, mbist)        +3.2 ps (func, mbist)
hold, func and mbist        +4.35 ps (SS)                 +4.33 ps (FF)
hold, shift and capture     -17.6 ps (SS), -10.4 ps (FF)  +4.35 ps (SS), +3.24 ps (FF)
port skew, core_clk, SS     38.3 ps                       36.0 ps (at most 47.15)
port skew, axi_clk, SS      --                            91.8 ps (at most 94.3)
clock slew at TT            55.3 ps                       55.4 ps
electrical                  5 pins over the slew limit    clean
routing, DRC, LVS, grid     pass                          pass
IR drop, VDD and VSS        1.112% and 1.237%             1.112% and 1.236% (7.79 and 8.66 mV)
power, virus load, TT       148.64 mW                     148.92 mW
wire                        521,012 um                    538,574 um
cell area, top's own cells  6,477 um2                     6,544 um2
==========================  ============================  ====================================

The hold figures per mode are the worst over SS, TT and FF unless a corner is named; top run 14's are from the first run's report.

Hand-off
--------

``make -f mk/handoff.mk handoff HANDOFF_THREADS=2`` built the views of both levels from these databases beside the first sign-off run. ``make -f mk/handoff.mk handoff-check HANDOFF_THREADS=4`` then timed every mode and corner of both levels from the hand-off files alone (``sta`` with the kit's libraries, the views and each mode's flat SDC; it reports and does not judge). The slice reads as at sign-off (setup +3.6 ps, hold +6.5 ps at FF). The top reads setup +3.5 ps at SS and hold from +3.1 to +15.3 ps in every mode and corner but shift at FF, -1.9 ps on ``u_mbist_ctrl.pin_sample_reg/D``, a port input: the flat SDC names the reference register that ``at_mean_arrival`` chose with SS and FF loaded together, not sign-off's per corner, and the kit's libraries leave the gated registers untimed in the scan modes (integration notes).

Own checks
----------

``scripts/signoff.sh`` ran the own checks beside the top's first sign-off run, at commit aea82d4. Every step passed but ``flat_sta`` (and ``signoff-nassau_ulc``, below): the floorplan check of both levels, scan shift through every chain of both levels, four-state reset, BIST on the final netlists of both levels, the Vt share, the IR maps and the hierarchical IR check, each with its spoiled input failing as it must. The hierarchical drop at 1.25 times the virus load is 13.84 mV (1.977%) on VSS at ``u_slice2``'s SRAM and 12.95 mV (1.849%) on VDD at ``u_slice4``'s, against 21 mV, and 3.94 mV within 10 um of the keep-out. The top's own worst VDD point is now ``close_block_2713107``, one of the closing stage's slice-input buffers in the spine (6.97 mV).

Flat timing of both final netlists, with the clock gates' condition taken out of the sequential libraries (all 40 lines at aea82d4; run again at 825315d, which leaves out the clock arcs' ten only as sign-off does, with every figure the same):

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      -10.26      -6.30
func     TT      +91.90      +3.16
func     FF      +150.86     -0.76
shift    SS      +4462.84    -37.65
shift    TT      +4607.55    -19.10
shift    FF      +4670.87    -15.57
=======  ======  ==========  =========

``capture`` reads as ``shift`` and ``mbist`` as ``func``. Setup misses inside ``u_slice0`` behind ``scan_in[1]`` (-10.26 ps, top run 13: -30.86 ps) and ``scan_in[2]`` (-6.37 ps), whose nets the closing stage buffered halfway but which still reach the slot registers' scan inputs late. The worst hold is ``cp_req[26]`` to ``u_cplane_dist.skid_word[26]_reg`` in shift and capture at SS, a port budget that flat timing counts from the register nearest the mean over every register of both levels; at the top's own sign-off the same endpoints meet hold. With the kit's files the flat check had left the gated registers untimed in the scan modes, so its figures of earlier runs there are optimistic. The flat clock check reads 120.7 ps of skew at SS against 100 (insertion 536.7 ps): ``u_slice3``'s earliest sinks at 416.0 ps to ``u_ingress.g_queue[15].g_entry[1]`` at 536.7 ps, whose path (read on top run 13) runs through a root-tree leaf driver of 130 to 139 ps at SS and a tree delay buffer.

What it decided
---------------

The closing stage closed the top's sign-off: reading each mode and corner as sign-off reads it, with the kit's clock gates timed, gave sign-off's worst setup and hold in every mode and corner to 0.1 ps, and two passes of edits on the routed database left setup and hold met by about 3 ps everywhere and no slew pin. The first pass showed that a pass's own routing moves the clock trunk by up to 10 ps, so a pass must be judged again after routing. Flat timing stays open: its setup miss lies inside the slice behind a scan input, its hold misses are port budgets counted over both levels' registers, and its skew comes from the top's late ``u_ingress.g_queue[15]`` group against the slices' early sinks, none of which the top's own sign-off sees. Next: a build of both levels from an empty folder with the closing stage (the release run), and for flat timing a clock edit on the late group and the slices' scan input wires.

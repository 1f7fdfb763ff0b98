Release run
===========

The release run builds both levels from an empty build folder with ``make signoff``, then ``make handoff``, in a clean clone of the repository. It was started on commit da065af, and ``make signoff`` was run again in the same clone after each fix that the run called for. The content stamps then reran only the stages whose scripts, constraints or settings had changed, so every stage's inputs are those of the last commit below. The slice was built at 8 threads and the top at 12, each level's own count since a290943.

Course of the run
-----------------

=========  ==================================================================================================================
Commit     Change, and what ran again
=========  ==================================================================================================================
da065af    first start from an empty folder
ec2aff0    ECO stage without its pin-access pre-check, which had given 24,000 violations in routing's first iteration; slice from its ECO
f7deaf6    tree stage of the top: a north port's cells may stand 15 um from the pin (the first try stopped on 29 AXI hold buffers 5.4 to 12.1 um away)
e84ac8d    global-route stage legalizes within 60 um (DPL-0036 on a repair buffer over a slice), ECO stage repairs slew first; slice from its global route, views unchanged
a290943    each level's own thread count; top from its synthesis at 12 threads
cbfc656    lockup latches of the top's chains beside their source register (top run 12's ``scan_lockup_27_0`` stood 135 um from its leaf); top from its global placement, which was running
=========  ==================================================================================================================

The slice
---------

The slice from the empty folder gave slice run 14's netlist and views byte for byte (setup +3.6 ps at SS, hold +6.5 ps at FF in the flow's final report).

The top
-------

===============  ==========  ==========================================================================================================
Stage            Time        Result
===============  ==========  ==========================================================================================================
Synthesis        2 min       24,425 cells, 10,375 flops, 179 clock gates
Placement        10 min      setup -1.5 ps at SS, hold +4.8 ps at FF (build constraints, placement parasitics)
Tree             7 min       setup +2.5 ps, hold +4.6 ps; 795 clock delay buffers, group means 448.0 to 484.4 ps at SS; nine far leaf drivers moved 22 to 65 um; one lockup latch, beside ``u_regs.access_wdata[3]_reg`` on its own leaf
Global route     31 min      no overflow after 11 extra iterations; setup -9.2 ps, hold +4.0 ps; 4,685 hold buffers
Detailed route   2 h 1 min   0 violations after 8 iterations, 520,274 um of wire, 490,104 vias
===============  ==========  ==========================================================================================================

Hold buffers at global route by class (``scripts/hold_classes.py``): 2,868 on port inputs, 836 between registers or logic and a data input, 648 on scan links, 301 from a slice output, 32 on both. Of 10,371 scan links 9,190 stay on one leaf and carry no hold buffer, and 1,006 cross clock gates or roots, 393 of them with 665 buffers. Top run 12 had 4,131, of which 2,420 on port inputs. The AXI inputs' earlier minimum input delay in the build constraints (design review N1), which run 12's placement did not have, accounts for the rise on port inputs.

The routed database, extracted, read -29.4 ps of setup at SS (TNS -359.4 ps, crossbar selects and ingress clock-gate enables) and -15.3 ps of hold at FF (TNS -296.5 ps) with the build constraints. Top run 12 read -61.1 and -54.7 ps there.

ECO stage
~~~~~~~~~

``repair_design`` found no net to mend. Setup repair resized 69 cells and reached +10.0 ps against its 10 ps margin. Hold repair started from 541 endpoints and met them all after about 110 iterations, then stood at -24.9 ps on ``u_xbar.g_slice[1].spine_data_n[66]_reg/SI`` for over 400 iterations and stopped with RSZ-0064. After the repairs two drivers of the slices' clock tree saw 103.1 and 154.6 ps of clock slew at TT and were moved 25.0 and 38.5 um to the centre of their sinks (``clkbuf_1_0_0_core_clk_slices`` and ``clkbuf_1_1_0_core_clk_slices``, each driving two slice pins and a delay buffer). In all, 615 instances were edited and 1,305 nets taken up.

Detailed routing of those nets stopped twice on a pin without an access point (DRT-1231): ``u_ingress.g_queue[31].g_entry[1].value_n[32]_reg/SE`` after 16 minutes in its first iteration, and ``u_ingress.g_queue[8].g_entry[1].value_n[9]_reg/SI`` in its third iteration after about 50 minutes. Each time the stage took up that pin's net and routed again from the start, in the same session. The third try fell from 6,785 violations after its first iteration to 3,300 after its fourth, then stood at 3,261 from its fifth iteration to its 64th, each of the later ones ending at once, and the router stopped there:

::

    [INFO DRT-0199]   Number of violations = 3261.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      0     40      0      8      0      0
    EOL                  0     45      0     30      0     15      0      2      1
    Metal Spacing      225   1311      0     82      0     38      0      2     22
    Short                0    407      9    212      3    206      3      9     14
    eolKeepOut           0    294      0    138      0    136      0      6      3

The stage did not read the router's count and wrote the database, so the run went on through the swap, final and GDS stages (07:12 to 07:21) to sign-off. The second try had fallen from 5,705 to 3,344 violations in its first two iterations before it stopped. Why the third try stopped improving was not found. It is the only run in which the retry after DRT-1231 was used, and it ran in the session that had held the stopped router. Since commit 4ec0a13 the ECO stage fails when routing ends with any violation, or with no count in its output. That check read on this run's ECO log fails, and on slice run 14's passes.

Final stages
~~~~~~~~~~~~

The swap stage listed 68 swaps, and no mode's guard dropped one. Its guards read, with the build constraints and each mode's constraints in turn, on the extracted wires:

=======  ================  ==============  ==============
Mode     Setup at SS (ps)  Hold at SS      Hold at FF
=======  ================  ==============  ==============
func     +3.0              +10.0           -4.0
mbist    +3.0              +10.0           -4.0
shift    +4,441.9          +2.0            -6.3
capture  +4,456.8          -31.0           -22.4
=======  ================  ==============  ==============

The final stage's report with the build constraints reads setup +3.0 ps at SS and hold -4.0 ps at FF (TNS -36.9 ps).

Sign-off
--------

``scripts/signoff.sh`` (as ``make signoff`` calls it) ran the two levels' signoff runs side by side with the own checks. The slice's ended ``SIGNOFF PASS ulc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 30 minutes, with every ``record`` figure unchanged (setup +3.6 ps, hold +6.45 ps, 21.46 mW, 186,770 um of wire).

Own checks on the release databases: floorplan of both levels, scan shift through every chain of both levels, four-state reset, memory BIST of all twelve SRAMs on both final netlists, and the SLVT share pass, each with its spoiled test failing as it must. Flat timing fails:

=======  ======  ==========  =========  =======================================================
Mode     Corner  Setup (ps)  Hold (ps)  Worst hold endpoint
=======  ======  ==========  =========  =======================================================
func     SS      -28.25      -5.55
func     FF      +135.20     -7.08      52 endpoints
shift    SS      +4,484.40   -40.73     ``u_mbist_ctrl.pin_sample_reg/D``
capture  SS      +4,462.11   -37.34     ``u_cplane_dist.skid_word[54]_reg/D``, 163 endpoints
capture  FF      +4,653.96   -25.43     451 endpoints
mbist    SS      -28.25      -5.55      as func
=======  ======  ==========  =========  =======================================================

The setup miss is ``u_slice0/g_bank[0].u_window.g_slot[8].slot_q[38]_reg/SI``. The flat clock check fails on skew: 119.5 ps at SS against 100 (insertion 535.3 ps against 595). Slices 1 and 4 are clocked about 40 ps after the other four (458.6 to 504.2 ps against 415.8 to 463.1 ps), which is the ECO's move of the two drivers of the slices' tree after its timing repair: ``clkbuf_1_0_0_core_clk_slices`` feeds slices 0 and 3 and ``clkbuf_1_1_0_core_clk_slices`` slices 2 and 5, and each also drives a delay buffer towards the middle column. In top run 12 the six slices lay within 19 ps of each other. The latest sinks are now top registers (``u_ingress.g_queue[15]``, 535.3 ps), not a lockup latch.

The top's signoff run ended ``SIGNOFF FAIL nassau_ulc (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical, levels, record`` in 46 minutes. Against top run 12 after its ECO:

* ``routing``, ``drc`` and ``electrical`` pass and fail only because their pending rows have nothing left to cover (the rows are removed). The routing check reads 0 router violations on the database that the ECO's router left at 3,261, and the deck finds no marker on its 185 of 924 windows; the M4 place of run 12 and ``output1106/A``'s slew are gone. The 3,261 markers were the router's own and were not confirmed by either check, so the ECO stage's new check is stricter than sign-off here.
* ``slack``: setup meets at every corner (+3.0 ps at SS). Hold misses in every mode: -22.5 ps at TT and FF in shift and capture (``u_slice2/cmd_data[59]`` to ``u_cmd_egress.g_slice[2].spine_data[59]_reg/D``, 121 endpoints at FF), -16.8 ps at SS (``u_slice2/reg_rdata[8]``), -4.0 ps at FF in func and mbist (18 endpoints). Run 12 after its ECO met hold (+5.5 ps). The worst paths start at slice outputs, and the slices' clock pins moved with the ECO's clock-driver moves after its hold repair; that this is the cause is likely, not shown path by path.
* ``clocks``: port skew 56.6 ps at SS and 50.2 ps at TT in func and mbist against 47.15 ps (``u_cplane_dist.word[34]_reg`` at 421.6 ps against the mean 478.2 ps, 150 of 1,475 port registers at SS). Clock slew 55.3 ps at TT passes. Run 12 passed this check.
* ``levels``: ``no run of its own has judged this GDS``. The script ran the slice's signoff run beside the top's, so the top found the slice's folder emptied. The slice's own run passes on the same GDS. The script runs them one after the other again.
* ``record``: hold slack -22.5 ps against +5.5 ps recorded. ``runs/signoff.csv`` now holds this run's top figures (``scripts/signoff_figures.py``).
* ``ir`` passes: 8.66 mV (1.236%) at the virus load. Through the hierarchy at 1.25 times the load (``scripts/ir_hier.py``): 13.84 mV (1.977%) on VSS at ``u_slice2``'s SRAM corner against 21 mV, 3.93 mV within 10 um of the keep-out, and the top's own worst 8.77 mV in the strip above the second channel. The IR maps in ``runs/`` are this run's.
* Power 148.5 mW, wire 521,147 um, 493,808 vias, cell area 6,473.7 um2. ``mutants``, ``lvs``, ``gatesim``, ``equiv``, ``crossings``, ``bench``, ``coverage`` and the others pass.

``make handoff`` was not run for the top on this database, and ``signoff run --release`` was not run, since the top is not signed off. The slice's hand-off views were built (``make -f mk/handoff.mk handoff-level HANDOFF_LEVEL=ulc_slice``).

What stays open
---------------

The release run does not sign the top off, and release 1.0 is not declared. Its misses and their best figures stand in ``signoff/pending``. The next run needs the ECO's clock-driver moves ahead of its timing repair (or none at the slices' tree), an ECO routing retry in a fresh session, and a look at the port skew of ``u_cplane_dist``.

Nassau-ULC physical design
==========================

The block is built in ASAP7 as two levels. The slice ``ulc_slice`` is hardened once and placed six times, in two rows of three on either side of a horizontal spine. The spine and a column on the west side hold the top's own logic, so every slice port faces the spine and the top reaches all six slices over short wires.

Every measured figure below names its run (document "Implementation runs"). The latest are slice run 14, which passes sign-off, and top run 12 after its ECO, signed off with slice run 14. Top run 14, the first top to pass its sign-off run, is described under "Timing after routing"; the other top figures name the run that made them. Figures that rest on the SRAM's typical-only model or estimated power are estimates.

Slice floorplan
---------------

The slice is built at ``WINDOW_DEPTH`` 12, the depth nearest the planned 25,000 cells. The outline was sized at RTL freeze for the standard cells after scan replacement at the starting utilization of 0.53, plus two ``fakeram_256x64`` SRAMs of 16.72 x 42.00 um, with the netlist of slice run 11 (26,913 cells, 3,948 of them flops), and ``flow/floorplan_slice.tcl`` holds it since, because the top's die is built on it. The release-rule change of commit 3009438 brought the netlist to 27,207 cells and 4,001 flops (slice run 15), whose cells after scan replacement fill 53.5% of the free core.

=====================================================  ==========
Item                                                   Area (um2)
=====================================================  ==========
Standard cells after scan replacement                  3,780.2
Divided by the starting utilization of 0.53            7,132.5
Two SRAMs, 2 x 16.72 x 42.00 um                        1,404.5
Core area needed                                       8,536.9
Core as built, 76.356 x 112.320 um                     8,576.3
Outline, 77.436 x 113.400 um                           8,781.2
=====================================================  ==========

The plan's 75 x 110 um sets the aspect ratio, and the core lies two rows (0.54 um) inside the outline. The width at that aspect, 77.37 um, is rounded up to a multiple of 0.432 um plus 0.108 um, so that the top's channels come out at 11.988 um. The height, 112.88 um, is rounded up to an even number of rows, so that a mirrored copy keeps its rails. The flow's utilization counts the SRAMs, taps and repair buffers as well, so it reads 67% (slice run 14).

The SRAMs stand at the south edge of the core, one in each corner, raised by less than one M4 pitch so that their pins lie on tracks. Their signal pins are on the macro's west edge, so the west SRAM is placed MY and the east one R0, and both face inward. The SRAM obstructs M1 to M4, so the slice crosses it only on M5 and M6. No unit has a region, so the placer fills the 42.9 um between the SRAMs.

The 382 signal pins are on the north edge on M5, in six groups from west to east: descriptor (``desc_``, ``front_``), load (``ld_``), clock and reset, register (``reg_``, ``newest_``, ``idle``), BIST and test, and command (``cmd_``). Each pin takes three M5 tracks (0.144 um) and eight empty slots separate the groups. The slice routes on M1 to M6, and the top crosses it on M7.

Top floorplan
-------------

``flow/floorplan_top.tcl`` computes the die from the slice outline, a 61 um west column, channels of at most 12 um, a 46 um spine and 3 um margins. Slice origins sit on multiples of 0.432 um in x (the common step of the sites and the M3 and M5 tracks) and of two rows in y, so every copy keeps its track and rail alignment. The column pitch, 77.436 + 12 um, is rounded down to 89.424 um, which leaves channels of 11.988 um, and every other size is rounded up.

==============  =========  ===================
South to north  Size (um)  Span (um)
==============  =========  ===================
Margin          3.240      0 to 3.240
Lower row       113.400    3.240 to 116.640
Spine           46.440     116.640 to 163.080
Upper row       113.400    163.080 to 276.480
Strip           3.240      276.480 to 279.720
Total           279.720
==============  =========  ===================

==============  =========  ===================
West to east    Size (um)  Span (um)
==============  =========  ===================
West column     61.344     0 to 61.344
Slice column 0  77.436     61.344 to 138.780
Channel         11.988     138.780 to 150.768
Slice column 1  77.436     150.768 to 228.204
Channel         11.988     228.204 to 240.192
Slice column 2  77.436     240.192 to 317.628
Margin          3.348      317.628 to 320.976
Total           320.976
==============  =========  ===================

The die is 320.976 x 279.720 um (89,783 um2, 1.147:1) in top runs 9 to 12, against the planned 313 x 272 um. Slice columns 0 to 2 hold ``u_slice0`` to ``u_slice2`` above the spine and ``u_slice3`` to ``u_slice5`` below it. The lower row is placed R0 and the upper row MX, so every slice's ports face the spine. The strip above the upper row keeps cell rows only over the west column and the two upper channels.

The keep-out for the process and thermal monitor is 40 x 40 um at x = 3 to 43 um and y = 163.08 to 203.08 um, with its lower edge on the spine, 18.3 um from ``u_slice0``. It holds no cells and obstructs M1 to M7, while the M8 and M9 straps and the bumps cross it. Rows within one row of it are cut back, because a tap there would have no rails.

No unit of the top has a region. In the first placement of the top the west column and the spine beside it were full, and in top run 12 the AXI slave sits at the top of the first channel and the C-plane distributor at the foot of the second, below their pins. The command egress runs along the spine to output registers at the east edge. Its longest hop, from slices 0 and 3, is about 180 um and gets a full cycle with repeaters.

Pins
~~~~

=====  ==============================================  =====  ===========================
Edge   Ports                                           Pins   Place (um)
=====  ==============================================  =====  ===========================
West   ``ing_``                                        588    y = 3.24 to 162.08
North  ``s_axil_``                                     112    M7, x = 134.78 to 154.77
North  ``cp_``                                         66     M7, x = 224.20 to 244.19
East   ``cmd_``                                        396    y = 3.24 to 276.72
South  clocks, resets, ``scan_en``, ``mbist_``,        34     x = 136.78 to 152.77
       chains 0 to 3, 12 to 15 and 24 to 27
South  ``test_mode``, chains 4 to 11 and 16 to 23      33     x = 226.20 to 242.19
=====  ==============================================  =====  ===========================

The AXI and C-plane pins stand over the first and second upper channel, each over its channel and 4.5 um either side, where the strip has rows. They are on M7 at its minimum width, spread over the free tracks between the M7 straps. The tree stage moves each north port's one cell (its buffer, or a synthesis buffer with its tie cell) beside its pin and marks the port net do-not-touch, and the buffer's own net down the channel is repaired like any other. The stage stops if such a cell stands more than 15 um from its pin, and the floorplan check holds every north pin within 5 um of a row. Until top run 11 the pins stood over ``u_slice1``, 116 um from any row, and 38 north inputs reached 531 ps of slew at SS against 320 (findings R14 and N6, document "Nassau-ULC design review"). In top run 12 after its ECO no north pin is over the limit.

In the scan modes ``scan_clk`` reaches the AXI tree about 45 ps later than the core tree, and an AXI input beside its slave has a short path. The build constraints therefore give the AXI inputs, like the reset pins, a minimum input delay 60 ps early, so that hold repair covers the scan modes (finding N1).

The south pins reach the spine up the two lower channels, and the scan ports of slice columns 1 and 2 use the second, nearer their slices' scan pins. A scan input has about 161 ps at SS for some 200 um to its slice, so every buffer on its chain up to the first load becomes a ``BUFx12f`` after the tree. They stay LVT, because as SLVT they made ``scan_in[24]`` miss hold by 10.7 ps in the scan modes (top run 11). A slice output with loads more than 50 um away gets a ``BUFx4`` beside the slice pin, since repair cannot resize the slice's output stage (180 pins in top run 12). Repeaters by wire length are not used, because one on a net over a slice was legalized in the far channel (top run 11).

Spine
~~~~~

The spine height is set by the signals that cross it between slice columns 0 and 1. We count capacity on the horizontal layers M4 and M6 only and leave M2 to the spine's cells. At track pitches of 48 and 64 nm they give 36.5 tracks per um, or 21.9 at 60% use, and we planned with 17 signals per um, which leaves room for the M6 straps and their vias.

The count takes the slice port table of the interface specification (document "Nassau-ULC interface", section "Slice ports"). It assumes the crossbar and the newest-symbol tracking at the west end, the loader, registers, reset tree and BIST controller east of slice column 0, and the egress at the east end. Test signals come up the channels and are not counted, and a bus that serves all slices is marked common.

===========================================  ==============================  ========
Group                                        Signals                         Count
===========================================  ==============================  ========
Descriptors to slices 1, 2, 4 and 5          4 x (1 + 96 + 1)                392
Commands from slices 0 and 3                 2 x (1 + 64 + 1)                132
Load bus to slices 0 and 3                   (64 + 1) common, 2 x (1 + 1)    69
Register ports of slices 0 and 3             2 x (1 + 1 + 4 + 32 + 1 + 32)   142
Newest symbol                                (1 + 22) common                 23
BIST broadcast and fail bits                 (5 + 8 + 2) common, 2 x 2       19
``idle`` of slices 0 and 3                   2 x 1                           2
``rst_n`` of slices 0 and 3                  2 x 1                           2
Total                                                                        781
===========================================  ==============================  ========

On the built spine of 46.44 um this is 16.8 signals per um. The router in fact uses all of M2 to M6 there (top run 11: 208,440 um of the top's 511,357 um of wire in the spine). Top run 12's global route had no overflow, with 21% of M3 and 23% of M4 in use, and detailed routing ended with no violations.

Clocking
--------

``core_clk`` and ``axi_clk`` enter on the south edge, and each passes a clock mux (``ulc_clock_mux``) at the root of its tree, whose cell the tree stage takes one size up. In test mode both muxes select ``scan_clk``. The two clocks are timed together, so every path between them gets one core period, and the AXI tree is built to the core registers' mean arrival. Flops and clock buffers are mapped to LVT, and every clock gate is an ``ICGx1`` behind ``ulc_clock_gate``.

The slice's tree (``flow/cts.tcl``) has one root at its ``core_clk`` pin and a subtree for each clock gate. The SRAM clock pins are taken off the net while the tree is built and then hung on the nearest leaf that clocks registers, so the SRAM clock is never early against the prefetch registers.

The top builds its trees in ``flow/cts_top.tcl``:

* The reset synchronizers move beside the register that they release (where the placer left them, they were clocked 150 to 250 ps late), each scan lockup latch beside the register that feeds it, and each north port's cell beside its pin.
* The six slice clock pins move to a twin of the core clock mux and get a tree of their own. A slice's registers sit about 200 ps below its pin, and on one net the tree builder clocked the top's registers 100 ps after the slices'.
* After the tree is built, a leaf driver more than 20 um from the centre of its sinks moves there. In top run 12 the leaf buffers of ``u_cplane_dist``'s gated clocks stood 50 um from their registers and read up to 97 ps at TT after routing.
* Each slice pin reached more than 18 ps before the latest one gets ``BUFx4`` delay buffers of about 24 ps each.
* The register tree is balanced in groups, the registers behind one clock gate or the ungated ones on one leaf. Each group gets delay buffers until its mean arrival at SS is within half a buffer of the arrival below which three quarters of the registers lie (top run 11: 847 buffers in five rounds, group means 445.0 to 478.5 ps).
* Delay buffers at the root of the earlier branch bring the means of the top's and the slices' registers within 8 ps. A slice register's arrival is taken as its pin's plus the mean of the view's shortest and longest clock tree path at SS. The AXI tree is delayed likewise.
* A clock driver whose sinks see more than 65 ps at SS goes up to three sizes up, and a leaf whose sinks span more than 60 um is split at its widest gap (nine leaves in top run 12).

The insertion delay and skew limits are the specification's and apply across the hierarchy, measured flat. We share them as follows.

=================================================  ========
Insertion delay and skew                           Budget
=================================================  ========
Insertion, slice pin to the slice's registers      250 ps
Insertion, top clock pin to the six slice pins     280 ps
Insertion, total to any register (limit 595 ps)    530 ps
Skew, spread of the six slice clock pins           20 ps
Skew, spread inside one slice                      60 ps
Skew, top registers against the slices' mean       20 ps
Skew, total (limit 100 ps)                         100 ps
=================================================  ========

==========================  ======  ========  ======================================
Figure                      Limit   Measured  Run
==========================  ======  ========  ======================================
Slice clock latency, SS     250 ps  231.6 ps  slice run 13, sign-off
Slice clock skew, SS        60 ps   42.3 ps   slice run 13, sign-off
Slice clock slew, TT        60 ps   49.5 ps   slice run 14, sign-off
Top clock slew, TT          60 ps   met       top run 12 after its ECO, sign-off
Insertion delay, SS, flat   595 ps  532.5 ps  top run 12 after its ECO, flat timing
Skew, SS, flat              100 ps  146.2 ps  top run 12 after its ECO, flat timing
==========================  ======  ========  ======================================

The flat skew misses. Its latest sink is ``scan_lockup_27_0`` at 571.1 ps, which the ECO gave a split buffer of its own because it stood 135 um from the rest of its leaf, and its earliest ``u_list_loader.ld_data_n[61]_reg`` at 386.3 ps. Without the latch the spread is 106.4 ps. The ECO's clock moves come after its timing repair and are not balanced, which is where the skew must be recovered.

Flat timing
~~~~~~~~~~~

Each level's sign-off run times the level alone, with the slices as macros at the top. The clock figures across the hierarchy and the timing across the boundary come from flat timing of both final netlists with their parasitics, in every mode at SS, TT and FF (``scripts/flat_sta.py``, in ``make signoff``). Its worst sessions in top run 12 after its ECO, with slice run 14, follow (``mbist`` reads as ``func``).

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      -17.11      +11.01
shift    FF      +4696.50    -0.38
capture  FF      +4683.01    +0.52
=======  ======  ==========  =========

Both analyses count a port's budget from the register nearest the mean clock arrival, but flat timing takes the mean over the slices' later registers as well. In top run 11 the two references lay 15.8 ps apart at SS, so input ports need that much margin, or the top's registers must be balanced to the slices' at every corner. The setup miss of top run 12 is of this kind, since the budget of ``cmd_ready[0]`` counts from a ``u_slice3`` register at 488.9 ps, and the egress clock gate that it enables is clocked at 318.1 ps. The hold miss is ``ing_ready[3]_reg/D`` in shift.

Hold inside a slice is closed with 6 ps of margin beyond the 8 ps uncertainty, for the top's spread in front of the slice, and hold at the top with 5 ps.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) in every mode, and hold at SS and FF (0.77 V, 0 C). Sign-off reads TT as well. Setup uncertainty is 28 ps and hold uncertainty 8 ps. Cells and nets are derated by 5%, early and late. The ``fakeram_256x64`` model has only a typical view, with a fixed 218 ps clock-to-output and 50 ps setup at every corner. Its instances are derated by 10%, and every path through an SRAM is an estimate.

Outside the clock tree and the scan input buffers, the mapper, repair and the swap stage may use any threshold-voltage flavour. The plan expected SLVT on about 20% of cells against the specification's limit of 28%, and the share is 7.80% of the cells of the top and its six slices (top run 11 with slice run 13).

Top ports
~~~~~~~~~

The top's port budgets are the specification's. Every delay counts from the mean clock arrival at the block's registers, every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

===================  =========  ============================  =============
Ports                Clock      Delay outside the block       Minimum
===================  =========  ============================  =============
``ing_``             core_clk   380 ps, inputs and outputs    0
``cp_``              core_clk   425 ps, inputs and outputs    0
``cmd_``             core_clk   470 ps, inputs and outputs    0
``s_axil_``          axi_clk    943 ps (50% of 1,886 ps)      0
===================  =========  ============================  =============

The ingress and command ports meet a register at their edge of the die, so the top needs only a small part of what is left of the period. Every port meets setup and hold in every mode and corner at sign-off (top run 12 after its ECO). The skew among the ``core_clk`` port registers was 33.2 ps at SS against 47.15 ps (top run 11).

Slice ports
~~~~~~~~~~~

A slice input arrives 55% into the period (518.65 ps input delay), and a slice output must leave by 45% of it (518.65 ps output delay). On the top's side each port meets a spine register.

The top's side gets the larger share because it carries the long wires. Its longest path, the common load bus to ``u_slice0`` over about 125 um, was estimated at about 210 ps at SS, which leaves about 180 ps after uncertainty and skew. No run has read this path out alone. Inside the slice we expected an input to need about 60 ps of its 424 ps. In fact the descriptor port compares an arriving descriptor before its register, and that path has been among the slice's worst (``desc_data[38]`` into ``port_entry1[16]_reg``, -3.7 ps before the swaps of slice run 12). Slice run 14 meets it (+3.6 ps at sign-off).

Power grid and IR drop
----------------------

=====  ======  ===========================================================
Level  Layers  Use
=====  ======  ===========================================================
Slice  M1, M2  standard-cell rails
Slice  M5, M6  straps every 5.4 um, the supply pins on M6
Slice  M5      the same straps over the SRAMs, joining their M4 supply pins
Top    M1, M2  rails in the west column, spine, channels and strip
Top    M5, M6  straps every 5.4 um in the same areas
Top    M7      straps 0.544 um wide every 10.8 um, down to the slices' pins
Top    M8, M9  straps 1.8 um wide every 6.25 um over the whole die
=====  ======  ===========================================================

The top's grid has a halo of 1.08 um beside each slice and 0.54 um above and below it, because with 1.08 um all round the last rail of the rows against a slice got no via from M5. M8 and M9 carry only power, so their straps are as dense as the spacing rules allow, and each bump pad covers two or three straps of its rail. With the old halo and straps every 12.5 um, top run 8 read 3.57% on VSS. The M6 to M7 and M8 to M9 vias have their cut pitch set by hand, because the defaults break the deck's cut spacing.

VDD and VSS bumps each stand on a 50 um grid, the two grids offset by 25 um, and each lands on a 16 um pad on M9. The IR analysis feeds the rails at the M9 straps under the pads, at 108 VDD and 120 VSS points. M1 to M7 straps end at a ring around the keep-out, and M8 and M9 cross it, so the area around it is fed from above.

The limit is the specification's 3% static drop per rail at 1.25 times the power-virus load, which is 2.4% at the virus load itself. The drops of the two levels add, because the top's grid carries every slice's current to the slice pins. We give 2.0% to the top (14 mV of the 0.7 V typical supply) and 0.4% to a slice (2.8 mV), measured from the slice's M6 pins. The measured drops bear the split out.

=========================  =====  ===================================  ======================================
Drop                       Limit  Measured                             Run
=========================  =====  ===================================  ======================================
Slice, virus load          0.4%   0.348% (2.44 mV), VDD, SRAM pins     slice run 14, sign-off
Top, virus load            2.0%   1.236% (8.65 mV), VSS, ``u_slice2``  top run 12 after its ECO, sign-off
Both, 1.25 times the load  21 mV  13.84 mV (1.977%), VSS, SRAM corner  top run 12 after its ECO, slice run 14
Both, near the keep-out    21 mV  4.07 mV within 10 um                 top run 12 after its ECO, slice run 14
=========================  =====  ===================================  ======================================

The top's VDD drop is 1.112% (7.79 mV) at ``u_slice4``. The drop through the hierarchy is an own check (``scripts/ir_hier.py``, in ``make signoff``), which adds the top's drop at each slice copy's pins to the slice's own map, placed by the copy's orientation, and scales the sum by 1.25. The worst points lie at the SRAMs, whose 3 mW each is an estimate.

The strip has no VSS strap on M6 and the M7 VSS straps end above it, so its rows get VSS only along their rails from the channels' M5 straps, while VDD has an M6 strap there. Over the strip the drop is 6.96 mV on VSS against 2.78 mV on VDD (top run 12 after its ECO), and at 1.25 times the load the strip holds the top's own worst VSS point, 8.85 mV (finding N2). That is within the top's share, and no M6 pair has been added.

The sign-off workload is the bench's ``workload`` run, the power virus, with 3 mW added for each of the twelve SRAMs, whose model has no power. A slice draws 21.46 mW (slice run 14), 2.44 W/mm2 over its outline, and the top 148.5 mW with its slices, each counted at the 21.1 mW of its sign-off configuration (top run 12 after its ECO). The IR maps are in runs/, and the run record "IR drop: hot spots found and cleared" gives each hot spot and its fix.

Timing after routing
--------------------

Routing costs the top about 50 ps of setup against its global route (top run 12, -10.0 to -61.1 ps at SS), so three stages follow detailed routing at both levels.

The ECO stage (``flow/eco.tcl``) extracts the routed level in a session of its own, because extraction drops the router's patches. A fresh session reads those parasitics and repairs slew and capacitance, then setup with a 10 ps margin and hold with the level's margin plus 3 ps. An endpoint that hold repair leaves below zero gets a hold buffer in front of its pin, where its setup slack leaves 25 ps. The clock edits (``flow/eco_clock.tcl``) come after the repairs at the slice, as in slice run 14, and before them at the top (``ECO_CLOCK_FIRST``), so that the top's repairs see the tree that will be routed. A clock leaf driver whose register sinks come within 3 ps of the slew limit at TT moves to its sinks' centre if it stands more than 20 um away, splits its leaf if the sinks span more than 60 um, or else goes one size up; before the repairs it is only upsized, since a move or a split would leave the extracted wires that the repairs read stale. Drivers are found by their database names, in which the brackets of generate scopes stay escaped (``g_slice\[5\]``). A move or a resize is made outside the resizer, whose next command would then refuse to start (EST-0104), so the estimate is made again after such edits, and before the repairs the extracted wires are read over it once more. A repair that the estimator refuses stops the stage. ``tests/eco_clock`` routes and extracts a tree of 23 cells with bracketed names and runs the clock edits on it in both orders; CI runs it, and it fails on spoiled copies of the edits. The slices' clock pins are not among those sinks: sign-off judges clock slew at the registers, and in the release run the ECO's move of two drivers of the slices' tree after hold repair clocked four slices 40 ps before the other two. At the top, every register group (the registers on one leaf net) that the routed tree clocks more than 4% of the period before the clock's mean at SS gets a buffer of its leaf driver's master between the driver and the leaf, up to two in turn (``ECO_GROUP_BAND``), since sign-off holds the port registers within 5% of that mean; the leaf keeps its extracted wires, driven from the new buffer. Only the cells that the stage added, resized or moved are legalized, and only their nets are routed again, beside the standing wires. If the router stops on a pin without an access point (DRT-1231), that pin's net is listed and make routes again from the database written before routing, in a fresh session with the listed nets taken up, up to twice. The stage fails if routing ends with any violation by the router's count.

The swap stage (``flow/vt_swap.tcl``) then changes the threshold-voltage flavour of single cells, which needs no placement or routing. Cells of setup paths within 2 ps of failing go one step faster, and cells of hold paths within the hold margin one step slower, each only if the other check still holds at the cell. A guard session for each sign-off mode drops any swap that breaks that mode. The guard reads the kit's sequential libraries as they are, so in the scan modes it does not see the registers behind clock gates (below), and it reads timing only, not the slew limit.

The closing ECO stage (``flow/eco_close.tcl``, ``make close``) judges the swapped database as sign-off does and mends what sign-off would fail. A find session for each mode at SS, TT and FF loads one corner, reads the extracted wires and only then the mode's constraints, so that ``at_mean_arrival`` chooses the reference register of the port budgets that sign-off chooses at that corner. It reads the sequential libraries from copies in the build folder without the clock gates' condition ``when : "(ENA) + (!ENA * SE)"``: with ``scan_en`` held at 1, OpenSTA passes no rising edge through a kit clock gate under that condition and leaves every register behind it untimed, which sign-off does not. The stage's copies leave out every line of that condition, 40 in each library (the clock arc, the minimum pulse width check and two internal power groups of each of the ten gates); sign-off's copies and those of the flat timing check leave out the clock arcs' ten, and the setup and hold that the stage reads are sign-off's (below). On top run 13's swapped database the twelve sessions gave sign-off's worst setup and hold in every mode and corner to 0.1 ps (func SS setup -16.3 ps, shift hold -17.6, -9.5 and -10.4 ps at SS, TT and FF) and its reference registers; with the kit's files the shift mode read +9.3 ps at SS. Each session lists every hold endpoint below 3 ps (``CLOSE_HOLD_TARGET``) and every setup endpoint below zero. One edit session in func at SS, read the same way, then puts a BUFx4 halfway along the wire in front of each slice input that the wire reaches above 250 ps of slew at SS (``CLOSE_BLOCK_SLEW``; the slice's timing view does not carry the wire inside the slice, so neither the top's repair nor its sign-off sees that cost, and flat timing failed behind one such pin), repairs slew and capacitance, repairs setup to 3 ps where the worst slack is below zero, and puts hold buffers (BUFx2 RVT) in front of each listed endpoint, as many as the worst corner's shortfall needs at about 20, 13 and 9 ps a buffer at SS, TT and FF, where the endpoint's func setup slack at SS leaves 30 ps a buffer and 25 more. The edited cells are legalized and their nets routed as in the ECO stage, with the same fresh-session retry. A database with nothing to mend passes through unchanged, as the slice's does.

========================================  ============  ========================  ==========
Figure                                    Slice run 14  Top run 12 after its ECO  Top run 13
========================================  ============  ========================  ==========
Setup at SS, routed                       -5.3 ps       -61.1 ps                  -29.4 ps
Hold at FF, routed                        +3.5 ps       -54.7 ps                  -15.3 ps
Cells added, resized or moved by the ECO  395           1,349                     591
Nets routed again                         855           2,314                     1,235
Swaps                                     2             71                        840
Setup at SS, final                        +3.6 ps       -6.3 ps                   +2.6 ps
Hold at FF, final                         +6.5 ps       +5.5 ps                   -18.9 ps
Setup, every mode and corner, sign-off    +3.6 ps       +2.45 ps                  -16.3 ps
Hold, every mode and corner, sign-off     +6.45 ps      +5.5 ps                   -17.6 ps
========================================  ============  ========================  ==========

Top run 14 took top run 13's swapped top through the closing stage: its two passes edited 676 and 71 instances and routed 1,003 and 150 nets again (1 h 10 min and 59 min), and its sign-off run meets setup (+3.2 ps at SS) and hold (+3.2 ps at FF in shift and capture) in every mode and corner, with no pin over the slew limit (run record "Top run 14"). Its final stage's own report, with the build constraints read before the parasitics, still shows hold -14.2 ps at FF on port inputs that sign-off passes.

The routed and final rows use the build constraints. Top run 13 is the release run's routed top through the ECO of commit 0651c29; its final rows read the port budgets from another reference register than sign-off does (run record "Top run 13"), and its swaps were mostly hold swaps against those misses. Top run 12's ECO moved six clock leaf drivers by 44.0 to 108.6 um and split one leaf. Its one pin over the slew limit, ``output1106/A`` (``scan_out[0]``'s output buffer, 364.7 ps at SS against 320), sits on a 46.4 fF net, because the ECO's slew repair was added after that run. Its stages before the ECO were also built without the AXI inputs' early minimum delay.

Test structure
--------------

Every functional register is a scan flop, except the stages of the reset synchronizers. Each slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, stitched by placement and balanced to within one flop, about 987 flops each (3,948 flops in slice run 11). The top's four chains are cut after the tree and joined again leaf by leaf, so that nearly every link stays within one clock leaf. In top run 12 its 10,371 scan flops, about 2,593 a chain, lie on 1,174 leaves with 1,172 links between leaves, and hold repair needed 4,131 buffers at global route, against 10,376 in top run 11, which kept the chains of placement. Chain 27 has one lockup latch, where it passes from the core tree to the AXI tree.

================  ==================  ===================
Chain             Top ``scan_in``     Top ``scan_out``
================  ==================  ===================
slice s, chain k  4s + k              4s + k
top, chain k      24 + k              24 + k
================  ==================  ===================

ASAP7 scan flops have only a QN output, so a chain of n flops returns the bit shifted in n cycles earlier, inverted when n is odd. The own scan shift check runs every chain of both levels and passes on top run 12 after its ECO with slice run 14.

In test mode each ``ulc_sram_256x64`` drives its read data from a 64-bit bypass register of scan flops that captures the SRAM's write data. No SRAM output reaches a scan flop, which is the X-bounding practice of the reference "X-Handling & X-Bounding in LBIST", section 4. Every clock gate has its test enable on ``scan_en``, so every gated register shifts. In test mode the reset synchronizers are bypassed and the tester controls reset at the pins.

========  ==================  ===========  =========  ============  ======================================
Mode      Clock               test_mode    scan_en    mbist_mode    Paths timed
========  ==================  ===========  =========  ============  ======================================
func      core_clk, axi_clk   0            0          0             functional
shift     scan_clk            1            1          0             scan chains
capture   scan_clk            1            free       0             functional logic, bypass registers and the scan_en settle time
mbist     core_clk, axi_clk   0            0          1             SRAMs from and to the BIST collars
========  ==================  ===========  =========  ============  ======================================

In ``shift`` and ``capture`` the core and AXI registers share ``scan_clk`` at 10 ns. ``capture`` leaves ``scan_en`` free, with a bound of 2.0 ns from each level's pin to every scan enable and clock gate test enable (4.0 ns flat), so that its settle time between shift and capture is timed (integration notes, "Test access"). The ``capture`` mode times, for example, the path from an SRAM bypass register through the read-data multiplexer into a prefetch flop, which no other mode sees.

Memory BIST runs March C- with a solid and a checkerboard background on all twelve SRAMs at once, at ``core_clk``, and each slice's collar keeps one sticky fail bit per SRAM. The own BIST check on the top's final netlist with six copies of the slice's passes on top run 12 after its ECO with slice run 14.

Estimates and the runs that replace them
----------------------------------------

======================================  ==================  =====================  ======================================
Figure                                  Estimate            Measured               Run
======================================  ==================  =====================  ======================================
Slice cells at synthesis                25,000              26,913                 slice run 11
Slice cell area after scan replacement  3,590 um2           3,780.2 um2            slice run 11
Slice outline                           75 x 110 um         77.436 x 113.400 um    slice run 11
Slice chain length                      1,100 flops         987 flops              slice run 11
Top's own cells at synthesis            15,000              24,425                 top run 12
Top die                                 313 x 272 um        320.976 x 279.720 um   top run 12
Spine                                   46 um, 781 signals  46.44 um, no overflow  top run 12, global route
SLVT share of cells                     20%                 7.80%                  top run 11 with slice run 13
Slice clock latency at SS               250 ps              231.6 ps               slice run 13, sign-off
Flat insertion and skew                 530 and 100 ps      532.5 and 146.2 ps     top run 12 after its ECO
Slice power density                     2.2 W/mm2           2.44 W/mm2 (estimate)  slice run 14, sign-off
IR drop, top and slice                  2.0% and 0.4%       1.236% and 0.348%      top run 12 after its ECO, slice run 14
Paths through an SRAM                   typical-only model  remain estimates       no run replaces them
======================================  ==================  =====================  ======================================

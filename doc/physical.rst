Nassau-ULC physical design
==========================

The block is built in ASAP7 as two levels. The slice ``ulc_slice`` is hardened once and placed six times, in two rows of three on either side of a horizontal spine. The spine and a column on the west side hold the top's own logic, so every slice port faces the spine and the top reaches all six slices over short wires.

Figures that depend on synthesis or placement are marked as estimates, and each names the run that will replace it. No synthesis or layout run had been recorded when this chapter was written.

Slice floorplan
---------------

The slice's core area is the standard-cell area after scan replacement divided by the starting utilization of 0.53, plus the two SRAMs. Each SRAM is a ``fakeram_256x64`` of 16.72 x 42.00 um (the size in the kit's LEF). The cell area is an estimate until the first synthesis of the slice. We take the planned 25,000 cells, of which about 4,500 are scan flops. The two windows alone hold 2 x 16 x 68 bits, and the prefetch queues, broadcast copies, port skid buffers, stream tracking, counters and SRAM bypass registers make up the rest. The scan flop ``SDFHx1`` is 0.36 um2, and we assume 0.095 um2 for the average other cell.

=======================================  ===========
Item                                     Area (um2)
=======================================  ===========
Scan flops, 4,500 x 0.3645               1,640
Other cells, 20,500 x 0.095              1,950
Standard cells after scan replacement    3,590
Divided by 0.53                          6,770
Two SRAMs, 2 x 16.72 x 42.00             1,404
Core area needed                         8,174
Outline, 75 x 110 um                     8,250
=======================================  ===========

These are estimates. The slice placement run recomputes the outline from the synthesized cell area and records the derivation. The outline is rounded to whole rows (0.27 um) and placement sites (0.054 um). Note that the sign-off utilisation figure counts macros and taps with the cells, so it will read about 61% for this outline, not 53%.

The SRAMs stand flush with the south edge of the master, one in each corner. Their signal pins are all on the macro's west edge on M4, so the west SRAM is placed MY and the east one R0, and both face inward. The SRAM obstructs M1 to M4 over its whole area, so the slice crosses an SRAM only on M5 and M6. The 41.6 um between the two SRAMs holds the two windows, the refill logic and the BIST collar, next to the read ports. The decode, broadcast and command logic sit above them, between the windows and the ports.

Every port is on the north edge of the master, grouped from west to east as descriptor (``desc_``), load (``ld_``), register (``reg_``, ``newest_``, ``idle``), BIST and test, and command (``cmd_``). Each group faces the top's spine registers for its interface. The slice has 356 pins besides the supply. On one vertical layer at twice the M5 pitch (96 nm) they need 34 um of the 75 um edge.

The slice routes on M1 to M6. M7 belongs to the top, which crosses the slices on it.

Top floorplan
-------------

The top die follows from the slice outline, 3 um margins, 12 um channels between slices and the 46 um spine.

================  ========  ===================================
South to north    Height    Content
================  ========  ===================================
Margin            3 um
Lower row         110 um    ``u_slice3``, ``u_slice4``, ``u_slice5``, placed R0
Spine             46 um     top logic and the routing between slices
Upper row         110 um    ``u_slice0``, ``u_slice1``, ``u_slice2``, placed MX
Margin            3 um
Total             272 um
================  ========  ===================================

================  ========  ===================================
West to east      Width     Content
================  ========  ===================================
West column       61 um     keep-out, ingress, crossbar
Slice column 0    75 um     ``u_slice0`` over ``u_slice3``
Channel           12 um
Slice column 1    75 um     ``u_slice1`` over ``u_slice4``
Channel           12 um
Slice column 2    75 um     ``u_slice2`` over ``u_slice5``
Margin            3 um
Total             313 um
================  ========  ===================================

The die is 313 x 272 um, which gives the 1.15:1 outline. With the origin at the lower-left corner, the lower row spans y = 3 to 113 um, the spine 113 to 159 um and the upper row 159 to 269 um. The slice columns start at x = 61, 148 and 235 um. The upper row is mirrored about x (MX), so its ports face south onto the spine and its SRAMs stand against the north margin.

The floorplan scripts recompute these figures from the synthesized slice. At ``WINDOW_DEPTH`` 12 the slice of the frozen RTL had 25,899 cells and an outline of 76.572 x 111.240 um, which gave a die of 318.384 x 275.400 um (1.156:1) with slice columns at x = 61.344, 149.904 and 238.464 um and channels of 11.988 um (slice run 10 and top run 8 in runs/). With the three-entry prefetch queue the slice has 26,913 cells and an outline of 77.436 x 113.400 um (slice run 11). On it the die is 320.976 x 279.720 um (1.147:1), with slice columns at x = 61.344, 150.768 and 240.192 um, rows at y = 3.240 and 163.080 um and channels of 11.988 um (top run 10).

The keep-out for the process and thermal monitor is 40 x 40 um at x = 3 to 43 um and y = 159 to 199 um. Its lower edge lies on the spine and its west edge 3 um from the die edge, and an 18 um gap remains between it and ``u_slice0``. It holds no cells and no routing on M1 to M7. M8 and M9 straps and the bumps cross it.

The west column holds the ingress registers, the steering lookup and the 36 virtual output queues, on both sides of the spine. Its ingress pins stand on the west edge, except beside the keep-out. The crossbar sits at the west end of the spine beside the keep-out. The C-plane distributor, list loader, AXI slave, registers and BIST controller sit at the spine centre over slice column 1. The C-plane and AXI pins stand on the north edge above ``u_slice1`` and reach the spine centre on M7 across that slice. The 178 pins are themselves on M7, spread evenly over 954 free tracks between the M7 supply straps, and the strip above the upper slices has no cell rows. Each of their port buffers is moved to the spine's edge straight below its pin after placement, so that the long wire is the pin's own and runs on M7. Left to the placer, the buffers sat at the tops of the channels beside ``u_slice1`` and their nets ran down a channel on M2 to M4 (608 ps of wire on ``cp_ready`` in top run 9). At M7's minimum width (0.032 um) such a net had about 5 kOhm and 37 fF in top run 10's extraction, and its slew reached 398 ps at SS against the library's 320 ps. Since top run 11 the output buffers of these nets are ``BUFx6f``, the nets are marked do-not-touch so that no repair puts a repeater on them (one on ``cp_valid`` was legalized at the spine beside the port buffer and cost 47 ps), and the pins are 0.16 um wide, at least five tracks apart. A non-default rule at M7's next legal width (0.16 um in the layer's width table) was tried in top run 11 and dropped: global routing gave such a net no capacity in any cell over the slice, at either spacing tried, and in cycles of 50 extra iterations dropped the rule net by net. The inputs' slew therefore stays open; it needs a wider wire that global routing accepts, or a driver at the pin. The command egress runs along the spine to the output registers at its east end, beside the command pins on the east edge. Clock, reset and test pins stand on the south edge at the mouths of the two lower channels and run up the channels to the spine. A slice's scan pins stand about 47 um from its west edge, so since top run 11 the scan ports of slice columns 1 and 2 stand at the second channel and those of column 0 and the top's own chains at the first; the other south pins keep their channels (``test_mode`` the second, the rest the first). Split by name, as before, ``scan_in[8]`` ran about 275 um from the first channel to ``u_slice2``. Every buffer on a scan input's chain is taken to ``BUFx12f`` after the tree, before setup repair: a scan input reached its slice at 474 ps of slew in top run 10, because a slice's pin has no slew limit of its own, and it has about 161 ps at SS for some 200 um. Repeaters by wire length (``repair_design -max_wire_length 100``) were tried in top run 11 and dropped: they put 949 buffers on 743 nets, and where a net crossed a slice the repeater was legalized in the channel on the far side, so that the net had to cross the slice on layers that the slice owns.

The longest hop inside the top is the command path of slices 0 and 3, from the spine command register near the slice to the output register at the east edge. It is about 180 um long and gets a full cycle, with repeaters.

Spine
~~~~~

The spine height is set by the signals that cross it between slice columns 0 and 1. In the spine the top routes horizontally only on M4 and M6, because M2 serves the spine's own cells, M7 is vertical and M8 carries power. The kit's track pitches are 48 nm on M4 and 64 nm on M6, so the two layers give 36.5 tracks per um, and 21.9 per um at 60% use. We plan with 17 signals per um, which leaves about a fifth of that for the spine's M6 straps and the vias down to its cells.

The count below takes the slice port table of the interface specification (document "Nassau-ULC interface", section "Slice ports"). It assumes the unit placement above, with the crossbar and the newest-symbol tracking at the west end, the loader, registers, reset tree and BIST controller at the centre and the egress at the east end. The scan chains and static test controls come up the channels from the south pins and are not counted. A bus that serves all slices crosses once and is marked common.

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

At 17 signals per um the 781 signals need 781 / 17 = 45.9 um, so the 46 um spine is full at that density. At 21.9 per um they need 35.7 um. The count is higher than the first estimate of 690 because the newest-symbol broadcast and ``idle`` were added later and each slice has its own register port. We keep the 46 um spine, and the top global route decides, through its overflow and its congestion map between columns 0 and 1. If it overflows there, the first step is one write half of the register port for all slices, which saves 37 signals (about 2 um).

Clocking
--------

``core_clk`` and ``axi_clk`` enter on the south edge, and each passes a clock mux (``ulc_clock_mux``) at the root of its tree. In test mode both muxes select ``scan_clk``. Each tree runs up a channel into the spine. The core tree reaches the six slice ``core_clk`` pins and the top's own registers, and each slice has its own tree behind its pin.

The top builds its trees in ``flow/cts_top.tcl``. A slice's registers sit about 200 ps below its clock pin, so the six pins must be reached that much before the top's registers. The tree builder, asked to balance the pins against the registers through the slices' Liberty insertion delay, put a chain of delay buffers in front of every register and clocked the top's registers at 617 ps on average, 100 ps after the slices' own. The pins therefore move to a twin of the core clock mux with the same inputs before the tree is built, so that the tree builder gives them a tree of their own. Delay buffers go in front of each pin that is reached more than 18 ps before the latest one (one buffer adds about 24 ps). Delay buffers at the root of the earlier branch then bring the mean arrival of the top's registers and that of the slices' registers (pin arrival plus the mean of the view's shortest and longest clock tree path) within one buffer of each other, and the AXI tree is delayed until its registers' mean reaches the core registers'. The clock muxes are one size up (``AO21x2``), and the reset synchronizers are moved beside the register that they release, because the placer left them at the reset pins, where the tree reached them 150 to 250 ps late.

The tree builder takes a clock gate as one sink of the register tree, so in top run 7 the registers behind a gate came about 85 ps after the ungated registers beside them, and the tree's own skew spread the gates by another 70 ps (top registers from 378 to 561 ps at SS). The top's register tree is therefore balanced in groups after it is built. A group is either the registers behind one clock gate or the ungated registers on one leaf net. Delay buffers go in front of the gate's clock pin, or in front of the leaf's registers, until the group's mean arrival is within half a buffer of a common target, the arrival below which three quarters of the registers lie. In top run 8 this took 684 buffers in three rounds and brought the group means to 427 to 478 ps before the root delay, and hold repair after the tree fell from 10,536 buffers to 6,198. In run 8 the last delay buffer in front of a leaf's registers drove the whole leaf, and clock slew reached 103 ps at TT. Since top run 10 a leaf that holds only its own group is delayed in front of its driver, which keeps driving the leaf, and the buffers that still drive registers (where gates share a leaf) are ``BUFx8``. Five rounds took 804 buffers and brought the group means to 434 to 476 ps. Two fixes followed top run 10's 10 clock pins over 60 ps of slew at TT. Each scan lockup latch is moved beside the register that feeds it before the tree is built, because the placer had pulled ``scan_lockup_27_0`` 90 um from its leaf towards the ``scan_out`` pin (102 ps at TT). After the balance, a clock net whose sinks see more than 65 ps at SS with placement parasitics has its driver taken one size up, up to three times (up to ``BUFx16f``); a ``BUFx8`` leaf that drove 18 clock gates over 51 um read 95.6 ps so, and 70 to 78 ps at TT after routing.

The two clocks are timed together, so every path between them gets one core period. The AXI tree is therefore built to the same insertion delay as the core tree's registers, because any skew between the trees comes out of that period.

The SRAM clock pins hang on the register tree of the slice, not on a tree of their own, so the SRAM clock is never early against the prefetch registers. Every clock gate is an ``ICGx1`` behind ``ulc_clock_gate``. Flops and clock buffers are LVT.

The insertion delay and skew limits apply across the hierarchy, measured flat. We share them as follows.

=================================================  ========
Insertion delay                                    Budget
=================================================  ========
Slice, from its ``core_clk`` pin to its registers   250 ps
Top, from the clock pin to the six slice pins       280 ps
Total to any register                              530 ps
Limit                                              595 ps
=================================================  ========

The top balances its own registers to the slices' registers, at 530 ps. The 65 ps left under the limit is for the spread of clock buffers along the spine, where they compete with the crossbar's wiring.

=================================================  ========
Skew                                               Budget
=================================================  ========
Spread of the six slice clock pins                 20 ps
Spread inside one slice                            60 ps
Top registers against the slices' mean             20 ps
Total                                              100 ps
=================================================  ========

The sign-off run of the top counts only the top's own registers in its insertion and skew figures. The hierarchy-wide figures come from our flat timing run across both levels, which has not been run yet. Hold inside a slice is closed with 6 ps more than the 8 ps uncertainty in the slice's own run, because the flat run adds the top's spread in front of the slice.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) in every mode, and hold at SS and FF (0.77 V, 0 C). Setup uncertainty is 28 ps and hold uncertainty 8 ps. Cells and nets are derated by 5%, early and late. The ``fakeram_256x64`` model has only a typical view, with a fixed 218 ps clock-to-output and 50 ps setup at every corner. Its instances are derated by 10%, and every path through an SRAM is an estimate.

SLVT is allowed only on the compare and select cells of the window loop, which is the slice's critical path. We plan for 20% of cells against the specification's limit of 28%. The first placed slice gives the real share.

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

The ingress and command ports meet a register at their edge of the die, so the top needs only a small part of what is left of the period.

Slice ports
~~~~~~~~~~~

A slice input arrives 55% into the period (518.65 ps input delay), and a slice output must leave by 45% of it (518.65 ps output delay). Both sides of the boundary are registers. Inside the slice each port register sits beside its pin, and on the top's side each port meets a spine register.

The top's side gets the larger share because it carries the long wires. Its longest path is the common load bus from the spine centre to ``u_slice0``, about 125 um. From the kit's tables at SS and per-layer RC we estimate it at about 210 ps: 80 ps of clock-to-output, two ``BUFx4`` stages of about 45 ps each and about 30 ps of wire (M4 has about 20 ohm and 0.19 fF per um), with the 5% derate. Adding the 28 ps uncertainty and up to 100 ps of skew leaves about 180 ps of the 519 ps. Inside the slice an input needs an input buffer and the setup of its port register, about 60 ps, and an output about 120 ps from its register to the pin, against 424 ps on each path. These are estimates until the placed timing of both levels.

Power grid and IR drop
----------------------

=========  ===========  ===============================================================
Level      Layers       Use
=========  ===========  ===============================================================
Slice      M1, M2       standard-cell rails
Slice      M5, M6       straps, with the supply pins on M6
Slice      M5           straps over the SRAMs, joining their M4 supply pins
Top        M1, M2       rails in the west column, spine and channels
Top        M5, M6       straps in the same areas
Top        M7           straps over the whole die, down to the slices' M6 pins
Top        M8, M9       straps over the whole die, 1.8 um wide every 6.25 um
=========  ===========  ===============================================================

The top's grid for a slice has a halo of 1.08 um beside the slice and 0.54 um above and below it. With 1.08 um all round, the last rail of the rows against a slice lay on the halo's edge, got no via from M5 and was fed only from the channels, which gave 25 mV of drop on VSS along the spine in top run 8. The M8 and M9 straps were 1.6 um wide every 12.5 um in that run, and each bump pad met only one strap of its rail. At 6.25 um every pad covers two or three, so there are 108 VDD and 120 VSS feed points. OpenROAD's own analysis of run 8's placement with both changes gave a worst drop of 1.27% on VSS and 1.22% on VDD, against 3.59% and 2.26% with the old grid.

The SRAM supply pins are horizontal M4 stripes across the whole macro, 0.768 um apart, so M5 straps over the macro reach all of them. VDD and VSS bumps each stand on a 50 um grid, the two grids offset by 25 um in x and y, and every bump lands on a 16 um pad on M9. The IR analysis feeds each rail at points on the M9 straps under its pads. M1 to M7 straps end at a ring around the keep-out, and M8 and M9 cross it, so the area around the keep-out is fed from above.

The limit is 3% static drop per rail at 1.25 times the power-virus load. Static drop is linear in current, so this is 3% / 1.25 = 2.4% at the virus load itself, which is the load we analyse. The drops of the two levels add, because the top's grid carries every slice's current from the bumps down to the slice pins. We give 2.0% to the top (14 mV of the 0.7 V typical supply) and 0.4% to a slice (2.8 mV), measured from the slice's own M6 pins. The design review's estimate of 2.2 W/mm2 in a slice (about 18 mW for this outline) made the top's grid the larger drop. The split is checked once against the first placed power maps, with the total held at 2.4%.

The sign-off power workload is the bench's ``workload`` run, the power virus. In it every slice emits a command every cycle, the whole window is compared every cycle, the data alternate, the matched SRAM is read every cycle and C-plane loading runs at full rate. The SRAM model has no power, so 3 mW is added for each of the twelve SRAMs. The IR maps of both levels are in runs/, each with the run that made it.

Timing after routing
--------------------

Two stages follow detailed routing. The ECO stage extracts the routed level in a session of its own, and in a fresh session reads those parasitics, repairs setup (10 ps margin) and hold (the level's margin plus 3 ps) against them, then takes each clock leaf driver whose sinks come within 3 ps of the slew limit one size up, or moves it to its sinks' centre when it stands more than 20 um away, or splits a leaf that spans more than 60 um, and buffers an input port that meets logic directly. Only the cells it added, resized or moved are legalized, and only the nets on them are taken up and routed again beside the standing wires (slice run 14: 855 nets in 28 minutes). The swap stage then changes the threshold-voltage flavour of single cells, which share one layout: cells of setup paths within 2 ps of failing go one step faster, cells of hold paths within the level's hold margin one step slower, and each swap stays only if the other check still holds at the cell. In slice run 13 fourteen swaps took setup from -3.7 to +2.6 ps, in top run 10 1,106 swaps took hold at FF from -3.8 to -0.4 ps and setup from -74.7 to -57.3 ps, and in top run 11 767 swaps took hold at FF from -5.0 to +1.5 ps and setup from -72.7 to -42.3 ps, all with the build constraints.

Test structure
--------------

Every functional register is a scan flop, except the stages of the reset synchronizers. Each slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top has four of its own. The chains are stitched by placement and balanced in length, so a slice chain holds about 1,100 flops (an estimate from the flop count above). The flow's chain report gives every chain's length.

================  ==================  ===================
Chain             Top ``scan_in``     Top ``scan_out``
================  ==================  ===================
slice s, chain k  4s + k              4s + k
top, chain k      24 + k              24 + k
================  ==================  ===================

ASAP7 scan flops have only a QN output, so a chain inverts at every stage. A chain of n flops returns the bit shifted in n cycles earlier, inverted when n is odd.

In test mode each ``ulc_sram_256x64`` drives its read data from a 64-bit bypass register of scan flops that captures the SRAM's write data. No SRAM output reaches a scan flop, which is the X-bounding practice of the reference "X-Handling & X-Bounding in LBIST", section 4. Every clock gate has its test enable on ``scan_en``, so every gated register shifts. In test mode the reset synchronizers are bypassed and the reset pins act directly, so the tester controls reset.

========  ==================  ===========  =========  ============  ======================================
Mode      Clock               test_mode    scan_en    mbist_mode    Paths timed
========  ==================  ===========  =========  ============  ======================================
func      core_clk, axi_clk   0            0          0             functional
shift     scan_clk            1            1          0             scan chains
capture   scan_clk            1            0          0             functional logic and bypass registers
mbist     core_clk, axi_clk   0            0          1             SRAMs from and to the BIST collars
========  ==================  ===========  =========  ============  ======================================

In ``shift`` and ``capture`` the core and AXI registers share ``scan_clk`` at 10 ns. The ``capture`` mode times, for example, the path from an SRAM bypass register through the read-data multiplexer into a prefetch flop, which no other mode sees.

Memory BIST runs March C- with a solid and a checkerboard background on all twelve SRAMs at once, at ``core_clk``, and each slice's collar keeps one sticky fail bit per SRAM.

Estimates and the runs that replace them
----------------------------------------

=========================================  ========================  =======================================
Figure                                     Estimate                  Replaced by
=========================================  ========================  =======================================
Slice cell area after scan replacement     3,590 um2                 first synthesis of the slice
Slice outline                              75 x 110 um               slice placement run
Spine signals and density                  781 at 17 per um          top global route, congestion map
Longest top-side slice input path          210 ps                    placed timing of the top
SLVT share                                 20% of cells              slice placement run
Slice power density                        2.2 W/mm2                 power of the virus run
IR split                                   2.0% top, 0.4% slice      IR maps of both levels
Paths through an SRAM                      typical-only model        none, they stay estimates
=========================================  ========================  =======================================

Nassau-ULC integration notes
============================

``nassau_ulc`` reaches the chip as one hardened block of 320.976 x 279.720 um (top run 11). It holds six placements of the hardened slice ``ulc_slice`` (``u_slice0`` to ``u_slice5``), each with two ``fakeram_256x64`` SRAMs, in two rows on either side of a horizontal spine. The top's own logic sits in the spine and in a column on the west side. The chip sees only the top's ports. The function is given in the specification (document "Nassau-ULC specification"), the ports and registers in the interface specification (document "Nassau-ULC interface"), and the floorplan, power grid and budgets in the physical design chapter (document "Nassau-ULC physical design").

The views described here are those of top run 11, which was built on the views of slice run 13. Slice run 13 passes its whole sign-off run. Top run 11 does not yet, so the hand-off is taken from the best routed databases, and the section "Open items at hand-off" lists what the chip team will meet.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/ulc_slice/`` and ``build/handoff/nassau_ulc/``, each folder with a ``SHA256SUMS`` file. It takes the final databases as they stand and never rebuilds them, so ``make gds`` must have been run at both levels first, and ``make views LEVEL=ulc_slice`` for the slice's views, which the top reads. Its thread count is ``HANDOFF_THREADS``. Give that rather than ``THREADS``, because ``THREADS`` on make's command line enters the stage stamps of the Makefile and would mark the whole build out of date.

=======  =======================================================  ============================================================================================================================================================================================================
View     Files of a level                                         How it was made
=======  =======================================================  ============================================================================================================================================================================================================
GDS      ``LEVEL.gds``                                            copy of the level's final GDS, streamed by KLayout from the routed DEF with the kit's cell layouts and, at the top, the slice's GDS merged in
LEF      ``LEVEL.lef``                                            ``write_abstract_lef -bloat_occupied_layers`` on the final database
Liberty  ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``     ``write_timing_model`` on the final database and its SPEF, one OpenROAD session a corner (``flow/views.tcl``), with the build constraints (``constraints/LEVEL/flow.sdc``) read without ``set_driving_cell``
Netlist  ``LEVEL.v``                                              the final stage's ``write_verilog``, without filler and tap cells and without supply pins
SPEF     ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``  the final stage's extraction (OpenRCX with the platform's ``rcx_patterns.rules``)
SDC      ``LEVEL_MODE.sdc`` for each mode                         each mode's constraints (``constraints/LEVEL/MODE.sdc``) read on the final database with its SPEF at SS and FF, then written out flat by ``write_sdc`` (``flow/handoff_sdc.tcl``)
=======  =======================================================  ============================================================================================================================================================================================================

The GDS holds ``fakeram_256x64`` as an empty cell, because the kit gives that SRAM as an abstract only. The LEF has the signal pins, the supply pins (M6 straps in the slice, M9 straps at the top) and an obstruction over the whole outline on every layer, up to M6 in the slice and up to M9 at the top. The top's netlist instantiates ``ulc_slice`` six times, and the slice's netlist gives its contents.

The Liberty views leave out the input driver of the constraints, because ``write_timing_model`` would count that buffer's delay into every arc. They model the ``func`` mode. The build constraints hold ``test_mode`` and ``mbist_mode`` at 0 and leave ``scan_en`` free with only its hold check at ``core_clk``, so the test modes are timed with the SDC, netlist and SPEF, not with the Liberty. Each corner is written in a session of its own, since with several corners loaded the fast view takes the slow corner's clock-to-output. The top's session at each corner reads the slice's view of the same corner. The views carry no power, and their area is the cell area (40,746 um2 for the top in top run 11), not the outline, which the LEF gives.

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold one extraction, kept as hard links of one file. A copy of the folder turns them into three files. The top's SPEF stops at the slice pins, and the slice's SPEF covers the inside of every copy.

The SDC files need neither this repository nor ``/opt/signoff/sdc.tcl``, which the mode files source to find the mean clock arrival. Each begins with ``set_units -time ps -capacitance fF``, since ``write_sdc`` writes none. Clocks are propagated. Each port delay is given against a reference register (``-reference_pin``), the one whose clock arrives nearest the mean arrival of the level's registers at SS and FF together.

Checks of the views
~~~~~~~~~~~~~~~~~~~

=======  =========================================================================================================================================================================================  ====================================================================================================================================================
View     Checked against                                                                                                                                                                            Not checked against
=======  =========================================================================================================================================================================================  ====================================================================================================================================================
GDS      DRC and LVS in sign-off, clean on the same files (slice run 13, top run 11)                                                                                                                the SRAM's layout, which the kit does not have, and chip-level DRC with the monitor in the keep-out
LEF      the slice's LEF is byte for byte the view on which top run 11 was built and signed off                                                                                                     the GDS, since no comparison of abstract and layout was run. The top's LEF has been read by no tool.
Liberty  the slice's views are byte for byte those of top run 11's build and sign-off, whose ``levels`` check passes. Flat timing of top run 11 reads the slice's netlist and SPEF in their place.  the layout. No view was compared arc by arc with a timing run of its own netlist and SPEF, at any corner. The top's views have been read by no tool.
Netlist  LVS, equivalence with the RTL and the gate-level bench runs in sign-off, and memory BIST of all twelve SRAMs on both netlists in Verilator (slice run 13, top run 11)                      the SRAM's own simulation model. The bench replaces the kit's model, which ORs each write into the old word.
SPEF     sign-off's own extraction of the same databases, which differs only in its date line (slice run 13, top run 11)                                                                            an extractor other than OpenRCX, and corner rules, which the kit does not have
SDC      ``make handoff-check`` (below)                                                                                                                                                             a chip-level SDC. The reference pins are register clock pins inside the block, which take the block instance's name at the chip.
=======  =========================================================================================================================================================================================  ====================================================================================================================================================

The flat SDC files name one reference register per clock for the port budgets, the one that ``at_mean_arrival`` chose when the mode's constraints were read with SS and FF loaded together. Sign-off loads one corner a run and chooses one for each corner, and the two choices differ: in top run 13 sign-off took ``u_ingress.g_queue[30].g_entry[1].value_n[10]_reg`` at SS, ``u_ingress.g_queue[16].g_entry[0].value_n[66]_reg`` at TT and ``u_xbar.g_slice[2].skid_data[66]_reg`` at FF for ``core_clk`` in func, where the flow's stages took other registers (run record "Top run 13"). A chip-level analysis of the port paths should take the budgets from the specification and the clock arrivals from its own tree, not these pins. The choice moves with the wires: read the same way (the closing ECO stage's find sessions), top run 14's final database gives ``u_ingress.g_queue[34].g_entry[1].value_n[30]_reg`` at SS, ``u_ingress.g_queue[12].g_entry[0].value_n[56]_reg`` at TT and ``u_ingress.g_queue[12].g_entry[0].value_n[8]_reg`` at FF for ``core_clk`` in func. The views of both levels were last built with ``make handoff`` on top run 14 and its slice. ``make handoff-check`` timed them alone: every mode and corner meets but the top's hold in shift at FF, -1.9 ps on the port input to ``u_mbist_ctrl.pin_sample_reg``, which sign-off passes; the check reads the flat SDC's reference registers and the kit's clock gates, whose clock arcs leave the gated registers untimed in the scan modes unless their condition ``when (ENA) + (!ENA * SE)`` is taken out.

``make handoff-check`` reads every SDC file in ``sta`` with the hand-off netlist and SPEF, the slice's Liberty views at the top, and the kit's libraries, and times every mode at SS, TT and FF. It fails on any warning, such as a constraint that matches nothing. On top run 11 and slice run 13 it read every file without a warning and gave these worst slacks, next to sign-off's own.

==========  =======  ===================  ==================  =================================================
Level       Mode     Setup, worst corner  Hold, worst corner  Sign-off
==========  =======  ===================  ==================  =================================================
ulc_slice   func     +3.4 ps (SS)         +6.2 ps (FF)        +5.8 ps setup, +6.2 ps hold (slice run 13)
ulc_slice   shift    +4,095.4 ps (SS)     +7.2 ps (FF)
ulc_slice   capture  +4,081.8 ps (SS)     +6.2 ps (FF)
ulc_slice   mbist    +3.4 ps (SS)         +6.2 ps (FF)        as func
nassau_ulc  func     -30.4 ps (SS)        -4.1 ps (FF)        -31.3 ps setup, -1.8 to -5.2 ps hold (top run 11)
nassau_ulc  shift    +4,273.4 ps (SS)     -8.9 ps (FF)        -10.7 ps hold at SS (top run 11)
nassau_ulc  capture  +4,273.8 ps (SS)     -10.9 ps (SS)       -10.7 ps hold at SS (top run 11)
nassau_ulc  mbist    -30.4 ps (SS)        -4.1 ps (FF)        as func
==========  =======  ===================  ==================  =================================================

The two agree within 6 ps. Sign-off picks its reference register at each corner alone, where the hand-off SDC has one register for SS and FF together.

Outline and pins
----------------

The die is 320.976 x 279.720 um, with the origin at its lower-left corner (top run 11). The block routes its signals on M1 to M7, and M8 and M9 carry only its supply. Its abstract obstructs the whole outline on every layer, so chip routing goes around it. The 1,229 signal pins stand on the edge of their interface (places from top run 11).

=====  ====  ====================  ==========================================================================  =====================================================================
Edge   Pins  Layer                 Ports                                                                       Place
=====  ====  ====================  ==========================================================================  =====================================================================
West   588   M4                    ``ing_``                                                                    y = 105.660 to 162.012 um, beside the spine and clear of the keep-out
North  178   M7                    ``s_axil_`` (112), ``cp_`` (66)                                             x = 134.864 to 154.640 um over the first upper channel, and 224.272 to 244.112 um over the second
East   396   M4                    ``cmd_``                                                                    y = 118.908 to 156.828 um, beside the spine
South  34    M5                    clocks, resets, ``scan_en``, BIST, chains of slices 0 and 3 and of the top  x = 136.860 to 152.700 um, at the mouth of the first lower channel
South  33    M5                    ``test_mode``, chains of slices 1, 2, 4 and 5                               x = 226.236 to 242.172 um, at the mouth of the second lower channel
=====  ====  ====================  ==========================================================================  =====================================================================

The C-plane and AXI pins stand on the north edge over the two upper channels, each group over its channel and 4.5 um either side, where standard-cell rows reach the edge, and each of these ports has its buffer beside its pin (north places from the release run's floorplan).

A slice has 356 signal pins on its spine edge, on M5 (slice run 13). In the slice master they stand on the north edge between x = 2.03 and 58.91 um, grouped from west to east as descriptor, load, clock and reset, register and newest symbol, BIST and test, and command. The upper-row slices are mirrored about x, so every slice's pins face the spine.

Keep-out for the monitor
~~~~~~~~~~~~~~~~~~~~~~~~

The area at x = 3.000 to 43.000 um and y = 163.080 to 203.080 um is left for the chip's process and thermal monitor (top run 11). It holds no cells of the block and no routing on M1 to M7. The block's M8 and M9 straps cross it, so the monitor must route on M1 to M7 only. The block has no pin or supply connection for the monitor. Note that the LEF obstructs the keep-out like the rest of the outline, so the monitor is placed by the coordinates above and checked against the GDS, not against the abstract.

Port budgets
------------

The top's budgets are the specification's. Each delay is the time outside the block, counted from the clock edge at the SDC's reference register, with a minimum of 0. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a 10 fF load.

=======================================  ========  ========================  =========================
Ports                                    Clock     Input delay, max and min  Output delay, max and min
=======================================  ========  ========================  =========================
``ing_``                                 core_clk  380 ps, 0                 380 ps, 0
``cp_``                                  core_clk  425 ps, 0                 425 ps, 0
``cmd_``                                 core_clk  470 ps, 0                 470 ps, 0
``s_axil_``                              axi_clk   943 ps, 0                 943 ps, 0
``mbist_``, ``scan_in``, ``scan_out``    core_clk  471.5 ps, 0               471.5 ps, 0
every port in ``shift`` and ``capture``  scan_clk  5,000 ps, 0               5,000 ps, 0
=======================================  ========  ========================  =========================

In the ``func`` and ``mbist`` modes ``core_rst_n`` must reach its synchronizer within 943 ps and ``axi_rst_n`` within 1,886 ps, with no hold check, because their assertion is asynchronous. In the scan modes the tester drives both resets like data. ``test_mode``, ``scan_en`` and ``mbist_mode`` are static in every mode and have no timing of their own.

The budgets assume that the chip's registers on the far side of each port are clocked together with the block's reference register. The chip's clock tree must therefore reach them with the block's internal latency, measured in ``sta`` on the hand-off files of top run 11:

=====================  ========  ========  ========  ===================================================
Clock                  SS        TT        FF        Reference register
=====================  ========  ========  ========  ===================================================
core_clk               443.8 ps  342.5 ps  287.2 ps  ``u_xbar.g_slice[1].spine_data_n[44]_reg``
axi_clk                456.6 ps  343.7 ps  277.9 ps  ``req_wdata[9]_reg``
scan_clk, ``shift``    527.1 ps  396.4 ps  321.8 ps  ``u_regs.state[6]_reg``
scan_clk, ``capture``  523.8 ps  394.1 ps  322.4 ps  ``u_ingress.g_queue[9].g_entry[0].value_n[20]_reg``
=====================  ========  ========  ========  ===================================================

For example, at SS an ingress input may change only between 443.8 ps and 823.8 ps after a ``core_clk`` edge at the ``core_clk`` pin.

The slice's budgets matter only where the chip times the slices in place. A slice input arrives 55% into the period and an output must leave by 45% of it, which is 518.65 ps outside the slice each way at ``core_clk``, counted from the slice's reference register. Its clock arrives 231.6 ps after the slice's ``core_clk`` pin at SS, 169.9 ps at TT and 136.2 ps at FF (slice run 13).

Clocks and modes
----------------

============  ========  ======================================================================================
Clock         Period    Source
============  ========  ======================================================================================
``core_clk``  943 ps    the chip's core clock, 1.06 GHz
``axi_clk``   1,886 ps  divided from ``core_clk`` outside the block, rising with every other ``core_clk`` edge
``scan_clk``  10 ns     the tester's clock, asynchronous to both, used only in test mode
============  ========  ======================================================================================

``core_clk`` and ``axi_clk`` are timed together, and every path between them gets one core period. Any skew between the two pins comes out of that period, so the chip must bring them to the block phase aligned. In test mode the clock muxes at the roots of both trees select ``scan_clk``.

=======  ======================  =============  ===========  ==============
Mode     Clock on the registers  ``test_mode``  ``scan_en``  ``mbist_mode``
=======  ======================  =============  ===========  ==============
func     core_clk, axi_clk       0              0            0
shift    scan_clk                1              1            0
capture  scan_clk                1              0            0
mbist    core_clk, axi_clk       0              0            1
=======  ======================  =============  ===========  ==============

Across the hierarchy the clock insertion delay is 501.1 ps and the skew 90.0 ps at SS, against limits of 595 ps and 100 ps (top run 11 with slice run 13, flat timing).

Both resets are active low and asserted asynchronously, and their release is synchronized inside the block. The logic behind them is reset synchronously, so both clocks must run while a reset is low. Hold a reset low for at least six cycles of its clock, because the core's reset sequence runs through a six-stage delay line that only such a request fills. After power-up, program ``STEER_SHIFT``, the steering table and the cell table before traffic starts, and clear the bits of unused streams in each slice's ``STREAM_ENABLE``, or a bank waits for a silent stream until its timer frees it. In test mode the synchronizers are bypassed and the reset pins act directly.

Test access
-----------

In the ``shift`` and ``capture`` modes the tester drives ``scan_clk`` and reaches every chain through the top's ``scan_in`` and ``scan_out`` ports.

===================  ==================================  ==========  ============
Chain                ``scan_in`` and ``scan_out`` index  Flops       Run
===================  ==================================  ==========  ============
chain k of slice s   4s + k                              987         slice run 13
top chain 24         24                                  2,592       top run 11
top chains 25 to 27  25 to 27                            2,593 each  top run 11
===================  ==================================  ==========  ============

ASAP7 scan flops have only a QN output, so a chain inverts at every stage. A chain of n flops returns the bit shifted in n cycles earlier, inverted when n is odd. Chain 27 passes from the ``core_clk`` tree to the ``axi_clk`` tree through one lockup latch (``scan_lockup_27_0``), which adds no shift cycle. In test mode every SRAM's read data comes from a bypass register of scan flops, so no SRAM output reaches a scan flop. The two stages of each reset synchronizer are the only flops outside the chains.

Memory BIST is started by ``mbist_start`` or by the ``CONTROL`` register, as the interface specification describes in its section "Memory BIST and test". On the tester, set ``mbist_mode`` to 1, pulse ``mbist_start``, and read ``mbist_fail`` once ``mbist_done`` is high.

Power, bumps and IR drop
------------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V typical. The timing corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each rail is brought out as M9 straps, 1.8 um wide every 6.25 um across the whole die, and these straps are the LEF's supply pins.

The block was analysed with bumps on two 50 um grids, offset from each other by 25 um in x and y. Each bump lands on a 16 um pad on M9, which covers two or three straps of its rail (top run 11, ``signoff/nassau_ulc.bumps.toml``).

====  =====  ===================================================
Rail  Bumps  Bump centres
====  =====  ===================================================
VDD   36     x = 25, 75, ..., 275 um and y = 25, 75, ..., 275 um
VSS   42     x = 0, 50, ..., 300 um and y = 0, 50, ..., 250 um
====  =====  ===================================================

The limit is 3% static drop per rail at 1.25 times the power-virus load, which is 2.4% at the virus load itself. The drops of the two levels add, since the top's grid carries every slice's current from the bumps to the slice pins, so the 2.4% is split between them.

=====  =====  ======================================  ============
Level  Share  Measured at the virus load              Run
=====  =====  ======================================  ============
top    2.0%   1.233% (8.63 mV) on VSS, 1.113% on VDD  top run 11
slice  0.4%   0.348% (2.44 mV)                        slice run 13
=====  =====  ======================================  ============

The top's figure is measured from the bump pads and the slice's from its own M6 pins. Through both levels together, at 1.25 times the virus load, the worst drop is 13.83 mV on VSS and 12.96 mV on VDD against 21 mV, which is 3% of 0.7 V (top run 11 with slice run 13, the hierarchical drop check of ``make signoff``). The package and the chip's grid above the bumps are outside these figures. Under the virus load the block draws 148.3 mW at TT (top run 11), with each slice counted at 21.1 mW from its own sign-off run (slice run 10), while slice run 13 reads 21.5 mW. These power figures are estimates, because each SRAM is counted at 3 mW and the SRAM model has no power.

What the chip provides
----------------------

* ``core_clk`` at 1.06 GHz, ``axi_clk`` divided from it and phase aligned at the pins, and ``scan_clk`` at 100 MHz in test mode.
* A clock tree that reaches the registers on the far side of each port with the block's internal latency, and paths outside the block within the budgets above, with drivers at least as strong as ``BUFx4_ASAP7_75t_R`` and loads of at most 10 fF.
* Static levels on ``test_mode``, ``scan_en`` and ``mbist_mode`` in each mode (all 0 in operation), and ``mbist_start`` synchronous to ``core_clk``.
* Resets held low for at least six cycles of their clocks, with the clocks running.
* Bumps and 16 um M9 pads at the centres above, the package, and the supply at 0.7 V. Other bump places need a new IR analysis of the block.
* The process and thermal monitor in the keep-out, on M1 to M7 only.
* The SRAM behind ``fakeram_256x64``: its layout, its timing views at every corner (the kit's view is typical only, and the block derates it by 10%), and a simulation model that writes the new word.
* The kit's views, which these files are read with: the ASAP7 technology and cell LEFs, the NLDM cell Liberty of the LVT, RVT and SLVT flavours at SS, TT and FF, and the LEF and Liberty of ``fakeram_256x64``.

Open items at hand-off
----------------------

===========================================  ============================================================================================  ==========
Item                                         Effect on the chip                                                                            Run
===========================================  ============================================================================================  ==========
setup -31.3 ps at SS on ``cp_req[40]``       the outside paths of the C-plane inputs must be about 32 ps shorter than their 425 ps budget  top run 11
hold -10.7 ps at SS on ``scan_in[24]``       the tester must hold ``scan_in[24]`` about 11 ps past the reference register's edge           top run 11
north input slew up to 531 ps at SS          the north nets are rebuilt with the pin move, so the north arcs of the views will change      top run 11
clock slew 61.4 ps at TT on 3 register pins  none outside the block (the limit is 60 ps)                                                   top run 11
===========================================  ============================================================================================  ==========

The README lists every open item of the block with its cause.

Nassau-ULC integration notes
============================

``nassau_ulc`` reaches the chip as one hardened block. It holds six placements of the hardened slice ``ulc_slice`` (``u_slice0`` to ``u_slice5``), each with two ``fakeram_256x64`` SRAMs, in two rows on either side of a horizontal spine. The top's own logic sits in the spine and in a column on the west side. The chip sees only the top's ports. The function is given in the specification (document "Nassau-ULC specification"), the ports and registers in the interface specification (document "Nassau-ULC interface"), and the floorplan, power grid and budgets in the physical design chapter (document "Nassau-ULC physical design").

The views described here are those of top run 14 and of its slice, whose netlist and views are those of slice run 14 byte for byte. They are of the RTL before the change to the list-bank release rule (commits 3009438 and f522524), which gave the slice the inputs ``front_valid``, ``front_stream`` and ``front_symbol``, and before the clock phase tolerance and the ``scan_en`` settle bound below were constrained. The top's ports and their budgets did not change. What that means for the chip is stated under "Open items at hand-off". Views of the current RTL will come from top run 19 with slice run 15. The slice's views of slice run 15 are built; the top of run 19 was routed and in its ECO stage when these notes were written, so no view of the current RTL's top exists and the clock latency of such views is not known. Both levels of run 14 pass their own sign-off runs. Flat timing across the two levels, one of the block's own checks, does not, so the block is not signed off, and the section "Open items at hand-off" lists what the chip team will meet. Every timing, IR and power figure measured on the block stands once, with the run that gave it, in the section "Measured figures".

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

The Liberty views leave out the input driver of the constraints, because ``write_timing_model`` would count that buffer's delay into every arc. They model the ``func`` mode. The build constraints hold ``test_mode`` and ``mbist_mode`` at 0 and leave ``scan_en`` free with its hold check at ``core_clk`` (the top's also with its part of the settle time under "Test access"), so the test modes are timed with the SDC, netlist and SPEF, not with the Liberty. Each corner is written in a session of its own, since with several corners loaded the fast view takes the slow corner's clock-to-output. The top's session at each corner reads the slice's view of the same corner. The views carry no power, and their area is the cell area, not the outline, which the LEF gives.

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold one extraction, kept as hard links of one file. A copy of the folder turns them into three files. The top's SPEF stops at the slice pins, and the slice's SPEF covers the inside of every copy.

The SDC files need neither this repository nor ``/opt/signoff/sdc.tcl``, which the mode files source to find the mean clock arrival. Each begins with ``set_units -time ps -capacitance fF``, since ``write_sdc`` writes none. Clocks are propagated. Each port delay is given against a reference register (``-reference_pin``), the one whose clock arrives nearest the mean arrival of the level's registers at SS and FF together.

Checks of the views
~~~~~~~~~~~~~~~~~~~

=======  =====================================================================================================================================================================  ====================================================================================================================================================
View     Checked against                                                                                                                                                        Not checked against
=======  =====================================================================================================================================================================  ====================================================================================================================================================
GDS      DRC and LVS in sign-off, clean on the same databases (top run 14, slice run 14)                                                                                        the SRAM's layout, which the kit does not have, and chip-level DRC with the monitor in the keep-out
LEF      the slice's build view, byte for byte (top run 11). Top run 14 left the slice's build views unchanged.                                                                 the GDS, since no comparison of abstract and layout was run. The top's LEF has been read by no tool.
Liberty  the slice's build views, byte for byte (top run 11), and ``make handoff-check``, which reads the slice's views at the top (top run 14)                                 the layout. No view was compared arc by arc with a timing run of its own netlist and SPEF, at any corner. The top's views have been read by no tool.
Netlist  LVS, equivalence with the RTL and the gate-level bench runs in sign-off, and memory BIST of all twelve SRAMs on both netlists in Verilator (top run 14, slice run 14)  the SRAM's own simulation model. The bench replaces the kit's model, which ORs each write into the old word.
SPEF     sign-off's own extraction of the same databases, which differed only in its date line (top run 11 with slice run 13)                                                   an extractor other than OpenRCX, and corner rules, which the kit does not have
SDC      ``make handoff-check`` (below)                                                                                                                                         a chip-level SDC. The reference pins are register clock pins inside the block, which take the block instance's name at the chip.
=======  =====================================================================================================================================================================  ====================================================================================================================================================

The flat SDC files name one reference register per clock for the port budgets, the one that ``at_mean_arrival`` chose when the mode's constraints were read with SS and FF loaded together. Sign-off loads one corner a run and chooses one for each corner, and the choice moves with the wires. Read as sign-off reads it (the closing ECO stage's find sessions), top run 14's final database gives ``u_ingress.g_queue[34].g_entry[1].value_n[30]_reg`` at SS, ``u_ingress.g_queue[12].g_entry[0].value_n[56]_reg`` at TT and ``u_ingress.g_queue[12].g_entry[0].value_n[8]_reg`` at FF for ``core_clk`` in func. A chip-level analysis of the port paths should take the budgets from the specification and the clock arrivals from its own tree, not these pins.

``make handoff-check`` reads every SDC file in ``sta`` with the hand-off netlist and SPEF, the slice's Liberty views at the top, and the kit's libraries, and times every mode at SS, TT and FF. It fails on any warning, such as a constraint that matches nothing. It reads the flat SDC's one reference register for SS and FF together, and the kit's clock gates, whose clock arcs carry the condition ``when (ENA) + (!ENA * SE)`` and so leave the registers behind a gate untimed in the scan modes. Its worst slacks can therefore differ from sign-off's by a few ps, and they stand beside sign-off's in the section "Measured figures".

Outline and pins
----------------

The die is 320.976 x 279.720 um, with the origin at its lower-left corner (top run 14). The block routes its signals on M1 to M7, and M8 and M9 carry only its supply. Its abstract obstructs the whole outline on every layer, so chip routing goes around it. The 1,229 signal pins stand on the edge of their interface (west, east and south places from top run 11).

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

In the ``func`` and ``mbist`` modes ``core_rst_n`` must reach its synchronizer within 943 ps and ``axi_rst_n`` within 1,886 ps, with no hold check, because their assertion is asynchronous. In the scan modes the tester drives both resets like data. ``test_mode`` and ``mbist_mode`` are static in every mode and have no timing of their own. ``scan_en`` has the settle time given under "Test access".

The budgets assume that the chip's registers on the far side of each port are clocked together with the block's reference register. The chip's clock tree must therefore reach them with the block's internal latency at that register (section "Measured figures").

The slice's budgets matter only where the chip times the slices in place. A slice input arrives 55% into the period and an output must leave by 45% of it, which is 518.65 ps outside the slice each way at ``core_clk``, counted from the slice's reference register.

Clocks and modes
----------------

============  ========  ======================================================================================
Clock         Period    Source
============  ========  ======================================================================================
``core_clk``  943 ps    the chip's core clock, 1.06 GHz
``axi_clk``   1,886 ps  divided from ``core_clk`` outside the block, rising with every other ``core_clk`` edge
``scan_clk``  10 ns     the tester's clock, asynchronous to both, used only in test mode
============  ========  ======================================================================================

``core_clk`` and ``axi_clk`` are timed together, and every path between them gets one core period. The chip may bring either pin up to 30 ps ahead of the other. The constraints add this offset to the clock uncertainty of every path that crosses between the two clocks, in both directions, in the ``func`` and ``mbist`` modes and in the build constraints, so the layout closes setup and hold with it. Crossing paths get 58 ps of setup and 38 ps of hold uncertainty, and paths within one clock keep 28 ps and 8 ps. A larger offset comes straight off the hold slack of the crossing paths inside the block (for example from ``core_open`` to ``axi_core_open`` in the reset control), which no chip-level analysis on the hand-off views sees. In test mode the clock muxes at the roots of both trees select ``scan_clk``, so the offset does not apply there.

=======  ======================  =============  ===========  ==============
Mode     Clock on the registers  ``test_mode``  ``scan_en``  ``mbist_mode``
=======  ======================  =============  ===========  ==============
func     core_clk, axi_clk       0              0            0
shift    scan_clk                1              1            0
capture  scan_clk                1              0            0
mbist    core_clk, axi_clk       0              0            1
=======  ======================  =============  ===========  ==============

In ``capture`` the constraints leave ``scan_en`` free to check its settle time.

Both resets are active low and asserted asynchronously, and their release is synchronized inside the block. The logic behind them is reset synchronously, so both clocks must run while a reset is low. Hold a reset low for at least six cycles of its clock, because the core's reset sequence runs through a six-stage delay line that only such a request fills. After power-up, program ``STEER_SHIFT``, the steering table and the cell table before traffic starts, and clear the bits of unused streams in each slice's ``STREAM_ENABLE``, or a bank waits for a silent stream until its timer frees it. In test mode the synchronizers are bypassed and the reset pins act directly.

Test access
-----------

In the ``shift`` and ``capture`` modes the tester drives ``scan_clk`` and reaches every chain through the top's ``scan_in`` and ``scan_out`` ports.

``scan_en`` changes only between shift and capture. It reaches the scan enable of every flop and the test enable of every clock gate on both levels. The ``capture`` mode leaves it free and bounds its settle time like an asynchronous input, with a maximum delay that ignores clock latency and no hold check: 4.0 ns from the top's ``scan_en`` pin to every pin that it drives. The top takes 2.0 ns of that, to its own scan enables and to each slice's ``scan_en`` pin, and the slice takes 2.0 ns from its pin to its scan enables. Each bound includes the setup time of the enable.

The tester must leave at least 4.5 ns from a ``scan_en`` change at the pin to the next ``scan_clk`` rising edge at the pin. That is the 4.0 ns bound, plus the largest setup time of a scan enable in the kit's SS tables (155 ps, the RVT clock gate) and the 28 ps setup uncertainty, rounded up. The clock insertion delay only adds to this margin, since the bound counts as if the clock reached the registers with no latency. ``scan_en`` must not change until 1 ns after the ``scan_clk`` edge that ends the last shift or capture cycle, which covers the ``scan_clk`` insertion delay (595 ps at most) and the hold time of the scan enables. This figure is derived and not timed, since the settle-time bound has no hold check. Changing ``scan_en`` with the other inputs, half a ``scan_clk`` period from the edges, meets both.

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

The block was analysed with bumps on two 50 um grids, offset from each other by 25 um in x and y. Each bump lands on a 16 um pad on M9, which covers two or three straps of its rail (``signoff/nassau_ulc.bumps.toml``, as read by the sign-off of top run 14).

====  =====  ===================================================
Rail  Bumps  Bump centres
====  =====  ===================================================
VDD   36     x = 25, 75, ..., 275 um and y = 25, 75, ..., 275 um
VSS   42     x = 0, 50, ..., 300 um and y = 0, 50, ..., 250 um
====  =====  ===================================================

The limit is 3% static drop per rail at 1.25 times the power-virus load, which is 2.4% at the virus load itself. The drops of the two levels add, since the top's grid carries every slice's current from the bumps to the slice pins, so the 2.4% is split between them, 2.0% for the top and 0.4% for the slice. The top's drop is measured from the bump pads and the slice's from its own M6 pins. The drop through both levels together is checked at 1.25 times the virus load against 21 mV, which is 3% of 0.7 V (the hierarchical drop check of ``make signoff``). The package and the chip's grid above the bumps are outside these figures. The top's power counts each slice at 21.1 mW, the figure in the top's sign-off configuration. Power figures are estimates, because each SRAM is counted at 3 mW and the SRAM model has no power.

What the chip provides
----------------------

* ``core_clk`` at 1.06 GHz, ``axi_clk`` divided from it with each rising edge within 30 ps of a ``core_clk`` rising edge at the block's pins, either clock leading, and ``scan_clk`` at 100 MHz in test mode.
* A clock tree that reaches the registers on the far side of each port with the block's internal latency, and paths outside the block within the budgets above, with drivers at least as strong as ``BUFx4_ASAP7_75t_R`` and loads of at most 10 fF.
* Static levels on ``test_mode`` and ``mbist_mode`` in each mode (both 0 in operation), ``scan_en`` at 0 in operation and changed only between shift and capture, at least 4.5 ns before the next ``scan_clk`` edge and 1 ns after the last, and ``mbist_start`` synchronous to ``core_clk``.
* Resets held low for at least six cycles of their clocks, with the clocks running.
* Bumps and 16 um M9 pads at the centres above, the package, and the supply at 0.7 V. Other bump places need a new IR analysis of the block.
* The process and thermal monitor in the keep-out, on M1 to M7 only.
* The SRAM behind ``fakeram_256x64``: its layout, its timing views at every corner (the kit's view is typical only, and the block derates it by 10%), and a simulation model that writes the new word.
* The kit's views, which these files are read with: the ASAP7 technology and cell LEFs, the NLDM cell Liberty of the LVT, RVT and SLVT flavours at SS, TT and FF, and the LEF and Liberty of ``fakeram_256x64``.

Measured figures
----------------

A row that names a run other than top run 14 or slice run 14 gives a figure that is not recorded for the hand-off databases. The limits are the block's targets, and the two IR shares are the split described above.

======================================================  ====================  ==========================================================================  ===========================================
Figure                                                  Limit                 Measured                                                                    Run
======================================================  ====================  ==========================================================================  ===========================================
Sign-off run, top                                       pass                  ``SIGNOFF PASS``, 30 checks                                                 top run 14
Sign-off run, slice                                     pass                  ``SIGNOFF PASS``, 29 checks                                                 slice run 14
Setup at SS, every mode, top                            0                     +3.2 ps (func and mbist)                                                    top run 14, sign-off
Hold, every mode and corner, top                        0                     +3.2 ps (shift and capture, FF)                                             top run 14, sign-off
Setup and hold, slice                                   0                     +3.6 ps and +6.45 ps                                                        slice run 14, sign-off
Port register skew at SS, ``core_clk`` and ``axi_clk``  47.15 ps and 94.3 ps  36.0 ps and 91.8 ps                                                         top run 14, sign-off
Clock slew at TT, top and slice                         60 ps                 55.4 ps and 49.5 ps                                                         top run 14 and slice run 14, sign-off
Flat setup, every mode and corner                       0                     -10.3 ps (func and mbist, SS)                                               top run 14 with slice run 14, flat timing
Flat hold, every mode and corner                        0                     -37.7 ps (shift and capture, SS), -6.3 ps (func and mbist, SS)              top run 14 with slice run 14, flat timing
Flat clock insertion and skew, ``core_clk``, SS         595 ps and 100 ps     536.7 ps and 120.7 ps                                                       top run 14 with slice run 14, flat timing
``make handoff-check``, top                             --                    setup +3.5 ps (SS), hold -1.9 ps (shift, FF) and +3.1 ps or more elsewhere  top run 14, hand-off files
``make handoff-check``, slice                           --                    setup +3.6 ps, hold +6.5 ps (FF)                                            slice run 14, hand-off files
Static IR drop at the virus load, top                   2.0%                  1.236% (8.66 mV) on VSS, 1.112% (7.79 mV) on VDD                            top run 14, sign-off
Static IR drop at the virus load, slice                 0.4%                  0.348% (2.44 mV)                                                            slice run 14, sign-off
Drop through both levels, 1.25 times the load           21 mV                 13.84 mV on VSS, 12.95 mV on VDD, 3.94 mV within 10 um of the keep-out      top run 14 with slice run 14
Power at the virus load, TT (estimate)                  --                    148.92 mW for the block, 21.46 mW for one slice                             top run 14 and slice run 14, sign-off
Clock arrival in the slice after its ``core_clk`` pin   --                    231.6 ps (SS), 169.9 ps (TT), 136.2 ps (FF)                                 slice run 13, not recorded for slice run 14
======================================================  ====================  ==========================================================================  ===========================================

The chip's clock tree must reach the registers beyond each port with the block's internal latency at the reference register of the hand-off SDC. That latency was not measured on the hand-off files of top run 14, and those files were lost with the former build machine, so it cannot be measured on them now; their SDC may name other reference registers than those below. The table gives top run 11's, measured in ``sta`` on that run's hand-off files, and is not that of the views described here. ``make handoff-check`` now reports the early and late latency at each reference register from the hand-off files alone (``build/handoff/logs/LEVEL/latency.txt``), and the table of the next views will be taken from it.

=====================  ========  ========  ========  ===================================================
Clock                  SS        TT        FF        Reference register
=====================  ========  ========  ========  ===================================================
core_clk               443.8 ps  342.5 ps  287.2 ps  ``u_xbar.g_slice[1].spine_data_n[44]_reg``
axi_clk                456.6 ps  343.7 ps  277.9 ps  ``req_wdata[9]_reg``
scan_clk, ``shift``    527.1 ps  396.4 ps  321.8 ps  ``u_regs.state[6]_reg``
scan_clk, ``capture``  523.8 ps  394.1 ps  322.4 ps  ``u_ingress.g_queue[9].g_entry[0].value_n[20]_reg``
=====================  ========  ========  ========  ===================================================

For example, at SS an ingress input of top run 11 may change only between 443.8 ps and 823.8 ps after a ``core_clk`` edge at the ``core_clk`` pin.

Open items at hand-off
----------------------

Flat timing of both final netlists misses the three flat figures of the table above (top run 14 with slice run 14).

===============  =================================================================================================================================================================  ==================================================================================================================================================================================================================================
Miss             Where                                                                                                                                                              Effect on the chip
===============  =================================================================================================================================================================  ==================================================================================================================================================================================================================================
flat setup       ``scan_in[1]`` to a window slot's scan input in ``u_slice0``, in func and mbist                                                                                    The path ends at a scan input, which takes data only in shift, where it meets setup by more than 4 ns. A flat analysis of the chip in func reports it.
flat hold        ``cp_req[26]`` to ``u_cplane_dist.skid_word[26]_reg`` in shift and capture, 63 endpoints at SS and 233 at FF (down to -15.6 ps there), and a smaller miss in func  Counted from the register nearest the mean over both levels' registers, the C-plane inputs need more hold time than their budget gives. Against the hand-off SDC's reference register they meet, as they do at the top's sign-off.
flat clock skew  from ``u_slice3``'s earliest sinks (416.0 ps) to ``u_ingress.g_queue[15].g_entry[1]`` (536.7 ps)                                                                   None outside the block. Flat timing includes it in its setup and hold figures.
===============  =================================================================================================================================================================  ==================================================================================================================================================================================================================================

The views described here are of the RTL before commit 3009438. They have the release fault that the change mends (design review L1: a slice held until its release timer expires when two of its streams are a symbol apart), and their layout was not timed with the 30 ps phase tolerance between ``core_clk`` and ``axi_clk`` nor with the ``scan_en`` settle bound, so neither figure above is shown to hold for them.

The README lists every open item of the block with its cause.

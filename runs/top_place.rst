Second floorplan and placement of the top
=========================================

The top is now synthesized flat around the six ``ulc_slice`` black boxes, floorplanned with narrower channels and placed with two changes to the electrical repair. Run 3 used the views of slice run 4 and run 4 those of slice run 6 (``make place LEVEL=nassau_ulc``, eight threads, from a clean floorplan each time). The top's RTL was the same for both.

Floorplan
---------

The channels between slice columns must be at most 12 um wide, and the first floorplan had 12.096 um. Slice origins stay on multiples of 0.432 um in x, the common step of the sites and the M3 and M5 tracks. The column pitch is now rounded down to that step instead of up, and the slice outline is made 0.108 um over a multiple of 0.432 um, so every channel comes out at 11.988 um. With the outline of slice run 6 (75.708 x 110.160 um) the floorplan is as follows.

==================================  =======================================
Item                                Value
==================================  =======================================
Die                                 315.792 x 273.240 um
Slice columns (x of the origin)     61.344, 149.040 and 236.736 um
Channels                            11.988 um
Lower row, R0 (slices 3 to 5)       y = 3.240 um
Upper row, MX (slices 0 to 2)       y = 159.840 um
Keep-out                            x = 3 to 43 um, y = 159.84 to 199.84 um
Top standard cells after synthesis  24,215, of which 10,375 flops
Scan flops after replacement        10,371, and 4 synchronizer stages kept
==================================  =======================================

Global placement put eight cells of run 3 (a buffer and seven ``u_xbar`` flops) over the keep-out. Legalization moves such cells out, because the keep-out has no rows, so the check after global placement now judges only taps and macros, and the place step stops if any cell is left inside a keep-out after legalization. The floorplan check reports the keep-out empty and all four channels at 11.988 um in run 4.

Electrical repair
-----------------

The 33 slew misses on ``SE`` pins of the first placement had a cause that the port's driving cell does not explain. ``scan_en`` has its driving cell and input buffer, and the buffer tree was built. The misses were on the far loads of one 43-load net of the tree, where the STA gives 335 to 354 ps after 111 ps of wire delay, but ``repair_design`` passed over that net with its own estimate of the far-load slew. A second call on the finished database found only 2 slew violations. With a slew margin of 20% it buffered them, and the place step now uses that margin, again after timing repair, because ``repair_timing`` clones and rebuffers on this tree for its setup paths.

Run 3 then showed the ``test_mode`` and ``mbist_mode`` trees unbuffered. Flattening had moved the clock and reset multiplexers of the test control into the top's own logic, and ``test_mode`` drove them straight from its port.

.. code-block:: text

   _23440_/B     320.00  1242.34  -922.34 (VIOLATED)
   _23895_/A     320.00   961.95  -641.95 (VIOLATED)
   test_mode     320.00   709.76  -389.76 (VIOLATED)
   mbist_mode    320.00   383.11   -63.11 (VIOLATED)

The build constraints hold both ports at 0 by case analysis, and ``buffer_ports`` and ``repair_design`` leave a net held that way as it is. On the database of run 3, ``repair_design`` left all ten misses while the ports were held and cleared them once they were released. The flow now releases ``STATIC_PORTS`` (set in the level's settings) around ``buffer_ports`` and around both electrical repairs, and holds them again right after each, so that no timing decision sees them as data.

Results
-------

=====================================  ==========================  ==========================
Figure                                 Run 3 (slice run 4 views)   Run 4 (slice run 6 views)
=====================================  ==========================  ==========================
Die                                    322.272 x 278.640 um        315.792 x 273.240 um
Global placement overflow              0.0997                      0.0992
Setup WNS and TNS at SS                -127.1 ps, -422,011 ps      +0.4 ps, 0 ps
Setup WNS at FF                        +12.7 ps                    +64.8 ps
Hold WNS at SS and FF                  15.7 and 2.0 ps             15.5 and 1.9 ps
Top cells without taps                 27,022, SLVT 4.6%           26,874, SLVT 4.2%
Design area with slices and taps       58,483 um2 (66%)            55,771 um2 (65%)
Slew, capacitance and fanout misses    10, by up to 922 ps         none
=====================================  ==========================  ==========================

In run 3 every failing path started at ``scan_en``, into the ``scan_en`` pins of the six slices (-107.6 to -127.1 ps) and into the ``SE`` pins of the top's own flops (-108.1 ps in ``u_ingress``, 3,517 endpoints). With the views of slice run 6 and the trees repaired, no path fails in run 4. We have not split how much each of the two changes contributed. The nearest paths at SS are these.

.. code-block:: text

    +0.4   1  u_axil_slave -> (nassau_ulc)   u_axil_slave.w_data[25]_reg/QN -> scan_out[27]
   +10.5   1  u_xbar -> u_xbar               u_xbar.select_valid[1]_reg/QN -> u_xbar.g_slice[1].select_data[19]_reg/D
   +24.8   3  u_ingress -> (nassau_ulc)      u_ingress.g_port[1].key[1]_reg/QN -> ing_ready[1]_reg/D

The first is the end of scan chain 27 at its output port, timed at ``core_clk`` with half the period outside. The steering path from ``u_regs`` into ``u_ingress`` of the first placement is no longer within 30 ps.

Not checked
-----------

Routing, the clock tree and the IR drop have not been run, and placement timing uses ideal clocks. The top is timed through the slices' Liberty views, which leave out the paths inside a slice. Hold at FF has 1.9 ps of margin over the SDC's 8 ps, as set by ``HOLD_MARGIN``. The ``scan_en`` paths at ``core_clk`` are not needed in any mode, and they could come back with another slice view. The picture ``nassau_ulc_place.png`` is of run 4.

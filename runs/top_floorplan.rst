First floorplan and placement of the top
========================================

The top was synthesized with ``ulc_slice`` as a black box and floorplanned on the abstract of slice run 2 (``make floorplan LEVEL=nassau_ulc``). The die follows from the slice outline of 77.328 x 112.320 um, the 61 um west column, the 12 um channels, the 46 um spine and the 3 um margins. Each slice origin is rounded up to a multiple of 0.432 um in x and of two rows (0.54 um) in y, so every copy keeps the slice's site, M5 track and rail alignment.

==================================  =======================================
Item                                Value
==================================  =======================================
Die                                 320.544 x 277.560 um
Slice columns (x of the origin)     61.344, 150.768 and 240.192 um
Lower row, R0 (slices 3 to 5)       y = 3.240 um
Upper row, MX (slices 0 to 2)       y = 162.000 um
Keep-out                            x = 3 to 43 um, y = 162 to 202 um
Top standard cells after synthesis  46,598, of which 10,855 flops
Scan flops after replacement        10,851, and 4 synchronizer stages kept
==================================  =======================================

The die is 7.5 um wider and 5.6 um taller than the 313 x 272 um of the plan, because the slice came out 2.3 um wider and 2.3 um taller than its estimate.

The first power grid failed its connectivity check (``PSM-0069``) on 74 taps. The tap inserter had filled the rows inside the keep-out, where the M1 obstruction leaves them without rails, and the row just below the keep-out shares its top rail with it. The floorplan now cuts every row that overlaps the keep-out grown by one row, and drops pieces shorter than 5 um. The grid then connected every tap, and ``check_power_grid`` passed on both nets.

The top's own logic is far larger than planned. The 46,598 cells compare with the 15,000 of the plan and the 30,000 of the configuration. ``ulc_ingress`` alone has 23,500 cells, the twelve skid buffers of ``ulc_cmd_egress`` 7,700, ``ulc_xbar`` 4,000 and ``ulc_regs`` 3,400.

Pins are placed by ``place_pins`` inside the edge regions of the plan before any cell is placed, so within each region they gather near its middle.

Global placement
----------------

Global placement with scan stitching (``make place LEVEL=nassau_ulc``, first step) ended at an overflow of 0.0989 after 387 iterations. No cell landed in the keep-out or on a slice. The west column and the spine next to it are full, and part of the top's logic sits in the channel between slice columns 0 and 1, below the C-plane and AXI pins. The four top chains hold 2,712 to 2,713 flops each, with one lockup latch where chain 27 passes from the core tree to the AXI tree.

Timed with the functional constraints at SS, before any repair, the top misses by 427 ps.

.. code-block:: text

   -427.0  1341  u_regs -> u_ingress
                 u_regs/steer_shift[0]_reg/QN -> u_ingress/g_port[5].main_data[69]_reg/D
   -235.8    72  u_regs -> u_ingress/g_queue[*].g_entry[*].u_entry_gate
   -155.2     1  u_axil_slave -> (top)      ar_addr[10]_reg -> scan_out[27]
    -30.0     1  u_ingress -> (top)         g_queue[1].entry[43]_reg -> scan_out[24]

The steering field is cut out of the descriptor by the register ``steer_shift`` and then written into every virtual output queue in the same cycle. The two scan outputs come from the last flop of a chain, which lies far from its pin on the south edge. With the build constraints the worst path starts at ``test_mode`` instead, 1,053 ps short, because the slice's view gives its ``test_mode`` pin the setup of the long path behind the SRAM read multiplexer.

Repair and legalization
-----------------------

The repair step at SS and FF ended on ``RSZ-0062`` after 542 Vt swaps, 143 cells sized up and 61 buffers, with hold met at both corners.

=====================================  ==========================
Figure                                 After repair
=====================================  ==========================
Setup WNS and TNS at SS                -962.3 ps, -1,437,867 ps
Setup WNS and TNS at FF                -481.6 ps, -4,260 ps
Hold WNS at SS and FF                  33.7 and 12.8 ps
Top cells without taps                 45,731, SLVT 3.1%
Design area with slices and taps       59,567 um2 (67%)
Slew misses                            4, by at most 3.4 ps
=====================================  ==========================

.. code-block:: text

   -962.3   114  (nassau_ulc) -> (nassau_ulc)   test_mode -> u_slice0/test_mode
   -320.1   969  u_regs -> u_ingress            steer_shift[0]_reg -> g_port[2].main_data[10]_reg
   -233.3  2976  (nassau_ulc) -> u_ingress      scan_en -> g_queue[29].entry[118]_reg/SE
   -233.2   190  (nassau_ulc) -> u_xbar         scan_en -> g_slice[1].select_data[53]_reg/SE

Three groups remain. The ``test_mode`` pin of each slice carries the setup of the slice's own long path behind the SRAM read multiplexer. The steering path from ``u_regs`` into ``u_ingress`` is a true functional path and needs an RTL change. The ``scan_en`` paths (4,200 endpoints) come from the build constraints, which give ``scan_en`` the 55% input budget at ``core_clk`` so that shift paths get hold repair. Its setup at ``core_clk`` is not needed in any mode, because shift runs at ``scan_clk``, and a setup exception from ``scan_en`` would remove these paths while keeping the hold repair.

The database of this repair was lost to a script edit during the run, so the place step was run once more by hand (top run 2) from the same global placement, with the views of slice run 3 in place of those of run 2. Those views give the slice's ``test_mode`` pin far less setup, so the ``test_mode`` group is gone, and the repair went further.

=====================================  ==========================  ==========================
Figure                                 Run 1 (slice run 2 views)   Run 2 (slice run 3 views)
=====================================  ==========================  ==========================
Setup WNS and TNS at SS                -962.3 ps, -1,437,867 ps    -115.3 ps, -449,570 ps
Setup WNS at FF                        -481.6 ps                   +32.9 ps
Hold WNS at SS and FF                  33.7 and 12.8 ps            26.4 and 10.2 ps
Cells resized, of which Vt swaps       685, 542                    1,857, 1,292
Buffers inserted                       61                          164
SLVT share of the top's cells          3.1%                        4.7%
Slew misses                            4, by at most 3.4 ps        33, by at most 34 ps
=====================================  ==========================  ==========================

.. code-block:: text

   -115.3    93  (nassau_ulc) -> (nassau_ulc)   scan_en -> u_slice2/scan_en
    -98.2   810  u_regs -> u_ingress            steer_shift[0]_reg -> g_queue[32].entry[47]_reg
    -90.2  2933  (nassau_ulc) -> u_ingress      scan_en -> g_queue[17].entry[36]_reg/SE
    -85.3   415  (nassau_ulc) -> u_cmd_egress/g_slice[*].u_edge

In run 2 the worst paths are the ``scan_en`` tree and the steering path. The 33 slew misses are all on ``SE`` pins of the ``scan_en`` tree in ``u_ingress`` and ``u_xbar``. The picture ``nassau_ulc_place.png`` is of run 2. Because the database of run 2 holds the slice abstract of run 2 with the timing views of run 3, the top must be floorplanned again on the views of one slice run before its figures count.

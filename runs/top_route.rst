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

Not checked: the routed top, its extraction, GDS and every sign-off figure of the top. The plan is to finish it on the routed slice's views with ``make gds LEVEL=nassau_ulc BUILD=build/nassau_ulc_early BLOCK_DIR=build/ulc_slice ECO_ROUTE=0 -o build/nassau_ulc_early/2_1_floorplan.odb``, then run its sign-off and the own checks.

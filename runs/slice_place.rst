First placements of the slice
=============================

We ran the slice through synthesis, floorplan, power grid, scan replacement, global placement with scan stitching, and repair with legalization at SS and FF (``make place LEVEL=ulc_slice``, eight threads). All three runs use ``WINDOW_DEPTH`` 16, the RTL default, and the build constraints of the slice, in which ``test_mode``, ``scan_en`` and ``mbist_mode`` are free inputs with the 55% input budget. The runs differ only in the RTL, which the slice designers changed in between.

==================================  ================  ================  ================
Figure                              Run 1             Run 2             Run 3
==================================  ================  ================  ================
Standard cells after synthesis      27,151            27,332            29,737
Scan flops                          4,041             4,205             4,250
Outline (um)                        76.896 x 111.780  77.328 x 112.320  79.488 x 116.100
Cells after repair, without taps    28,800            28,989            31,026
SLVT share after repair             10.5%             7.9%              8.1%
Design area with SRAMs and taps     5,325 um2 (63%)   5,369 um2 (63%)   5,619 um2 (62%)
Global placement overflow           0.0997            0.0986            0.0989
Setup WNS at SS, build constraints  -1,244.6 ps       -851.4 ps         -406.8 ps
Setup TNS at SS, build constraints  -1,114,960 ps     -693,604 ps       -353,215 ps
Setup WNS at FF                     -564.1 ps         -375.9 ps         -104.0 ps
Hold WNS at SS and FF               31.8 and 6.2 ps   19.0 and 6.4 ps   31.1 and 6.1 ps
Setup WNS at SS, functional mode    -1,085.7 ps       -459.2 ps         -239.7 ps
Window loop alone at SS             -389.9 ps         -225.6 ps         -239.7 ps
==================================  ================  ================  ================

The functional figures come from the placed database timed with the functional constraints, where the test controls are tied by case analysis. No run is near the target of -47 ps, and the flow cannot close the gap. The repair step of each run swapped 900 to 1,450 cells to a faster Vt and resized others, and it ends on ``RSZ-0062`` (unable to repair all setup violations).

Cause
-----

In run 1 the window's result went through ``ulc_stream_track`` and into the counters of ``ulc_slice_regs`` in the same cycle. The counter increment alone took 350 ps as a ripple of ``OR5x1`` cells.

.. code-block:: text

   -1085.7  128  g_bank[*].u_window -> u_regs
                 g_bank[1].u_window/copy_start[0][1]_reg/QN -> u_regs/counter[64]_reg/D
                 through g_bank[*].u_window, (slice), g_bank[*].u_stream_track, (slice), u_regs
    -804.5  416  g_bank[*].u_window -> g_bank[*].u_stream_track
    -580.8   20  (slice) -> g_bank[*].u_refill        side_index[3]_reg -> sram_address[2]_reg

In run 2 that path is gone. The worst functional paths now start at the refill frontier registers and cross the slice's own logic into the other bank's refill, the BIST collar's address register and most other units.

.. code-block:: text

   -459.2   16  g_bank[*].u_refill -> u_bist
                g_bank[1].u_refill/frontier[1]_reg/QN -> u_bist/sram_address[15]_reg/D
   -457.1   20  g_bank[*].u_refill -> g_bank[*].u_refill
   -314.2  160  g_bank[*].u_refill -> g_bank[*].u_stream_track
   -225.6  890  g_bank[*].u_window -> g_bank[*].u_window
                g_bank[0].u_window/copy_start[18]_reg/QN -> g_bank[0].u_window/departed_end[4]_reg/D

In run 3 the refill paths are fixed, and the window loop itself is the worst path, as planned, but 240 ps short at depth 16. Its 1,811 failing endpoints run from the ``copy_start`` and ``copy_end`` broadcast registers through the compare and select logic into ``departed_end``, ``served`` and the slot gates. The paths out of the window into ``u_desc_port`` and ``u_split`` follow at -186 and -183 ps.

.. code-block:: text

   -239.7  1811  g_bank[*].u_window -> g_bank[*].u_window
                 g_bank[0].u_window/copy_start[28]_reg/QN -> g_bank[0].u_window/departed_end[2]_reg/D
   -186.1    73  g_bank[*].u_window -> u_desc_port
   -183.1    30  g_bank[*].u_window -> u_split
   -163.7    61  g_bank[*].u_window -> (slice)      copy_end[0]_reg -> wait_count[9]_reg

SLVT does not close it. In a trial on the run 3 database, every RVT and LVT cell of the window on a failing window path was swapped to its SLVT twin (the share of SLVT then reached 20.0%, the planned figure). The worst slack went only from -239.7 to -209.3 ps, so the loop needs fewer logic levels in the RTL or a smaller depth.

With the build constraints, the worst paths of runs 2 and 3 start at ``test_mode`` instead. It reaches the read-data multiplexer of each ``ulc_sram_256x64`` 518 ps into the cycle and then follows the functional read path into every unit, which put 1,800 endpoints below -640 ps in run 2 and made the worst path of run 3 (-406.8 ps). This path is false in operation, because ``test_mode`` is static, but the repair spends its effort on it.

Next steps
----------

The window loop needs fewer logic levels in the RTL, or a smaller depth, before the slice can meet timing. The build constraints should keep ``scan_en`` free for hold repair but take ``test_mode`` and ``mbist_mode`` out of setup repair, for example by a false path from those two ports.

Not checked
-----------

Routing, the clock tree and the IR drop have not been run. Placement timing uses ideal clocks. Six input pins of the SRAM read multiplexers have a 334 ps slew against the 320 ps limit, driven straight from the SRAM outputs. The early sign-off check on the database of run 2 ended in SIGNOFF PARTIAL, with lock, placement (taps), sdc, constrained and exceptions passing. The picture of run 3 is ``ulc_slice_place.png`` (flops red, logic blue, buffers green, clock gates yellow, SRAMs grey).

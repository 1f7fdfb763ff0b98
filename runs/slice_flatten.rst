Flattened synthesis of the slice
================================

Synthesis now flattens each level before ``abc`` maps it. With the hierarchy kept, ``abc`` timed every submodule as if its inputs arrived at time 0, so it built the window's compares as slow ripple chains. The slice stays a level of its own and is placed as a hardened block at the top. In the same round the build constraints began to hold ``test_mode`` and ``mbist_mode`` at 0 by case analysis, which took the false path through the SRAM bypass multiplexers out of repair. ``scan_en`` stays free.

Three placements followed (``make place LEVEL=ulc_slice``, eight threads). Run 4 is on the RTL as it stood just after run 3, which differs from run 3's by small edits to the window and the slice's top level. Run 5 is on the reworked window loop at depth 14 (``PARAMS=WINDOW_DEPTH=14``). Run 6 is on the next revision, whose default depth is 12, and it is the run whose views the top now uses. Run 6 also has the two changes of the place step described in the second top placement record (the 20% slew margin and the release of the static ports for buffering).

==================================  ================  ================  ================  ================
Figure                              Run 3             Run 4             Run 5             Run 6
==================================  ================  ================  ================  ================
RTL, depth                          run 3, 16         after run 3, 16   reworked, 14      reworked, 12
Standard cells after synthesis      29,737            26,576            26,777            24,825
Scan flops                          4,250             4,250             4,093             3,853
Outline (um)                        79.488 x 116.100  77.868 x 112.860  77.868 x 113.400  75.708 x 110.160
Cells after repair, without taps    31,026            29,144            28,944            26,883
SLVT share after repair             8.1%              6.0%              7.1%              6.9%
Design area with SRAMs and taps     5,619 um2 (62%)   5,486 um2 (64%)   5,486 um2 (64%)   5,199 um2 (64%)
Global placement overflow           0.0989            0.0998            not kept          0.0988
Setup WNS at SS                     -406.8 ps         -3.3 ps           -3.7 ps           -4.7 ps
Setup TNS at SS                     -353,215 ps       -32.9 ps          -25.3 ps          -31.8 ps
Setup WNS at FF                     -104.0 ps         +129.7 ps         +115.2 ps         +184.1 ps
Hold WNS at SS and FF               31.1 and 6.1 ps   22.0 and 6.3 ps   21.2 and 6.2 ps   24.0 and 6.2 ps
==================================  ================  ================  ================  ================

The slack figures use the build constraints, which now time every path as the functional mode does apart from ``scan_en``. Timed with the functional constraints, run 4 gives the same -3.3 ps. The log of run 5's global placement was overwritten before its overflow was read.

Run 4 shows that the hierarchy caused most of the shortfall. At the same depth, the worst slack went from -406.8 ps (-239.7 ps in the functional mode, where the ``test_mode`` path is gone) to -3.3 ps, and the failing endpoints from about 1,800 to 22. The window loop, which was 240 ps short in run 3, no longer appears among the failing paths. Mapping across the module edges also saves about 3,600 cells at synthesis on the same RTL (see the depth record). The new outline is 0.108 um over a multiple of 0.432 um wide, as the top's channels need (see the second top placement record).

Worst paths
-----------

Every remaining path of runs 4 to 6 misses by less than 5 ps, and each run ends on ``RSZ-0062`` with 800 to 960 Vt swaps. In run 6 the failing endpoints are the SRAM address register, the low-water mark of the stream tracker and the overlap flags of the window.

.. code-block:: text

   -4.7   5  (ulc_slice) -> (ulc_slice)
             port_read_pointer_reg/QN -> sram_address[14]_reg/D
   -4.4   4  g_bank[*].u_stream_track -> g_bank[*].u_stream_track
             g_bank[1].u_stream_track.current_start[3][6]_reg/QN -> g_bank[1].u_stream_track.low_water[1]_reg/D
   -4.3   1  u_bank_ctrl -> g_bank[*].u_window
             u_bank_ctrl.list_count[8]_reg/QN -> g_bank[0].u_window.fresh_overlap[7]_reg/D
   -2.3   4  (ulc_slice) -> g_bank[*].u_window
             port_read_pointer_reg/QN -> g_bank[1].u_window.fresh_overlap[1]_reg/D

In run 4 (depth 16, earlier RTL) the worst were the stream tracker's low-water mark and the window's copy registers into the slice's head match (-3.3 ps), then an SRAM output into ``served`` (-1.8 ps). Because the netlist is flat, a path's unit is the last instance scope in the names of its start and end flops, and the logic between them, whose cells have generated names, counts as ``(ulc_slice)``.

Not checked
-----------

Routing, the clock tree and the IR drop have not been run, and placement timing uses ideal clocks. The electrical report of run 6 has no slew, capacitance or fanout violation. The early sign-off check on the global placement of run 6 (``--early build/ulc_slice/3_1_global.odb``), which CI now runs, and the floorplan check on it both pass. The picture ``ulc_slice_place.png`` is of run 6 (flops red, logic blue, buffers green, clock gates yellow, SRAMs grey).

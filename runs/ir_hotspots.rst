IR drop: hot spots found and cleared
====================================

Every figure here is the static drop of a sign-off run (``signoff run``, the ``ir`` check) under the power virus, the bench's ``workload`` run at TT, unless the row says otherwise. The limit is 3% per rail at 1.25 times that load, split 2.0% to the top and 0.4% to a slice (physical design chapter, section "Power grid and IR drop"). Every figure rests on the SRAM's estimated 3 mW each (twelve SRAMs, 36 mW of the top's 148 mW) and its typical-only model, so the drop at and near the SRAMs is an estimate. The timing columns are the sign-off runs on either side of each fix; other changes went into the same runs, so the timing difference is not the grid's alone, and no run isolated the grid's effect on timing.

First grid of the top: taps without rails
-----------------------------------------

- Where: 74 tap cells in the rows inside the keep-out on the west edge, and the row below it (top floorplan, first power grid).
- Found by: OpenROAD's connectivity check of the grid, ``PSM-0069`` on 74 taps (``runs/top_floorplan.rst``). No drop was computed, since the grid did not connect.
- Cause: the tap inserter filled rows that the keep-out's M1 obstruction leaves without rails, and the row just below the keep-out shares its top rail with it.
- Fix: the floorplan cuts every row that overlaps the keep-out grown by one row and drops pieces shorter than 5 um. ``check_power_grid`` then passed on both nets.
- Timing: not affected (placement stage, no routed figures on either side).

Top run 8: VSS along the spine, fed only from the channels
---------------------------------------------------------

- Where: the cell rows along both edges of the middle channel, beside the slices, on VSS; VDD worst at the slices' own supply pins.
- Drop before: 3.57% (25.0 mV) on VSS and 2.35% on VDD (top run 8, sign-off), over the top's 2.0%.
- Cause: the grid's halo around a slice was 1.08 um on every side. The last rail of the rows against a slice then lay on the halo's edge, got no via from M5 and was fed only from the channels. The M8 and M9 straps were 1.6 um every 12.5 um, so each 16 um bump pad met only one strap of its rail.
- Fix: a halo of 0.54 um above and below each slice (1.08 um beside it), and M8 and M9 straps 1.8 um wide every 6.25 um, so that each pad covers two or three straps; the feed points were made again from the new grid (108 VDD, 120 VSS). OpenROAD's own analysis of run 8's placement with both changes read 1.27% on VSS and 1.22% on VDD (old grid 3.59% and 2.26%).
- Drop after: 1.234% (8.64 mV) on VSS at ``u_slice1`` and 1.113% on VDD (top run 10, sign-off); 1.233% (8.63 mV) and 1.113% in top run 11.
- Timing, from the sign-off runs:

  ====================  ===================  ===================
  Figure                Top run 8 (before)   Top run 10 (after)
  ====================  ===================  ===================
  Setup WNS at SS       -57.4 ps             -40.7 ps
  Setup TNS at SS       -601.5 ps            -192.3 ps
  Hold WNS, func, FF    -11.1 ps             -0.4 ps
  Hold WNS, any mode    -142.2 ps (removal)  -89.8 ps (removal)
  ====================  ===================  ===================

  Run 10 also moved the north pins to M7, delayed leaves in front of their drivers and added the swap stage, which account for the timing change as far as the records show.

Near the keep-out
-----------------

- Top run 8: 0.97% on VDD and 0.83% on VSS within 10 um of the keep-out.
- Top run 10: 2.90 mV (0.41%) on VSS at a clock buffer of the crossbar beside the keep-out's south-east corner.
- Top run 11: 3.66 mV (0.52%) on VDD at ``clkbuf_leaf_15_core_clk_root`` beside the same corner. M1 to M7 straps end at a ring around the keep-out and M8 and M9 cross it, so the corner is fed from above. Not a hot spot against the limit; no fix was made.

The slice
---------

- Slice runs 10 to 14: 0.348% (2.44 mV) on VDD at ``u_sram0``, and 2.27 mV on VSS at ``u_sram1`` (run 13), within the slice's 0.4%. The worst point is at the SRAMs, whose 3 mW is estimated, so it is an estimate. No fix was needed.

Through the hierarchy
---------------------

- Top run 11 with slice run 13, own check ``scripts/ir_hier.py`` at 1.25 times the virus load: 13.83 mV on VSS at ``u_slice1``'s SRAM corner and 12.96 mV on VDD, against 21 mV (3%); 4.66 mV within 10 um of the keep-out. Estimate at the SRAMs, as above.
- Top run 12 after its ECO with slice run 14, same check: 13.84 mV (1.977%) on VSS at ``u_slice2``'s SRAM corner against 21 mV, and 4.07 mV within 10 um of the keep-out. The top's own worst VSS point is now in the strip above the second channel (8.85 mV at 224.53, 278.64 um), the place of design review N2.

Open
----

- Design review N2: the strip above the upper slices gets VSS only along its rails from the channels' M5 straps. The review estimated about 9 mV (1.3%) at the C-plane buffers farthest from a strap at the virus load. Top run 12's sign-off after its ECO measured 6.96 mV (0.99%) on VSS over the strip's rows above the second channel, against 2.78 mV on VDD, and 8.85 mV at 1.25 times the load. That is within the top's 2.0%, and the hierarchy's total stays under 3%, so no fix (an M6 pair in the strip) is built. It stays the top's weakest VSS place.

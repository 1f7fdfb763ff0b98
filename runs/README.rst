Implementation runs
===================

Every run here was made with the Makefile at the repository root, the slice at eight threads and the top at twelve (top run 12, the release run and top runs 13 to 15; the count of earlier top runs is not recorded), from a clean build folder or from the stage whose inputs changed. The place step of top run 2 was run by hand, as its record explains. Figures at placement use ideal clocks and the parasitic estimates of placement, with the build constraints of the level (``constraints/LEVEL/flow.sdc``) unless the record says otherwise. Setup is at SS and hold the worse of SS and FF. Slice runs 8 and 10 to 14 and top runs 8 and 10 went through whole sign-off runs as routed; the DRC count is open for the others. For a sign-off row, hold is the worst of every mode and corner. Figures marked sign-off are the command's own, with the sign-off constraints.

==================  =========  ========  ==========  =========  ========  ====  ==================
Run                 Stage      WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC   Area
==================  =========  ========  ==========  =========  ========  ====  ==================
slice depth sweeps  synthesis                                                   3,994 to 5,129 um2
slice run 1         placement  -1,244.6  -1,114,960  +6.2       0.0997    open  5,325 um2 (63%)
slice run 2         placement  -851.4    -693,604    +6.4       0.0986    open  5,369 um2 (63%)
slice run 3         placement  -406.8    -353,215    +6.1       0.0989    open  5,619 um2 (62%)
top run 1           placement  -962.3    -1,437,867  +12.8      0.0989    open  59,567 um2 (67%)
top run 2           placement  -115.3    -449,570    +10.2      0.0989    open  59,597 um2 (67%)
slice run 4         placement  -3.3      -32.9       +6.3       0.0998    open  5,486 um2 (64%)
slice run 5         placement  -3.7      -25.3       +6.2                 open  5,486 um2 (64%)
slice run 6         placement  -4.7      -31.8       +6.2       0.0988    open  5,199 um2 (64%)
top run 3           placement  -127.1    -422,011    +2.0       0.0997    open  58,483 um2 (66%)
top run 4           placement  +0.4      0           +1.9       0.0992    open  55,771 um2 (65%)
slice run 7         global rt  -2.0      -5.1        +5.6       0         open  5,445 um2 (67%)
slice run 8         routed     -0.5      -0.7        +2.8       0         0     5,451 um2 (67%)
top run 5           global rt  -101.2    -1,260.5    +0.8       0         open  57,175 um2 (67%)
slice run 9         routed     -2.9      -12.1       +2.8       0         open  (rebuild of run 8)
slice run 9 ECO     routed     +6.1      0           +2.4       0         open  (trial of the ECO)
top run 6           global rt  -29.4     --          +0.7       0         open  --
top run 7           global rt  -56.0     -111.0      -7.3       0         open  58,200 um2 (67%)
slice run 10        sign-off   +2.8      0           +2.7       0         0     5,560 um2 (67%)
top run 8           sign-off   -57.4     -601.5      -142.2     0.0990    0     57,943 um2 (67%)
slice run 11        sign-off   -2.9      -2.9        +3.7       0.0998    0     5,687 um2 (66%)
top run 9           global rt  -258.5    -339.4      -5.2       --        open  (trial on slice run 11)
slice run 12        sign-off   -0.5      -0.5        +4.8       --        0     (ECO of run 11 again)
slice run 13        sign-off   +5.8      0           +6.2       --        0     5,673 um2 (67%)
top run 10          sign-off   -40.7     -192.3      -89.8      --        0     59,569 um2 (67%)
top run 11          global rt  -13.2     -45.7       +4.3       0         open  59,817 um2 (67%)
slice run 13 again  sign-off   +5.8      0           +6.2       --        0     (rebuild of run 13)
top run 11          sign-off   -31.3     -69.1       -10.7      --        0     59,817 um2 (67%)
top run 12          global rt  -10.0     -15.9       -0.6       0         open  59,356 um2 (67%)
slice run 14        sign-off   +3.6      0           +6.5       --        0     5,672 um2 (67%)
top run 12          routed     -61.1     -510.5      -54.7      --        open  59,356 um2 (67%)
top run 12 ECO      sign-off   +2.5      0           +5.5       --        2     59,416 um2 (67%)
release run top     global rt  -9.2      -17.1       +4.0       0         open  59,383 um2 (67%)
release run top     routed     -29.4     -359.4      -15.3      --        open  59,383 um2 (67%)
release run top     final      +3.0      0           -4.0       --        3261  59,423 um2 (67%)
release run top     sign-off   +3.0      0           -22.5      --        0     59,423 um2 (67%)
top run 13          final      +2.6      0           -22.4      --        0     59,427 um2 (67%)
top run 13          sign-off   -16.3     -16.3       -17.6      --        0     59,427 um2 (67%)
top run 14          final      +3.7      0           -14.2      --        0     59,493 um2 (67%)
top run 14          sign-off   +3.2      0           +3.2       --        0     59,493 um2 (67%)
slice run 15        placement  -4.4      -47.0       +6.1       0.0993    open  5,510 um2 (64%)
slice run 15        global rt  -17.6     -243.3      +5.4       0         open  5,799 um2 (68%)
slice run 15        sign-off   +0.8      0           +4.0       --        0     5,828 um2 (68%)
top run 15 (first)  placement  -2.8      -6.1        +5.0       0.0997    open  58,767 um2 (66%)
top run 15          placement  +5.9      0           +5.0       0.0991    open  58,809 um2 (66%)
top run 15          global rt  -7.2      -12.5       +2.7       0         open  59,794 um2 (67%)
top run 16          global rt  -12.1     -12.1       +4.6       0         open  59,601 um2 (67%)
top run 17          global rt  -3.5      -3.5        +5.0       0         open  59,535 um2 (67%)
top run 18          global rt  -27.4     -189.7      +3.9       0         open  59,675 um2 (67%)
top run 19          global rt  -27.4     -189.7      +3.9       0         open  59,675 um2 (67%)
top run 19          routed     --        --          --         --        0     59,675 um2 (67%)
top run 20          global rt  -26.2     -151.5      -160.5     0         open  --
==================  =========  ========  ==========  =========  ========  ====  ==================

The overflow is that of global placement at its end. The area is the design area with SRAMs, slices and taps, and the share of the die it covers.

Records:

- ``slice_window_depth.rst``: cell counts against ``WINDOW_DEPTH``.
- ``slice_place.rst``: the first three placements of the slice and their worst paths.
- ``top_floorplan.rst``: the first floorplan, power grid and placement of the top.
- ``slice_flatten.rst``: the slice synthesized flat, placed on three RTL revisions (runs 4 to 6).
- ``slice_route.rst``: the slice's clock tree, routing and GDS (runs 7 and 8), run 10 on the frozen RTL, run 11 on the three-entry prefetch queue, and runs 12 and 13 (the ECO's port buffer and the threshold-voltage swaps; run 13 passes sign-off), each with its whole sign-off run, run 13 rebuilt from synthesis on a new build machine, and run 14, whose ECO routes only the nets that it touched (passes sign-off). Run 7 stopped in detailed routing on SRAM pins off their tracks. Run 8's routed figures are those of its first whole sign-off run.
- ``top_route.rst``: the top's clock tree and global route on the views of slice run 8 (run 5), the top's own trees on early slice views (runs 6 and 7), run 8, routed to GDS on the views of slice run 10 with its whole sign-off run and the own checks, run 9, a trial of the group balance on slice run 11 to global route, and run 10, routed to GDS on the views of slice run 12 with the north pins on M7, the new grid and the threshold-voltage swaps, with its whole sign-off run and the own checks, and run 11 on the views of slice run 13, with its four tries, routed to GDS after the build machine was replaced, with its whole sign-off run and the own checks.
- ``top_swap_guard.rst``: the swap stage with a full timing update and a guard per sign-off mode, run again on top run 11's database.
- ``top_run12.rst``: top run 12, with the north pins over the upper channels and the chains stitched by clock leaf, to global route, with the hold buffers by class before and after, its detailed routing, the new ECO stage on its routed database (clock leaves moved, only touched nets routed again), and its whole sign-off run and own checks. The routed figure of run 12 reads the build constraints with the AXI inputs' early minimum delay, which its earlier stages did not have.
- ``release_run.rst``: the release run from an empty build folder, its fixes, the top's stages, and its ECO routing that ended at 3,261 violations.
- ``top_run13.rst``: the release run's routed top through the ECO stage of commit 0651c29 (clock edits before the repairs, group delays for port skew, routing retried in fresh sessions), with its whole sign-off run and own checks: port skew closed, two new misses traced to the port budgets' reference register.
- ``top_run14.rst``: top run 13's swapped top through the closing ECO stage of commits 8521368 to aea82d4 (find sessions per mode and corner read as sign-off reads, the clock gates' condition taken out of the libraries, two passes), with its sign-off runs and own checks: setup, hold and slew closed at sign-off; flat timing open.
- ``run15.rst``: slice run 15 and top run 15 on the RTL of commit 3009438 (the mended release rule) from an empty build folder, with the clock phase tolerance and the ``scan_en`` settle bound: the slice routed and signed off but for ``record``, the ECO stage's stops on RSZ-0074, the first ``scan_en`` bound that the slice missed, the slice's hand-off views and their timing check, and the top through its placement, the north port check of its tree stage, the long clock leaf of ``u_xbar.g_slice[5]``'s select registers at global route, and a detailed routing that stood above 1,100 violations from its seventh to its ninth iteration and was stopped, with a diagnostic routing that reports the markers of each iteration.
- ``top_run16.rst``: top runs 16 and 17 from top run 15's placement: what moved the steering table's clock gates together, the tree stage's shared delay chains, its tree without dummy loads, its padded clock cells and its small gated trees driven by their gates, run 16's detailed routing (stopped in its third iteration), and run 17 at global route and in detailed routing.
- ``top_run18.rst``: top run 18 and its trials from top run 15's floorplan: the steering table's spot measured by signal pins and global-route guides per tile, routability-driven placement, a lower density and partial placement blockages over the spot, and run 18 (a 50% blockage) at global route and through detailed routing, with the routing stage's snapshots and a resume tried on the slice, the timing of the routed snapshot, and both levels rebuilt from an empty folder on a replaced build machine (slice run 15 repeated at every stage and signed off again with its hand-off views; top run 18's figures repeated to global route, and routing again).
- ``top_run19.rst``: top run 19, ``make signoff`` from a clean checkout of commit a85dd9e on the built slice: the top from an empty folder to global route (top run 18's figures) and a detailed routing that ended clean after 43 iterations, its ECO stage stopped, and top run 20, the same placement through the tree stage with the span bound for small gated trees, to global route (hold -160.5 ps at FF).
- ``ir_hotspots.rst``: each IR hot spot found and cleared from the top's first grid on, with the drop and the sign-off timing on either side of each fix.
- ``slice_eco.rst``: the ECO stage written on a rebuild of run 8 (run 9).
- ``top_place.rst``: the top synthesized flat, with 11.988 um channels and repaired ``scan_en`` and ``test_mode`` trees (runs 3 and 4).

The routed slice is ``ulc_slice_route.png`` (slice run 15), with its IR maps ``ulc_slice_ir_VDD.png`` and ``ulc_slice_ir_VSS.png`` (slice run 15). The routed top is ``nassau_ulc_route.png`` (top run 14, cells only), with its IR maps ``nassau_ulc_ir_VDD.png`` and ``nassau_ulc_ir_VSS.png`` (top run 14). Pictures of the placed levels are ``ulc_slice_place.png`` (slice run 6) and ``nassau_ulc_place.png`` (top run 18 at global route, drawn by ``flow/layout_image.py`` from its ``5_1_grt.odb``).

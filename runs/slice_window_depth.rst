Slice cell count against WINDOW_DEPTH
=====================================

The slice should come as near as possible to 25,000 cells, with ``WINDOW_DEPTH`` between 8 and 24. We synthesized ``ulc_slice`` with ``flow/synth.tcl`` at several depths, overriding the parameter of the top module (``make synth PARAMS=WINDOW_DEPTH=N BUILD=DIR``), and counted the mapped standard cells with ``flow/cell_count.py``. The two SRAMs are not counted. The RTL was the same for every depth of one sweep.

Synthesis now flattens the slice before mapping. The latest sweep is flattened and uses the RTL in which the window loop was reworked for timing.

=====  ==============  =====  =============  ==================
Depth  Standard cells  Flops  SLVT cells     Area with SRAMs
=====  ==============  =====  =============  ==================
11     23,998          3,733  2,593 (10.8%)  4,539 um2
12     24,825          3,853  2,757 (11.1%)  4,647 um2
13     25,904          3,973  2,811 (10.9%)  4,783 um2
14     26,777          4,093  3,010 (11.2%)  4,893 um2
15     27,684          4,213  3,310 (12.0%)  5,005 um2
16     28,606          4,333  3,407 (11.9%)  5,129 um2
=====  ==============  =====  =============  ==================

A step of one in depth costs about 920 cells and 120 flops over both banks. Depth 12 is now nearest to 25,000 (24,825), and depth 13 gives 25,904. Depth 14, at which the slice was placed (slice run 5), is 7% over.

Flattening alone saves about 3,600 cells. On the same RTL, with the hierarchy kept as before, depth 14 maps to 30,478 cells (4,094 flops, SLVT 11.0%) and depth 16 to 32,177 (4,334 flops, SLVT 11.0%), against 26,777 and 28,606 flattened. A flattened sweep on the RTL before the rework gave 22,272 cells at depth 11, 24,553 at depth 14 and 26,576 at depth 16, so the rework costs about 1,700 to 2,200 cells.

Three earlier hierarchical sweeps put the nearest depth at 11 or 13. The answer moves with the RTL, so the sweep should be repeated once the slice RTL is settled.

The SLVT share here is the mapper's own choice before any repair. Placement repair changes the mix (see the slice placement records).

Slice cell count against WINDOW_DEPTH
=====================================

The slice should come as near as possible to 25,000 cells, with ``WINDOW_DEPTH`` between 8 and 24. We synthesized ``ulc_slice`` with ``flow/synth.tcl`` at several depths, overriding the parameter of the top module (``make synth PARAMS=WINDOW_DEPTH=N``), and counted the mapped standard cells with ``flow/cell_count.py``. The two SRAMs are not counted. The RTL was the same for every depth of one sweep.

The latest sweep, on the RTL in which the window and the slice's own logic had grown, gave these counts.

=====  ==============  =====  =============  ==================
Depth  Standard cells  Flops  SLVT cells     Area with SRAMs
=====  ==============  =====  =============  ==================
8      22,024          3,222  2,165 (9.8%)   4,122 um2
10     23,989          3,512  2,352 (9.8%)   4,354 um2
11     25,120          3,624  2,467 (9.8%)   4,500 um2
12     26,072          3,736  2,700 (10.4%)  4,623 um2
13     26,832          3,914  2,668 (9.9%)   4,741 um2
14     28,385          4,026  2,906 (10.2%)  4,894 um2
16     29,710          4,250  2,855 (9.6%)   5,083 um2
=====  ==============  =====  =============  ==================

A step of one in depth costs about 960 cells and 130 flops over both banks, about 3% of the slice. Depth 11 is now nearest to 25,000 (25,120), and depth 12 gives 26,072.

The two sweeps before it, on earlier RTL, put the nearest depth at 13 instead.

=====  ==============================  ==============================
Depth  Cells, first sweep              Cells, second sweep
=====  ==============================  ==============================
8      21,064                          20,996
10     22,414
12     24,488                          24,424
13     25,252                          25,020
14     25,954                          26,167
16     27,481                          27,458
=====  ==============================  ==============================

The answer therefore moves with the RTL, and the sweep should be repeated (``make synth PARAMS=WINDOW_DEPTH=N``) once the slice RTL is settled.

The SLVT share here is the mapper's own choice before any repair. Placement repair changes the mix (see the slice placement records).

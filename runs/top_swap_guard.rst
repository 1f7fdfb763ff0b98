Swap stage: full timing update and the sign-off modes
=====================================================

The threshold-voltage swap stage (``flow/vt_swap.tcl``) was changed in two ways and run again on top run 11's routed database (``5_3_eco.odb``, built on f88af4a) in a scratch folder, at four threads.

Printed figures
---------------

In top run 11 the stage printed a setup WNS of -1,299 ps after its first round, although ``report_checks`` read -45.4 ps on the same session. ``worst_slack`` keeps stale arrivals after ``replace_cell``. Each round now starts with a full delay invalidation, and every printed figure and every kept swap is read after one. The swaps of a round are chosen incrementally as before, then read again after the full update against the guard slacks from the start of the round, and undone where they break the guard.

=====  ======  =====================  ============================
Round  Swaps   Printed before (ps)    Printed now, SS (ps)
=====  ======  =====================  ============================
0      746     -1,299.0               -45.4 setup, +0.9 hold
1      33      -1,290.9               -42.3 setup, +0.9 hold
2      9       -42.3                  -42.3 setup, +0.9 hold
3      0       -42.3                  -42.3 setup, +0.9 hold
=====  ======  =====================  ============================

No swap was undone after a full update, and the same 767 swaps were listed, so the list of top run 11 was right and only its printed figures were wrong.

Modes
-----

The swaps were chosen under the build constraints only. A guard session for each sign-off mode now reads the list under that mode's constraints and drops every swap that lies on a path of the mode below the floor of the opposite check (a faster cell on a hold path under 5 ps, a slower one on a setup path under 2 ps). The multi-mode support of the installed OpenSTA was tried first. With each mode's constraints read by ``read_sdc -mode``, the sign-off constraint helper refuses the second mode's port delays, and with that refusal cleared, OpenSTA aborts in its arrival search on the reference-pin input delays (ORD-2018). Each mode is therefore read in a session of its own.

=======  ==========  ==================  ==================
Mode     Dropped     SS setup / hold     FF setup / hold
=======  ==========  ==================  ==================
func     0           -42.3 / +0.9        +96.5 / +1.5
shift    0           +4,282.9 / -13.2    +4,517.0 / -15.5
capture  0           +4,264.0 / +0.9     +4,496.9 / +1.4
mbist    0           -42.3 / +0.9        +96.5 / +1.5
=======  ==========  ==================  ==================

The shift mode's hold misses (sign-off read -10.7 ps on ``scan_in[24]``) lie on no swapped cell. Their cause is the tree stage, which takes the buffers of each scan input chain to ``BUFx12f_ASAP7_75t_SL`` under the build constraints. Those buffers are now LVT. The guard costs about a minute a mode at the top.

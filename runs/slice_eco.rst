Slice timing ECO on the routed database
=======================================

Slice run 9 rebuilt slice run 8 from a clean build folder on commit 9ce936d (eight threads). Every stage repeated run 8's figures (global route at SS: WNS -8.8 ps, TNS -90.7 ps), and detailed routing took 33 minutes. Its routed database served to write the ECO stage, ``flow/eco.tcl`` (``make eco``), which now sits between detailed routing and fill. The stage reads ``5_2_route.odb``, extracts it, upsizes the leaf clock buffers whose registers see 57 ps or more of clock slew at TT, repairs setup and hold, routes the level again and writes ``5_3_eco.odb``.

Trials
------

Three forms failed before the fourth worked. Each was run on a copy of run 9's routed database.

1. Incremental global routing around the edits, with the old wires kept and those of the touched nets destroyed. The detailed router took every net up again on top of the old wires::

       Completing 30% with 393233 violations.
       Completing 60% with 635967 violations.

   It was stopped.
2. Repair without global routes in the session, on the extracted wires alone, crashed in ``repair_timing`` (signal 11). With ``global_route -start_incremental`` and no routes it stopped on ``[ERROR RSZ-0074] Failed to build tree from global routes``.
3. Global routes with the extracted wires read on top stopped on ``[ERROR EST-0104] inconsistent parasitics state``. With the wires still in place, global routing skipped most nets (``EST-0026 Missing route to pin``), so repair saw no real parasitics.
4. The stage now reports the extracted timing and fixes clock slew on the extracted wires, then destroys every signal wire, routes globally, repairs against those global routes (setup margin 5 ps, hold margin 6 ps), legalizes and routes the level in detail again. Detailed routing took 26 minutes and ended with no violations.

Result on run 9
---------------

Two leaf buffers were upsized from ``BUFx8`` to ``BUFx12f`` (61.0 and 57.1 ps of clock slew at TT before). Setup repair resized 119 instances (108 of them to a faster Vt), inserted 8 buffers and removed 2. Hold repair inserted 13 buffers. 258 instances changed in all.

==========================  ==================  ==================
Figure (build constraints)  Routed (run 9)      After the ECO
==========================  ==================  ==================
Setup WNS at SS             -2.9 ps             +6.1 ps
Setup TNS at SS             -12.1 ps            0
Hold WNS at FF              +2.8 ps             +2.4 ps
Detailed route violations   0                   0
==========================  ==================  ==================

Repair against global routes reads about 6 ps worse than the extracted wires on this slice, which adds to the 5 ps margin. Hold at FF is not improved by the ECO, because the global routes give it more margin than the extracted wires do. It stays below the 6 ps kept for the flat run, which is listed as a weakness.

Run 9's ECO result was not taken further (no fill, GDS or sign-off), because the RTL change of commit 2f5c8e9 rebuilt the slice as run 10 from synthesis.

Not checked: clock slew at TT after the ECO (sign-off judges it on run 10), and whether the reroute keeps the slack within the 6 ps seen here on other placements.

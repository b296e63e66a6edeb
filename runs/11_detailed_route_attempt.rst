Detailed routing, first attempts
================================

Detailed routing is the longest stage at this size, so it was started
twice in this pass: first on a variant database, then on the flow's own.

Variant without repair at global route
--------------------------------------

To reach detailed routing while the repair after global routing was still
running (it takes over an hour), a copy of ``flow/groute.tcl`` without its
repair section ran on the same clock-tree database (commit f6c3dc0), and
``flow/droute.tcl`` then ran on its result with 12 threads. This variant
is not a stage of ``make``; it was run from copies of the scripts to learn
the detailed router's time and its violations. Its global route was the
same as the flow's (no overflow, 11 minutes), with no antenna violation.

The router's own lines::

   [INFO DRT-0267] cpu time = 01:25:44, elapsed time = 00:07:14   (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 92924.
   [INFO DRT-0267] cpu time = 05:24:41, elapsed time = 00:29:23, memory = 21697.36 (MB), peak = 23674.12 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 53946 violations.

Violations after the first pass, by layer::

   Viol/Layer      M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl        0      0      0      0      0   1448      0    988      0    211      0    100      0
   EOL              0      0   4861      0   2029      0   1221      0    220      0     50      0     11
   Metal Spacing  523      0   2463      0   5643      0   2073      0    242      0    118      0     17
   Recheck         30      0   6515      0   4010      0   1462      0    459      0    142      0     12
   Short            0      1   9723    556   3626     94   4065    142   1071     57    765     24     56
   eolKeepOut       0      0  22620      0   6439      0   7117      0   1382      0    305      0     33

Most are on M2 to M4 and are end-of-line keep-outs and shorts, the kind
that the later passes work off. Each pass over the whole block took about
30 minutes at 12 threads, and a detailed-route session needs about 24 GB,
so two cannot run side by side on this machine. The variant was stopped
in its second pass, after 68 minutes, to give the cores to the flow's own
database.

The flow's database
-------------------

``make route`` was started on the database of ``10_global_route.rst``
with 14 threads. Its first pass ended like the variant's::

   [INFO DRT-0267] cpu time = 01:39:13, elapsed time = 00:07:12   (pin access)
   [INFO DRT-0199]   Number of violations = 93475.
   [INFO DRT-0267] cpu time = 07:14:11, elapsed time = 00:37:13, memory = 22154.48 (MB), peak = 24146.35 (MB)

The second pass halved them, in 42 minutes while a mutant run shared the
machine::

   [INFO DRT-0199]   Number of violations = 44724.
   [INFO DRT-0267] cpu time = 07:45:12, elapsed time = 00:42:09, memory = 22796.81 (MB), peak = 25309.11 (MB)

   Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl         0      0      0      0   1280      0    853      0    145      0     75      0
   EOL               0   1838      0   1464      0   1014      0    326      0     68      0     26
   Metal Spacing   296    962      0   3943      0    974      0    289      0     74      0     26
   Short             0   3860    277   2741     64   2456     80    627     19    277      9     16
   eolKeepOut        0   7308      0   4786      0   5700      0   1705      0    408      0     81

It was in its third pass when this record was last updated, and the end of
the session stops it. So there is no routed database, fill, GDS, final
netlist or sign-off run of the frozen RTL yet. At this pace the whole
stage takes two and a half to three hours at 14 threads, from the
database after global routing. From the variant's pace we
expect it to take two to three hours; a stage of that length must start at
the beginning of a session.

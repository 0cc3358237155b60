CI
==

``make ci`` runs the reference model's tests, the design files' check and the function sign-off
of the delivered release 1.2 at both levels on its patched copy at 1.0 GHz, and beside it release
1.2's tile flow through global placement, both levels' early sign-off and the floorplan checks::

   signoff run signoff/crc_tile_gated.toml   --only lock,design,bench,mutants,coverage -j 5
   signoff run signoff/guntur_crc_gated.toml --only lock,design,bench,mutants,coverage -j 5

Runs
----

Each run is ``.ci/run`` on a fresh clone, with an empty HOME and an empty build folder, on this
machine (15 cores). Each exited 0. The clones lay outside the project's own checkout, where sign-off finds no lock
folder, so ``lock`` was not applicable there and compared nothing; every other check ran.

=======  ============================================================  ==================
Commit   What ran                                                      Time
=======  ============================================================  ==================
680c791  function sign-off at ``-j 7`` a level, no flow; nothing else  1,926 s (32 min 6 s)
         on the machine
a77b5ca  function sign-off at ``-j 5`` and the flow; a sign-off run    2,203 s (36 min 43 s)
         of 3 cores beside it for its first 26 minutes
220a501  function sign-off at ``-j 5`` and the flow; nothing else on   1,955 s (32 min 35 s)
         the machine
5cb437f  function sign-off at ``-j 5`` and the flow; a block release   1,951 s (32 min 31 s)
         run at ``-j 8`` and the power table beside it throughout
16f10a1  function sign-off at ``-j 5`` and the flow; release 1.2's      2,768 s (46 min 8 s)
         tile flow (4 threads, ``make signoff-1.2``) beside it
         throughout
=======  ============================================================  ==================

The run at 16f10a1 took 13 to 14 minutes longer than the runs at 680c791, 220a501 and
5cb437f, and 9 minutes longer than the one at a77b5ca; its bench, coverage and mutants took
1,250 to 2,759 s each (mutants the longest at both levels), and the cause of the longer time
was not analysed.

The function checks of the run at 220a501:

=============  ==========================================  ==========================================
Check          ``crc_tile_gated``                          ``guntur_crc_gated``
=============  ==========================================  ==========================================
design         PASS, 14 items                              PASS, 14 items
bench          PASS, 16 runs                               PASS, 16 runs
coverage       PASS: 100.0% of lines and branches by the   PASS
               design's own bench
mutants        PASS: 96.7% of all, 95.0% in control logic  PASS; one survivor,
                                                           ``u_counters5.abort_count_q[31]`` stuck at
                                                           0
=============  ==========================================  ==========================================

The flow's early sign-off passed ``constrained``, ``exceptions`` and ``sdc`` at both levels and
``placement`` at the tile, and the floorplan checks passed.

The aim of 20 minutes is missed by 12 to 13 minutes (signoff/pending, row ``ci:time``). The time
goes to C++ compilation. The tile is tested through the block's bench, so each level's
sign-off builds the whole block bench in Verilator three times, for the runs, for coverage and
for the mutants, six builds in all, and in each build gcc spends over 11 minutes on one core
on single translation units of the block bench (two such compilations were seen at 11 and 12
minutes of CPU time). The runs themselves take about 40 s. More cores do not shorten those
compilations: the load average read 4.0 and 2.0 at two points of the run at 680c791.

The 1.25 GHz grade's items left CI at commit 680c791 and are ``make ci-grade``; the last CI run
with them took 18 min 41 s at commit 2db243c with lock, design and bench only.

Repro 1: two clean builds give the same DEF and GDS
====================================================

A release names the SHA-256 of the final DEF and GDS, so a second clean build at the pinned thread count has to give both files again byte for byte. We built ``make gds THREADS=4`` from an empty build folder twice at a time, once from a worktree and once from a plain clone at another path, and compared every file of the two build folders but the logs by SHA-256. The 137 files cover the graded kit, the synthesized netlist and its reports, the database, DEF, netlist and reports of every layout stage, and the final DEF, netlist, SPEF and GDS.

At commit 1504045 all of them were equal but the GDS. The two GDS files had the same length and differed in 421 records only, the BGNLIB record and the 420 BGNSTR records, which hold the times of writing::

   BGNLIB (2026, 12, 21, 7, 41, 1, 2026, 12, 21, 7, 41, 1)   worktree
   BGNLIB (2026, 12, 21, 7, 40, 59, 2026, 12, 21, 7, 40, 59)  clone

KLayout dates the library and every structure at the time of writing unless told otherwise. The GDS merge now saves with ``gds2_write_timestamps`` turned off, so every date in the file is zero. Nothing else in the file changes: the new GDS differs from the GDS of release 1.0 in the same 421 date records alone, so the layout is that of the release. KLayout and Magic both read a file with zero dates.

After the fix we built again from empty folders: the worktree and the clone side by side, then the worktree once more into the other build folder, so that two builds share the checkout path, and the clone at ``THREADS=2``. The last one runs synthesis and the stages up to detailed placement at two threads, while the back end keeps its own four. All four builds gave the same 137 files, so neither the checkout path nor the thread count of the front end reaches any result.

.. list-table::
   :header-rows: 1

   * - file
     - before, worktree
     - before, clone
     - after, every build
   * - ``synth/hdr_merge.v``
     - ``c0a11dee...``
     - ``c0a11dee...``
     - ``c0a11deeebd1f0acdf1e1b530500f8c5cc8258505a9ab915e9aebf4b5caf4560``
   * - ``final/hdr_merge.def``
     - ``b4e068ee...``
     - ``b4e068ee...``
     - ``b4e068ee89d532a4a135a3e46a211a88697750d0a2e603b8b0f481cb834f51b6``
   * - ``final/hdr_merge.v``
     - ``6e8a1860...``
     - ``6e8a1860...``
     - ``6e8a1860f08912f79e53dabe8f57c0e864368a43e3e0e03528bb7903a1c899db``
   * - ``final/hdr_merge.spef``
     - ``68b78034...``
     - ``68b78034...``
     - ``68b78034db203bfe29e8484c127361a5497bd79fd7d27c46e7266196afc18fbc``
   * - ``final/hdr_merge.gds``
     - ``bd1ad30a...``
     - ``801eb5a7...``
     - ``825cbb12741aa194fb1d5d0f6ba8d167745a042f111ab2b010363ee81e00a726``

The build folder of run release-1 holds the same final DEF and synthesized netlist.

Sign-off was not run on the GDS with zero dates. The back end was built at four threads only, the count the Makefile pins it to, and the front end at two and four. Every build ran on the same machine with the tool versions of ``tools/README.rst``.

Mutants 1: the analysis time of each survivor, at 8.00 and 8.70 ns
==================================================================

Release 2.1 scores 26 of 30 mutants where release 2.0 scored 27, on the same RTL, bench, draw and sign-off version (1.6d). The difference is mutant 15 (``rtl/ratio_solver.sv:111``, ``u_solver.step[4]`` stuck at 1 in the smoothing step's condition). Sign-off replaces a survivor when an analysis shows that it changes only a RAM's idle pins, unused reads or the order of words, and otherwise keeps it as a survivor. In 2.0's release run (release-4) that analysis proved mutant 15 in 8.61 s, it was set aside and mutant 30 drawn in its place and caught. In every run of 2.1 the analysis was stopped by sign-off's limit of 13 s of CPU time with no verdict.

We ran sign-off's mutant check alone (``signoff run --only mutants``, each with its own ``--out``) four times on this machine on commit e109310, in a clean clone, and read every analysis log of those runs and of the earlier ones (``mutants/proofs/spreadN.log``, ABC's property-directed reachability). Runs 800a and 800b are at 8.00 ns, 800b with the output folder of 2.0's release run. Run 870a has the design description at 8.70 ns, and run 870b the limits' ``pix_clk`` at 8.70 ns as well, as in 2.0's lock; both were made in the clone only and never committed.

.. list-table:: Time on ABC's own clock when the analysis ended (s), and how it ended: P proved, D differs (a mutant that changes an output), C cut off by the 13 s CPU limit
   :header-rows: 1

   * - mutant
     - 2.0 release-4
     - 2.1 signoff-3
     - 2.1 release-5
     - 800a
     - 800b
     - 870a
     - 870b
   * - 9
     - 1.40 D
     - 2.33 D
     - 1.40 D
     - 1.59 D
     - 2.39 D
     - 2.11 D
     - 6.73 D
   * - 15
     - 8.61 P
     - 6.91 C
     - 7.42 C
     - 7.40 C
     - 9.46 C
     - 5.92 C
     - 3.28 C
   * - 20
     - 11.06 C
     - 10.22 C
     - 10.96 C
     - 10.84 C
     - 12.55 C
     - 10.73 C
     - 16.61 C
   * - 22
     - 10.92 C
     - 10.18 C
     - 10.58 C
     - 11.32 C
     - 11.05 C
     - 9.73 C
     - 15.57 C
   * - 91
     - 0.03 P
     - 0.03 P
     - 0.03 P
     - 0.02 P
     - 0.05 P
     - 0.03 P
     - 0.03 P
   * - 92
     - C (no line)
     - C
     - C
     - C
     - C
     - C
     - C
   * - 99
     - 10.76 C
     - 11.02 C
     - 10.33 C
     - 10.53 C
     - 9.92 C
     - 10.31 C
     - 12.66 C
   * - 100
     - 4.42 D
     - 4.66 D
     - 4.23 D
     - 5.64 D
     - 0.66 D
     - 5.79 D
     - 1.42 D
   * - 104
     - 7.44 C
     - 4.65 C
     - 7.19 C
     - 4.14 C
     - 3.69 C
     - 7.29 C
     - 4.49 C

Mutant 30, drawn in 2.0 in place of mutant 15, was told apart from the design in 0.02 s by its first proof and caught by the bench there, and in none of the runs read here did its proof run out of time. It is not drawn in 2.1, where mutant 15 stays. Mutant 91 is set aside by rule in every run, and 110 takes its place. Scores: 26 of 30 and 16 of 20 in all six runs of 2.1's RTL, 27 of 30 and 16 of 20 in 2.0's.

Neither the period nor the load moves mutant 15. At 8.70 ns, with the limits as 2.0 had them, the analysis of mutant 15 took the same course as at 8.00 ns, with the same first progress line (frame 2, after 2.6 to 3.3 s), where 2.0's run printed its first line at frame 36 after 2.42 s and proved the property at frame 42. Every 2.1 run reached only frame 12 to 14 before the limit. Load changes only how far ABC's own clock has run when the CPU limit stops it (3.3 s in run 870b, made beside three layout runs, up to 9.5 s), not the verdict. The analysis reads the same design in every run: the RTL that sign-off writes out for it (``rtl.json``) is equal in 2.0's run and ours except for the folder of one file of empty boxes, and 800b, in 2.0's own folder, still did not prove it. What made 2.0's analysis take the shorter course is not in the kept files, since sign-off deletes each analysis's model after the run. So the score stood at 26 of 30 in these runs, and the bar of 27 for an RTL change was not met when the levers were chosen.

Later, in release 2.2's clean run (run release-6, output folder ``/var/cache/rel22_build/signoff/hdr_merge``), the analysis of mutant 15 took 2.0's course again, from the same first progress line at frame 36, and proved the property in 9.62 s, so that run scored 27 of 30 on the same RTL. The ``--release`` run on the same build an hour later, in its own output folder (``/var/cache/rel22_release``), was cut off again and scored 26 of 30. Of the runs read here, the two that proved it are 2.0's release run and 2.2's release build run, each in a clean clone with its own build folder, and the six that did not are every other one, 2.1's release run in a clean clone among them. The verdict therefore follows the run's surroundings, which reach the analysis's input only through names such as the folders in its source attributes, and not the period, the load or the design. It cannot be counted on in either direction, so an RTL change would still need 27 of 30 with a margin that a time-out does not take away.

Not run: the analysis outside sign-off, or with a longer limit, since the draw and the tool are not changed.

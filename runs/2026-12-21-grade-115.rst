Grade 115: release 2.1's layout at 8.70 ns
==========================================

A part signed off at 8.00 ns also serves the 115 MHz product, but only a run shows it: hold does not follow the period, and a constraint written as a share of the period moves with it. We timed release 2.1's final layout (the build of commit ead87e1, final DEF SHA-256 02ea9659..., the layout of run signoff-3) at ``pix_clk`` 8.70 ns in both modes at all five corners, and ran every bench run on its final netlist at 8.70 ns.

Timing. Sign-off's timing group, with its own extraction, timed the layout with the constraints' period set to 8.70 ns (``PIX_PERIOD_NS=8.70 signoff run signoff/hdr_merge.toml --only timing``). Every slack, electrical, clock and exception item passed. The constraint check failed, as it must, on the period itself, since the specification's limit is now 8.00 ns::

   fail period/func: pix_clk: 8.7 ns (at most 8, [[timing.clock]] period_ns)
   fail target/pix_clk: 8.7 ns (at most 8), the shortest period of any mode, against the design's target_ns
   figures: period_ns=8.7 setup_slack_ns=0.82398 hold_slack_ns=0.062279 timed_endpoints=28027

.. list-table:: Worst slack (ns) of release 2.1's layout at 8.70 ns
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``slow_1p08V_125C``
     - +1.292
     - +0.354
     - +20.139
     - +0.441
   * - ``slow_1p08V_125C_aged``
     - +0.824
     - +0.313
     - +19.489
     - +0.385
   * - ``typ_1p20V_25C``
     - +3.468
     - +0.189
     - +23.819
     - +0.232
   * - ``fast_1p32V_m40C``
     - +3.893
     - +0.078
     - +25.862
     - +0.096
   * - ``fast_1p32V_m40C_aged``
     - +3.853
     - +0.062
     - +25.603
     - +0.066

Setup gains exactly the 0.70 ns at every corner, and hold and shift mode are the 8.00 ns figures, as they should be. Release 2.0 signed off at 8.70 ns with +0.629 ns of setup, so release 2.1 has 0.195 ns more at the 115 MHz product's clock. By class at ``slow_1p08V_125C_aged`` (``make timing_classes PIX_PERIOD_NS=8.70``), the reads have +0.824 (``u_wb_0``) to +2.408 ns, the lanes +1.012 and the fitter +1.044.

Bench. ``make bench_netlist PIX_PERIOD_NS=8.70`` ran all twelve bench runs on the final netlist at 8.70 ns with the kit's cell and SRAM models, and all passed (56 s). The merge latency was 11 cycles on every run, the workload run counted 1000 beats per 1000 cycles, and the ratio table was rewritten in at most 8,966 cycles. The workload run's load window, which the bench reports in nanoseconds, ran from 10,188 to 63,640 ns, against 9,472 to 58,624 ns in a run of the same netlist at 8.00 ns, so the bench did run at the longer period.

Not run here: the decks, power and IR drop at 8.70 ns. They are measured at 8.00 ns (run signoff-3), where power is higher.

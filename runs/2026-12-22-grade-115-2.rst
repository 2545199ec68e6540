Grade 115 2: release 2.2's layout at 8.70 ns
============================================

We timed release 2.2's final layout (build p8 of commit 51cb864, whose final DEF is the release's byte for byte, SHA-256 aa300310...) at ``pix_clk`` 8.70 ns in both modes at all five corners, ran every bench run on its final netlist at 8.70 ns, and measured its power at that period.

Timing. Sign-off's timing group, with its own extraction (``PIX_PERIOD_NS=8.70 signoff run signoff/hdr_merge.toml --only timing``), passed every slack, electrical, clock and exception item. The constraint check failed, as it must, on the period itself, since the specification's limit is now 8.00 ns::

   fail period/func: pix_clk: 8.7 ns (at most 8, [[timing.clock]] period_ns)
   fail target/pix_clk: 8.7 ns (at most 8), the shortest period of any mode, against the design's target_ns
   figures: period_ns=8.7 setup_slack_ns=0.86285 hold_slack_ns=0.080479 timed_endpoints=28027

Setup at ``slow_1p08V_125C_aged`` is +0.863 ns (release 2.1's layout: +0.824 ns), and hold is as at 8.00 ns.

Bench. ``make bench_netlist PIX_PERIOD_NS=8.70`` ran all twelve runs on the final netlist, and every one passed.

Power. ``make power PIX_PERIOD_NS=8.70`` (its own ``POWER_DIR``) on the same netlist and parasitics::

   idle  total    2.134 mW, macros    0.002 mW, standard cells    2.131 mW, 100.0% of pins annotated
   full  total   26.780 mW, macros    8.511 mW, standard cells   18.270 mW, 100.0% of pins annotated
   idle over full-load standard-cell power 11.7%, limit 15%

At 8.70 ns release 2.2 takes less than release 2.0 did at that period (26.9 mW in all, 18.42 mW of cells, 2.27 mW in idle), so the 115 MHz product keeps the chip's thermal budget with this layout.

Not run: the decks and the whole sign-off at 8.70 ns, which do not depend on the period or are the 8.00 ns run's.

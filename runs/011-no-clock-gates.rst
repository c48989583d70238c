011 trees without clock gates
=============================

Run 011 is the RTL of run 009 synthesized without clock gates, with the trees
built by ``-no_insertion_delay`` and the roots delayed after them
(``flow/scripts/cts_post.tcl``). Synthesis gave 110,573 cells against 76,658
with gates, because each enable is now a multiplexer in front of its flop. The
placed design read, at SS with ideal clocks::

  clock clk_800: worst 2.4 ps, 0 failing endpoints, tns 0.0 ps
  clock clk_400: worst -188.5 ps, 159 failing endpoints, tns -22847.0 ps
  clock clk_200: worst 500.8 ps, 0 failing endpoints, tns 0.0 ps

Every clk_400 miss starts in the prefetch FIFO's storage, as in run 009, now
39 cells deep with the enable multiplexers.

The trees and root delays gave these means, SS, late arrival less the derate::

  cts_post: mean insertion after the tree: clk_800 364.4, clk_400 561.0, clk_200 578.4 ps
  cts_post: mean insertion after the root delays: clk_800 518.8, clk_400 582.6, clk_200 578.4 ps

So the divided clocks now start behind the divider at about 250 ps and the
crossing offset is 64 ps, where the plan asks for 70, but every domain is about
160 ps later than its 350 or 420 ps target.

Repair did not finish. Setup repair made 103 moves in 30 minutes, about 15 s a
move with both corners loaded, and took WNS from -308.4 to -252.3 ps, ignoring
``-max_iterations 60``. Hold repair then found 6,380 failing endpoints, the
worst -331.5 ps (the divider's early outputs into ``u_clocks``) and -192.7 ps
at scan inputs in ``u_clocks``, and took TNS from -198 to -177 ns in 380 moves
and 15 minutes. We stopped the run there.

Two changes followed. The prefetch word is registered at clk_400 in
``dtm_payload`` (commit 1880ed6), which run 012 checks. The first full pass goes
to GDS without timing repair, so that every sign-off item is seen, and hold
repair waits for the crossing flops' own leaf buffers, which are meant to take
the crossing offset off the hold paths (review finding R10).

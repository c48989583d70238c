012 prefetch register
=====================

Run 012 is the flow of run 011 on the RTL of commit 1880ed6, which registers
the prefetch word at clk_400 before the payload arbitration. After detailed
placement, at SS with ideal clocks and placement parasitics::

  cells 107987: LVT 27290, RVT 77805, SLVT 2892 (2.7%)
  clock clk_800: worst -8.5 ps, 3 failing endpoints, tns -9.4 ps
  clock clk_400: worst 351.7 ps, 0 failing endpoints, tns 0.0 ps
  clock clk_200: worst 507.7 ps, 0 failing endpoints, tns 0.0 ps
  hold: 3.3 ps

The three clk_800 misses are ``u_links.drain_rsp_valid`` into a link bank's
index register (-8.5 ps) and the decision's length into ``u_sched.cells_held``
(-0.7 and -0.2 ps), all within reach of repair.

The tree and root delays gave means of 518.4, 597.3 and 591.4 ps for clk_800,
clk_400 and clk_200. This pass had no timing repair. Global routing then
stalled: it began its extra iterations to remove overflow and stayed in the
twelfth for 20 minutes. The log names the cause::

  [WARNING GRT-0281] Net scan_en has a large fanout of 19604 terminals.

The SDC holds ``scan_en`` at 0, so placement repair never buffered it. We
stopped the run; run 013 releases the case analysis for the resize step
(``flow/scripts/scan_enable.tcl``).

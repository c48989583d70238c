# Waterton-DTM

Waterton-DTM is the downstream traffic manager of one TWDM port of an NG-PON2
OLT. It takes frames on a 256-bit AXI4-Stream at 400 MHz, keeps them in a 32 KB
cell buffer, and sends each one on one of eight 64-bit egress streams at 200 MHz,
one per 9.95 Gb/s wavelength, choosing a wavelength that the frame's ONU can
receive and that still has budget in the current 125 us frame. The block is one
flat level, `waterton_dtm`, in ASAP7 at 800 MHz, with 24 SRAM macros.

![layout of run 013](runs/013-first-full-pass.png)

The layout above is run 013, routed, with fill: the payload row of eight
256x128 macros along the south edge in facing pairs, the link and channel-map
macros in the middle band, the four columns of queue macros east of them, and
the egress engines in the east strip.

The design is **not signed off**. Run 013 took it to GDS without any timing
repair and through the whole sign-off run in both modes, so that every open
item is known. `signoff run` ends in SIGNOFF OPEN: 23 checks pass, and
routing, drc, lvs, slack, clocks and electrical are open, each listed in
`signoff/pending` with its figure.

RTL freeze is declared at commit 1880ed6, the prefetch register. From here an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Timing, electrical and layout figures come from the whole sign-off run on run
013 (`runs/013-first-full-pass.rst`), with extracted parasitics and 5% OCV;
clock figures from `make clock-skew` on the same database; bench figures from
`make bench`. Figures that rest on the SRAMs' typical-only models are
estimates.

| target | specification | measured | from |
|---|---|---|---|
| setup, SS 0.63 V 100 C, func | slack >= 0 | -37.6 ps, 82 endpoints, no repair yet | run 013 |
| hold, func, SS / FF | >= 0 | -306.3 / -202.2 ps, no repair yet | run 013 |
| hold, shift, FF | >= 0 | -150.4 ps, no repair yet | run 013 |
| line rate, lowest wavelength | `line_rate_pct` >= 100 | 100 | bench, workload run |
| ingress rate | `ingress_rate_pct` >= 100 | 100 | bench, workload run |
| first beat after entry | `first_beat_ns` <= 60 | 42.5 | bench, latency run |
| insertion clk_800 / clk_400 / clk_200 | 350 / 420 / 420 ps | 485 / 572 / 547 ps (SS mean) | run 013, `make clock-skew` |
| skew per domain | <= 80 ps | 115 / 185 / 159 ps | run 013, `make clock-skew` |
| skew per crossing flop pair | <= 80 ps | 1,179 pairs over, worst 207.7 ps | run 013, `make clock-skew` |
| utilization | 53% | 54.5% | run 013, `make check-final` |
| aspect | 1.3 to 1 | 1.300 (277.99 x 213.84 um core) | run 013 |
| SLVT share of cells | <= 32% | 3.2% | run 013 |
| pin sides and order, M1 to M7 | as planned | pass | run 013, `make check-final` |
| placed cells | about 50,000 | 112,641 (taps, fill and decap aside) | run 013 |
| static IR drop per rail | <= 3% | passes | run 013, sign-off ir |
| DRC, LVS | clean | 66 markers, 91 shorts | run 013 |

Timing is flat: the block is one level, so sign-off times it whole, and no
abstract or budget stands between levels.

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off: only its `SIGNOFF PASS` counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the model's tests, lock, design and bench checks, the bench at the other skid depths, mutants, coverage, the four-state check and its failing case, the flow through global placement with its design checks, the floorplan and scan check with its failing cases, and the early sign-off run |
| `make signoff` | from a clean checkout: the flow to GDS, the whole `signoff run`, and every own script below with its failing cases, then the hand-off views; it takes about two hours on 8 threads and needs about 45 GB |
| `make bench` | `signoff run signoff/waterton_dtm.toml --only lock,design,bench` |
| `make bench-depths` | the design and bench checks again at `SKID_DEPTH` 4 and 8, each on a copy of the top in `build/bench_depths` |
| `make flow-final` | the flow to GDS, each stage rerun only when the content of what it reads changed |
| `make check-final` | the floorplan, pin and scan targets on the routed database |
| `make clock-skew` | insertion and skew per domain and for every crossing flop pair |
| `make scan-shift` | scan shift simulation through all 16 chains of the final netlist |
| `make four-state` | four-state reset simulation of the RTL in Icarus |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC for both modes, pin order |
| `make lint`, `make model` | Verilator lint, tests of the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `waterton_dtm.sv` is the top |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model (Python) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs that the project writes |

## Status

Closed: the RTL of every unit (frozen at 1880ed6, then changed once in the
read arbiter, below), the testbench (twelve runs, all passing on the RTL),
coverage (100% of lines, 99.84% of branches), mutants (28 of 30 and 19 of 20,
the three survivors listed in `doc/verification.rst`), equivalence,
crossings, power and IR drop, the constraints for both modes, the floorplan
and scan targets, and the scan shift simulation of the final netlist.

The model case `held_prefetch_first_body` failed in the budget run on a fault
of the read arbiter: a head prefetched from the hold ring let a cut-through
frame's first body read overtake its paused writer. The arbiter now keeps the
flag of such a head apart until that read is granted (`doc/verification.rst`,
Status). Run 013, and every check above that was made on its netlist or
layout, predate this fix.

Open, each with its figure in `signoff/pending`:

* Timing repair has not run yet. Setup misses by 37.6 ps. Hold misses in
  both modes, most of all where the divider's early outputs enable clk_800
  registers (-306 ps) and along the scan chains in shift mode.
* Clock skew is 115 to 185 ps per domain and 1,179 crossing pairs exceed
  80 ps; insertion is 485 to 572 ps against 350 and 420 ps. The crossing-leaf
  hook (`flow/scripts/crossing_leaves.tcl`) is written and tried on a copy of
  the tree, where it left 2 pairs over 80 ps, but the flow does not call it
  yet. The `align` register sits on the divider's early branch, so its port
  skew fails.
* Slew and capacitance misses (no repair after global routing), and the
  shorts and DRC markers of a detailed route stopped after three passes.
* 112,641 placed cells against a plan of about 50,000. Every enable is a
  multiplexer, because the trees behind inferred clock gates could not meet
  the skew target (run 010). `SKID_DEPTH` is 2 in the RTL from run 015, but
  `flow/config.mk` still passes 4 to synthesis, so every layout so far has
  four-entry skid buffers.
* The Liberty views have arcs only for ports timed on clk_800, because
  the divided clocks are generated inside the block.
* `make signoff` has not yet run in one piece from a clean checkout. Its
  steps ran one by one on run 013, apart from the failing cases of the
  clock skew and scan shift checks, which ran on earlier databases.

`make ci` needs `signoff`, ORFS and the tools above. A clean clone of commit
c9c958b ran it in about 33 minutes (`ci: 8 passed, 0 failed`), 26 of them in
the flow through global placement and its checks.

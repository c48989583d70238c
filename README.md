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

The design is **not signed off**. The last sign-off run is still that of run
013, which had no timing repair (SIGNOFF OPEN, 23 checks passed; routing,
drc, lvs, slack, clocks and electrical open, each in `signoff/pending` with
its figure). Run 018, `make signoff` from a clean checkout of commit
521429e, was meant as the release run; it stopped in detailed routing
(below), so release 1.0 is not cut yet and the views in `build/views` were
last written from run 013.

RTL freeze was declared at commit 1880ed6. One batch of RTL changes followed,
each with its reason from a report or a failing test: the align register and
the falling-edge flops after the divider (386e612, hold -306 ps and port skew
409 ps in run 013), `SKID_DEPTH` 2 (f40f083), and the read arbiter fix
(dfd4534, found by a new directed case).

## Targets and results

Bench figures come from `make bench` on commit dfd4534; timing figures of
runs 017 and 018 are the flow's own at SS on global-route parasitics, after
repair; layout figures from the flow logs. Figures that rest on the SRAMs'
typical-only models are estimates.

| target | specification | measured | from |
|---|---|---|---|
| setup, SS, func | slack >= 0 | +1.3 ps after repair, global-route estimate | run 018, flow |
| hold, SS, func with scan_en free | >= 0 | +20.0 ps after repair, global-route estimate | run 018, flow |
| line rate, lowest wavelength | `line_rate_pct` >= 100 | 100 | bench, workload run |
| ingress rate | `ingress_rate_pct` >= 100 | 100 | bench, workload run |
| first beat after entry | `first_beat_ns` <= 60 | 42.5 | bench, latency run |
| insertion clk_800 / clk_400 / clk_200 | 350 / 420 / 420 ps | 413 / 475 / 473 ps, placement estimate after the tree | run 018, flow |
| skew per domain | <= 80 ps | 55 / 53 / 83 ps, placement estimate after the tree | run 018, flow |
| die area | <= 64,000 um2 | 61,736 um2 (282.64 x 218.43 um) | run 018, floorplan |
| cells after synthesis | about 50,000 planned | 104,034 (table in `doc/plan.rst`) | run 018, synthesis |

Timing is flat: the block is one level, so sign-off times it whole, and no
abstract or budget stands between levels.

## Status

Closed since run 013: repair after the tree and after global routing, at
the slow corner alone (runs 014 and 017); the divider's early outputs (now
through falling-edge flops) and the `align` port register; the clock row at
the registers' centroid and the clock nets on M4 to M7 with the upper tree at
double width and spacing; the crossing-leaf hook in the flow; queue channels
sized from their pins; Liberty arcs for every divided-clock port with a check
against the flat block; the plan's size table; the bench at `SKID_DEPTH` 2,
4 and 8.

Open, each with its figure in `signoff/pending` until run 018's sign-off
replaces it:

* Insertion stays about 55 ps over the targets in every domain: the divided
  trees come out of the builder about one level (29 ps) too deep, and
  clk_800 then lands 70 ps ahead of them (`doc/plan.rst`, runs 014 and 017).
* Run 018 did not finish detailed routing in this session: 47,154
  violations after the first pass, 469 after the sixteenth, then 708. 480 of
  the 482 markers of the fifteenth pass are Rect Only on M4 and M5, all on
  the 106 clock nets above the leaves, whose double-width rule makes
  non-rectangular shapes on those rect-only layers (runs/018). Next: double
  width on M6 and M7 only. So the whole sign-off run, routed skew, the
  crossing pairs on the routed database and the views of the release are
  still to come, and `make signoff` has not finished in one piece.
* One or two lost ready cycles on 11 of 60 workload seeds at `SKID_DEPTH` 2
  (payload read arbitration, run 015). The resets run fails at seed 7 at
  every depth (not yet looked into). Mutant survivors: `write_q` stuck at 1
  in bank 0 and bit 9 of the ingress abort count, which reaches no port
  (`doc/verification.rst`).
* The block has no clock gates: 104,034 cells against a plan of about 50,000,
  and 8.3 mW more workload power than with gates (run 016).

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off: only its `SIGNOFF PASS` counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
OpenSTA's own `sta` shell (the model check reads Verilog without a LEF), Yosys
with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the model's tests, lock, design and bench checks, the bench at the other skid depths, mutants, coverage, the four-state check and its failing case, and beside them the flow through global placement with its design checks, the floorplan and scan check with its failing cases, and the early sign-off run |
| `make signoff` | from a clean checkout: the flow to GDS, the whole `signoff run`, and every own script below with its failing cases, then the hand-off views and their check |
| `make bench` | `signoff run signoff/waterton_dtm.toml --only lock,design,bench` |
| `make bench-depths` | the design and bench checks again at `SKID_DEPTH` 4 and 8, each on a copy of the top in `build/bench_depths` |
| `make flow-final` | the flow to GDS, each stage rerun only when the content of what it reads changed |
| `make check-final` | the floorplan, channel, pin and scan targets on the routed database, utilization within one point of 53% |
| `make clock-skew` | insertion and skew per domain and for every crossing flop pair; fails a domain mean more than 40 ps off its target |
| `make scan-shift` | scan shift simulation through all 16 chains of the final netlist |
| `make four-state` | four-state reset simulation of the RTL in Icarus |
| `make views` | hand-off views in `build/views` from the routed database (`DATABASE=...` for another one) |
| `make views-check` | the Liberty models in a wrapper against the flat block, every port at SS and FF, within 5 ps |
| `make views-check-bad` | the failing case: a model whose `in_tdata[0]` setup arc asks for the data 40 ps earlier must fail that port alone |
| `make -f scripts/clock_gate_cost.mk clock-gate-cost` | cells and workload power with and without clock gates, on synthesized netlists (run 016) |
| `make lint`, `make model` | Verilator lint, tests of the reference model |

| view in `build/views` | contents |
|---|---|
| `waterton_dtm.gds` | layout with fill |
| `waterton_dtm.lef` | abstract: signal pins, obstructions on M1 to M7, `VDD` and `VSS` as the M7 straps |
| `waterton_dtm.v` | netlist without taps, fill and decap |
| `waterton_dtm.spef` | parasitics, one set for both corners (ASAP7 has one set of extraction rules) |
| `waterton_dtm_ss.lib`, `waterton_dtm_ss_min.lib` | timing models at SS, functional mode, latest and earliest delays |
| `waterton_dtm_ff.lib`, `waterton_dtm_ff_min.lib` | timing models at FF, functional mode, latest and earliest delays |
| `waterton_dtm_func_models.sdc` | functional constraints at the ports, for the models |
| `waterton_dtm_func.sdc`, `waterton_dtm_shift.sdc` | the block's own constraints of both modes, flattened, for the netlist |
| `waterton_dtm_pins.csv` | pin order: port, direction, side, layer, centre |

`make ci` runs its steps in two groups side by side: the flow on eight cores,
the other steps on the rest. From an empty build of commit caf5530 with the
grouped steps it ran in 963 s, about 16 minutes (`ci: 8 passed, 0 failed`),
with other jobs on the machine. A clean clone of commit cd796d8, with the
bench-depths step, ran it in 672 s (`ci: 9 passed, 0 failed`).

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


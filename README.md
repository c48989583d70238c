# Waterton-DTM

Waterton-DTM is the downstream traffic manager of one TWDM port of an NG-PON2
OLT. It takes frames on a 256-bit AXI4-Stream at 400 MHz, keeps them in a 32 KB
cell buffer, and sends each one on one of eight 64-bit egress streams at 200 MHz,
one per 9.95 Gb/s wavelength, choosing a wavelength that the frame's ONU can
receive and that still has budget in the current 125 us frame. The block is one
flat level, `waterton_dtm`, in ASAP7 at 800 MHz, with 24 SRAM macros.

![layout of run 025](runs/025-release-run.png)

The layout above is run 025, the release run, routed, with fill: standard
cells in blue, the macros in red, the M7 supply straps in grey and the clock
nets in orange. The payload row of eight 256x128 macros runs along the south
edge in facing pairs, the link and channel-map macros stand in the middle
band, the four columns of queue macros east of them, and the egress engines
fill the east strip.

The design is **not signed off**. The RTL changed after run 028: commits
d1aa2b1 to 8b75f8b mend five faults that were seen at the ports (Status,
below), with a test for each in 35fe14b. That RTL has not been laid out, so
every layout and sign-off figure on this page is of the RTL before them, and
the next `make signoff` from a clean clone is the layout of the repairs.
Run 030 (`runs/030-repaired-rtl.rst`) took them to global routing: 110,063
cells after synthesis, the die kept at 63,759 um2 with the core sized for 8%
growth, no overflow, and setup +0.45 ps at SS after repair.

Release 1.0 is cut from run 025
(`runs/025-release-run.rst`), `make signoff` in one piece from a clean clone
of commit 3b2c7b2: synthesis to GDS, the whole sign-off run, every own script
and the views. Its routing, DRC and LVS are clean, and setup and hold are met
at every corner in both modes. The sign-off run with the pending rows at its
figures ends in `SIGNOFF OPEN` (27 classes passed; clock slew on one clock
pin and slew on 15 pins at SS open). `doc/release.rst` lists the views and
the open items.

Run 028 (`runs/028-release-candidate.rst`), `make signoff` from a clean
clone of commit 167db96 with its ECO started again at c81d964 after a script
fault, passes every item of the sign-off run: its only failures were the
stale pending rows of clocks and electrical, and with the rows at its
figures the sign-off run on the same database ends in `SIGNOFF PASS` (28
classes passed). It also showed that `make clock-skew` had timed every
routed database since run 019 without its wires. Read with them, the clock
trees miss the insertion targets by 84 to 110 ps in run 028 and by up to 175
ps in run 025, and crossing pairs and domain skews are over 80 ps in both
(table below). The routed utilization of run 028 is
51.94%, 0.06 points under its band.

RTL freeze was declared at commit 1880ed6. Two batches of RTL changes
followed, each change with its reason from a report or a failing test: the
align register and the falling-edge flops after the divider (386e612, hold
-306 ps and port skew 409 ps in run 013), `SKID_DEPTH` 2 (f40f083) and the read
arbiter fix (dfd4534, found by a new directed case); then the five repairs
of d1aa2b1 to 8b75f8b.

## Targets and results

Each figure names its run. Release 1.0 is run 025, at commit 3b2c7b2: the
sign-off run of its `make signoff`, the own scripts of the same step, and the
sign-off run again on the same database with the pending rows at its
figures. Run 028 is at 167db96 (flow to routing) and c81d964 (ECO onward),
with its sign-off run at dbb66e0's pending rows. The `make clock-skew` rows
are from dbb66e0's script, which reads the routed wires, on both databases.
Figures that rest on the SRAMs' typical-only models are estimates.

| target | specification | release 1.0 (run 025) | run 028 | from |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +17.5 ps (SS) | +17.5 ps (SS) | sign-off, slack |
| hold, every mode and corner | slack >= 0 | +3.3 ps (FF, func and shift) | +6.0 ps (FF, func and shift) | sign-off, slack |
| clock slew at the pins, TT | <= 60 ps | 140.0 ps on 1 of 18,266 pins | 35.7 ps | sign-off, clocks |
| port skew | within the kit's bound | passes (sign-off's figure 83.4 ps) | passes (sign-off's figure 47.9 ps) | sign-off, clocks |
| slew and capacitance | Liberty and SDC limits | 15 pins over slew at SS (361 ps against 320), none at TT or FF; no capacitance miss | none over | sign-off, electrical |
| routing, DRC, LVS | clean | clean | clean | sign-off |
| static IR drop | 3% per rail | 0.92% | 0.92% | sign-off, ir |
| power, workload run | | 124.3 mW | 123.6 mW | sign-off, power |
| insertion clk_800 / clk_400 / clk_200 | 350 / 420 / 420 +/- 40 ps | 435.6 / 594.6 / 590.0 ps | 433.8 / 519.1 / 530.3 ps | `make clock-skew` |
| skew per domain | <= 80 ps | 58.9 / 125.8 / 126.2 ps | 61.3 / 82.2 / 86.4 ps | `make clock-skew` |
| skew of crossing flop pairs | within 80 ps | -208.9 to 213.0 ps; 6,333 of 130,920 pairs over | -121.5 to 123.9 ps; 618 of 130,920 pairs over | `make clock-skew` |
| utilization, routed | 53% +/- 1 | 52.78% | 51.94% | `make check-final` |
| die area | <= 64,000 um2 | 63,759 um2 | 63,759 um2 | sign-off |
| line rate, lowest wavelength | `line_rate_pct` >= 100 | 100 | 100 | sign-off, bench |
| ingress rate | `ingress_rate_pct` >= 100 | 100 | 100 | sign-off, bench |
| first beat after entry | `first_beat_ns` <= 60 | 42.5 | 42.5 | sign-off, bench |
| cells after synthesis | about 50,000 planned | 104,034 (table in `doc/plan.rst`) | 104,034 | synthesis |

Timing is flat: the block is one level, so sign-off times it whole, and no
abstract or budget stands between levels.

## Status

The RTL repairs after run 028, each with its test in 35fe14b, which failed on
the RTL of 5eb2e1b and passes now at `SKID_DEPTH` 2, 4 and 8:

* Crossings from clk_800 into clk_400 and clk_200 read a copy that changes
  only on edges where the divided clock does not rise, so that the RTL bench
  and the gate-level runs capture as the chip does (d1aa2b1). `make
  bench-order` compares the bench with a copy whose divided clocks rise with
  clk_800: equal on all 36 runs, where 5eb2e1b differed on all 12 at depth 2.
* Line rate at 65-byte frames in that order (8041ce3): the descriptor
  carries the frame's second cell, heads have a request FIFO of their own,
  the next frame is popped once the current chain has started, and body
  requests carry their due beat to the payload arbiter. The bench's
  `lost_ready_cycles` is 0 in the workload run (seed 1, with 65-byte frames
  at the full ingress rate and framers ready 7 of 9); other seeds still lose
  a cycle (below).
* No gap after frames of 8 or 9 beats while the framer holds `tready` high
  (7621a16): the head cell leaves its FIFO a beat sooner.
* Frames do not wait for configuration reads ahead of them, only for writes
  (8b75f8b); the first beat behind 12 reads is within 60 ns.
* Configuration commands taken before a reset are carried out (writes) or
  dropped unanswered (reads), and `own_800` waits for the flush, so no frame
  is decided with reset register values (8b75f8b).

The payload arbiter now orders head and body reads by the cycles left until
each cell is due at the port, and an engine promises a body place in the cycle
that frees it (160 flops). No workload seed from 1 to 60 loses a ready cycle
at `SKID_DEPTH` 2, 4 or 8, where the RTL of 986eb0e lost one on 9, 1 and 1
seeds, and the buffer run passes at seeds 1 to 20 at every depth.

Closed in run 028: detailed routing and the post-route ECO to zero
violations, DRC and LVS clean; setup and hold at every corner in func and
shift; clock slew at the pins and port skew; slew and capacitance at every
corner; `scan_en` and `scan_mode` buffered at their ports; the bench,
gate-level bench, equivalence, coverage and mutants in the same run. Every
sign-off item passes there. Run 028 carries two changes that run 027 led to
(`runs/027-tree-detours.rst`): global routing derates M6 and M7 by 10% in
place of 25%, so that tree nets cross the macro columns in place of going
round them (run 026 failed port skew on such a detour), and the ECO buffers
nets within 10% of the slew limit before its other repairs.

Open, each in `signoff/pending` with its figure and cause:

* Clock insertion, domain skew and crossing pairs (`make clock-skew`, run
  028): mean insertion 433.8 / 519.1 / 530.3 ps against 350 / 420 / 420 +/-
  40, skew 82.2 and 86.4 ps on clk_400 and clk_200, and 618 of 130,920
  crossing pairs over 80 ps (worst 123.9 ps). The script timed routed
  databases without their wires up to c81d964, and the tree's insertion aims
  in `flow/scripts/cts_post.tcl` were set from those figures, so every tree
  stands about 85 to 110 ps late. Commit bbd941a sets the aims from the
  corrected figures; its trial to detailed routing (run 029, no ECO) puts
  every domain within 8.5 ps of its target, but clk_200's skew (89.6 ps)
  and 467 crossing pairs (worst 112.2 ps) stay over 80 ps.
* Routed utilization 51.94% against 53% +/- 1 (`make check-final`, run
  028): the repairs put in fewer buffers than before on the same core.
* With every framer always ready (12.8 Gb/s, beyond the line rate) and only
  65-byte frames, a frame's last beat can wait for the link of its third
  cell, which two link round trips bring back: a probe outside the bench
  saw 40 to 75 such cycles in 4 us over the eight ports. The bench's
  back-to-back check passes, since it looks at the cycles between frames.
* Mutant survivors (27 of 30 and 18 of 20 caught, against bars of 26 and
  14): `close_divided` inverted and `write_q` stuck at 1 in bank 0, which no
  zero-delay simulation can show; bit 9 of the ingress abort count, which
  reaches no port; bit 0 of the allocation FIFO's shown write pointer stuck
  at 0, and one term of the prefetch pop, for which no test has been found
  (`doc/verification.rst`).
* The block has no clock gates: 104,034 cells against a plan of about 50,000,
  and 8.3 mW more workload power than with gates (run 016).

Release 1.0 stays on run 025 until its views, integration notes and
records are moved to run 028's database. Run 025 leaves clock slew on one
pin (140.0 ps against 60) and slew on 15 pins at SS (361 ps against 320)
open in its sign-off run, both closed in run 028, and reads worse than run
028 on every `make clock-skew` figure (table above).

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off: only its `SIGNOFF PASS` counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
OpenSTA's own `sta` shell (the model check reads Verilog without a LEF), Yosys
with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the model's tests, lock, design and bench checks, the bench at the other skid depths and in the chip's capture order, mutants, coverage, the four-state check and its failing case, and beside them the flow through global placement with its design checks, the floorplan and scan check with its failing cases, and the early sign-off run |
| `make signoff` | from a clean checkout: the flow to GDS, then the whole `signoff run` (recording `runs/signoff.csv`) beside every own script below with its failing cases, the hand-off views and their check |
| `make bench` | `signoff run signoff/waterton_dtm.toml --only lock,design,bench` |
| `make bench-depths` | the design and bench checks again at `SKID_DEPTH` 4 and 8, each on a copy of the top in `build/bench_depths` |
| `make bench-order` | the bench at `SKID_DEPTH` 2, 4 and 8 on the RTL and on a copy whose divided clocks rise in the same evaluation as `clk_800`, as in the chip; fails when a run's beats differ between the two |
| `make flow-final` | the flow to GDS, with FF hold repair after global routing and the post-route ECO as stages of their own; each stage reruns only when the content of what it reads changed, and its stamp lists what it hashed |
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
bench-depths step, ran it in 672 s (`ci: 9 passed, 0 failed`), and a clean
clone of commit 2b79541 in 682 s (`ci: 9 passed, 0 failed`), and a clean
clone of commit 178ee86 in 752 s (`ci: 9 passed, 0 failed`), with run 021's
detailed routing on six cores beside it, and a clean clone of commit 00e1271
in 662 s (`ci: 9 passed, 0 failed`). A clean clone of commit 5d3bcda ran it
in 771 s (`ci: 9 passed, 0 failed`) at a lower priority beside run 024's
detailed routing, and one of 97e427c in 1,305 s (`ci: 9 passed, 0 failed`)
beside a whole sign-off run. A clean clone of 742f0aa ran `.ci/run` in 763 s
(`ci: 9 passed, 0 failed`) beside run 026's post-route ECO, and one of
a1ae451 in 724 s (`ci: 9 passed, 0 failed`). With `bench-order` added, a
clean clone of c8d2b67 ran `.ci/run` in 1,229 s (`ci: 10 passed, 0 failed`),
over the 20-minute aim: the capture-order step took 549 s of it.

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


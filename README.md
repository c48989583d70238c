# Waterton-DTM

Waterton-DTM is the downstream traffic manager of one TWDM port of an NG-PON2
OLT. It takes frames on a 256-bit AXI4-Stream at 400 MHz, keeps them in a 32 KB
cell buffer, and sends each one on one of eight 64-bit egress streams at 200 MHz,
one per 9.95 Gb/s wavelength, choosing a wavelength that the frame's ONU can
receive and that still has budget in the current 125 us frame. The block is one
flat level, `waterton_dtm`, in ASAP7 at 800 MHz, with 24 SRAM macros.

![layout of run 035](runs/035-drain-rate.png)

The layout above is run 035 after detailed routing, before its ECO, with
fill: standard cells in blue, the macros in red, the M7 supply straps in
grey and the clock nets in orange. The payload row of eight 256x128 macros
runs along the south edge in facing pairs, the link and channel-map macros
stand in the middle band, the four columns of queue macros east of them,
and the egress engines fill the east strip.

Run 035 (`runs/035-drain-rate.rst`), `make signoff` from a clean clone of
7855804, the RTL at the head of this repository (5122ae7) with every
repair since run 028, ends in **`SIGNOFF PASS`** (27 classes passed; lock
not applicable since the clone lies outside this folder, the record
written to `runs/signoff.csv`): setup +7.3 ps at SS, hold +5.8 ps at FF in
shift and +8.6 ps in func, no slew or capacitance miss, clock slew 45.2 ps
at TT, routing, DRC and LVS clean, die 63,908 um2. The design is still
**not done**. `make clock-skew` on it meets every mean insertion and every
domain skew (42.2 ps on clk_200, against 116.6 ps in run 033) but reads one
crossing pair of 200,980 at 82.1 ps, over 80 (`signoff/pending`); the ECO
step of e037cfa moves that pair's launch flop, and a copy of run 035's
build with it had no pair over 75.6 ps after its first round's routing, but no
whole run has had the step yet. `make check-final` reads a routed
utilization of 54.02%, 0.02 points over the band of 53% +/- 1, after four
ECO rounds. `make clock-skew-bad` failed in the run on a fault of its own
case script, mended in c7d769b, and passes on run 035's final database.

Run 033 (`runs/033-open-flags-head-lead.rst`), the RTL of afa8ce3, also
ended in `SIGNOFF PASS`, with 116.6 ps of clk_200 skew and 132 crossing
pairs over 80 ps in `make clock-skew`. Run 034, the layout of 907bb7c, was
routed and not taken further.

Run 031 (`runs/031-repaired-rtl-release.rst`) was the layout of the RTL of
4a7fe32: `SIGNOFF FAIL` with 24 classes passed, hold in shift at FF (-5.0
ps), slew on one clk_200 tree pin (342.9 ps) and `rtl` failed. The ECO now
times every mode at both corners after its last routing and buffers slow
clock-tree pins, and the FIFO sides whose publish is tied high show the
pointer itself (afa8ce3); run 033 passes all three.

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
of d1aa2b1 to 986eb0e and the due-ordered payload arbiter (824324c).

## Targets and results

Each figure names its run. Release 1.0 is run 025, at commit 3b2c7b2: the
sign-off run of its `make signoff`, the own scripts of the same step, and the
sign-off run again on the same database with the pending rows at its
figures. Run 033 is `make signoff` from a clean clone
of afa8ce3 to detailed routing, with its ECO and everything after it from
96b8aae. Run 035 is `make signoff` in one piece from a clean clone of
7855804. The `make clock-skew` rows read the routed wires on every database.
Each run's post-route ECO is the `flow-eco` stage of its own commit (3b2c7b2
for run 025, 96b8aae for run 033, 7855804 for run 035). The stage in the tree
adds the crossing-pair session of e037cfa to that of run 035. Figures that
rest on the SRAMs' typical-only models are estimates.

| target | specification | release 1.0 (run 025) | run 033 | run 035 | from |
| --- | --- | --- | --- | --- | --- |
| setup, every mode and corner | slack >= 0 | +17.5 ps (SS) | +9.5 ps (SS) | +7.3 ps (SS) | sign-off, slack |
| hold, every mode and corner | slack >= 0 | +3.3 ps (FF, func and shift) | +9.6 ps (FF, func); +9.6 ps (SS, shift) | +5.8 ps (FF, shift); +8.6 ps (FF, func) | sign-off, slack |
| clock slew at the pins, TT | <= 60 ps | 140.0 ps on 1 of 18,266 pins | 34.6 ps | 45.2 ps | sign-off, clocks |
| port skew | within the kit's bound | passes (sign-off's figure 83.4 ps) | passes (sign-off's figure 79.0 ps) | passes (sign-off's figure 29.2 ps in func at SS; 66.6 ps on scan_clk in shift) | sign-off, clocks |
| slew and capacitance | Liberty and SDC limits | 15 pins over slew at SS (361 ps against 320), none at TT or FF; no capacitance miss | none over | none over | sign-off, electrical |
| routing, DRC, LVS | clean | clean | clean | clean | sign-off |
| static IR drop | 3% per rail | 0.92% | 0.92% | 0.92% | sign-off, ir |
| power, workload run |  | 124.3 mW | 126.9 mW | 127.1 mW | sign-off, power |
| insertion clk_800 / clk_400 / clk_200 | 350 / 420 / 420 +/- 40 ps | 435.6 / 594.6 / 590.0 ps | 377.4 / 436.3 / 432.4 ps | 378.6 / 442.8 / 436.8 ps | `make clock-skew` |
| skew per domain | <= 80 ps | 58.9 / 125.8 / 126.2 ps | 57.5 / 48.6 / 116.6 ps | 58.0 / 46.9 / 42.2 ps | `make clock-skew` |
| skew of crossing flop pairs | within 80 ps | -208.9 to 213.0 ps; 6,333 of 130,920 pairs over | -119.3 to 145.5 ps; 132 of 200,980 pairs over | -72.8 to 82.1 ps; 1 of 200,980 pairs over | `make clock-skew` |
| utilization, routed | 53% +/- 1 | 52.78% | 53.77% | 54.02%, 0.02 points over | `make check-final` |
| die area | <= 64,000 um2 | 63,759 um2 | 63,908 um2 | 63,908 um2 | sign-off |
| line rate, lowest wavelength | `line_rate_pct` >= 100 | 100 | 100 | 100 | sign-off, bench |
| ingress rate | `ingress_rate_pct` >= 100 | 100 | 100 | 100 | sign-off, bench |
| first beat after entry | `first_beat_ns` <= 60 | 42.5 | 37.5 | 37.5 | sign-off, bench |
| cells after synthesis | about 50,000 planned | 104,034 (table in `doc/plan.rst`) | 112,026 | 113,245 | synthesis |

Timing is flat: the block is one level, so sign-off times it whole, and no
abstract or budget stands between levels.

## Status

The RTL repairs after run 028, each with a test that failed on the RTL
before it and passes now at `SKID_DEPTH` 2, 4 and 8 (35fe14b on the RTL of
5eb2e1b, 797c2b7 on that of eb7954b):

* Crossings from clk_800 into clk_400 and clk_200 read a copy that changes
  only on edges where the divided clock does not rise, so that the RTL bench
  and the gate-level runs capture as the chip does (d1aa2b1). `make
  bench-order` compares the bench with a copy whose divided clocks rise with
  clk_800: equal on all 36 runs, where 5eb2e1b differed on all 12 at depth 2.
* Line rate at 65-byte frames in that order (8041ce3): the descriptor
  carries the frame's second cell, heads have a request FIFO of their own,
  and the next frame is popped once the current chain has started. The
  payload arbiter orders head and body reads by the cycles left until each
  cell is due at the port, and an engine promises a body place in the cycle
  that frees it (824324c, 160 flops). Of workload seeds 1 to 60 on this
  RTL none loses a ready cycle at `SKID_DEPTH` 2, 4 or 8, where the RTL of
  986eb0e lost one on 9, 1 and 1 seeds; the buffer and overlap runs pass at
  seeds 1 to 20 at every depth (`doc/verification.rst`, Status).
* No gap after frames of 8 or 9 beats while the framer holds `tready` high
  (7621a16, 797c2b7): the head cell leaves its FIFO a beat sooner, and a head
  request ranks three beats nearer its due beat, so that the arbiter grants
  it ahead of body reads asked for early. Within a due class a body cell
  goes first (907bb7c), since workload seed 58 lost a ready cycle at
  `SKID_DEPTH` 2 where a head went first; `make bench-seeds` fails on that
  RTL. The workload run checks the gap also while 1,518-byte frames keep the
  payload busy.
* A frame's cells are read only after they are written, whatever the order
  in which the arbiter grants a frame's head and its first body read
  (797c2b7): the open-frame flags follow frames by number.
* Frames do not wait for configuration reads ahead of them, only for writes
  (8b75f8b); the first beat behind 12 reads is within 60 ns.
* Configuration commands taken before a reset are carried out (writes) or
  dropped unanswered (reads), and `own_800` waits for the flush, so no frame
  is decided with reset register values (8b75f8b).
* A FIFO side whose publish is tied high shows its pointer itself, with no
  copy register for synthesis to merge (afa8ce3), so that every register of
  the netlist has a partner in the RTL.
* Frames dropped at a full hold ring or over the hold quota no longer slow
  the ingress (5122ae7): the drain has four walkers, and a frame's settling
  time runs from its arrival in the drain's queue. Frames of 64 to 160 bytes
  dropped back to back find `in_tready` high at every first beat, and a
  frame right behind such drops leaves within 60 ns, where the RTL of
  6c44c73 held `in_tready` low for 481 clk_400 cycles over 300 dropped
  64-byte frames.

Open:

* Run 035, the layout of the RTL at the head (5122ae7), passes the sign-off
  run, but `make clock-skew` fails on one crossing pair (82.1 ps, below) and
  `make check-final` on the routed utilization (54.02% against at most
  54%). The die (63,908 um2) leaves room for one more row under 64,000 um2,
  which by our arithmetic would take about 0.07 points off; the ECO's four rounds added the
  rest of the growth. Both need a new run or an ECO of run 035's routing.
* The ECO's routing keeps the `scan_en` tree's wires. In run 033 its first
  round stopped twice with DRT-1231 on `SE` pins of `scan_en` nets that no
  repair had changed (111 minutes in 3 starts); the second round, which
  starts with the nets named so far unrouted, routed in one start. A trial
  routing of that round-1 database with the global-route guides of all
  120,503 routed nets removed stopped on the same pin at the same point (not
  in the tree), so the stops do not come from those nets' guides. A second
  trial on the same database removed the wires of all 445 nets with an `SE`
  pin: it passed the point of the first stop and then stopped in the third
  pass on the `SI` pins of two flops (`u_desc_fifo.storage[1][3]`,
  `g_wl[1].u_bcell_fifo.storage[0][131]`), 34 minutes in. `pin_access` on
  that database gives every one of its 427,499 signal pins a preferred
  access point, those four included, so the stops come from the routing
  passes and not from the pin access step. Not in the tree. In run 035 the
  ECO's routing stopped on `u_cmd_fifo.storage[2][28]` (`SE`) and
  `u_drain.progress_delay[65]` (`SI`) in round 1 (87 minutes in 3 starts)
  and on `u_sched.u_hold_ring.len[135]` (`SE`) in round 2: every stop so
  far is on the `SE` or `SI` pin of an `SDFHx1`, a pin with one access
  point.
* The ECO repairs setup at SS to a margin of 0 ps, and each routing of its
  repairs has taken part of it back: in run 035 the first round's routing
  took setup from +16.1 to -16.6 ps and the second's from its repair to
  -5.0 ps, so the third round repaired again. The nets named by DRT-1231
  stops are routed again in every later round.
* Domain skew and crossing pairs (`make clock-skew`, run 033): 116.6 ps on
  clk_200 against 80, and 132 of 200,980 crossing pairs over 80 ps (worst
  145.5 ps, the response FIFO into the response port), from the clk_200
  registers of the response port and the reset sequencer at the west edge,
  78 ps after their domain mean. The late-branch step (d61a459) moves such
  branches up the tree: on run 033's placement the tree estimate read 74.9
  ps and 4 pairs over, against 125.7 ps and 262, but on run 034's 113.0 ps
  and 167 pairs, where the crossing leaves made the latest clk_200 sink 32
  ps later (runs/034). The crossing leaves now tap only the leaf's parent
  net (7855804). On run 035's final database `make clock-skew` reads means
  378.6 / 442.8 / 436.8 ps, domain skew 58.0 / 46.9 / 42.2 ps, and one of
  200,980 crossing pairs over 80 ps, at 82.1 ps. On run 035's tree (`4_cts.odb`, placement estimate) `make
  clock-skew` reads 49.4 / 38.8 / 57.7 ps of domain skew and 2 crossing
  pairs over 80 ps (88.2 and 85.2 ps, the response FIFO into the response
  port). On its routed database before the ECO (`5_route_drt.odb`, routed
  wires, SS) it reads means 378.3 / 442.5 / 436.6 ps, domain skew 57.9 /
  47.0 / 42.2 ps, and one pair over 80 ps: 82.1 ps from
  `u_rsp_fifo.storage[7][32]`, alone on its crossing leaf and 10.2 ps
  earlier than its column, into `u_rsp_port.beat_last`. From e037cfa each
  ECO round first moves such a flop to a nearby leaf of its clock
  (`flow/scripts/eco_clock.tcl`); on that database it moved two launch
  flops, and `make clock-skew` with the four changed clock nets not yet
  routed passes (worst pair 75.5 ps). Run 035's own ECO is that of 7855804,
  without the step; the same routed database went through the ECO of
  e037cfa in a copy of its build folder beside it (runs/035).
* With every framer always ready (12.8 Gb/s, beyond the line rate) and only
  65-byte frames, a frame's last beat can wait for the link of its third
  cell, which two link round trips bring back: a probe outside the bench
  saw 40 to 75 such cycles in 4 us over the eight ports. The bench's
  back-to-back check passes, since it looks at the cycles between frames.
* Mutant survivors (26 of 30 and 18 of 20 caught on 5122ae7, against bars
  of 26 and 14): `close_divided` inverted and `write_q` stuck at 1 in bank
  0, which no zero-delay simulation can show, bit 9 of the ingress abort
  count, which reaches no port, `flush` stuck at 1 in the read arbiter's
  open-flag registers, which only slows reads of a frame whose head cell a
  newer open frame reuses, and two in the drain: the age of the place just
  written not cleared, and the port's turn never moving. For these two we
  have no test (Verification, Mutants).
* The block has no clock gates: 104,034 cells against a plan of about 50,000,
  and 8.3 mW more workload power than with gates (run 016).

Release 1.0 stays on run 025 until a layout of the current RTL meets every
target; run 035 passes the sign-off run but misses the two above. Run 025 leaves clock slew on one pin (140.0 ps against 60) and slew on
15 pins at SS (361 ps against 320) open in its sign-off run.

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off: only its `SIGNOFF PASS` counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
OpenSTA's own `sta` shell (the model check reads Verilog without a LEF), Yosys
with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the model's tests, lock, design and bench checks, the bench at the other skid depths, at many seeds and in the chip's capture order, mutants, coverage, the four-state check and its failing case, and beside them the flow through global placement with its design checks, the floorplan and scan check with its failing cases, and the early sign-off run |
| `make signoff` | from a clean checkout: the flow to GDS, then the whole `signoff run` (recording `runs/signoff.csv`) beside every own script below with its failing cases, the hand-off views and their check |
| `make bench` | `signoff run signoff/waterton_dtm.toml --only lock,design,bench` |
| `make bench-depths` | the design and bench checks again at `SKID_DEPTH` 4 and 8, each on a copy of the top in `build/bench_depths` |
| `make bench-seeds` | the workload run at seeds 1 to 60 and the buffer and overlap runs at seeds 1 to 20, at `SKID_DEPTH` 2, 4 and 8, on the binaries of `make bench` and `make bench-depths`; fails when any run fails |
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
over the 20-minute aim: the capture-order step took 549 s of it. With
`bench-seeds` added, a clean clone of b47979d ran `.ci/run` with an empty
`HOME` in 1,956 s (`ci: 11 passed, 0 failed`), beside run 034's detailed
routing on six cores and run 033's views. A clean clone of e55a082 (the
drain repair) ran `.ci/run` with an empty `HOME` in 2,872 s (`ci: 11
passed, 0 failed`), held to 9 of the 15 cores beside run 035's detailed
routing on six: over the 20-minute aim, with the bench seeds (984 s),
the capture order (821 s) and the mutants (1,219 s) the longest steps.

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


# Waterton-DTM

Waterton-DTM is the downstream traffic manager of one TWDM port of an NG-PON2
OLT. It takes frames on a 256-bit AXI4-Stream at 400 MHz, keeps them in a 32 KB
cell buffer, and sends each one on one of eight 64-bit egress streams at 200 MHz,
one per 9.95 Gb/s wavelength, choosing a wavelength that the frame's ONU can
receive and that still has budget in the current 125 us frame. The block is one
flat level, `waterton_dtm`, in ASAP7 at 800 MHz, with 24 SRAM macros.

![placement of run 009](runs/009-registered-entry.png)

The layout above is run 009 after detailed placement: the payload row of eight
256x128 macros along the south edge in four facing pairs, the link and
channel-map macros in the middle band, the four columns of queue macros east of
them, and the egress engines in the east strip.

The design is **not signed off**. This checkout carries the RTL, the testbench,
the constraints and the flow through detailed placement; the clock tree,
routing and the whole sign-off run come next, and every check that needs them
stands open in `signoff/pending`.

## Targets and results

Figures come from the bench on commit d78bb87 (`make bench`), placement run
009 (`runs/009-registered-entry.rst`) and the early sign-off run on that database.
Placement timing is at SS with ideal clocks and placement parasitics, an
estimate, and rests on the SRAMs' typical-only models.

| target | specification | measured | from |
|---|---|---|---|
| clk_800 setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | -48.0 ps placed | run 009 |
| clk_400 setup | slack >= 0 | -97.4 ps placed | run 009 |
| clk_200 setup | slack >= 0 | +507.9 ps placed | run 009 |
| hold at SS and FF | >= 0 | not built (no clock tree) | |
| line rate, lowest wavelength | `line_rate_pct` >= 100 | 100 | bench, workload run |
| ingress rate | `ingress_rate_pct` >= 100 | 100 | bench, workload run |
| first beat after entry | `first_beat_ns` <= 60 | 40 | bench, latency run |
| utilization | 53% | 53.2% | run 009 |
| aspect | 1.3 to 1 | 1.300 (264.71 x 203.58 um core) | run 009 |
| SLVT share of cells | <= 32% | 3.7% | run 009 |
| placed cells | about 50,000 | 78,236 (taps aside), `SKID_DEPTH` 4 | run 009 |
| insertion delay clk_800 / divided | 350 / 420 ps | not built | |
| skew per domain and per crossing pair | <= 80 ps | not built | |
| static IR drop per rail | <= 3% | not routed | |
| constraints against the limits | `signoff` sdc | 21 of 21 items pass | early run on run 007, and in CI |

Timing is flat: the block is one level, so sign-off times it whole.

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off: only its `SIGNOFF PASS` counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, the model's tests, lock, design and bench checks, mutants, the four-state check and its failing case, the flow through global placement with its design checks, the floorplan and scan check with its failing cases, and the early sign-off run |
| `make bench` | `signoff run signoff/waterton_dtm.toml --only lock,design,bench` |
| `make lint` | Verilator lint of the RTL list in `design.json` |
| `make model` | tests of the reference model |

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

Closed: the RTL of every unit, the testbench (eleven runs, all passing, with
the three throughput and latency figures met), mutants (bars passed, seven
survivors listed in `doc/verification.rst`), the four-state reset check, the
constraints for both modes (early sign-off clean), and the flow through
detailed placement with the floorplan and scan check.

Open:

* Placed timing at SS is within the step's 5% bound (clk_800 -48.0 ps, clk_400
  -97.4 ps, run 009) but not met: the prefetch FIFO's words feed the payload
  arbitration across the clk_800 to clk_400 crossing, and the decision's frame
  length reaches the write-back and configuration read paths;
  `runs/009-registered-entry.rst` has the paths.
* The block places 78,236 cells against a plan of about 50,000. `SKID_DEPTH` 2,
  the setting nearest 50,000 (about 70,000), fails the latency run (first beat up to
  612.5 ns, run 008), so the block stays at the planned 4.
* Clock trees, routing, GDS and the whole sign-off run are not built yet; their
  checks stand in `signoff/pending`.
* Coverage is not yet measured; it joins CI at RTL freeze, which has not been
  declared.

`make ci` needs `signoff`, ORFS and the tools above; it takes about 25 minutes,
most of it the flow through global placement.

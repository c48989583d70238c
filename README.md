# Waterton-DTM

Waterton-DTM is the downstream traffic manager of one TWDM port of an NG-PON2
OLT. It takes frames on a 256-bit AXI4-Stream at 400 MHz, keeps them in a 32 KB
cell buffer, and sends each one on one of eight 64-bit egress streams at 200 MHz,
one per 9.95 Gb/s wavelength, choosing a wavelength that the frame's ONU can
receive and that still has budget in the current 125 us frame. The block is one
flat level, `waterton_dtm`, in ASAP7 at 800 MHz, with 24 SRAM macros.

The design is **not signed off**. This checkout carries the RTL, the testbench,
the constraints and the flow through placement; clock tree, routing and the
full sign-off run come next (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_800 setup, SS 0.63 V 100 C, 5% OCV | WNS >= 0 | not yet routed | |
| hold at SS and FF | >= 0 | not yet routed | |
| line rate, lowest wavelength | `line_rate_pct` >= 100 | | |
| ingress rate | `ingress_rate_pct` >= 100 | | |
| first beat after entry | `first_beat_ns` <= 60 | | |
| utilization | 53% | | |
| aspect | 1.3 to 1 | | |
| SLVT share of cells | <= 32% | | |
| insertion delay clk_800 / divided | 350 / 420 ps | not yet built | |
| skew per domain and per crossing pair | <= 80 ps | not yet built | |
| static IR drop per rail | <= 3% | not yet routed | |

## Layout

The layout picture of the latest placement run is in `runs/`.

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off: only its `SIGNOFF PASS` counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the model's tests, the flow through global placement, the floorplan and scan check, and the early sign-off run |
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

Open items stand in `signoff/pending`.

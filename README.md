# Yellowtail-SDE

Yellowtail-SDE is the sparse inverted-index scoring engine of a retrieval
accelerator.  One engine scores a learned sparse query, term at a time,
against a 16,384-document window held as eight shards, skips posting blocks
whose bound falls below the running top-32 threshold, and returns the 32 best
documents.  The top level `yt_engine` holds the term table, a fetch arbiter on
a 512-bit AXI4 read port, the global top-32 merger and an AHB-Lite register
port, around eight copies of the hardened scoring slice `yt_slice` (eleven
SRAMs each, 88 in all).  The target is ASAP7 at 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C).

![yt_slice routed, one color per unit, SRAMs dark grey, fill light grey](runs/yt_slice_routed.png)

The design is **not signed off**.  The slice has been routed to GDS with
setup, hold and slew misses.  The engine has been taken through its first
clock tree and global routing, and its detailed routing had not finished
when this was written, so it has no GDS yet.  Neither level has a whole
sign-off run yet.  The misses are listed below and in `signoff/pending`, and
the runs are recorded in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, cycles per block fetched | at most 5.0 | 4.78 (14,685 / 3,072) | bench `+test=workload`, commit d7d3e20 |
| Conflict-free block in one slice | 16 cycles | 16.0 | bench `+case=conflictfree`, commit d7d3e20 |
| Crossbar updates per cycle, random documents (R4) | at least 5.5 | 6.06 (model), 6.05 (RTL unit run) | `model/yt_model.py crossbar` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff run --only lock,design,bench`, both levels, commit d7d3e20 |
| Line and branch coverage, slice | 90% | 100% lines, 99.6% branches | `signoff run signoff/yt_slice.toml --only coverage`, commit d7d3e20 |
| Mutants caught at the engine, all / control | 85% / 70% | 97% / 90% (29 / 18) | `--only mutants`, engine, commit 8f80674 |
| Mutants caught at the slice, all / control | 85% / 70% | 86.7% / 75% | `--only mutants`, slice, commit d7d3e20 |
| Slice setup at 888.8 ps, slow corner | WNS 0 | -45.6 ps routed (TNS -2,634 ps, 203 endpoints); -24.3 ps after the tree | flow final report, `runs/slice_route.rst`, commit 311775a |
| Slice hold | 0 | -38.8 ps routed at the slow corner (1,045 endpoints, scan inputs); -51.9 ps fast after the tree | same run |
| Slice router violations | 0 | 0 after seven passes; GDS written | same run |
| Slice slew and capacitance | 0 | 390 slew and 4 capacitance misses at the slow corner (split clock-gate enables) | `signoff run signoff/yt_slice.toml --only layout,timing,decks`, commit dde1d60 |
| Slice LVS (GDS wiring traced to the database) | clean | passes | same run |
| Slice placement, grid, macros, routing, DRC, parasitics, corners, clocks, sdc, constraints, exceptions | sign-off | pass | same run |
| Slice static IR drop | 1% (slice share) | 1.14% VDD, 1.12% VSS at 118.9 mW | same run |
| Scan shift through every chain | all chains | slice routed: 2 x 4,605 pass; engine placed: 19 chains pass | `make -C checks scan-shift` |
| Engine setup at 888.8 ps, after the clock tree | WNS 0 | -145.6 ps (-276 ps at global route) | `runs/engine_route.rst`, commit 1e71119 |
| Engine hold, after the tree-stage repair | 0 | +10.0 ps (-44.5 ps at global route) | same run |
| Engine register insertion, port registers | port registers at most 280 ps | 560 to 699 ps | same run |
| Slice utilization | 46% | 46.5% | `make -C checks floorplan`, commit ee92ecb |
| Channels between slices | at most 12 um | 11.99 um | engine floorplan, first placement |
| SLVT share of cells | at most 25% | 18.8% slice, 13.8% engine (placed) | `make -C checks targets` on the placed databases |
| Reset to `qry_ready` | at most 140 cycles | 139 | `checks/xcheck` |
| Slice cells | plan 26,000, ceiling 52,000 | 44,452 | first synthesis, `runs/sizing.rst` |
| Top cells, synthesized | plan 18,000, ceiling 36,000 | 30,342 (38,918 after the first clock tree and hold repair) | first synthesis; `runs/engine_route.rst` |
| Engine IR drop, power, DRC and LVS | specification | not run: no routed layout yet | |

## RTL freeze

The RTL is frozen at commit d7d3e20, whose clock-gate enables were the last
change that the first clock tree called for (`runs/slice_route.rst`).  A
later RTL change needs a reason from a report, a review or a failing test,
and is listed here with it.

## Open items

Each miss also stands in `signoff/pending` with its figure.

- The engine's stock register tree is 560 to 699 ps deep (mean 624 ps, skew
  139 ps).  Its 660 port registers sit at 576 to 658 ps against the
  specification's 280 ps, setup misses by 145.6 ps after the tree and 276 ps
  at global route, and the hold repair added 5,523 hold cells.  The next step
  is an own trunk along the spine, shared by the gates and registers, with
  the port registers on an early branch (`runs/engine_route.rst`).
- The engine's first detailed routing had not finished when this was
  written, so the engine has no GDS or whole sign-off run yet.  It read the
  slice through its placed views, not the routed ones.
- The slice's setup misses by 24 to 58 ps before routing, on clock-gate
  enables in the candidate list and the candidate entry of `yt_scan`.  Its
  hold misses by 52 ps at the fast corner on scan inputs, whose repair is the
  scripted ECO `flow/yt_slice/eco_hold.tcl` (not yet run on the routed
  slice).  At the fast corner the split gates' branches run about 70 ps ahead
  of the register tree.  Once the scan inputs are mended, the slice's input
  port registers (`thr_score_q`, `term_max_q`, `term_suffix_q`) still miss
  hold by about 31 ps at the fast corner, since they are clocked after the
  mean arrival that the port budgets count from.
- Bank 0 and the two posting buffers of the slice miss the 40 to 50 ps macro
  clock window (-17, 106 and 0 ps), because the first macro of a run takes
  the buffer delay from an estimate.
- The slice's 390 slew misses are the enables of the split clock gates,
  which fan out to up to 25 copies with no repair after the split.  Its
  static drop is 1.14% against its 1% share, at the bank macros.
- The slice's whole sign-off run, the own checks on routed netlists (scan
  shift, flat timing, targets) and the hand-off views wait for the routed
  layouts of both levels.  `make signoff` builds and runs them.  The slice's
  routed views give a mean register clock arrival of 292.5 ps at the slow
  corner, against the 204 ps estimated at its tree stage.
- The clock-gate split adds copies of the kit's ICG to the final netlist;
  whether sign-off's equivalence check accepts them is not known yet.
- With a controller that reorders returns across IDs, the workload measured
  6.31 cycles a block: a beat for a slice whose landing buffer is full holds
  RREADY for every slice.  The sustained workload is defined with returns in
  request order, up to one block per ID back to back.
- The merger and query logic are placed at the west end of the spine rather
  than its middle.
- Neither SDC sets `set_max_transition -clock_path`, so the own clock slew
  measurement does not apply; sign-off's 60 ps clock-pin slew at the typical
  corner still does.

## Building and testing

The test command is `bash .ci/run`.  It runs the targets of `make test` one by
one and ends with a count of those that passed and failed.  They run the
reference model's self-checks, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the slice flow through global placement, the engine's
synthesis, `signoff run --early` on both levels, the floorplan and scan check
and the four-state reset check, each with its bad input.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, the project's own checks and the hand-off views in `build/handoff/`; it takes hours and runs outside CI, and ends with the list of what failed |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make -f flow/Makefile LEVEL-place` | a level through placement in `build/LEVEL/` |
| `make -f flow/Makefile LEVEL-cts`, `-grt`, `-final` | clock tree, global route, and routing to GDS |
| `make -f flow/Makefile LEVEL-views` | timing and abstract views (`VIEW_SOURCE` names the stage) |
| `make -f flow/Makefile LEVEL-report`, `-picture`, `-layout` | placed timing, placement picture, layout picture |
| `make -C checks scan-shift`, `flat-timing`, `targets` | the project's own checks on the finished layouts (`checks/README.rst`) |

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the SRAM models with the LEF's pins |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and test-case generator |
| `tests/cases/` | generated test inputs |
| `flow/` | constraints, ORFS configuration and hook scripts per level |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run records and pictures |

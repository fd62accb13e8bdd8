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

![yt_engine GDS with its eight slices and their SRAMs, notch at the north-east](runs/yt_engine_layout.png)

The design is **not signed off**.  Both levels are routed to GDS and have had
a whole `signoff run`, and both fail it.  The slice misses setup by 38.3 ps,
hold at one endpoint by 1.0 ps, and its share of the static drop.  The
engine misses setup by 287 ps and hold by 40 ps, and also fails on slew,
port register skew, clock-pin slew, its share of the static drop and the
slice's own failed run.  The misses are listed below and in
`signoff/pending`, and the runs are recorded in `runs/`.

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
| Slice setup at 888.8 ps, slow corner | WNS 0 | -38.3 ps (82 endpoints, bank read path) | `signoff run signoff/yt_slice.toml --record` on the slice after its ECO (`runs/slice_eco.rst`) |
| Slice hold | 0 | -1.0 ps fast (1 endpoint), +7.7 ps typical | same run |
| Slice slew and capacitance | 0 | 0 and 0 | same run |
| Slice static IR drop | 1% (slice share) | 1.14% VDD, 1.12% VSS at 119.4 mW | same run |
| Slice routing, DRC, LVS, equivalence, RTL match, gate-level runs (24 of 24), structure, crossings, clocks, bench, coverage, mutants, power | sign-off | pass | same run |
| Engine setup at 888.8 ps, slow corner | WNS 0 | -287.4 ps (1,812 of 21,274 endpoints); typical corner passes | `signoff run signoff/yt_engine.toml --record`, engine third pass, flow of commit 5b564db (`runs/engine_route.rst`) |
| Engine hold | 0 | -32.9 ps slow, -39.8 ps fast (99 endpoints at the fast corner) | same run |
| Engine slew | 0 | 184 pins at the slow corner, worst 536 ps | same run |
| Engine register insertion, port registers | at most 280 ps (specification) | 666.2 to 755.4 ps after the tree | same run, tree stage |
| Engine port register skew | 44.4 ps of the mean | 88.4 ps slow, 521 of 761 over | same run |
| Engine clock-pin slew, typical corner | 60 ps | 230.9 ps, 71 of 8,045 pins | same run |
| Engine static IR drop | 2% (top share) | 6.95% VDD, 7.15% VSS at 981.8 mW, fed at every M7 strap, worst at slice 4 | `signoff run --only power,ir` on the third pass |
| Engine routing, DRC and LVS | clean | clean: no router violation, no marker in the deck's 625 of 3,124 windows, no short or open | same run |
| Engine equivalence, RTL match, gate-level runs, structure, crossings, bench, coverage, mutants, sdc, constraints, exceptions, workload goal (4.78) | sign-off | pass | same run |
| Flat timing across both levels, routed | WNS 0 | setup -403.2 ps (worst across a slice edge), hold -39.8 ps fast (-22.7 ps across slice edges); shift setup passes | `checks/timing/run.sh` on the engine's third pass and the slice after its ECO |
| IR split, slice plus top | 3% per rail | 8.09% VDD, 8.26% VSS | `make -C checks targets` on the slice's whole run and the engine's power and drop run |
| Scan shift through every chain | all chains | slice after its ECO: 2 x 4,605 pass; engine third pass: 19 chains, 81,720 flops pass | `make -C checks scan-shift` |
| Slice utilization | 46% | 46.5% | `make -C checks floorplan`, commit ee92ecb |
| Channels between slices | at most 12 um | 11.99 um | engine floorplan, first placement |
| SLVT share of cells | at most 25% | 18.2% slice after its ECO, 14.1% engine third pass | `make -C checks targets` on the final databases |
| Reset to `qry_ready` | at most 140 cycles | 139 | `checks/xcheck` |
| Slice cells | plan 26,000, ceiling 52,000 | 44,452 | first synthesis, `runs/sizing.rst` |

## RTL freeze

The RTL is frozen at commit d7d3e20, whose clock-gate enables were the last
change that the first clock tree called for (`runs/slice_route.rst`).  A
later RTL change needs a reason from a report, a review or a failing test,
and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| f13ae06 | The engine's bench assertions (between `translate_off` and `translate_on`) also wait for the reset port | sign-off's gate-level runs of the slice stopped at 1 ns on them from an all-ones start; no netlist changes |
| 294f96e | The threshold broadcast into the slices comes from a register copy for each slice (`yt_thr_copy` in `yt_spine`), in place of one spine register; the round trip stays at 8 cycles | the engine's third-pass sign-off: setup -287.4 ps on `u_spine/slice_thr_score[7]` into `u_slice4/thr_score[7]`, with hold delay on both sides of the slice edge (`runs/engine_route.rst`); bench 16 of 16, coverage and mutants pass at the engine, bench passes at the slice |
| this commit | The spine's 512-bit read data register (`slice_beat_data` with its first, final and error bits) loads every cycle, without the clock gate `u_beat_gate` | the engine's fourth-pass tree stage: setup -171 ps at `u_spine/u_beat_gate/u_icg_split34/ENA`, the fetch's pop timed across the whole spine (`runs/engine_pass4.rst`); a slice takes the data only with its post or descriptor strobe; bench 16 of 16 (workload 14,685 cycles), coverage and mutants pass at the engine |

## Open items

Each miss also stands in `signoff/pending` with its figure.

- The slice's whole run after its scripted ECO (`flow/yt_slice/eco.tcl`,
  `runs/slice_eco.rst`) fails setup by 38.3 ps on the bank read path into
  `u_scan/pending_score`, hold by 1.0 ps on one lane register, and its 1%
  drop share at the bank macros (1.14%).  The ECO's detailed routing takes
  about three hours on four threads.
- The engine's third pass (`runs/engine_route.rst`) routes clean and passes
  routing, LVS and its 2% drop share, but misses setup by 287 ps.  The worst
  paths are the spine's threshold broadcast into the slices, which carries
  hold delay on both sides of the slice edge because the slices' registers
  are clocked about 176 ps ahead of the spine's, and the enables of the split
  clock gates, each driven from one register along the spine.  Hold misses by
  40 ps on merger scan inputs, and 184 pins miss the slew limit.
- The engine's static drop is 6.95% on VDD and 7.15% on VSS against its 2%
  share, worst where the solver puts a slice's whole 119.4 mW.  Feeding every
  M7 strap in place of every fourth brought it down from 16.9%.
- The gated branches and the register tree are built apart by the tree
  builder and drift apart once routed, so port register skew misses by up to
  88.4 ps and 71 clock pins have more than 60 ps of slew at the typical
  corner (230.9 ps at `u_spine/req_addr`).
- The specification's 280 ps for the port registers cannot hold with the
  slices clocked early by their 292.5 ps insertion: the trunk reaches the
  slice pins at 410 to 436 ps, so the register mean is at least about 700 ps.
  Either the slice's tree or the port budgets must change.
- `make signoff` has not been run from a clean checkout in its present
  form.  The layouts of both levels came from the stage targets of
  `flow/Makefile` run one after another, and the slice's ECO from its
  script's fourth run.
- Bank 0 and the two posting buffers of the slice miss the 40 to 50 ps macro
  clock window (-17, 106 and 0 ps), because the first macro of a run takes
  the buffer delay from an estimate.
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

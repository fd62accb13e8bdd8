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

![yt_slice fifth pass after its ECO, GDS, SRAMs along the south edge](runs/yt_slice_layout5.png)

![yt_engine fifth pass after its timing ECO (run e9), GDS with its eight slices, notch at the north-east](runs/yt_engine_layout6.png)

The design is **not signed off**.  The slice (run s5e2,
`runs/slice_pass5.rst`) passes its whole `signoff run`.  The engine's fifth
pass (run e6, `runs/engine_pass5.rst`) went through a scripted timing ECO on
its routed database (run e9, `runs/engine_pass6.rst`): setup improved from
-130.8 ps over 739 endpoints to -73.4 ps over 39, hold from -33.2 ps to
-7.8 ps (17 endpoints at the fast corner), slew misses from 195 to 24.
The ECO's own repair inserted seven HB1xp67 delay cells as buffers, since
its session did not apply the flow's list of barred cells; they cause the
worst setup path and the worst slew misses, and the script now applies the
list (not yet run).  The engine's static drop misses the top's
2% share: 4.1% in sign-off and 4.8% in the project's own solve, where an
earlier 1.97% had counted no slice current.  The late change has been
applied to run e9 as an ECO.  `make signoff` has not been run from a clean
checkout, so release 1.0 has not been made.

## Targets and results

Figures name their run.  Run s5e2 is at commit f48fb15 and run e6 as its
record states; run e9 (the ECO on run e6) is at commit f297412, and its
sign-off, late change, own checks and hand-off views at a70ef52.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, cycles per block fetched | at most 5.0 | 4.78 (14,685 / 3,072) | bench `+test=workload`, unchanged through commit 77219f7 |
| Conflict-free block in one slice | 16 cycles | 16.0 | bench `+case=conflictfree` |
| Crossbar updates per cycle, random documents (R4) | at least 5.5 | 6.06 (model), 6.05 (RTL unit run) | `model/yt_model.py crossbar` |
| Bench runs on RTL | all pass | engine 16 of 16, slice 15 of 15 | `signoff run --only lock,design,bench,coverage,mutants`, commit 7dddcdb |
| Line and branch coverage | 90% | engine 100% lines, 99.6% branches; slice 100%, 99.6% | same runs |
| Mutants caught, all / control | 85% / 70% | engine 27 of 30 / 18 of 20; slice 26 of 30 / 15 of 20 | same runs |
| Slice whole sign-off | SIGNOFF PASS | all checks pass on run s5e2; the run failed only on the five pending rows that it closed (setup +2.2 ps, hold +3.0 ps, slew, clock-pin slew, static drop 0.92%) | `signoff run signoff/yt_slice.toml --record`, run s5e2 |
| Slice scan shift | every chain shifts | 2 chains, 9,210 scan flops, 9,274 shift cycles, pass | `make -C checks scan-shift LEVEL=yt_slice`, run s5e2 |
| Slice clock insertion, routed (views, no driving cell) | about 200 ps (specification's plan) | 247.7 ps slow, 193.7 typical, 163.3 fast | run s5e2 views |
| Slice power, workload | none | 116.5 mW | run s5e2 |
| Engine setup at 888.8 ps, slow corner | WNS 0 | -73.4 ps, 39 of 21,807 endpoints, -671 ps in all (worst `u_spine/slice_beat_data[381]` into slice 4 through an HB1xp67 that the ECO inserted); run e6 before the ECO: -130.8 ps, 739 endpoints | whole `signoff run`, run e9 |
| Engine hold | 0 | -7.8 ps at the fast corner, 17 endpoints (worst an SI pin of `u_fetch/port_data`); run e6: -33.2 ps on one scan input | same run |
| Engine slew and capacitance | 0 | 24 pins at the slow corner (worst 547.7 ps), 3 at the typical, 5 at the fast (321 ps against 320); 2 capacitance misses, both on HB1xp67 cells; run e6: 195 slew misses | same run |
| Engine clock-pin slew | 60 ps at the typical corner | one pin, `u_regport/u_ack_sync/meta_q`, 92.5 ps (its driver is already the largest buffer, now SLVT) | same run |
| Engine port registers | within 44.4 ps of the mean | pass at every corner | same run |
| Engine static IR drop | 2% (top share) | 4.06% VDD, 4.03% VSS (each slice's 116.5 mW at its centre); own solve with the slices' current spread over their supply pins 4.84%, 4.75%; an earlier 1.97% (run e6) counted no slice current | whole `signoff run`, run e9; `make -C checks ir-spread` on run e9 |
| Engine clock insertion, clock pin to the latest register of both levels | 700 / 550 / 475 ps (specification) | 780.3 / 621.1 / 529.1 ps (run e6: 762.7 / 608.4 / 519.2); top's mean 711.3 ps, slices' 675.3 ps at the slow corner | `make -C checks insertion` on run e9 with slice run s5e2 |
| Engine flat timing across both levels | sign-off | functional mode: setup -183.1 ps at the slow corner (250 endpoints, worst `slice_beat_data[381]` into slice 4's landing register), hold -12.2 ps at the fast corner (90 endpoints); shift mode: setup passes, hold -12.2 ps (third pass: -403.2 ps, -39.8 ps) | `make -C checks flat-timing` on run e9 with slice run s5e2 |
| Engine scan shift | every chain shifts | 19 chains, 81,993 scan flops of both levels, 9,274 shift cycles, pass | `make -C checks scan-shift LEVEL=yt_engine` on run e9 |
| Engine DRC | clean | one V1.S.2 marker at (134.46, 239.39) um, the same as run e6's; routing the 11 nets there again did not remove it; it sits on a clock net's V1 over an ICGx8DC, whose own layout holds V1 shapes | whole `signoff run`, run e9 |
| Engine LVS, gate-level runs, equivalence, crossings, grid, routing, power, bench, coverage, mutants | sign-off | pass; levels now finds the slice's passing run; verdict `SIGNOFF FAIL, 23 passed; failed: ir, levels; open: drc, slack, clocks, electrical`, where ir and levels failed on the pending file of that commit (no ir row, a stale levels row), both mended since | same run |
| SLVT share | at most 25% | engine 6,882 of 44,667 standard cells (15.4%), slice 9,317 of 53,534 (17.4%) | `make -C checks targets` on run e9 and run s5e2 |
| Static drop, slice plus top | at most 3% per rail | VDD 0.92% + 4.06% = 4.97%, VSS 0.86% + 4.03% = 4.89% | same run |
| Engine outline | 1.6:1, bounding box at most 309,500 um2 | 703.188 x 439.56 um (1.600:1), 309,093 um2 | `make -C checks floorplan`, fourth pass placement |
| Channels between slices | at most 12 um | 11.916 um | same run |
| Reset to `qry_ready` | at most 140 cycles | 139 | `checks/xcheck` |
| Late change (`yt_engine_eco`): pins moved, nets rerouted, strip empty, slices identical | own check | 41 pins moved 56.268 um west, 52 nets rerouted clean, 97 straps cut, 1,161 vias removed, no cell added, moved or swapped; strip, strip GDS and slice checks pass (the slice GDS identical in both revisions, 532,980 polygons) | ECO on run e9, `make -C checks/eco eco` |
| Late change sign-off | sign-off | frozen (logic, clock tree, placement, pins), equivalence, crossings, grid, LVS, routing, power, bench, coverage, gate-level runs and mutants pass; the base's setup, hold, capacitance and clock-pin misses remain, with 25 slew misses against the base's 24; static drop 4.06% VDD, 4.03% VSS, the base's; its DRC had checked 297 of 625 windows when the run was stopped to free the machine, so its verdict is not known | whole `signoff run signoff/yt_engine_eco.toml` on run e9's ECO |
| Slice cells | plan 26,000, ceiling 52,000 | 44,452 | first synthesis, `runs/sizing.rst` |
| CI | about 20 minutes | 11 of 11 targets pass in 21.5 minutes, with no other run on the machine after its first minute (30.0 minutes at commit cb81329) | `bash .ci/run` in a clean clone with no HOME, commit 89ddc50 |

## RTL freeze

The RTL is frozen at commit d7d3e20, whose clock-gate enables were the last
change that the first clock tree called for (`runs/slice_route.rst`).  A
later RTL change needs a reason from a report, a review or a failing test,
and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| f13ae06 | The engine's bench assertions (between `translate_off` and `translate_on`) also wait for the reset port | sign-off's gate-level runs of the slice stopped at 1 ns on them from an all-ones start; no netlist changes |
| 294f96e | The threshold broadcast into the slices comes from a register copy for each slice (`yt_thr_copy` in `yt_spine`), in place of one spine register; the round trip stays at 8 cycles | the engine's third-pass sign-off: setup -287.4 ps on `u_spine/slice_thr_score[7]` into `u_slice4/thr_score[7]`, with hold delay on both sides of the slice edge (`runs/engine_route.rst`); bench 16 of 16, coverage and mutants pass at the engine, bench passes at the slice |
| 0a8893c | The spine's 512-bit read data register (`slice_beat_data` with its first, final and error bits) loads every cycle, without the clock gate `u_beat_gate` | the engine's fourth-pass tree stage: setup -171 ps at `u_spine/u_beat_gate/u_icg_split34/ENA`, the fetch's pop timed across the whole spine (`runs/engine_pass4.rst`); a slice takes the data only with its post or descriptor strobe; bench 16 of 16 (workload 14,685 cycles), coverage and mutants pass at the engine |
| d159b1f | The read data register has a copy for each slice (`yt_beat_copy` in `yt_spine`), in place of one 512-bit register for all eight | the engine's fourth pass at global route: setup -175.3 ps from `u_spine/slice_beat_data[65]` into `u_slice5/beat_data[65]` over about 600 um (`runs/engine_pass4.rst`); bench 16 of 16 (workload 14,685 cycles), coverage and mutants pass at the engine, bench passes at the slice |
| 03de735 | Commit d159b1f reverted: one read data register again | run e5 at global route: with a copy for each slice the 600 um from the fetch at the east end to slice 5's copy fell into the fill path with the fetch's head logic, -311.4 ps at `u_spine/g_beat[5].u_copy/slice_beat_data[372]` against -175.3 ps from one register into slice 5 (`runs/engine_pass4.rst`); the RTL is that of commit 0a8893c, whose bench, coverage and mutants pass |
| 77219f7 | The fetch's read data port register (`port_data`, `port_id`, `port_error`) loads in every cycle in which the registered RREADY (`rready_q`) is high, without the clock gate `u_port_gate`; `port_valid` is unchanged | the engine's fourth pass at global route: setup -321.1 ps at `u_fetch/u_port_gate/u_icg_split17/ENA`, whose enable was `m_axi_rvalid` (320 ps of external delay, then 262 ps of buffering to 32 gate copies) with the registered RREADY (`runs/engine_pass4.rst`); every use of the register waits for `port_valid`, and a load in every cycle without an enable lost the beat held there while the skid buffer is full (bench 5 of 16); bench 16 of 16 (workload 14,685 cycles), coverage (lines 100%, branches 99.6%) and mutants (27 of 30, 18 of 20 in control) pass at the engine, bench, coverage and mutants pass at the slice |
| 77219f7 | The merger's list entries (`g_list[i].key`) are clocked by `clk_core` and load through their own enable (`entry_enable[i]`), without the clock gates `g_list[i].u_gate` | the engine's fourth-pass tree stage: setup -149.5 ps at `u_merger/g_list[27].u_gate/u_icg_split1/ENA`, an enable from a hit against the whole list in the same cycle, behind the 97.9 ps enable setup of `ICGx8DC` (`runs/engine_pass4.rst`); same bench, coverage and mutant runs as the row above |
| 77219f7 | The free entry of the fetch's skid buffer takes every beat of the port register, whether the beat is bypassed or not, so that its gate's enable (`g_skid[k].u_gate`) is `port_valid`, the count and the write index, all registers | the fourth pass at global route (run e4's database read again): setup -140.7 ps from `u_fetch/g_skid[0].id[0]` into `u_fetch/g_skid[0].u_gate/u_icg_split29/ENA` through the head, the landing credits and the pop, 72 endpoints; a free entry's contents are never read; bench 16 of 16 (workload 14,685 cycles), coverage and mutants (survivors on the same five lines as before) pass at the engine |

## Open items

Each miss also stands in `signoff/pending` with its figure.

- Engine setup, slew and capacitance (run e9): -73.4 ps over 39 endpoints,
  24 slew and 2 capacitance misses at the slow corner.  The ECO's
  `repair_design` ran without the flow's barred cells and buffered long
  nets with seven HB1xp67 delay cells (`wire26898` drives 31.3 fF with
  517 ps of slew once routed), which make the worst path
  (`slice_beat_data[381]` into slice 4) and the worst slew misses.
  `flow/common/eco.tcl` now applies `DONT_USE_CELLS`.  A second round with
  the mended script on run e9 (run e10) read, before routing, setup -47.1 ps
  at one endpoint (a scan input of slice 4 in the functional mode), no hold
  miss, 2 slew misses and the clock pin at 7.7 ps; it was stopped in
  detailed routing when the session's time ran out and has no sign-off.  Of the 39 setup misses, 21 run from the input port `res_ready`
  into the merger's `spare_word` and 9 are the term broadcast into slice 4
  (worst -39.7 ps), whose early clock reached less than its estimate once
  routed.
- Engine hold (run e9): -7.8 ps at the fast corner over 17 endpoints, SI
  and D pins in `u_fetch` and `u_query` and two paths from slice 3 into the
  spine; the ECO declines a delay cell where it would cost setup, and left
  12 pins below its 10 ps target for that reason.
- One clock pin of the engine (`u_regport/u_ack_sync/meta_q`) sees 92.5 ps
  of slew at the typical corner against 60 ps.  Its driver is a BUFx24,
  now SLVT; the ECO script now gives such a register a leaf buffer of its
  own, not yet run.
- The engine's static drop misses the top's 2% share (4.06% in sign-off,
  4.84% in the own solve, run e9).  The own solve's worst drop lies on the
  slices' M6 supply pins over slices 2 and 1, midway between the feed rows
  at 2.0 and 56.45 um.  An earlier reading of 1.97% (run e6) counted no
  slice current and is withdrawn
  (`runs/engine_pass5.rst`).  A stronger grid needs a new engine run.
- The engine's insertion exceeds the specification's bound at every
  corner (780.3 ps latest at the slow corner against 700 ps, run e9), and
  flat timing across both levels reads 110 ps worse than the top's own
  run with the slice's timing model on the same path (-183.1 ps against
  -73.4 ps into slice 4's landing register); why the model is optimistic
  there was not read.
- The late change inherits the base's misses: the same setup, hold,
  clock-pin and static drop figures, 25 slew misses against the base's 24.
- `make handoff` was run with the layout targets taken as built (`make -o
  layout-slice -o layout-engine -o layout-eco handoff`, run e9), not from a
  clean checkout; `make signoff` from a clean checkout has not been run, so
  release 1.0 has not been made.
- The slice's minimum input delay for hold across the slice edge is not yet
  referenced to the capturing register's clock (review C6), and the other
  open rows of the clock plan review (C3, C5, C7, C8, C10, C12, C14, C15,
  C17, C18) stand in `doc/design_review.rst`.
- Five of the slice's eleven macros stand outside the 40 to 50 ps window at
  the slow corner on run s5e2 (banks 1 to 5 lead by 54.2 to 68.5 ps, read
  with sign-off's extraction by an uncommitted script, not a project
  check).  Sign-off does not measure the window, and the slice passes it.
- With a controller that reorders returns across IDs, the workload measured
  6.31 cycles a block: a beat for a slice whose landing buffer is full holds
  RREADY for every slice.  The sustained workload is defined with returns in
  request order, up to one block per ID back to back.
- Neither SDC sets `set_max_transition -clock_path`, so the own clock slew
  measurement does not apply; sign-off's 60 ps clock-pin slew at the typical
  corner still does.
- Editing a flow script while a run reads it changes that run: OpenROAD
  reads a script as it goes, and run e9's ECO stopped with an error after it
  had written its routed database, on lines added while it routed.  The
  database was written before the error and is the one signed off.

## Building and testing

The test command is `bash .ci/run`.  It runs the targets of `make test` in
two groups side by side, the testbench runs and the flow's chain, and ends
with a count of those that passed and failed.  They run the
reference model's self-checks, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the slice flow through global placement, the engine's
synthesis, `signoff run --early` on both levels, the floorplan and scan check
and the four-state reset check, each with its bad input.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the late change after the base, `signoff run` on each, the project's own checks and the hand-off views in `build/handoff/`; it takes hours and runs outside CI, and ends with the list of what failed |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of each mode, for the slice, the base top and the late change |
| `make layout-eco`, `signoff-eco`, `checks-eco` | the late change from the base's routed database, its sign-off and its own checks (`eco/eco.mk`) |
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
| `eco/` | the late change as a script on the base's routed database, and its make targets |
| `doc/` | specification, interface and design review |
| `runs/` | run records and pictures |
